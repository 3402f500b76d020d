# State after configuration from random start values

Tree: commit b198ae4 (the start-state cases), RTL as at fc1c4fb. Command:
`make -C tb/top build JOBS=3`, then `run_cases.py --set ci --jobs 3` on the
shipping model. Verilator 5.046, on a machine shared with other jobs
(load average 7 to 9).

## Cases

The five start-state cases build the model with every variable that has
no initial statement at a value drawn from the seed (`--random-init`), and
read the values that the interface gives for after configuration before
any write. All five fail on this RTL, as expected before the registers and
memories get their configuration values. The results are given in the
following table.

| Case | Seed | Link clocks | Checks passed, failed | Wall time | Failures |
|---|---|---|---|---|---|
| start_state_1 | 1 | yes | 629, 8 | 3 s | FRAMES, CRC or CUT 1 on every beam, ACC_FAULTS 1 on beams 1 and 3, membership 2,560 of 4,096 words and FZ_WEIGHT 10 of 32 nonzero |
| start_state_2 | 2 | yes | no summary | 0 s | the accumulator lane 3 read-during-write check ends the run at 0.25 us (gate 896) |
| start_state_3 | 3 | yes | 631, 7 | 4 s | a 1-byte transmit frame at 0.270 us, FRAMES, CRC, LOCK or CUT 1 on every beam, membership 2,560 and FZ_WEIGHT 10 words nonzero |
| start_no_clock_4 | 4 | none | 639, 7 | 2 s | a 1-byte transmit frame at 0.270 us, STATUS 0x33F (beams 0 and 1 locked), ACC_FAULTS 1 on beams 0 and 2, membership 2,560 and FZ_WEIGHT 10 words nonzero |
| start_no_clock_8 | 8 | none | 639, 6 | 1 s | STATUS 0x32F before and after the tables (beam 1 locked), ACC_FAULTS 1 on beams 0 and 3, membership 2,560 and FZ_WEIGHT 10 words nonzero |

Sequencer STATUS bits 19:16 read 0 in every case that got that far, while
ACC_FAULTS read 1, and the range correction read zero throughout. Every
nonzero table word of a case holds the same value (0x3A and 0x6A for seed
4, for example), because Verilator draws one start value for a whole
array. The 2,560 membership words are every word of features 0 to 4 in
both banks.

Besides the failed checks, every case printed 5 to 10 ERROR lines from the
design's own simulation checks in the DSP domain (link reader credits
above 8, sequencer verdict, queue and table checks, accumulator gate order
and read-out checks). These checks sample their inputs at the first clock
edge, while the domain reset is asserted but has not yet cleared the
registers, so they fire on the start values. In runs by hand with time
marks on seeds 1 to 6, links running, every such line came between 0.20
and 0.26 us, and one seed (2) reached the read-during-write `$fatal`. The transmit frames come from `gen_kind` of the
transmit generator, whose start value drives TX_EN for one or two bytes
before the first `eth_tx_clk` edge in reset.

Without `--random-init` the same case passed on both forms (637 checks
each, links running and no link clocks), and bridge mode refused
`--start-state`.

## Other CI cases

All 34 other CI cases passed on the same model in the same run, which took
364 s at three cases at a time. The start-state cases add 12 s of wall time
to it in all.

## Upgrade image

The same five cases on the upgrade model (`make -C tb/top build UPGRADE=1
JOBS=3`, `--image upgrade`) failed in the same way, with 3,072 membership
words (features 0 to 5) and 24 FZ_WEIGHT words (both weight sets) nonzero
in place of 2,560 and 10.

## Not run

The coverage build and the gate-level netlist were not run with the
start-state cases, and no upgrade case other than these five was run.

## After the mend

The registers and memories behind these values were given their
configuration values in the RTL, the per-unit reset copies start set, the
transmit generator's byte kind starts idle, and the design's simulation
checks start when their first reset ends. The five cases at commit 7316ba2
(shipping model, six at a time) gave the results in the following table.

| case | checks | STATUS after start-up |
|---|---|---|
| start_state_1 | 637 passed, 0 failed | 0x0F3 |
| start_state_2 | 637 passed, 0 failed | 0x0F3 |
| start_state_3 | 637 passed, 0 failed | 0x0F3 |
| start_no_clock_4 | 645 passed, 0 failed | 0x30F |
| start_no_clock_8 | 645 passed, 0 failed | 0x30F |

No log holds an ERROR line, and no case fails on a transmit frame.
