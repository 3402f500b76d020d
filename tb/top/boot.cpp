// ==========================================================================
// boot.cpp   Trial boot and upgrade load cases
// ==========================================================================

#include "boot.h"

#include <algorithm>
#include <cstdio>
#include <cstring>

#include "phy.h"

// ==========================================================================
// Set-up and restarts
// ==========================================================================

void BootCase::finish() {
    results.check(device.restarts == (int)expected.size(), "%d restarts, the case expects %zu", device.restarts,
                  expected.size());
    device.finish();
    if (end_dump) {
        std::string path = device.dump_dir + "/end.bin";
        results.check(!device.dump_dir.empty() && flash.dump(path), "flash contents not written to %s", path.c_str());
    }
}

void BootCase::power_cycle() {
    results.check(host.active.empty(), "power cycle with a command in flight");
    device.power_cycle();
}

// ==========================================================================
// Register access
// ==========================================================================

Task BootCase::read_register(uint32_t address, uint32_t& value, int& status) {
    Reply r = co_await host.read(address);
    status = r.got ? r.status : FlashClient::NO_REPLY;
    value = r.data.empty() ? 0 : r.data[0];
    reply_at = r.at;
}

Task BootCase::write_register(uint32_t address, uint32_t value, int& status) {
    Reply r = co_await host.write(address, value);
    status = r.got ? r.status : FlashClient::NO_REPLY;
    reply_at = r.at;
}

// BOOT_STATE once the record has been read
Task BootCase::settle(uint32_t& state) {
    int status = 0;
    for (int i = 0; i < 100; i++) {
        co_await read_register(BOOT_STATE, state, status);
        if (status != ST_OK) {
            results.fail("BOOT_STATE read: status %d", status);
            co_return;
        }
        if ((state & 0xF) != READING) {
            note("BOOT_STATE %08x: state %u, %u ticks left", state, state & 0xF, state >> 8);
            co_return;
        }
        co_await Delay{wheel, 5 * US};
    }
    results.fail("BOOT_STATE still 0 (reading the record) after 100 reads");
}

Task BootCase::settle_in(int want, const char* when, uint32_t& state) {
    co_await settle(state);
    results.check((int)(state & 0xF) == want, "%s: state %u, expected %d", when, state & 0xF, want);
}

// BOOT_STATE shows the trial as soon as the record is read, and START is
// programmed a few microseconds later
Task BootCase::wait_start(Time from) {
    Time limit = results.now + 200 * US;
    while (results.now < limit) {
        for (const FlashModel::Write& w : writes_since(from))
            if (is_write(w, 0x02, RECORD + 4, 4)) co_return;
        co_await Delay{wheel, 2 * US};
    }
    results.fail("START not programmed within 200 us of the trial state");
}

// A trial from the configuration on: BOOT_STATE 2, then START programmed.
// start stays NEVER when START does not come.
Task BootCase::trial_start(const char* when, Time& start) {
    uint32_t state = 0;
    co_await settle_in(TRIAL, when, state);
    co_await wait_start(0);
    start = start_written();
}

Task BootCase::wait_state(int want, Time limit, uint32_t& state) {
    int status = 0;
    for (;;) {
        co_await read_register(BOOT_STATE, state, status);
        if (status == ST_OK && (int)(state & 0xF) == want) co_return;
        if (results.now >= limit) break;
        co_await Delay{wheel, 10 * US};
    }
    results.fail("BOOT_STATE %08x (status %d), state %d expected", state, status, want);
}


// Operation 6 reads the identity and the three status registers again
Task BootCase::identity(uint32_t& id, uint32_t& protect, bool& accepted) {
    int status = 0;
    co_await port.start(FlashClient::IDENTIFY, 0, 0, status);
    results.check(status == ST_OK, "flash identity operation: status %d", status);
    int id_status = 0, protect_status = 0;
    co_await read_register(FlashClient::ID, id, id_status);
    co_await read_register(FlashClient::PROTECT, protect, protect_status);
    results.check(id_status == ST_OK && protect_status == ST_OK, "FLASH_ID and FLASH_PROTECT reads: status %d, %d",
                  id_status, protect_status);
    accepted = protection_accepted(id, protect);
    note("flash identity: FLASH_ID %06x, FLASH_PROTECT %06x, host check %s", id & 0xFFFFFF, protect & 0xFFFFFF,
         accepted ? "accepted" : "refused");
}

// What the host reads after a reload to see which image runs
Task BootCase::after_reload(uint32_t& state) {
    uint32_t version = 0, build = 0, fuzzy = 0;
    int status = 0;
    co_await read_register(VERSION, version, status);
    results.check(status == ST_OK && version == VERSION_VALUE, "VERSION after the reload: %08x", version);
    co_await read_register(BUILD_ID, build, status);
    results.check(status == ST_OK && build == own_build, "BUILD_ID after the reload: %08x (status %d), expected %08x",
                  build, status, own_build);
    co_await read_register(FZ_STATUS, fuzzy, status);
    results.check(status == ST_OK && ((fuzzy >> 8) & 1) == ((build & UPGRADE_BIT) ? 1u : 0u),
                  "FZ_STATUS bit 8 is %u, BUILD_ID %08x", (fuzzy >> 8) & 1, build);
    note("after the reload: VERSION %08x, BUILD_ID %08x, FZ_STATUS bit 8 %u", version, build, (fuzzy >> 8) & 1);
    co_await settle(state);
}

// ==========================================================================
// Flash checks
// ==========================================================================

// The start-up decision on the four record words
int BootCase::state_for(uint32_t arm, uint32_t start, uint32_t confirm, uint32_t fail) {
    if (arm == BLANK) return NONE;
    if (fail != BLANK) return FAILED;
    if (confirm != BLANK) return CONFIRMED;
    if (start == BLANK) return TRIAL;
    return FALLING_BACK;
}

int BootCase::state_for_record() const {
    return state_for(flash.word_at(RECORD), flash.word_at(RECORD + 4), flash.word_at(RECORD + 8),
                     flash.word_at(RECORD + 12));
}

void BootCase::check_record(const char* when, uint32_t arm, uint32_t start, uint32_t confirm, uint32_t fail) {
    static const char* names[4] = {"ARM", "START", "CONFIRM", "FAIL"};
    uint32_t want[4] = {arm, start, confirm, fail};
    for (int i = 0; i < 4; i++) {
        uint32_t got = flash.word_at(RECORD + 4 * i);
        results.check(got == want[i], "%s: boot record %s is %08x, expected %08x", when, names[i], got, want[i]);
    }
}

