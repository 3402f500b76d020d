# End passes behind a read-out of four beams in step

## Cause

The window engine's end passes took turns between beams one operation at a
time. At a sweep end of the four beams in step, the first end-pass flag
packets of all four beams therefore opened within 0.2 us of the stream's
end and reserved 16 blocks together. The packetizer reserves every block of
a packet at its first word, and about 17 blocks were free at that moment,
14 or 15 with ARP and command replies on the line. The fourth packet found
too few blocks and was dropped (beam 3's flag packet of radial k-1, gates
0 to 511). The lost sweep end after a predicted radial takes the same
course, because the read-out hold releases its four read-outs together.

## Fix

721b672 lets the beam of the last pass operation keep the turn until both
its passes end (`rtl/dsp/we_sched.v`, `pass_turn`). One end-pass flag
packet is built at a time, 4 blocks filled in 34.1 us while the line
returns about 15. The total pass time, 548.3 us for four beams, is
unchanged. The buffer's worst case is now the stream's own peak at gate
896 with the replies before it (specification section 9.3).

## Tests that failed before the fix

New bench options `--end-replies` (four ARP requests from four requesters
and a 64-word read after the last frame of each sweep end radial) and
`--command-every` (a host command at a fixed interval while frames flow).
New scenes end_pass_3000 and end_pass_4687 (four beams with no skew) and
readout_pair_4386 (228 us). The cases were run on a model of main with
`rtl/dsp/we_sched.v` taken from 86274cd (before) and on 721b672's RTL
with the merged bench (after), `tb/top/run_cases.py`, three at a time,
beside the release 1.8 run.

| case | before: checks | before: DROPPED, high-water | after: checks | after: DROPPED, high-water |
|---|---|---|---|---|
| end_pass_3000 | 1,974 passed, 6 failed | 1, 124 of 124 | 2,118 passed | 0, 123 |
| end_pass_4687 | 1,974 passed, 6 failed | 1, 124 of 124 | 2,118 passed | 0, 123 |
| up_end_pass | 1,982 passed, 6 failed | 1, 124 of 124 | 2,126 passed | 0, 123 |
| readout_pair_3000_cmd | 3,238 passed, 1 failed | 0, 124 of 124 | 3,239 passed | 0, 121 |
| readout_pair_4687_cmd | 2,742 passed, 1 failed | 0, 124 of 124 | 2,743 passed | 0, 121 |
| readout_pair_4386_cmd | 2,798 passed, 1 failed | 0, 124 of 124 | 2,799 passed | 0, 121 |
| up_readout_pair_cmd | 2,806 passed, 1 failed | 0, 124 of 124 | 2,807 passed | 0, 121 |

Before the fix the end pass cases lost the packet the defect predicts:

```
FAIL  24241.223 us  DROPPED reads 1 after the traffic, expected 0
FAIL  24250.881 us  missing packet: flag beam 3 sweep 1 radial 1 gates 0+
      24250.881 us  data packets: 239 received, 239 compared, 106 equal, 0 in reset windows, 1 missing
```

The other failures of those cases are the full-buffer rule and the drop
count in the headers written after the loss. The read-out pair cases with
commands failed the full-buffer rule only (all 124 blocks in use) and
dropped nothing. The existing read-out pair cases without commands went
from 123 to 120 blocks (readout_pair_3000, readout_pair_4687,
sweep_lost_end and dropped_link all at 120, mixed 107, skew 95, every one
passed), and the window unit test passed 168,245 checks in each of its
three runs.

## Reply offsets

The first sweep end's replies were placed where the fixed RTL's
high-water is highest. Offsets are from the last frame of the sweep end
radial on the latest beam.

| offset | 3,000 Hz before | 4,687 Hz before | 3,000 Hz after |
|---|---|---|---|
| 150 us | 123, DROPPED 2 | 123, DROPPED 2 | 123, DROPPED 0 |
| 160 to 190 us | 122, DROPPED 2 | 122, DROPPED 2 | 121 at 180 us |
| 200 us | 124, DROPPED 0 | 124, DROPPED 0 | 120 |
| 210 and 214 us | 123, DROPPED 0 | 123, DROPPED 0 | 120 at 214 us |

A dropped packet reserves no block, so the high-water reads lower in the
runs that dropped. The offset runs used one offset at both sweep ends.
In end_pass_3000 after the fix the peak of 123 blocks comes 8.8 us after
the replies of the first sweep end were queued.

## Review

The turn rule and the buffer budget were reviewed from the documents with
an event model and the scheduler's RTL in simulation (review findings EP-1
to EP-7). The reviewer's model gives 120 blocks at gate 896 without
replies and confirms 17 blocks free at the stream's end. The findings on
latency (836 us with skew-rule closes at a sweep end, a beam's passes
within 864 us of its own request) and on the reply limit (828 byte times
before the peak) went into the specification.

## Not checked

No case sends more than 828 byte times of replies before the peak, so the
drop that the limit predicts has not been seen. The 864 us and 836 us
bounds come from the reviewer's simulation of the scheduler alone, not
from a top-level case. The offset table's runs were made before the bench's
last change of offsets and are not repeated here.

## Model figures of the new scenes

`pytest tests/model/test_figures.py -k weather --runxfail -m "full or not
full"` on the new scenes and the 4,687 Hz read-out pair scene gave the
weather-only shares in the following table. end_pass_3000 passed both
forms. The three scenes above 3,000 Hz are held as expected failures.

| scene | short form | full form |
|---|---|---|
| end_pass_4687 | 5.95% of 19,656 | 6.87% of 78,584 |
| readout_pair_4386 | 6.10% of 13,090 | 5.44% of 75,196 |
| readout_pair_4687 | 6.20% of 13,106 | 6.88% of 75,326 |
