# Release 1.8 runs

Release commit: 721b672. The release run was `make release` (the identity
check, `scripts/tools.sh release`, then `scripts/release_run.py`) in a
clean clone of 721b672, with an empty build folder under /var/cache and an
empty HOME. `release_run.py` ran every target of `make all`, each
gate-level case as a job of its own, and both upgrade loads, each load
from its own clone of 721b672 made by the run, on the run's own upgrade
bitstream and upgrade flash image. It started at 00:24 and ended after
156.4 minutes with exit status 0 and 47 of 47 jobs passed. The seeds job
passes when the release bar is met, and shipping seed 1 misses dsp_clk
(below). While it ran the machine also carried testbench runs of the new
cases and, from minute 80 to 93, a CI dry run (runs/end-passes.md,
runs/ci-dry-runs.md). Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur
from Debian. Both images are built with the same LPF, floorplan and
committed seed 4.

The release changes one assignment in the RTL against release 1.7, so that
the window engine's end passes run one beam at a time (runs/end-passes.md). The test cases of
that change were added after 721b672 and are not part of this run's case
lists.

## Steps and results

The jobs and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.8, VERSION 0x00010008, BUILD_ID 0x434D0108 and 0x434D8108, new against 8 earlier releases |
| tools | every tool of `scripts/tools.sh release` on PATH, rumur, pytest and NumPy |
| lint, pins, model-test | Verilator lint clean, cmdu_top elaborated in Icarus for both images; 28 ports, 9 clocks, PASS; 232 model tests passed, 1 expected failure (the weather bar of the 4,687 Hz scene), 47 full-size tests deselected |
| flow-test | 304 passed, run after both images were built |
| units | every unit testbench passed: front 146 and reader flush 99, window 168,245, weight-write timing 95 and 114, accumulator 22,838, Ethernet 849, link 331, converter 9,530 and 17,722, read-during-write 6, sequencer 3,893, flash port 570 with its planted fault caught, register bus 100, MDIO 14 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, 3,158 to 3,581 checks each; flag-map latency at most 729.6 us (dwell_full), 728.1 us in the others; output buffer high-water 107 of 124 blocks, 120 in dropped_full |
| coverage | 96.3% of the lines of rtl/ (5,336 of 5,539, bar 90%) |
| sim-x | 5,915 samples of five control outputs after reset, none unknown |
| cdc, boundary | shipping netlist: 50,860 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,751 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 138.91 MHz), 24 crossing pairs within bounds; bitstream 2,252,259 bytes, USERCODE 0x434D0108; flash image in the protected layout |
| seeds | 4 of 4 seeds reported, 3 meet every clock; dsp_clk 138.9, 111.3 (**fails**), 130.1, 128.0 MHz (seeds 4, 1, 2, 3); release bar met by committed seed 4 and seeds 2 and 3; 24 crossing pairs within bounds on each |
| upgrade | committed seed 4 meets every clock (dsp_clk 132.35 MHz), 24 crossing pairs within bounds; bitstream 2,254,577 bytes, USERCODE 0x434D8108 |
| upgrade-seeds | 4 of 4 seeds meet every clock; dsp_clk 132.3, 124.8, 120.7, 131.2 MHz (seeds 4, 1, 2, 3); 24 crossing pairs within bounds on each; window and fuzzy regions keep a tenth free |
| upgrade-cdc, upgrade-boundary | 51,448 clocked elements, the same rows, PASS; 43,339 dsp_clk registers, no logic between units, PASS |
| upgrade-flash, image-select | both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 113 of 113 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 41 CI cases under both masks, 7 upgrade cases (`up_readout_pair` 1,862 checks, high-water 120 of 124) |
| upgrade-coverage, upgrade-sim-x | 96.4% (5,358 of 5,559 lines), upgrade cases included; 5,915 samples, none unknown |
| host-test, host-test-plant | 173 passed against the fake unit; 173 of 173 planted faults caught |
| sim-host-plant | the eight bridge cases with a planted fault each and the receive check with a planted gate, every plant caught |
| sim-gate | shipping netlist: `mixed` (1,967 checks, 2,506 s), `reset_link` (1,554 checks, 2,141 s) and `protocol` (133 checks, 719 s) passed, every packet equal |
| upgrade-sim-gate | upgrade netlist: `mixed` (1,967 checks, 2,417 s), `reset_link` (1,554 checks, 2,113 s), `protocol` (133 checks, 196 s) and `up_bank_switch` (3,055 checks, 2,289 s) passed |
| sim-upgrade-load | the run's upgrade bitstream (2,254,577 bytes) through the command port with the testbench's own host: 1,052,270 checks passed in 6,659 s for 4.46 s of device time; 35 sectors erased, 8,807 pages, CRC 0xF5A2AC5D; after the reload VERSION 0x00010008, BUILD_ID 0x434D8108 and FZ_STATUS bit 8 set; confirmed 12.9 us after START |
| host-upgrade-load | the same bitstream with the host utility `cmdu upgrade --force` through the bridge: exit status 0 after 6,720 s; 4.435 s of device time; 8,808 page programs at 308.8 us each, CRC 0xF5A2AC5D read back, REBOOT at 4,434.913 ms, reload, BOOT_CONFIRM 0x434D8108 at 4,435.121 ms; BOOT_STATE 3, the reload's flash holds the image and loads the working image; 3,928,953 checks passed |

