// ==========================================================================
// phy.h   RGMII PHY model and Ethernet framing
// ==========================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "sim.h"

typedef std::vector<uint8_t> Bytes;

// Big-endian fields of a payload
inline unsigned be16(const Bytes& b, size_t at) { return (b[at] << 8) | b[at + 1]; }

inline uint32_t be32(const Bytes& b, size_t at) {
    return ((uint32_t)b[at] << 24) | ((uint32_t)b[at + 1] << 16) | ((uint32_t)b[at + 2] << 8) | b[at + 3];
}

uint32_t crc32_ieee(const uint8_t* data, size_t length, uint32_t crc = 0);

struct Addresses {
    uint8_t unit_mac[6], host_mac[6];
    uint8_t unit_ip[4], host_ip[4];
    uint16_t command_port = 7000;
    uint16_t data_port = 7001;
    uint16_t source_port = 7001;
    uint16_t host_command_port = 50000;
};

// Ethernet II, IPv4 and UDP with FCS, without preamble
Bytes udp_frame(const Bytes& payload, const uint8_t src_mac[6], const uint8_t dst_mac[6],
                const uint8_t src_ip[4], const uint8_t dst_ip[4], uint16_t src_port, uint16_t dst_port);

// Broadcast ARP request with FCS, without preamble
Bytes arp_request(const uint8_t sender_mac[6], const uint8_t sender_ip[4], const uint8_t target_ip[4]);

// ==========================================================================
// Receive direction: the PHY drives RXC, RX_CTL and RXD
// ==========================================================================

// RXC is centred in the data eye: each nibble is set a quarter period
// before its clock edge. Low nibble and RX_DV go with the rising edge,
// high nibble and RX_DV xor RX_ER with the falling edge.
struct RgmiiSource : Source {
    uint8_t* rxc;
    uint8_t* rx_ctl;
    uint8_t* rxd;
    uint64_t t0_fs;
    uint64_t half_fs;
    uint64_t k = 0;
    bool edge_next = false;

    std::deque<Bytes> queue;
    Bytes current;
    size_t index = 0;
    int gap = 0;
    bool in_frame = false;
    uint8_t byte = 0;
    bool valid = false;
    long frames_sent = 0;
    bool hold = false;  // queued frames wait until cleared
    std::function<void()> on_frame_start;

    RgmiiSource(uint8_t* clock, uint8_t* control, uint8_t* data, Time start, double ppm)
        : rxc(clock), rx_ctl(control), rxd(data) {
        half_fs = (uint64_t)(4.0e6 / (1.0 + ppm * 1e-6) + 0.5);
        t0_fs = start * 1000;
        *rxc = 0;
        *rx_ctl = 0;
        *rxd = 0;
        next = data_time(0);
    }

    Time edge_time(uint64_t index_) const { return (t0_fs + index_ * half_fs) / 1000; }
    Time data_time(uint64_t index_) const { return (t0_fs + index_ * half_fs - half_fs / 2) / 1000; }

    // Preamble, SFD and the frame go out after at least 12 idle bytes
    void send(const Bytes& frame) {
        Bytes wire = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
        wire.insert(wire.end(), frame.begin(), frame.end());
        queue.push_back(std::move(wire));
    }

    bool idle() const { return queue.empty() && !in_frame; }

    void next_byte() {
        if (in_frame && index == current.size()) {
            in_frame = false;
            gap = 0;
        }
        if (!in_frame && gap >= 12 && !queue.empty() && !hold) {
            current = std::move(queue.front());
            queue.pop_front();
            index = 0;
            in_frame = true;
            frames_sent++;
            if (on_frame_start) on_frame_start();
        }
        if (in_frame) {
            byte = current[index++];
            valid = true;
        } else {
            byte = 0;
            valid = false;
            if (gap < 1000) gap++;
        }
    }

    bool fire(Time) override {
        if (!edge_next) {
            if ((k & 1) == 0) {
                next_byte();
                *rxd = byte & 0xF;
            } else {
                *rxd = byte >> 4;
            }
            *rx_ctl = valid;
            edge_next = true;
            next = edge_time(k);
            return false;
        }
        *rxc = (k & 1) == 0;
        k++;
        edge_next = false;
        next = data_time(k);
        return true;
    }
};

