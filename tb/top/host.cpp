// ==========================================================================
// host.cpp   Command datagrams, replies and retransmission
// ==========================================================================

#include "host.h"

#include <algorithm>

#include "phy.h"

std::map<std::pair<uint16_t, uint16_t>, int> datagrams_sent;
std::map<std::pair<uint16_t, uint16_t>, int> replies_seen;

Bytes Command::payload() const {
    Bytes out = {0x43, 0x43, (uint8_t)(session >> 8), (uint8_t)session, (uint8_t)(sequence >> 8),
                 (uint8_t)sequence, opcode, words, (uint8_t)(address >> 24), (uint8_t)(address >> 16),
                 (uint8_t)(address >> 8), (uint8_t)address};
    for (uint32_t value : data)
        for (int shift = 24; shift >= 0; shift -= 8) out.push_back((uint8_t)(value >> shift));
    return out;
}

void Delay::await_suspend(std::coroutine_handle<> h) {
    wheel.at(results.now + duration, [h] { h.resume(); });
}

void Transaction::await_suspend(std::coroutine_handle<> h) {
    waiter = h;
    host->start(this);
}

// ==========================================================================
// Sending
// ==========================================================================

void Host::send_datagram(const Bytes& payload) {
    phy.send(udp_frame(payload, addr.host_mac, addr.unit_mac, addr.host_ip, addr.unit_ip, addr.host_command_port,
                       addr.command_port));
    if (payload.size() >= 6)
        datagrams_sent[{(uint16_t)((payload[2] << 8) | payload[3]), (uint16_t)((payload[4] << 8) | payload[5])}]++;
}

void Host::start(Transaction* t) {
    active.push_back(t);
    for (size_t i = 0; i < t->entries.size(); i++) {
        Transaction::Entry& e = t->entries[i];
        e.payload = e.command.payload();
        e.generation = ++tokens;
        e.sent = results.now;
        commands++;
        if (verbose)
            note("command session %04x sequence %u opcode %u words %u address %04x", e.command.session,
                 e.command.sequence, e.command.opcode, e.command.words, e.command.address);
        send_datagram(e.payload);
        uint64_t token = e.generation;
        wheel.at(results.now + (e.timeout ? e.timeout : reply_timeout), [this, token] { timeout(token); });
    }
}

void Host::finish_if_done(Transaction* t) {
    if (!t->finished()) return;
    active.erase(std::remove(active.begin(), active.end(), t), active.end());
    t->waiter.resume();
}

// Timers carry a token, because a finished transaction's memory is reused
void Host::timeout(uint64_t token) {
    Transaction* t = nullptr;
    Transaction::Entry* found = nullptr;
    for (Transaction* a : active)
        for (Transaction::Entry& e : a->entries)
            if (e.generation == token) {
                t = a;
                found = &e;
            }
    if (!found || found->done) return;
    Transaction::Entry& e = *found;
    int limit = e.max_retransmits >= 0 ? e.max_retransmits : max_retransmits;
    if (e.want_reply && e.reply.retransmits < limit) {
        e.reply.retransmits++;
        if (e.quiet_retry)
            note("no reply to sequence %u within %.0f us, sent again", e.command.sequence, reply_timeout / 1e6);
        else
            results.fail("no reply to command session %04x sequence %u (opcode %u, address %04x) within %.0f us, "
                     "sent again", e.command.session, e.command.sequence, e.command.opcode, e.command.address,
                     reply_timeout / 1e6);
        send_datagram(e.payload);
        e.generation = ++tokens;
        e.sent = results.now;
        uint64_t next = e.generation;
        wheel.at(results.now + (e.timeout ? e.timeout : reply_timeout), [this, next] { timeout(next); });
        return;
    }
    e.done = true;
    finish_if_done(t);
}

// ==========================================================================
// Replies
// ==========================================================================

