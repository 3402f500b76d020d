// ==========================================================================
// tb_top.cpp   Top-level testbench of cmdu_top
// ==========================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iterator>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vcmdu_top.h"
#include "verilated.h"
#include "verilated_sym_props.h"
#include "verilated_syms.h"

#include "beamformer.h"
#include "boot.h"
#include "bridge.h"
#include "checker.h"
#include "exchange.h"
#include "flash.h"
#include "host.h"
#include "pcap.h"
#include "phy.h"
#include "restart.h"
#include "sim.h"

Results results;

// ==========================================================================
// Probes
// ==========================================================================

// A variable wider than 64 bits or of another type gives a probe that is
// not ok
static Probe take_probe(Probe probe, const VerilatedVar* var) {
    switch (var->vltype()) {
    case VLVT_UINT8: probe.width = 8; break;
    case VLVT_UINT16: probe.width = 16; break;
    case VLVT_UINT32: probe.width = 32; break;
    case VLVT_UINT64: probe.width = 64; break;
    default: return probe;
    }
    probe.data = var->datap();
    return probe;
}

Probe find_probe(const std::string& path) {
    Probe probe;
    probe.path = path;
    size_t dot = path.rfind('.');
    if (dot == std::string::npos) return probe;
    std::string scope_name = path.substr(0, dot), var_name = path.substr(dot + 1);
    for (const std::string& prefix : {std::string("TOP."), std::string("")}) {
        const VerilatedScope* scope = Verilated::threadContextp()->scopeFind((prefix + scope_name).c_str());
        if (!scope) continue;
        VerilatedVar* var = scope->varFind(var_name.c_str());
        if (!var) continue;
        return take_probe(probe, var);
    }

    // A synthesized netlist is flat: cmdu_top holds every net under its
    // escaped hierarchical name
    size_t top = path.find('.');
    if (top == std::string::npos) return probe;
    for (const std::string& prefix : {std::string("TOP."), std::string("")}) {
        const VerilatedScope* scope = Verilated::threadContextp()->scopeFind((prefix + path.substr(0, top)).c_str());
        if (!scope) continue;
        VerilatedVar* var = scope->varFind(("\\" + path.substr(top + 1) + " ").c_str());
        if (!var) continue;
        return take_probe(probe, var);
    }
    return probe;
}

// ==========================================================================
// Options
// ==========================================================================

struct Options {
    std::string exchange;
    std::string name = "top";
    double ppm_left = 150, ppm_right = -110, ppm_rxc = -70, ppm_clk25 = 30;
    std::string reset_domain;
    double reset_at_us = 0, reset_hold_us = 0;
    bool protocol = false;
    bool reset_monitors = true;
    bool netlist = false;
    bool flash = false;
    bool mdio = false;
    bool bank_first = false;
    bool latency = false;
    bool rates = false;
    bool sweep_end = false;
    bool no_loss = false;
    std::vector<double> end_replies_us;
    double command_every_us = 0, command_phase_us = 0;
    bool busy_host = false;
    bool first_cycle = false;
    bool start_state = false;
    bool no_link_clocks = false;
    bool verbose = false;
    std::string loopback;
    std::string coverage_file;
    std::string image;
    double limit_ms = 0;
    int seed = 1;
    bool random_init = false;
    std::string boot, flash_image, upgrade_image, dump_dir, end_image;
    std::vector<std::string> reloads;
    uint32_t build_id = 0;
    long flash_status = -1;
    std::string pcap, received;

    // Bridge mode
    bool bridge = false;
    int bridge_port = 0;
    std::string bridge_info, bridge_data_to;
    double bridge_idle_s = 120;
    std::string drop_to_unit, drop_from_unit, power_cut_at;
    double drop_rate_to_unit = 0, drop_rate_from_unit = 0;
    unsigned long drop_seed = 1;
    double power_off_us = 100;
    std::string host_mac, host_ip;
    long corrupt_at_reboot = -1;
};

// The host program configures the unit in bridge mode, so the bench's own
// scripts are refused with it
static bool bridge_options(const Options& o) {
    const char* refused = !o.boot.empty() ? "--boot" : !o.reset_domain.empty() ? "--reset"
                          : o.protocol ? "--protocol" : o.flash ? "--flash" : o.mdio ? "--mdio"
                          : o.bank_first ? "--bank-first" : o.start_state ? "--start-state"
                          : !o.end_replies_us.empty() ? "--end-replies" : o.command_every_us > 0 ? "--command-every"
                          : o.busy_host ? "--busy-host"
                          : !o.loopback.empty() ? "--loopback" : nullptr;
    if (refused) {
        fprintf(stderr, "--bridge does not run with %s\n", refused);
        return false;
    }
    for (const std::string* list : {&o.drop_to_unit, &o.drop_from_unit, &o.power_cut_at})
        if (!list->empty() && !Ordinals().parse(*list)) {
            fprintf(stderr, "bad datagram numbers %s, expected a list such as 5,9-12\n", list->c_str());
            return false;
        }
    uint8_t mac[6], ip[4];
    bool ok = o.bridge_port >= 0 && o.bridge_port <= 65535 && o.power_off_us > 0 && o.drop_rate_to_unit >= 0 &&
              o.drop_rate_to_unit <= 1 && o.drop_rate_from_unit >= 0 && o.drop_rate_from_unit <= 1 &&
              (o.host_mac.empty() || mac_from_text(o.host_mac, mac)) && (o.host_ip.empty() || ip_from_text(o.host_ip, ip)) &&
              o.corrupt_at_reboot >= -1 && o.corrupt_at_reboot < (long)FlashModel::SIZE;
    if (!ok) fprintf(stderr, "bad bridge port, power-off time, drop rate, host address or flash address\n");
    return ok;
}

static bool parse_options(int argc, char** argv, Options& o) {
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&](const char* what) -> std::string {
            if (i + 1 >= argc) {
                fprintf(stderr, "%s needs %s\n", a.c_str(), what);
                exit(2);
            }
            return argv[++i];
        };
        if (a == "--exchange") o.exchange = value("a directory");
        else if (a == "--name") o.name = value("a name");
        else if (a == "--ppm") {
            std::string v = value("L,R,RXC,CLK25");
            if (sscanf(v.c_str(), "%lf,%lf,%lf,%lf", &o.ppm_left, &o.ppm_right, &o.ppm_rxc, &o.ppm_clk25) != 4) {
                fprintf(stderr, "bad --ppm %s\n", v.c_str());
                return false;
            }
        } else if (a == "--reset") {
            std::string v = value("DOMAIN@US+HOLD_US");
            size_t at = v.find('@'), plus = v.find('+');
            if (at == std::string::npos || plus == std::string::npos) {
                fprintf(stderr, "bad --reset %s\n", v.c_str());
                return false;
            }
            o.reset_domain = v.substr(0, at);
            o.reset_at_us = atof(v.substr(at + 1, plus - at - 1).c_str());
            o.reset_hold_us = atof(v.substr(plus + 1).c_str());
        } else if (a == "--protocol") o.protocol = true;
        else if (a == "--no-reset-monitors") o.reset_monitors = false;
        else if (a == "--netlist") o.netlist = true;
        else if (a == "--flash") o.flash = true;
        else if (a == "--mdio") o.mdio = true;
        else if (a == "--bank-first") o.bank_first = true;
        else if (a == "--latency") o.latency = true;
        else if (a == "--sweep-end") o.sweep_end = true;
        else if (a == "--no-loss") o.no_loss = true;
        else if (a == "--end-replies") {
            std::string v = value("US[,US...]");
            for (size_t at = 0; at <= v.size();) {
                size_t comma = std::min(v.find(',', at), v.size());
                char* end = nullptr;
                std::string item = v.substr(at, comma - at);
                double us = strtod(item.c_str(), &end);
                if (item.empty() || *end || us < 0) {
                    fprintf(stderr, "bad --end-replies %s\n", v.c_str());
                    return false;
                }
                o.end_replies_us.push_back(us);
                at = comma + 1;
            }
        } else if (a == "--busy-host") o.busy_host = true;
        else if (a == "--command-phase") {
            o.command_phase_us = atof(value("microseconds").c_str());
        } else if (a == "--command-every") {
            o.command_every_us = atof(value("microseconds").c_str());
            if (o.command_every_us < 20) {
                fprintf(stderr, "--command-every needs at least 20 us\n");
                return false;
            }
        }
        else if (a == "--first-cycle") o.first_cycle = true;
        else if (a == "--start-state") o.start_state = true;
        else if (a == "--no-link-clocks") o.no_link_clocks = true;
        else if (a == "--rates") o.rates = o.latency = true;
        else if (a == "--limit-ms") o.limit_ms = atof(value("milliseconds").c_str());
        else if (a == "--verbose") o.verbose = true;
        else if (a == "--loopback") o.loopback = value("a directory");
        else if (a == "--boot") o.boot = value("a boot case");
        else if (a == "--flash-image") o.flash_image = value("a file");
        else if (a == "--upgrade-image") o.upgrade_image = value("a file");
        else if (a == "--dump-dir") o.dump_dir = value("a directory");
        else if (a == "--end") o.end_image = value("an image");
        else if (a == "--build-id") o.build_id = (uint32_t)strtoul(value("hex digits").c_str(), nullptr, 16);
        else if (a == "--flash-status") o.flash_status = strtol(value("SR3 SR2 SR1 in hex").c_str(), nullptr, 16);
        else if (a == "--reloads") {
            std::string v = value("IMAGE,... or -");
            for (size_t at = 0; v != "-" && at <= v.size();) {
                size_t comma = std::min(v.find(',', at), v.size());
                o.reloads.push_back(v.substr(at, comma - at));
                at = comma + 1;
            }
        }
        else if (a == "--coverage-file") o.coverage_file = value("a file");
        else if (a == "--random-init") o.random_init = true;
        else if (a == "--seed") o.seed = atoi(value("a number").c_str());
        else if (a == "--image") o.image = value("shipping or upgrade");
        else if (a == "--pcap") o.pcap = value("a file");
        else if (a == "--received") o.received = value("a file");
        else if (a == "--bridge") o.bridge = true;
        else if (a == "--bridge-port") o.bridge_port = atoi(value("a port").c_str());
        else if (a == "--bridge-info") o.bridge_info = value("a file");
        else if (a == "--bridge-data-to") o.bridge_data_to = value("HOST:PORT");
        else if (a == "--bridge-idle-s") o.bridge_idle_s = atof(value("seconds").c_str());
        else if (a == "--drop-to-unit") o.drop_to_unit = value("numbers such as 5,9-12");
        else if (a == "--drop-from-unit") o.drop_from_unit = value("numbers such as 5,9-12");
        else if (a == "--drop-rate-to-unit") o.drop_rate_to_unit = atof(value("a rate").c_str());
        else if (a == "--drop-rate-from-unit") o.drop_rate_from_unit = atof(value("a rate").c_str());
        else if (a == "--drop-seed") o.drop_seed = strtoul(value("a number").c_str(), nullptr, 0);
        else if (a == "--power-cut-at") o.power_cut_at = value("numbers such as 7");
        else if (a == "--power-off-us") o.power_off_us = atof(value("microseconds").c_str());
        else if (a == "--host-mac") o.host_mac = value("a MAC address");
        else if (a == "--host-ip") o.host_ip = value("an IPv4 address");
        else if (a == "--corrupt-at-reboot") o.corrupt_at_reboot = strtol(value("a flash address").c_str(), nullptr, 0);
        else {
            fprintf(stderr, "unknown option %s\n", a.c_str());
            return false;
        }
    }
    static const std::set<std::string> domains = {"", "link_l", "link_r", "dsp", "ctl", "eth_tx", "eth_rx"};
    if (!domains.count(o.reset_domain)) {
        fprintf(stderr, "unknown reset domain %s\n", o.reset_domain.c_str());
        return false;
    }
    if (o.image != "" && o.image != "shipping" && o.image != "upgrade") {
        fprintf(stderr, "unknown image %s\n", o.image.c_str());
        return false;
    }
    if (!o.reset_domain.empty() && !o.reset_monitors) {
        fprintf(stderr, "--reset needs the reset monitors, drop --no-reset-monitors\n");
        return false;
    }
    if (o.busy_host && !o.end_replies_us.empty()) {
        fprintf(stderr, "--busy-host sends its own ARP requests and reads, drop --end-replies\n");
        return false;
    }
    if (o.command_phase_us < 0 || (o.command_phase_us > 0 && o.command_every_us <= 0)) {
        fprintf(stderr, "--command-phase needs --command-every and a time of at least 0 us\n");
        return false;
    }
    bool bridge_only = o.bridge_port || !o.bridge_info.empty() || !o.bridge_data_to.empty() ||
                       !o.drop_to_unit.empty() || !o.drop_from_unit.empty() || !o.power_cut_at.empty() ||
                       o.drop_rate_to_unit > 0 || o.drop_rate_from_unit > 0 || !o.host_mac.empty() ||
                       !o.host_ip.empty() || o.corrupt_at_reboot >= 0;
    if (bridge_only && !o.bridge) {
        fprintf(stderr, "bridge options need --bridge\n");
        return false;
    }
    return o.bridge ? bridge_options(o) : true;
}

// ==========================================================================
// Testbench state
// ==========================================================================

// Reset and port monitor of one clock domain: at every rising edge of the
// domain clock, a transfer strobe that was high while the reset of the
// logic behind that port was high is a transfer accepted in reset. The
// domain reset itself marks the reset windows.
struct DomainMonitor {
    std::string name;
    Probe clock, reset;
    std::vector<Probe> strobes, port_resets;
    std::vector<int> reset_bits;
    uint64_t last_clock = 0, last_reset = 1;
    std::vector<uint64_t> last_strobes, last_port_resets;
    bool usable = false;
    long edges_in_reset = 0, violations = 0, resets = 0;
    Time reset_start = 0, reset_end = 0;
    long cycles_since_release = -1;
    long first_transfer_cycle = -1;

    // at the reset's falling edge, and at the first clock edge after it
    std::function<void(Time)> on_release, on_first_edge;

    void resolve() {
        usable = clock.ok() && reset.ok();
        for (const Probe& p : strobes) usable &= p.ok();
        for (const Probe& p : port_resets) usable &= p.ok();
        last_strobes.assign(strobes.size(), 0);
        last_port_resets.assign(port_resets.size(), 1);
    }

    void after_eval(Time now) {
        uint64_t c = clock.get() & 1;
        if (c && !last_clock) {
            bool in_reset = last_reset & 1;
            if (in_reset) edges_in_reset++;
            bool any = false;
            for (size_t i = 0; i < strobes.size(); i++) {
                if (!last_strobes[i]) continue;
                any = true;
                if (!(last_port_resets[i] & 1)) continue;
                violations++;
                if (violations <= 3)
                    results.fail("%s: %s accepted a transfer while %s was asserted", name.c_str(),
                                 strobes[i].path.c_str(), port_resets[i].path.c_str());
            }
            if (!in_reset && cycles_since_release >= 0) {
                if (cycles_since_release == 0 && on_first_edge) on_first_edge(now);
                if (any && first_transfer_cycle < 0) first_transfer_cycle = cycles_since_release;
                cycles_since_release++;
            }
        }
        last_clock = c;
        uint64_t r = reset.get() & 1;
        if (r && !(last_reset & 1)) {
            resets++;
            reset_start = now;
            cycles_since_release = -1;
            first_transfer_cycle = -1;
        }
        if (!r && (last_reset & 1)) {
            reset_end = now;
            cycles_since_release = 0;
            first_transfer_cycle = -1;
            if (on_release) on_release(now);
        }
        last_reset = r;
        for (size_t i = 0; i < strobes.size(); i++) {
            last_strobes[i] = strobes[i].get();
            last_port_resets[i] = port_resets[i].get() >> reset_bits[i];
        }
    }
};

struct Bench {
    Options opt;
    VerilatedContext* context = nullptr;
    Vcmdu_top* top = nullptr;
    Wheel wheel;
    Exchange ex;
    bool have_exchange = false;
    bool traffic = false;

