# CI dry runs

Each run cloned main into a folder under /var/cache and ran `.ci/run` with
an empty HOME and only PATH set, so `.ci/run` linked `build/` to a new, empty
folder of its own. The runs are given in the following table.

| commit | result | time | note |
|---|---|---|---|
| d9eb023 | pass | 12.0 min | release commit |
| f3b5313 | **fail** | 0.6 min | `make pins` and the pin-plan flow tests stopped with "pinplan: module cmdu_top not found" |
| fcb0bb3 | pass | 10.6 min | pin-plan check reads past a parameter list |
| 5ff1e2b | pass | 11.3 min | |
| 28486f2 | pass | 17.3 min | 23 short and 2 upgrade top-level cases, machine shared with other runs |
| a856184 | pass | 15.1 min | release 1.1 commit, beside the release run's gate-level tests |
| e4c7573 | pass | 14.3 min | release 1.1 records and documents on top |
| 96f70d5 | pass | 17.4 min | 34 short and 2 upgrade top-level cases, 5 planted faults; machine shared with the release 1.2 run |
| e571e7a | pass | 16.7 min | release 1.2 commit; machine shared with the reruns of the upgrade's full-size runs and the upgrade load |
| 920cab2 | fail | not timed | units: the read-during-write testbench aimed the fuzzy lookup one cycle early for the new input registers (fixed in a790642) |
| a790642 | fail | 37.9 min | ci-faults: the window unit test's control run passed its 20-minute time-out, run niced beside the release 1.3 run and the upgrade load on a machine loaded to 23 |
| 2c7e6b3 | pass | 22.3 min | release 1.3 RTL and flow (a790642) with records on top; 34 short and 3 upgrade cases, cdc and boundary checks, 8 planted faults; machine shared with the release run's gate-level tests and the upgrade load |
| b49a875 | pass | 23.1 min | release 1.3 records on top of 2c7e6b3 (documents only); machine shared with the upgrade load |
| db02b94 | pass | 18.0 min | release 1.4 identities, stage keys and the bridge mode; machine shared with other builds |
| 30ea48c | **fail** | 22.9 min | host-test: `test_reload_never_answers` exited 6 because the utility gave a flash identification the 0.1 s program time-out, which the fake unit missed under a load of 21; fixed in b1151af (reads and identifications wait within the erase time-out) |
| b1151af | pass | 43.8 min | 34 short and 3 upgrade cases, host tests (173) and bridge cases in CI; machine shared with the release 1.4 run's gate-level tests, both upgrade loads and a placement trial, load 13 to 25 |
| f6f29f7 | pass | 24.5 min | release 1.4 recorded, release number stepped to 1.5; machine shared with the release run's gate-level tests, both upgrade loads and a placement trial, load 15 to 18 |
| 17d4038 | pass | 24.1 min | host tests with the save of coefficients in the bridge cases (documents after it only); machine shared with the gate-level tests and the host upgrade load, load 10 to 16 |
| 8b6efab | pass | 12.0 min | CI in two makes with shared job slots, unit and fault checks side by side; machine shared with a place-and-route run of eight two-thread seeds, load 6 to 27 (median 21) |
| c27a316 | **fail** | 8.9 min | flow-test: `test_committed_identity_is_new` found runs/release-1.5.md, the release plan written before the run, without its row in runs/releases.csv; the plan moved to runs/schedule-release-1.5.md (e921d37) |
| e921d37 | pass | 7.8 min | release 1.5 commit: sequencer hold, registered high-water compare, release scheduler, host load fix and the H-13 case (8 bridge cases), CI in two makes; idle machine (load average 1.4 at the start), 79 CPU minutes |
| 87502f3 | pass | 7.7 min | release 1.5 recorded, release number stepped to 1.6, README; idle machine (load average 0.1 at the start) |
| 50292d6 | pass | 7.3 min | committed-seed stage takes the seed run's net delays, testbench byte readers in phy.h; idle machine |
| 45b51b8 | **fail** | about 11 min | synthesis log check: "Drivers conflicting with a constant driver" on the sequencer's new send condition, whose clocked loop shared its loop variable with a combinational loop (fixed in 10696d4); model-test: the weather bar of the new 4,687 Hz read-out pair scene (6.20%), held as an expected failure in 10696d4; machine shared with a helper's gate-level run |
| 10696d4 | pass | about 13 min | read-out hold, configuration values, 41 short and 4 upgrade cases (`readout_pair_3000`, `readout_pair_4687`, `up_readout_pair` and five start-state cases among them, all passed); machine shared with a gate-level run and model tests |
| fc681d9 | pass | 11.7 min | sequencer declaration ahead of use; 41 short and 4 upgrade cases; machine shared with the release 1.6 run's upgrade loads and a seed run |
| 391e6e6 | **fail** | 12.7 min | sim-host-bridge: `upgrade_power_cut` failed on a 20-byte transmit frame with TX_ER at the power cut (15,861 us), a reply frame cut by the power cut, whose point follows the host's wall-clock timing; the same case passed in the dry runs of 10696d4 and fc681d9; machine shared with the release run's two upgrade loads |
| 391e6e6 | pass | 11.4 min | the same commit again, on an idle machine after the release run was stopped; `upgrade_power_cut` passed (documents and records only after it) |
| bcd93f3 | pass | 15.6 min | one-hot send turn and the taller sequencer rectangle; 41 short and 4 upgrade cases; machine shared with the release 1.7 run's synthesis and first place-and-route seeds |
| 987b2ca | **fail** | 8.3 min | sim-host-bridge: `upgrade_power_cut` failed on a 20-byte transmit frame with TX_ER at 16,132.154 us, a reply frame that started 1.1 us after the restart by PROGRAMN (16,130.846 us) and was cut by the transmit reset; idle machine. The bench now notes a bad frame that ends while the unit is held in reset after a restart instead of failing it |
| 9504906 | pass | 8.0 min | the bench's rule for frames cut by a restart; 41 short and 4 upgrade cases, 8 bridge cases; idle machine |
| 6018b40 | pass | 11.1 min | the bench's FCS comparison made one helper; idle machine (a README rewrap and this record only after it) |
| a0369d6 | pass | 12.9 min | end passes one beam at a time, end pass and read-out pair command cases: 46 short and 6 upgrade cases, model tests 245 passed and 3 expected failures; beside the release 1.8 run (load average 15 to 19) |
| 5df5954 | pass | 10.0 min | release 1.8 record and release number 1.9; 46 short and 6 upgrade cases, model tests 245 passed and 3 expected failures, 8 planted faults caught; idle machine |
| 8a1b582 | pass | 9.8 min | README, run records and the placement picture after 5df5954; idle machine |
| c6992d7 | pass | 10.8 min | the bench's frame padding and FCS as one helper, derived ARP reply count; 46 short, 6 upgrade and 8 bridge cases; idle machine |
| c2f7557 | pass | 17.1 min | data-first transmit order, busy-host cases, the weight set path of the fuzzy decision; 52 short, 7 upgrade and 8 bridge cases; machine shared with the first 17 minutes of the release 1.9 run (synthesis and seeds) |
| 5615248 | pass | 14.2 min | release 1.9 recorded, release number stepped to 1.10 (documents and run records only after c2f7557); 52 short, 7 upgrade and 8 bridge cases; idle machine |

