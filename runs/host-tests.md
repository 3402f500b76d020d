# Host utility tests

Tree: the host test branch at 1bd9097, with the host utility of main at
94a4b42 merged in (release 1.4 identities, BUILD_ID 0x434D0104 and
0x434D8104). Python 3.11.7, Verilator 5.046. The tests were written from the
user guide (Host Utility, sections 1 to 7) and run the utility as a black
box. Every run shared the machine with a place and route run.

## Fake unit

`make host-test` ran 173 tests in 130 s: 168 passed and 5 failed, the
same five in each of three runs. The slowest test is the full-rate receive
(21 s); every other one takes 5 s or less. `make host-test-plant` ran every
test with its planted fault, and all 173 were caught (157 s). A test that
fails without its plant counts as caught too, so the plant run shows the
check of the 168 passing tests.

The failing tests are given in the following table. Each stays in and is
listed as a known issue of the utility.

| test | finding | what the utility does |
|---|---|---|
| test_engine.py::test_reset_transmit_with_every_reply_lost | H-3 | waits for the reply of the write that sets SOFT_RESET bit 3; when that reply is lost, the retransmission gets none (the transmitter is in reset), and it ends with exit 4 and the transmitter left in reset |
| test_upgrade.py::test_upgrade_second_instance | H-4 | the second run reads ID before it takes the lock, so the first run counts one foreign command and stops with exit 6 before the first page; the second is refused with exit 7 as it should be |
| test_upgrade.py::test_lost_poll_replies[program] | | one lost FLASH_STATE reply costs a reply time-out (0.25 s) longer than the program time-out (0.1 s), and the upgrade ends with exit 6, "flash port still busy after 0.1 s (program of 0x400000)" |
| test_upgrade.py::test_lost_poll_replies[identification] | | the same for operation 6, "flash port still busy after 0.1 s (identification)", before any write |
| test_configure.py::test_configure_readback_mismatch | | exit 6 and the mismatch line on the standard error are right, but no JSON object is printed, so `mismatches` is never reported |

The full-rate receive (H-18, 115,200 packets at 7,500 a second through the
socket) passed five times with the machine's load average near 3. Run
earlier beside a full test run and two testbench builds, against the
utility as it stood before it reached main, it lost 30,081 packets (and,
before it had `--duration`, never reached its count and was stopped after
600 s). The result depends on the load of the host.

Two faults of the fake unit were found by the first runs and fixed: an
operation's effect came a few microseconds after the port showed it idle,
so a poll could see the port idle before a read had filled the page buffer,
and a lost-reply fault also lost the stored reply sent again to the
retransmission. The first plant run hung for 30 minutes in the socket
receive whose count is never reached: the test killed the utility at its
time-out, but the utility's worker process, left with parent 1, kept the
output pipes open. The tests now run the utility in a process group of its
own and kill the group. A receive that is killed leaves its worker running,
which is listed as a weakness of the utility. The full-rate plant first
sent faster (200,000 packets a second asked, fewer reached), which the
utility took without a loss, so it now drops one packet instead.

## Fixes after the first runs

The five failures above were faults of the utility or of one test, and
each was fixed on main. The fixes and the runs after them are given in the
following table.

| test | fix | commit |
|---|---|---|
| test_upgrade_second_instance | the upgrade lock is taken before the first command | ae22dfb |
| test_lost_poll_replies[program] | time spent retransmitting a poll is not counted against the operation's time-out | ae22dfb |
| test_configure_readback_mismatch | configure prints its report when it stops on a mismatch | ae22dfb |
| test_reset_transmit_with_every_reply_lost | the setting write is sent once, and a command left unanswered ends its session, so the clearing write is executed and not dropped as stale | ae22dfb, dba7ca6 |
| test_lost_poll_replies[identification] | the test rested on the fake unit's operation ending before the retransmission; the fake unit now holds the operation until both replies are lost | e6d178c |

