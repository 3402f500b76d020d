// ==========================================================================
// bridge.cpp   Simulated unit on local UDP ports
// ==========================================================================

#include "bridge.h"

#include <arpa/inet.h>
#include <fcntl.h>
#include <sys/socket.h>
#include <unistd.h>

#include <algorithm>
#include <cerrno>
#include <csignal>
#include <cstdio>
#include <cstring>
#include <ctime>

namespace {

volatile sig_atomic_t stop_signal = 0;
volatile sig_atomic_t cut_signal = 0;

void on_stop(int number) { stop_signal = number; }
void on_cut(int) { cut_signal = 1; }

const char STOP_COMMAND[] = "BRIDGE STOP";

sockaddr_in loopback(uint16_t port) {
    sockaddr_in a{};
    a.sin_family = AF_INET;
    a.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    a.sin_port = htons(port);
    return a;
}

void put_address(uint64_t value, uint8_t* out, int bytes) {
    for (int i = 0; i < bytes; i++) out[i] = (uint8_t)(value >> (8 * (bytes - 1 - i)));
}

// Mean, lowest and highest of a list, for the summary
void spread(const std::vector<double>& v, double& mean, double& low, double& high) {
    mean = low = high = 0;
    if (v.empty()) return;
    low = *std::min_element(v.begin(), v.end());
    high = *std::max_element(v.begin(), v.end());
    for (double x : v) mean += x;
    mean /= (double)v.size();
}

}  // namespace

double wall_seconds() {
    timespec t;
    clock_gettime(CLOCK_MONOTONIC, &t);
    return (double)t.tv_sec + t.tv_nsec * 1e-9;
}

bool Ordinals::parse(const std::string& text) {
    size_t at = 0;
    while (at < text.size()) {
        size_t comma = std::min(text.find(',', at), text.size());
        std::string item = text.substr(at, comma - at);
        long first = 0, last = 0;
        char extra = 0;
        int fields = sscanf(item.c_str(), "%ld-%ld%c", &first, &last, &extra);
        if (fields == 1 && sscanf(item.c_str(), "%ld%c", &first, &extra) == 1) last = first;
        else if (fields != 2) return false;
        if (first < 1 || last < first) return false;
        ranges.push_back({first, last});
        at = comma + 1;
    }
    return !ranges.empty();
}

// ==========================================================================
// Socket and addresses
// ==========================================================================

bool Bridge::set_data_to(const std::string& text) {
    size_t colon = text.rfind(':');
    if (colon == std::string::npos) return false;
    int number = atoi(text.substr(colon + 1).c_str());
    if (number < 1 || number > 65535) return false;
    data_to.sin_family = AF_INET;
    data_to.sin_port = htons((uint16_t)number);
    forward_data = inet_pton(AF_INET, text.substr(0, colon).c_str(), &data_to.sin_addr) == 1;
    return forward_data;
}

bool Bridge::open(std::string& error) {
    socket_fd = socket(AF_INET, SOCK_DGRAM, 0);
    if (socket_fd < 0) {
        error = std::string("bridge: socket: ") + strerror(errno);
        return false;
    }
    sockaddr_in own = loopback((uint16_t)requested_port);
    socklen_t size = sizeof own;
    if (bind(socket_fd, (sockaddr*)&own, sizeof own) != 0 || getsockname(socket_fd, (sockaddr*)&own, &size) != 0 ||
        fcntl(socket_fd, F_SETFL, O_NONBLOCK) != 0) {
        error = "bridge: 127.0.0.1:" + std::to_string(requested_port) + ": " + strerror(errno);
        return false;
    }
    port = ntohs(own.sin_port);

    struct sigaction action {};
    action.sa_handler = on_stop;
    sigaction(SIGTERM, &action, nullptr);
    sigaction(SIGINT, &action, nullptr);
    action.sa_handler = on_cut;
    sigaction(SIGUSR1, &action, nullptr);
    return true;
}

