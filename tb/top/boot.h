// ==========================================================================
// boot.h   Trial boot and upgrade load cases
// ==========================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "flash.h"
#include "host.h"
#include "restart.h"
#include "sim.h"

// Trial timer of the model as built (tb/top/Makefile passes both)
#ifndef TICK_CYCLES
#define TICK_CYCLES 500
#endif
#ifndef TRIAL_TICKS
#define TRIAL_TICKS 50
#endif

struct BootCase {
    // ======================================================================
    // Flash layout, boot record and registers
    // ======================================================================

    static const uint32_t RECORD = 0x400000;
    static const uint32_t SECTOR = 0x10000, PAGE = 0x100;
    static const uint32_t PROTECT_BASE = 0xC00000, GOLDEN_LIMIT = 0xFF0000, JUMP_SECTOR = 0xFF0000;
    static const uint32_t ARM = 0x41524D44, START = 0x53545254, CONFIRM = 0x434F4E46, FAIL = 0x4641494C;
    static const uint32_t BLANK = 0xFFFFFFFFu;
    static const uint32_t VERSION_VALUE = RELEASE_VERSION;
    static const uint32_t SHIPPING_BUILD = RELEASE_BUILD_ID, UPGRADE_BIT = 0x8000;
    static const uint32_t OLD_CONFIRM_KEY = 0x434F4E46;
    static const uint32_t CTL_RESET_KEY = 0x43544C52, REBOOT_KEY = 0x5245424F;
    static const uint32_t JEDEC_ID = 0xEF7018;

    enum Register : uint32_t {
        VERSION = 0x0001, BUILD_ID = 0x0007, CTL_RESET = 0x0005, FZ_STATUS = 0x01C5,
        GOLDEN_BASE = 0x0306, GOLDEN_LIMIT_REG = 0x0307, JUMP_SECTOR_REG = 0x0308,
        BOOT_CONFIRM = 0x0311, BOOT_STATE = 0x0312, BOOT_RECORD = 0x0313
    };
    enum State { READING = 0, NONE = 1, TRIAL = 2, CONFIRMED = 3, FAILED = 4, FALLING_BACK = 5, REFUSED = 6 };

    // The trial timer counts boot_clk, the 25 MHz oscillator
    static constexpr Time BOOT_CYCLE = RestartModel::BOOT_CYCLE;
    static constexpr Time TICK_TIME = (Time)TICK_CYCLES * BOOT_CYCLE;
    static constexpr Time TRIAL_TIME = (Time)TRIAL_TICKS * TICK_TIME;
    static constexpr Time RESTART_HOLD = RestartModel::RESTART_HOLD;

    std::string name;
    std::string image_path;
    std::vector<std::string> expected;  // image to be loaded at each restart
    bool end_dump = false;
    uint32_t image_build = 0;  // USERCODE of the image that the host loads
    uint32_t own_build = 0;    // BUILD_ID of the image that runs

    Wheel& wheel;
    Host& host;
    FlashModel& flash;
    RestartModel& device;
    FlashClient port;

    std::vector<uint8_t> initial;
    Time reply_at = 0;  // arrival of the last register reply

    BootCase(Wheel& w, Host& h, FlashModel& f, RestartModel& d)
        : wheel(w), host(h), flash(f), device(d), port(h, w), initial(f.memory) {}

    void finish();
    Task run();
    void power_cycle();

    // Register access
    Task read_register(uint32_t address, uint32_t& value, int& status);
    Task write_register(uint32_t address, uint32_t value, int& status);
    Task settle(uint32_t& state);
    Task settle_in(int want, const char* when, uint32_t& state);
    Task wait_state(int want, Time limit, uint32_t& state);
    Task wait_start(Time from);
    Task trial_start(const char* when, Time& start);
    Task identity(uint32_t& id, uint32_t& protect, bool& accepted);
    Task after_reload(uint32_t& state);

    // Flash checks
    static int state_for(uint32_t arm, uint32_t start, uint32_t confirm, uint32_t fail);
    static bool protection_accepted(uint32_t id, uint32_t protect);
    int state_for_record() const;
    void check_record(const char* when, uint32_t arm, uint32_t start, uint32_t confirm, uint32_t fail);
    std::vector<FlashModel::Write> writes_since(Time from) const;
    bool is_write(const FlashModel::Write& w, uint8_t command, uint32_t address, uint32_t length) const;
    std::string describe(const std::vector<FlashModel::Write>& list) const;
    bool unchanged(uint32_t from, uint32_t to) const;
    bool erased(uint32_t from, uint32_t to) const;
    bool has_preamble(uint32_t from, uint32_t to) const;
    Time start_written() const;
    bool read_image(std::vector<uint8_t>& image);
    void check_startup_reads(Time from, const char* when);
    void check_record_read(const char* when);
    long record_reads_since(Time from) const;

    // Host upgrade procedure up to the REBOOT write; stop_after_pages ends
    // it after the first page, before the CRC
    struct Upload {
        bool stop_after_pages = false;
        bool accepted = false;  // protection check passed
        int first_page = -1;    // status of the first page's program
        long pages = 0;
        uint32_t sectors = 0;
        Time armed = 0, first_page_at = 0;
    };
    Task upload(const std::vector<uint8_t>& image, Upload& result);

    // Cases
    Task trial_confirm();
    Task trial_timeout();
    Task trial_power_cycle();
    Task upgrade_load();
    Task golden_trial();
    Task golden_confirm();
    Task power_cut_upload();
    Task pll_hold_trial();
    Task unsigned_upload();
    Task first_page();
    Task flash_protect();
    Task flash_unprotected();
    Task shipping_confirm();
    Task fallback(Time from, const char* when, bool after_trial);
    Task run_out(int restart, Time start, const char* when);
};
