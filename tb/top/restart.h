// ==========================================================================
// restart.h   Modelled reload and power cycle of the device
// ==========================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "flash.h"
#include "host.h"
#include "sim.h"

struct RestartModel {
    // The reboot pulse counts boot_clk, the 25 MHz oscillator
    static constexpr Time BOOT_CYCLE = 40 * NS;
    static constexpr Time PULSE_TIME = 32 * BOOT_CYCLE;

    // A restart holds the PLL lock low this long
    static constexpr Time RESTART_HOLD = 20 * US;

    // The power-on count reaches its end after 16 boot_clk cycles, so a
    // powered-off boot domain is put back more often than that
    static constexpr Time OFF_REFRESH = 8 * BOOT_CYCLE;

    Wheel& wheel;
    FlashModel& flash;
    std::string dump_dir;
    bool dump_optional = false;   // without dump_dir the flash is not written
    bool cut_in_write = false;    // a power cut may fall into a flash write cycle

    Probe programn;  // the reboot net, high while PROGRAMN is pulled low
    std::vector<uint8_t*> locks;
    uint8_t* lock_a = nullptr;  // PLL A: dsp_clk, ctl_clk and the receive domain

    // Power-on reset generator of the boot domain: its registers and the
    // values they had from configuration
    struct Hook {
        std::string name;
        uint8_t* data;
        uint32_t size;
        std::vector<uint8_t> initial;
    };
    std::vector<Hook> power_on;

    int restarts = 0;
    bool in_reset = false;
    bool hold_pll_a = false;  // the next restart leaves PLL A unlocked
    Time released = 0;
    Time off_until = 0;       // end of a power cut
    Time pulse_start = NEVER;
    uint64_t holds = 0;
    std::vector<Time> pulses;  // PROGRAMN falling edges

    RestartModel(Wheel& w, FlashModel& f) : wheel(w), flash(f) {}

    bool setup();
    void initial_values();
    void after_eval(Time now);
    void finish();

    void restart(const char* cause);
    void restart_power_on();
    void hold_reset(Time at);
    void power_cycle(Time off = 0);
    void hold_off(Time until);
    bool powered(Time now) const { return now >= off_until; }
    Task wait_restart(int count, Time limit);
};