void Bridge::find_addresses() {
    const std::string eth = "cmdu_top.u_eth.";
    rx_mac = find_probe(eth + "rx_unit_mac");
    rx_ip = find_probe(eth + "rx_unit_ip");
    rx_port = find_probe(eth + "rx_unit_port");
    tx_mac = find_probe(eth + "tx_unit_mac");
    tx_ip = find_probe(eth + "tx_unit_ip");
    tx_port = find_probe(eth + "tx_unit_port");
    tx_host_port = find_probe(eth + "tx_host_port");
    std::string missing;
    for (const Probe* p : {&rx_mac, &rx_ip, &rx_port, &tx_mac, &tx_ip, &tx_port, &tx_host_port})
        if (!p->ok()) missing += " " + p->path;
    if (!missing.empty())
        results.fail("bridge: unit address nets not found, the reset defaults are used:%s", missing.c_str());
}

// A datagram goes to the addresses that the receiver takes now
void Bridge::receive_addresses() {
    if (rx_mac.ok()) put_address(rx_mac.get(), addr.unit_mac, 6);
    if (rx_ip.ok()) put_address(rx_ip.get(), addr.unit_ip, 4);
    if (rx_port.ok()) addr.command_port = (uint16_t)rx_port.get();
}

// A frame leaves from the addresses that the transmitter holds
void Bridge::transmit_addresses() {
    if (tx_mac.ok()) put_address(tx_mac.get(), addr.unit_mac, 6);
    if (tx_ip.ok()) put_address(tx_ip.get(), addr.unit_ip, 4);
    if (tx_port.ok()) addr.command_port = addr.source_port = (uint16_t)tx_port.get();
    if (tx_host_port.ok()) addr.data_port = (uint16_t)tx_host_port.get();
}

// The port line goes to stdout and the same port to the information file,
// which is renamed into place so that a reader never sees half of it
bool Bridge::announce() {
    announced = true;
    last_datagram = wall_start = wall_seconds();
    printf("bridge: command 127.0.0.1:%u\n", port);
    fflush(stdout);
    if (info_path.empty()) return true;
    std::string part = info_path + ".part";
    FILE* file = fopen(part.c_str(), "w");
    if (!file) return false;
    fprintf(file, "{\"host\": \"127.0.0.1\", \"port\": %u, \"pid\": %d, \"ready_us\": %.3f}\n", port, (int)getpid(),
            results.now / 1e6);
    bool ok = fclose(file) == 0 && rename(part.c_str(), info_path.c_str()) == 0;
    return ok;
}

// ==========================================================================
// Polling
// ==========================================================================

// Returns false once the run is to end
bool Bridge::poll(Time now) {
    if (stop_signal) {
        stop_reason = stop_signal == SIGINT ? "SIGINT" : "SIGTERM";
        return false;
    }
    if (!announced) return true;
    if (cut_signal) {
        cut_signal = 0;
        power_cut("SIGUSR1");
    }

    uint8_t buffer[65536];
    for (;;) {
        sockaddr_in from{};
        socklen_t size = sizeof from;
        ssize_t got = recvfrom(socket_fd, buffer, sizeof buffer, 0, (sockaddr*)&from, &size);
        if (got < 0) {
            if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR) break;
            results.fail("bridge: recvfrom: %s", strerror(errno));
            stop_reason = "socket error";
            return false;
        }
        last_datagram = wall_seconds();
        Bytes payload(buffer, buffer + got);
        size_t text = strlen(STOP_COMMAND);
        if ((size_t)got >= text && memcmp(buffer, STOP_COMMAND, text) == 0 &&
            ((size_t)got == text || ((size_t)got == text + 1 && buffer[text] == '\n'))) {
            note("bridge: stop datagram from port %u", ntohs(from.sin_port));
            stop_reason = "stop datagram";
            return false;
        }
        to_unit_datagram(payload, ntohs(from.sin_port), now);
    }

    if (idle_limit > 0 && wall_seconds() - last_datagram > idle_limit) {
        note("bridge: no datagram for %.0f s", idle_limit);
        stop_reason = "idle";
        return false;
    }
    return true;
}