std::vector<FlashModel::Write> BootCase::writes_since(Time from) const {
    std::vector<FlashModel::Write> out;
    for (const FlashModel::Write& w : flash.writes)
        if (w.at >= from) out.push_back(w);
    return out;
}

bool BootCase::is_write(const FlashModel::Write& w, uint8_t command, uint32_t address, uint32_t length) const {
    return w.command == command && w.address == address && w.length == length;
}

std::string BootCase::describe(const std::vector<FlashModel::Write>& list) const {
    std::string text;
    char item[64];
    for (const FlashModel::Write& w : list) {
        snprintf(item, sizeof item, "%s%02x at %06x (%u bytes)", text.empty() ? "" : ", ", w.command, w.address,
                 w.length);
        text += item;
    }
    return text.empty() ? "none" : text;
}

bool BootCase::unchanged(uint32_t from, uint32_t to) const {
    return memcmp(&flash.memory[from], &initial[from], to - from) == 0;
}

bool BootCase::erased(uint32_t from, uint32_t to) const {
    return std::all_of(flash.memory.begin() + from, flash.memory.begin() + to, [](uint8_t b) { return b == 0xFF; });
}

Time BootCase::start_written() const {
    Time at = NEVER;
    for (const FlashModel::Write& w : flash.writes)
        if (is_write(w, 0x02, RECORD + 4, 4)) at = w.at;
    return at;
}

bool BootCase::protection_accepted(uint32_t id, uint32_t protect) {
    uint32_t sr1 = protect & 0xFF, sr2 = (protect >> 8) & 0xFF, sr3 = (protect >> 16) & 0xFF;
    return (id & 0xFFFFFF) == JEDEC_ID && (sr1 & 0xFC) == 0x94 && (sr2 & 0x43) == 0 && (sr3 & 0x64) == 0x60;
}

bool BootCase::has_preamble(uint32_t from, uint32_t to) const {
    static const uint8_t preamble[4] = {0xFF, 0xFF, 0xBD, 0xB3};
    return std::search(flash.memory.begin() + from, flash.memory.begin() + to, preamble, preamble + 4) !=
           flash.memory.begin() + to;
}

bool BootCase::read_image(std::vector<uint8_t>& image) {
    FILE* file = fopen(image_path.c_str(), "rb");
    if (file) {
        uint8_t block[65536];
        size_t got;
        while ((got = fread(block, 1, sizeof block, file)) > 0) image.insert(image.end(), block, block + got);
        fclose(file);
    }
    if (image.empty() || image.size() > RECORD) {
        results.fail("upgrade image %s missing, empty or larger than the working region", image_path.c_str());
        return false;
    }
    return true;
}

// After its power-on reset the boot domain polls the status, reads the
// record, the identity and SR1 to SR3, in this order
void BootCase::check_startup_reads(Time from, const char* when) {
    std::vector<const FlashModel::Command*> list;
    for (const FlashModel::Command& c : flash.commands)
        if (c.at >= from && !(list.empty() && c.code == 0x05)) list.push_back(&c);
    static const uint8_t order[5] = {0x03, 0x9F, 0x05, 0x35, 0x15};
    bool ok = list.size() >= 5 && list[0]->address == RECORD && list[0]->length == 16 && list[1]->length == 3;
    for (int i = 0; ok && i < 5; i++) ok = list[i]->code == order[i];
    std::string seen;
    char item[24];
    for (size_t i = 0; i < list.size() && i < 5; i++) {
        snprintf(item, sizeof item, "%s%02x", seen.empty() ? "" : " ", list[i]->code);
        seen += item;
    }
    results.check(ok, "%s: start-up commands %s, expected the record read (03, 16 bytes at %06x), 9f, 05, 35, 15",
                  when, seen.c_str(), RECORD);
}

// The record is read just before a first-page program is decided, so it
// is the last command before the program or, if refused, the last of all
void BootCase::check_record_read(const char* when) {
    const FlashModel::Command *last = nullptr, *before = nullptr;
    for (const FlashModel::Command& c : flash.commands)
        if (c.code != 0x05 && c.code != 0x06) {
            before = last;
            last = &c;
        }
    if (last && last->code == 0x02 && last->address < PAGE) last = before;
    results.check(last && last->code == 0x03 && last->address == RECORD && last->length == 16,
                  "%s: last flash command %02x at %06x (%u bytes), expected the record read", when,
                  last ? last->code : 0, last ? last->address : 0, last ? last->length : 0);
}

long BootCase::record_reads_since(Time from) const {
    long count = 0;
    for (const FlashModel::Command& c : flash.commands)
        if (c.at >= from && c.code == 0x03 && c.address == RECORD) count++;
    return count;
}

// ==========================================================================
// Host upgrade procedure
// ==========================================================================

// The protection check, the record erase and ARM, the working sectors with
// sector 0 first, every page but the first, the first page, and the CRC
Task BootCase::upload(const std::vector<uint8_t>& image, Upload& result) {
    uint32_t id = 0, protect = 0;
    int status = 0;
    Time begin = results.now;
    co_await identity(id, protect, result.accepted);
    if (!result.accepted) {
        note("the host refuses the flash and loads nothing");
        co_return;
    }

    // Boot record
    co_await port.erase(RECORD, status);
    results.check(status == ST_OK && erased(RECORD, RECORD + SECTOR), "boot record erase: status %d", status);
    static const uint8_t arm[4] = {0x41, 0x52, 0x4D, 0x44};
    co_await port.program(RECORD, arm, 4, status);
    results.check(status == ST_OK, "ARM program: status %d", status);
    check_record("armed", ARM, BLANK, BLANK, BLANK);
    result.armed = results.now;

    // Working sectors, sector 0 first
    uint32_t size = (uint32_t)image.size();
    result.sectors = (size + SECTOR - 1) / SECTOR;
    for (uint32_t s = 0; s < result.sectors && status == ST_OK; s++) {
        co_await port.erase(s * SECTOR, status);
        results.check(status == ST_OK, "erase of sector %u: status %d", s, status);
    }
    if (status != ST_OK) co_return;
    results.check(erased(0, result.sectors * SECTOR), "working sectors not erased");

    // Every page but the first, then the first
    for (uint32_t offset = PAGE; offset < size; offset += PAGE) {
        uint32_t length = std::min<uint32_t>(PAGE, size - offset);
        co_await port.program(offset, &image[offset], length, status);
        if (status != ST_OK) {
            results.fail("page program at %06x: status %d", offset, status);
            co_return;
        }
        if (++result.pages % 1024 == 0) note("%ld pages programmed", result.pages);
    }
    co_await port.program(0, image.data(), std::min<uint32_t>(PAGE, size), status);
    result.first_page = status;
    result.first_page_at = results.now;
    if (status != FlashClient::NO_SIGNATURE) check_record_read("first page");
    if (status != ST_OK) {
        note("first page refused with status %d", status);
        co_return;
    }
    result.pages++;
    results.check(memcmp(flash.memory.data(), image.data(), size) == 0 &&
                  erased(size, result.sectors * SECTOR), "working region differs from the image");
    if (result.stop_after_pages) co_return;

    // Read-back CRC. On a mismatch the host makes the image unbootable.
    uint32_t crc = 0, want = crc32_ieee(image.data(), size);
    co_await port.crc(0, size, crc, status);
    if (status != ST_OK || crc != want) {
        results.fail("read-back CRC %08x (status %d), the image gives %08x", crc, status, want);
        co_await port.erase(0, status);
        co_return;
    }
    results.pass();
    note("image of %u bytes loaded in %.3f ms: %u sectors erased, %ld pages, CRC %08x, %ld status reads", size,
         (results.now - begin) / 1e9, result.sectors, result.pages, crc, port.polls);
}