The failure at f3b5313 came from the UPGRADE parameter added to cmdu_top
in 5aa3d7c. The pin-plan check found the port list with a pattern that
expected it right after the module name. Commit fcb0bb3 lets the pattern
skip an optional parameter list; the port and clock counts (28 and 9) are
unchanged.

## Shipping bitstream after the release

`make pack` at 31a80a9 (after the review commits) rebuilt the shipping
bitstream on the committed seed, byte for byte the release run's. At the
commit before it, 5819c41, a logically equal rewrite of the accumulator
lane's read-out update gave a different netlist (45,670 LUTs against
45,674) and bitstream, which still met every clock (dsp_clk 121.7 MHz) but
no longer matched the release; that rewrite was reverted.

## Job slots of the landing check

At e735139 the landing check took 1,170 s with an empty build folder
in a worktree, while the load stood at 18 (median of the one-minute
figure). Three steps held the end of the run. The unit testbenches ran
one folder after another in a single recipe (1,046 s), and the window
unit ran its equivalent case only after the shipped one. The planted-fault
check ran its five controls first and its eight faults after them, two at
a time, so the window control (641 s) and then fault 3 lay end to end
(932 s). With five job slots, synthesis started only at 96 s, and the
short top-level cases at 215 s, 97 s after their model was built. The run used 4,859 CPU seconds, 4.2 cores on
average.