// ==========================================================================
// Transmit direction: the PHY receives TXC, TX_CTL and TXD
// ==========================================================================

struct TxFrame {
    Bytes bytes;        // from the first preamble byte to the last FCS byte
    bool error = false; // TX_ER seen inside the frame
    Time start = 0, end = 0;
    long gap_bytes = 0; // idle bytes before the frame
};

// The unit sends TXC edge-aligned and the PHY delays the clock by 2 ns, so
// the data launched with a TXC edge are the data taken for that edge. The
// monitor reads the pins after the evaluation in which TXC changed.
struct RgmiiMonitor {
    const uint8_t* txc;
    const uint8_t* tx_ctl;
    const uint8_t* txd;
    uint8_t last_txc = 0;
    uint8_t low = 0;
    bool enable = false;
    TxFrame frame;
    bool in_frame = false;
    long idle_bytes = 1000;
    long bytes_total = 0;
    Time last_rise = 0;
    Time period_min = NEVER, period_max = 0;
    long rises = 0;
    std::function<void(TxFrame&)> deliver;

    RgmiiMonitor(const uint8_t* clock, const uint8_t* control, const uint8_t* data)
        : txc(clock), tx_ctl(control), txd(data) {}

    void after_eval(Time now) {
        uint8_t level = *txc & 1;
        if (level == last_txc) return;
        last_txc = level;
        if (level) {
            if (rises > 100) {
                Time period = now - last_rise;
                if (period < period_min) period_min = period;
                if (period > period_max) period_max = period;
            }
            rises++;
            last_rise = now;
            low = *txd & 0xF;
            enable = *tx_ctl & 1;
            return;
        }
        uint8_t value = (uint8_t)(low | ((*txd & 0xF) << 4));
        bool error = ((*tx_ctl & 1) ^ enable) != 0;
        bytes_total++;
        if (enable) {
            if (!in_frame) {
                in_frame = true;
                frame = TxFrame();
                frame.start = now;
                frame.gap_bytes = idle_bytes;
            }
            frame.bytes.push_back(value);
            frame.error |= error;
            idle_bytes = 0;
        } else {
            if (in_frame) {
                in_frame = false;
                frame.end = now;
                if (deliver) deliver(frame);
            }
            idle_bytes++;
        }
    }
};

// ==========================================================================
// Management interface: clause 22 PHY on MDC and MDIO
// ==========================================================================

// The PHY samples MDIO on the rising MDC edge and, in a read, drives the
// second turnaround bit and the data after the rising edge before each
// bit. It answers at its own address only, and not while phy_rst_n is low,
// when its registers return to their reset values. The line has a pull-up.
struct MdioPhy {
    const uint8_t* mdc;
    const uint8_t* mdio_out;
    const uint8_t* mdio_en;
    uint8_t* mdio_in;
    const uint8_t* reset_n;

    static const uint16_t RESET_VALUES[32];
    uint8_t address = 1;
    uint16_t regs[32];

    // frame decoding
    enum Phase { PREAMBLE, START, HEADER, TURNAROUND, DATA };
    Phase phase = PREAMBLE;
    int ones = 0, count = 0;
    uint32_t header = 0;  // ST, OP, PHYAD, REGAD
    uint16_t data = 0;
    bool reading = false, ours = false;
    bool drive = false;
    uint8_t drive_value = 1;

    // pin history
    uint8_t last_mdc = 0, last_reset_n = 0;
    Time last_rise = 0, frame_start = 0;
    Time period_min = NEVER, period_max = 0;
    Time reset_fall = 0, reset_rise = NEVER;
    long rises = 0;

    // frames seen
    long reads = 0, writes = 0, ignored = 0, errors = 0, contention = 0;
    long frame_first = 0, last_frame_bits = 0;
    Time last_frame_end = 0;
    std::string last_error;

    MdioPhy(const uint8_t* clock, const uint8_t* out, const uint8_t* enable, uint8_t* in, const uint8_t* rst_n);
    void reset();
    void after_eval(Time now);
    void bit(uint8_t value, Time now);
    void error(const char* what);
};