// ==========================================================================
// Cases
// ==========================================================================

Task BootCase::run() {
    uint32_t value = 0, fuzzy = 0;
    int status = 0;
    co_await read_register(VERSION, value, status);
    results.check(status == ST_OK && value == VERSION_VALUE, "VERSION reads %08x (status %d), expected %08x", value,
                  status, VERSION_VALUE);
    co_await read_register(BUILD_ID, own_build, status);
    co_await read_register(FZ_STATUS, fuzzy, status);
    bool upgrade = (fuzzy >> 8) & 1;
    results.check(own_build == (SHIPPING_BUILD | (upgrade ? UPGRADE_BIT : 0)),
                  "BUILD_ID reads %08x, expected %08x for the %s build", own_build,
                  SHIPPING_BUILD | (upgrade ? UPGRADE_BIT : 0), upgrade ? "upgrade" : "shipping");

    static const struct { uint32_t address, value; const char* name; } layout[4] = {
        {BOOT_RECORD, RECORD, "BOOT_RECORD"}, {GOLDEN_BASE, PROTECT_BASE, "GOLDEN_BASE"},
        {GOLDEN_LIMIT_REG, GOLDEN_LIMIT, "GOLDEN_LIMIT"}, {JUMP_SECTOR_REG, JUMP_SECTOR, "JUMP_SECTOR"}};
    for (const auto& r : layout) {
        co_await read_register(r.address, value, status);
        results.check(status == ST_OK && value == r.value, "%s reads %08x (status %d), expected %06x", r.name, value,
                      status, r.value);
    }
    check_startup_reads(0, "configuration");
    note("trial of %d ticks of %d boot_clk cycles (%.0f us), BUILD_ID %08x", TRIAL_TICKS, TICK_CYCLES,
         TRIAL_TIME / 1e6, own_build);

    if (name == "trial_confirm") co_await trial_confirm();
    else if (name == "trial_timeout") co_await trial_timeout();
    else if (name == "trial_power_cycle") co_await trial_power_cycle();
    else if (name == "upgrade_load") co_await upgrade_load();
    else if (name == "golden_trial") co_await golden_trial();
    else if (name == "golden_confirm") co_await golden_confirm();
    else if (name == "shipping_confirm") co_await shipping_confirm();
    else if (name == "power_cut_upload") co_await power_cut_upload();
    else if (name == "pll_hold_trial") co_await pll_hold_trial();
    else if (name == "unsigned_upload") co_await unsigned_upload();
    else if (name == "first_page") co_await first_page();
    else if (name == "flash_protect") co_await flash_protect();
    else if (name == "flash_unprotected" || name == "flash_quad_enabled") co_await flash_unprotected();
    else results.fail("unknown boot case %s", name.c_str());
}

// --------------------------------------------------------------------------
// Armed record, confirmed in time
// --------------------------------------------------------------------------

