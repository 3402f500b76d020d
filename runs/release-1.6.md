# Release 1.6 runs

Release commit: a71b3cd, with fc681d9 after it. The release run was `make
release` (the identity check, `scripts/tools.sh release`, then
`scripts/release_run.py`) in a clean clone of a71b3cd, with an empty build
folder under /var/cache and an empty HOME. `release_run.py` ran every
target of `make all`, each gate-level case as a job of its own, and both
upgrade loads, each load from its own clone of a71b3cd made by the run, on
the run's own upgrade bitstream and upgrade flash image. It started at
06:33. Every job but the two upgrade loads had ended after 160 minutes, and
the loads were still running when these records were written and were then
stopped, so the run has no exit status. For part of
the run the machine also carried a CI dry run, model tests and three
trial place-and-route runs (runs/floorplan.md, trial 10). Tools: Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur from Debian. Both
images are built with the same LPF, floorplan and committed seed 4.

Both four-state runs failed: Icarus stopped at elaboration, because the
sequencer's `send_hot` was declared after its first use, which Verilator
and Yosys accept. fc681d9 moves the declaration onto an existing line, so
that no line of the module moves, and `make sim-x` and `make
upgrade-sim-x` at fc681d9 gave 5,915 samples each, none unknown. The
synthesized netlists of fc681d9 differ from a71b3cd's in cell and net
names (Yosys numbers its cells in the order it meets the declarations) and
were not placed again, so every layout figure below is a71b3cd's. The lint
step now also elaborates cmdu_top in Icarus for both images, which fails
on a71b3cd's sequencer.

## Steps and results

The jobs and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.6, VERSION 0x00010006, BUILD_ID 0x434D0106 and 0x434D8106, new against 6 earlier releases |
| tools | every tool of `scripts/tools.sh release` on PATH, rumur, pytest and NumPy |
| lint, pins, model-test | Verilator lint clean; 28 ports, PASS; 232 model tests passed, 1 expected failure (the weather bar of the 4,687 Hz scene), 47 full-size tests deselected |
| flow-test | 304 passed, run after both images were built |
| units | every unit testbench passed: front 146 and reader flush 99, window 168,240 in each build and in the equivalent run, weight-write timing 95 and 114, accumulator 22,838, Ethernet 849, link 331, converter 9,530 and 17,722, read-during-write 6, sequencer 3,893, flash port 570, register bus 100, MDIO 14, cells 199,997 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, each written to a pcap file and received by the host utility, every gate equal; flag-map latency at most 731.0 us |
| coverage | 96.4% of the lines of rtl/ (5,334 of 5,536, bar 90%) |
| sim-x | **failed** at elaboration (above); passes at fc681d9, 5,915 samples, none unknown |
| cdc, boundary | shipping netlist: 50,856 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,747 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 129.85 MHz), 24 crossing pairs within bounds; bitstream 2,252,259 bytes, USERCODE 0x434D0106; flash image in the protected layout |
| seeds | 3 of 4 seeds meet every clock; dsp_clk 129.9, 115.8 (missed), 132.9, 126.1 MHz (seeds 4, 1, 2, 3); release bar met by seed 4 and seeds 2 and 3 |
| upgrade | committed seed 4 meets every clock (dsp_clk 125.63 MHz); bitstream 2,254,577 bytes, USERCODE 0x434D8106; input delay check PASS |
| upgrade-seeds | 3 of 4 seeds meet every clock; dsp_clk 125.6, 121.4, 120.3, 116.1 (missed) MHz (seeds 4, 1, 2, 3); release bar met by seed 4 and seeds 1 and 2 |
| upgrade-cdc, upgrade-boundary | 51,444 clocked elements, the same rows, PASS; 43,335 dsp_clk registers, no logic between units, PASS |
| upgrade-flash, image-select | both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 113 of 113 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 41 CI cases under both masks, 7 upgrade cases |
| upgrade-coverage, upgrade-sim-x | 96.4% (5,356 of 5,556 lines), upgrade cases included; four-state run **failed** as sim-x, passes at fc681d9 |
| host-test, host-test-plant | 173 passed against the fake unit; 173 of 173 planted faults caught |
| sim-host-plant | the eight bridge cases with a planted fault each and the receive check with a planted gate, every plant caught |
| sim-gate | shipping netlist: `mixed` (1,967 checks, 1,957 s), `reset_link` (1,554 checks, 2,238 s) and `protocol` (133 checks, 389 s) passed, every packet equal |
| upgrade-sim-gate | upgrade netlist: `mixed` (1,967 checks, 1,977 s), `reset_link` (1,554 checks, 1,906 s), `protocol` (133 checks, 224 s) and `up_bank_switch` (3,055 checks, 2,332 s) passed |
| sim-upgrade-load | **not finished**: started at 129.9 minutes on the run's upgrade bitstream (2,254,577 bytes) and flash image, still running after 131 minutes, stopped with the run |
| host-upgrade-load | **not finished**: `cmdu upgrade --force` through the bridge had erased the working region, programmed the image's 8,807 pages and started the CRC read-back of 2,254,577 bytes (2.725 s of device time) after 6,031 s of wall time, against 4,837 s for the whole load in release 1.5, and was stopped with the run at 131 minutes of its own |

## Place and route

Four of the eight runs spent most of their time in the router's last
iterations with a few dozen overused wires left, and the two runs that
miss dsp_clk are among them. The sequencer's held rectangle kept 12.7% to
14.9% of its LUT sites free, against 17.9% in release 1.5, because the
read-out hold added about 210 LUTs. The table gives each run in the order
seed 4, 1, 2, 3.

| image | dsp_clk (MHz) | Router1 time (s) | sequencer LUT free |
|---|---|---|---|
| shipping | 129.85, 115.81, 132.86, 126.12 | 751, 5,415, 582, 711 | 14.1%, 12.7%, 14.3%, 13.5% |
| upgrade | 125.63, 121.42, 120.29, 116.05 | 6,493, 785, 2,678, 879 | 14.0%, 14.5%, 13.9%, 14.9% |

```
seed_table: 3 of 4 seeds meet every clock (4, 2, 3)
seed_table: release bar met by committed seed 4 and seed 2, 3
seed_table: 3 of 4 seeds meet every clock (4, 1, 2)
seed_table: release bar met by committed seed 4 and seed 1, 2
```

The worst path of every upgrade run goes from the sequencer's turn
counter through the send condition into the descriptor enables, and that
of shipping seed 1 from the lane busy port register into the sequencer's
lane-idle decision. Trial 10 (runs/floorplan.md) is the next step.

## Not run or not rerun

Neither full-size upgrade load finished, so the field upgrade of release
1.6's bitstream through the boot path was not shown at full size. The
short upgrade load and the boot review cases pass in CI on both images.
The layout, the gate-level cases and the loads were not run again at
fc681d9. The full-size forms of the model tests were run for the two new scenes
only (README known issue 27), and the other scenes' full forms keep the
figures of runs/model-figures.md.