    std::unique_ptr<LinkSide> left, right;
    std::unique_ptr<RgmiiSource> rx;
    std::unique_ptr<RgmiiMonitor> tx;
    std::unique_ptr<FlashModel> flash;
    std::unique_ptr<MdioPhy> phy;
    std::unique_ptr<Host> host;
    std::unique_ptr<RestartModel> device;
    std::unique_ptr<BootCase> boot;
    std::unique_ptr<Bridge> bridge;
    PcapWriter pcap;
    long pcap_errors = 0, frames_seen = 0;
    Checker checker;
    Addresses addr;

    struct Clock25 : Source {
        uint8_t* pin;
        uint64_t half_fs, t0_fs;
        uint64_t k = 0;
        Clock25(uint8_t* p, double ppm) : pin(p) {
            half_fs = (uint64_t)(20.0e6 / (1.0 + ppm * 1e-6) + 0.5);
            t0_fs = 10000 * 1000ull;
            *pin = 0;
            next = t0_fs / 1000;
        }
        bool fire(Time) override {
            *pin = (k & 1) == 0;
            k++;
            next = (t0_fs + k * half_fs) / 1000;
            return true;
        }
    };
    std::unique_ptr<Clock25> clk25;

    // PLL outputs, derived from the clk25 edges with the divider settings of
    // each PLL model built with PLL_HOOKS
    struct PllOutput : Source {
        uint8_t* clocks;
        uint8_t mask;
        uint64_t t0_fs;
        double half_fs;
        uint64_t k = 0;
        PllOutput(uint8_t* c, int bit, uint64_t start_fs, double half) : clocks(c), mask((uint8_t)(1 << bit)),
                                                                         t0_fs(start_fs), half_fs(half) {
            next = t0_fs / 1000;
        }
        bool fire(Time) override {
            if ((k & 1) == 0) *clocks |= mask;
            else *clocks &= (uint8_t)~mask;
            k++;
            next = (t0_fs + (uint64_t)(k * half_fs + 0.5)) / 1000;
            return true;
        }
    };
    std::vector<std::unique_ptr<PllOutput>> pll_outputs;
    void start_plls();

    Probe flash_sck;
    std::vector<DomainMonitor> domains;
    std::map<std::string, DomainMonitor*> domain_by_name;

    Time origin = NEVER;
    Time traffic_end = 0;
    bool monitors_armed = false;
    bool epilogue_started = false;
    uint32_t counters_before[4][4] = {};
    long wrong_source_ports = 0;
    bool config_done = false;
    bool stop = false;
    std::vector<std::unique_ptr<Task>> tasks;
    long tasks_running = 0;

    // reset case bookkeeping
    Time reset_window_start = NEVER, reset_window_end = 0;
    int first_cycle_frames = -1;
    long first_nibble_edge = -1;

    // rates
    Probe cp_valid, cp_first, dsp_clk_probe;
    uint64_t last_dsp_clk = 0;
    long dsp_cycle = 0;
    long last_output_cycle[4] = {-1, -1, -1, -1};
    long min_spacing[4] = {1 << 30, 1 << 30, 1 << 30, 1 << 30};
    long outputs_in_pulse[4] = {0, 0, 0, 0};
    std::vector<Time> pulse_last_output[4];
    std::map<PacketKey, Time> packet_arrival;

    // flag packets as received: arrival, flags byte and window valid mask
    struct FlagSeen {
        Time at;
        uint8_t flags, mask;
    };
    std::map<PacketKey, FlagSeen> flag_seen;

    // FZ_BANK writes and first flag words at the fuzzy decision, in dsp_clk
    // cycles, with the bank as it stood in that cycle
    struct FirstWord {
        long cycle;
        int beam;
        Time at;
        int bank_before, bank_taken;
    };
    struct BankWrite {
        long cycle;
        Time at;
        int bank_before, bank_after;
    };
    Probe fz_first, fz_beam, fz_bank, fz_active, fz_we, fz_addr;
    uint64_t fz_last_clock = 0, fz_last_first = 0, fz_last_beam = 0, fz_last_bank = 0, fz_last_we = 0,
             fz_last_addr = 0;
    long fz_cycle = 0;
    std::vector<FirstWord> first_words;
    std::vector<BankWrite> bank_writes;
    void watch_bank();

    // output buffer occupancy, from the packetizer's count of spare blocks
    static const int BUFFER_BLOCKS = 124;
    Probe buffer_spare, buffer_dropped;
    uint64_t last_buffer_clock = 0;
    long buffer_high = 0, buffer_drops = 0;
    Time buffer_high_at = 0;

    // ARP requests of the reply bursts, each waiting for its reply
    struct ArpWait {
        uint8_t mac[6], ip[4];
        Time sent;
        int burst;
        bool answered = false;
    };
    std::vector<ArpWait> arp_waits;
    Time arp_longest = 0;
    long end_reads = 0, busy_reads = 0, arp_bursts = 0;

    // radial timing from the link schedule
    struct RadialTime {
        Time first_start = NEVER, last_end = 0;
    };
    std::map<std::tuple<int, int, int>, RadialTime> radial_time;  // beam, sweep, radial

    bool now_in_reset_window(Time t) const {
        return opt.reset_domain == "eth_tx" && reset_window_start != NEVER && t + 2 * US >= reset_window_start &&
               (reset_window_end == 0 || t <= reset_window_end + 2 * US);
    }

    void setup_addresses();
    void build_models();
    int loopback();
    void deliver(TxFrame& frame);
    void check_arp(const Bytes& frame, Time at);
    void after_eval(Time now);
    void start_traffic();
    void classify_reset_window();
    void report_rates();
    std::map<std::pair<int, int>, Time> radial_ends();
    Time nominal_end(const std::map<std::pair<int, int>, Time>& ends, int sweep, int radial);
    void sweep_extent(const std::map<std::pair<int, int>, Time>& ends, std::map<int, int>& last_radial,
                      std::map<int, int>& last_closed);
    void report_buffer();
    void check_sweep_end();
    bool write_received();
    int run();

    Task configure();
    Task reset_case();
    Task protocol_case();
    Task flash_case();
    Task mdio_case();
    Task bank_case();
    Task start_state_case();
    Task write_config(bool dsp_registers);
    Task image_check();
    Task register_steps();
    Task epilogue();
    Task end_replies(Time end, double offset_us, int sweep, int radial, int burst);
    Task command_traffic();
    Task busy_host_reads();
    Task busy_host_arp(std::vector<Time> ends);
    void send_arp_requests(int burst, int count);
    Task host_idle(bool& idle);
    Task sequencer_read(std::string what, Reply& reply);

    void spawn(Task task) {
        tasks.push_back(std::make_unique<Task>(std::move(task)));
        tasks.back()->start();
    }
};

// ==========================================================================
// Models and monitors
// ==========================================================================

void Bench::setup_addresses() {
    // Addresses from meta.json, the unit's defaults otherwise
    static const uint8_t unit_mac[6] = {2, 0, 0, 0, 0, 0x0A}, host_mac[6] = {2, 0, 0, 0, 0, 1};
    static const uint8_t unit_ip[4] = {192, 0, 2, 10}, host_ip[4] = {192, 0, 2, 1};
    memcpy(addr.unit_mac, unit_mac, 6);
    memcpy(addr.host_mac, host_mac, 6);
    memcpy(addr.unit_ip, unit_ip, 4);
    memcpy(addr.host_ip, host_ip, 4);
    if (have_exchange) {
        const Json& m = ex.meta;
        bool ok = mac_from_text(m["unit"]["mac"].text, addr.unit_mac) && ip_from_text(m["unit"]["ip"].text, addr.unit_ip) &&
                  mac_from_text(m["host"]["mac"].text, addr.host_mac) && ip_from_text(m["host"]["ip"].text, addr.host_ip);
        results.check(ok, "meta.json: unit or host address missing");
        addr.command_port = (uint16_t)m["unit"]["command_port"].integer();
        addr.data_port = (uint16_t)m["host"]["data_port"].integer();
        addr.source_port = (uint16_t)m["source_port"].integer();
    }
    if (!opt.host_mac.empty()) mac_from_text(opt.host_mac, addr.host_mac);
    if (!opt.host_ip.empty()) ip_from_text(opt.host_ip, addr.host_ip);
}

void Bench::build_models() {
    setup_addresses();
    clk25 = std::make_unique<Clock25>(&top->clk25, opt.ppm_clk25);
    wheel.add(clk25.get());

    // The sides start at unrelated phases; word grids differ per pair
    left = std::make_unique<LinkSide>("L", &top->link_l_clk_p, &top->link_l_d_p, 50 * NS + 310, opt.ppm_left, 0, 13);
    right = std::make_unique<LinkSide>("R", &top->link_r_clk_p, &top->link_r_d_p, 50 * NS + 1770, opt.ppm_right, 7, 22);
    wheel.add(left.get());
    wheel.add(right.get());
    if (opt.no_link_clocks)
        for (LinkSide* side : {left.get(), right.get()}) side->stops.push_back(Window{0, NEVER});

    rx = std::make_unique<RgmiiSource>(&top->rgmii_rxc, &top->rgmii_rx_ctl, &top->rgmii_rxd, 30 * NS + 530, opt.ppm_rxc);
    wheel.add(rx.get());

    tx = std::make_unique<RgmiiMonitor>(&top->rgmii_txc, &top->rgmii_tx_ctl, &top->rgmii_txd);
    tx->deliver = [this](TxFrame& f) { deliver(f); };

    flash_sck = find_probe("cmdu_top.u_flash_clock.pin");
    static const uint8_t no_clock = 0;
    flash = std::make_unique<FlashModel>(&top->flash_csn, flash_sck.ok() ? (const uint8_t*)flash_sck.data : &no_clock,
                                         &top->flash_d__out, &top->flash_d__en, &top->flash_d);

    phy = std::make_unique<MdioPhy>(&top->mdc, &top->mdio__out, &top->mdio__en, &top->mdio, &top->phy_rst_n);

    // Flash contents and restarts
    std::string error;
    if (!opt.flash_image.empty() && !flash->load(opt.flash_image, error)) {
        results.fail("%s", error.c_str());
        stop = true;
    }
    if (opt.flash_status >= 0)
        for (int i = 0; i < 3; i++) flash->status[i] = (uint8_t)(opt.flash_status >> (8 * i));
    if (!opt.boot.empty() || opt.bridge) {
        device = std::make_unique<RestartModel>(wheel, *flash);
        device->dump_dir = opt.dump_dir;
        device->dump_optional = device->cut_in_write = opt.bridge;
        if (!device->setup()) stop = true;
    }

    // The bench's own commands come from the bridge's port, which no other
    // sender on the host can use
    if (opt.bridge) {
        bridge = std::make_unique<Bridge>(wheel, *rx, addr, *device);
        bridge->requested_port = opt.bridge_port;
        bridge->info_path = opt.bridge_info;
        bridge->idle_limit = opt.bridge_idle_s;
        bridge->power_off = (Time)(opt.power_off_us * US);
        bridge->corrupt_at_reboot = opt.corrupt_at_reboot;
        bridge->to_unit.rate = opt.drop_rate_to_unit;
        bridge->from_unit.rate = opt.drop_rate_from_unit;
        bridge->to_unit.random.seed(opt.drop_seed);
        bridge->from_unit.random.seed(opt.drop_seed + 1);
        if (!opt.drop_to_unit.empty()) bridge->to_unit.chosen.parse(opt.drop_to_unit);
        if (!opt.drop_from_unit.empty()) bridge->from_unit.chosen.parse(opt.drop_from_unit);
        if (!opt.power_cut_at.empty()) bridge->power_cuts.parse(opt.power_cut_at);
        if (!opt.bridge_data_to.empty() && !bridge->set_data_to(opt.bridge_data_to)) {
            results.fail("bridge: --bridge-data-to %s is not an IPv4 HOST:PORT", opt.bridge_data_to.c_str());
            stop = true;
        }
        bridge->find_addresses();
        if (!bridge->open(error)) {
            results.fail("%s", error.c_str());
            stop = true;
        }
        addr.host_command_port = bridge->port;
    }

    host = std::make_unique<Host>(wheel, *rx, addr);
    host->verbose = opt.verbose;
    if (!opt.boot.empty()) {
        boot = std::make_unique<BootCase>(wheel, *host, *flash, *device);
        boot->name = opt.boot;
        boot->image_path = opt.upgrade_image;
        boot->expected = opt.reloads;
        boot->end_dump = !opt.end_image.empty();
        boot->image_build = opt.build_id;
    }

    cp_valid = find_probe("cmdu_top.cp_valid");
    cp_first = find_probe("cmdu_top.cp_first");
    dsp_clk_probe = find_probe("cmdu_top.dsp_clk");
    // The netlist keeps the next count, which the register takes at the
    // next edge, so the high-water mark is the same
    buffer_spare = find_probe(opt.netlist ? "cmdu_top.u_eth.u_packetizer.spare_next" : "cmdu_top.u_eth.u_packetizer.spare");
    buffer_dropped = find_probe("cmdu_top.u_eth.u_packetizer.dropped");
    if (opt.bank_first) {
        const std::string fuzzy = "cmdu_top.u_fuzzy.";
        fz_first = find_probe(fuzzy + "first_word");
        fz_beam = find_probe(fuzzy + "word_beam");
        fz_bank = find_probe(fuzzy + "bank_sel");
        fz_active = find_probe(fuzzy + "active_bank");
        fz_we = find_probe(fuzzy + "cfg_we");
        fz_addr = find_probe(fuzzy + "cfg_addr");
        if (!(fz_first.ok() && fz_beam.ok() && fz_bank.ok() && fz_active.ok() && fz_we.ok() && fz_addr.ok())) {
            results.fail("--bank-first: fuzzy decision nets not found, the case cannot run");
            stop = true;
        }
    }

    // Domains, and the strobes of the ports into them with the reset of the
    // logic behind each port. A FIFO port accepts on accept (write) or pop
    // (read). A netlist is read with --netlist, under flattened names.
    if (!opt.reset_monitors) {
        note("reset monitors off: transfers accepted during a domain reset are not checked");
        return;
    }
    typedef std::vector<std::pair<std::string, std::string>> Ports;
    std::vector<std::string> unchecked;
    auto add = [this, &unchecked](const char* name, const char* clock, const char* reset, const Ports& ports) {
        DomainMonitor d;
        d.name = name;
        d.clock = find_probe(clock);
        d.reset = find_probe(reset);
        for (const auto& p : ports) {
            std::string strobe = p.first, port_reset = p.second;
            int bit = 0;
            if (opt.netlist) {
                // Synthesis keeps no net of a FIFO read strobe, so those
                // ports go unchecked. The link FIFO reader's hold replaces
                // its reset (the reset is one of its terms), and the command
                // FIFO's writer reset is read without the discard OR'ed in.
                if (strobe.size() > 4 && strobe.compare(strobe.size() - 4, 4, ".pop") == 0) {
                    unchecked.push_back(strobe);
                    continue;
                }
                if (port_reset.find("cmdu_top.u_link_") == 0 && port_reset.size() > 7 &&
                    port_reset.compare(port_reset.size() - 7, 7, ".rd_rst") == 0)
                    port_reset = port_reset.substr(0, port_reset.size() - 7) + ".track";
                if (port_reset == "cmdu_top.u_eth.u_cmd_fifo.wr_rst") {
                    port_reset = "cmdu_top.u_eth.rx_rst";
                    bit = 1;
                }
            }
            d.strobes.push_back(find_probe(strobe));
            d.port_resets.push_back(find_probe(port_reset));
            d.reset_bits.push_back(bit);
        }
        d.resolve();
        domains.push_back(std::move(d));
    };
    auto fifo = [](const std::string& path, bool write) {
        return std::make_pair(path + (write ? ".accept" : ".pop"), path + (write ? ".wr_rst" : ".rd_rst"));
    };
    const std::string eth = "cmdu_top.u_eth.";
    for (const char* side : {"l", "r"}) {
        std::string s = std::string("cmdu_top.u_link_") + side;
        add(side[0] == 'l' ? "link_l" : "link_r", (s + ".link_clk").c_str(), (s + ".link_rst").c_str(),
            {fifo(s + ".beam[0].u_fifo", true), fifo(s + ".beam[1].u_fifo", true)});
    }
    add("dsp", "cmdu_top.dsp_clk", "cmdu_top.dsp_rst",
        {fifo("cmdu_top.u_link_l.beam[0].u_fifo", false), fifo("cmdu_top.u_link_l.beam[1].u_fifo", false),
         fifo("cmdu_top.u_link_r.beam[0].u_fifo", false), fifo("cmdu_top.u_link_r.beam[1].u_fifo", false),
         {"cmdu_top.cfg_we", "cmdu_top.u_reg_bus.dsp_rst"}, {"cmdu_top.cfg_re", "cmdu_top.u_reg_bus.dsp_rst"},
         fifo(eth + "u_moment_queue", true), fifo(eth + "u_flag_queue", true)});
    add("ctl", "cmdu_top.ctl_clk", "cmdu_top.ctl_rst", {fifo(eth + "u_cmd_fifo", false)});
    add("eth_tx", "cmdu_top.eth_tx_clk", "cmdu_top.eth_tx_rst",
        {fifo(eth + "u_moment_queue", false), fifo(eth + "u_flag_queue", false)});
    add("eth_rx", "cmdu_top.eth_rx_clk", "cmdu_top.eth_rx_rst", {fifo(eth + "u_cmd_fifo", true)});
    if (!unchecked.empty()) {
        std::string list;
        for (const std::string& u : unchecked) list += " " + u;
        note("netlist: %zu read ports unchecked, their strobes are not in the netlist:%s", unchecked.size(),
             list.c_str());
    }
    for (DomainMonitor& d : domains) {
        domain_by_name[d.name] = &d;
        if (!d.usable) {
            std::string missing;
            if (!d.clock.ok()) missing += " " + d.clock.path;
            if (!d.reset.ok()) missing += " " + d.reset.path;
            for (const Probe& p : d.strobes)
                if (!p.ok()) missing += " " + p.path;
            for (const Probe& p : d.port_resets)
                if (!p.ok()) missing += " " + p.path;
            results.fail("reset monitor of %s cannot run, nets not found:%s", d.name.c_str(), missing.c_str());
        }
    }
}

