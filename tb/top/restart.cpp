// ==========================================================================
// restart.cpp   Modelled reload and power cycle of the device
// ==========================================================================

#include "restart.h"

#include <cstdio>
#include <cstring>

#include "verilated.h"
#include "verilated_sym_props.h"
#include "verilated_syms.h"

// ==========================================================================
// Hooks
// ==========================================================================

bool RestartModel::setup() {
    programn = find_probe("cmdu_top.reboot");
    if (!programn.ok()) results.fail("boot: reboot net not found, PROGRAMN cannot be seen");

    for (const auto& entry : *Verilated::threadContextp()->scopeNameMap()) {
        const VerilatedScope* scope = entry.second;
        if (!scope->varsp()) continue;
        VerilatedVar* lock = scope->varFind("hook_lock");
        if (lock) {
            locks.push_back(static_cast<uint8_t*>(lock->datap()));
            if (std::string(scope->name()).find("pll_a") != std::string::npos) lock_a = locks.back();
        }
        VerilatedVar* count = scope->varFind("count");
        VerilatedVar* hold = scope->varFind("hold");
        if (count && hold)
            for (VerilatedVar* var : {count, hold})
                power_on.push_back({std::string(scope->name()) + "." + var->name(),
                                    static_cast<uint8_t*>(var->datap()), var->entSize(), {}});
    }
    if (locks.size() != 2 || !lock_a) results.fail("boot: %zu PLL lock hooks found, expected 2 with PLL A", locks.size());
    if (power_on.empty()) results.fail("boot: power-on reset generator of the boot domain not found");
    for (const Hook& h : power_on) note("power-on reset hook %s, %u bytes", h.name.c_str(), h.size);
    return programn.ok() && locks.size() == 2 && lock_a && !power_on.empty();
}

// The generator's registers right after the initial block are their
// values from configuration
void RestartModel::initial_values() {
    for (Hook& h : power_on) h.initial.assign(h.data, h.data + h.size);
}

// PROGRAMN low starts a reload: the flash is written out at once, and the
// start-up reset follows when the pulse ends, so that its width is seen.
void RestartModel::after_eval(Time now) {
    if (!programn.ok()) return;
    bool low = programn.get() & 1;
    if (low && pulse_start == NEVER) {
        pulse_start = now;
        pulses.push_back(now);
        restart("PROGRAMN");
        Time started = now;
        wheel.at(now + 10 * US, [this, started] {
            if (pulse_start != started) return;
            results.fail("PROGRAMN still low 10 us after it fell");
            pulse_start = NEVER;
            hold_reset(results.now + NS);
        });
    } else if (!low && pulse_start != NEVER) {
        Time width = now - pulse_start;
        results.check(width + BOOT_CYCLE >= PULSE_TIME && width <= PULSE_TIME + BOOT_CYCLE,
                      "PROGRAMN low for %.3f us, expected 32 boot_clk cycles (%.2f us)", width / 1e6,
                      PULSE_TIME / 1e6);
        pulse_start = NEVER;
        hold_reset(now + NS);
    }
}

void RestartModel::finish() {
    results.check(pulse_start == NEVER, "PROGRAMN low at the end of the case");
    results.check(flash.status_writes == 0, "the unit sent %ld status register writes", flash.status_writes);
    results.check(flash.pin_violations == 0, "flash pins wrong at %ld SCK edges", flash.pin_violations);
}

// ==========================================================================
// Restarts
// ==========================================================================

// The flash keeps its contents through a restart. They are written out for
// the image-selection model, which decides what the device would load.
void RestartModel::restart(const char* cause) {
    restarts++;
    in_reset = true;
    char file[32];
    snprintf(file, sizeof file, "reload_%d.bin", restarts);
    if (dump_dir.empty() && dump_optional) {
        note("restart %d by %s, flash contents not written (no dump folder)", restarts, cause);
        return;
    }
    std::string path = dump_dir + "/" + file;
    bool written = !dump_dir.empty() && flash.dump(path);
    results.check(written, "restart %d: flash contents not written to %s", restarts, path.c_str());
    note("restart %d by %s, flash contents written to %s", restarts, cause, file);
}

void RestartModel::restart_power_on() {
    for (Hook& h : power_on)
        if (h.initial.size() == h.size) memcpy(h.data, h.initial.data(), h.size);
}

// The boot domain's power-on reset starts again, and both PLLs report no
// lock, which is the start-up reset of every other domain. Flip-flops
// without a reset and the RAMs keep their values, unlike a real reload.
// A later restart inside the hold takes over its release.
void RestartModel::hold_reset(Time at) {
    uint64_t own = ++holds;
    wheel.at(at, [this, own] {
        restart_power_on();
        for (uint8_t* lock : locks) *lock = 0;
        bool keep = hold_pll_a;
        wheel.at(results.now + RESTART_HOLD, [this, keep, own] {
            if (own != holds) return;
            for (uint8_t* lock : locks)
                if (!(keep && lock == lock_a)) *lock = 1;
            in_reset = false;
            released = results.now;
            note(keep ? "start-up reset released, PLL A held unlocked" : "start-up reset released");
        });
    });
}

// Power off for off ps: every domain is held in reset, the boot domain by
// its power-on reset and the others by the PLL lock, and the restart of a
// power cycle follows. The clocks run on meanwhile.
void RestartModel::power_cycle(Time off) {
    restart(off ? "power cut" : "power cycle");
    if (flash.busy(results.now) && cut_in_write) {
        note("power cut inside a flash write cycle, which the flash model completes");
        flash.busy_until = 0;
    }
    flash.power_cycle(results.now);
    if (off) {
        off_until = results.now + off;
        for (uint8_t* lock : locks) *lock = 0;
        hold_off(off_until);
        note("power off for %.1f us", off / 1e6);
    }
    hold_reset(results.now + off + NS);
}

void RestartModel::hold_off(Time until) {
    restart_power_on();
    if (results.now + OFF_REFRESH < until) wheel.at(results.now + OFF_REFRESH, [this, until] { hold_off(until); });
}

Task RestartModel::wait_restart(int count, Time limit) {
    while ((restarts < count || in_reset) && results.now < limit) co_await Delay{wheel, 2 * US};
    if (restarts < count || in_reset) {
        results.fail("restart %d did not come by %.1f us", count, limit / 1e6);
        co_return;
    }
    co_await Delay{wheel, 20 * US};
}