void Host::on_reply(const Bytes& payload, Time now) {
    replies_total++;
    if (payload.size() < 16 || payload[0] != 0x43 || payload[1] != 0x43) {
        results.fail("reply of %zu bytes without the command magic", payload.size());
        return;
    }
    uint16_t s = (uint16_t)((payload[2] << 8) | payload[3]);
    uint16_t q = (uint16_t)((payload[4] << 8) | payload[5]);
    int count = ++replies_seen[{s, q}];
    if (count > datagrams_sent[{s, q}]) {
        results.fail("reply number %d to session %04x sequence %u, but %d datagrams were sent", count, s, q,
                     datagrams_sent[{s, q}]);
        return;
    }

    Transaction* owner = nullptr;
    Transaction::Entry* entry = nullptr;
    for (Transaction* t : active)
        for (Transaction::Entry& e : t->entries)
            if (!entry && e.command.session == s && e.command.sequence == q &&
                (!e.done || !e.want_reply)) {
                owner = t;
                entry = &e;
            }
    if (!entry) return;  // late answer to a datagram sent again

    // The reply repeats bytes 0 to 11 with bit 7 of the opcode set
    Bytes want = entry->payload;
    want.resize(12);
    want[6] |= 0x80;
    bool echo = true;
    for (int i = 0; i < 12; i++) echo &= payload[i] == want[i];
    results.check(echo, "reply to session %04x sequence %u does not repeat the command header (opcode %02x, "
                  "words %u, expected opcode %02x)", s, q, payload[6], payload[7], want[6]);
    results.check(payload[13] == 0 && payload[14] == 0 && payload[15] == 0,
                  "reply to sequence %u: bytes 13 to 15 are not zero", q);

    if (verbose) note("reply sequence %u status %u, %zu bytes", q, payload[12], payload.size());
    longest_reply = std::max(longest_reply, now - entry->sent);
    Reply& r = entry->reply;
    r.got = true;
    r.replies++;
    r.status = payload[12];
    r.payload = payload;
    r.at = now;
    r.data.clear();
    const Command& c = entry->command;
    bool is_read = (c.opcode == OP_READ || c.opcode == OP_BURST_READ) && payload[6] == (c.opcode | 0x80);
    if (is_read && r.status == ST_OK) {
        size_t want_size = 16 + 4 * (size_t)c.words;
        results.check(payload.size() == want_size, "read reply of %zu bytes, expected %zu", payload.size(),
                      want_size);
        for (size_t at = 16; at + 3 < payload.size(); at += 4)
            r.data.push_back(be32(payload, at));
    } else {
        results.check(payload.size() == 16, "reply of %zu bytes to a write or failed command, expected 16",
                      payload.size());
    }

    // A datagram that should go unanswered still runs to its window end
    if (!entry->want_reply) return;
    entry->done = true;
    finish_if_done(owner);
}

// ==========================================================================
// Flash port client
// ==========================================================================

Task FlashClient::write(uint32_t address, uint32_t value, int& status) {
    Reply r = co_await host.write(address, value);
    status = r.got ? r.status : NO_REPLY;
}

Task FlashClient::wait_idle(Time limit, Time interval, int& status) {
    for (Time end = results.now + limit; results.now < end;) {
        Reply s = co_await host.read(STATE);
        polls++;
        if (!s.got || s.status != ST_OK || s.data.empty()) {
            status = s.got ? s.status : NO_REPLY;
            co_return;
        }
        if (!(s.data[0] & 1)) {
            uint32_t state = s.data[0];
            status = (state & 4) ? WRITE_REFUSED : (state & 8) ? NOT_ARMED : (state & 16) ? NO_SIGNATURE : ST_OK;
            co_return;
        }
        co_await Delay{wheel, interval};
    }
    status = STILL_BUSY;
}

Task FlashClient::start(uint32_t operation, uint32_t address, uint32_t length, int& status) {
    co_await write(ADDRESS, address, status);
    if (status != ST_OK) co_return;
    if (length) {
        co_await write(LENGTH, length, status);
        if (status != ST_OK) co_return;
    }
    co_await write(COMMAND, operation, status);
    if (status != ST_OK) co_return;

    // A CRC takes 19 boot_clk cycles a byte (0.76 us), allowed 1 us
    Time reading = operation == CRC32 ? (Time)length * 1000 * NS : 0;
    co_await wait_idle(reading + time_limit, std::max(poll_interval, reading / 100), status);
}

Task FlashClient::erase(uint32_t address, int& status) {
    co_await start(ERASE, address, 0, status);
}

// Page buffer bytes past the end are sent as 0xFF, which programs nothing
Task FlashClient::program(uint32_t address, const uint8_t* data, uint32_t length, int& status) {
    std::vector<uint32_t> words((length + 3) / 4, 0xFFFFFFFFu);
    for (uint32_t i = 0; i < length; i++)
        words[i / 4] = (words[i / 4] & ~(0xFFu << (24 - 8 * (i % 4)))) | ((uint32_t)data[i] << (24 - 8 * (i % 4)));
    Reply fill = co_await host.burst_write(PAGE_BUFFER, words);
    status = fill.got ? fill.status : NO_REPLY;
    if (status != ST_OK) co_return;
    co_await start(PROGRAM, address, length, status);
}

Task FlashClient::read(uint32_t address, uint32_t length, std::vector<uint32_t>& words, int& status) {
    co_await start(READ, address, length, status);
    if (status != ST_OK) co_return;
    Reply back = co_await host.burst_read(PAGE_BUFFER, (int)((length + 3) / 4));
    status = back.got ? back.status : NO_REPLY;
    words = back.data;
}

Task FlashClient::crc(uint32_t address, uint32_t length, uint32_t& value, int& status) {
    co_await start(CRC32, address, length, status);
    if (status != ST_OK) co_return;
    Reply r = co_await host.read(CRC);
    status = r.got ? r.status : NO_REPLY;
    value = r.data.empty() ? 0 : r.data[0];
}
