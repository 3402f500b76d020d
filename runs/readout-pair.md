# Two read-outs of a beam in a row, before the mend

Tree: commit def4a23 (RTL as at fc1c4fb). Verilator 5.046, shipping and
upgrade models built with `make -C tb/top build JOBS=3` (and `UPGRADE=1`),
cases run three at a time with `run_cases.py --case NAME`.

## Input

Two sweeps of two radials, N = 16, the four beams within 10 us of each
other (skews 0, 6, 10 and 3 us) and the second sweep one pulse interval
after the slot of the lost radial's pulse 15 (scene setting
`sweep_gap_pulses` 0). Radial 1 of the first sweep is lost on every beam
(`lose:1`). The sequencer closes radial 1 as a predicted radial one skew
allowance after its nominal end and radial 2 with the sweep end flag at the
verdict of the second sweep's first frame, which is P - 100 us later. At
3,000 Hz the second read-out starts 20 us after the first has ended, and at
4,687 Hz it waits behind the first in the lane's queue.

## Results

The results on the current RTL are given in the following table. Every
failure is one the mend must remove.

| case | image | checks | wall time | DROPPED | TX_STATUS 15:0 | buffer high-water | flag packets of radial 0 missing |
|---|---|---|---|---|---|---|---|
| readout_pair_3000 | shipping | 1,684 passed, 16 failed | 32 to 57 s | 11 | 0 | 124 of 124 | gates 512+ on beams 2 and 3 |
| readout_pair_4687 | shipping | 1,656 passed, 19 failed | 20 to 42 s | 14 | 1 | 123 of 124 | gates 512+ on every beam |
| up_readout_pair | upgrade | 1,664 passed, 19 failed | 24 to 27 s | 14 | 1 | 123 of 124 | gates 512+ on every beam |

The predicted radial 1 also lost one flag packet (gates 0+ of beam 2 at
3,000 Hz, of beam 3 at 4,687 Hz), and 8 (3,000 Hz) or 9 moment packets of
radial 2 were dropped. At 4,687 Hz the lost input word made the first
three flag words of beam 3's radial 0 differ, on both images:

```
FAIL  17420.963 us  DROPPED reads 14 after the traffic, expected 0
FAIL  17420.963 us  TX_STATUS bits 15:0 read 1 after the traffic, expected 0
FAIL  17430.630 us  missing packet: flag beam 0 sweep 1 radial 0 gates 512+
     mismatch flag beam 3 sweep 1 radial 0 gates 0+: gate 0 flag word: expected 628f (flag 0 rv 1 sg 1 nrec 5 score 15), got 620f (flag 0 rv 1 sg 1 nrec 4 score 15)
     mismatch flag beam 3 sweep 1 radial 0 gates 0+: gate 1 flag word: expected 6314 (flag 0 rv 1 sg 1 nrec 6 score 20), got 6296 (flag 0 rv 1 sg 1 nrec 5 score 22)
FAIL  17430.630 us  109 packets differ from the model in the drop count alone
FAIL  17430.630 us  sweep 1 ends at radial 2: flag packet of beam 0 radial 0 gates 512+ never sent
```

No flag word of radial 2 differed in these runs. The flag-map latency
check passed (worst 781.5 and 780.1 us), and no link counted a bad CRC or
a truncated frame.

The sequencer unit cases `predicted_then_lost_end_3000` and
`predicted_then_lost_end_4687` (43 checks passed and 4 failed each, 3.2 and
2.3 s) request the lost sweep end 28,000 to 29,188 cycles and 25,612
cycles after the predicted radial, against 61,440 needed. Their check that
a valid read-out is not held passed, and it failed on a copy of the log
with one valid request moved 1,000 cycles late.

## Why sweep_lost_end passes

Every scene starts a sweep three pulse slots after the last one, so in
`sweep_lost_end` the two closes come more than a millisecond apart. The
skew of the mixed scene does not hide the defect. The same inputs run once
each outside the case table gave the results in the following table.

| variant | result |
|---|---|
| readout_pair_3000 and 4687 scenes with a gap of three slots | pass, DROPPED 0, all 24 flag packets from radial 0 on |
| readout_pair_3000 with the mixed scene's skews (0, 20, 50, 10 us) | fail, DROPPED 9 |
| mixed 4 x 2, lose:3, gap 0 | fail, DROPPED 16, four flag packets of valid radial 2 missing |

## Also run, and not run

The 36 CI cases of the shipping image ran at this tree: the 34 older ones
passed (320 s for the set) and the two new ones failed as above. `make
plant` caught its byte in the loopback and in mixed, and `make -C
tb/unit/seq test` gave 2,890 passed and 8 failed. `make -C tb/top
upgrade-ci UPGRADE=1` passed up_shipped, up_bank_switch and
up_shipping_confirm and failed up_readout_pair. The other upgrade cases,
the full-size runs, coverage and the gate-level runs were not run. A radial
cut by a DSP reset or a disable and followed closely by a lost sweep end
has no case yet.

## After the mend

The scan sequencer holds a generated read-out until 512 us after its beam's
previous request, 1,024 us after one with the sweep end flag (specification
section 8.4). The same cases at commit 7316ba2 (shipping model built with
`make -C tb/top build`, cases run six at a time) gave the results in the
following table.

| case | checks | DROPPED | TX_STATUS 15:0 | buffer high-water | flag packets from radial 0 on | worst flag-map latency |
|---|---|---|---|---|---|---|
| readout_pair_3000 | 1,854 passed, 0 failed | 0 | 0 | 123 of 124 | 24 of 24 | 781.5 us |
| readout_pair_4687 | 1,854 passed, 0 failed | 0 | 0 | 123 of 124 | 24 of 24 | 780.1 us |

The high-water mark is taken in the lost sweep end's read-out, 217 us after
its start, and the bench's figure is up to two blocks high because a
returned block counts as spare two cycles late, which fits the 121 blocks
of the in-step design case (specification section 9.3). The sequencer unit
cases `predicted_then_lost_end_3000` and `_4687` pass 119 checks each,
compared with the model's closes as well. `up_readout_pair` on the upgrade
image is covered by the CI dry runs (runs/ci-dry-runs.md).
