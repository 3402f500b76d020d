# Release 1.5 runs

Release commit: e921d37. The release run was `make release` (the identity
check, `scripts/tools.sh release`, then `scripts/release_run.py`) in a clean
clone of e921d37, with an empty build folder under /var/cache and an empty
HOME. `release_run.py` ran every target of `make all`, each gate-level case
as a job of its own, and both upgrade loads, each load from its own clone of
e921d37 made by the run, on the run's own upgrade bitstream and upgrade
flash image. No other work ran on the machine during the run. It started
at 13:33 and ended after 108.5 minutes with exit status 0. Tools:
Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur from
Debian. Both images are built with the same LPF, floorplan (the sequencer
held in its rectangle) and committed seed 4.

## Steps and results

The jobs and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.5, VERSION 0x00010005, BUILD_ID 0x434D0105 and 0x434D8105, new against 5 earlier releases |
| tools | every tool of `scripts/tools.sh release` on PATH, rumur, pytest and NumPy |
| lint, pins, model-test | Verilator lint clean; 28 ports, 9 clocks, PASS; 223 model tests passed, 37 full-size tests deselected |
| flow-test | 304 passed, run after both images were built, so no test on built images was skipped |
| units | every unit testbench passed: front 146 and reader flush 99, window 168,240 in each build and in the equivalent run, weight-write timing 95 and 114, accumulator 22,838, Ethernet 849, link 331, converter 9,530 and 17,722, read-during-write 6 and 6, sequencer 2,804, flash port 570, register bus 100, MDIO 14, cells 199,997 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, each written to a pcap file; flag-map latency at most 731.0 us |
| host-receive-full | the host utility's receive on the seven captures: every gate equal to the model (48 radials and 49,152 gates in six scenes, 56 and 57,344 in dwell_full) |
| coverage | 96.0% of the lines of rtl/ (5,238 of 5,457, bar 90%) |
| sim-x | 5,915 samples of the control outputs after reset, none unknown |
| cdc, boundary | shipping netlist: 50,780 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,675 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 133.5 MHz); bitstream 2,252,259 bytes, USERCODE 0x434D0105; flash image in the protected layout |
| seeds | 4 of 4 seeds meet every clock; dsp_clk 133.5, 129.8, 127.0, 127.8 MHz (seeds 4, 1, 2, 3) |
| upgrade | committed seed 4 meets every clock (dsp_clk 131.9 MHz); bitstream 2,254,577 bytes, USERCODE 0x434D8105; input delay check PASS |
| upgrade-seeds | 4 of 4 seeds meet every clock; dsp_clk 131.9, 131.3, 134.0, 129.0 MHz (seeds 4, 1, 2, 3) |
| upgrade-cdc, upgrade-boundary | 51,368 clocked elements, the same rows, PASS; 43,263 dsp_clk registers, no logic between units, PASS |
| upgrade-flash, image-select | both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 98 of 98 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 34 CI cases under both masks, 6 upgrade cases |
| upgrade-coverage, upgrade-sim-x | 96.0% (5,260 of 5,477 lines), upgrade cases included; 5,915 samples, none unknown |
| host-test, host-test-plant | 173 passed against the fake unit; 173 of 173 planted faults caught |
| sim-host-plant | the eight bridge cases with a planted fault each (the H-13 case `upgrade_golden_runs` among them) and the receive check with a planted gate, every plant caught |
| sim-gate | shipping netlist: `mixed` (1,953 checks, 1,285 s), `reset_link` (1,540 checks, 1,006 s) and `protocol` (133 checks, 99 s) passed, every packet equal, reset and output-buffer monitors on the netlist's nets |
| upgrade-sim-gate | upgrade netlist: `mixed` (1,953 checks, 1,290 s), `reset_link` (1,540 checks, 990 s), `protocol` (133 checks, 109 s) and `up_bank_switch` (3,041 checks, 1,377 s, upgrade decision set) passed |
| sim-upgrade-load | the run's upgrade bitstream (2,254,577 bytes) through the command port with the testbench's own host: 1,052,270 checks passed in 4,566 s for 4.46 s of device time; 35 sectors erased, 8,807 pages, CRC 0x02FB4394; after the reload VERSION 0x00010005, BUILD_ID 0x434D8105 and FZ_STATUS bit 8 set; confirmed 12.9 us after START |
| host-upgrade-load | the same bitstream with the host utility `cmdu upgrade --force` through the bridge: exit status 0 after 4,836 s; 4.442 s of device time in 4,837 s of testbench wall time; 36 erases (35 sectors and the record), 8,808 programs (8,807 pages and the record) at 309.5 us each, CRC 0x02FB4394 read back, REBOOT at 4,441.038 ms, reload, trial confirmed by BOOT_CONFIRM 0x434D8105 at 4,441.169 ms; the reload's flash holds the image byte for byte and loads the working image; 3,442,237 checks passed |

## Schedule

The jobs ran within the 15 cores, at most 15 threads at once, and the
run ended after 108.5 minutes against the 141 minutes of the plan
(runs/schedule-release-1.5.md). The host utility's load set the end, as
planned. It started at 27.8 minutes instead of 41, because both seed-4
runs took 18 to 22 minutes on the idle machine instead of the 30 of the
plan, and took 80.7 minutes against the 100 planned. The gate-level cases
ran 17 to 23 minutes each against release 1.3's 21 to 29. The longest
chains are given in the following table, in minutes from the start.

