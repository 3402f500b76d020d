# Release 1.4 runs

Release commit: bed07b6. The release run was `make release` (the identity
check, `scripts/tools.sh release`, then `make -k -j8 all`) in a clean clone
of bed07b6, with an empty build folder under /var/cache and an empty HOME.
`make sim-upgrade-load` and `make host-upgrade-load` ran beside it, each in
a clean clone of bed07b6 with an empty build folder and HOME of its own.
Both loads took the release run's own upgrade bitstream and upgrade flash
image (copied out of its build folder, SHA-256 a3e09dde... and 7d74adda...),
because their first start, which placed and routed both images itself,
would have ended too late to be recorded; it was stopped after 65 minutes.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13, Rumur
from Debian. The machine was shared with a CI dry run, a placement trial
and, for the first two hours, the host tests' own load run, at a load
average of 13 to 25 on 15 cores.

A first start of the release at 913748d stopped in `make flow-test`: the
identity check of the flow tests found a BUILD_ID-shaped scratch value in a
host test. The value was changed (20da297) and the release started again
at bed07b6, together with the lost-poll test's fix.

## Steps and results

The steps of `make all` and their results are given in the following table.

| step | result |
|---|---|
| identity | release 1.4, VERSION 0x00010004, BUILD_ID 0x434D0104 and 0x434D8104, none of them in runs/releases.csv |
| tools | every tool of `scripts/tools.sh release` on PATH, pytest and NumPy imported |
| lint, pins | Verilator lint clean; 28 ports, 9 clocks, every ball, bank and I/O standard checked |
| flow-test, model-test | 248 passed, 47 skipped (tests on built images, which ran before the images existed; image-select below covers them); 223 passed, 37 full-size tests deselected |
| units | every unit testbench passed: link 331, Ethernet 849, window 168,240 in each build, weight-write timing 95 and 114, sequencer 2,804, accumulator 22,838, front 146 and reader flush 99, flash port 570, register bus 100, MDIO 14, cells 199,997 |
| sim-top-full | 7 full-size scenes, every packet equal to the model, each written to a pcap file; flag-map latency at most 731.0 us |
| coverage | 34 CI cases in the coverage build; 5,236 of 5,455 lines of rtl/ (96.0%, bar 90%) |
| sim-x | 5,915 samples of the control outputs after reset, none unknown |
| cdc, boundary | shipping netlist: 50,700 clocked elements, 3,217 crossing inputs matched to 75 rows, 34 Gray sources simulated, PASS; 42,595 dsp_clk registers, no logic between units, 108 shared flip-flops, PASS |
| pnr, pack, flash | committed seed 4 meets every clock (dsp_clk 131.9 MHz); bitstream 2,252,259 bytes, USERCODE 0x434D0104, product line in the first page; flash image in the protected layout |
| seeds | 4 of 4 seeds meet every clock; dsp_clk 131.9, 140.2, 133.3, 135.6 MHz (seeds 4, 1, 2, 3) |
| upgrade | committed seed 4 meets every clock (dsp_clk 132.2 MHz); bitstream 2,254,577 bytes, USERCODE 0x434D8104 |
| upgrade-cdc, upgrade-boundary | 51,288 clocked elements, the same rows, PASS; 43,183 dsp_clk registers, no logic between units, PASS |
| upgrade-seeds | **2 of 4 seeds meet every clock**; dsp_clk 132.2, **119.0 FAIL**, **111.8 FAIL**, 132.8 MHz (seeds 4, 1, 2, 3); the release bar of the committed seed and one other is met |
| upgrade-flash, image-select | upgrade as working image, shipping image as golden; both flash images load the working image, and the golden image once sector 0 is erased; both bitstreams carry their USERCODE |
| input delay check | 9 listed inputs carry their DELAYG in the netlist, placed design and bitstream of both images |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error |
| sim-upgrade-full | 98 of 98 runs passed: 8 full-size scenes under the shipped set with masks 0xFFFFFFFF and 0xA5A5A5A5 and under the upgrade set, the 34 CI cases under both masks, 6 upgrade cases |
| upgrade-coverage, upgrade-sim-x | 40 cases; 5,258 of 5,475 lines (96.0%); 5,915 samples, none unknown |
| host-test | 173 passed against the fake unit (137 s) |
| host-test-plant | 173 of 173 planted faults caught |
| sim-host-plant | the seven bridge cases with a planted fault each and the receive check with a planted gate, every plant caught |
| host-receive-full | the host utility's receive on the pcap files of the seven full-size scenes: every gate of every radial equal to the model (48 radials and 49,152 gates in six scenes, 56 and 57,344 in dwell_change) |
| sim-gate, upgrade-sim-gate | shipping netlist: `mixed` passed (1,953 checks, every packet equal, reset and output-buffer monitors on the netlist's nets) in 9,504 s against release 1.3's 1,714 s, its four Verilator threads getting about one core on the loaded machine; **`reset_link` and `protocol` had not finished** when the records were written. Upgrade netlist: `mixed` passed (1,953 checks) in 8,413 s; **`reset_link`, `protocol` and `up_bank_switch` had not finished**. The runs were stopped with the session |

## Timing

The dsp_clk figures of both images on the four seeds are given in the
following table, in MHz, with release 1.3's for comparison. Every other
clock of every run meets its target (ctl_clk at least 122.0 MHz against 50,
eth_tx_clk 166.9 against 125, eth_rx_clk 157.3 against 125, the link clocks
141.2 against 100, boot_clk 90.0 against 25), 24 crossing pairs are within
their bounds and every region keeps a tenth free on every run, and no run
printed a hold violation.

| Image | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| shipping, release 1.3 | 127.8 | 135.3 | 133.3 | 133.3 |
| shipping, release 1.4 | 131.9 | 140.2 | 133.3 | 135.6 |
| upgrade, release 1.3 | 134.7 | 132.2 | 126.9 | 127.9 |
| upgrade, release 1.4 | 132.2 | **119.0** | **111.8** | 132.8 |

The netlists differ from release 1.3's only in the VERSION and BUILD_ID
constants of the register bus. Both failing runs fail in the same path of
the sequencer, from a copy of its lane beam register through the pulse
compare, the table hit, the verdict and the same-radial check into a timer
(6 LUT levels, 1.67 ns of logic and 6.7 to 7.3 ns of routing). The placer
put the lane beam register in the Ethernet rectangle and one LUT of the
chain 30 to 50 rows away in the window and accumulator rectangles (README
known issues 1, 2 and 19).

```
clock                                     target       seed 4       seed 1       seed 2       seed 3
dsp_clk                                    120.0   131.9 PASS   140.2 PASS   133.3 PASS   135.6 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
dsp_clk                                    120.0   132.2 PASS   119.0 FAIL   111.8 FAIL   132.8 PASS
seed_table: 2 of 4 seeds meet every clock (4, 3)
seed_table: release bar met by committed seed 4 and seed 3
```

The critical path of upgrade seed 2, from its nextpnr log:

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.lane_beam_TRELLIS_FF_Q_1.Q
Info:    routing  2.79  3.19 Net ... (50,9) -> (51,59)
Info:    routing  2.34  5.71 Net ... (51,59) -> (47,26)
Info:      setup  0.00  8.94 Source u_sequencer.t_n.0.0_DO_TRELLIS_FF_Q.DI
Info: 1.67 ns logic, 7.27 ns routing
```

Holding the sequencer's logic in its rectangle was tried on the release
netlists after the run (runs/floorplan.md, trial 7).

## Placement

runs/placement.png is the shipping image's committed seed of this run
(colour by unit, region outlines), drawn by `scripts/placement_png.py`.

## Resources

The shipping image uses 47,148 LUTs, 49,716 flip-flops, 140 block RAMs and
93 multipliers; the upgrade image 47,592, 50,284, 141 and 93 (nextpnr's
device utilisation of the committed seed). Release 1.3 used 47,231 and
47,502 LUTs with the same flip-flop and block counts.

## Upgrade loads

`make sim-upgrade-load` loaded the release run's upgrade bitstream
(2,254,577 bytes) through the command port into the release run's upgrade
flash image, in the host order of specification section 15.2, with the
testbench's own host. It passed 1,052,270 checks in 7,380 s for 4.46 s of
device time.

```
4459367.381 us  image of 2254577 bytes loaded in 4459.305 ms: 35 sectors erased, 8807 pages, CRC 7ff0dbb5, 114972 status reads
4459418.259 us  after the reload: VERSION 00010004, BUILD_ID 434d8104, FZ_STATUS bit 8 1
4459549.536 us  confirmed 12.9 us after START, the trial is 1000 us
upgrade_load_full: 1052270 passed, 0 failed
```

`make host-upgrade-load` loads the same bitstream with the host utility
through the bridge. It had not finished when the session's records were
written (more than 150 minutes). An earlier run of the same case on the
host test branch, against that branch's own upgrade bitstream, reached 5.25
s of simulated time in 8,024 s without reaching REBOOT and no check had
failed when it was stopped (runs/host-tests.md). Why the load through
the bridge needs more device time than the testbench host's 4.46 s was not
analysed. The full upgrade through the bridge is shown only on the short
synthetic images of the CI cases (installed, power cut and rerun, lost
replies) and in the bridge runs of runs/host-bridge.md.

## Not run or not checked

The long-route lists of runs/long-routes.md were not made again for this
run. The host utility changed after bed07b6 in two places that the release
did not run again in full: a flash read or identification now waits within
the erase time-out instead of the program time-out (b1151af), and the fake
unit of the host tests binds its port again after a power cut (1bd1617).
Their host tests and bridge cases ran again in the CI dry run of the final
commit (runs/ci-dry-runs.md); the full upgrade load through the bridge did
not.