Task BootCase::trial_confirm() {
    uint32_t state = 0;
    int status = 0;
    co_await settle_in(TRIAL, "armed record at start-up", state);
    co_await wait_start(0);
    check_record("after the start-up", ARM, START, BLANK, BLANK);
    std::vector<FlashModel::Write> w = writes_since(0);
    results.check(w.size() == 1 && is_write(w[0], 0x02, RECORD + 4, 4),
                  "start-up with an armed record: flash writes %s, expected START alone", describe(w).c_str());
    Time start = start_written();
    if (start == NEVER) co_return;
    results.check(state >> 8 > 0 && state >> 8 <= TRIAL_TICKS, "first read in the trial: %u ticks left of %d",
                  state >> 8, TRIAL_TICKS);

    // A control soft reset keeps the trial, and the timer runs on. The
    // reference read waits for the end of the START program, because the
    // timer may start only then.
    Time running = w.empty() ? start : w[0].done + 2 * TICK_TIME;
    if (running > results.now) co_await Delay{wheel, running - results.now};
    co_await read_register(BOOT_STATE, state, status);
    uint32_t ticks = state >> 8;
    Time ticks_at = reply_at;
    co_await write_register(CTL_RESET, CTL_RESET_KEY, status);
    results.check(status == ST_OK, "CTL_RESET in the trial: status %d", status);
    co_await Delay{wheel, 30 * US + 3 * TICK_TIME};
    co_await read_register(BOOT_STATE, state, status);
    long fell = (long)ticks - (long)(state >> 8);
    long elapsed = (long)((reply_at - ticks_at) / TICK_TIME);
    results.check(status == ST_OK && (state & 0xF) == TRIAL && labs(fell - elapsed) <= 1,
                  "control soft reset in the trial: BOOT_STATE %08x (status %d), ticks left fell by %ld in %ld ticks",
                  state, status, fell, elapsed);

    // PLL A loses lock: the hard control reset leaves the boot domain, which
    // neither reads the record again nor stops the timer
    ticks = state >> 8;
    ticks_at = reply_at;
    Time lost = results.now;
    *device.lock_a = 0;
    co_await Delay{wheel, RESTART_HOLD};
    *device.lock_a = 1;
    co_await Delay{wheel, 30 * US};
    co_await read_register(BOOT_STATE, state, status);
    fell = (long)ticks - (long)(state >> 8);
    elapsed = (long)((reply_at - ticks_at) / TICK_TIME);
    results.check(status == ST_OK && (state & 0xF) == TRIAL && labs(fell - elapsed) <= 1,
                  "PLL A lock lost in the trial: BOOT_STATE %08x (status %d), ticks left fell by %ld in %ld ticks",
                  state, status, fell, elapsed);
    results.check(record_reads_since(lost) == 0 && writes_since(lost).empty(),
                  "PLL A lock lost in the trial: %ld record reads, flash writes %s", record_reads_since(lost),
                  describe(writes_since(lost)).c_str());

    // Values other than the running image's BUILD_ID, the retired key among them
    for (uint32_t wrong : {own_build ^ UPGRADE_BIT, own_build ^ 1, OLD_CONFIRM_KEY}) {
        co_await write_register(BOOT_CONFIRM, wrong, status);
        results.check(status == ST_MALFORMED, "BOOT_CONFIRM of %08x: status %d, expected 4", wrong, status);
    }
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == TRIAL, "BOOT_CONFIRM with a wrong value: state %u", state & 0xF);
    results.check(writes_since(start + 1).empty(), "BOOT_CONFIRM with a wrong value wrote the flash");

    // The confirmation, with a second one and a host flash read right
    // behind it, both of which meet the CONFIRM program
    co_await port.write(FlashClient::ADDRESS, 0, status);
    co_await port.write(FlashClient::LENGTH, 4, status);
    Time confirm_sent = results.now;
    Transaction burst{&host, {}, {}};
    burst.entries.resize(3);
    burst.entries[0].command = host.make(OP_WRITE, BOOT_CONFIRM, {own_build});
    burst.entries[1].command = host.make(OP_WRITE, BOOT_CONFIRM, {own_build});
    burst.entries[2].command = host.make(OP_WRITE, FlashClient::COMMAND, {FlashClient::READ});
    co_await burst;
    const Reply& first = burst.entries[0].reply;
    const Reply& second = burst.entries[1].reply;
    const Reply& read = burst.entries[2].reply;
    results.check(first.got && first.status == ST_OK, "BOOT_CONFIRM in the trial: status %d", first.status);
    results.check(second.got && second.status == ST_OK, "BOOT_CONFIRM while CONFIRM is programmed: status %d",
                  second.status);
    results.check(read.got && read.status == ST_PROTECTED,
                  "host flash read while CONFIRM is programmed: status %d, expected 3", read.status);
    results.check(confirm_sent < start + TRIAL_TIME, "confirmation sent %.1f us after START, past the trial",
                  (confirm_sent - start) / 1e6);

    co_await wait_state(CONFIRMED, results.now + 300 * US, state);
    check_record("after the confirmation", ARM, START, CONFIRM, BLANK);
    w = writes_since(confirm_sent);
    results.check(w.size() == 1 && is_write(w[0], 0x02, RECORD + 8, 4),
                  "confirmation: flash writes %s, expected CONFIRM alone", describe(w).c_str());
    note("confirmed %.1f us after START was written, %u ticks left", (confirm_sent - start) / 1e6, state >> 8);

    // The timer has stopped
    uint32_t held = state >> 8;
    co_await Delay{wheel, 3 * TICK_TIME};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == CONFIRMED && (state >> 8) == held,
                  "confirmed: BOOT_STATE %08x, ticks left were %u", state, held);

    // A lost reply: the same datagram again gets the stored reply. A
    // restarted host's new confirmation is executed and gets status 0.
    Command again = host.make(OP_WRITE, BOOT_CONFIRM, {own_build});
    Transaction lost_reply = host.transact(again, false);
    lost_reply.entries[0].timeout = 50 * US;
    Reply dropped = co_await lost_reply;
    Reply repeat = co_await host.transact(again);
    results.check(dropped.got && repeat.got && repeat.status == ST_OK && repeat.payload == dropped.payload,
                  "repeated BOOT_CONFIRM datagram: status %d, stored reply %s", repeat.status,
                  repeat.payload == dropped.payload ? "repeated" : "not repeated");
    host.session = (uint16_t)(host.session + 0x100);
    host.sequence = 0;
    co_await write_register(BOOT_CONFIRM, own_build, status);
    results.check(status == ST_OK, "BOOT_CONFIRM of a new session when confirmed: status %d", status);
    co_await write_register(BOOT_CONFIRM, own_build ^ UPGRADE_BIT, status);
    results.check(status == ST_MALFORMED, "BOOT_CONFIRM of another build when confirmed: status %d, expected 4",
                  status);

    // Past the end of the trial nothing more happens
    Time end = start + TRIAL_TIME + 200 * US;
    if (end > results.now) co_await Delay{wheel, end - results.now};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == CONFIRMED, "after the trial time: state %u, expected 3", state & 0xF);
    w = writes_since(confirm_sent);
    results.check(w.size() == 1, "flash writes after the confirmation: %s", describe(w).c_str());
    results.check(device.pulses.empty(), "PROGRAMN pulled after the confirmation");
    results.check(unchanged(0, RECORD) && unchanged(RECORD + 16, FlashModel::SIZE),
                  "flash outside the boot record words changed");
}

// --------------------------------------------------------------------------
// Fall back and what follows it
// --------------------------------------------------------------------------