void Bridge::to_unit_datagram(const Bytes& payload, uint16_t source, Time now) {
    long number = ++received;
    if (power_cuts.has(number) && device.powered(now)) {
        power_cut("datagram number");
        note("bridge: datagram %ld to the unit (%zu bytes from port %u) dropped, it cut the power", number,
             payload.size(), source);
        dropped_off++;
        return;
    }
    if (!device.powered(now)) {
        note("bridge: datagram %ld to the unit (%zu bytes from port %u) dropped, power off", number, payload.size(),
             source);
        dropped_off++;
        return;
    }
    if (to_unit.drop(number)) {
        note("bridge: datagram %ld to the unit (%zu bytes from port %u) dropped", number, payload.size(), source);
        dropped_to++;
        return;
    }
    if (payload.size() > MAX_PAYLOAD) {
        note("bridge: datagram %ld to the unit dropped, %zu bytes do not fit one frame", number, payload.size());
        too_long++;
        return;
    }

    receive_addresses();
    watch_command(payload, now);
    phy.send(udp_frame(payload, addr.host_mac, addr.unit_mac, addr.host_ip, addr.unit_ip, source, addr.command_port));
    delivered++;
    if (payload.size() >= 6 && payload[0] == 0x43 && payload[1] == 0x43)
        pending[{source, (uint16_t)((payload[2] << 8) | payload[3]), (uint16_t)((payload[4] << 8) | payload[5])}] = {
            now, wall_seconds()};
}

// Register writes that start a flash operation, reload or confirm, as the
// datagram enters the PHY model. A datagram sent again is counted again.
void Bridge::watch_command(const Bytes& payload, Time now) {
    if (payload.size() < 16 || payload[0] != 0x43 || payload[1] != 0x43) return;
    int opcode = payload[6], words = payload[7];
    if (opcode != 2 && opcode != 3) return;
    uint32_t address = be32(payload, 8);
    auto word = [&](uint32_t at) -> long {
        if (at < address || at >= address + (uint32_t)words || payload.size() < 12 + 4 * (at - address + 1)) return -1;
        return (long)be32(payload, 12 + 4 * (at - address));
    };
    double wall = wall_seconds() - wall_start;
    if (word(0x0301) >= 0) flash_address = (uint32_t)word(0x0301);
    if (word(0x0302) >= 0) flash_length = (uint32_t)word(0x0302);
    if (word(0x0310) >= 0) {
        reboots++;
        note("bridge: REBOOT written (%.0f s wall)", wall);
    }

    // One frame bit of the working image is changed after its CRC read-back,
    // so that the image-selection model falls back to the golden image
    if (word(0x0310) == 0x5245424F && corrupt_at_reboot >= 0) {
        device.flash.memory[(size_t)corrupt_at_reboot] ^= 0x10;
        note("bridge: flash byte %06lx changed to %02x before the reload", corrupt_at_reboot,
             device.flash.memory[(size_t)corrupt_at_reboot]);
        corrupt_at_reboot = -1;
    }
    if (word(0x0311) >= 0) {
        confirms++;
        note("bridge: BOOT_CONFIRM %08lx written (%.0f s wall)", word(0x0311), wall);
    }
    switch (word(0x0300)) {
    case 1:
        reads++;
        break;
    case 2:
        if (!programs++) {
            first_program = now;
            first_program_wall = wall;
        }
        last_program = now;
        last_program_wall = wall;
        if (programs % 1024 == 0) note("bridge: %ld page programs (%.0f s wall)", programs, wall);
        break;
    case 3:
        erases++;
        note("bridge: erase of %06x (%.0f s wall)", flash_address, wall);
        break;
    case 5:
        crcs++;
        note("bridge: CRC of %u bytes from %06x (%.0f s wall)", flash_length, flash_address, wall);
        break;
    }
}

