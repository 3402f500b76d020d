// ==========================================================================
// bridge.h   Simulated unit on local UDP ports
// ==========================================================================

#pragma once

#include <netinet/in.h>

#include <cstdint>
#include <map>
#include <random>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

#include "phy.h"
#include "restart.h"
#include "sim.h"

// 1-based datagram numbers, given as "5,9-12"
struct Ordinals {
    std::vector<std::pair<long, long>> ranges;

    bool parse(const std::string& text);
    bool has(long number) const {
        for (const auto& r : ranges)
            if (number >= r.first && number <= r.second) return true;
        return false;
    }
};

// Datagrams dropped on purpose in one direction: by number, or at random
struct DropRule {
    Ordinals chosen;
    double rate = 0;
    std::mt19937_64 random;
    std::uniform_real_distribution<double> uniform{0.0, 1.0};

    bool drop(long number) {
        bool by_rate = rate > 0 && uniform(random) < rate;
        return chosen.has(number) || by_rate;
    }
};

struct Bridge {
    static const size_t MAX_PAYLOAD = 1472;  // one frame of 1,518 bytes, no fragments

    Wheel& wheel;
    RgmiiSource& phy;
    Addresses& addr;
    RestartModel& device;

    // Settings
    int requested_port = 0;
    std::string info_path;
    bool forward_data = false;
    sockaddr_in data_to{};
    DropRule to_unit, from_unit;
    Ordinals power_cuts;
    Time power_off = 100 * US;
    double idle_limit = 120;  // wall seconds
    Time poll_interval = 1 * US;
    long corrupt_at_reboot = -1;  // flash byte whose bit 4 the first REBOOT write inverts

    // Unit addresses as the receiver and the transmitter hold them
    Probe rx_mac, rx_ip, rx_port, tx_mac, tx_ip, tx_port, tx_host_port;

    int socket_fd = -1;
    uint16_t port = 0;
    bool announced = false;
    std::string stop_reason;
    double last_datagram = 0;  // wall clock, seconds

    // Datagrams to the unit and from it
    long received = 0, delivered = 0, dropped_to = 0, dropped_off = 0, too_long = 0, lost_in_phy = 0;
    long forwardable = 0, forwarded = 0, dropped_from = 0, data_counted = 0, other_frames = 0;
    long send_errors = 0, cuts = 0;

    // Command round trips: injection time of each command by sender port,
    // session and sequence number, in simulated and in wall time
    std::map<std::tuple<uint16_t, uint16_t, uint16_t>, std::pair<Time, double>> pending;
    std::vector<double> round_trip_us, round_trip_ms;

    // Flash operations and boot writes seen in the commands, with the
    // simulated and wall time of the first and last page program
    uint32_t flash_address = 0, flash_length = 0;
    long programs = 0, erases = 0, reads = 0, crcs = 0, reboots = 0, confirms = 0;
    Time first_program = 0, last_program = 0;
    double first_program_wall = 0, last_program_wall = 0, wall_start = 0;

    Bridge(Wheel& w, RgmiiSource& p, Addresses& a, RestartModel& d) : wheel(w), phy(p), addr(a), device(d) {}

    bool set_data_to(const std::string& text);
    bool open(std::string& error);
    void find_addresses();
    void receive_addresses();
    void transmit_addresses();
    bool announce();
    bool poll(Time now);
    void to_unit_datagram(const Bytes& payload, uint16_t source, Time now);
    void watch_command(const Bytes& payload, Time now);
    void power_cut(const char* cause);
    void from_unit_frame(const Bytes& payload, uint16_t destination, bool to_host, bool data, Time now);
    void send(const Bytes& payload, const sockaddr_in& to, const char* what);
    void finish();
};

double wall_seconds();