// The writes since from must be the erase of sector 0, then FAIL, then the
// PROGRAMN pulse. After the reload the unit stays in state 4.
Task BootCase::fallback(Time from, const char* when, bool after_trial) {
    std::vector<FlashModel::Write> w = writes_since(from);
    bool order = w.size() == 2 && is_write(w[0], 0xD8, 0, SECTOR) && is_write(w[1], 0x02, RECORD + 12, 4);
    results.check(order, "%s: flash writes %s, expected the erase of sector 0 then FAIL", when, describe(w).c_str());
    if (order) {
        results.check(w[0].done <= w[1].at, "%s: FAIL written before the erase of sector 0 ended", when);
        results.check(!device.pulses.empty() && w[1].done <= device.pulses.back(),
                      "%s: PROGRAMN before FAIL was written", when);
        double delay = (double)(w[0].at - from) / 1e6;
        if (after_trial)
            results.check(delay >= (TRIAL_TIME - 2 * TICK_TIME) / 1e6 && delay <= (TRIAL_TIME + 2 * TICK_TIME + 100 * US) / 1e6,
                          "%s: sector 0 erased %.1f us after START, the trial is %.0f us", when, delay, TRIAL_TIME / 1e6);
        else
            results.check(delay <= 100.0, "%s: sector 0 erased %.1f us after the start-up", when, delay);
        note("%s: sector 0 erased at +%.1f us, FAIL at +%.1f us, PROGRAMN at +%.1f us", when, delay,
             (w[1].at - from) / 1e6, device.pulses.empty() ? 0.0 : (device.pulses.back() - from) / 1e6);
    }

    uint32_t state = 0;
    int status = 0;
    size_t pulses_before = device.pulses.size();
    Time up = device.released;
    co_await settle_in(FAILED, "start-up after the fall back", state);
    co_await write_register(BOOT_CONFIRM, own_build, status);
    results.check(status == ST_PROTECTED, "BOOT_CONFIRM in the failed state: status %d, expected 3", status);

    Time end = results.now + TRIAL_TIME + 200 * US;
    co_await Delay{wheel, end - results.now};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == FAILED, "after the fall back: state %u, expected 4", state & 0xF);
    w = writes_since(up);
    results.check(w.empty(), "after the fall back: flash writes %s", describe(w).c_str());
    results.check(device.pulses.size() == pulses_before, "PROGRAMN pulled again after the fall back");

    results.check(erased(0, SECTOR), "sector 0 not erased by the fall back");
    results.check(unchanged(SECTOR, RECORD), "flash between sector 0 and the boot record changed");
    results.check(unchanged(RECORD + 16, FlashModel::SIZE), "flash after the boot record words changed");

    // The port is the host's again
    std::vector<uint32_t> words;
    co_await port.read(RECORD, 16, words, status);
    std::vector<uint32_t> want = {flash.word_at(RECORD), flash.word_at(RECORD + 4), BLANK, FAIL};
    results.check(status == ST_OK && words == want, "host read of the boot record after the fall back: status %d",
                  status);
}

// A trial that started at start and is never confirmed ends in restart
// number restart, after the fall back's writes
Task BootCase::run_out(int restart, Time start, const char* when) {
    co_await device.wait_restart(restart, start + TRIAL_TIME + 1 * MS);
    check_record("after the fall back", ARM, START, BLANK, FAIL);
    co_await fallback(start + 1, when, true);
}

// --------------------------------------------------------------------------
// Armed record, never confirmed
// --------------------------------------------------------------------------

Task BootCase::trial_timeout() {
    Time start = NEVER;
    co_await trial_start("armed record at start-up", start);
    check_record("after the start-up", ARM, START, BLANK, BLANK);
    if (start == NEVER) co_return;

    co_await run_out(1, start, "trial without confirmation");
}

// --------------------------------------------------------------------------
// Power cycles after the confirmation and in the trial
// --------------------------------------------------------------------------

Task BootCase::trial_power_cycle() {
    uint32_t state = 0;
    int status = 0;
    co_await settle_in(TRIAL, "armed record at start-up", state);
    co_await write_register(BOOT_CONFIRM, own_build, status);
    results.check(status == ST_OK, "BOOT_CONFIRM in the trial: status %d", status);
    co_await wait_state(CONFIRMED, results.now + 300 * US, state);
    check_record("after the confirmation", ARM, START, CONFIRM, BLANK);

    // Confirmed: a power cycle changes nothing, and the part keeps its
    // protection
    uint32_t protect = flash.protect_word();
    power_cycle();
    co_await device.wait_restart(1, results.now + 1 * MS);
    Time up = device.released;
    check_startup_reads(up - RESTART_HOLD, "power cycle after the confirmation");
    results.check(flash.protect_word() == protect, "power cycle: status registers %06x, were %06x",
                  flash.protect_word(), protect);
    co_await settle(state);
    results.check((state & 0xF) == CONFIRMED, "power cycle after the confirmation: state %u, expected 3",
                  state & 0xF);
    co_await Delay{wheel, TRIAL_TIME + 200 * US};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == CONFIRMED, "power cycle after the confirmation, one trial time on: state %u",
                  state & 0xF);
    std::vector<FlashModel::Write> w = writes_since(up);
    results.check(w.empty() && device.pulses.empty(), "power cycle after the confirmation: flash writes %s, %zu pulses",
                  describe(w).c_str(), device.pulses.size());

    // Armed again by the host
    co_await port.erase(RECORD, status);
    results.check(status == ST_OK && erased(RECORD, RECORD + SECTOR), "boot record erase: status %d", status);
    static const uint8_t arm[4] = {0x41, 0x52, 0x4D, 0x44};
    co_await port.program(RECORD, arm, 4, status);
    results.check(status == ST_OK, "ARM program: status %d", status);
    check_record("armed again", ARM, BLANK, BLANK, BLANK);

    power_cycle();
    co_await device.wait_restart(2, results.now + 1 * MS);
    co_await settle_in(TRIAL, "armed again", state);
    co_await wait_start(device.released - RESTART_HOLD);
    check_record("second trial", ARM, START, BLANK, BLANK);

    // Power lost in the trial: the next start-up falls back at once
    co_await Delay{wheel, TRIAL_TIME / 4};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == TRIAL, "second trial before the power cycle: state %u", state & 0xF);
    power_cycle();
    Time cycled = results.now;
    co_await device.wait_restart(3, results.now + 1 * MS);
    co_await settle(state);
    results.check((state & 0xF) == FALLING_BACK, "start-up after a power cycle in the trial: state %u, expected 5",
                  state & 0xF);
    co_await write_register(FlashClient::COMMAND, FlashClient::READ, status);
    results.check(status == ST_PROTECTED, "host flash read while falling back: status %d, expected 3", status);

    co_await device.wait_restart(4, results.now + 2 * MS);
    check_record("after the fall back", ARM, START, BLANK, FAIL);
    co_await fallback(cycled, "start-up after a power cycle in the trial", false);
}

// --------------------------------------------------------------------------
// Host upgrade procedure
// --------------------------------------------------------------------------

