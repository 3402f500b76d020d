// ==========================================================================
// host.h   Host command client and test scripts as coroutines
// ==========================================================================

#pragma once

#include <coroutine>
#include <cstdint>
#include <exception>
#include <functional>
#include <map>
#include <vector>

#include "phy.h"
#include "sim.h"

// ==========================================================================
// Coroutine task
// ==========================================================================

struct Task {
    struct promise_type {
        std::coroutine_handle<> continuation;

        Task get_return_object() { return Task{std::coroutine_handle<promise_type>::from_promise(*this)}; }
        std::suspend_always initial_suspend() noexcept { return {}; }

        struct Final {
            bool await_ready() noexcept { return false; }
            std::coroutine_handle<> await_suspend(std::coroutine_handle<promise_type> h) noexcept {
                auto next = h.promise().continuation;
                return next ? next : std::noop_coroutine();
            }
            void await_resume() noexcept {}
        };

        Final final_suspend() noexcept { return {}; }
        void return_void() {}
        void unhandled_exception() { std::terminate(); }
    };

    std::coroutine_handle<promise_type> handle;

    explicit Task(std::coroutine_handle<promise_type> h) : handle(h) {}
    Task(Task&& other) noexcept : handle(other.handle) { other.handle = nullptr; }
    Task(const Task&) = delete;
    ~Task() {
        if (handle) handle.destroy();
    }

    bool done() const { return !handle || handle.done(); }
    void start() { handle.resume(); }

    bool await_ready() { return false; }
    std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) {
        handle.promise().continuation = caller;
        return handle;
    }
    void await_resume() {}
};

// ==========================================================================
// Host
// ==========================================================================

enum Opcode { OP_READ = 1, OP_WRITE = 2, OP_BURST_WRITE = 3, OP_BURST_READ = 4 };

enum Status { ST_OK = 0, ST_ADDRESS = 1, ST_IN_RESET = 2, ST_PROTECTED = 3, ST_MALFORMED = 4 };

struct Command {
    uint16_t session = 0;
    uint16_t sequence = 0;
    uint8_t opcode = OP_READ;
    uint8_t words = 1;
    uint32_t address = 0;
    std::vector<uint32_t> data;

    Bytes payload() const;
};

struct Reply {
    bool got = false;
    int status = -1;
    int replies = 0;      // replies that arrived for this datagram
    int retransmits = 0;
    std::vector<uint32_t> data;
    Bytes payload;
    Time at = 0;
};

struct Wheel;
struct RgmiiSource;
struct Host;

// One or more datagrams sent back to back, each waiting for its own reply.
// A stop-and-wait host sends one. Two are sent only where a test needs a
// command to reach the unit right behind another.
struct Transaction {
    struct Entry {
        Command command;
        Bytes payload;
        bool want_reply = true;
        bool quiet_retry = false;  // a lost reply is expected and sent again
        int max_retransmits = -1;  // host default when negative
        Time timeout = 0;          // host default when zero
        bool done = false;
        uint64_t generation = 0;
        Time sent = 0;
        Reply reply;
    };

    Host* host;
    std::vector<Entry> entries;
    std::coroutine_handle<> waiter;

    bool await_ready() { return false; }
    void await_suspend(std::coroutine_handle<> h);
    Reply await_resume() { return entries.empty() ? Reply() : entries[0].reply; }
    bool finished() const {
        for (const Entry& e : entries)
            if (!e.done) return false;
        return true;
    }
};

struct Host {
    Wheel& wheel;
    RgmiiSource& phy;
    Addresses addr;
    uint16_t session = 0x5A01;
    uint16_t sequence = 0;
    // Allow 600 us, because a reply can wait behind about 0.5 ms of data
    // frames at a sweep end of the four beams in step.
    Time reply_timeout = 600 * US;
    int max_retransmits = 3;
    long commands = 0;
    long replies_total = 0;
    Time longest_reply = 0;  // from the last send of a datagram
    uint64_t tokens = 0;
    bool verbose = false;
    std::vector<Transaction*> active;

