# Release 1.7 runs

Release commit: bcd93f3. The release run was `make release` (the identity
check, `scripts/tools.sh release`, then `scripts/release_run.py`) in a
clean clone of bcd93f3, with an empty build folder under /var/cache and an
empty HOME. `release_run.py` ran every target of `make all`, each
gate-level case as a job of its own, and both upgrade loads, each load
from its own clone of bcd93f3 made by the run, on the run's own upgrade
bitstream and upgrade flash image. It started at 15:05. Every job but
shipping seed 3 had ended after 175 minutes, and that seed was still
routing when the run was stopped at 276 minutes, so the run has no exit
status and no shipping seed table. For its first 16 minutes the machine
also carried a CI dry run of the same commit. Tools:
Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur from
Debian. Both images are built with the same LPF, floorplan and committed
seed 4.

The release carries the read-out hold and the configuration values of
release 1.6 with two layout changes: the sequencer's send turn is kept
one-hot (runs/ooc-units.md), and the sequencer rectangle reaches down to
row 26 with the Ethernet rectangle ending at row 25 (runs/floorplan.md,
trial 10). Every job of release 1.6's run was run again here on one
commit.

## Steps and results

The jobs and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.7, VERSION 0x00010007, BUILD_ID 0x434D0107 and 0x434D8107, new against 7 earlier releases |
| tools | every tool of `scripts/tools.sh release` on PATH, rumur, pytest and NumPy |
| lint, pins, model-test | Verilator lint clean, cmdu_top elaborated in Icarus for both images; 28 ports, 9 clocks, PASS; 232 model tests passed, 1 expected failure (the weather bar of the 4,687 Hz scene), 47 full-size tests deselected |
| flow-test | 304 passed, run after both images were built |
| units | every unit testbench passed: front 146 and reader flush 99, window 168,240, weight-write timing 95 and 114, accumulator 22,838, Ethernet 849, link 331, converter 9,530 and 17,722, read-during-write 6, sequencer 3,893, flash port 570 with its planted fault caught, register bus 100, MDIO 14 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, 3,158 to 3,581 checks each; flag-map latency at most 731.0 us |
| coverage | 96.3% of the lines of rtl/ (5,336 of 5,539, bar 90%) |
| sim-x | 5,915 samples of five control outputs after reset, none unknown |
| cdc, boundary | shipping netlist: 50,860 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,751 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 134.61 MHz), 24 crossing pairs within bounds; bitstream 2,252,259 bytes, USERCODE 0x434D0107; flash image in the protected layout |
| seeds | **not finished**: seeds 4, 1 and 2 meet every clock, dsp_clk 134.6, 128.3 and 127.7 MHz; seed 3 was still routing after 178 minutes and was stopped with the run, so the release bar is met by seed 4 and seeds 1 and 2 but only three of the four seeds are reported |
| upgrade | committed seed 4 meets every clock (dsp_clk 132.10 MHz), 24 crossing pairs within bounds; bitstream 2,254,577 bytes, USERCODE 0x434D8107; input delay check PASS |
| upgrade-seeds | 4 of 4 seeds meet every clock; dsp_clk 132.1, 135.5, 126.5, 129.7 MHz (seeds 4, 1, 2, 3) |
| upgrade-cdc, upgrade-boundary | 51,448 clocked elements, the same rows, PASS; 43,339 dsp_clk registers, no logic between units, PASS |
| upgrade-flash, image-select | both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 113 of 113 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 41 CI cases under both masks, 7 upgrade cases (`up_readout_pair` 1,862 checks, high-water 123 of 124) |
| upgrade-coverage, upgrade-sim-x | 96.4% (5,358 of 5,559 lines), upgrade cases included; 5,915 samples, none unknown |
| host-test, host-test-plant | 173 passed against the fake unit; 173 of 173 planted faults caught |
| sim-host-plant | the eight bridge cases with a planted fault each and the receive check with a planted gate, every plant caught |
| sim-gate | shipping netlist: `mixed` (1,967 checks, 1,669 s), `reset_link` (1,554 checks, 1,128 s) and `protocol` (133 checks, 138 s) passed, every packet equal |
| upgrade-sim-gate | upgrade netlist: `mixed` (1,967 checks, 1,805 s), `reset_link` (1,554 checks, 1,211 s), `protocol` (133 checks, 142 s) and `up_bank_switch` (3,055 checks, 1,736 s) passed |
| sim-upgrade-load | the run's upgrade bitstream (2,254,577 bytes) through the command port with the testbench's own host: 1,052,270 checks passed in 7,350 s for 4.46 s of device time; 35 sectors erased, 8,807 pages, CRC 0x4965994F; after the reload VERSION 0x00010007, BUILD_ID 0x434D8107 and FZ_STATUS bit 8 set; confirmed 12.9 us after START |
| host-upgrade-load | the same bitstream with the host utility `cmdu upgrade --force` through the bridge: exit status 0 after 7,508 s; 4.441 s of device time; 36 erases (35 sectors and the record), 8,808 programs (8,807 pages and the record) at 309.5 us each, the CRC read back, REBOOT at 4,440.19 ms, reload, BOOT_CONFIRM 0x434D8107 at 4,440.34 ms; BOOT_STATE 3, the reload's flash holds the image (CRC 0x4965994F) and loads the working image; 4,040,289 checks passed |