void Bench::after_eval(Time now) {
    tx->after_eval(now);
    flash->after_eval(now);
    phy->after_eval(now);
    if (device) device->after_eval(now);
    if (monitors_armed)
        for (DomainMonitor& d : domains)
            if (d.usable) d.after_eval(now);
    if (opt.bank_first && fz_first.ok()) watch_bank();

    // Output buffer blocks in use. A returned block counts as spare two
    // cycles late, so the figure is at most two blocks high.
    if (buffer_spare.ok() && dsp_clk_probe.ok()) {
        uint64_t c = dsp_clk_probe.get() & 1;
        if (c && !last_buffer_clock) {
            long used = BUFFER_BLOCKS - (long)(buffer_spare.get() & 0xFF);
            if (used > buffer_high) {
                buffer_high = used;
                buffer_high_at = now;
            }
            if (buffer_dropped.ok() && (buffer_dropped.get() & 1)) buffer_drops++;
        }
        last_buffer_clock = c;
    }

    // Compressor output pacing
    if (opt.rates && cp_valid.ok() && dsp_clk_probe.ok()) {
        uint64_t c = dsp_clk_probe.get() & 1;
        if (c && !last_dsp_clk) {
            dsp_cycle++;
            uint64_t valid = cp_valid.get(), first = cp_first.ok() ? cp_first.get() : 0;
            for (int b = 0; b < 4; b++) {
                if (!((valid >> b) & 1)) continue;
                if ((first >> b) & 1) outputs_in_pulse[b] = 0;
                else if (last_output_cycle[b] >= 0)
                    min_spacing[b] = std::min(min_spacing[b], dsp_cycle - last_output_cycle[b]);
                last_output_cycle[b] = dsp_cycle;
                if (++outputs_in_pulse[b] == 1024) pulse_last_output[b].push_back(now);
            }
        }
        last_dsp_clk = c;
    }
}

// The behavioural model starts its outputs after four stable reference
// periods and locks after sixteen; the harness follows the same count.
void Bench::start_plls() {
    int found = 0;
    for (const auto& entry : *Verilated::threadContextp()->scopeNameMap()) {
        const VerilatedScope* scope = entry.second;
        if (!scope->varsp()) continue;
        VerilatedVar* settings = scope->varFind("hook_settings");
        VerilatedVar* clocks = scope->varFind("hook_clocks");
        VerilatedVar* lock = scope->varFind("hook_lock");
        if (!settings || !clocks || !lock) continue;
        found++;
        const uint32_t* v = static_cast<const uint32_t*>(settings->datap());
        double ref_fs = 2.0 * clk25->half_fs;
        double vco_fs = ref_fs * v[1] / v[0];
        uint64_t start_fs = clk25->t0_fs + 12 * clk25->half_fs;
        uint8_t* c = static_cast<uint8_t*>(clocks->datap());
        for (int out = 0; out < 4; out++) {
            if (!v[2 + 3 * out]) continue;
            double half = vco_fs * v[3 + 3 * out] / 2.0;
            int32_t delay = (int32_t)v[4 + 3 * out];
            uint64_t t0 = start_fs + (uint64_t)std::max(0.0, delay * vco_fs / 8.0);
            pll_outputs.push_back(std::make_unique<PllOutput>(c, out, t0, half));
            wheel.add(pll_outputs.back().get());
            note("PLL %s output %d: %.4f MHz", scope->name(), out, 1e9 / (2.0 * half));
        }
        uint8_t* l = static_cast<uint8_t*>(lock->datap());
        wheel.at((clk25->t0_fs + 36 * clk25->half_fs) / 1000, [l] { *l = 1; });
    }
    if (found == 0) results.fail("no PLL model with PLL_HOOKS found, the PLL outputs are not driven");
}

// FCS of a frame without its preamble
static bool fcs_good(const uint8_t* frame, size_t size) {
    uint32_t got = frame[size - 4] | (frame[size - 3] << 8) | (frame[size - 2] << 16) | ((uint32_t)frame[size - 1] << 24);
    return crc32_ieee(frame, size - 4) == got;
}

// Unit frames as the PHY and the host see them
void Bench::deliver(TxFrame& f) {
    frames_seen++;
    if (bridge) bridge->transmit_addresses();
    const Bytes& w = f.bytes;
    static const uint8_t preamble[8] = {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};

    // A restart cuts the frame on the wire as on a board, and the unit's
    // transmit reset follows the restart by about a microsecond. A bad frame
    // that ends while the unit is held in reset is therefore noted and not
    // checked.
    if (device && device->in_reset) {
        bool whole = w.size() >= 8 + 64 && w.size() <= 8 + 1518 && memcmp(w.data(), preamble, 8) == 0 && !f.error &&
                     fcs_good(w.data() + 8, w.size() - 8);
        if (!whole) {
            note("frame of %zu bytes cut by a restart", w.size());
            return;
        }
    }
    if (w.size() < 8 || memcmp(w.data(), preamble, 8) != 0) {
        results.fail("transmit frame of %zu bytes without 7 preamble bytes and SFD", w.size());
        return;
    }
    Bytes frame(w.begin() + 8, w.end());
    if (f.error && now_in_reset_window(f.end)) note("frame ended with TX_ER in the reset window");
    else results.check(!f.error, "transmit frame with TX_ER inside");
    results.check(f.gap_bytes >= 12, "inter-frame gap of %ld bytes before a frame", f.gap_bytes);
    if (frame.size() < 64 || frame.size() > 1518) {
        results.fail("transmit frame of %zu bytes outside 64 to 1518", frame.size());
        return;
    }
    if (!fcs_good(frame.data(), frame.size())) {
        bool reset_window = now_in_reset_window(f.end);
        if (reset_window) note("frame with a bad FCS in the reset window (%zu bytes)", frame.size());
        else results.fail("transmit frame of %zu bytes with a bad FCS", frame.size());
        return;
    }
    results.pass();

    // A frame with TX_ER never reaches a host, so it is left out
    if (pcap.file && !f.error && !pcap.write(Bytes(frame.begin(), frame.end() - 4), f.end)) pcap_errors++;

    unsigned type = (frame[12] << 8) | frame[13];
    if (type == 0x0806) {
        check_arp(frame, f.end);
        return;
    }
    if (type != 0x0800) {
        results.fail("unexpected frame, ethertype %04x", type);
        return;
    }
    bool header = memcmp(&frame[6], addr.unit_mac, 6) == 0 && frame[14] == 0x45 && frame[23] == 17 &&
                  frame[22] == 64 && ((frame[20] << 8) | frame[21]) == 0x4000 && memcmp(&frame[26], addr.unit_ip, 4) == 0;
    uint32_t sum = 0;
    for (int i = 14; i < 34; i += 2) sum += (frame[i] << 8) | frame[i + 1];
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    unsigned ip_length = (frame[16] << 8) | frame[17];
    unsigned udp_length = (frame[38] << 8) | frame[39];
    header &= sum == 0xFFFF && ip_length == udp_length + 20 && 14 + ip_length <= frame.size() - 4 &&
              frame[40] == 0 && frame[41] == 0;
    if (!header) {
        results.fail("frame with a bad Ethernet, IPv4 or UDP header (IP length %u, UDP length %u)", ip_length,
                     udp_length);
        return;
    }
    unsigned src_port = (frame[34] << 8) | frame[35], dst_port = (frame[36] << 8) | frame[37];
    Bytes payload(frame.begin() + 42, frame.begin() + 34 + udp_length);

    // Bridge mode forwards all but the replies to the bench's own commands
    bool to_host = memcmp(&frame[0], addr.host_mac, 6) == 0 && memcmp(&frame[30], addr.host_ip, 4) == 0;
    if (bridge && !(to_host && dst_port == addr.host_command_port)) {
        results.check(src_port == addr.command_port, "frame from source port %u, the command port is %u", src_port,
                      addr.command_port);
        bridge->from_unit_frame(payload, (uint16_t)dst_port, to_host, to_host && dst_port == addr.data_port, f.end);
        return;
    }

    if (dst_port == addr.data_port && to_host) {
        if (src_port != addr.source_port && wrong_source_ports++ == 0)
            note("data packet from source port %u, expected %u", src_port, addr.source_port);
        PacketKey key;
        if (Checker::key_of(payload, key)) {
            packet_arrival[key] = std::max(packet_arrival[key], f.end);
            if (key.type == 2) flag_seen[key] = {f.end, payload[13], payload[24]};
        }
        checker.receive(payload, f.end);
    } else if (dst_port == addr.host_command_port && memcmp(&frame[0], addr.host_mac, 6) == 0) {
        results.check(src_port == addr.command_port, "reply from source port %u", src_port);
        host->on_reply(payload, f.end);
    } else {
        results.fail("unexpected datagram to port %u", dst_port);
    }
}

static std::string hex_bytes(const uint8_t* data, size_t count, const char* separator) {
    std::string text;
    char byte[4];
    for (size_t i = 0; i < count; i++) {
        snprintf(byte, sizeof byte, "%s%02x", i ? separator : "", data[i]);
        text += byte;
    }
    return text;
}

static std::string dotted(const uint8_t ip[4]) {
    char text[16];
    snprintf(text, sizeof text, "%u.%u.%u.%u", ip[0], ip[1], ip[2], ip[3]);
    return text;
}

// An ARP reply goes to the oldest request of its requester that has no
// reply yet, and every field is checked against that request
void Bench::check_arp(const Bytes& frame, Time at) {
    ArpWait* wait = nullptr;
    for (ArpWait& w : arp_waits)
        if (!wait && !w.answered && memcmp(&frame[0], w.mac, 6) == 0) wait = &w;
    if (!wait) {
        results.fail("ARP frame to %s that no request asked for", hex_bytes(&frame[0], 6, ":").c_str());
        return;
    }
    wait->answered = true;
    arp_longest = std::max(arp_longest, at - wait->sent);

    static const uint8_t fixed[8] = {0x00, 0x01, 0x08, 0x00, 6, 4, 0x00, 0x02};
    bool padded = true;
    for (size_t i = 42; i < frame.size() - 4; i++) padded &= frame[i] == 0;
    bool good = frame.size() == 64 && memcmp(&frame[6], addr.unit_mac, 6) == 0 && memcmp(&frame[14], fixed, 8) == 0 &&
                memcmp(&frame[22], addr.unit_mac, 6) == 0 && memcmp(&frame[28], addr.unit_ip, 4) == 0 &&
                memcmp(&frame[32], wait->mac, 6) == 0 && memcmp(&frame[38], wait->ip, 4) == 0 && padded;
    results.check(good, "ARP reply to requester %s of burst %d: %zu bytes, header and body %s, expected sender %s "
                  "%s and target %s %s", hex_bytes(wait->mac, 6, ":").c_str(), wait->burst, frame.size(),
                  hex_bytes(&frame[0], 42, "").c_str(), hex_bytes(addr.unit_mac, 6, ":").c_str(),
                  dotted(addr.unit_ip).c_str(), hex_bytes(wait->mac, 6, ":").c_str(),
                  dotted(wait->ip).c_str());
    if (opt.verbose) note("ARP reply to %s, %.2f us after its request was queued", hex_bytes(wait->mac, 6, ":").c_str(),
                          (at - wait->sent) / 1e6);
}

// ==========================================================================
// Traffic
// ==========================================================================

void Bench::start_traffic() {
    origin = results.now;
    traffic = true;
    left->schedule(&ex.frames[0], &ex.drops[0], ex.stops[0], origin);
    right->schedule(&ex.frames[2], &ex.drops[2], ex.stops[1], origin);

    // Wire times of every frame, from its word slots
    for (int side = 0; side < 2; side++) {
        LinkSide& s = side ? *right : *left;
        for (int p = 0; p < 2; p++) {
            LinkSide::Pair& pair = s.pairs[p];
            for (const LinkSide::Scheduled& f : pair.frames) {
                Time start = s.data_time((uint64_t)(f.slot * 32 + pair.offset));
                Time end = s.data_time((uint64_t)((f.slot + (int64_t)f.frame->words.size()) * 32 + pair.offset));
                RadialTime& r = radial_time[{f.frame->beam, f.frame->sweep, f.frame->radial}];
                r.first_start = std::min(r.first_start, start);
                r.last_end = std::max(r.last_end, end);
                traffic_end = std::max(traffic_end, end);
            }
            if (pair.late) results.fail("side %s pair %d: %ld frames overlap their predecessor and were sent late",
                                        s.name, p, pair.late);
        }
    }
    note("configuration done, link traffic starts (exchange time zero)");
}

// Packets whose radials overlap a reset are not compared byte for byte:
// a packet is exempt when it was not ready well before the reset started
// and one of its radials started before the reset ended.
void Bench::classify_reset_window() {
    const std::string& d = opt.reset_domain;
    if (d == "ctl" || d == "eth_rx") return;
    Time guard = d == "eth_tx" ? 400 * US : 50 * US;
    long exempt = 0;
    for (Expected& e : checker.expect) {
        bool beam_hit = d == "link_l" ? e.key.beam < 2 : d == "link_r" ? e.key.beam >= 2 : true;
        if (!beam_hit) continue;
        Time first_start = NEVER, ready = 0;
        int span = e.key.type == 2 ? 2 : 0;
        for (int r = e.key.radial - span; r <= e.key.radial + span; r++) {
            auto it = radial_time.find({e.key.beam, e.key.sweep, r});
            if (it == radial_time.end()) continue;
            first_start = std::min(first_start, it->second.first_start);
            ready = std::max(ready, it->second.last_end);
        }
        ready += 300 * US;
        if (ready + guard > reset_window_start && first_start < reset_window_end) {
            e.exempt = true;
            exempt++;
        }
    }
    note("reset window %.1f to %.1f us: %ld of %zu expected packets not compared byte for byte",
         reset_window_start / 1e6, reset_window_end / 1e6, exempt, checker.expect.size());
}

// ==========================================================================
// Scripts
// ==========================================================================

// DSP registers, as opposed to the DSP tables, which are block RAM
static bool dsp_register(uint16_t a) { return a >= 0x0100 && a < 0x0200; }