After these, `python3 -m pytest -q tests/host` gave 173 passed in three
runs on an idle machine (131 s each), and the plant run caught all 173.
Run beside the release 1.4 run (load about 13), one run in four or five
failed test_keep_coefficients_after_power_up: after its power cut the fake
unit answered nothing, because it bound its port again while its serving
thread still held the closed socket. The fake unit now retries the bind
for up to a second (1bd1617), and ten runs of the test passed under the
same load.

## Through the bridge

`make sim-host-ci` (two jobs) took 102 s. The cases are given in the
following table.

| case | build | result | wall time | testbench checks |
|---|---|---|---|---|
| status_config_shipping | shipping | pass: status items, 5,141 words written, 3,619 read back equal, save equal | 12 s | 1,547 |
| status_config_upgrade | upgrade | pass: 4,148 words read back equal, save equal | 13 s | 1,683 |
| upgrade_installed | upgrade | pass: installed, record ARM START CONFIRM, CRC 0xB276D382, working image loaded | 40 s | 8,905 |
| upgrade_unprotected | upgrade | pass: refused with the factory check's fault texts, nothing written | 16 s | 7,895 |
| upgrade_foreign_identity | upgrade | pass: refused (USERCODE 0x12348102), nothing written | 16 s | 8,287 |
| upgrade_power_cut | upgrade | pass: exit 4 after the cut at the tenth program, rerun installed; golden, golden, working at the three restarts | 56 s | 12,376 |
| upgrade_lost_replies | upgrade | pass: 5 replies lost, installed | 39 s | 9,037 |
| sweep_lost_end receive | shipping | pass: 2 sweep files, 36 radials, 36,864 gates equal to the model | 71 s and 0.2 s | 2,691 |

The first bridge runs used a reply time-out of 1.5 s. The testbench's
trial lasts 1 ms of simulated time, 1.3 to 1.6 s of wall time, and a poll
lost in the reload was sent again only after the trial had fallen back, so
the utility reported exit 8. The cases now use 0.25 s.

`make sim-host-plant` caught all seven planted faults of the bridge cases
(for example "working region CRC 0xB276D382, image 0xC571E314" and
"cmdu upgrade ... exit 0, want 7") and the planted gate of the receive
check.

## Full-size captures

`make host-receive-full` ran `make sim-top-full` (7 scenes, 574 s, every
packet equal in the testbench) and then `receive` on each capture. Every
gate of every radial equalled the model: 48 radials and 49,152 gates in each
of six scenes and 56 radials and 57,344 gates in dwell_change, 352,256
gates in all, each receive in 0.2 to 0.3 s. The planted gate was caught in
weather_full and dwell_full.

## On the merged tree

With main at b1151af merged (commit 0f7c1f0), on a machine loaded to about
20 by a release run, `make host-test` gave 173 passed (184 s), `make
host-test-plant` caught all 173 plants (210 s), `make sim-host-ci` passed
every case (7 bridge cases and the receive, 179 s with two jobs, each case
two to three times its time on a quiet machine) and `make sim-host-plant`
caught all seven bridge plants and the planted gate (151 s). The bridge
status and configuration cases now also save with `--coefficients`, and on
the upgrade build that file equals `cfg/unit.toml` line for line but for
its comments.

## Not run

`make host-upgrade-load` (the 2,254,577-byte bitstream of `make
upgrade` through the bridge) did not run to its end. Two of its runs on
the loaded machine were stopped to give the release run's gate-level tests
more cores: first after 8,024 s at 5.25 s of simulated
time, before REBOOT, with 330,413 command datagrams delivered and answered,
and then, with a poll every 2 ms, after 1,445 s at 0.82 s of simulated time
with 198,798 round trips (2.1 to 27.1 us simulated, 2.0 to 48.9 ms wall).
No check failed in either part. At that pace the whole load needs about
3 s of simulated time, some 1.5 hours beside a release. The H-13 cover's top-level case
with a working image that does not load was not written. The fake unit's
times are far shorter than the device's, and its MAC-change deafness lasts
4 s where the review's case has 45 s.