Task BootCase::upgrade_load() {
    std::vector<uint8_t> image;
    if (!read_image(image)) co_return;

    uint32_t state = 0;
    int status = 0;
    co_await settle(state);
    results.check((int)(state & 0xF) == state_for_record(), "start-up: state %u, the record gives %d", state & 0xF,
                  state_for_record());

    Upload load;
    co_await upload(image, load);
    results.check(load.accepted && load.first_page == ST_OK, "upload: protection %s, first page status %d",
                  load.accepted ? "accepted" : "refused", load.first_page);
    if (!load.accepted || load.first_page != ST_OK) co_return;
    uint32_t size = (uint32_t)image.size();

    // Reboot into the new image
    co_await write_register(FlashClient::REBOOT, REBOOT_KEY, status);
    results.check(status == ST_OK && device.pulses.empty(), "REBOOT: status %d, %zu pulses before its reply", status,
                  device.pulses.size());
    co_await device.wait_restart(1, results.now + 1 * MS);
    check_startup_reads(device.released - RESTART_HOLD, "reload");

    co_await after_reload(state);
    results.check(own_build == image_build, "the image sent carries USERCODE %08x, the unit runs BUILD_ID %08x",
                  image_build, own_build);
    results.check((state & 0xF) == TRIAL, "after the reload: state %u, expected 2 (trial)", state & 0xF);
    co_await wait_start(device.released - RESTART_HOLD);
    check_record("in the trial", ARM, START, BLANK, BLANK);
    Time start = start_written();

    co_await write_register(BOOT_CONFIRM, image_build, status);
    results.check(status == ST_OK, "BOOT_CONFIRM: status %d", status);
    Time confirmed = results.now;
    co_await wait_state(CONFIRMED, results.now + 300 * US, state);
    check_record("confirmed", ARM, START, CONFIRM, BLANK);
    results.check(start != NEVER && confirmed < start + TRIAL_TIME, "confirmation past the trial");
    note("confirmed %.1f us after START, the trial is %.0f us", start == NEVER ? 0.0 : (confirmed - start) / 1e6,
         TRIAL_TIME / 1e6);

    results.check(memcmp(flash.memory.data(), image.data(), size) == 0, "working image changed after the reload");
    results.check(erased(size, load.sectors * SECTOR) && unchanged(load.sectors * SECTOR, RECORD),
                  "flash past the image in the working region changed");
    results.check(erased(RECORD + 16, RECORD + SECTOR) && unchanged(RECORD + SECTOR, FlashModel::SIZE),
                  "flash after the boot record words changed");
    results.check(device.pulses.size() == 1, "%zu PROGRAMN pulses, expected the reboot's alone", device.pulses.size());
}

// --------------------------------------------------------------------------
// The golden image on trial
// --------------------------------------------------------------------------

// The upgrade did not configure, so the device loaded the golden image,
// which finds the record armed. The host expects the upgrade's build and
// confirms that, which the golden image refuses, so the trial ends in the
// fall back. The same datagram sent again after the reload is refused too.
Task BootCase::golden_trial() {
    uint32_t state = 0;
    int status = 0;
    Time start = NEVER;
    co_await trial_start("golden image with an armed record", start);
    if (start == NEVER) co_return;

    uint32_t expected_build = own_build ^ UPGRADE_BIT;
    note("golden image on trial: BUILD_ID %08x, the host expects %08x", own_build, expected_build);
    Command confirm = host.make(OP_WRITE, BOOT_CONFIRM, {expected_build});
    Reply refused = co_await host.transact(confirm);
    results.check(refused.got && refused.status == ST_MALFORMED,
                  "BOOT_CONFIRM of the upgrade's build in the golden image: status %d, expected 4", refused.status);
    co_await write_register(BOOT_CONFIRM, OLD_CONFIRM_KEY, status);
    results.check(status == ST_MALFORMED, "BOOT_CONFIRM of the retired key: status %d, expected 4", status);
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == TRIAL, "after the refused confirmations: state %u, expected 2", state & 0xF);
    results.check(writes_since(start + 1).empty(), "refused confirmations wrote the flash: %s",
                  describe(writes_since(start + 1)).c_str());

    // The confirmation again as the first command after the reload, as a
    // delayed duplicate would arrive. The unit has forgotten the session, so
    // it is executed, and the host then opens a new session.
    co_await device.wait_restart(1, start + TRIAL_TIME + 1 * MS);
    Time again = results.now;
    Reply repeat = co_await host.transact(confirm);
    results.check(repeat.got && repeat.status == ST_MALFORMED,
                  "BOOT_CONFIRM datagram repeated after the reload: status %d, expected 4", repeat.status);
    host.session = (uint16_t)(host.session + 0x100);
    host.sequence = 0;
    check_record("after the fall back", ARM, START, BLANK, FAIL);
    co_await fallback(start + 1, "golden image trial", true);
    results.check(writes_since(again).empty(), "the repeated confirmation wrote the flash");
}

// The golden image confirmed with its own BUILD_ID, and the same datagram
// after a reload
Task BootCase::golden_confirm() {
    uint32_t state = 0;
    int status = 0;
    Time start = NEVER;
    co_await trial_start("golden image with an armed record", start);
    if (start == NEVER) co_return;

    Command confirm = host.make(OP_WRITE, BOOT_CONFIRM, {own_build});
    Reply accepted = co_await host.transact(confirm);
    results.check(accepted.got && accepted.status == ST_OK, "BOOT_CONFIRM of the own BUILD_ID: status %d",
                  accepted.status);
    co_await wait_state(CONFIRMED, results.now + 300 * US, state);
    check_record("after the confirmation", ARM, START, CONFIRM, BLANK);
    std::vector<FlashModel::Write> w = writes_since(start + 1);
    results.check(w.size() == 1 && is_write(w[0], 0x02, RECORD + 8, 4), "confirmation: flash writes %s",
                  describe(w).c_str());

    co_await write_register(FlashClient::REBOOT, REBOOT_KEY, status);
    results.check(status == ST_OK, "REBOOT: status %d", status);
    co_await device.wait_restart(1, results.now + 1 * MS);
    Time up = device.released - RESTART_HOLD;
    check_startup_reads(up, "reload");
    Reply repeat = co_await host.transact(confirm);
    results.check(repeat.got && repeat.status == ST_OK,
                  "BOOT_CONFIRM datagram repeated after the reload: status %d, expected 0", repeat.status);
    host.session = (uint16_t)(host.session + 0x100);
    host.sequence = 0;
    co_await settle_in(CONFIRMED, "after the reload", state);
    co_await Delay{wheel, TRIAL_TIME + 200 * US};
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == CONFIRMED, "one trial time after the reload: state %u, expected 3", state & 0xF);
    results.check(writes_since(up).empty() && device.pulses.size() == 1,
                  "after the reload: flash writes %s, %zu pulses", describe(writes_since(up)).c_str(),
                  device.pulses.size());
    check_record("after the repeated confirmation", ARM, START, CONFIRM, BLANK);
}

// --------------------------------------------------------------------------
// The upgrade on trial, confirmed with the shipping build
// --------------------------------------------------------------------------