Task Bench::write_config(bool dsp_registers) {
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    for (const auto& w : ex.config)
        if (!dsp_registers || dsp_register(w.first)) writes.push_back(w);
    size_t i = 0;
    long refused = 0;
    while (i < writes.size() && !stop) {
        size_t j = i + 1;
        while (j < writes.size() && j - i < 64 && writes[j].first == writes[j - 1].first + 1) j++;
        std::vector<uint32_t> values;
        for (size_t k = i; k < j; k++) values.push_back(writes[k].second);
        Command c;
        if (j - i == 1) c = host->make(OP_WRITE, writes[i].first, values);
        else c = host->make(OP_BURST_WRITE, writes[i].first, values);
        Reply r = co_await host->transact(c);
        if (!r.got) {
            results.fail("configuration stopped: no reply to the write at %04x", writes[i].first);
            stop = true;
            co_return;
        }
        if (r.status == ST_OK) {
            results.pass();
            i = j;
            continue;
        }

        // A burst stops at its first refused word, so the rest go singly
        for (size_t k = i; k < j && !stop; k++) {
            Reply single = co_await host->write(writes[k].first, writes[k].second);
            if (single.got && single.status == ST_OK) continue;
            if (refused++ < 8)
                results.fail("configuration write of %08x to %04x refused with status %d", writes[k].second,
                             writes[k].first, single.status);
        }
        i = j;
    }
}

Task Bench::configure() {
    // The power-up resets are only applied at the first clock edges, so the
    // port monitors start later.
    co_await Delay{wheel, 40 * US};
    monitors_armed = true;
    Reply id = co_await host->read(0x0000);
    if (!id.got) {
        results.fail("the unit does not answer commands, case stopped");
        stop = true;
        co_return;
    }
    results.check(id.status == ST_OK && id.data.size() == 1 && id.data[0] == 0x434D4455,
                  "identity register: status %d value %08x", id.status, id.data.empty() ? 0 : id.data[0]);

    // In bridge mode the scene's frames start without the configuration,
    // which is the host program's, and its packets are not compared
    if (have_exchange) {
        if (!bridge) co_await write_config(false);
        if (stop) co_return;
        for (int tries = 0;; tries++) {
            Reply s = co_await host->read(0x0010);
            if (s.got && s.status == ST_OK && !s.data.empty() && ((s.data[0] >> 4) & 0xF) == 0xF) break;
            if (tries == 40) {
                results.fail("beam links not locked 1 ms after configuration (status %08x)",
                             s.data.empty() ? 0 : s.data[0]);
                break;
            }
            co_await Delay{wheel, 25 * US};
        }
        // Only IDLE words have been sent so far
        for (int b = 0; b < 4; b++) {
            Reply c = co_await host->burst_read(0x0020 + 4 * b, 4);
            if (c.got && c.status == ST_OK && c.data.size() == 4) {
                for (int k = 0; k < 4; k++) counters_before[b][k] = c.data[k];
                results.check(c.data[0] == 0 && c.data[1] == 0 && c.data[3] == 0,
                              "beam %d before any frame: %u frames, %u bad CRC, %u truncated counted", b, c.data[0],
                              c.data[1] & 0xFFFF, c.data[3] & 0xFFFF);
            }
        }
        co_await image_check();
        start_traffic();
        if (ex.meta.has("register_steps") && !bridge) spawn(register_steps());

        // Reply bursts after the last frame of each radial with the sweep end
        // flag. Sweep end i takes offset i of the list, and the last offset
        // serves every later sweep end.
        if (!opt.end_replies_us.empty()) {
            std::set<std::pair<int, int>> sweep_ends;
            for (int b = 0; b < 4; b++)
                for (const LinkFrame& f : ex.frames[b])
                    if (f.flags & 2) sweep_ends.insert({f.sweep, f.radial});
            int burst = 0;
            for (const auto& end : sweep_ends) {
                Time last = 0;
                for (int b = 0; b < 4; b++) {
                    auto it = radial_time.find({b, end.first, end.second});
                    if (it != radial_time.end()) last = std::max(last, it->second.last_end);
                }
                double offset = opt.end_replies_us[std::min((size_t)burst, opt.end_replies_us.size() - 1)];
                spawn(end_replies(last, offset, end.first, end.second, burst++));
            }
            if (!burst) results.fail("--end-replies: no radial carries the sweep end flag");
        }
        if (opt.command_every_us > 0) spawn(command_traffic());

        // Busy host reads and ARP requests
        if (opt.busy_host) {
            std::vector<Time> ends;
            for (const auto& end : radial_ends()) ends.push_back(end.second);
            std::sort(ends.begin(), ends.end());
            spawn(busy_host_arp(ends));
            spawn(busy_host_reads());
        }
    } else {
        co_await image_check();
        origin = results.now;
    }
    config_done = true;
    if (bridge && !bridge->announce()) {
        results.fail("bridge: information file %s not written", opt.bridge_info.c_str());
        stop = true;
    }

    if (!opt.reset_domain.empty()) spawn(reset_case());
    if (opt.protocol) spawn(protocol_case());
    if (opt.flash) spawn(flash_case());
    if (opt.mdio) spawn(mdio_case());
    if (opt.bank_first) spawn(bank_case());
    if (opt.start_state) spawn(start_state_case());
    if (boot) spawn(boot->run());
}

// --------------------------------------------------------------------------
// Build of the running image and timed register accesses
// --------------------------------------------------------------------------

Task Bench::image_check() {
    if (opt.image.empty()) co_return;
    Reply status = co_await host->read(0x01C5);
    bool read = status.got && status.status == ST_OK && !status.data.empty();
    uint32_t value = read ? status.data[0] : 0;
    bool upgrade = (value >> 8) & 1;
    results.check(read && upgrade == (opt.image == "upgrade"), "FZ_STATUS reads %08x (status %d), bit 8 must be %d "
                  "for the %s image", value, status.status, opt.image == "upgrade", opt.image.c_str());
    note("FZ_STATUS %08x: %s image running", value, read ? (upgrade ? "upgrade" : "shipping") : "no");
}

// Steps of meta.json "register_steps", each at its time after exchange time
// zero: a write, or a poll that reads until the masked value is reached
// and then checks it against the expected value.
Task Bench::register_steps() {
    size_t index = 0;
    for (const Json& step : ex.meta["register_steps"].items) {
        index++;
        Time when = origin + (Time)step["at_ns"].number * NS;
        if (when > results.now) co_await Delay{wheel, when - results.now};
        std::string what = step["what"].text;
        if (step.has("write")) {
            uint32_t address = (uint32_t)step["write"][0].integer(), data = (uint32_t)step["write"][1].integer();
            Reply r = co_await host->write(address, data);
            results.check(r.got && r.status == ST_OK, "%s: write of %08x to %04x, status %d", what.c_str(), data,
                          address, r.status);
            note("%s: %08x written to %04x", what.c_str(), data, address);
        } else if (step.has("poll")) {
            uint32_t address = (uint32_t)step["poll"].integer();
            uint32_t until = (uint32_t)step["until"][0].integer(), until_mask = (uint32_t)step["until"][1].integer();
            uint32_t want = (uint32_t)step["expect"][0].integer(), want_mask = (uint32_t)step["expect"][1].integer();
            Time limit = results.now + (Time)step["within_ns"].number * NS;
            Time started = results.now;
            uint32_t value = 0;
            bool reached = false;
            long reads = 0;
            for (;;) {
                Reply r = co_await host->read(address);
                reads++;
                bool read = r.got && r.status == ST_OK && !r.data.empty();
                value = read ? r.data[0] : 0;
                if (read && (value & until_mask) == until) {
                    reached = true;
                    break;
                }
                if (results.now >= limit || stop) break;
                co_await Delay{wheel, 20 * US};
            }
            results.check(reached, "%s: %04x reads %08x, bits %08x never reached %08x within %.0f us", what.c_str(),
                          address, value, until_mask, until, (results.now - started) / 1e6);
            if (reached)
                results.check((value & want_mask) == want, "%s: %04x reads %08x, expected %08x under mask %08x",
                              what.c_str(), address, value, want, want_mask);
            note("%s: %04x reads %08x after %.1f us and %ld reads", what.c_str(), address, value,
                 (results.now - started) / 1e6, reads);
        } else {
            results.fail("register step %zu has neither a write nor a poll", index);
        }
    }
}

// --------------------------------------------------------------------------
// Soft reset of one domain in mid-traffic
// --------------------------------------------------------------------------

Task Bench::reset_case() {
    const std::string d = opt.reset_domain;
    Time when = origin + (Time)(opt.reset_at_us * US);
    if (when > results.now) co_await Delay{wheel, when - results.now};
    DomainMonitor* mon = domain_by_name.count(d) ? domain_by_name[d] : nullptr;
    bool watched = mon && mon->usable;
    if (!watched) results.fail("%s: the reset monitor cannot run, so transfers in reset are not checked", d.c_str());
    long resets_before = watched ? mon->resets : 0;
    if (opt.first_cycle && !watched) results.fail("%s: first-cycle stimulus needs the reset monitor", d.c_str());

    // Link side: the first link clock edge after link_rst falls must meet
    // frame words on both pairs
    if (opt.first_cycle && watched && (d == "link_l" || d == "link_r")) {
        LinkSide* side = d == "link_l" ? left.get() : right.get();
        mon->on_first_edge = [this, side, d](Time) {
            first_cycle_frames = 0;
            for (int p = 0; p < 2; p++) {
                const LinkSide::Pair& pair = side->pairs[p];
                if (pair.next_frame >= pair.frames.size()) continue;
                const LinkSide::Scheduled& s = pair.frames[pair.next_frame];
                if (pair.slot < s.slot || pair.slot >= s.slot + (int64_t)s.frame->words.size()) continue;
                first_cycle_frames++;
                note("first-cycle %s: pair %d sends word %ld of beam %d radial %d pulse %d at the first link clock "
                     "edge after the reset", d.c_str(), p, (long)(pair.slot - s.slot), s.frame->beam, s.frame->radial,
                     s.frame->pulse);
            }
        };
    }
    reset_window_start = results.now;
    checker.restart_after = results.now;
    if (d == "dsp" || d == "eth_tx") {
        checker.restarts_allowed = 1;
        checker.sequence_set_exact = false;
    }

    if (d == "ctl") {
        // The reply leaves before the reset, exactly once
        Command reset = host->make(OP_WRITE, 0x0005, {0x43544C52});
        Reply r = co_await host->transact(reset);
        results.check(r.got && r.status == ST_OK, "control soft reset command: reply %d status %d", r.got, r.status);
        co_await Delay{wheel, 30 * US};
        if (watched) results.check(mon->resets == resets_before + 1, "control soft reset ran %ld times, expected once",
                                   mon->resets - resets_before);
        results.check(replies_seen[{reset.session, reset.sequence}] == 1,
                      "control soft reset command got %d replies, expected exactly one",
                      replies_seen[{reset.session, reset.sequence}]);
        if (watched && mon->first_transfer_cycle >= 0)
            note("ctl: first command FIFO read %ld cycles after the reset ended", mon->first_transfer_cycle);

        // A second reset, and the same datagram sent again as soon as the
        // reset ends, so that it reaches the unit right after it. The
        // protocol state survives the reset: the repeat gets the stored
        // reply and does not reset the domain again. A datagram that arrives
        // while the domain is still in reset is refused and sent again.
        Command second = host->make(OP_WRITE, 0x0005, {0x43544C52});
        long resets_mid = watched ? mon->resets : 0;
        Reply r2 = co_await host->transact(second);
        results.check(r2.got && r2.status == ST_OK, "second control soft reset: reply %d status %d", r2.got,
                      r2.status);
        for (int i = 0; watched && i < 200 && !(mon->resets > resets_mid && mon->reset_end > mon->reset_start); i++)
            co_await Delay{wheel, 20 * NS};
        Transaction again = host->transact(second);
        again.entries[0].quiet_retry = true;
        Reply a = co_await again;
        results.check(a.got && a.payload == r2.payload, "repeated control soft reset command: stored reply %s",
                      a.got ? "differs" : "missing");
        co_await Delay{wheel, 30 * US};
        if (watched) results.check(mon->resets == resets_before + 2, "the repeated control soft reset command ran "
                                   "again (%ld resets, expected 2)", mon->resets - resets_before);
        if (watched && mon->first_transfer_cycle >= 0)
            note("ctl: repeated datagram read %ld cycles after the second reset ended", mon->first_transfer_cycle);
        reset_window_end = watched && mon->reset_end > reset_window_start ? mon->reset_end : results.now;

        Reply id = co_await host->read(0x0000);
        results.check(id.got && id.status == ST_OK && !id.data.empty() && id.data[0] == 0x434D4455,
                      "identity after the control reset: status %d", id.status);
        Reply scratch = co_await host->write(0x0002, 0xC0DE0001);
        Reply back = co_await host->read(0x0002);
        results.check(scratch.status == ST_OK && back.got && !back.data.empty() && back.data[0] == 0xC0DE0001,
                      "scratch register after the control reset");
    } else {
        static const std::map<std::string, int> bits = {
            {"link_l", 0}, {"link_r", 1}, {"dsp", 2}, {"eth_tx", 3}, {"eth_rx", 4}};
        int bit = bits.at(d);

        // Set. A transmit reset cuts the path of its own reply, which must
        // therefore leave before the reset, as for the control reset. The
        // reply waits behind queued data frames, so the reset acts when the
        // line has sent them, within the host's reply time.
        Transaction set = host->transact(host->make(OP_WRITE, 0x0004, {1u << bit}));
        if (d == "eth_tx") set.entries[0].max_retransmits = 0;
        Reply r = co_await set;
        results.check(r.got && r.status == ST_OK && r.retransmits == 0,
                      "soft reset set: reply %d after %d retransmissions, status %d", r.got, r.retransmits, r.status);
        co_await Delay{wheel, 5 * US};
        if (watched) results.check(mon->resets > resets_before, "%s: the soft reset bit did not reset the domain",
                                   d.c_str());
        if (watched && mon->resets > resets_before) reset_window_start = mon->reset_start;

        // An access into the domain while it is in reset is refused. In the
        // first-cycle form the receive side gets a command instead whose
        // first preamble nibble meets the first RXC edge after the reset.
        if (d == "eth_rx" && opt.first_cycle && watched) {
            rx->hold = true;
            mon->on_release = [this](Time) { rx->hold = false; };
            rx->on_frame_start = [this, mon] {
                if (first_nibble_edge < 0 && !rx->hold) first_nibble_edge = mon->cycles_since_release + 1;
            };
            Command early = host->make(OP_WRITE, 0x0002, {0x600D0001});
            Transaction t = host->transact(early);
            t.entries[0].max_retransmits = 0;
            Reply r = co_await t;
            mon->on_release = nullptr;
            rx->on_frame_start = nullptr;
            rx->hold = false;
            note("first-cycle eth_rx: first preamble nibble at RXC edge %ld after eth_rx_rst fell", first_nibble_edge);
            results.check(first_nibble_edge == 1, "eth_rx: the command's first nibble met RXC edge %ld after the "
                          "reset, not the first", first_nibble_edge);
            results.check(r.got && r.status == ST_OK && r.retransmits == 0,
                          "eth_rx: command starting in the first cycle after the reset: reply %d after %d "
                          "retransmissions, status %d", r.got, r.retransmits, r.status);
            Reply back = co_await host->read(0x0002);
            results.check(back.got && !back.data.empty() && back.data[0] == 0x600D0001,
                          "eth_rx: scratch after the first-cycle command reads %08x, expected 600d0001",
                          back.data.empty() ? 0 : back.data[0]);
        } else if (d == "dsp") {
            Reply refused = co_await host->read(0x0140);
            results.check(refused.got && refused.status == ST_IN_RESET,
                          "DSP register read during the DSP reset: status %d, expected %d", refused.status,
                          ST_IN_RESET);
        } else if (d == "eth_rx") {
            // The datagram must not be taken; its sequence number is used
            // again below by a read, which would get the stored reply of
            // this write if the write had run.
            Command lost = host->make(OP_WRITE, 0x0002, {0xBAD0BAD0});
            Reply none = co_await host->transact(lost, false);
            results.check(!none.got, "a command was answered while the receive side was in reset");
            host->sequence = lost.sequence;
        }

        Time hold_end = reset_window_start + (Time)(opt.reset_hold_us * US);
        if (hold_end > results.now) co_await Delay{wheel, hold_end - results.now};

        // Release. Where replies run normally, an access follows right
        // behind the release in the command FIFO. The transmit side refuses
        // the release's reply while it still is in reset, and a stop-and-wait
        // host sends the release again before it sends anything else.
        Command clear = host->make(OP_WRITE, 0x0004, {0});
        Reply cleared;
        if (d == "eth_tx") {
            Transaction release = host->transact(clear);
            release.entries[0].quiet_retry = true;
            cleared = co_await release;
        }
        Command access;
        uint32_t shift_word = 0;
        for (const auto& w : ex.config)
            if (w.first == 0x0140) shift_word = w.second;
        if (d == "dsp") access = host->make(OP_WRITE, 0x0140, {shift_word});
        else if (d == "eth_rx") access = host->make(OP_READ, 0x0002, {});
        else access = host->make(OP_READ, 0x0010, {});
        Transaction after = d == "eth_tx" ? host->transact(access) : host->pair(clear, access);
        after.entries[0].quiet_retry = d == "eth_rx";
        co_await after;
        if (d != "eth_tx") cleared = after.entries[0].reply;
        Reply first = after.entries.back().reply;
        results.check(cleared.got && cleared.status == ST_OK, "soft reset release: reply %d status %d", cleared.got,
                      cleared.status);
        results.check(first.got, "no reply to the access right after the %s reset", d.c_str());
        if (first.got) {
            if (d == "dsp") {
                results.check(first.status == ST_OK || first.status == ST_IN_RESET,
                              "DSP write right after the reset: status %d", first.status);
                if (first.status == ST_IN_RESET) {
                    note("the DSP write right after the release was refused as in reset, sent again");
                    Reply retry = co_await host->transact(host->make(OP_WRITE, 0x0140, access.data));
                    results.check(retry.got && retry.status == ST_OK, "DSP write after the reset: status %d",
                                  retry.status);
                }
                Reply back = co_await host->read(0x0140);
                results.check(back.got && back.status == ST_OK && !back.data.empty() && back.data[0] == access.data[0],
                              "DSP register after the reset reads %08x, expected %08x",
                              back.data.empty() ? 0 : back.data[0], access.data[0]);
            } else if (d == "eth_rx") {
                results.check(first.status == ST_OK && !first.data.empty() && first.data[0] != 0xBAD0BAD0,
                              "the command sent during the receive reset was executed");
            } else {
                results.check(first.status == ST_OK, "register access after the %s reset: status %d", d.c_str(),
                              first.status);
            }
        }
        co_await Delay{wheel, 5 * US};
        reset_window_end = watched && mon->reset_end > reset_window_start ? mon->reset_end : results.now;
        if (watched && mon->first_transfer_cycle >= 0)
            note("%s: first transfer %ld cycles after the reset ended", d.c_str(), mon->first_transfer_cycle);
        if (opt.first_cycle && (d == "link_l" || d == "link_r"))
            results.check(first_cycle_frames == 2, "%s: the first link clock edge after the reset met frame words on "
                          "%d of 2 pairs", d.c_str(), std::max(first_cycle_frames, 0));

        // A DSP reset clears the DSP registers, so the host loads them
        // again. The tables are block RAM and keep their contents.
        if (d == "dsp") {
            co_await write_config(true);
            reset_window_end = results.now;
        }
    }
    if (watched) note("%s: %ld rising edges in reset, %ld transfers accepted in reset", d.c_str(),
                      mon->edges_in_reset, mon->violations);
    classify_reset_window();
}

