// ==========================================================================
// checker.h   Data packets against the model's expected payloads
// ==========================================================================

#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <set>
#include <tuple>
#include <vector>

#include "phy.h"
#include "sim.h"

struct PacketKey {
    int type, beam, sweep, radial, first;
    bool operator<(const PacketKey& o) const {
        return std::tie(type, beam, sweep, radial, first) < std::tie(o.type, o.beam, o.sweep, o.radial, o.first);
    }
};

struct Expected {
    Bytes payload;
    PacketKey key;
    int received = 0;
    bool exempt = false;  // not compared byte for byte (reset window)
    Time at = 0;
};

struct Checker {
    std::vector<Expected> expect;
    std::map<PacketKey, std::vector<int>> by_key;
    std::map<std::pair<int, int>, uint32_t> last_sequence;
    std::map<std::pair<int, int>, int> restarts;
    std::multiset<uint32_t> sequences;
    std::set<PacketKey> keys_seen;

    struct Arrival {
        Bytes payload;
        Time at;
    };
    std::vector<Arrival> arrivals;

    // Reset policy, set by the case
    int restarts_allowed = 0;
    Time restart_after = NEVER;
    bool sequence_set_exact = true;

    long received = 0;
    long compared = 0;
    long matched = 0;
    long exempt_received = 0;
    long model_sequence_equal = 0;
    Time last_arrival = 0;
    int mismatch_prints = 0;
    long drop_count_only = 0;

    void load(const std::vector<Bytes>& payloads);
    static bool key_of(const Bytes& payload, PacketKey& key);
    void receive(const Bytes& payload, Time now);
    void compare(const Bytes& payload, Time now);
    void finish();
    long outstanding() const;
};