The host load took 7,508 s against 4,837 s in release 1.5, on a machine
that carried 12 to 15 threads for the first 90 minutes: the pages were
programmed in 4,317 s and the CRC read-back of 1.7 s of device time took
2,900 s of wall time.

## Place and route

Every run routed in 8 to 22 minutes of Router1 time except shipping seed
3 (below), against 10 to 108 minutes with the rectangles of release 1.6.
The sequencer's held rectangle keeps 18.5% to 19.7% of its LUT sites free,
and 12 to 18 of its cells are placed outside it. The send path, the worst
path of every upgrade run of release 1.6, is the worst path of none of
the seven finished runs. The
table gives each run in the order seed 4, 1, 2, 3.

| image | dsp_clk (MHz) | Router1 time (s) | sequencer LUT free |
|---|---|---|---|
| shipping | 134.61, 128.29, 127.73, not finished | 557, 535, 474, over 9,472 | 19.1%, 19.7%, 19.3%, not written |
| upgrade | 132.10, 135.50, 126.53, 129.67 | 1,292, 572, 570, 520 | 19.3%, 18.5%, 19.0%, 19.5% |

The upgrade's seed table:

```
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
seed_table: release bar met by committed seed 4 and seed 1, 2, 3
```

The worst dsp_clk paths are spread over the units. On the upgrade's
committed seed the path runs in the packetizer with 5.97 ns of routing,
from tile (108,71) to (58,72), far below the Ethernet rectangle:

```
Info:   clk-to-q  0.40  0.40 Source u_eth.u_packetizer.gate_we_..._TRELLIS_FF_Q.Q
Info:    routing  2.66  3.05 Net ..._CE_Q[4] (108,71) -> (58,72)
Info:      setup  0.00  7.57 Source u_eth.u_packetizer.a_gate_old_TRELLIS_FF_Q_8.M
Info: 1.60 ns logic, 5.97 ns routing
```

Shipping seed 4 ends in the configuration stage's address copy into the
sequencer's read data, shipping seed 1 in the sequencer's decision chain
(`subject` into `hit_closed`), shipping seed 2 in a compressor's output
flag, upgrade seed 1 in the Ethernet return queue, and upgrade seeds 2
and 3 in the fuzzy decision.

Shipping seed 3 placed with an estimate of 87.6 MHz for dsp_clk, within
the 84.8 to 90.0 MHz of seeds 4, 1 and 2, and then spent its routing in the
router's last iterations, as four runs of release 1.6 did. Its last
report, after 9,472 s of Router1 time, had 26 arcs left to route:

```
Info:     332000 |    58933     261982 |  594   406 |        30|     955.13    7866.14|
Info:     333000 |    59470     262442 |  537   460 |        26|    1605.70    9471.85|
```

The run was stopped 178 minutes after this seed began to route, so that
the release could be recorded. Where its congestion lies was not found,
because nextpnr does not report the position of the wires it still
rips up. The other seven runs, with the same rectangles, routed in 8 to
22 minutes with 18.5% to 19.7% of the sequencer's sites free. Seed 3's
region report was not written.

runs/placement.png is the shipping image's committed seed of this run
(colour by unit, region outlines), drawn by `scripts/placement_png.py`.

## Resources

The shipping image uses 47,393 LUTs, 49,876 flip-flops, 140 block RAMs and
93 multipliers; the upgrade image 47,570, 50,444, 141 and 93 (nextpnr's
device utilisation of the committed seed). Yosys counts 42,189 and 42,272
LUT4 equivalents.

## Not run or not rerun

The full-size forms of the model tests were not run, and the scenes keep
the figures of runs/model-figures.md and runs/release-1.6.md.