// --------------------------------------------------------------------------
// Command protocol: replay, stale duplicate, restarted host
// --------------------------------------------------------------------------

Task Bench::protocol_case() {
    auto counter = [](const Reply& r) { return r.data.empty() ? 0u : r.data[0]; };
    Reply base_replays = co_await host->read(0x0215);
    Reply base_stale = co_await host->read(0x0216);

    // Session 1
    host->session = 0x1111;
    host->sequence = 0;
    Reply a = co_await host->write(0x0002, 0x0000A001);
    results.check(a.got && a.status == ST_OK, "session 1 write: status %d", a.status);

    // Repeated command: stored reply, not executed again. The uptime
    // counter moves between the two, so a second execution would show.
    Command uptime = host->make(OP_READ, 0x0012, {});
    Reply first = co_await host->transact(uptime);
    co_await Delay{wheel, 2100 * US};
    Reply repeat = co_await host->transact(uptime);
    results.check(first.got && repeat.got && repeat.payload == first.payload,
                  "repeated command: reply %s the stored one (uptime %u then %u)",
                  repeat.payload == first.payload ? "equals" : "differs from", counter(first), counter(repeat));
    Reply fresh = co_await host->read(0x0012);
    results.check(fresh.got && counter(fresh) > counter(first), "uptime did not advance (%u then %u)",
                  counter(first), counter(fresh));

    // Stale duplicate: a retransmitted command arriving after the next one
    Command b = host->make(OP_WRITE, 0x0002, {0x0000B002});
    Reply rb = co_await host->transact(b);
    Reply rc = co_await host->write(0x0002, 0x0000C003);
    results.check(rb.status == ST_OK && rc.status == ST_OK, "session 1 writes: status %d %d", rb.status, rc.status);
    Reply stale = co_await host->transact(b, false);
    results.check(!stale.got, "a stale duplicate command was answered");
    Reply value = co_await host->read(0x0002);
    results.check(value.got && counter(value) == 0x0000C003,
                  "scratch after the stale duplicate reads %08x, expected 0000c003 (duplicate executed)",
                  counter(value));
    uint16_t last_sequence = (uint16_t)(host->sequence - 1);

    // Restarted host: new session, and its first sequence number equals the
    // last one of the old session, so only the session tells them apart
    host->session = 0x2222;
    host->sequence = last_sequence;
    Reply d = co_await host->write(0x0002, 0x0000D004);
    results.check(d.got && d.status == ST_OK, "new session write: status %d", d.status);
    Reply e = co_await host->read(0x0002);
    results.check(e.got && counter(e) == 0x0000D004, "scratch after the new session's write reads %08x",
                  counter(e));

    // A second restart from sequence 0
    host->session = 0x3333;
    host->sequence = 0;
    Reply f = co_await host->read(0x0002);
    results.check(f.got && counter(f) == 0x0000D004, "restart from sequence 0: scratch reads %08x", counter(f));

    Reply replays = co_await host->read(0x0215);
    Reply stales = co_await host->read(0x0216);
    results.check(replays.got && counter(replays) == counter(base_replays) + 1,
                  "replay counter moved by %d, expected 1", (int)(counter(replays) - counter(base_replays)));
    results.check(stales.got && counter(stales) == counter(base_stale) + 1,
                  "stale counter moved by %d, expected 1", (int)(counter(stales) - counter(base_stale)));
}

// --------------------------------------------------------------------------
// Flash port: refused protected writes, program, read-back and CRC
// --------------------------------------------------------------------------

Task Bench::flash_case() {
    auto wait_idle = [this]() -> Task {
        for (int i = 0; i < 400; i++) {
            Reply s = co_await host->read(0x0303);
            if (s.got && !s.data.empty() && !(s.data[0] & 1)) co_return;
            co_await Delay{wheel, 20 * US};
        }
        results.fail("flash port still busy after 400 polls");
    };

    if (!flash_sck.ok()) results.fail("flash clock net not found, the flash model sees no clock");

    // Identity and protection, and the layout registers
    Reply id_op = co_await host->write(0x0300, 6);
    co_await wait_idle();
    Reply id = co_await host->read(0x0305);
    Reply protect = co_await host->read(0x0309);
    results.check(id_op.status == ST_OK && id.got && !id.data.empty() && id.data[0] == 0xEF7018,
                  "flash identity reads %06x, expected ef7018", id.data.empty() ? 0 : id.data[0]);
    results.check(protect.got && !protect.data.empty() && protect.data[0] == flash->protect_word(),
                  "FLASH_PROTECT reads %06x, the part holds %06x", protect.data.empty() ? 0 : protect.data[0],
                  flash->protect_word());
    static const uint32_t layout[4][2] = {{0x0306, 0xC00000}, {0x0307, 0xFF0000}, {0x0308, 0xFF0000},
                                          {0x0313, 0x400000}};
    for (const auto& r : layout) {
        Reply v = co_await host->read(r[0]);
        results.check(v.got && v.status == ST_OK && !v.data.empty() && v.data[0] == r[1],
                      "register %04x reads %06x, expected %06x", r[0], v.data.empty() ? 0 : v.data[0], r[1]);
    }

    // Page data
    std::vector<uint32_t> page(64);
    Bytes page_bytes;
    uint32_t x = 0x12345678;
    for (uint32_t& word : page) {
        x = x * 1664525u + 1013904223u;
        word = x;
        for (int s = 24; s >= 0; s -= 8) page_bytes.push_back((uint8_t)(word >> s));
    }
    Reply fill = co_await host->burst_write(0x0380, page);
    results.check(fill.status == ST_OK, "page buffer write: status %d", fill.status);

    // The protected quarter is refused by the port before the flash
    long protected_before = flash->protected_writes;
    for (uint32_t target : {0xC00000u, 0xFEFF00u, 0xFF0000u}) {
        co_await host->write(0x0301, target);
        co_await host->write(0x0302, 256);
        Reply program = co_await host->write(0x0300, 2);
        results.check(program.got && program.status == ST_PROTECTED,
                      "page program at %06x: status %d, expected %d (protected)", target, program.status, ST_PROTECTED);
        Reply erase = co_await host->write(0x0300, 3);
        results.check(erase.got && erase.status == ST_PROTECTED,
                      "sector erase at %06x: status %d, expected %d (protected)", target, erase.status, ST_PROTECTED);
    }
    co_await wait_idle();
    results.check(flash->protected_writes == protected_before, "a write reached the protected flash region");

    // Erase, program and read back the first page of the working image
    const uint32_t base = 0x010000;
    co_await host->write(0x0301, base);
    Reply erase = co_await host->write(0x0300, 3);
    results.check(erase.status == ST_OK, "sector erase at %06x: status %d", base, erase.status);
    co_await wait_idle();
    co_await host->write(0x0302, 256);
    Reply program = co_await host->write(0x0300, 2);
    results.check(program.status == ST_OK, "page program at %06x: status %d", base, program.status);
    co_await wait_idle();
    results.check(memcmp(&flash->memory[base], page_bytes.data(), 256) == 0, "flash page differs from the data sent");

    co_await host->burst_write(0x0380, std::vector<uint32_t>(64, 0));
    Reply read = co_await host->write(0x0300, 1);
    results.check(read.status == ST_OK, "page read: status %d", read.status);
    co_await wait_idle();
    Reply back = co_await host->burst_read(0x0380, 64);
    results.check(back.got && back.data == page, "page read back differs from the page written");

    // Read-back CRC over the page and the erased bytes after it
    const uint32_t length = 4096;
    co_await host->write(0x0302, length);
    Reply crc_op = co_await host->write(0x0300, 5);
    results.check(crc_op.status == ST_OK, "CRC operation: status %d", crc_op.status);
    co_await wait_idle();
    Reply crc = co_await host->read(0x0304);
    uint32_t want = crc32_ieee(&flash->memory[base], length);
    results.check(crc.got && !crc.data.empty() && crc.data[0] == want, "read-back CRC %08x, expected %08x",
                  crc.data.empty() ? 0 : crc.data[0], want);
    note("flash: %ld programs, %ld erases, %ld bytes read", flash->programs, flash->erases, flash->reads);
}

// --------------------------------------------------------------------------
// PHY management: reset pulse, MDIO frames against the PHY model
// --------------------------------------------------------------------------

Task Bench::mdio_case() {
    const uint32_t PHY_RESET = 0x0040, COMMAND = 0x0041, RESULT = 0x0042;
    auto command = [](uint32_t op, uint32_t phy_address, uint32_t reg, uint32_t data) {
        return op << 28 | phy_address << 21 | reg << 16 | data;
    };
    auto value = [](const Reply& r) { return r.data.empty() ? 0u : r.data[0]; };

    // One frame: start it, poll until it ends, and give MDIO_RESULT
    auto frame = [&](uint32_t word, uint32_t& result) -> Task {
        Reply start = co_await host->write(COMMAND, word);
        results.check(start.got && start.status == ST_OK, "MDIO_COMMAND %08x: status %d", word, start.status);
        Time begun = results.now;
        for (int i = 0; i < 100; i++) {
            Reply r = co_await host->read(RESULT);
            result = value(r);
            if (r.got && r.status == ST_OK && !(result >> 16 & 1)) co_return;
            co_await Delay{wheel, 10 * US};
        }
        results.fail("MDIO frame %08x still in progress %.0f us after it started", word, (results.now - begun) / 1e6);
    };

    // Reset pulse after the hard reset, and the command register's reset value
    Reply hold = co_await host->read(PHY_RESET);
    results.check(hold.got && hold.status == ST_OK && value(hold) == 2, "PHY_RESET reads %08x during the reset pulse, "
                  "expected 00000002", value(hold));
    Reply idle = co_await host->read(COMMAND);
    results.check(idle.got && value(idle) == 0x10000000, "MDIO_COMMAND reads %08x after reset, expected 10000000",
                  value(idle));

    // Refused commands
    Reply none = co_await host->write(COMMAND, command(0, 1, 2, 0));
    Reply both = co_await host->write(COMMAND, command(3, 1, 2, 0));
    Reply result_write = co_await host->write(RESULT, 0);
    Reply hole = co_await host->read(RESULT + 1);
    results.check(none.status == ST_MALFORMED && both.status == ST_MALFORMED,
                  "MDIO operations 0 and 3: status %d and %d, expected %d", none.status, both.status, ST_MALFORMED);
    results.check(result_write.status == ST_ADDRESS && hole.status == ST_ADDRESS,
                  "write to MDIO_RESULT and read of 0x0043: status %d and %d, expected %d", result_write.status,
                  hole.status, ST_ADDRESS);

    // A read while the PHY is held in reset finds the line pulled up, and a
    // second command during the frame is refused
    uint32_t result = 0;
    Reply start = co_await host->write(COMMAND, command(2, 1, 2, 0));
    Reply busy = co_await host->write(COMMAND, command(1, 1, 4, 0x5555));
    Reply view = co_await host->read(COMMAND);
    results.check(start.status == ST_OK && busy.status == ST_PROTECTED, "MDIO command during a frame: status %d, "
                  "expected %d", busy.status, ST_PROTECTED);
    results.check(value(view) == command(2, 1, 2, 0), "MDIO_COMMAND reads %08x during the read frame, expected %08x",
                  value(view), command(2, 1, 2, 0));
    for (int i = 0; i < 100 && !stop; i++) {
        Reply r = co_await host->read(RESULT);
        result = value(r);
        if (!(result >> 16 & 1)) break;
        co_await Delay{wheel, 10 * US};
    }
    results.check(result == 0xFFFF && phy->reads + phy->writes + phy->ignored == 0, "MDIO read during the PHY reset "
                  "gives %05x, expected ffff, and the PHY must not answer", result);

    // End of the 10 ms pulse
    for (int i = 0; i < 60 && !stop; i++) {
        Reply r = co_await host->read(PHY_RESET);
        if (r.got && value(r) == 0) break;
        co_await Delay{wheel, 250 * US};
    }
    double pulse_ms = phy->reset_rise == NEVER ? 0 : (phy->reset_rise - phy->reset_fall) / 1e9;
    note("mdio: phy_rst_n low from %.3f to %.3f ms", phy->reset_fall / 1e9, phy->reset_rise / 1e9);
    results.check(phy->reset_rise != NEVER && pulse_ms >= 10.0 && pulse_ms <= 10.1,
                  "PHY reset pulse of %.3f ms from the start, expected 10 ms after the hard reset", pulse_ms);

    // Write a PHY register, read it back and read an identifier
    const uint16_t advertised = 0x0DE1;
    co_await frame(command(1, phy->address, 4, advertised), result);
    results.check(phy->writes == 1 && phy->regs[4] == advertised, "MDIO write: PHY register 4 holds %04x after %ld "
                  "writes, expected %04x", phy->regs[4], phy->writes, advertised);
    results.check(phy->last_frame_bits == 64, "MDIO write frame of %ld MDC periods, expected 64",
                  phy->last_frame_bits);
    co_await frame(command(2, phy->address, 4, 0), result);
    results.check(phy->reads == 1 && (result & 0xFFFF) == advertised, "MDIO read of PHY register 4 gives %04x, "
                  "expected %04x", result & 0xFFFF, advertised);
    co_await frame(command(2, phy->address, 3, 0), result);
    results.check(phy->reads == 2 && (result & 0xFFFF) == phy->regs[3], "MDIO read of PHY register 3 gives %04x, "
                  "expected %04x", result & 0xFFFF, phy->regs[3]);
    Reply read_view = co_await host->read(COMMAND);
    results.check(value(read_view) == command(2, phy->address, 3, 0), "MDIO_COMMAND reads %08x after the read, "
                  "expected %08x", value(read_view), command(2, phy->address, 3, 0));

    // Another PHY address gets no answer
    co_await frame(command(2, 7, 3, 0), result);
    results.check(phy->ignored == 1 && result == 0xFFFF, "MDIO read of PHY address 7 gives %05x, expected ffff",
                  result);

    // Host hold of the PHY reset
    Reply set = co_await host->write(PHY_RESET, 1);
    co_await Delay{wheel, 1 * US};
    bool held = !(top->phy_rst_n & 1);
    Reply clear = co_await host->write(PHY_RESET, 0);
    co_await Delay{wheel, 1 * US};
    results.check(set.status == ST_OK && clear.status == ST_OK && held && (top->phy_rst_n & 1),
                  "PHY_RESET bit 0 does not hold phy_rst_n");
    results.check(phy->regs[4] == MdioPhy::RESET_VALUES[4], "the PHY kept register 4 through its reset");

    note("mdio: %ld reads, %ld writes, %ld frames to another address, MDC period %.1f to %.1f ns", phy->reads,
         phy->writes, phy->ignored, phy->period_min / 1e3, phy->period_max / 1e3);
    results.check(phy->period_min >= 400 * NS, "MDC period of %.1f ns under 400 ns", phy->period_min / 1e3);
    results.check(phy->errors == 0, "%ld malformed MDIO frames, the last: %s", phy->errors, phy->last_error.c_str());
    results.check(phy->contention == 0, "MDIO driven by the unit and the PHY at once %ld times", phy->contention);
}