| job | threads | planned start | planned end | start | end | wall |
|---|---|---|---|---|---|---|
| synth, upgrade-synth | 1 | 0.0 | 6.0 | 0.0 | 5.0, 5.3 | 5.0, 5.3 |
| seed-4, upgrade-seed-4 | 1 | 6.0 | 36.0 | 5.0, 5.3 | 23.1, 27.3 | 18.1, 22.1 |
| upgrade-flash | 1 | 40.0 | 41.0 | 27.8 | 27.8 | 0.1 |
| sim-upgrade-load | 1 | 41.0 | 118.0 | 27.8 | 104.0 | 76.2 |
| host-upgrade-load | 1 | 41.0 | 141.0 | 27.8 | 108.5 | 80.7 |
| upgrade-sim-gate-mixed | 4 | 22.0 | 51.0 | 20.7 | 42.3 | 21.6 |
| upgrade-sim-gate-up_bank_switch | 4 | 29.0 | 57.0 | 26.2 | 49.2 | 23.0 |
| sim-gate-reset_link | 4 | 57.0 | 79.0 | 47.3 | 64.1 | 16.8 |
| seed-1 | 1 | 79.0 | 109.0 | 51.0 | 92.8 | 41.8 |

```
release_run: ran 47 of 47 jobs passed in 108.5 min, at most 15 of 15 threads at once
real	108m32.602s
user	953m44.469s
EXIT 0
```

## Timing

Every seed of both images meets every clock. The dsp_clk figures in MHz
are given in the following table, with release 1.4's for comparison. The
24 crossing pairs are within their bounds and every region keeps its free
share on every run, and no run printed a hold violation. The netlists and
figures are those of floorplan trial 9 to the tenth of a megahertz
(runs/floorplan.md).

| Image | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| shipping, release 1.4 | 131.9 | 140.2 | 133.3 | 135.6 |
| shipping, release 1.5 | 133.5 | 129.8 | 127.0 | 127.8 |
| upgrade, release 1.4 | 132.2 | 119.0 | 111.8 | 132.8 |
| upgrade, release 1.5 | 131.9 | 131.3 | 134.0 | 129.0 |

```
dsp_clk                                    120.0   133.5 PASS   129.8 PASS   127.0 PASS   127.8 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
dsp_clk                                    120.0   131.9 PASS   131.3 PASS   134.0 PASS   129.0 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
seed 3: crossings: 24 clock pairs within the listed bounds, PASS
seed 3: region_report: 11 regions, the window and fuzzy regions keep a tenth free
```

The lowest run, shipping seed 2 at 127.0 MHz, fails first in an
accumulator lane's read-out control (runs/floorplan.md, trial 9). The
committed seed's worst dsp_clk path runs from a configuration stage's
address register into a front's read-data register (1.85 ns of logic,
5.64 ns of routing).

## Upgrade loads

Both loads took the run's own upgrade bitstream (2,254,577 bytes, USERCODE
0x434D8105) and upgrade flash image from the release build folder, each in
a clone of e921d37 whose testbench model was built at the start of the run.

```
4459367.381 us  image of 2254577 bytes loaded in 4459.305 ms: 35 sectors erased, 8807 pages, CRC 02fb4394, 114972 status reads
4459418.259 us  after the reload: VERSION 00010005, BUILD_ID 434d8105, FZ_STATUS bit 8 1
upgrade_load_full: 1052270 passed, 0 failed
```

```
PASS upgrade_load_full            4838 s
    cmdu upgrade: exit 0 in 4836.2 s
    unit: BUILD_ID 0x434D8105, BOOT_STATE 3, record ARM START CONFIRM, reload_1.bin holds the image (CRC 0x02FB4394)
    upgrade: crc 0x02FB4394; REBOOT at 4441.038 ms, reload at 4441.041 ms, trial confirmed by BOOT_CONFIRM 0x434D8105 at 4441.169 ms of simulated time
    8808 page programs, 309.5 us each
    simulated 4.442 s in 4837 s of testbench wall time, case 4837 s; cmdu exit 0
```

The host utility's load took 4.442 s of device time, against 4.44 s
expected from the shortened loads (runs/host-load.md) and 4.459 s for the
testbench's own host. The simulation ran at 0.92 ms a second. It runs with
`--force`, because the upgrade testbench reports the upgrade's BUILD_ID
before the load, which a shipped unit does not.

## Placement

runs/placement.png is the shipping image's committed seed of this run
(colour by unit, region outlines), drawn by `scripts/placement_png.py`.
The sequencer lies in its rectangle above the window row.

## Resources

The shipping image uses 46,999 LUTs, 49,796 flip-flops, 140 block RAMs and
93 multipliers; the upgrade image 47,485, 50,364, 141 and 93 (nextpnr's
device utilisation of the committed seed). The 80 flip-flops more than
release 1.4 in each image are the registered occupancy of the eight
compressors.

## Not run or not checked

The long-route lists of runs/long-routes.md were not made again. The
host utility's full load ran with `--force` only, so its survey of an
equal image on a large image was not run at full size. The release's
bitstreams were not loaded into a device.

## After the release

The committed-seed stage now also takes the seed run's net delays, so
`make pnr` no longer runs nextpnr a second time to write the same
`delays.tsv` (92c5809). `make pnr` at 92c5809 in the release clone, whose
identity had stepped to 1.6, synthesized again, placed and routed seed 4
(dsp_clk 133.1 MHz, every clock met) and passed in 23.6 minutes. Its
`delays.tsv` is byte for byte the seed run's, and the route, crossing,
region and input delay checks passed on it. The upgrade image and the gate
models were not built again after this commit or after 50292d6, which
moves the testbench's byte readers into a header.