// A host that takes the running image for the shipping one confirms the
// shipping BUILD_ID. The upgrade refuses it, so its trial runs out and the
// device falls back to the golden image.
Task BootCase::shipping_confirm() {
    if (!(own_build & UPGRADE_BIT)) {
        results.fail("the case needs the upgrade build, BUILD_ID reads %08x", own_build);
        co_return;
    }
    uint32_t state = 0;
    int status = 0;
    Time start = NEVER;
    co_await trial_start("upgrade image with an armed record", start);
    if (start == NEVER) co_return;

    uint32_t shipping = own_build & ~UPGRADE_BIT;
    results.check(shipping == SHIPPING_BUILD, "shipping BUILD_ID taken as %08x", shipping);
    note("upgrade image on trial: BUILD_ID %08x, the host confirms %08x", own_build, shipping);
    co_await write_register(BOOT_CONFIRM, shipping, status);
    results.check(status == ST_MALFORMED, "BOOT_CONFIRM of the shipping build in the upgrade image: status %d, "
                  "expected 4", status);

    // The host repeats it, and the timer runs on. The reference read comes
    // after the START program, because the timer starts only then.
    co_await Delay{wheel, 2 * TICK_TIME};
    co_await read_register(BOOT_STATE, state, status);
    uint32_t ticks = state >> 8;
    results.check(status == ST_OK && (state & 0xF) == TRIAL, "after the refused confirmation: BOOT_STATE %08x",
                  state);
    co_await Delay{wheel, 4 * TICK_TIME};
    co_await write_register(BOOT_CONFIRM, shipping, status);
    results.check(status == ST_MALFORMED, "repeated BOOT_CONFIRM of the shipping build: status %d, expected 4",
                  status);
    co_await read_register(BOOT_STATE, state, status);
    results.check(status == ST_OK && (state & 0xF) == TRIAL && (state >> 8) + 3 <= ticks,
                  "four ticks after the refused confirmation: BOOT_STATE %08x, %u ticks left before", state, ticks);
    results.check(writes_since(start + 1).empty(), "refused confirmations wrote the flash: %s",
                  describe(writes_since(start + 1)).c_str());

    co_await run_out(1, start, "upgrade trial confirmed with the shipping build");
}

// --------------------------------------------------------------------------
// Power cut between the last page and REBOOT
// --------------------------------------------------------------------------

// The record was armed before the working region was touched, so the new
// image runs a trial. The host says nothing more, and it falls back.
Task BootCase::power_cut_upload() {
    std::vector<uint8_t> image;
    if (!read_image(image)) co_return;
    uint32_t state = 0;
    co_await settle_in(CONFIRMED, "earlier upgrade confirmed", state);

    Upload load;
    load.stop_after_pages = true;
    co_await upload(image, load);
    results.check(load.accepted && load.first_page == ST_OK, "upload: protection %s, first page status %d",
                  load.accepted ? "accepted" : "refused", load.first_page);
    initial = flash.memory;

    power_cycle();
    co_await device.wait_restart(1, results.now + 1 * MS);
    Time up = device.released - RESTART_HOLD;
    check_startup_reads(up, "power-up after the upload");
    co_await wait_start(up);
    Time start = start_written();
    if (start == NEVER) co_return;
    note("the new image runs its trial, START written %.1f us after the power-up", (start - up) / 1e6);

    co_await run_out(2, start, "trial of the new image after the power cut");
}

// --------------------------------------------------------------------------
// PLL A unlocked after the reload
// --------------------------------------------------------------------------

// The boot domain runs from the oscillator alone, so the trial times out and
// falls back while every ctl_clk domain is held in reset.
Task BootCase::pll_hold_trial() {
    uint32_t state = 0;
    int status = 0;
    co_await settle_in(NONE, "blank record", state);
    co_await port.erase(RECORD, status);
    static const uint8_t arm[4] = {0x41, 0x52, 0x4D, 0x44};
    co_await port.program(RECORD, arm, 4, status);
    results.check(status == ST_OK, "ARM program: status %d", status);
    check_record("armed", ARM, BLANK, BLANK, BLANK);

    device.hold_pll_a = true;
    co_await write_register(FlashClient::REBOOT, REBOOT_KEY, status);
    results.check(status == ST_OK, "REBOOT: status %d", status);
    co_await device.wait_restart(1, results.now + 1 * MS);
    device.hold_pll_a = false;
    Time up = device.released - RESTART_HOLD;

    Probe control_reset = find_probe("cmdu_top.ctl_rst");
    results.check(control_reset.ok() && control_reset.bit(), "PLL A held unlocked: ctl_rst %s",
                  control_reset.ok() ? "low" : "not found");
    Transaction probe = host.read(BOOT_STATE);
    probe.entries[0].max_retransmits = 0;
    probe.entries[0].timeout = 100 * US;
    Reply silent = co_await probe;
    results.check(!silent.got, "PLL A held unlocked: a command got a reply with status %d", silent.status);

    co_await wait_start(up);
    Time start = start_written();
    if (start == NEVER) co_return;
    check_startup_reads(up, "reload with PLL A unlocked");
    results.check(control_reset.bit(), "ctl_rst released while PLL A is unlocked");

    co_await run_out(2, start, "trial with PLL A unlocked");
}

// --------------------------------------------------------------------------
// Upload of a bitstream without the product signature
// --------------------------------------------------------------------------

Task BootCase::unsigned_upload() {
    std::vector<uint8_t> image;
    if (!read_image(image)) co_return;
    static const char signature[] = "Product: CMDU";
    results.check(std::search(image.begin(), image.end(), signature, signature + 13) == image.end(),
                  "the unsigned image carries the signature");
    uint32_t state = 0, flash_state = 0;
    int status = 0;
    co_await settle_in(CONFIRMED, "earlier upgrade confirmed", state);

    Upload load;
    co_await upload(image, load);
    results.check(load.accepted && load.first_page == FlashClient::NO_SIGNATURE,
                  "unsigned image: first page status %d, expected FLASH_STATE bit 4", load.first_page);
    co_await read_register(FlashClient::STATE, flash_state, status);
    results.check(status == ST_OK && (flash_state & 0x1D) == 0x10, "FLASH_STATE after the refused first page: %08x",
                  flash_state);
    std::vector<FlashModel::Write> w = writes_since(load.armed);
    bool first_page_written = std::any_of(w.begin(), w.end(), [](const FlashModel::Write& x) {
        return x.command == 0x02 && x.address < PAGE;
    });
    results.check(!first_page_written && erased(0, PAGE), "the first page reached the flash");
    results.check(!has_preamble(0, SECTOR), "the working region's first sector holds a preamble");

    // Bit 4 clears when the next operation starts
    co_await port.start(4, 0, 0, status);
    co_await read_register(FlashClient::STATE, flash_state, status);
    results.check(status == ST_OK && (flash_state & 0x18) == 0, "FLASH_STATE after the next operation: %08x",
                  flash_state);

    // The running image stays
    uint32_t build = 0;
    co_await read_register(BUILD_ID, build, status);
    co_await read_register(BOOT_STATE, state, status);
    results.check(build == own_build && (state & 0xF) == CONFIRMED && device.pulses.empty() &&
                      device.restarts == 0,
                  "after the refused upload: BUILD_ID %08x, state %u, %zu pulses", build, state & 0xF,
                  device.pulses.size());
}