// --------------------------------------------------------------------------
// ARP and command replies at a sweep end
// --------------------------------------------------------------------------

// Each requester of a burst has a MAC and IP address of its own
void Bench::send_arp_requests(int burst, int count) {
    for (int k = 0; k < count; k++) {
        ArpWait w;
        const uint8_t mac[6] = {0x02, 0x00, 0x00, 0x5A, (uint8_t)burst, (uint8_t)(k + 1)};
        const uint8_t ip[4] = {10, 0x5A, (uint8_t)burst, (uint8_t)(k + 1)};
        memcpy(w.mac, mac, 6);
        memcpy(w.ip, ip, 4);
        w.sent = results.now;
        w.burst = burst;
        arp_waits.push_back(w);
        rx->send(arp_request(w.mac, w.ip, addr.unit_ip));
    }
}

// The host is stop-and-wait, so a script waits for any command in flight
Task Bench::host_idle(bool& idle) {
    for (Time end = results.now + host->reply_timeout; !host->active.empty() && results.now < end;)
        co_await Delay{wheel, 1 * US};
    idle = host->active.empty();
}

// The DSP block is read because its holes read as zero, so every word of
// the burst is served and the reply is the longest command reply
Task Bench::sequencer_read(std::string what, Reply& reply) {
    uint32_t skew = 12000;
    for (const auto& w : ex.config)
        if (w.first == 0x0100) skew = w.second & 0xFFFFFF;
    reply = co_await host->burst_read(0x0100, 64);
    bool read = reply.got && reply.status == ST_OK && reply.data.size() == 64;
    results.check(read, "%s: 64-word read of 0x0100, reply %d, status %d, %zu words", what.c_str(), reply.got,
                  reply.status, reply.data.size());
    if (read)
        results.check((reply.data[0] & 0xFFFFFF) == skew, "%s: SKEW reads %u in the burst, expected %u", what.c_str(),
                      reply.data[0] & 0xFFFFFF, skew);
}

// Four requesters ask for the unit's address back to back, and a 64-word
// read of the scan sequencer block follows
Task Bench::end_replies(Time end, double offset_us, int sweep, int radial, int burst) {
    Time when = end + (Time)(offset_us * US);
    if (when > results.now) co_await Delay{wheel, when - results.now};
    send_arp_requests(burst, 4);

    bool idle = false;
    co_await host_idle(idle);
    if (!idle) {
        results.fail("reply burst %d: a host command was still in flight %.0f us after the ARP requests", burst,
                     host->reply_timeout / 1e6);
        co_return;
    }
    Time sent = results.now;
    Reply r;
    co_await sequencer_read("reply burst " + std::to_string(burst), r);
    end_reads++;
    note("reply burst %d: ARP requests queued %.1f us after the last frame of sweep %d radial %d, read sent %.1f us "
         "later, its reply after %.1f us", burst, (when - end) / 1e6, sweep, radial, (sent - when) / 1e6,
         r.got ? (r.at - sent) / 1e6 : -1.0);
}

// Six new requesters at the end of the last frame of every radial, as many
// requests as the unit holds
Task Bench::busy_host_arp(std::vector<Time> ends) {
    for (Time end : ends) {
        if (stop) co_return;
        if (end > results.now) co_await Delay{wheel, end - results.now};
        send_arp_requests((int)arp_bursts++, 6);
    }
}

// Reads back to back, each sent as soon as the reply to the one before has
// arrived, until every flag map of the traffic is due
Task Bench::busy_host_reads() {
    while (!stop && results.now < traffic_end + 1100 * US) {
        bool idle = false;
        co_await host_idle(idle);
        if (!idle) {
            results.fail("busy host: a host command was still in flight after %.0f us", host->reply_timeout / 1e6);
            co_return;
        }
        Reply r;
        co_await sequencer_read("busy host read " + std::to_string(busy_reads), r);
        busy_reads++;
    }
}

// Host commands while the links carry frames. A tick is skipped while
// another script has a command in flight, because the host is stop-and-wait.
Task Bench::command_traffic() {
    const Time period = (Time)(opt.command_every_us * US);
    const uint32_t mdio_read = 2u << 28 | 1u << 21 | 2u << 16;
    auto value = [](const Reply& r) { return r.data.empty() ? 0u : r.data[0]; };
    uint32_t scratch = 0x5C000000;
    bool mdio_started = false, phy_awake = false;
    long mdio_reads = 0, host_commands = 0, host_skipped = 0;
    if (opt.command_phase_us > 0) co_await Delay{wheel, (Time)(opt.command_phase_us * US)};

    for (int step = 0; !stop && results.now < traffic_end; step++) {
        co_await Delay{wheel, period};
        if (!host->active.empty()) {
            host_skipped++;
            continue;
        }
        host_commands++;
        if (step % 6 == 0) {
            Reply r = co_await host->read(0x0000);
            results.check(r.got && r.status == ST_OK && value(r) == 0x434D4455, "ID during traffic: reply %d, status "
                          "%d, value %08x", r.got, r.status, value(r));
        } else if (step % 6 == 1) {
            phy_awake = top->phy_rst_n & 1;
            Reply r = co_await host->write(0x0041, mdio_read);
            mdio_started = r.got && r.status == ST_OK;
            results.check(mdio_started, "MDIO read of PHY register 2 during traffic: reply %d, status %d", r.got,
                          r.status);
        } else if (step % 6 == 2) {
            Reply r = co_await host->read(0x0042);
            uint32_t want = phy_awake ? phy->regs[2] : 0xFFFF;
            if (mdio_started)
                results.check(r.got && r.status == ST_OK && value(r) == want, "MDIO_RESULT during traffic: reply %d, "
                              "status %d, value %05x, expected %05x", r.got, r.status, value(r), want);
            mdio_reads += mdio_started;
            mdio_started = false;
        } else if (step % 6 == 3) {
            Reply r = co_await host->read(0x0303);
            results.check(r.got && r.status == ST_OK && !(value(r) & 4), "FLASH_STATE during traffic: reply %d, "
                          "status %d, value %08x", r.got, r.status, value(r));
        } else if (step % 6 == 4) {
            Reply r = co_await host->write(0x0002, ++scratch);
            results.check(r.got && r.status == ST_OK, "SCRATCH write during traffic: reply %d, status %d", r.got,
                          r.status);
        } else {
            Reply r = co_await host->burst_read(0x0000, 4);
            results.check(r.got && r.status == ST_OK && r.data.size() == 4 && r.data[2] == scratch,
                          "burst read of 0x0000 during traffic: reply %d, status %d, SCRATCH %08x, expected %08x",
                          r.got, r.status, r.data.size() == 4 ? r.data[2] : 0, scratch);
        }
    }
    note("host commands during traffic: %ld sent, %ld ticks skipped behind another command, %ld MDIO reads",
         host_commands, host_skipped, mdio_reads);
    results.check(host_commands > 0, "--command-every: no command was sent during the traffic");
}

// --------------------------------------------------------------------------
// State after configuration
// --------------------------------------------------------------------------

// With --random-init, a register or RAM word that has no configuration
// value in the RTL starts at a random value and shows here. Nothing is
// written before the reads, and the links carry IDLE words or, with
// --no-link-clocks, no forwarded clock at all.
Task Bench::start_state_case() {
    auto value = [](const Reply& r) { return r.data.empty() ? 0u : r.data[0]; };
    auto locked = [&](const Reply& r) { return (value(r) >> 4) & 0xF; };

    // Beam lock
    Reply status = co_await host->read(0x0010);
    for (int tries = 0; !opt.no_link_clocks && locked(status) != 0xF && tries < 40; tries++) {
        co_await Delay{wheel, 25 * US};
        status = co_await host->read(0x0010);
    }
    if (opt.no_link_clocks)
        results.check(status.got && locked(status) == 0, "no forwarded clock on either side: STATUS %08x, beams "
                      "locked %x, expected none", value(status), locked(status));
    else
        results.check(status.got && locked(status) == 0xF, "IDLE words on every link: STATUS %08x, beams locked %x, "
                      "expected all four within 1 ms", value(status), locked(status));
    note("after start-up: STATUS %08x", value(status));

    // Beam counters and lane faults
    Reply counters = co_await host->burst_read(0x0020, 16);
    bool read = counters.got && counters.status == ST_OK && counters.data.size() == 16;
    results.check(read, "beam counters: burst read status %d, %zu words", counters.status, counters.data.size());
    for (int b = 0; read && b < 4; b++) {
        const uint32_t* c = &counters.data[4 * b];
        results.check(c[0] == 0 && (c[1] & 0xFFFF) == 0 && (c[2] & 0xFFFF) == 0 && (c[3] & 0xFFFF) == 0,
                      "beam %d before any frame: FRAMES %u, CRC %u, LOCK %u, CUT %u, expected 0", b, c[0],
                      c[1] & 0xFFFF, c[2] & 0xFFFF, c[3] & 0xFFFF);
    }
    Reply faults = co_await host->burst_read(0x0034, 4);
    Reply lanes = co_await host->read(0x0103);
    read = faults.got && faults.status == ST_OK && faults.data.size() == 4;
    results.check(read && lanes.got && lanes.status == ST_OK, "ACC_FAULTS and sequencer STATUS: status %d and %d",
                  faults.status, lanes.status);
    uint32_t lane_flags = (value(lanes) >> 16) & 0xF;
    for (int b = 0; read && b < 4; b++)
        results.check((faults.data[b] & 0xFFFF) == 0, "beam %d: ACC_FAULTS %u after start-up with lane fault flags "
                      "%x, expected 0", b, faults.data[b] & 0xFFFF, lane_flags);
    results.check(lane_flags == 0, "sequencer STATUS %08x: lane fault flags %x after start-up, expected 0",
                  value(lanes), lane_flags);

    // Tables and weights
    struct Space {
        const char* name;
        uint32_t first, words;
    };
    for (const Space& space : {Space{"range correction", 0x2000, 0x400}, Space{"membership tables", 0x3000, 0x1000},
                               Space{"FZ_WEIGHT", 0x01D0, 0x20}}) {
        long nonzero = 0, unread = 0;
        std::string examples;
        for (uint32_t at = space.first; at < space.first + space.words; at += 64) {
            int words = (int)std::min<uint32_t>(64, space.first + space.words - at);
            Reply r = co_await host->burst_read(at, words);
            if (!r.got || r.status != ST_OK || (int)r.data.size() != words) {
                unread += words;
                continue;
            }
            for (int i = 0; i < words; i++) {
                if (r.data[i] == 0 || nonzero++ >= 4) continue;
                char word[32];
                snprintf(word, sizeof word, "%s%04x: %x", examples.empty() ? "" : ", ", at + i, r.data[i]);
                examples += word;
            }
        }
        results.check(unread == 0, "%s: %ld words not read", space.name, unread);
        results.check(nonzero == 0, "%s after configuration: %ld of %u words nonzero, expected 0 (%s)", space.name,
                      nonzero, space.words, examples.c_str());
    }

    // A lock taken from the start value would still show after the reads
    if (opt.no_link_clocks) {
        status = co_await host->read(0x0010);
        results.check(status.got && locked(status) == 0, "no forwarded clock on either side, after the table reads: "
                      "STATUS %08x, beams locked %x, expected none", value(status), locked(status));
    }
}

// --------------------------------------------------------------------------
// Bank switch on a first flag word
// --------------------------------------------------------------------------

void Bench::watch_bank() {
    uint64_t clock = dsp_clk_probe.get() & 1;
    if (clock && !fz_last_clock) {
        fz_cycle++;
        if (fz_last_first & 1) {
            int beam = (int)(fz_last_beam & 3);
            first_words.push_back({fz_cycle, beam, results.now, (int)(fz_last_bank & 1),
                                   (int)((fz_active.get() >> beam) & 1)});
        }
        if ((fz_last_we & 1) && (fz_last_addr & 0xFFFF) == 0x01C2)
            bank_writes.push_back({fz_cycle, results.now, (int)(fz_last_bank & 1), (int)(fz_bank.get() & 1)});
    }
    fz_last_clock = clock;
    fz_last_first = fz_first.get();
    fz_last_beam = fz_beam.get();
    fz_last_bank = fz_bank.get();
    fz_last_we = fz_we.get();
    fz_last_addr = fz_addr.get();
}

