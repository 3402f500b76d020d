# Transmit order: data ahead of replies

## Cause

A stop-and-wait host that sends its next 64-word read as soon as the reply
to the previous one arrives put one command reply after nearly every data
frame, because the transmitter chose an ARP reply, then a command reply,
then data at every frame start. At a dwell end of the four beams in step
that held back about eight block returns before the buffer's peak at
gate 896, and the last moment packet of beam 3 found fewer than five free
blocks and was dropped. The same happened at a sweep end with the end
passes and at the second read-out of a read-out pair.

## Fix

The transmitter now chooses flag, moment, ARP reply, command reply
(rtl/eth/eth_mac_tx.v, de60baf). A reply can only start when no data frame
is queued, so it delays data by at most the one frame it has started, and
the buffer holds at most 123 of 124 blocks at any reply rate (specification
section 9.3). A reply then waits behind data, at most 508 us at a sweep
end of the four beams in step (section 9.4). The testbench host's reply
limit went from 400 to 600 us, and the transmit soft reset case now waits
for its reply behind the queued moment packets.

## Test

New bench option `--busy-host`: 64-word reads of 0x0100 back to back
through the whole traffic, each sent when the previous reply has arrived,
and six ARP requests from new requesters at the end of every radial. The
"before" runs used the bench of 28fa364 with the RTL of 57860d7, the
"after" runs the same bench merged with de60baf.

| case | before: checks passed / failed | before: DROPPED, high-water | after: checks | after: DROPPED, high-water | longest reply after |
|---|---|---|---|---|---|
| busy_host_3000 (4 x 2) | 23,653 / 8 | 4, 124 | 22,730 | 0, 120 | 521.9 us |
| end_pass_3000_busy | 18,091 / 6 | 2, 124 | 17,386 | 0, 120 | 521.2 us |
| end_pass_4687_busy | 12,430 / 6 | 2, 124 | 11,725 | 0, 120 | 522.2 us |
| readout_pair_3000_busy | 12,629 / 4 | 1, 122 | 12,050 | 0, 120 | 519.6 us |
| readout_pair_4687_busy | 8,875 / 4 | 1, 122 | 8,297 | 0, 120 | 519.6 us |
| readout_pair_4386_busy | 9,335 / 4 | 1, 122 | 8,756 | 0, 120 | 519.6 us |
| up_busy_host (4 x 2) | 23,661 / 8 | 4, 124 | 22,738 | 0, 120 | 521.9 us |

Every missing packet before the fix was the gate-896 moment packet of
beam 3:

    FAIL  46311.680 us  missing packet: moment beam 3 sweep 1 radial 2 gates 896+
    FAIL  46311.680 us  output buffer full: 124 of 124 blocks in use
    FAIL  46311.680 us  4 packets dropped by the packetizer without a DSP or transmit reset

Before the fix the longest reply was 26.4 to 26.7 us. The ARP replies took
4.6 to 7.3 us after the fix, because the requests at a radial's end meet
an idle line, and ARP_DROPPED read 0 in every run. A copy of the bench with
the reply limit back at 400 us and one ARP burst left out failed
readout_pair_4687_busy on both checks.

After the fix the ci set gave 51 of 52 and the upci set 7 of 7. The one
failure was reset_eth_tx: its write that sets the transmit soft reset had
30 us for its reply, which now waits behind the moment packets of radial 0.
With the host's reply limit the case passes (1,480 checks, reset window
6,828.8 to 6,850.3 us).

## Review

The change was reviewed from the documents with an event model of the
buffer and the line and with the testbench on both RTL versions (design
review TX-1 to TX-6). The model gives 120 blocks without replies and 121
with a reply placed before every busy period, over 364 skew combinations,
end passes and read-out pairs 512 us apart, and a longest reply wait of
508.05 us. Its findings on the stale transmit order of interface section
4.6, the reply bound counted from the command's arrival (0.54 ms) and the
454 us sum went into the documents.

## Layout

A place-and-route run of both images' four seeds at 1cfd5e2 (the RTL of
de60baf) gave the following dsp_clk figures, in MHz.

| seed | shipping | upgrade |
|---|---|---|
| 1 | stopped after 38 minutes of routing | 119.8 FAIL |
| 2 | 135.0 | 118.5 FAIL |
| 3 | 130.9 | 119.2 FAIL |
| 4 (committed) | 131.0 | 128.8 |

The upgrade image then met the seed rule on its committed seed alone. All
three misses end on the weight set register of the fuzzy decision:

    Source u_fuzzy.w_desc_TRELLIS_FF_Q_4.Q
    Net u_fuzzy.set_view[0] (100,74) -> (100,74)
    Sink u_fuzzy.set_b_TRELLIS_FF_Q.M
    1.87 ns logic, 6.48 ns routing

set_b took the picked bit through set_view, the per-beam view with the
picked bit written into it, and then selected the beam again. It now takes
set_next directly when a set is picked (c2f7557). Yosys proved the upgrade
unit equal to the one before (equiv_make, equiv_simple -seq 4,
equiv_induct -seq 4, 1,803 of 1,803 cells proven), and the same check with
the picked bit inverted left 3 cells unproven and failed. The release run of
c2f7557 gives the layout figures (runs/release-1.9.md).

## Not checked

No case resets the transmit side while data frames are queued, which a
soft reset can no longer do. No case measures an ARP reply that waits
behind data. The 508 us wait is the model's and the documents' figure; the
testbench saw at most 522 us from a command's send to its reply's last
byte.
