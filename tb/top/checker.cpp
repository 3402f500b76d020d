// ==========================================================================
// checker.cpp   Packet matching, byte compare and sequence order
// ==========================================================================

#include "checker.h"

#include <cstdio>
#include <string>

namespace {

const char* header_field(size_t offset) {
    static const struct { size_t end; const char* name; } fields[] = {
        {2, "magic"}, {3, "type"}, {4, "version"}, {8, "sequence"}, {10, "sweep"},
        {12, "radial"}, {13, "beam"}, {14, "flags"}, {15, "dwell length"},
        {16, "elevation index"}, {18, "azimuth"}, {20, "elevation"}, {22, "first gate"},
        {24, "gate count"}, {25, "window valid mask"}, {28, "zero bytes"}, {32, "drop count"}};
    for (const auto& f : fields)
        if (offset < f.end) return f.name;
    return "?";
}

std::string describe(const PacketKey& k) {
    char text[120];
    snprintf(text, sizeof text, "%s beam %d sweep %d radial %d gates %d+", k.type == 1 ? "moment" : "flag",
             k.beam, k.sweep, k.radial, k.first);
    return text;
}

std::string flag_fields(unsigned w) {
    char text[80];
    snprintf(text, sizeof text, "flag %u rv %u sg %u nrec %u score %u", w >> 15, (w >> 14) & 1, (w >> 13) & 1,
             (w >> 7) & 63, w & 127);
    return text;
}

}  // namespace

void Checker::load(const std::vector<Bytes>& payloads) {
    for (const Bytes& p : payloads) {
        Expected e;
        e.payload = p;
        if (!key_of(p, e.key)) {
            results.fail("expect.txt payload %zu is not a moment or flag packet", expect.size());
            continue;
        }
        by_key[e.key].push_back((int)expect.size());
        expect.push_back(std::move(e));
    }
}

bool Checker::key_of(const Bytes& p, PacketKey& key) {
    if (p.size() < 32) return false;
    key.type = p[2];
    key.beam = p[12];
    key.sweep = (int)be16(p, 8);
    key.radial = (int)be16(p, 10);
    key.first = (int)be16(p, 20);
    return be16(p, 0) == 0x434D && (key.type == 1 || key.type == 2);
}

void Checker::receive(const Bytes& payload, Time now) {
    received++;
    last_arrival = now;
    PacketKey key;
    if (!key_of(payload, key)) {
        results.fail("data packet of %zu bytes with a bad header (magic %04x type %u)", payload.size(),
                     payload.size() >= 4 ? be16(payload, 0) : 0u, payload.size() >= 4 ? payload[2] : 0u);
        return;
    }

    // Shape of every packet, compared or not
    size_t gates = key.type == 1 ? 128 : 512;
    size_t size = 32 + gates * (key.type == 1 ? 10 : 2);
    bool shape = payload.size() == size && payload[3] == 1 && be16(payload, 22) == gates &&
                 key.first % gates == 0 && key.first < 1024 && key.beam < 4;
    if (!shape) {
        results.fail("%s: malformed (%zu bytes, version %u, gate count %u)", describe(key).c_str(),
                     payload.size(), payload[3], be16(payload, 22));
        return;
    }

    // Sequence order within one beam and type
    uint32_t sequence = be32(payload, 4);
    sequences.insert(sequence);
    if (by_key.count(key)) keys_seen.insert(key);
    auto order = std::make_pair(key.beam, key.type);
    auto last = last_sequence.find(order);
    if (last != last_sequence.end() && sequence <= last->second) {
        if (now > restart_after && restarts[order] < restarts_allowed) {
            restarts[order]++;
            note("sequence restart on %s (%u after %u)", describe(key).c_str(), sequence, last->second);
        } else {
            results.fail("%s: sequence %u does not follow %u of the same beam and type", describe(key).c_str(),
                         sequence, last->second);
        }
    } else {
        results.pass();
    }
    last_sequence[order] = sequence;

    arrivals.push_back(Arrival{payload, now});
}