// Bank 1 holds bank 0's tables and weights, so the packets do not depend
// on the bank and are compared with the model as usual. Each FZ_BANK write
// is aimed at the predicted first word of one beam's next flag stream: the
// command latency is measured with writes of the bank in use, each beam's
// streams are a radial period apart, and the aim is corrected by the cycle
// by which the previous write missed.
Task Bench::bank_case() {
    const uint32_t FZ_BANK = 0x01C2;
    const double dsp_ps = 1e6 / 120.0;

    std::vector<std::pair<uint16_t, uint32_t>> copy;
    for (const auto& w : ex.config) {
        if (w.first >= 0x3000 && w.first < 0x3800) copy.push_back({(uint16_t)(w.first + 0x800), w.second});
        if (w.first >= 0x01D0 && w.first < 0x01E0) copy.push_back({(uint16_t)(w.first + 0x10), w.second});
        if (w.first == 0x01C3) copy.push_back({0x01C6, w.second});
    }
    for (size_t i = 0; i < copy.size() && !stop;) {
        size_t j = i + 1;
        while (j < copy.size() && j - i < 64 && copy[j].first == copy[j - 1].first + 1) j++;
        std::vector<uint32_t> values;
        for (size_t k = i; k < j; k++) values.push_back(copy[k].second);
        Reply r = co_await host->burst_write(copy[i].first, values);
        results.check(r.got && r.status == ST_OK, "bank 1 copy at %04x: status %d", copy[i].first, r.status);
        i = j;
    }
    note("bank 1 loaded with bank 0's %zu table and weight words", copy.size());

    // Command latency, send to write at the fuzzy decision
    Time latency = 0;
    for (int i = 0; i < 3; i++) {
        size_t seen = bank_writes.size();
        Time sent = results.now;
        co_await host->write(FZ_BANK, 0);
        if (bank_writes.size() > seen) latency = std::max(latency, bank_writes[seen].at - sent);
        co_await Delay{wheel, 50 * US};
    }
    results.check(latency > 0, "FZ_BANK write not seen at the fuzzy decision");
    note("FZ_BANK write reaches the fuzzy decision %.3f us after it is sent", latency / 1e6);

    int bank = 0, landed = 0, attempts = 0;
    std::map<int, double> correction;
    while (latency > 0 && !stop && results.now < traffic_end && landed < 3 && attempts < 40) {
        // Earliest predictable first word far enough ahead. Beam 0 opens each
        // radial's group of streams a radial period after its last one, and
        // the other beams follow it by their usual offsets.
        std::vector<std::vector<const FirstWord*>> groups;
        for (const FirstWord& f : first_words) {
            if (f.beam == 0 || groups.empty()) groups.emplace_back();
            groups.back().push_back(&f);
        }
        auto median = [](std::vector<long> v) -> long {
            if (v.empty()) return -1;
            std::sort(v.begin(), v.end());
            return v[v.size() / 2];
        };
        std::map<int, long> offset;
        std::vector<long> periods;
        for (size_t g = 0; g < groups.size(); g++) {
            if (groups[g][0]->beam != 0) continue;
            if (g > 0 && groups[g - 1][0]->beam == 0 && groups[g].size() == 4)
                periods.push_back(groups[g][0]->cycle - groups[g - 1][0]->cycle);
        }
        for (int b = 1; b < 4; b++) {
            std::vector<long> v;
            for (const auto& group : groups)
                for (const FirstWord* f : group)
                    if (f->beam == b && group[0]->beam == 0 && group.size() == 4) v.push_back(f->cycle - group[0]->cycle);
            offset[b] = median(v);
        }
        long period = median(periods);
        int target = -1;
        Time aim = NEVER;
        long aim_cycle = 0;
        if (period > 0 && !groups.empty() && groups.back()[0]->beam == 0) {
            const auto& group = groups.back();
            std::set<int> done;
            for (const FirstWord* f : group) done.insert(f->beam);
            std::vector<std::pair<int, long>> candidates;
            for (int b = 1; b < 4; b++)
                if (!done.count(b) && offset[b] > 0) candidates.push_back({b, group[0]->cycle + offset[b]});
            candidates.push_back({0, group[0]->cycle + period});
            for (const auto& c : candidates) {
                Time at = group[0]->at + (Time)((c.second - group[0]->cycle) * dsp_ps);
                if (at < results.now + latency + 2 * US || at >= aim) continue;
                aim = at;
                aim_cycle = c.second;
                target = c.first;
            }
        }
        if (target < 0) {
            co_await Delay{wheel, 2 * US};
            continue;
        }
        Time send = (Time)((double)aim - (double)latency + correction[target]);
        if (send > results.now) co_await Delay{wheel, send - results.now};

        attempts++;
        bank ^= 1;
        size_t seen = bank_writes.size();
        Time sent = results.now;
        Reply r = co_await host->write(FZ_BANK, (uint32_t)bank);
        results.check(r.got && r.status == ST_OK, "FZ_BANK write: status %d", r.status);
        while (!stop && results.now < aim + 1 * US) co_await Delay{wheel, 1 * US};
        if (bank_writes.size() <= seen) {
            results.fail("FZ_BANK write %d not seen at the fuzzy decision", attempts);
            continue;
        }
        const BankWrite& w = bank_writes[seen];
        const FirstWord* hit = nullptr;
        for (const FirstWord& f : first_words)
            if (f.beam == target && (!hit || std::llabs(f.cycle - w.cycle) < std::llabs(hit->cycle - w.cycle)))
                hit = &f;
        long miss = hit ? w.cycle - hit->cycle : 1 << 20;
        note("FZ_BANK write %d to bank %d at cycle %ld, aimed at cycle %ld, beam %d first word at cycle %ld (%+ld), "
             "latency %.4f us", attempts, bank, w.cycle, aim_cycle, target, hit ? hit->cycle : -1, miss,
             (w.at - sent) / 1e6);
        if (miss == 0) landed++;
        long aim_miss = w.cycle - aim_cycle;
        if (std::labs(aim_miss) < 200) correction[target] -= aim_miss * dsp_ps;
    }

    // Back to bank 0 before the last streams, whose bank and set the model's
    // final FZ_STATUS read expects on the upgrade image
    Reply back = co_await host->write(FZ_BANK, 0);
    results.check(back.got && back.status == ST_OK, "FZ_BANK write of bank 0: status %d", back.status);

    // Every stream takes the bank as it stood in its first word's cycle, so
    // a write in that very cycle applies from the beam's next stream
    while (!stop && results.now < traffic_end + 1100 * US) co_await Delay{wheel, 50 * US};
    long wrong = 0;
    for (const FirstWord& f : first_words)
        if (f.bank_taken != f.bank_before && wrong++ < 4)
            results.fail("beam %d first word at cycle %ld took bank %d, bank %d stood", f.beam, f.cycle,
                         f.bank_taken, f.bank_before);
    if (!wrong) results.pass();
    int on_first = 0;
    for (const BankWrite& w : bank_writes) {
        if (w.bank_after == w.bank_before) continue;
        for (size_t i = 0; i < first_words.size(); i++) {
            const FirstWord& f = first_words[i];
            if (f.cycle != w.cycle) continue;
            on_first++;
            results.check(f.bank_taken == w.bank_before, "beam %d stream whose first word met the write took bank %d, "
                          "expected the old bank %d", f.beam, f.bank_taken, w.bank_before);
            for (size_t j = i + 1; j < first_words.size(); j++) {
                if (first_words[j].beam != f.beam) continue;
                bool between = false;
                for (const BankWrite& other : bank_writes)
                    between |= other.cycle > w.cycle && other.cycle <= first_words[j].cycle;
                if (!between)
                    results.check(first_words[j].bank_taken == w.bank_after, "beam %d stream after the one whose "
                                  "first word met the write took bank %d, expected %d", f.beam,
                                  first_words[j].bank_taken, w.bank_after);
                break;
            }
        }
    }
    note("bank switch: %d writes, %d on a first flag word, %zu first words", attempts, on_first, first_words.size());
    results.check(on_first > 0, "no FZ_BANK write landed on a first flag word in %d attempts", attempts);

    // FZ_STATUS shows the bank of each beam's last stream
    uint32_t want = 0;
    for (const FirstWord& f : first_words) want = (want & ~(1u << f.beam)) | ((uint32_t)f.bank_taken << f.beam);
    Reply status = co_await host->read(0x01C5);
    uint32_t value = status.data.empty() ? 0 : status.data[0];
    results.check(status.got && (value & 0xF) == want, "FZ_STATUS bits 3:0 read %x, the last streams took %x",
                  value & 0xF, want);
}

// --------------------------------------------------------------------------
// Link counters after the traffic
// --------------------------------------------------------------------------

Task Bench::epilogue() {
    bool clean = opt.reset_domain.empty();
    for (int b = 0; b < 4; b++) clean &= ex.drops[b].empty();
    for (int side = 0; side < 2; side++) clean &= ex.stops[side].empty();
    for (const Json& r : ex.meta["radials"].items) clean &= r["valid"].boolean;
    for (const Json& n : ex.meta["discarded_frames"].items) clean &= n.number == 0;

    for (int b = 0; b < 4; b++) {
        Reply counters = co_await host->burst_read(0x0020 + 4 * b, 4);
        if (!counters.got || counters.status != ST_OK || counters.data.size() != 4) {
            results.fail("beam %d link counters not readable", b);
            continue;
        }
        long sent = (b < 2 ? left : right)->pairs[b & 1].sent;
        for (int k = 0; k < 4; k++) counters.data[k] -= counters_before[b][k];
        note("beam %d during the traffic: %ld frames sent, unit counts %u frames, %u bad CRC, %u lock losses, %u truncated", b, sent,
             counters.data[0], counters.data[1] & 0xFFFF, counters.data[2] & 0xFFFF, counters.data[3] & 0xFFFF);
        if (clean)
            results.check(counters.data[0] == (uint32_t)sent && (counters.data[1] & 0xFFFF) == 0 &&
                          (counters.data[3] & 0xFFFF) == 0,
                          "beam %d: %ld frames sent without a fault, unit counts %u frames, %u bad CRC, %u truncated",
                          b, sent, counters.data[0], counters.data[1] & 0xFFFF, counters.data[3] & 0xFFFF);
    }

    // Sequencer counters: radials sent, lagging frames discarded, timeouts
    Reply radials = co_await host->burst_read(0x0108, 9);
    Reply faults = co_await host->read(0x0111);
    if (radials.got && radials.status == ST_OK && radials.data.size() == 9) {
        for (int b = 0; b < 4; b++)
            note("beam %d sequencer: %u valid and %u invalid radials sent, %u lagging frames discarded", b,
                 radials.data[b] & 0xFFFF, radials.data[b] >> 16, radials.data[4 + b] & 0xFFFF);
        note("sequencer: %u timeouts closed a radial", radials.data[8] & 0xFFFF);
    } else {
        results.fail("sequencer counters not readable");
    }
    results.check(faults.got && faults.status == ST_OK && !faults.data.empty() && (faults.data[0] & 0xFFFFFF) == 0,
                  "sequencer faults %06x: closes lost, table entries dropped or valid closes sent as invalid",
                  faults.data.empty() ? 0 : faults.data[0] & 0xFFFFFF);

    // Packets dropped whole and window engine input words lost
    Reply dropped = co_await host->read(0x0211);
    Reply engine = co_await host->read(0x01C4);
    bool losses_read = dropped.got && dropped.status == ST_OK && !dropped.data.empty() && engine.got &&
                       engine.status == ST_OK && !engine.data.empty();
    uint32_t packets_dropped = losses_read ? dropped.data[0] : 0;
    uint32_t words_lost = losses_read ? engine.data[0] & 0xFFFF : 0;
    if (losses_read)
        note("DROPPED reads %u, TX_STATUS reads %08x (%u input words lost)", packets_dropped, engine.data[0],
             words_lost);
    if (opt.no_loss) {
        results.check(losses_read, "DROPPED or TX_STATUS not readable");
        results.check(packets_dropped == 0, "DROPPED reads %u after the traffic, expected 0", packets_dropped);
        results.check(words_lost == 0, "TX_STATUS bits 15:0 read %u after the traffic, expected 0", words_lost);
    }

    // ARP replies counted by the unit
    if (!arp_waits.empty()) {
        Reply sent = co_await host->read(0x0213);
        Reply dropped_arp = co_await host->read(0x0218);
        bool read = sent.got && sent.status == ST_OK && !sent.data.empty() && dropped_arp.got &&
                    dropped_arp.status == ST_OK && !dropped_arp.data.empty();
        results.check(read && sent.data[0] == arp_waits.size() && dropped_arp.data[0] == 0, "ARP_REPLIES reads %u and "
                      "ARP_DROPPED %u after %zu requests, expected %zu and 0", read ? sent.data[0] : 0,
                      read ? dropped_arp.data[0] : 0, arp_waits.size(), arp_waits.size());
    }

    // Registers whose final value the model predicts (meta.json "final_reads")
    for (const Json& check : ex.meta["final_reads"].items) {
        uint32_t address = (uint32_t)check["address"].integer();
        uint32_t want = (uint32_t)check["value"].integer(), mask = (uint32_t)check["mask"].integer();
        Reply r = co_await host->read(address);
        bool read = r.got && r.status == ST_OK && !r.data.empty();
        uint32_t value = read ? r.data[0] : 0;
        results.check(read && (value & mask) == want, "%s: %04x reads %08x after the traffic, expected %08x under "
                      "mask %08x", check["what"].text.c_str(), address, value, want, mask);
        note("%s: %04x reads %08x after the traffic", check["what"].text.c_str(), address, value);
    }
}

// ==========================================================================
// Rates of the full-length run
// ==========================================================================

// End of the last frame of each received radial on the latest beam
std::map<std::pair<int, int>, Time> Bench::radial_ends() {
    std::map<std::pair<int, int>, Time> ends;  // sweep, radial
    for (const auto& r : radial_time) {
        auto key = std::make_pair(std::get<1>(r.first), std::get<2>(r.first));
        ends[key] = std::max(ends[key], r.second.last_end);
    }
    return ends;
}

// A radial that never arrived on any beam ends where the sweep's pulse
// schedule puts it: whole radial periods after the latest complete radial
// before it. The period is the median spacing of the sweep's radial ends,
// or of every sweep's when the sweep has no two consecutive radials, and a
// radial cut short by a link stop is not used as the base.
Time Bench::nominal_end(const std::map<std::pair<int, int>, Time>& ends, int sweep, int radial) {
    auto it = ends.find({sweep, radial});
    if (it != ends.end()) return it->second;
    std::vector<std::pair<int, Time>> got;
    for (const auto& e : ends)
        if (e.first.first == sweep) got.push_back({e.first.second, e.second});
    std::vector<double> steps;
    for (size_t i = 1; i < got.size(); i++)
        if (got[i].first == got[i - 1].first + 1) steps.push_back((double)got[i].second - (double)got[i - 1].second);
    if (steps.empty())
        for (auto e = ends.begin(); e != ends.end() && std::next(e) != ends.end(); ++e) {
            auto next = std::next(e);
            if (next->first.first == e->first.first && next->first.second == e->first.second + 1)
                steps.push_back((double)next->second - (double)e->second);
        }
    if (steps.empty()) return NEVER;
    std::sort(steps.begin(), steps.end());
    double period = steps[steps.size() / 2];
    for (size_t i = got.size(); i-- > 0;) {
        if (got[i].first >= radial) continue;
        bool complete = i > 0 && got[i - 1].first == got[i].first - 1 &&
                        std::fabs((double)got[i].second - (double)got[i - 1].second - period) <= 0.1 * period;
        if (!complete && i > 0) continue;
        return got[i].second + (Time)((radial - got[i].first) * period);
    }
    return NEVER;
}

// Last radial of each sweep that some beam received, and last radial that
// the model closed, which lies past it when the sweep's end was lost
void Bench::sweep_extent(const std::map<std::pair<int, int>, Time>& ends, std::map<int, int>& last_radial,
                         std::map<int, int>& last_closed) {
    for (const auto& e : ends) last_radial[e.first.first] = std::max(last_radial[e.first.first], e.first.second);
    for (const Json& r : ex.meta["radials"].items) {
        int sweep = (int)r["sweep"].integer();
        last_closed[sweep] = std::max(last_closed.count(sweep) ? last_closed[sweep] : 0, (int)r["radial"].integer());
    }
}