// --------------------------------------------------------------------------
// First page of the working region
// --------------------------------------------------------------------------

Task BootCase::first_page() {
    uint32_t state = 0, flash_state = 0;
    int status = 0;
    co_await settle_in(NONE, "blank record", state);
    std::vector<uint8_t> page(initial.begin(), initial.begin() + PAGE);
    static const uint8_t arm[4] = {0x41, 0x52, 0x4D, 0x44}, start[4] = {0x53, 0x54, 0x52, 0x54};

    // Sector 0 may always be erased
    co_await port.erase(0, status);
    results.check(status == ST_OK && erased(0, SECTOR), "erase of sector 0 with a blank record: status %d", status);

    // Record blank: refused with bit 3, nothing sent
    Time from = results.now;
    co_await port.program(0, page.data(), PAGE, status);
    results.check(status == FlashClient::NOT_ARMED, "first page with a blank record: status %d, expected bit 3",
                  status);
    check_record_read("first page with a blank record");
    co_await read_register(FlashClient::STATE, flash_state, status);
    results.check((flash_state & 0x1C) == 0x08, "FLASH_STATE after the refused first page: %08x", flash_state);
    results.check(writes_since(from).empty() && erased(0, PAGE), "refused first page: flash writes %s",
                  describe(writes_since(from)).c_str());
    co_await port.start(4, 0, 0, status);
    co_await read_register(FlashClient::STATE, flash_state, status);
    results.check((flash_state & 0x18) == 0, "FLASH_STATE after the next operation: %08x", flash_state);

    // Other pages need no record
    co_await port.program(PAGE, &initial[PAGE], PAGE, status);
    results.check(status == ST_OK && memcmp(&flash.memory[PAGE], &initial[PAGE], PAGE) == 0,
                  "second page with a blank record: status %d", status);

    // Armed: the signature must lie in the bytes written
    co_await port.program(RECORD, arm, 4, status);
    results.check(status == ST_OK, "ARM program: status %d", status);
    from = results.now;
    co_await port.program(0, page.data(), 16, status);
    results.check(status == FlashClient::NO_SIGNATURE, "first 16 bytes, armed: status %d, expected bit 4", status);
    results.check(writes_since(from).empty(), "first 16 bytes without the signature reached the flash");
    co_await port.program(0, page.data(), PAGE, status);
    check_record_read("first page, armed");
    results.check(status == ST_OK && memcmp(flash.memory.data(), page.data(), PAGE) == 0,
                  "first page, armed and signed: status %d", status);

    // START set: no longer a fresh upload
    co_await port.program(RECORD + 4, start, 4, status);
    from = results.now;
    co_await port.program(0, page.data(), PAGE, status);
    results.check(status == FlashClient::NOT_ARMED, "first page with START set: status %d, expected bit 3", status);
    results.check(writes_since(from).empty(), "first page with START set reached the flash");
    co_await read_register(BOOT_STATE, state, status);
    results.check((state & 0xF) == NONE && device.pulses.empty(), "after the first-page cases: state %u", state & 0xF);
}

// --------------------------------------------------------------------------
// Flash identity and protection as the host checks them
// --------------------------------------------------------------------------

Task BootCase::flash_protect() {
    int failed = flash_model_checks();
    note("flash model checks: %d failed", failed);

    // FLASH_ID and FLASH_PROTECT as read at start-up
    uint32_t id = 0, protect = 0;
    int status = 0;
    co_await read_register(FlashClient::ID, id, status);
    co_await read_register(FlashClient::PROTECT, protect, status);
    results.check(id == JEDEC_ID && protect == flash.protect_word(),
                  "start-up FLASH_ID %06x and FLASH_PROTECT %06x, the part holds %06x and %06x", id, protect, JEDEC_ID,
                  flash.protect_word());

    bool accepted = false;
    co_await identity(id, protect, accepted);
    results.check(accepted, "host check of the factory part: refused (FLASH_ID %06x, FLASH_PROTECT %06x)", id,
                  protect);

    // The port refuses the protected range itself, and the part would too
    static const uint8_t word[4] = {0, 0, 0, 0};
    for (uint32_t target : {PROTECT_BASE, GOLDEN_LIMIT - PAGE, JUMP_SECTOR, 0xFFFF00u}) {
        co_await port.program(target, word, 4, status);
        results.check(status == ST_PROTECTED, "page program at %06x: status %d, expected 3", target, status);
        co_await port.erase(target, status);
        results.check(status == ST_PROTECTED, "sector erase at %06x: status %d, expected 3", target, status);
    }
    results.check(flash.protected_writes == 0 && flash.writes.empty(), "a write reached the flash");
}

// A part without the factory protection (block protection off, or QE set
// so that WP# no longer locks the status registers) is refused by the host
// before any write, and the port's own check still holds the protected range
Task BootCase::flash_unprotected() {
    uint32_t id = 0, protect = 0;
    int status = 0;
    bool accepted = true;
    results.check(!protection_accepted(JEDEC_ID, flash.protect_word()), "the flash model starts with factory values");
    std::vector<uint8_t> image;
    if (!read_image(image)) co_return;
    Upload load;
    co_await upload(image, load);
    results.check(!load.accepted && flash.writes.empty(), "unprotected part: host check %s, flash writes %s",
                  load.accepted ? "accepted" : "refused", describe(flash.writes).c_str());

    co_await identity(id, protect, accepted);
    results.check(!accepted && protect == flash.protect_word(), "unprotected part: FLASH_PROTECT %06x, host check %s",
                  protect, accepted ? "accepted" : "refused");
    static const uint8_t word[4] = {0, 0, 0, 0};
    co_await port.program(PROTECT_BASE, word, 4, status);
    results.check(status == ST_PROTECTED && memcmp(&flash.memory[PROTECT_BASE], &initial[PROTECT_BASE], 4) == 0,
                  "page program at %06x on the unprotected part: status %d", PROTECT_BASE, status);
}