// Matching and byte compare run after the reset windows are known
void Checker::compare(const Bytes& payload, Time now) {
    PacketKey key;
    key_of(payload, key);
    uint32_t sequence = be32(payload, 4);
    auto found = by_key.find(key);
    if (found == by_key.end()) {
        results.fail("extra packet: %s (no such packet expected)", describe(key).c_str());
        return;
    }
    Expected* target = nullptr;
    for (int index : found->second)
        if (!expect[index].received) {
            target = &expect[index];
            break;
        }
    if (!target) {
        Expected& first = expect[found->second.front()];
        first.received++;
        if (first.exempt) {
            exempt_received++;
            note("repeated packet in the reset window: %s", describe(key).c_str());
        } else {
            results.fail("extra packet: %s received %d times", describe(key).c_str(), first.received);
        }
        return;
    }
    target->received++;
    target->at = now;
    if (target->exempt) {
        exempt_received++;
        return;
    }

    // Byte compare, the sequence number aside
    compared++;
    const Bytes& want = target->payload;
    if (be32(want, 4) == sequence) model_sequence_equal++;
    // A packet dropped earlier raises the drop count of every later header.
    // Packets that differ in the drop count alone are printed once and
    // failed together, so that they leave the printed failures to the rest.
    long wrong = 0, outside_drop_count = 0;
    for (size_t i = 0; i < want.size(); i++) {
        if ((i < 4 || i >= 8) && payload[i] != want[i]) {
            wrong++;
            outside_drop_count += i < 28 || i >= 32;
        }
    }
    bool drop_count_alone = wrong && !outside_drop_count;
    if (drop_count_alone && drop_count_only++) wrong = 0;
    int shown = 0;
    for (size_t i = 0; wrong && i < want.size(); i++) {
        if (i >= 4 && i < 8) continue;
        if (payload[i] == want[i]) continue;
        if (shown >= 3 || mismatch_prints >= 24) continue;
        shown++;
        char where[160];
        if (i < 32) {
            snprintf(where, sizeof where, "header %s byte %zu: expected %02x, got %02x", header_field(i), i,
                     want[i], payload[i]);
        } else if (key.type == 1) {
            static const char* names[5] = {"dBZ", "ZDR", "PhiDP", "rhoHV", "CPA"};
            size_t gate = (i - 32) / 10, field = ((i - 32) % 10) / 2, at = 32 + gate * 10 + field * 2;
            snprintf(where, sizeof where, "gate %zu %s: expected %d, got %d", key.first + gate, names[field],
                     field < 2 ? (int16_t)be16(want, at) : (int)be16(want, at),
                     field < 2 ? (int16_t)be16(payload, at) : (int)be16(payload, at));
        } else {
            size_t gate = (i - 32) / 2, at = 32 + gate * 2;
            snprintf(where, sizeof where, "gate %zu flag word: expected %04x (%s), got %04x (%s)", key.first + gate,
                     be16(want, at), flag_fields(be16(want, at)).c_str(), be16(payload, at),
                     flag_fields(be16(payload, at)).c_str());
            if (i % 2 == 0) i++;
        }
        printf("     mismatch %s: %s\n", describe(key).c_str(), where);
    }
    if (drop_count_alone) {
        if (wrong) mismatch_prints++;
    } else if (wrong) {
        mismatch_prints++;
        results.fail("%s: %ld bytes differ", describe(key).c_str(), wrong);
    } else {
        matched++;
        results.pass();
    }
}

long Checker::outstanding() const {
    return (long)expect.size() - (long)keys_seen.size();
}

void Checker::finish() {
    // Missing packets are reported ahead of the byte compare. A dropped
    // packet raises the drop count of every later header, and those
    // differences would otherwise use up the printed failures.
    std::vector<bool> taken(expect.size(), false);
    for (const Arrival& a : arrivals) {
        PacketKey key;
        key_of(a.payload, key);
        auto found = by_key.find(key);
        if (found == by_key.end()) continue;
        for (int index : found->second)
            if (!taken[index]) {
                taken[index] = true;
                break;
            }
    }
    // Flag packets are listed before moment packets
    long missing = 0, exempt_missing = 0;
    for (int type : {2, 1})
        for (size_t i = 0; i < expect.size(); i++) {
            if (taken[i] || expect[i].key.type != type) continue;
            if (expect[i].exempt) {
                exempt_missing++;
                continue;
            }
            missing++;
            if (missing <= 8) results.fail("missing packet: %s", describe(expect[i].key).c_str());
        }
    if (missing > 8) results.fail("missing packets: %ld in all", missing);

    for (const Arrival& a : arrivals) compare(a.payload, a.at);
    if (drop_count_only)
        results.fail("%ld packets differ from the model in the drop count alone", drop_count_only);

    // After no reset, the unit numbers exactly the packets it sent from zero
    if (sequence_set_exact && received) {
        bool exact = true;
        uint32_t expected_next = 0;
        for (uint32_t s : sequences) exact &= (s == expected_next++);
        results.check(exact, "sequence numbers of the %ld packets are not 0 to %ld without gaps or repeats",
                      received, received - 1);
    }
    note("data packets: %ld received, %ld compared, %ld equal, %ld in reset windows, %ld missing "
         "(%ld more in reset windows), %ld with the model's sequence number",
         received, compared, matched, exempt_received, missing, exempt_missing, model_sequence_equal);
}