void Bench::report_rates() {
    // Flag-map latency from the end of the last frame of radial k+2 on the
    // latest beam to the last flag packet of radial k on the wire. A radial
    // k+2 that no beam received is taken at its nominal end, and the last
    // two radials of a complete sweep are measured from the sweep's last
    // frame.
    std::map<std::pair<int, int>, Time> radial_end = radial_ends();
    std::map<int, int> last_radial, last_closed;
    sweep_extent(radial_end, last_radial, last_closed);
    std::map<std::pair<int, int>, Time> flag_done;
    std::map<std::tuple<int, int, int>, int> counts;  // beam, sweep, radial -> packets
    std::map<std::tuple<int, int, int>, int> moment_counts;
    for (const auto& p : packet_arrival) {
        if (p.first.type == 2) {
            auto key = std::make_pair(p.first.sweep, p.first.radial);
            flag_done[key] = std::max(flag_done[key], p.second);
            counts[{p.first.beam, p.first.sweep, p.first.radial}]++;
        } else {
            moment_counts[{p.first.beam, p.first.sweep, p.first.radial}]++;
        }
    }
    double worst = 0;
    int measured = 0;
    for (const auto& f : flag_done) {
        int sweep = f.first.first, radial = f.first.second;
        bool lost_end = last_closed[sweep] > last_radial[sweep];
        int reference_radial = lost_end ? radial + 2 : std::min(radial + 2, last_radial[sweep]);
        Time reference = nominal_end(radial_end, sweep, reference_radial);
        if (reference == NEVER) continue;
        double latency = ((double)f.second - (double)reference) / 1e6;
        worst = std::max(worst, latency);
        measured++;
        if (opt.rates) note("flag map of sweep %d radial %d: %.1f us after radial %d ended", sweep, radial, latency,
                            reference_radial);
        if (opt.latency)
            results.check(latency <= 1000.0, "flag map of sweep %d radial %d left %.1f us after radial %d ended",
                          sweep, radial, latency, reference_radial);
    }
    note("flag-map latency: worst %.1f us over %d radials (limit 1000 us)", worst, measured);
    if (opt.latency) results.check(measured > 0, "no flag map was measured for latency");

    if (!opt.rates) return;
    std::map<int, int> per_radial_moment, per_radial_flag;
    for (const auto& c : moment_counts) per_radial_moment[c.second]++;
    for (const auto& c : counts) per_radial_flag[c.second]++;
    for (const auto& c : per_radial_moment) note("moment packets per radial and beam: %d in %d radials", c.first, c.second);
    for (const auto& c : per_radial_flag) note("flag packets per radial and beam: %d in %d radials", c.first, c.second);

    if (!cp_valid.ok()) {
        results.fail("compressor pacing not measured: cp_valid not found");
        return;
    }
    for (int b = 0; b < 4; b++) {
        // Drain after each frame end
        std::vector<Time> ends;
        LinkSide& s = b < 2 ? *left : *right;
        LinkSide::Pair& pair = s.pairs[b & 1];
        for (const LinkSide::Scheduled& f : pair.frames)
            ends.push_back(s.data_time((uint64_t)((f.slot + (int64_t)f.frame->words.size()) * 32 + pair.offset)));
        double drain = 0;
        size_t n = std::min(ends.size(), pulse_last_output[b].size());
        for (size_t i = 0; i < n; i++)
            drain = std::max(drain, ((double)pulse_last_output[b][i] - (double)ends[i]) / 1e6);
        note("beam %d compressor: output every %ld cycles at the closest, last output at most %.1f us after the "
             "frame end (%zu pulses)", b, min_spacing[b], drain, n);
        results.check(min_spacing[b] >= 25, "beam %d compressor outputs %ld cycles apart, under 25", b,
                      min_spacing[b]);
    }
}

// ==========================================================================
// Output buffer and sweep end
// ==========================================================================

void Bench::report_buffer() {
    if (!opt.reset_monitors) {
        note("internal monitors off: output buffer occupancy not measured");
        return;
    }
    if (!buffer_spare.ok()) {
        results.fail("output buffer occupancy not measured: packetizer spare count not found");
        return;
    }
    note("output buffer high-water: %ld of %d blocks in use, at %.1f us; %ld packets dropped by the packetizer",
         buffer_high, BUFFER_BLOCKS, buffer_high_at / 1e6 - (origin == NEVER ? 0 : origin / 1e6), buffer_drops);
    results.check(buffer_high < BUFFER_BLOCKS, "output buffer full: %ld of %d blocks in use", buffer_high,
                  BUFFER_BLOCKS);
    if (opt.reset_domain != "dsp" && opt.reset_domain != "eth_tx")
        results.check(buffer_drops == 0, "%ld packets dropped by the packetizer without a DSP or transmit reset",
                      buffer_drops);
}

// Every sweep followed by another must deliver the flag maps of its last two
// received radials and of every radial closed past them on every beam, each
// within 1 ms of the end of its radial k+2, whether or not the radials after
// them ever arrived. The window mask of every flag packet is checked against
// the model's radial verdicts.
void Bench::check_sweep_end() {
    std::map<std::pair<int, int>, Time> radial_end = radial_ends();
    std::map<int, int> last_radial, last_closed;
    sweep_extent(radial_end, last_radial, last_closed);
    std::map<std::tuple<int, int, int>, bool> valid;
    std::map<int, int> first_radial;
    for (const Json& r : ex.meta["radials"].items) {
        int sweep = (int)r["sweep"].integer(), radial = (int)r["radial"].integer();
        valid[{(int)r["beam"].integer(), sweep, radial}] = r["valid"].boolean;
        first_radial[sweep] = first_radial.count(sweep) ? std::min(first_radial[sweep], radial) : radial;
    }
    auto valid_of = [&](int beam, int sweep, int radial) {
        auto it = valid.find({beam, sweep, radial});
        return it != valid.end() && it->second;
    };

    for (const auto& f : flag_seen) {
        const PacketKey& k = f.first;
        int mask = 0;
        for (int i = 0; i < 5; i++)
            if (valid_of(k.beam, k.sweep, k.radial - 2 + i)) mask |= 1 << i;
        results.check(f.second.mask == mask, "flag packet beam %d sweep %d radial %d gates %d+: window mask %02x, "
                      "expected %02x", k.beam, k.sweep, k.radial, k.first, f.second.mask, mask);
    }

    int checked_sweeps = 0;
    for (const auto& s : last_radial) {
        if (s.first == last_radial.rbegin()->first) continue;
        checked_sweeps++;
        int sweep = s.first, last = s.second;
        int closed = std::max(last, last_closed[sweep]);
        bool lost_end = closed > last;
        double worst = 0;
        int arrived = 0, expected = 0;
        int from = std::max(last - 1, first_radial[sweep]);
        for (int beam = 0; beam < 4; beam++)
            for (int radial = from; radial <= closed; radial++) {
                // Without a lost end, the last two maps count from the sweep's
                // last frame. Otherwise each counts from the nominal end of its
                // radial k+2, as the unit can only learn of the loss then.
                int reference_radial = lost_end ? radial + 2 : last;
                Time end = nominal_end(radial_end, sweep, reference_radial);
                for (int first : {0, 512}) {
                    expected++;
                    auto it = flag_seen.find(PacketKey{2, beam, sweep, radial, first});
                    if (it == flag_seen.end()) {
                        results.fail("sweep %d ends at radial %d: flag packet of beam %d radial %d gates %d+ never "
                                     "sent", sweep, closed, beam, radial, first);
                        continue;
                    }
                    arrived++;
                    if (end == NEVER) {
                        results.fail("sweep %d: no nominal end of radial %d to time radial %d against", sweep,
                                     reference_radial, radial);
                        continue;
                    }
                    double late = ((double)it->second.at - (double)end) / 1e6;
                    worst = std::max(worst, late);
                    results.check(late <= 1000.0, "sweep %d: flag packet of beam %d radial %d left %.1f us after "
                                  "radial %d ended", sweep, beam, radial, late, reference_radial);
                    bool want = valid_of(beam, sweep, radial);
                    results.check((it->second.flags & 1) == (want ? 1 : 0), "sweep %d: flag packet of beam %d "
                                  "radial %d marked %s, expected %s", sweep, beam, radial,
                                  (it->second.flags & 1) ? "valid" : "invalid", want ? "valid" : "invalid");
                }
            }
        note("sweep %d: last radial received %d, last closed %d: %d of %d flag packets from radial %d on arrived, "
             "the latest %.1f us after its reference", sweep, last, closed, arrived, expected, from, worst);
    }
    results.check(checked_sweeps > 0, "--sweep-end: no sweep is followed by another");
}

// ==========================================================================
// Main loop
// ==========================================================================

int Bench::run() {
    std::string error;
    if (!opt.exchange.empty()) {
        if (!ex.load(opt.exchange, error)) {
            printf("%s\n", error.c_str());
            printf("%s: 0 passed, 1 failed\n", opt.name.c_str());
            return 1;
        }
        have_exchange = true;
        if (!opt.bridge) checker.load(ex.expect);
    }

    if (!opt.loopback.empty()) return loopback();

    context = new VerilatedContext;
    // Flip-flops without an initial value start at zero, as after device
    // configuration; --random-init starts them at random values instead.
    context->randReset(opt.random_init ? 2 : 0);
    context->randSeed(opt.seed);
    top = new Vcmdu_top(context, "TOP");
    build_models();
    top->eval();
    if (device) device->initial_values();
    start_plls();
    note("clocks: link L %+.0f ppm, link R %+.0f ppm, RXC %+.0f ppm, clk25 %+.0f ppm", opt.ppm_left,
         opt.ppm_right, opt.ppm_rxc, opt.ppm_clk25);

    spawn(configure());
    if (!opt.pcap.empty() && !pcap.open(opt.pcap)) {
        results.fail("pcap file %s cannot be written", opt.pcap.c_str());
        stop = true;
    }

    double run_ms = have_exchange ? ex.meta["run_ns"].number / 1e6 : 0;
    Time limit = opt.limit_ms > 0 ? (Time)(opt.limit_ms * MS) : bridge ? NEVER - 1 : (Time)((run_ms + 40) * MS);
    double wall_start = wall_seconds();
    Time next_check = 0, next_poll = 0;
    long evals = 0;

    while (!stop) {
        Time t = wheel.next_time();
        if (t == NEVER || t > limit) break;
        context->time(t);
        results.now = t;
        bool eval = wheel.fire(t);
        if (eval) {
            top->eval();
            evals++;
            after_eval(t);
        }

        if (bridge && t >= next_poll) {
            next_poll = t + bridge->poll_interval;
            if (!bridge->poll(t)) break;
        }
        if (t < next_check || bridge) continue;
        next_check = t + 10 * US;
        bool busy = false;
        for (const auto& task : tasks) busy |= !task->done();
        if (busy || !config_done) continue;
        if (!traffic) {
            if (t > origin + 50 * US) break;
            continue;
        }
        // Every flag map is due 1 ms after the last frame, and a packet
        // that comes later than 2.5 ms is reported missing.
        bool drained = checker.outstanding() == 0 && t > checker.last_arrival + 300 * US;
        if ((t > traffic_end + 1100 * US && drained) || t > traffic_end + 2500 * US) {
            if (epilogue_started) break;
            epilogue_started = true;
            spawn(epilogue());
        }
    }
    if (results.now >= limit && bridge) note("bridge: simulation limit of %.1f ms reached", limit / 1e9);
    else if (results.now >= limit) results.fail("simulation limit of %.1f ms reached", limit / 1e9);

    // Final checks
    for (const auto& task : tasks)
        if (!task->done()) results.fail("a test script did not finish");
    results.check(wrong_source_ports == 0, "%ld data packets from a source port other than %u", wrong_source_ports,
                  addr.source_port);
    if (boot) boot->finish();
    if (bridge) {
        bridge->finish();
        device->finish();
    }
    if (!opt.end_replies_us.empty() || opt.busy_host) {
        long missing = 0;
        for (const ArpWait& w : arp_waits)
            if (!w.answered && missing++ < 4)
                results.fail("no ARP reply to requester %s (%s) of reply burst %d", hex_bytes(w.mac, 6, ":").c_str(),
                             dotted(w.ip).c_str(), w.burst);
        results.check(missing == 0, "%ld of %zu ARP requests without a reply", missing, arp_waits.size());
        note("reply bursts: %ld ARP replies to %zu requests, %ld burst reads", (long)arp_waits.size() - missing,
             arp_waits.size(), end_reads);
    }
    if (!opt.end_replies_us.empty())
        results.check(!arp_waits.empty() && end_reads * 4 == (long)arp_waits.size(), "--end-replies: %zu ARP requests "
                      "and %ld burst reads sent", arp_waits.size(), end_reads);
    if (opt.busy_host) {
        results.check(busy_reads > 0 && arp_bursts > 0 && (long)arp_waits.size() == 6 * arp_bursts &&
                      arp_bursts == (long)radial_ends().size(), "--busy-host: %ld reads, %zu ARP requests in %ld "
                      "bursts for %zu radials", busy_reads, arp_waits.size(), arp_bursts, radial_ends().size());
        note("busy host: %ld reads, longest command reply %.1f us, longest ARP reply %.1f us", busy_reads,
             host->longest_reply / 1e6, arp_longest / 1e6);
    }
    if (traffic && !bridge) {
        checker.finish();
        report_rates();
        report_buffer();
        if (opt.sweep_end) check_sweep_end();
    }
    for (const DomainMonitor& d : domains)
        if (d.usable && d.violations == 0) results.pass();
    if (tx->rises > 200)
        results.check(tx->period_min >= 7900 && tx->period_max <= 8100, "TXC period %.3f to %.3f ns",
                      tx->period_min / 1e3, tx->period_max / 1e3);
    for (int side = 0; side < 2; side++) {
        LinkSide& s = side ? *right : *left;
        note("side %s: %ld and %ld frames sent", s.name, s.pairs[0].sent, s.pairs[1].sent);
    }

    if (pcap.file) {
        bool closed = pcap.close();
        results.check(closed && pcap_errors == 0, "pcap file %s: %ld frames not written", opt.pcap.c_str(),
                      pcap_errors);
        note("pcap: %ld frames of %ld written to %s, %ld bytes", pcap.frames, frames_seen, opt.pcap.c_str(),
             pcap.bytes);
    }
    if (!opt.received.empty()) results.check(write_received(), "received payloads not written to %s",
                                             opt.received.c_str());

    double wall = wall_seconds() - wall_start;
    note("simulated %.3f ms in %.0f s (%ld evaluations, %.2f ms a second)", results.now / 1e9, wall, evals,
         wall > 0 ? results.now / 1e9 / wall : 0.0);
    top->final();
#if VM_COVERAGE
    if (!opt.coverage_file.empty()) context->coveragep()->write(opt.coverage_file.c_str());
#endif
    printf("%s: %ld passed, %ld failed\n", opt.name.c_str(), results.passed, results.failed);
    return results.failed ? 1 : 0;
}

// Data payloads in the order the checker took them, for the pcap check
bool Bench::write_received() {
    FILE* file = fopen(opt.received.c_str(), "w");
    if (!file) return false;
    for (const Checker::Arrival& a : checker.arrivals) {
        fprintf(file, "%llu ", (unsigned long long)a.at);
        for (uint8_t byte : a.payload) fprintf(file, "%02x", byte);
        fputc('\n', file);
    }
    return fclose(file) == 0;
}

// Checker self-test without the unit: the payloads of another exchange
// directory stand in for the unit's output. They are framed by the
// testbench's own UDP framer and fed through the transmit monitor, so a
// difference between the two expect.txt files must show up as a mismatch.
int Bench::loopback() {
    if (!have_exchange) {
        printf("%s: 0 passed, 1 failed (loopback needs --exchange)\n", opt.name.c_str());
        return 1;
    }
    Exchange source;
    std::string error;
    if (!source.load(opt.loopback, error)) {
        printf("%s\n%s: 0 passed, 1 failed\n", error.c_str(), opt.name.c_str());
        return 1;
    }
    setup_addresses();
    uint8_t txc = 0, ctl = 0, txd = 0;
    tx = std::make_unique<RgmiiMonitor>(&txc, &ctl, &txd);
    tx->deliver = [this](TxFrame& f) { deliver(f); };
    Time now = 0;
    auto half = [&](uint8_t clock, uint8_t control, uint8_t nibble) {
        txc = clock;
        ctl = control;
        txd = nibble;
        now += 4 * NS;
        results.now = now;
        tx->after_eval(now);
    };
    for (const Bytes& payload : source.expect) {
        Bytes wire(7, 0x55);
        wire.push_back(0xD5);
        Bytes frame = udp_frame(payload, addr.unit_mac, addr.host_mac, addr.unit_ip, addr.host_ip,
                                addr.source_port, addr.data_port);
        wire.insert(wire.end(), frame.begin(), frame.end());
        for (uint8_t byte : wire) {
            half(1, 1, byte & 0xF);
            half(0, 1, byte >> 4);
        }
        for (int i = 0; i < 12; i++) {
            half(1, 0, 0);
            half(0, 0, 0);
        }
    }
    checker.finish();
    printf("%s: %ld passed, %ld failed\n", opt.name.c_str(), results.passed, results.failed);
    return results.failed ? 1 : 0;
}

int main(int argc, char** argv) {
    Bench bench;
    if (!parse_options(argc, argv, bench.opt)) return 2;
    setvbuf(stdout, nullptr, _IOLBF, 0);
    return bench.run();
}