// Datagrams that wait in the PHY model go down with the unit
void Bridge::power_cut(const char* cause) {
    if (!device.powered(results.now)) {
        note("bridge: power cut by %s ignored, the unit is off", cause);
        return;
    }
    cuts++;
    note("bridge: power cut by %s", cause);
    lost_in_phy += (long)phy.queue.size();
    phy.queue.clear();
    device.power_cycle(power_off);
}

// ==========================================================================
// Frames from the unit
// ==========================================================================

void Bridge::from_unit_frame(const Bytes& payload, uint16_t destination, bool to_host, bool data, Time now) {
    if (!to_host) {
        if (other_frames++ < 5) note("bridge: frame to another host (UDP port %u) not forwarded", destination);
        return;
    }
    if (data && !forward_data) {
        data_counted++;
        return;
    }
    long number = ++forwardable;
    if (from_unit.drop(number)) {
        note("bridge: datagram %ld from the unit (%zu bytes to port %u) dropped", number, payload.size(), destination);
        dropped_from++;
        return;
    }
    if (data) {
        send(payload, data_to, "data");
        return;
    }

    if (payload.size() >= 6 && payload[0] == 0x43 && payload[1] == 0x43) {
        auto key = std::make_tuple(destination, (uint16_t)((payload[2] << 8) | payload[3]),
                                   (uint16_t)((payload[4] << 8) | payload[5]));
        auto it = pending.find(key);
        if (it != pending.end()) {
            round_trip_us.push_back(((double)now - (double)it->second.first) / 1e6);
            round_trip_ms.push_back((wall_seconds() - it->second.second) * 1e3);
            pending.erase(it);
        }
    }
    send(payload, loopback(destination), "reply");
}

void Bridge::send(const Bytes& payload, const sockaddr_in& to, const char* what) {
    ssize_t sent = sendto(socket_fd, payload.data(), payload.size(), 0, (const sockaddr*)&to, sizeof to);
    if (sent == (ssize_t)payload.size()) {
        forwarded++;
        return;
    }
    send_errors++;
    results.fail("bridge: %s of %zu bytes to port %u not sent: %s", what, payload.size(), ntohs(to.sin_port),
                 sent < 0 ? strerror(errno) : "short write");
}

// ==========================================================================
// End of the run
// ==========================================================================

void Bridge::finish() {
    if (socket_fd >= 0) close(socket_fd);
    socket_fd = -1;
    double mean_us, low_us, high_us, mean_ms, low_ms, high_ms;
    spread(round_trip_us, mean_us, low_us, high_us);
    spread(round_trip_ms, mean_ms, low_ms, high_ms);
    note("bridge: %zu command round trips, %.1f us simulated (%.1f to %.1f), %.1f ms wall (%.1f to %.1f)",
         round_trip_us.size(), mean_us, low_us, high_us, mean_ms, low_ms, high_ms);
    if (programs)
        note("bridge: %ld page programs in %.3f ms simulated (%.1f us each) and %.0f s wall (%.1f ms each)", programs,
             (last_program - first_program) / 1e9,
             programs > 1 ? (last_program - first_program) / 1e6 / (double)(programs - 1) : 0.0,
             last_program_wall - first_program_wall,
             programs > 1 ? (last_program_wall - first_program_wall) * 1e3 / (double)(programs - 1) : 0.0);
    note("bridge: flash operations %ld erases, %ld programs, %ld reads, %ld CRCs; %ld REBOOT, %ld BOOT_CONFIRM writes",
         erases, programs, reads, crcs, reboots, confirms);
    if (lost_in_phy) note("bridge: %ld frames waiting in the PHY model were lost at power cuts", lost_in_phy);
    printf("bridge: to the unit %ld datagrams, %ld delivered, %ld dropped, %ld dropped while off, %ld too long; "
           "from the unit %ld forwarded, %ld dropped, %ld data counted, %ld to other hosts; %ld power cuts, "
           "%d restarts; ended by %s\n",
           received, delivered, dropped_to, dropped_off, too_long, forwarded, dropped_from, data_counted,
           other_frames, cuts, device.restarts, stop_reason.empty() ? "the time limit" : stop_reason.c_str());
}
