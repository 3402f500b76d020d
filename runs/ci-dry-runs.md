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
