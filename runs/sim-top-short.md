# Short top-level cases with link stops, lost sweep end and first-cycle resets

Tree: commit 17d8173 (the testbench of this branch, RTL as at fd3605d).
Command: `make sim-top-short`, two cases at a time, with a synthesis run
beside it on the same machine. Verilator 5.046.

## Cases

Five cases were added to the CI set: two link stops for review finding R2-2,
a sweep whose last radial is lost on every beam, and the first-cycle forms
of the link and receive resets. Every case now prints the output buffer's
high-water mark, read from the packetizer's count of spare blocks at every
`dsp_clk` edge. The results are given in the following table.

| case | result | checks | wall time | buffer high-water (of 124) |
|---|---|---|---|---|
| mixed | pass | 1,945 | 37 s | 110 |
| stalls | pass | 1,543 | 30 s | 110 |
| bad_crc | pass | 1,534 | 27 s | 110 |
| truncated | pass | 1,534 | 22 s | 110 |
| dropped_link | pass | 1,934 | 37 s | 120 |
| skew | pass | 1,539 | 28 s | 99 |
| reset_link | pass | 1,532 | 32 s | 110 |
| reset_dsp | pass | 1,718 | 38 s | 110 |
| reset_ctl | pass | 1,584 | 24 s | 110 |
| reset_eth_tx | pass | 1,459 | 21 s | 110 |
| reset_eth_rx | pass | 1,561 | 27 s | 110 |
| first_link | pass | 1,533 | 27 s | 110 |
| first_eth_rx | pass | 1,577 | 22 s | 110 |
| links_stop | fail (1) | 2,140 | 37 s | 110 |
| three_stop | pass | 2,343 | 37 s | 110 |
| links_timeout | pass | 2,134 | 48 s | 110 |
| protocol | pass | 125 | 2 s | (no traffic) |
| flash | pass | 1,383 | 3 s | (no traffic) |
| sweep_lost_end | fail (16) | 2,105 | 42 s | 110 |

The whole run took 260 s. The 110-block peak comes at the end of the last
radial in every mixed-scene case, and 120 blocks in dropped_link, where
catch-up closes meet the sweep end. A returned block counts as spare two
cycles late, so the figure can be two blocks high.

## Link stops

In links_stop no frame and no bit reach any beam for 12 ms from pulse 8 of
radial 1, and in three_stop the same holds for beams 0 to 2 while beam 3
runs on. All 280 and 320 packets arrived and matched the model, and no
packet was dropped by the packetizer. The predicted close took radial 1
about 2.8 ms into the stop, before the 10 ms timeout, so the sequencer
counted no timeout. A build with the peak also taken from 8 to 20 ms after
the configuration, which holds the stop and its closes, showed 88 blocks at
10.86 ms in links_stop (the four invalid closes of radial 1 together) and
96 blocks at 16.15 ms in three_stop. That build was not committed.

links_timeout was added after this run and run alone at the next commit.
It stops every beam from pulse 1 of radial 0, before any pulse interval is
measured, so the timeout closes radial 0 on all four beams (one timeout
counted). All 280 packets matched. It has no latency check, and its worst
flag-map latency was 5,558.6 us for the same reason as in links_stop.

links_stop fails its latency check. Radial 2 is never received on any beam,
and the window engine counts radials by their streams, so the flag map of
radial 1 waits for the stream of radial 4.

```
FAIL  44951.629 us  flag map of sweep 1 radial 1 left 5558.5 us after radial 3 ended
```

## Lost sweep end

sweep_lost_end runs two sweeps of four radials and loses radial 3 of the
first on every beam. None of the 16 flag packets of radials 1 and 2 of
sweep 1 arrived, because the start of sweep 2 empties the window history.
The model predicts the same, so the byte comparison passes and only the
sweep-end check fails. The lines below are from a second run at c86df4e,
whose note counts the packets that arrived.

```
FAIL  45951.666 us  sweep 1 ends at radial 2: flag packet of beam 0 radial 1 gates 0+ never sent
      45951.666 us  sweep 1 ends at radial 2: 0 of 16 flag packets of its last two radials arrived, the last 0.0 us after its end
```

## First cycle after a reset

The first-cycle figures are given in the following table, with the
earliest transfers of the other reset cases for comparison.

| case | stimulus at the release | first transfer into the domain |
|---|---|---|
| first_eth_rx | first preamble nibble sampled by RXC edge 1 after `eth_rx_rst` fell | command FIFO write 40 cycles after, answered without retransmission |
| first_link | words 995 and 745 of pulse 4 on pairs 0 and 1 at the first link clock edge | (none within 5 us, the side aligns again) |
| reset_ctl | repeated datagram sent at the release | command FIFO read 37 cycles after |
| reset_dsp | DSP write queued behind the release | configuration strobe 172 cycles after |
| reset_eth_tx | (packets come from the DSP side) | packet queue pop 3,680 cycles after |

In tb_reg_bus a register write presented in the first control cycle after
a control reset was acknowledged 2 cycles later and read back.

## Checks seen failing

The first placement of first_link (reset at 1.5 ms) released the side
when only pair 1 was inside a frame, and the case failed on it. With the
receive source released one RXC edge late, first_eth_rx failed with the
nibble at edge 2. With the buffer limit lowered to 100 blocks, the buffer
check failed at 110.

## Gate level

`make sim-gate` ran at c86df4e on the netlist synthesized from the RTL of
fd3605d, with the merged PLL model built with PLL_HOOKS. It took 34 minutes
from the synthesized netlist. Both cases passed, every packet equal to the
model.

| case | checks | wall time |
|---|---|---|
| mixed | 1,937 | 1,295 s |
| protocol | 119 | 91 s |

## Final run

`make sim-top-short` at d54c5b5 ran all 19 cases in 273 s with the same
results: 17 passed, links_stop and sweep_lost_end failed as above, and
every check count and high-water mark was unchanged.

## Also run, and not run

`make lint`, `make sim-x` (5,915 samples, none unknown), the link unit test
(329 checks) and `make ctl-test` passed with the merged PLL model.
`sim-top-full`, `coverage` and the other unit testbenches were not run on
this tree.