    Host(Wheel& w, RgmiiSource& p, const Addresses& a) : wheel(w), phy(p), addr(a) {}

    void send_datagram(const Bytes& payload);
    void on_reply(const Bytes& payload, Time now);
    void start(Transaction* t);
    void timeout(uint64_t token);
    void finish_if_done(Transaction* t);

    Command make(uint8_t opcode, uint32_t address, const std::vector<uint32_t>& data, uint8_t words = 1) {
        Command c;
        c.session = session;
        c.sequence = sequence++;
        c.opcode = opcode;
        c.address = address;
        c.data = data;
        c.words = opcode == OP_BURST_READ ? words : opcode == OP_READ ? 1 : (uint8_t)data.size();
        return c;
    }

    Transaction transact(const Command& c, bool want_reply = true) {
        Transaction t{this, {}, {}};
        t.entries.resize(1);
        t.entries[0].command = c;
        t.entries[0].want_reply = want_reply;
        return t;
    }

    Transaction pair(const Command& first, const Command& second) {
        Transaction t{this, {}, {}};
        t.entries.resize(2);
        t.entries[0].command = first;
        t.entries[1].command = second;
        return t;
    }

    Transaction read(uint32_t address) { return transact(make(OP_READ, address, {})); }
    Transaction write(uint32_t address, uint32_t value) { return transact(make(OP_WRITE, address, {value})); }
    Transaction burst_write(uint32_t address, const std::vector<uint32_t>& values) {
        return transact(make(OP_BURST_WRITE, address, values));
    }
    Transaction burst_read(uint32_t address, int words) {
        return transact(make(OP_BURST_READ, address, {}, (uint8_t)words));
    }
};

extern std::map<std::pair<uint16_t, uint16_t>, int> datagrams_sent;
extern std::map<std::pair<uint16_t, uint16_t>, int> replies_seen;

// Awaitable delay on the wheel
struct Delay {
    Wheel& wheel;
    Time duration;
    bool await_ready() { return duration == 0; }
    void await_suspend(std::coroutine_handle<> h);
    void await_resume() {}
};

// ==========================================================================
// Flash port client
// ==========================================================================

// The host side of the flash operations, through the flash port's
// registers. Each operation gives the status of its first refused write, or
// of the wait for the port, in status. A length of zero leaves FLASH_LENGTH
// as it is.
struct FlashClient {
    enum Register : uint32_t {
        COMMAND = 0x0300, ADDRESS = 0x0301, LENGTH = 0x0302, STATE = 0x0303, CRC = 0x0304, ID = 0x0305,
        PROTECT = 0x0309, REBOOT = 0x0310, PAGE_BUFFER = 0x0380
    };
    enum Operation : uint32_t { READ = 1, PROGRAM = 2, ERASE = 3, CRC32 = 5, IDENTIFY = 6 };
    static const int NO_REPLY = -1;
    static const int WRITE_REFUSED = 8;  // FLASH_STATE bit 2 after the operation
    static const int STILL_BUSY = 9;
    static const int NOT_ARMED = 10;     // bit 3, first page without an armed record
    static const int NO_SIGNATURE = 11;  // bit 4, first page without the product signature

    Host& host;
    Wheel& wheel;
    Time poll_interval = 20 * US;
    Time time_limit = 10 * MS;  // of an operation, besides the CRC's read time
    long polls = 0;

    FlashClient(Host& h, Wheel& w) : host(h), wheel(w) {}

    Task write(uint32_t address, uint32_t value, int& status);
    Task wait_idle(Time limit, Time interval, int& status);
    Task start(uint32_t operation, uint32_t address, uint32_t length, int& status);
    Task erase(uint32_t address, int& status);
    Task program(uint32_t address, const uint8_t* data, uint32_t length, int& status);
    Task read(uint32_t address, uint32_t length, std::vector<uint32_t>& words, int& status);
    Task crc(uint32_t address, uint32_t length, uint32_t& value, int& status);
};