## Place and route

Seed figures of dsp_clk and Router1 time, from each run's nextpnr log, are
given in the following table. Every other clock meets its target with
margin on every finished run (seed tables of `make seeds` and
`make upgrade-seeds`).

| image | seed | dsp_clk | Router1 | sequencer rectangle LUT free |
|---|---|---|---|---|
| shipping | 4 (committed) | 138.91 MHz | 320 s | 19.3% |
| shipping | 1 | 111.30 MHz, fails | 3,757 s | 19.8% |
| shipping | 2 | 130.12 MHz | 386 s | 20.5% |
| shipping | 3 | 127.96 MHz | 365 s | 20.1% |
| upgrade | 4 (committed) | 132.35 MHz | 384 s | 20.9% |
| upgrade | 1 | 124.84 MHz | 1,865 s | 22.0% |
| upgrade | 2 | 120.70 MHz | 384 s | 22.9% |
| upgrade | 3 | 131.18 MHz | 364 s | 22.4% |

Shipping seed 1 spent its last router iterations with 100 to 200 overused
wires and ended with the worst dsp_clk path in the scan sequencer:

```
Info:    routing  2.34  2.74 Net u_sequencer.send_beam[1] (75,43) -> (42,33)
Info:    routing  2.27  5.20 Net u_sequencer.queue_ram.0.0_RAD_LUT4_Z_1_A_LUT4_D_Z_TRELLIS_FF_DI_Q[3] (42,33) -> (80,38)
Info:    routing  1.88  7.26 Net u_sequencer.queue_ram.0.0_RAD[1] (80,38) -> (58,41)
Info:    routing  1.25  8.69 Net u_sequencer.ro_req_..._C[2] (58,41) -> (41,42)
Info: 1.13 ns logic, 7.86 ns routing
ERROR: Max frequency for clock                 '$glbnet$dsp_clk': 111.30 MHz (FAIL at 120.00 MHz)
```

The path starts at the counted send beam, which still forms the read
address of the read-out queue's distributed RAM, and crosses the sequencer
rectangle three times. A second run of seed 1 on the same netlist, started
at 02:30 beside the first, printed the same router line as the first run
at iteration 315,000 (51,354 and 252,689 wires, 199 overused) and was
stopped there, so this miss repeats on this netlist. The README lists it as known issue 1.

Resource use in the committed seed's placement is 47,298 TRELLIS_COMB
cells, 140 DP16KD and 93 MULT18X18D in the shipping image and 47,686,
141 and 93 in the upgrade image.

runs/placement.png is the shipping image's committed seed of this run
(colour by unit, region outlines), drawn by `scripts/placement_png.py`.