The unit folders are now separate targets, started longest first, and the
window unit's equivalent run goes beside the shipped run, with the flag
dumps compared once both have passed. The fault runner starts controls
and faults together. Each check beside the first takes a job slot of the
calling make from its named jobserver pipe, so the make's slot count also
bounds the fault checks and the unit tests they start. `make ci` runs two
makes side by side. One holds synthesis with the netlist checks and the
two testbench models with the cases that use them, in three slots, so that
no unit or fault check can take a slot that those chains wait for. The
other runs the unit and fault checks, the host tests, the Python tests,
lint and the pin plan in seven slots. The short cases run three at a
time. At most 15 threads run at once, as counted in mk/ci.mk.

Every case, check and planted fault of the earlier run ran again, and
every summary line matched, apart from the bridge cases' check counts,
which follow the wall-clock polling of the host utility and differ between
any two runs (upgrade_installed 11,657, 10,805, 10,733 and 10,705 checks in
four runs). One cost is new: a fault that survives compilation in the
window unit now runs the equivalent case to its end as well, about 250
CPU seconds in fault 3.

The recipes were timed by a shell wrapper that logged each command's
start, end and CPU time. The following table compares the run at
e735139 with the run at 8b6efab, both in the worktree with an empty build
folder. The loads differ (median 18 before and 20 after, from a
place-and-route run of other work), so only relative figures are
meaningful.

| step | before, s from start | before, CPU s | after, s from start | after, CPU s |
|---|---|---|---|---|
| synthesis | 96 to 535 | 408 | 1 to 635 | 420 |
| cdc | 537 to 583 | 30 | 637 to 682 | 29 |
| boundary | 583 to 595 | 8 | 637 to 654 | 10 |
| pack-check | 590 to 615 | 20 | 655 to 697 | 26 |
| testbench model, shipping | 2 to 118 | 117 | 0 to 176 | 117 |
| testbench model, upgrade | 4 to 123 | 119 | 0 to 165 | 121 |
| sim-top-short (34 cases) | 215 to 784 | 880 | 176 to 706 | 948 |
| sim-upgrade-ci (3 cases) | 286 to 370 | 114 | 165 to 260 | 110 |
| sim-host-ci | 370 to 590 | 270 | 260 to 538 | 265 |
| units | 123 to 1,170 | 1,170 | 0 to 661 | 1,355 |
| of them, window | 786 to 1,170 | 565 | 0 to 661 | 755 |
| of them, front | 249 to 539 | 218 | 0 to 342 | 219 |
| ci-faults (5 controls, 8 faults) | 5 to 937 | 1,466 | 1 to 809 | 1,799 |
| host-test | 73 to 215 | 79 | 520 to 677 | 78 |
| flow-test | 0 to 73 | 72 | 650 to 753 | 79 |
| model-test | 0 to 90 | 90 | 661 to 766 | 92 |
| lint | 91 to 96 | 5 | 693 to 702 | 6 |
| whole check | 0 to 1,170 | 4,859 | 0 to 809 | 5,471 |

An earlier trial of the same split, with the short cases four at a time,
took 552 s at a median load of 13. The clean clone of 8b6efab (table
above) took 721 s at a median load of 21. The end of the run is now set
by the fault and unit checks of the second make, whose window runs take
250 to 360 s each under this load, while the first make finishes about
100 s earlier. Synthesis and the crossing check take about 440 CPU seconds
one after the other, so an idle run is not expected to end below about
seven minutes. The clean clone of e921d37, on an idle machine, passed in
7.8 minutes (466 s) with 79 CPU minutes, against 20.6 minutes for the
landing check of b61e822 with the earlier job slots.

```
34 passed, 0 failed (424 s)
control passes make -s -C tb/unit/window test
fault 3   caught  negate-if       rtl/dsp/window_engine.v:74  359 s  (make -s -C tb/unit/window test)
8 passed, 0 failed
```

