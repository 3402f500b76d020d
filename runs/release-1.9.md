# Release 1.9 runs

Release commit: c2f7557. The release run was `make release` (the identity
check, `scripts/tools.sh release`, then `scripts/release_run.py`) in a
clean clone of c2f7557, with an empty build folder under /var/cache and an
empty HOME. `release_run.py` ran every target of `make all`, each
gate-level case as a job of its own, and both upgrade loads, each load
from its own clone of c2f7557 made by the run, on the run's own upgrade
bitstream and upgrade flash image. It started at 17:43 and ended after
170.2 minutes with exit status 0 and 47 of 47 jobs passed. In its first 17
minutes the machine also carried a CI dry run (runs/ci-dry-runs.md).
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur
from Debian. Both images are built with the same LPF, floorplan and
committed seed 4.

Against release 1.8 the RTL changes in two places. The Ethernet
transmitter sends data frames ahead of ARP and command replies
(runs/reply-order.md), and the fuzzy decision's weight set register takes
the picked bit without the per-beam view, the same function with a
shorter path (runs/reply-order.md, Layout).

## Steps and results

The jobs and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.9, VERSION 0x00010009, BUILD_ID 0x434D0109 and 0x434D8109, new against 9 earlier releases |
| tools | every tool of `scripts/tools.sh release` on PATH, rumur, pytest and NumPy |
| lint, pins, model-test | Verilator lint clean, cmdu_top elaborated in Icarus for both images; 28 ports, 9 clocks, PASS; 250 model tests passed, 3 expected failures (the weather bar of the three scenes above 3,000 Hz), 67 full-size tests deselected |
| flow-test | 304 passed, run after both images were built |
| units | every unit testbench passed: front 146 and reader flush 99, window 168,245, weight-write timing 95 and 114, accumulator 22,838, Ethernet 849, link 331, converter 9,530 and 17,722, read-during-write 6, sequencer 3,893, flash port 570 with its planted fault caught, register bus 100, MDIO 14 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, 3,158 to 3,581 checks each; flag-map latency at most 729.6 us (dwell_full), 728.1 us in the others; output buffer high-water 107 of 124 blocks, 120 in dropped_full |
| coverage | 96.7% of the lines of rtl/ (5,354 of 5,539, bar 90%) |
| sim-x | 5,915 samples of five control outputs after reset, none unknown |
| cdc, boundary | shipping netlist: 50,860 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,751 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 141.3 MHz), 24 crossing pairs within bounds; bitstream 2,252,259 bytes, USERCODE 0x434D0109; flash image in the protected layout |
| seeds | 4 of 4 seeds meet every clock; dsp_clk 141.3, 128.4, 136.9, 133.4 MHz (seeds 4, 1, 2, 3); 24 crossing pairs within bounds on each |
| upgrade | committed seed 4 meets every clock (dsp_clk 130.5 MHz), 24 crossing pairs within bounds; bitstream 2,254,577 bytes, USERCODE 0x434D8109 |
| upgrade-seeds | 4 of 4 seeds reported, 3 meet every clock; dsp_clk 130.5, 119.2 (**fails**), 136.8, 132.6 MHz (seeds 4, 1, 2, 3); release bar met by committed seed 4 and seeds 2 and 3; 24 crossing pairs within bounds on each; window and fuzzy regions keep a tenth free |
| upgrade-cdc, upgrade-boundary | 51,448 clocked elements, the same rows, PASS; 43,339 dsp_clk registers, no logic between units, PASS |
| upgrade-flash, image-select | both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 138 of 138 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 52 CI cases under both masks, 10 upgrade cases (`up_dropped_full` high-water 120 of 124) |
| upgrade-coverage, upgrade-sim-x | 96.7% (5,376 of 5,559 lines), upgrade cases included; 5,915 samples, none unknown |
| host-test, host-test-plant | 173 passed against the fake unit; 173 of 173 planted faults caught |
| sim-host-plant | the eight bridge cases with a planted fault each and the receive check with a planted gate, every plant caught |
| sim-gate | shipping netlist: `mixed` (1,967 checks, 1,679 s), `reset_link` (1,554 checks, 1,305 s) and `protocol` (133 checks, 161 s) passed, every packet equal |
| upgrade-sim-gate | upgrade netlist: `mixed` (1,967 checks, 1,672 s), `reset_link` (1,554 checks, 1,241 s), `protocol` (133 checks, 129 s) and `up_bank_switch` (3,055 checks, 1,725 s) passed |
| sim-upgrade-load | the run's upgrade bitstream (2,254,577 bytes) through the command port with the testbench's own host: 1,052,270 checks passed in 7,342 s for 4.46 s of device time; 35 sectors erased, 8,807 pages, CRC 0xE4782144; after the reload VERSION 0x00010009, BUILD_ID 0x434D8109 and FZ_STATUS bit 8 set; confirmed 12.9 us after START |
| host-upgrade-load | the same bitstream with the host utility `cmdu upgrade --force` through the bridge: exit status 0 after 7,614 s; 4.442 s of device time; 8,808 page programs at 309.6 us each, CRC 0xE4782144 read back, REBOOT at 4,441.336 ms, reload, BOOT_CONFIRM 0x434D8109 at 4,441.536 ms; BOOT_STATE 3, the reload's flash holds the image and loads the working image; 3,937,181 checks passed |

## Place and route

Seed figures of dsp_clk and Router1 time, from each run's nextpnr log, are
given in the following table. Every other clock meets its target with
margin on every run (seed tables of `make seeds` and
`make upgrade-seeds`).

| image | seed | dsp_clk | Router1 | sequencer rectangle LUT free |
|---|---|---|---|---|
| shipping | 4 (committed) | 141.3 MHz | 582 s | 20.6% |
| shipping | 1 | 128.4 MHz | 510 s | 20.3% |
| shipping | 2 | 136.9 MHz | 464 s | 19.9% |
| shipping | 3 | 133.4 MHz | 694 s | 20.3% |
| upgrade | 4 (committed) | 130.5 MHz | 959 s | 21.6% |
| upgrade | 1 | 119.2 MHz, fails | 1,911 s | 20.9% |
| upgrade | 2 | 136.8 MHz | 589 s | 21.1% |
| upgrade | 3 | 132.6 MHz | 699 s | 21.1% |

Shipping seed 1, which missed dsp_clk in release 1.8 after 63 minutes of
routing, routed in 8.5 minutes and meets it. Upgrade seed 1 misses by
0.07 ns on the sequencer's send path of known issue 1:

```
Info:    routing  1.87  2.26 Net u_sequencer.send_beam[0] (39,26) -> (78,26)
Info:    routing  1.49  4.06 Net u_sequencer.queue_ram.0.3_RAD_LUT4_Z_1_A_LUT4_D_Z_TRELLIS_FF_DI_Q[3] (78,26) -> (69,39)
Info:    routing  1.49  5.73 Net u_sequencer.queue_ram.0.3_RAD[1] (69,39) -> (55,40)
Info:    routing  2.19  8.09 Net u_sequencer.do_lane_idle_..._S0[2] (55,40) -> (27,50)
Info: 1.24 ns logic, 7.15 ns routing
```

The weight set path of the fuzzy decision, on which upgrade seeds 1 to 3
of the netlist before missed (runs/reply-order.md), is on no worst list of
this run.

Resource use in the committed seed's placement is 47,302 TRELLIS_COMB
cells, 140 DP16KD and 93 MULT18X18D in the shipping image and 47,727,
141 and 93 in the upgrade image.

runs/placement.png is the shipping image's committed seed of this run
(colour by unit, region outlines), drawn by `scripts/placement_png.py`.
