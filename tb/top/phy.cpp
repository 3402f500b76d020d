// ==========================================================================
// phy.cpp   Ethernet CRC, UDP and ARP framing
// ==========================================================================

#include "phy.h"

#include <cstring>

uint32_t crc32_ieee(const uint8_t* data, size_t length, uint32_t crc) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; bit++) value = (value >> 1) ^ ((value & 1) ? 0xEDB88320u : 0);
            table[i] = value;
        }
        ready = true;
    }
    crc = ~crc;
    for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

static void put16(Bytes& out, unsigned value) {
    out.push_back((uint8_t)(value >> 8));
    out.push_back((uint8_t)value);
}

// Minimum frame length, then the FCS
static void pad_and_fcs(Bytes& frame) {
    if (frame.size() < 60) frame.resize(60, 0);
    uint32_t fcs = crc32_ieee(frame.data(), frame.size());
    for (int i = 0; i < 4; i++) frame.push_back((uint8_t)(fcs >> (8 * i)));
}

Bytes udp_frame(const Bytes& payload, const uint8_t src_mac[6], const uint8_t dst_mac[6],
                const uint8_t src_ip[4], const uint8_t dst_ip[4], uint16_t src_port, uint16_t dst_port) {
    Bytes frame(dst_mac, dst_mac + 6);
    frame.insert(frame.end(), src_mac, src_mac + 6);
    put16(frame, 0x0800);

    // IPv4 header, DF set, TTL 64, UDP
    size_t ip_start = frame.size();
    frame.push_back(0x45);
    frame.push_back(0);
    put16(frame, (unsigned)(20 + 8 + payload.size()));
    put16(frame, 0);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    frame.insert(frame.end(), src_ip, src_ip + 4);
    frame.insert(frame.end(), dst_ip, dst_ip + 4);
    uint32_t sum = 0;
    for (size_t i = ip_start; i < ip_start + 20; i += 2) sum += (frame[i] << 8) | frame[i + 1];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    frame[ip_start + 10] = (uint8_t)(~sum >> 8);
    frame[ip_start + 11] = (uint8_t)~sum;

    put16(frame, src_port);
    put16(frame, dst_port);
    put16(frame, (unsigned)(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    pad_and_fcs(frame);
    return frame;
}

Bytes arp_request(const uint8_t sender_mac[6], const uint8_t sender_ip[4], const uint8_t target_ip[4]) {
    Bytes frame(6, 0xFF);
    frame.insert(frame.end(), sender_mac, sender_mac + 6);
    put16(frame, 0x0806);

    // Ethernet and IPv4, operation 1
    put16(frame, 1);
    put16(frame, 0x0800);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, 1);
    frame.insert(frame.end(), sender_mac, sender_mac + 6);
    frame.insert(frame.end(), sender_ip, sender_ip + 4);
    frame.insert(frame.end(), 6, 0);
    frame.insert(frame.end(), target_ip, target_ip + 4);
    pad_and_fcs(frame);
    return frame;
}

// ==========================================================================
// Clause 22 PHY
// ==========================================================================

// Control, status, identifier and advertisement registers of the model
const uint16_t MdioPhy::RESET_VALUES[32] = {0x1140, 0x7949, 0x0A5C, 0x61F1, 0x01E1, 0x0000, 0x0004, 0x2001};

MdioPhy::MdioPhy(const uint8_t* clock, const uint8_t* out, const uint8_t* enable, uint8_t* in,
                 const uint8_t* rst_n)
    : mdc(clock), mdio_out(out), mdio_en(enable), mdio_in(in), reset_n(rst_n) {
    reset();
    *mdio_in = 1;
}

void MdioPhy::reset() {
    memcpy(regs, RESET_VALUES, sizeof regs);
    phase = PREAMBLE;
    ones = 0;
    drive = false;
}

void MdioPhy::error(const char* what) {
    errors++;
    last_error = what;
    phase = PREAMBLE;
    ones = 0;
    drive = false;
}

void MdioPhy::after_eval(Time now) {
    uint8_t rst_n = *reset_n & 1;
    if (rst_n != last_reset_n) {
        if (rst_n) reset_rise = now;
        else reset_fall = now;
        last_reset_n = rst_n;
    }
    if (!rst_n) reset();

    bool master = *mdio_en & 1;
    if (master && drive) contention++;
    uint8_t line = master ? (*mdio_out & 1) : drive ? drive_value : 1;

    uint8_t clock = *mdc & 1;
    if (clock && !last_mdc) {
        if (rises > 0 && (phase != PREAMBLE || ones > 0)) {
            Time period = now - last_rise;
            if (period < period_min) period_min = period;
            if (period > period_max) period_max = period;
        }
        rises++;
        last_rise = now;
        if (rst_n) bit(line, now);
        line = master ? (*mdio_out & 1) : drive ? drive_value : 1;
    }
    last_mdc = clock;
    *mdio_in = line;
}

// One bit sampled at a rising MDC edge
void MdioPhy::bit(uint8_t value, Time now) {
    switch (phase) {
    case PREAMBLE:
        if (value) {
            if (ones++ == 0) {
                frame_start = now;
                frame_first = rises;
            }
        } else if (ones >= 32) {
            phase = START;
        } else {
            if (ones > 0) error("start bit after fewer than 32 preamble ones");
            ones = 0;
        }
        return;
    case START:
        if (!value) {
            error("start pattern is not 01");
            return;
        }
        phase = HEADER;
        header = 1;
        count = 0;
        return;
    case HEADER: {
        header = (header << 1) | value;
        if (++count < 12) return;
        unsigned op = (header >> 10) & 3, phy = (header >> 5) & 31;
        if (op != 1 && op != 2) {
            error("opcode neither read nor write");
            return;
        }
        reading = op == 2;
        ours = phy == address;
        phase = TURNAROUND;
        count = 0;
        return;
    }
    case TURNAROUND:
        if (count == 0) {
            if (reading && (*mdio_en & 1)) {
                error("the master drives the first turnaround bit of a read");
                return;
            }
            if (!reading && !value) {
                error("write turnaround does not start with 1");
                return;
            }
            count = 1;
            // The PHY drives the second turnaround bit of a read low
            if (reading && ours) {
                drive = true;
                drive_value = 0;
                data = regs[header & 31];
            }
            return;
        }
        if (value && !(reading && !ours)) {
            error("second turnaround bit is not 0");
            return;
        }
        phase = DATA;
        count = 0;
        if (reading && ours) drive_value = (data >> 15) & 1;
        return;
    case DATA:
        if (!reading) data = (uint16_t)((data << 1) | value);
        count++;
        if (count < 16) {
            if (reading && ours) drive_value = (data >> (15 - count)) & 1;
            return;
        }
        drive = false;
        last_frame_bits = rises - frame_first + 1;
        last_frame_end = now;
        if (!ours) ignored++;
        else if (reading) reads++;
        else {
            writes++;
            regs[header & 31] = data;
        }
        phase = PREAMBLE;
        ones = 0;
        return;
    }
}
