.. ==========================================================================
.. specification.rst   Clutter mitigation decision unit specification
.. ==========================================================================

======================================================
Clutter Mitigation Decision Unit: Design Specification
======================================================

1. Design
=========

The unit receives four receive beams of dual-polarization samples from the
beamformer board, compresses each pulse, accumulates each dwell, converts the
sums to moments, gathers five radials into range and azimuth textures and
decides per gate whether the echo is clutter. Moments and the clutter flag map
leave on gigabit Ethernet (RGMII), which also carries host commands to the
register bus. The device is an LFE5U-85F, speed grade 8, CABGA554. Only clock
and I/O primitives are instantiated. Block RAMs and multipliers are inferred.

The Python model in ``model/`` defines every rounding. Where this document
and the model disagree, the disagreement is a defect in one of them and is
listed in the known issues until fixed. All arithmetic below is on integers.
``>>`` is an arithmetic (flooring) shift, ``sat(x, lo, hi)`` clamps, and
``bitlen(a)`` is the number of bits of a positive integer.

1.1 Data path and clocks
------------------------

The units, their clocks and the rate each must sustain are given in the
following table (PRF 3,000 Hz, 1,024 gates, four beams).

============================ ========= ================================== ==========================
Unit                         Clock     Sustained rate                      Instances
============================ ========= ================================== ==========================
Beam link receiver           link      32-bit word every 8 link cycles     4 (two per side)
Frame parser                 DSP       one FIFO word a cycle               4
Pulse compressor             DSP       one output every 25 cycles          8 (H and V per beam)
Dwell accumulator            DSP       one gate update per beam per 25     1 (four lanes)
Moment converter             DSP       one gate every 4 cycles             1
Window and texture engine    DSP       one gate every 4 cycles             1
Fuzzy decision               DSP       one gate every 4 cycles             1
Packetizer, output buffer    DSP/TX    73.7 Mb/s average                   1
============================ ========= ================================== ==========================

The clocks are listed in the following table.

================ ================================ ========= ==================================
Clock            Source                           Frequency Contents
================ ================================ ========= ==================================
link_l_eclk      forwarded clock L, ECLKSYNCB     200 MHz   IDDRX2F only
link_r_eclk      forwarded clock R, ECLKSYNCB     200 MHz   IDDRX2F only
link_l_clk       CLKDIVF /2 of link_l_eclk        100 MHz   alignment, framing, CRC, FIFO write
link_r_clk       CLKDIVF /2 of link_r_eclk        100 MHz   alignment, framing, CRC, FIFO write
dsp_clk          PLL A (VCO 600 MHz)              120 MHz   parser to output buffer write side
ctl_clk          PLL A                            50 MHz    register bus, health, commands
eth_tx_clk       PLL B (VCO 625 MHz)              125 MHz   MAC transmit, TXC by ODDRX1F
eth_rx_clk       PHY RXC                          125 MHz   MAC receive
boot_clk         oscillator pin clk25, no PLL     25 MHz    flash port, trial boot, PROGRAMN
================ ================================ ========= ==================================

2. Beam link
============

2.1 Line format
---------------

Each beam has one LVDS pair at 400 Mb/s. Each side (left: beams 0 and 1,
right: beams 2 and 3) has a 200 MHz forwarded clock, centred in the data eye,
with data on both edges. Words are 32 bits, sent most significant bit first.
An IDDRX2F gives four bits per 100 MHz link cycle, the earliest bit on Q0.
Between frames the beamformer sends IDLE words.

=========== ============== ====================================================
Word        Value          Use
=========== ============== ====================================================
IDLE        0x5A0FC3E1     gap filler, word alignment
SYNC        0x1ACFFC1D     start of frame
=========== ============== ====================================================

No window of 32 bits that straddles two words of an IDLE and SYNC sequence
equals IDLE or SYNC at a wrong bit offset (checked by ``model/link.py``).

2.2 Frame
---------

A frame carries one pulse of one beam. It is 2,058 words: SYNC, eight header
words, 2,048 sample words and a CRC word. At 400 Mb/s a frame takes
164.64 us, so a link is 49% busy at 3,000 Hz. The header words are listed in
the following table.

====== ======== ==================================================================
Word   Bits     Field
====== ======== ==================================================================
H0     31:16    sweep number
H0     15:0     radial number within the sweep
H1     31:24    beam (0 to 3)
H1     23:16    flags: bit 0 sweep start, bit 1 sweep end
H1     15:8     pulse index in the dwell (0 to N-1)
H1     7:0      dwell length N (16 to 128)
H2     31:16    gate count (1,024)
H2     15:0     zero
H3     31:16    azimuth, binary angle (65,536 = 360 degrees)
H3     15:0     elevation, binary angle
H4     7:0      elevation index (0 to 31), upper bits zero
H5     31:0     pulse time, upper word (10 ns units)
H6     31:0     pulse time, lower word
H7     31:0     zero
====== ======== ==================================================================

Sample word 2g is the H sample of gate g and word 2g+1 the V sample, each with
I in bits 31:16 and Q in bits 15:0, two's complement. The CRC word is
CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection, no final inversion) over H0 to H7 and all sample words, each word
fed most significant bit first.

2.3 Alignment, framing and relock
---------------------------------

Each beam aligns on its own, with no reset. The receiver keeps the last
35 received bits and, each link cycle, compares the four 32-bit windows
ending at the four newest bits with IDLE and SYNC. It locks a bit offset and
word phase after 4 consecutive IDLE words at the same offset. While locked
and out of a frame, a SYNC word starts a frame, an IDLE word is skipped, and
any other word counts as an error. Eight consecutive error words drop the
lock, and the search starts again. Inside a frame no word is compared with
SYNC or IDLE, so sample words equal to them cannot fake a frame. The frame
always runs to its 2,058th word, and the CRC word decides the verdict.

2.4 Link FIFO word
------------------

Each beam writes 36-bit words into its own asynchronous FIFO (one EBR,
512 words) read in ``dsp_clk``. The format is given in the following table.

====== ============================================================
Bits   Field
====== ============================================================
35     SOF: first word of a frame (H0)
34     EOF: the status word, last word of a frame
33:32  kind: 0 header, 1 sample, 2 status, 3 reserved
31:0   header or sample word, or status
====== ============================================================

The status word holds the verdict: bit 0 CRC good, bit 1 truncated (the FIFO
was full and words were dropped), bit 2 lock lost inside the frame. A frame is
good only when bit 0 is set and bits 1 and 2 are clear. The SYNC and CRC
words are not written. The DSP side parses only from a SOF word. A SOF that
arrives inside a frame abandons the old frame as truncated. A link-domain
reset is seen by the reader as an abandon of the frame in flight.

The FIFO is read in the link side by a reader that sends each word to the
frame parser as a stream entry, paced by credits. Every signal of the
stream leaves a register in the link side and enters a register in the
parser. The stream signals are given in the following table.

================ ========= ====================================================
Signal           Direction Meaning
================ ========= ====================================================
word_valid       to front  one entry this cycle, a word or a reset mark
word_data[35:0]  to front  the FIFO word of the entry
word_mark        to front  the entry is the writer reset mark
word_flush       to front  the side reset flush, one cycle after the reader's own
word_credit      to side   the parser has removed one entry from its buffer
================ ========= ====================================================

The reader starts with 8 credits, the depth of the parser's buffer, and
spends one for each entry it sends. It pops the FIFO only while it holds a
credit, so the parser never receives an entry that it cannot hold. A writer
reset mark is sent as an entry of its own, in its place among the words, and
no word is popped while a mark waits for a credit. While the flush lasts the
reader pops nothing, sends no mark and sets its count back to 8, because the
parser discards its buffer at the flush. It also sends nothing in the
cycle after the flush, because the parser still discards what arrives from
that cycle, and a mark that rises then merges into the flush. The flush must
last at least five cycles, which the side reset always does. Because the 8 buffer
entries are outside the FIFO, the writer sees up to 8 more words of room
than when the parser popped the FIFO into its two-word queue alone.

2.5 Receiver status and start-up
--------------------------------

The receiver feeds each data word into the CRC four bits a cycle during the
eight link cycles that follow it, and it compares the CRC word two cycles
after its arrival. The status word is written as given in the following
table. Bits 31 to 3 of the status are zero.

================================================= ======= ==================================
Case                                              Status  Written
================================================= ======= ==================================
CRC good                                          1       at the frame end
CRC bad, next word IDLE or SYNC                   0       with that word
CRC bad, lock lost before an IDLE or SYNC word    4       with the eighth error word
data word meets fewer than two free words         2       at once, rest of the frame dropped
first header word meets fewer than two free words none    the whole frame is dropped
================================================= ======= ==================================

A lock loss inside a frame shows only at its end, because no word inside a
frame is compared. A frame whose CRC fails and whose following words are
neither IDLE nor SYNC lost its alignment or its pair inside the frame. The
status is therefore held back by at most eight words (640 ns) for this decision. A
frame with a good CRC is never marked by a loss after its end. The link FIFO
keeps its last word free for the status (``AFULL_FREE`` = 2), and a truncated
frame always ends with its status unless the reader is in reset. The
per-beam counters of frames, CRC errors, lock losses and cut frames are kept
in the link domain, are never reset, and cross into ``ctl_clk`` in Gray code,
so every value read is one that the counter held. The counters and the
event flags that they count start at zero from configuration, and each
receiver starts unaligned, so a beam shows no lock on a side whose
forwarded clock never arrives.

A side is held in reset while its forwarded clock is lost or the control
domain is in hard reset. The clocks keep running during the hold, so that a
heartbeat (a toggle every 8 link cycles, never reset) shows whether the
forwarded clock is present. When the hold ends, the start-up sequence in the
following table runs in ``ctl_clk``, so that the divider and the IDDRX2F
gearing restart on one edge of the edge clock.

====== ======================================== ========
Step   Action                                   Cycles
====== ======================================== ========
1      CLKDIVF and IDDRX2F reset asserted       4
2      ECLKSYNCB stopped                        4
3      CLKDIVF and IDDRX2F reset released       4
4      ECLKSYNCB restarted                      4
5      link domain out of reset, side ready     \-
====== ======================================== ========

The sequence stops the heartbeat for at most 16 ``ctl_clk`` cycles, inside
the loss limit of the clock monitor. The monitor declares a forwarded clock
lost when its heartbeat shows no edge for 32 ``ctl_clk`` cycles (0.64 us),
and present again after 1,024 cycles (20.5 us) with edges. A clock loss holds
its own side only. The side reset and the link soft reset reach the link
domain through a two-flop synchronizer and enter and leave on a link clock
edge. While the forwarded clock is absent the link logic does not move,
and its reset takes hold on the first edges after the clock returns.

3. Pulse compressor
===================

3.1 Arithmetic
--------------

Each compressor convolves the 1,024 samples of one pulse of one polarization
with 48 complex taps ``c[k]`` (18-bit signed real and imaginary parts):

``y[g] = sum_{k=0..47} c[k] * x[g+k]``, with ``x[i] = 0`` for ``i >= 1024``.

The complex products are exact, and the sums are exact (42 bits is enough).
Unused taps are loaded as zero. The output is rounded by the register shift
``s`` (0 to 31) and saturated:

``out = sat((sum + (s > 0 ? 1 << (s-1) : 0)) >> s, -32768, 32767)``

for the real and imaginary parts separately. Each saturated part increments
the compressor's saturation counter.

3.2 Schedule
------------

The two compressors of a beam run in lockstep, so H and V of a gate reach the
accumulator in the same cycle. Each compressor computes two adjacent outputs
per pass over the taps with 8 multipliers: each cycle one sample read and one
coefficient read feed the four real products of each of the two outputs. A
pass takes 49 sample reads, and with one cycle to restart it takes 50 cycles,
so one output every 25 cycles (4.8 MS/s against 3.07 MS/s average). This
departs from the plan's 7 multipliers and 56 cycles: the 8-multiplier pass
needs no product scheduling across taps and is faster. The input buffer is one
EBR of 512 complex samples. A frame arriving at line rate delivers
1,024 samples in 163.8 us, while the compressor consumes 786 in that time, so
the backlog peaks at 238 samples plus the 47-sample look-ahead, 285 of 512.

3.3 Coefficients and scaling
----------------------------

Coefficients are held in two banks. The host writes the inactive bank and then
the bank select register. The bank is switched at the next pulse with pulse
index 0. A write into the active bank is accepted at once and can affect the
pulse in progress.

The shift is switched together with the bank, and one pulse never mixes the
scaling of one bank with the taps of the other. The exact sampling point is
given in the interface document (section 6.5).

3.4 Frame parser
----------------

The parser keeps the link stream (section 2.4) in a buffer of 8 entries. The
buffer stands in for the FIFO port, three cycles after the FIFO: it shows
its oldest word while it holds one, shows a reset mark for one cycle as the
link reset mark and then drops it, and shows nothing during a flush, which
discards the words held as the FIFO reader reset discards the words left in
the FIFO. The parser pops this port into a two-word queue. It sustains one
word a cycle, its read strobe depends on registers only, and it never pops a
word that it cannot hold. Out of a frame it drops every word until a SOF
header word. It gives the header one cycle after H7, pairs the sample words
(H then V) and writes each pair into both compressors of the beam at once.
After 2,048 sample words the next word must be the status word (kind 2 with
EOF set).

Each word's class (SOF, header, sample, status and a good verdict) is
decoded as the word enters the queue, and the parser keeps one flag per
state. The header fields are loaded one cycle after their words, from a copy
of the word taken, and are read only with ``hdr_valid``.

A frame that ends early is abandoned, and the gates not yet received are
written as zero pairs at up to one pair a cycle. Every SOF thus gives
exactly 1,024 gates. A gate whose H word arrived without its V word is written as
zero in both. The abandon causes and the verdict given for each are listed
in the following table.

============================================== ====================== ==============
Cause                                          Word                   Status
============================================== ====================== ==============
SOF inside a frame                             kept, opens next frame 010
status word before the last sample word        consumed               status OR 010
word of the wrong kind or with a wrong EOF     dropped                010
rising edge of the link reset mark             none                   100
============================================== ====================== ==============

The link FIFO raises its reset mark for a writer reset once every word
written before the reset has been popped, and the frame abandoned is the one
that the reset cut. The reset mark that the beam front passes to the
sequencer (``link_reset``) is the flush or the mark as the parser sees them,
registered once, so it keeps its place among the headers and verdicts. If a
frame is abandoned before H7, its header is given anyway, with the fields of
the header words received and zero in the others, and the verdict follows
one cycle later. Every SOF therefore gives one header, one verdict and one
first gate. The header of a pulse is given at least 49 sample pairs before
its gate 0 can be computed, and the verdict before the next frame's header.

3.5 Compressor pipeline and input stall
---------------------------------------

The input buffer is addressed by the gate number modulo 512. A pass computes
gates g and g+1 from samples g to g+48 and taps 0 to 47. It starts when
samples 0 to g+48 of the pulse have been written (0 to 1,023 for g of 976 or
more) and takes 50 cycles. Gate g leaves 63 cycles after its pass starts and
gate g+1 exactly 25 cycles later, so a pulse whose samples keep ahead of the
compressor leaves at one gate every 25 cycles. Each product is formed in a
MULT18X18D with the block's own A, B and output registers (clock 0, no
pipeline register), so every path into or out of a multiplier starts or ends
at the block itself. These registers have no reset, like the rest of the data
path, because each pass clears its sums with its first addend. The 42-bit
sums are held as two 21-bit halves with a registered carry, and the four
rounded parts of a pass share one rounding and saturation stage, one part a
cycle. The bank and shift in use change at the start of the first pass of a
pulse of index 0, after the last pass of the pulse before it has read its
taps.

Each compressor registers the parser's sample pair before it is written,
and it forms its ready flag from the fill level of the next cycle. With the
parser's own register on ready, the parser thus sees the level in the same
cycle of its own as without the input register. The pulse start that loads
the bank and shift is kept as a register set after sample 1,023 of a pulse.

The parser stops writing, and then stops reading the link FIFO, when 504 or
more samples are held. A sample counts as held from its write until the pass
that starts at its gate. At line rate a sample pair arrives every 19.2
cycles (two link words of 80 ns) against one gate every 25 cycles, which
gives the backlog of 285 samples derived in section 3.2, a margin of 219
samples below the stall. At line rate and 3,000 Hz the buffer holds at most
277 samples, and the stall is not used there. Frames sent back to back reach
505, and the stall then paces the link FIFO. Because the writes stay fewer
than 512 samples ahead of the oldest one held, a write never meets a read
that is used, and the buffer is built without a read-during-write bypass.
A simulation check reports any such meeting.

4. Dwell accumulator
====================

4.1 Record
----------

For each pulse and gate the accumulator receives the compressed
``H = (hi, hq)`` and ``V = (vi, vq)`` and keeps the sums in the following
table (228 bits per gate, 13 EBRs of 1024 x 18 per beam lane, 52 in all).

======= ======= ========= =============================================
Field   Bits    Type      Increment per pulse
======= ======= ========= =============================================
SHI     23      signed    hi
SHQ     23      signed    hq
SM      24      unsigned  mag(hi, hq)
PH      39      unsigned  hi*hi + hq*hq
PV      39      unsigned  vi*vi + vq*vq
CR      40      signed    hi*vi + hq*vq
CI      40      signed    hq*vi - hi*vq
======= ======= ========= =============================================

The magnitude approximation is ``mag = max(M, M - (M >> 3) + (m >> 1))`` with
``M = max(|hi|, |hq|)`` and ``m = min(|hi|, |hq|)``. For a larger part of at least 1,024 its error is
within -3.1% and +0.9%, and its largest value is 45,056. Below that the
truncating shifts add up to one LSB of error each.

4.2 Dwell sequencing
--------------------

Pulse index 0 writes the increment without adding. Every other accepted pulse,
the last one included, adds and writes back. After the CRC verdict of the
last pulse is known, the lane reads the sums out to the moment converter, one
gate every 25 cycles, and never ahead of the last pulse's write of the same
gate. The read-out therefore stays ahead of the next dwell's pulse 0, which
arrives at most one gate every 25 cycles. A radial closed as invalid sends a
generated stream at the same pace, with the valid bit clear, and reads
nothing.

4.3 Lanes and update pipeline
-----------------------------

The accumulator has one shared front end and four beam lanes, all in
``dsp_clk``. The front end holds the eight multipliers (hi*hi, hq*hq, vi*vi,
vq*vq, hi*vi, hq*vq, hq*vi, hi*vq) and the magnitude approximation. It
serves the beams in a frame of five cycles, beam b in slot b and slot 4 idle.
One holding register per beam is enough, because a beam delivers one gate
every 25 cycles at most and a gate waits four cycles at most for its slot.
The product sums of the front end are split at bit 16, and the 39-bit and
40-bit adds of the lanes at bit 20, each with a registered carry.

Each lane keeps its beam's records in 13 block RAMs of 1024 x 18 and does
its own read-add-write beside them, and no 228-bit path crosses the die. The
record holds, from bit 0 upwards, SHI, SHQ, SM, PH, PV, CR and CI, with six
bits of padding in the last block. A lane loads the read address in cycle
c0, reads at the end of c1, registers the data in c2 and c3, adds the low
parts in c4 and the high parts in c5, and writes at the end of c6. Two
updates of one gate would read stale data if they followed within one slot
frame, and they cannot meet, because a lane's updates follow the gate order
0 to 1,023 and consecutive updates of one gate are 1,024 updates apart.

Every input from another unit enters a register at the accumulator's port
before any logic, and every output leaves a register. The valid bits of the
compressed samples pass a second register, and the holding registers load
the data one cycle before they are marked valid, so that the samples reach
the lanes two cycles after the compressor outputs, as the pulse modes and
read-out requests do through the sequencer's port register and the
accumulator's. The lanes therefore see samples, modes and requests with the
relative timing of the compressor outputs, and the accumulator adds two
cycles to the data path. The slot frame starts at slot 3 after a reset, so
that its phase against that traffic is also kept.

The sequencer pushes one pulse mode per header into the lane's queue of
four, and the lane takes one mode at each first gate. A first pulse writes
its increment with the old record cleared, every other accepted pulse adds
and writes back, and a discarded pulse writes nothing.

4.4 Read-out interlock
----------------------

A read-out request is taken when the lane is idle. The busy flag reaches the
sequencer through its port register, and the request reaches the lane
through the accumulator's, so the sequencer treats the lane as busy for the
two cycles after each request, until the flag arrives. The lane shows its
flag ending two cycles before it is idle, once the last read of the stream
has left the first of its four read registers. A request sent as soon as the
flag falls then reaches the lane one cycle after its internal busy flag
has cleared (the read-out's last read at cycle L clears it at L+5, and the
request arrives at L+6), and never finds it busy. Lane b reads in slot b of the frame and updates in slot
b+3 (modulo 5). A read-out therefore never meets an update on the block RAM
port. At the request the lane notes how many pulse modes have been pushed,
and it reads gate g only when the last pulse has written gate g or a newer
pulse has started. The request must therefore come before the next pulse's
mode, which the sequencer guarantees (section 8.3).

The read-out stays ahead of the next dwell. With R(g) the read of gate g,
W(g) the last pulse's write of gate g and W'(g) the next dwell's first write
of gate g, the compressors deliver one gate every 25 cycles at most, so
W'(g) >= W(1023) + 25 (g+1) >= W(g) + 25,600. The read-out is paced at
exactly 25 cycles, so R(g) <= max(R(g-1) + 25, W(g) + 12). The request comes
at the last pulse's verdict, before the next pulse's header and so before
W'(0), which gives R(g) < W'(g) for every gate by induction.

The four lanes read in four different slots, and their streams merge by OR
in two registered stages without arbitration. A word leaves seven cycles
after its read slot, and the first word of a stream at most 12 cycles after
the request when its data are ready. A generated stream reads nothing and
gives zero sums at the same pace.

4.5 Lane fault flag
-------------------

Each lane has a sticky fault flag, clear from configuration and cleared
again only by a DSP reset. It is set by an overrun of the beam's holding
register, a mode pushed into a full queue, a first gate without a mode, a
gate out of order, a request while busy, or a newer pulse writing a gate
before its read-out. None of these occurs in normal operation. The flags are
shown in the sequencer's status register, which they reach through the
accumulator's output register and the sequencer's port register. The fault
counters of the control domain count them wrongly, which is a known weakness
(interface document, section 6.2).

5. Moment converter
===================

5.1 Tables
----------

The converter uses three constant tables and one register-loaded table:

* ``LOG[i] = floor(1024 * log2(1 + i/1024) + 0.5)``, i = 0 to 1023;
* ``EXP[f] = floor(32768 * 2^(f/1024) + 0.5)``, f = 0 to 1023;
* ``ATAN[i] = floor(2^20 * atan(2^-i) / (2 pi) + 0.5)``, i = 0 to 15;
* ``RC[g]``, the range correction in 0.01 dB (signed 16 bits) per gate.

5.2 Functions
-------------

``LOG2Q(x)`` for ``x > 0``: ``e = bitlen(x) - 1``,
``f = ((x << (47 - e)) >> 37) & 1023`` (the ten bits below the leading one,
truncated, for x below 2^48), result ``1024*e + LOG[f]``.

``EXP2Q15(L)``: 32,768 if ``L >= 0``, else ``EXP[L & 1023] >> (-(L >> 10))``.

``DB100(L) = (L * 19266 + 32768) >> 16``, which converts 1/1024 octave to
0.01 dB.

``CORDIC(x, y)`` returns ``(mag, s, ang16)``:

#. ``a = max(|x|, |y|)``. If ``a = 0`` the result is ``(0, 0, 0)``.
#. ``s = max(0, bitlen(a) - 20)``, ``x = (x >> s) << 2``,
   ``y = (y >> s) << 2``.
#. If ``x < 0``: ``x = -x``, ``y = -y``, ``ang = 2^19``, else ``ang = 0``.
#. For i = 0 to 15, all three updated together: if ``y >= 0``,
   ``x += y >> i``, ``y -= x >> i``, ``ang += ATAN[i]``; else
   ``x -= y >> i``, ``y += x >> i``, ``ang -= ATAN[i]``.
#. ``mag = x``, ``ang16 = (((ang mod 2^20) + 8) >> 4) mod 2^16``.

``LMAG(x, y) = LOG2Q(mag) + 1024*(s - 2) - 737`` is log2 of the magnitude
in 1/1024 octave (737 removes the CORDIC gain of 1.64676).

5.3 Moments
-----------

With ``N`` the dwell length, ``g`` the gate and the registers of section 11:

=============== ===================================================================
Quantity        Definition
=============== ===================================================================
LN              LOG2Q(N)
SHs, SVs        PH - N*noise_h, PV - N*noise_v (signed)
sgH, sgV        SHs > N*sig_thr, SVs > N*sig_thr
LH, LV          LOG2Q(SHs) - LN, LOG2Q(SVs) - LN (when positive)
dBZ             sgH ? sat(DB100(LH) + cal_dbz + RC[g], -32767, 32767) : -32768
ZDR             sgH and sgV ? sat(DB100(LH - LV) + cal_zdr, -32767, 32767) : -32768
PhiDP           (ang16 of CORDIC(CR, CI) + phi_offset) mod 65536
rhoHV           sgH and sgV and R nonzero ? EXP2Q15(LMAG(CR, CI) - LN - ((LH + LV) >> 1)) : 0
CPA             SM > 0 and SH nonzero ? EXP2Q15(LMAG(SHI, SHQ) - LOG2Q(SM)) : 0
=============== ===================================================================

dBZ and ZDR are in 0.01 dB, PhiDP is a binary angle, rhoHV and CPA are in
units of 1/32,768 (32,768 is 1.0, the largest value). -32,768 marks no signal.

5.4 Window record
-----------------

Each gate also gives a 36-bit window record, defined in the following table.
rhoHV is present from the first release so that the field upgrade changes no
record format.

======= ======= ===============================================================
Bits    Name    Value
======= ======= ===============================================================
35      rv      radial valid
34      sg      sgH
33:26   z       sg ? sat(((dBZ + 3200) * 1311) >> 16, 0, 255) : 0 (0.5 dB, from -32 dBZ)
25:19   d       sgH and sgV ? sat(((ZDR + 800) * 5243) >> 16, 0, 127) : 0 (0.125 dB, from -8 dB)
18:11   p       PhiDP >> 8
10:5    h       min(63, rhoHV >> 9)
4:0     c       min(31, CPA >> 10)
======= ======= ===============================================================

A generated (invalid) radial gives dBZ = ZDR = -32,768, the other moments zero
and an all-zero record.

5.5 Pipeline and latency
------------------------

The converter is one pipeline that takes a new word in every cycle and needs
no input queue. Every accumulator output enters a flip-flop with no logic in
front of it, and every ``cv_*`` output leaves a flip-flop. Every word leaves
exactly 34 cycles after it is presented, in the order it came, with its beam,
gate and first flag, and the output has no back-pressure. The power branch
forms N times the noise and threshold registers, subtracts the noise, makes
the signal tests and the logarithms, and then dBZ, ZDR and their record
fields. The phase branch runs two vectoring CORDICs of 16 rotations, one
rotation a stage, on (CR, CI) and (SHI, SHQ). The resources are given in the
following table.

================== ======= ========================================================
Resource           Count   Use
================== ======= ========================================================
EBR (DP16KD)       5       LOG table three times (two lanes each), EXP table (two
                           lanes), RC[g]
MULT18X18D         10      N times noise_h, noise_v and sig_thr (two halves each),
                           DB100 twice, record z and d
================== ======= ========================================================

A gate needs six LOG2Q lookups in one cycle (SHs, SVs, SM, N and the two
CORDIC magnitudes), which is why three dual-port LOG tables are used. This is
one block RAM more than the plan's four, the price of a fixed latency at one
word a cycle.

5.6 Stream snapshot
-------------------

Each beam keeps a snapshot of its stream, taken when the stream's first word
is held in the input registers, which is the cycle after the word is
presented: the descriptor, N, the radial valid bit and the six converter
registers (noise_h to phi_offset). A register write whose ``cfg_we`` falls in
the cycle in which the first word is presented reaches the stream, and one in
the next cycle does not. Every gate of the stream is computed with that
snapshot. A stream whose valid bit is clear gives the generated radial of
section 5.4 on every gate, whatever its sums. The snapshot is replaced only by
the beam's next first word, which comes at least 1,024 words later, and no
word in flight sees it change. A DSP reset clears every snapshot. Words of a
beam that arrive after the reset and before its next first word come out as a
generated radial.

5.7 Special cases and word widths
---------------------------------

The cases in the following table are not covered by section 5.3. The model
makes the same choice for CPA and rejects N = 0.

============================== ========================================================
Case                           Result
============================== ========================================================
SM > 0 and SHI = SHQ = 0       CPA = 0, because LOG2Q(0) is undefined
N = 0 in the descriptor        LN = 0 and no noise is subtracted (N is outside the
                               specified 16 to 128)
============================== ========================================================

The CORDIC input shift needs ``bitlen(max(|x|, |y|))`` for parts of up to
40 bits. The magnitude is formed above bit 19 only, where the negation
carries in exactly when the lower 20 bits are zero, so no carry chain of the
normalization is longer than 20 bits. The 41-bit noise subtraction and the
signal test are split into two 21-bit halves with a registered borrow. In the
rotations x stays between 0 and
2^24. After rotation i the residual angle is below atan(2^-i) and the vector
below 1.65 x sqrt(2) x 2^22, so ``|y|`` is below 2^(23.3-i). y is therefore
kept in 27-i bits (24 at most), with a headroom of a factor of 3.4. A run of
24 million vectors at the worst magnitudes and angles reached the bound and
never exceeded it.

6. Window and texture engine
============================

6.1 Window
----------

The engine keeps five radial slots per beam. The features of gate g of radial
k are taken over a 5 x 9 window: radials k-2 to k+2 of the same beam and sweep
that exist, and gates g-4 to g+4 inside 0 to 1,023. A record counts when
``rv`` and ``sg`` are both set. When gate g of radial k+2 arrives, the engine
computes gate g-4 of radial k. A radial that carries the sweep start flag
empties the slot history, so the first two radials of a sweep use a truncated
window. After a radial that carries the sweep end flag, the engine runs two
further passes for its last two radials with the radials that exist. No flags
are produced for a radial that does not exist. When the last radial of a
sweep is lost on every beam, the scan sequencer closes it as invalid with the
sweep end flag at the start of the next sweep (section 8.2), so every sweep
that is followed by another ends with its end passes.

6.2 Features
------------

With ``RECIP[n] = floor(65536 / n + 0.5)`` and
``RECIP2[n] = floor(2^20 / n^2 + 0.5)``, the features are given in the
following table. Differences are taken along range within one radial.

============ =================================================================================
Feature      Definition
============ =================================================================================
TDBZ         over gate pairs (i, i+1) inside the span, both counting: ``St += (z[i+1]-z[i])^2``,
             ``nt += 1``; ``TDBZ = nt ? (St * RECIP[nt]) >> 16 : 0``
SPIN         over triples (i, i+1, i+2) inside the span, all counting, with
             ``a = z[i+1]-z[i]``, ``b = z[i+2]-z[i+1]``: ``ns += 1``, and ``Ss += 1`` when
             ``a*b < 0`` and ``|a| >= spin_thr`` and ``|b| >= spin_thr``;
             ``SPIN = ns ? (Ss * 255 * RECIP[ns]) >> 16 : 0``
SDZDR        over counting records: ``n``, ``S1 = sum d``, ``S2 = sum d^2``;
             ``n > 1 ? ((n*S2 - S1^2) * RECIP2[n]) >> 20 : 0`` (a variance)
SDPHI        as SDZDR with ``q = wrap8(p - p_centre)``, the signed 8-bit difference to the
             centre record's p, which wraps differences into plus or minus 180 degrees
SDRHO        as SDZDR on h (field upgrade only)
CPA          ``c`` of the centre record, times 8
NREC         number of counting records (0 to 45)
============ =================================================================================

6.3 Engine structure
--------------------

The engine takes the record streams of all four beams on one input, through a
rank of flip-flops with no logic in front of it, and its ``tx_*`` outputs
leave flip-flops. It works in beats of four cycles and starts at most one
operation per beat. An operation is one gate g of a beam's newest radial
(radial k+2). It writes the record into the beam's newest slot, reads gate g-4
of radial k and gates g, g-1 and g-2 of all five slots, one read per cycle,
and gives gate g-4 of radial k seven beats later. The steps are listed by beat
in the following table.

====== ================================================================================
Beat   Work
====== ================================================================================
0      issue, descriptor write for gate 0, slot write of gate g, slot reads
1      reads arrive: centre record, then gates g, g-1 and g-2 of the five slots
2      counts, range steps and spin changes per slot, squares of d, p, step and h,
       PhiDP scan
3      column sums, reads of the columns nine, eight and seven gates back
4      range sums of the beam updated, PhiDP sums unwrapped around the centre
5, 6   products n S2, S1 squared, variance times RECIP2, St times RECIP, spin count
7      features out, in the third cycle of the beat
====== ================================================================================

The five slots of a beam are separate block RAMs, and one gate of all five
radials is read in one cycle. Each slot is eight blocks of 2048 x 9, four
wide for the 36-bit record and two deep, one row of four for beams 0 and 1
and one for beams 2 and 3. Inside a block, address bit 10 is the beam within
the pair and bits 9:0 the gate. Five slots make 40 blocks. A block's read
data are registered in the fabric, and the beam-pair select follows one
cycle later. The slot and range-window memories are written and read on
different addresses in every cycle of the schedule, so they are inferred
without a read-during-write bypass (``no_rw_check``). The column of
gate g adds the five radials, and the range sums over nine columns are kept
per beam by adding the new column and subtracting the one nine gates back,
which is read from a 16-column history per beam in the range-window RAM
(512 words of 90 bits, three blocks, or 114 bits and four blocks in the
upgrade). Before gate 9 of a stream that read is taken from a word that is
never written and holds zero from configuration, so no column of the
previous stream enters. Every block output goes straight into a fabric register, because
the inferred block RAMs have no output register and their data leave the
block 4.26 ns after the clock.

Each of the five slot lanes squares d, p, the range step and (upgrade only)
h with one multiplier, one square per cycle. Three further multipliers form
the products of the features, four per beat each, and n times a sum is made
in logic, which gives eight multipliers in both builds.

The PhiDP feature uses the wrapped difference to the centre record's p, which
depends on the centre and so cannot be summed in columns. The engine sums p
and p squared in columns instead, and counts in every window the records
whose difference leaves -128 to 127 (p below centre - 128 when the centre is
128 or more, p at or above centre + 128 otherwise), together with the sum of
their p. Each such record is p + 256 k with the same k (+1 or -1) for the
whole window, and the variance of p + 256 k equals that of the wrapped
difference. The count and sum come from the last eight columns of p, kept per
beam in distributed RAM.

6.4 Stream pacing and end passes
--------------------------------

The engine keeps a slot history per beam in close order and needs no radial
numbers. A radial with the sweep start flag empties the beam's history
before it enters. After the last gate of a stream the engine adds four
operations that flush gates 1,020 to 1,023 of radial k. After a stream with
the sweep end flag it runs two passes in which the newest slot is marked as
not existing, which gives radials k+1 and k+2 with the radials that exist.
The history then holds two radials that do not exist, and a following stream
starts a new window whether or not it carries the sweep start flag.

A sweep whose last radial is lost on every beam gets its end passes from a
generated stream with the sweep end flag. The scan sequencer sends it when
the next sweep's first frame arrives, for the radial after the newest one
closed, which is usually the predicted radial of the lost one (section 8.2). The engine needs no rule of
its own for it. The generated stream and its passes end at least 1.9 ms
before the new sweep's first stream, which the rule below requires in any
case. The engine does not run the passes of an old sweep in front of a
sweep start stream, because that stream would hold the head of the queue
for the whole passes (see the weaknesses below).

Each beam sends at most one word in 25 cycles, and four beams take at most 16
of every 25 cycles of operations. Words wait in a queue of eight, and an
overrun is counted and the word lost. A beam's flush operations and passes go
before that beam's next word. Otherwise input words go first, then flush
operations, then pass operations, which are paced to one every two beats
(``PASS_BEATS``) across all beams, so that the fuzzy decision and the
packetizer see no more than one gate every 8 cycles. The two passes of one
beam take 2 x 1,028 operations x 8 cycles = 16,448 cycles (137 us). When all
four beams end a sweep together, their passes take 4 x 16,448 = 65,792 cycles
(548 us). Each input word delays the pass pacing by at most one beat, and a
beam sends no stream while its own passes run (below). A beam waits for the
passes of at most the three other beams, and their streams delay the pacing
by at most 3 x 1,024 beats (102.4 us), so its passes end within
213.3 + 548.3 + 102.4 = 864 us of its own read-out request. A
beam's first stream after a sweep end must not arrive before its own passes
end. The scan sequencer holds a generated stream for 1,024 us after the
request of a stream with the sweep end flag (section 8.4), and a valid stream
comes at least 15 frames (3.14 ms) after the beam's previous close, which
ensures this. A generated stream that follows any other stream of its beam
is held for 512 us, so the four flush operations of the beam have long ended
when its first word arrives.

One beam runs its passes at a time. The beam of the last pass operation
keeps the turn until both its passes end, and the turn then goes to the
next beam in cyclic order that has passes to run. At a sweep end of the four
beams in step the passes of the b-th beam in turn end b x 16,448 cycles
after the streams, and one end-pass flag packet is built at a time, which
keeps the output buffer below the stream's peak (section 9.3). An
input word that waits in the queue is taken at the next beat, or one beat
later when it reaches an empty queue after the first cycle of a beat. The
latency from gate g of radial k+2 at the engine's input to gate g-4 of
radial k at its output is 37 to 49 cycles in the unit test, where four beams
arrive within a few cycles of each other and the queue holds at most four
words. The fuzzy decision adds 13 cycles.

The engine relies on that spacing and does not check it. A beam's flush
and pass operations are chosen whenever that beam's word is at the head of
the queue, so a stream that arrived before its own beam's flushes or passes
had ended would hold the head of the queue, for up to 2 x 1,028 beats
(68.5 us) behind the passes. When the four beams start streams right behind
their last ones, their sixteen flush operations alone take longer than the
queue can wait. The words of the other beams would then pile up behind it,
and once the eight-word queue is full they are lost and counted in
TX_STATUS bits 15:0 (interface document, section 6.7). Because the start of
a stream is carried by its first word alone, a lost first word puts the new
stream into the old slot and its windows are computed from the wrong
radials. The flag streams also miss gates, and the packetizer's order check
abandons the packets under construction (section 9.5).

6.5 Reset
---------

A DSP reset empties the input queue, the slot histories of all beams and the
pipelines of the engine and the fuzzy decision, and clears their registers
other than the weights and the membership tables. Streams in flight are
lost, and the next stream of each beam starts a new window. While
``dsp_rst`` is asserted no word is taken, ``tx_valid`` and ``fz_valid`` are
low and configuration writes are ignored. A configuration access in the
first cycle after the reset is served, and so is a word presented in that
cycle. The engine behind the input registers leaves reset one cycle after
them, so that its beat phase counts from the first cycle in which a word can
reach the queue. A word that leaves either unit in the cycle before the reset
is asserted is lost, as the receiving unit is reset in the same cycle.

7. Fuzzy decision
=================

Each feature f is mapped to an index ``idx = min(255, F >> shift_f)`` and
through its membership table ``M_f[idx]`` (8 bits, 255 is full membership).
With weights ``w_f`` (8 bits) and threshold ``T`` (8 bits):

``S = sum_f w_f * M_f``, ``W = sum_f w_f``, and the gate is flagged when the
centre record has ``rv`` and ``sg`` set, ``W > 0`` and ``S >= T * W``.

The flag word is given in the following table.

======= ==================================================
Bits    Field
======= ==================================================
15      flag
14      centre rv
13      centre sg
12:7    NREC
6:0     min(127, S >> 9)
======= ==================================================

The shipped release has five features (TDBZ, SPIN, SDZDR, SDPHI, CPA). The
field upgrade adds SDRHO and a second weight set, chosen per elevation index
by a 32-bit elevation mask. Tables, weights and, in the upgrade, the
elevation mask have two banks, switched at the start of the next radial's
feature stream after the bank select is written.

7.1 Decision pipeline
---------------------

The fuzzy decision takes one feature word every four cycles or slower. Every
``tx_*`` input enters a flip-flop with no logic in front of it, and every
``fz_*`` output leaves a flip-flop. The rules below that name the cycle of a
word count from the cycle in which the word is held in those input registers,
one cycle after it is presented, unless they say otherwise. The unit reads the
memberships of features f and f+3 in the same cycle from two table blocks
(features 0 to 2 and 3 to 5) during three cycles, weights them with two
multipliers and forms ``T * W`` with a third. The flag word leaves 13 cycles
after the feature word is presented. Each beam takes the bank, the threshold,
the six shifts and its weight set at the first word of its flag stream, and no
stream mixes two settings. A shift of 16 or more gives index 0. The tables and
weights are RAM, which is zero after configuration and kept through a DSP
reset. No gate is flagged until weights are loaded (``W`` = 0). In the upgrade
the weight set is bit ``elev_index mod 32`` of the elevation mask of the bank
taken, as that mask stands at the first word.

The two masks share a distributed RAM of two 32-bit words, so the second
bank's mask adds no flip-flops for its contents. A loaded bit per bank,
cleared by the DSP reset, makes a mask read as zero until it is written
after the reset, as a register would. The RAM has one read port. It is
addressed by the bank select for the lookup of a first word, and during any
register read by bit 2 of the register address, which keeps the address
decode off the port.

The lookup takes two cycles. The port word and the loaded bit are
registered in the cycle of the first word, and in the next cycle the set is
taken from that register by the elevation index of the descriptor held with
the word. The weights are read beside the membership tables, one cycle
after the table address is formed, so the set is in time for the first
feature pair. FZ_STATUS is read through a bypass of the beam's set in the
cycle where the set is taken, so a read in the cycle after a first word
already shows the new set, as it shows the new bank.

The memberships and weights of a feature pair are read at the end of the
fourth, fifth and sixth cycle after the feature word (cycle 0 being the cycle
in which the word is presented at ``tx_valid``). A membership or weight
written into the bank in use is therefore used by a word when its ``cfg_we``
cycle is at most 3 cycles after the word for features 0 and 3, at most 4 for
features 1 and 4 and at most 5 for features 2 and 5. A weight written later is
used from the next word. A membership written in the cycle after that, into
the entry that the word looks up, meets its lookup, which section 19.9 treats
as a collision. These cycles are taken from the RTL and pinned by
``tb_weight_timing`` (section 19.4).

When a read that points at the other bank falls in the cycle in which a first
word is held in the input registers, the lookup moves to the next cycle and
the set is taken two cycles after the word. Neither the bank select nor a mask
can change in between, because the bus carries no write in a read cycle. The
register bridge leaves more than ten cycles between two accesses, so the cycle
after the read carries no access. A simulation check stops the run on a read
in that cycle, which ``make -C tb/unit/window test-moved-read`` shows by
sending one. The window unit testbench sends one mask read in the cycle in
which a first word is held in the input registers to cover the moved lookup.
It also reads FZ_STATUS in the cycle after such a first word and again 12
cycles after the word, and the bank and set of the beam must agree between the
two reads.

8. Scan sequencer
=================

A radial of a beam opens on pulse index 0 and closes on the beam's own pulse
index N-1 with a good verdict. It is invalid if any of its pulses fails its
verdict, a pulse index is skipped, a header field (N, sweep, radial, gate
count) changes inside it, or its link is reset. Opening and closing wait for
the frame's verdict, because the header arrives before it. A frame with a bad
verdict makes the open radial invalid and never opens or closes a radial. A
radial whose first received pulse index is not 0 opens as invalid. A beam that
receives a header of another radial while its radial is open closes the old
radial as invalid first, and a beam that opens a new radial first closes every
radial that another beam has already closed. A beam that opens the first
radial of a sweep while the newest radial closed by any beam belongs to
another sweep and lacks the sweep end flag then closes the radial after that
one as invalid with the sweep end flag, because the old sweep's last radial
was lost on every beam. When one beam closes radial r,
any beam that has not closed r within the skew allowance (register, default
100 us) is closed as invalid, whether or not it has r open. A beam that never
received r takes the first close's descriptor with its own beam number and
its own elevation (section 8.2). The
pulse interval of each beam is measured between good frames of consecutive
pulse indices. The predicted last-pulse end of radial r is the latest, over the
beams with r open, of the last good frame's end plus (N-1-p) pulse intervals,
p being that frame's pulse index. When no beam has closed r by then plus the
skew allowance, it is closed as invalid on every beam that has not closed
it. When no beam opens a radial for one radial period after the newest
first close, the next radial number is closed as invalid on every beam (a
predicted radial). When no beam sends a frame for the timeout register's
time, every open radial is closed as invalid.
Every close, valid or not, sends exactly one stream of 1,024 records for that
beam. A frame of a radial that is already closed is discarded and counted.

8.1 Engine
----------

The sequencer acts on a frame at its verdict. Its events are taken by one
engine, one action at a time in seven cycles, in the order of priority: a
pulse mode, a verdict step, a skew-allowance close, a timeout or disable
close, a predicted close and a predicted radial. Per beam it holds the open
radial (key, validity, last pulse index, N and descriptor fields), the last
good frame and the measured pulse interval. The descriptor fields stay after
the close and give the beam's own elevation. One timer counts the radial
period of silent links, with the newest measured interval and the number of
predicted radials in a row. A table of four entries holds each radial that
some beam has closed and not every beam has, with its first close's
descriptor, the beams that have closed it and the time since the first
close. The last four radials that every beam has closed are kept for the
lagging-frame rule.

8.2 Rule details
----------------

A radial is keyed by its sweep and radial numbers. Its descriptor is taken
from its first received header, with the beam number of the link. A good
frame that continues the open radial keeps it valid when its pulse index is
the previous one plus 1 and its N equals the previous frame's N. A header
outside the frame format (beam field not the link's own, gate count not
1,024, N outside 16 to 128) makes its radial invalid. Before a beam opens a
new radial it closes its old one as invalid, and then every radial in the
table that it has not closed, oldest first.

A close of beam b that is not made from a radial that b holds open takes
the descriptor of the radial's first close with b's beam number and with
the elevation and elevation index of the last radial that b opened. These
are the skew-allowance and catch-up closes of a radial that b never
received, the closes that reach b by the skew rule after a predicted or
timeout close, the predicted radial and the lost sweep end. The stream is
therefore scored with the weight set of b's own elevation. A beam that has
opened no radial since the DSP reset takes the first close's elevation. A
close of a radial that b holds open keeps that radial's own descriptor.

The lost sweep end is closed last, after these closes and before the open.
It applies when the new radial's header carries the sweep start flag, some
radial has been closed since the DSP reset, and the newest first close,
whether or not every beam has closed that radial since, has no sweep end
flag and another sweep number than the new radial. The generated close has the
sweep, azimuth and N of that newest radial, its radial number plus 1
(modulo 65,536), of the flags only the sweep end flag, and the opening
beam's elevation as above. It takes a new table entry as a first close of
the opening beam, so the other beams close it when they open their own new
radial or by the skew rule, with the same descriptor and their own beam
number and elevation. Each beam counts
it as an invalid radial. The rule has three limits. Consecutive sweeps must
carry different sweep numbers. When several radials at the end of a sweep
are lost, the generated radial takes the number after the newest closed
one, which is usually a predicted radial (below), and only the end passes
run for it. A lost last radial whose sweep is not followed by another is
closed only as a predicted radial without the sweep end flag, so the end
passes never run and the last two flag maps of that sweep are not produced.

The pulse interval of a beam is measured between the verdicts of good frames
of consecutive pulse indices, across a radial boundary too (N-1 then 0). A
predicted close fires when every beam holding radial r with a measured
interval has passed its predicted end plus the skew allowance and no beam has
closed r. It closes r on every beam that has not closed it, beginning with
the lowest beam holding r. After a timeout the other beams follow by the skew
rule.

A radial period is started by every first close, which is every close that
takes a new table entry, and it is ended by the open of a radial on any
beam. Its length is N pulse intervals plus the skew allowance, N being the
dwell length of the newest first close's descriptor and the interval being
the newest one measured on any beam at the start of the period. A period
started by a predicted close or by a predicted radial has no skew allowance
added, because its close already came one allowance after the radial's
nominal end. Every predicted radial then closes one skew allowance after its
own nominal end. No period starts when the newest first close carries the
sweep end flag, when no interval has been measured since the DSP reset, or
while the sequencer is disabled. When a period ends while no beam holds an
open radial, the sequencer closes a predicted radial. It has the sweep,
azimuth and N of the newest first close, its radial number plus 1
(modulo 65,536) and no flags. Beam 0 takes it as a forced first close with
its own elevation, so the other beams follow at once by the skew rule with
their own beam numbers and elevations, and every beam counts it as an
invalid radial. A
predicted radial starts the next period, and at most three predicted radials
follow each other, so that the last radial that some beam closed by its own
frames stays among the four radials that every beam remembers. Frames of a
predicted radial that arrive later are discarded and counted. The rule was
made for links that stop together inside a sweep. A pause between radials
that is longer than one radial period has the same effect, and the radials
that follow it keep their own numbers.

The rule meets the lost sweep end in one case. When the last radial of a
sweep is lost on every beam and the next sweep starts more than one skew
allowance after that radial's nominal end, which at 3,000 Hz and the
default allowance is always the case, the lost radial is closed first as a
predicted radial without the sweep end flag. The lost sweep end rule then
closes the number after it with the sweep end flag at the next sweep's
first frame. That radial does not exist in the scan. Its streams are
invalid, and its flag maps are sent with the radial valid flag clear, the
sweep end flag set and no flag bit set. When the pause is longer than a
radial period, up to two further predicted radials come before it, which is
at most three radials past the end of the sweep. The unit cannot avoid them
because the header gives no radial count per sweep. A sweep whose last
radial arrives with its sweep end flag never gets a predicted radial.

The closed radials of a beam, for the lagging-frame rule, are those in the
table that the beam has closed and the last four radials closed on every
beam. A beam that lags the others by more than about four radials could
therefore open an old radial again, which is a known limit.

8.3 Pulse modes
---------------

A pulse mode is needed at the header, before the verdict, so it is decided
from the state that the previous verdict of the beam left: first when the
pulse index is 0, the header is in format and the radial has not been closed
on this beam, add when the header continues the open radial, which is still
valid, with the next pulse index and the same N, and discard otherwise and
while the sequencer is disabled. The mode is a forecast that assumes a good
verdict. A forecast goes wrong only for a frame that turns out bad or whose
radial is closed before its verdict, and both make the radial invalid, so
every valid radial is built from exactly its own pulses.

Headers, verdicts, link reset marks, the lane busy flags and the lane fault
flags enter the sequencer through its port registers, and the engine sees
them one cycle after the port. A mode is pushed eight cycles after its
header when the engine is idle. A beam whose header waits has its verdict
taken before other beams' verdicts, so in the worst case the mode waits for
one verdict of another beam in progress, its own verdict with four catch-up
closes and the modes of three other beams, 19 actions or 133 cycles after
the port register. The close of a lost sweep end adds one action to one of
the two verdicts, because after it the newest radial carries the sweep end
flag, which gives 20 actions, and the mode leaves at most 141 cycles after
its header reaches the port. A predicted radial adds nothing to this figure.
It waits for every other action and is taken only while no radial is open,
so it can take the place of the action in progress but not add to it, and
its table entry is one of the four that the catch-up closes already count.
The pulse's first gate leaves the compressors at least 160 cycles after the
header. The front end's output register delays headers and samples alike,
and the samples pass one register more than the modes at the accumulator
port (section 4.3), so a mode may arrive there up to 161 cycles after its
header, a margin of 20 cycles. The unit testbench fails a mode that leaves
more than 141 cycles after its header. The request of a valid radial goes
out before the mode of the next header of its beam, which lets the lane
count the pushed modes correctly.

8.4 Read-out requests
---------------------

Each beam has a queue of four closes in distributed RAM, and a request is
sent when the lane is idle. The lane counts as busy from the request on,
because its busy flag arrives three cycles later (section 4.4). A read-out
takes 1,024 x 25 cycles (213.3 us).

A generated read-out is also held until 61,440 cycles (512 us) after the
beam's previous request, or 122,880 cycles (1,024 us) when the previous
read-out carried the sweep end flag. A valid read-out is never held. The
first figure exceeds the 454 us in which the line sends the packets of a
dwell end of four beams (section 9.3), and the second covers the read-out
and the end passes, which end within 864 us of the request (section 6.4).
A generated stream therefore never meets the previous stream of its beam in
the window engine or in the output buffer.

With healthy links, two closes of one beam are a dwell apart, at least
16 x 213.3 us = 3.41 ms. Faults can bring closes of one beam closer. A
predicted radial followed by the lost sweep end at the next sweep's first
frame (section 8.2) are P - 100 us apart at pulse interval P and the
default skew allowance. The largest burst is the close of an old radial, up
to three catch-up closes and the close of a lost sweep end, which wait in
the queue in order. When the first leaves at once, four wait, and the last
of them leaves at most 1,024 + 3 x 512 = 2,560 us after the first. When the
lane is busy or the first is held, the fifth close finds the queue full. A
close that finds the queue full is lost and counted.

A valid close finds its lane idle and its queue empty. Its radial needed 16
good frames, at least 15 x 213.3 us less the 53 us that the link FIFO's 512
words can absorb (3.14 ms). At the default skew allowance every other close
of its beam comes before the radial's open or within the allowance after
it, and the burst above ends its last read-out 2,773 us after its first. A
valid close that finds the lane busy is sent as invalid and counted,
because its read-out could not stay ahead of the next dwell. This can
happen in two cases. A burst that holds two closes with the sweep end flag,
which needs sweeps of at most three radials, can end 512 us later. A skew
allowance close to the dwell can bring a skew close of the previous radial,
and its hold, within one read-out of the valid close.

9. Output
=========

9.1 Packets
-----------

Every packet is Ethernet II, IPv4 (no options, DF set, TTL 64, header
checksum computed) and UDP (checksum zero) to the host MAC, address and data
port set by register. The UDP payload starts with a 32-byte header, listed in
the following table (big-endian).

====== ====== ===============================================================
Offset Bytes  Field
====== ====== ===============================================================
0      2      magic 0x434D
2      1      type: 1 moment, 2 flag
3      1      version 1
4      4      packet sequence number (per unit, from 0 after reset)
8      2      sweep number
10     2      radial number
12     1      beam
13     1      flags: bit 0 radial valid, bit 1 sweep start, bit 2 sweep end
14     1      dwell length N
15     1      elevation index
16     2      azimuth
18     2      elevation
20     2      first gate
22     2      gate count in this packet
24     1      window valid mask (flag packets: bit i is radial k-2+i valid)
25     3      zero
28     4      drop count: DROPPED when the header was written
====== ====== ===============================================================

A moment packet carries 128 gates of 10 bytes (dBZ, ZDR, PhiDP, rhoHV, CPA,
each 16 bits big-endian), eight packets per radial and beam, sent when the
radial's stream ends each 128 gates. A flag packet carries 512 flag words, two
per radial and beam. Together they carry 96 bits a gate, which is 73.7 Mb/s
at four beams, 16 pulses and 3,000 Hz. A packet enters the output buffer
whole, or it is dropped and counted. Flag packets are sent ahead of queued
moment packets.

9.2 Output buffer
-----------------

The output buffer holds 32 KB in 16 EBRs. At the end of a dwell the four
beams' streams produce 4 x (8 x 1,354 + 2 x 1,098) = 52,112 bytes of frames
in 1,024 x 25 cycles (213.3 us), while the line drains about 26,200 bytes of
them, which leaves a backlog of 25.9 KB.

9.3 Output buffer organisation
------------------------------

The output buffer is two banks of 8,192 halfwords, one for even and one for
odd halfwords, written in ``dsp_clk`` and read in ``eth_tx_clk``. It is
divided into 124 blocks of 264 bytes and holds UDP payloads only. The
transmitter adds the Ethernet, IPv4 and UDP headers as each frame leaves. A
moment payload (1,312 bytes) fills five blocks and a flag payload
(1,056 bytes) exactly four. Each block names its successor in a link table,
so a committed packet is queued by its first block alone, in a queue of 32
per packet type.

The packetizer keeps one builder for each beam and packet type. At the first
word of a packet it reserves every block the packet needs, or drops the
whole packet and counts it when fewer are free. A packet is queued once its
last halfword is written, and each block returns to the free list as soon as
the transmitter has read it. The packetizer's single write port serves flag
words first, then moment words (three cycles each), then the payload header
words in the cycles that no data word needs.

The size follows from the end of a dwell with all four beams in step. The
four beams then produce 32 moment and 8 flag packets in 213.3 us. The line
stays idle for the first 26.7 us (128 gates x 25 cycles), until the first
moment packets are complete, while packets under construction already hold
their blocks. From then on the line has a backlog until the stream ends, so
the peak comes when the last moment packets of the four beams reserve their
20 blocks at gate 896, 186.7 us after the read-out's start. Without reply
frames at most 121 of the 124 blocks are then in use.

Reply frames do not raise this figure. The transmitter sends an ARP or
command reply only when no data frame is queued (section 9.4), so a reply
can delay data only by the one frame it has started when a packet is
queued, and from 26.7 us to the stream's end the line always has data. A
reply frame of at most 338 byte times holds back at most two block returns,
because a moment frame returns one block per 276 byte times (1,378 / 5). At
most 123 of the 124 blocks are then in use at the peak, whatever the rate of
commands and ARP requests.

At the end of a sweep the end passes follow the stream (section 6.4). They
run one beam at a time, so one of their flag packets is under construction
at a time. The first opens when the stream ends, when the last moment
packets are complete and about 17 blocks are free, and each takes
512 x 8 cycles (34.1 us) to fill, in which the line returns about 15
blocks. The end passes therefore stay well below the stream's peak.

The line sends the 32 moment and 8 flag frames within
26.7 + 2.7 + 32 x 11.0 + 8 x 9.0 = 454 us of the read-out's start, the
second term for a command reply that has started when the first packets are
queued. A generated read-out
starts at least 512 us after the previous read-out of its beam (section 8.4),
so two read-outs in a row of four beams in step, such as a predicted radial
and a lost sweep end, each meet the buffer empty, and the second takes the
same course as the first, end passes included. With the beams skewed,
packets of the first read-out can still wait when the second starts, while
fewer packets are under construction at once.

The peak is higher than the 25.9 KB backlog of section 9.2, which counts
neither the reserved blocks nor the idle start. Whole frames in
the buffer would need 32,826 bytes at that peak, more than the 32,768 bytes
available, and this is why the headers are added at transmission. The packet
queues cannot fill, because 124 blocks hold at most 31 flag or 24 moment
packets.

9.4 Transmission
----------------

At the start of every frame the transmitter chooses a flag packet, a moment
packet, an ARP reply and a command reply, in that order. A frame is never
interrupted, so a flag packet waits for at most one moment frame (11.0 us on
the wire, section 16). Replies go last because the output buffer is sized
for block returns at the line rate (section 9.3). The packet sequence number
is written as the frame leaves. It rises by one from data frame to data
frame in the order sent, and it starts from 0 after a transmit reset. A
transmit reset that stops a frame before its FCS sends one byte with TX_ER,
and the frame is discarded at the far end.

A reply waits while data frames are queued. The longest wait comes at a
sweep end of the four beams in step, when the line carries data from 26.7 us
after the read-out's start until 26.7 + 2.7 + 32 x 11.0 + 8 x 9.0 +
9 x 9.0 = 535 us. The last term is for the end passes' flag packets that
are complete by then, one every 34.1 us from the stream's end (section 9.3).
A reply that is ready when the first data frame starts therefore leaves
after at most 508 us, and six ARP replies ahead of it add 4.0 us. With the
longest command execution (a 64-word burst across the flash handshake,
about 18 us) and the reply frame (2.7 us), the reply to a command has left
within 0.54 ms of the command's arrival. A host's retransmission time must
be longer than that.

9.5 Packetizer restart
----------------------

A DSP reset abandons the packets under construction, and every committed
packet is still sent. The packetizer then refuses and counts new packets
until the transmitter has sent every committed one and stayed idle for 32
cycles, which covers the pointer synchronizers, and then starts its block
lists afresh. A transmit reset also restarts the packetizer, through a copy
of that reset synchronized into ``dsp_clk``. A gate out of order at a
builder, an overflow of the packetizer's input queues (four words each) or a
packet completed before its header words are written abandons every builder
in the same way. These cannot occur with the unit's own streams. Their
moment words are at least 25 cycles apart per beam, and the flag words of
the end passes come every 8 cycles, while the flag queue is served first,
so it holds at most one word.

The packetizer's reset (``pk_rst``) is a register of its own. It follows
the DSP reset and the transmit reset copy one ``dsp_clk`` cycle later, and
the hard DSP reset at once, so that no gate lies between the domain resets
and the packetizer's flops. Inside the packetizer it passes two more plain
registers. The input queues take it one cycle after ``pk_rst`` and the
builders two cycles after, each stage as late as the words it holds
(section 9.6). A stream word offered while ``pk_rst`` is set never reaches a
queue, and the packet it would start is neither built nor counted in
DROPPED. No unit can give a word there, because the converter's and the
fuzzy decision's valid outputs are registers cleared by the same DSP reset.
In the first three cycles of a DSP reset the builders still run, and the
packet queues refuse any push, because the reset holds their write side.
While the builders are held they pop no returned block and issue no packet
push or buffer write. The Ethernet unit testbench checks both windows in
every ``dsp_clk`` cycle, formed from the reset sources.

A push that a packet queue refuses, which only happens while a reset holds
the queue, is registered before it acts. Every builder is then abandoned as
above, and the packet counted in DROPPED, in the second cycle after the
refused push.

9.6 Packetizer pipeline
-----------------------

The converter and fuzzy decision streams end in plain registers at the
packetizer's ports, with no reset, enable or gate before them, like every
``dsp_clk`` signal that passes between two units. The builder number of a
data word is registered before the builder tables are looked up by it. A
builder's next gate is written into its table one cycle after stage 2 forms
it, from a one-hot enable register and a data register, and a stage 1
lookup in that cycle takes the waiting value. The stages are given in the
following table.

======== ===================================================================
Stage    Work
======== ===================================================================
input    stream word and descriptor fields registered
queue    input queues of four words, radial descriptors stored per beam
0        flag word or moment step taken, builder number registered
1        header choice, builder tables looked up, bypass flags formed
2        reservation, gate order, offsets and table writes
3        blocks, allocator, header words, next gate table written
4        bank addresses, buffer writes and packet pushes
======== ===================================================================

A flag word that meets empty queues is written into the output buffer
(``even_we`` or ``odd_we`` set) in the eighth cycle after the one in which
it is offered, two cycles later than in release 1.2. When the transmit-side
inputs (returned blocks, queue full flags, transmitter idle and drop count)
also come two cycles later, every output equals that of the release 1.2
packetizer two cycles earlier, resets included. Only the hard reset still
acts on every stage at once. The Ethernet unit folder's ``lockstep`` target
runs the two side by side on random traffic with DSP and transmit resets,
returned blocks, refused pushes, queue overflows and gates out of order, and
compares every buffer write, link write, packet push, block pop and drop in
every cycle.

10. Command port
================

Commands arrive on UDP to the unit's command port. The payload is listed in
the following table (big-endian).

====== ====== ===============================================================
Offset Bytes  Field
====== ====== ===============================================================
0      2      magic 0x4343
2      2      session number, chosen afresh by the host at each start
4      2      sequence number
6      1      opcode: 1 read, 2 write, 3 burst write, 4 burst read
7      1      word count (1 to 64)
8      4      register word address
12     4n     data (writes)
====== ====== ===============================================================

The protocol is stop-and-wait. The host numbers its commands in steps of one
within a session and chooses a new session number at each start. The unit
compares each command with the session and sequence numbers of the last
command it executed, as given in the following table.

=============================== ==============================================
Command                         Outcome
=============================== ==============================================
same session, same sequence     stored reply sent again, not executed
same session, sequence + 1      executed, reply stored and sent
other session                   executed, reply stored and sent
same session, any other number  dropped without reply, counted as stale
first command after power-up    executed, reply stored and sent
=============================== ==============================================

The stale rule is needed because a delayed duplicate of a command can arrive
after the next command has run. The model check of the protocol (section 13)
shows the duplicate executed twice when only an equal sequence number counts
as a repeat. A session number is assumed never to meet a message of an
earlier run, because a host restart takes far longer than a datagram stays in
a local network. The last session, sequence number and stored reply are kept
through a control soft reset, so a lost reply to a reset command is replayed
and the reset does not run twice. The reply repeats bytes 0 to 11 with bit 7 of the opcode set,
followed by a status byte (0 ok, 1 bad address, 2 domain in reset, 3 protected,
4 malformed), three zero bytes and the read data.

10.1 Command executor
---------------------

The command executor in ``ctl_clk`` takes one datagram at a time from the
command FIFO and writes the protocol state before it reads the next. The
stored reply sits in one slot of a two-slot reply buffer, and a new reply is
built in the other slot. A reset during a command therefore never leaves a
half-written stored reply. The reply leaves through a four-phase handshake
with the transmitter, which reads the slot while it is held stable. The
completing rules of execution (word counts, bursts, failures, status codes)
are given in the interface document (section 5).

11. Registers
=============

The register map, with addresses, fields, reset values, access, domain and
when each write takes effect, is in the interface document. The DSP
parameters named in this specification are: ``comp_shift``, ``comp_bank``,
``noise_h``, ``noise_v``, ``sig_thr``, ``cal_dbz``, ``cal_zdr``,
``phi_offset``, ``RC[]``, ``spin_thr``, ``shift_f``, ``w_f``, ``T``,
``fuzzy_bank``, ``skew_allow``, ``timeout``.

12. Internal streams
====================

All DSP units run on ``dsp_clk`` with ``dsp_rst`` (active high, asserted
asynchronously, released synchronously). Parameters reach them on one
configuration bus in ``dsp_clk``: ``cfg_we``, ``cfg_re``, ``cfg_addr[15:0]``
(word address), ``cfg_wdata[31:0]`` and ``cfg_rdata[31:0]``. A unit's
``cfg_rdata`` is valid the cycle after the ``cfg_re`` that it sees, and zero
when the unit is not addressed. Each unit sees the bus through a register
stage of its own (``cfg_stage``), which registers the strobes, address and
write data on the way in and the read data on the way out. The bridge
registers each unit's staged read data before it ORs the eight words, so no
gate lies between two units. The bridge therefore takes the read data at
the fifth ``dsp_clk`` edge after the edge that sets ``cfg_re``, one edge
later than in release 1.2. A write is acknowledged at the fourth edge after
``cfg_we``, as before. The read sequence is given in the following table.

===== ====================================================================
Edge  Event
===== ====================================================================
0     bridge sets ``cfg_re`` with the address
1     stage sets the unit's ``cfg_re``
2     unit read data valid
3     stage registers the unit's read data
4     bridge registers each unit's word
5     bridge takes the OR of the eight words
===== ====================================================================

The word address map is given in the following table.

=============== =======================================================
Word address    Contents
=============== =======================================================
0x0000-0x00FF   identity, soft resets, health, counters (ctl_clk)
0x0100-0x013F   scan sequencer
0x0140-0x017F   compressors: shift, bank select, saturation counters
0x0180-0x01BF   moment converter: noise, thresholds, calibration
0x01C0-0x01FF   texture engine and fuzzy decision
0x0200-0x02FF   Ethernet and command port (ctl_clk)
0x0300-0x03FF   flash port (boot_clk, through a handshake)
0x1000-0x17FF   coefficients: 0x1000 + 0x100*comp + 0x80*bank + 2*tap + part
0x2000-0x23FF   range correction RC[g]
0x3000-0x3FFF   membership: 0x3000 + 0x800*bank + 0x100*feature + index
=============== =======================================================

``comp`` is 2*beam + polarization (0 H, 1 V) and ``part`` is 0 for the real
and 1 for the imaginary coefficient. Feature numbers are 0 TDBZ, 1 SPIN,
2 SDZDR, 3 SDPHI, 4 CPA, 5 SDRHO.

The streams between units are listed in the following table. Every stream
word carries ``beam[1:0]`` and ``gate[9:0]``. A stream of one beam and radial
is 1,024 words in gate order, and its first word also carries the radial
descriptor (sweep, radial, beam, flags, N, elevation index, azimuth,
elevation, radial valid), which each unit latches per beam.

======================= ======================= ========================================
From                    To                      Word
======================= ======================= ========================================
link receiver FIFO      frame parser            36-bit link FIFO word (section 2.4)
frame parser            sequencer               header fields at H7, verdict at status
frame parser            compressor pair         H and V sample of one gate (1,024 per SOF)
compressor pair         accumulator lane        compressed H and V of one gate
sequencer               accumulator lane        pulse mode (discard, first, add), read-out
accumulator             moment converter        228-bit sums, N, rv (read-out stream)
moment converter        packetizer              five 16-bit moments
moment converter        window engine           36-bit record
window engine           fuzzy decision          features of radial k
fuzzy decision          packetizer              16-bit flag word
======================= ======================= ========================================

The frame parser always delivers exactly 1,024 sample pairs for each SOF. A
frame abandoned early is completed with zero samples, and its verdict is bad,
so the compressor pipeline never holds part of a pulse.

12.1 Radial descriptor
----------------------

The radial descriptor travels as a 96-bit vector ``desc``, laid out as in the
following table.

======= ===============================================================
Bits    Field
======= ===============================================================
95:80   sweep number
79:64   radial number
63:48   azimuth (of the radial's first received pulse)
47:32   elevation
31:24   dwell length N
23:16   elevation index
15:8    flags: bit 0 radial valid, bit 1 sweep start, bit 2 sweep end
7:6     beam
5:0     zero
======= ===============================================================

12.2 Unit ports
---------------

The stream ports between the DSP units are named as in the following table.
``*_first`` is set on gate 0 of a stream and ``*_desc`` is valid with it.
No stream has back-pressure after the compressors. Each receiver accepts one
word a cycle.

=========================== =====================================================================
Port group                  Signals
=========================== =====================================================================
front header (per beam)     hdr_valid, hdr_sweep[15:0], hdr_radial[15:0], hdr_beam[7:0],
                            hdr_flags[7:0], hdr_pulse[7:0], hdr_n[7:0], hdr_gates[15:0],
                            hdr_az[15:0], hdr_el[15:0], hdr_elev_idx[7:0]
link stream (per beam)      word_valid, word_data[35:0], word_mark, word_flush, word_credit
front verdict (per beam)    end_valid, end_good, end_status[2:0], link_reset
front samples (per beam)    cp_valid, cp_gate[9:0], cp_first, cp_hi, cp_hq, cp_vi, cp_vq [15:0]
pulse mode (per beam)       pm_push, pm_mode[1:0] (0 discard, 1 first, 2 add)
read-out (per beam)         ro_req, ro_gen, ro_desc[95:0], ro_busy
accumulator to converter    ac_valid, ac_beam[1:0], ac_gate[9:0], ac_first, ac_desc[95:0],
                            ac_shi[22:0], ac_shq[22:0], ac_sm[23:0], ac_ph[38:0], ac_pv[38:0],
                            ac_cr[39:0], ac_ci[39:0]
converter out               cv_valid, cv_beam, cv_gate, cv_first, cv_desc, cv_dbz, cv_zdr,
                            cv_phidp, cv_rhohv, cv_cpa [15:0], cv_record[35:0]
window engine out           tx_valid, tx_beam, tx_gate, tx_first, tx_desc, tx_wmask[4:0],
                            tx_f0 .. tx_f5 [15:0], tx_nrec[5:0], tx_crv, tx_csg
fuzzy out                   fz_valid, fz_beam, fz_gate, fz_first, fz_desc, fz_wmask[4:0],
                            fz_flag[15:0]
=========================== =====================================================================

The beam front's outputs (header, verdict, samples and ``link_reset``) all
leave registers, 4 cycles later than in release 1.2, and keep their timing
relative to each other. The header of pulse p is given before gate 0 of
pulse p leaves the compressors, and the verdict of pulse p before the
header of pulse p+1. The shortest time from a header to the next gate 0 in
the lockstep runs of section 19.4 was 115 cycles, in release 1.2 and now
alike, for a frame abandoned before H7 and filled with zero pairs.
Compressed gates of pulse p can still leave after both, because of the
compressor backlog. ``hdr_valid``, ``end_valid`` and ``pm_push`` are
one-cycle pulses. The sequencer pushes one pulse mode for every header, and
the lane takes one mode at each ``cp_first``. ``ro_desc`` flags bit 0 is the
radial valid bit of the stream. ``tx_f4`` is the CPA feature (``c`` times 8)
and ``tx_f5`` is SDRHO (zero in the shipped release).

12.3 Top-level ports
--------------------

The top-level module ``cmdu_top`` has the ports in the following table. Pins
and banks are in the interface document.

================== ====== ============================================================
Port               Dir    Use
================== ====== ============================================================
clk25              in     25 MHz oscillator, PLL input pin and ``boot_clk``
link_l_clk_p       in     left forwarded clock, LVDS (complement implied)
link_l_d_p[1:0]    in     beams 0 and 1, LVDS
link_r_clk_p       in     right forwarded clock, LVDS
link_r_d_p[1:0]    in     beams 2 and 3, LVDS
rgmii_txc          out    transmit clock
rgmii_tx_ctl       out    transmit control
rgmii_txd[3:0]     out    transmit data
rgmii_rxc          in     receive clock, PCLK pin
rgmii_rx_ctl       in     receive control
rgmii_rxd[3:0]     in     receive data
mdc                out    management clock
mdio               inout  management data
phy_rst_n          out    PHY reset
flash_csn          out    QSPI chip select
flash_d[3:0]       inout  QSPI data (D0 is MOSI and D1 MISO in single-bit mode)
prog_n_out         out    reboot request, wired to PROGRAMN (open drain, low pulls)
================== ====== ============================================================

The flash clock leaves through USRMCLK and has no port.

13. Protocol model check
========================

The command protocol is model-checked with Rumur (``make model``,
``formal/run.sh``), outside CI. The model has one host and one unit, two
host runs (one restart), three commands a run, sequence numbers modulo 4 and
two message slots each way, in which messages can be lost, duplicated and
delivered in any order. It checks that no command runs twice, that a reply
accepted by the host means exactly one execution, and that the host can
always finish. The shipped rule explores 17,921 states without error. With
the plan's rule the model finds a retransmitted command that arrives after
the next command and runs again. The model leaves out register contents,
burst lengths and the reply FIFO, and it flushes the network at a host
restart, which is the bounded-lifetime assumption of section 10. The command
executor takes one command at a time from its FIFO and writes the protocol
state before it reads the next, so no pipeline model is needed.

14. Clocks and Resets
=====================

14.1 Clocks
-----------

Two PLLs take the 25 MHz oscillator. PLL A makes ``dsp_clk`` and ``ctl_clk``
from one VCO, and PLL B makes ``eth_tx_clk``, because 120 MHz and 125 MHz have
no common VCO between 400 and 800 MHz. Both PLLs feed back from CLKOP. Their
settings are given in the following table.

==== ========= ========== ======= ========== ======== ======== ======================
PLL  CLKI_DIV  CLKFB_DIV  PFD     CLKOP_DIV  VCO      CLKOP    CLKOS
==== ========= ========== ======= ========== ======== ======== ======================
A    5         24         5 MHz   5          600 MHz  120 MHz  50 MHz (CLKOS_DIV 12)
B    1         5          25 MHz  5          625 MHz  125 MHz  not used
==== ========= ========== ======= ========== ======== ======== ======================

The oscillator pin also clocks the flash port directly as ``boot_clk``, so
the port runs from configuration on and does not depend on a PLL lock.
TXC leaves edge-aligned from an ODDRX1F, and the PHY adds the transmit delay,
so PLL B needs no shifted output. Each side's forwarded 200 MHz clock drives
its bank's ECLKSYNCB, and a CLKDIVF divides it by two for the link logic, so
the IDDRX2F of the side gets the edge clock and its divided clock at the
boundary. RXC clocks its IDDRX1F cells and the receive MAC directly, on the
primary clock network.

Both receive interfaces are centred at the pins. Each link data pair passes
a DELAYG in ECLK_CENTERED mode before its IDDRX2F, and RXD and RX_CTL pass
one in SCLK_CENTERED mode before their IDDRX1F. The delay offsets the
insertion delay of the edge clock or of RXC, so each input register sees
the clock centred in the data as at the pins. Interface section 2.4 lists
the cells and gives the budgets.

14.2 Reset generation
---------------------

Each domain has its own reset, made by one synchronizer in its own clock. A
hard source asserts the reset at once and releases it two clock edges after
it ends. A soft source passes through a two-flop synchronizer on both edges,
so logic that keeps state across a soft reset sees it enter and leave on a
clock edge. The combined reset is registered, and each domain also has a
reset from its hard sources alone, for the state that must survive a soft
reset. The DSP and control resets are copied into one flip-flop per unit,
and the transmit and receive resets and their hard forms into one per unit
of the Ethernet block, which gives each unit a short reset net of its own.
Each copy is set from configuration and at once by the hard source, and
otherwise follows its domain reset one cycle later. The floorplan puts each
DSP and control copy in the region of most of its loads (section 17.2). A
link side keeps the single synchronizer of its domain, because the side is
one compact region at its pins. The sources are given in the following
table.

================== ============================== ====================================
Domain             Hard source                    Soft source
================== ============================== ====================================
link left, right   forwarded clock lost, hard     SOFT_RESET bit 0, 1
                   control reset
dsp_clk            PLL A not locked               SOFT_RESET bit 2
eth_tx_clk         PLL B not locked               SOFT_RESET bit 3, after the reply
eth_rx_clk         PLL A not locked               SOFT_RESET bit 4, for 100 us
ctl_clk            PLL A not locked               CTL_RESET, after the reply, 16
                                                  cycles
boot_clk           configuration only, 16 cycles  none
================== ============================== ====================================

The transmit domain carries every reply, so a write that sets its bit is
answered first, and the bit acts once the reply has left. The receive domain
carries every command, so a host could never clear its bit, and the bit
clears itself 100 us after it was set. SOFT_RESET, the PHY reset, the clock
monitors and both link sides run under the hard control reset, so a control
soft reset leaves the other domains, the PHY and the links as they were. The
DSP access port refuses every access while SOFT_RESET bit 2 is set or the DSP
reset, seen through a synchronizer, is still asserted.

The boot domain has a power-on reset alone. Its generator
(``power_on_reset``) is a five-bit count whose flip-flops start at zero from
configuration, with the reset held until the count reaches 16, so the reset
ends at the 16th ``boot_clk`` edge after configuration and never returns. No
PLL lock, hard or soft control reset or SOFT_RESET bit reaches the domain, so
a flash operation, its write cycle and a trial run to their end whatever
happens to the other domains, and the boot record is read once per
configuration. The register port's crossing answers every access with
status 3 until the end of the reset, seen through a synchronizer in
``ctl_clk``, has arrived (section 14.5). A testbench that models a reload
or a power cycle restarts the reset by writing zero into the count
(``u_boot.u_reset.count``).

14.3 Reset of one domain alone
------------------------------

What the reset of each domain alone does, and the crossings it touches, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 50 30

   * - Domain
     - Effect of its reset alone
     - Crossings touched
   * - link side
     - Both beams of the side restart alignment. A soft reset lets the DSP side
       drain the words written before it and then marks the frame in flight as
       abandoned. A clock loss empties the side's FIFOs on the DSP side within
       four cycles and holds the link reset mark until two cycles after the
       side leaves reset. The sequencer sees the mark four cycles later,
       through the beam front's registers. Both beams' open radials become invalid until the
       next radial after relock. Counters are kept.
     - link FIFOs (writer), counters and lock to ``ctl_clk``, reset from
       ``ctl_clk``
   * - DSP
     - Frames and pulses in flight are abandoned without verdict. The sequencer
       drops its open radials and queued requests, and a frame whose header
       came before the reset is ignored at its verdict. The converter, window
       engine and fuzzy decision drop their pipelines, snapshots and slot
       histories. DSP registers return to their reset values, and tables and
       weights are kept. The link FIFOs are emptied and refuse their writers
       until the reset ends, so frames arriving then are cut. The packetizer
       abandons packets under construction and restarts after the committed
       ones have left (section 9.5).
     - link FIFOs (reader), packet queues (writer), return queue (reader),
       output buffer (write side), register handshake (DSP side), fault toggles
   * - control (soft)
     - The command executor, the register bus, the DSP handshake's control
       side, the flash handshake's control side, the MDIO master and the
       health counters are reset, and the command FIFO is emptied. The
       protocol state, the stored reply, the Ethernet registers, SOFT_RESET,
       the PHY reset and the whole boot domain (flash registers, the
       operation in progress and the trial boot) are kept. A flash access
       already crossing completes in the boot domain, and its reply is lost.
     - command FIFO (reader), reply handshake, register handshake (control
       side), flash handshake (control side)
   * - boot
     - Only at configuration, or when a testbench restarts it. Every flash
       register returns to its reset value, the record is read, and the
       identification and status registers are read again.
     - flash handshake (boot side), reply sent
   * - transmit
     - The frame in flight ends with TX_ER, the packet and ARP queues are
       emptied, a pending reply is abandoned, the sequence number restarts at 0
       and the packetizer restarts. Addresses and counters are kept.
     - packet queues (reader), return queue (writer), output buffer (read
       side), ARP FIFO (reader), reply handshake, address copy
   * - receive
     - The frame in progress is dropped with its uncommitted datagram. A frame
       that begins in the first cycle after the reset is taken. Addresses and
       counters are kept.
     - command FIFO (writer), ARP FIFO (writer), address copy

While a domain is in reset, every port into it refuses transfers, and the
top-level testbench checks this at every clock edge of each domain.

An access in the first cycle after a domain's reset ends reaches the design
as given in the following table. At the top level the stimulus is timed
from the domain's own reset net. Every crossing into the DSP, control and
transmit domains restarts with the domain, so no transfer can be waiting at
one of their ports when the reset ends, and their first cycle is reached in
the unit testbenches instead. The earliest top-level transfers are those of
the CI reset cases (section 19.5) in the short top-level run record.

.. list-table::
   :header-rows: 1
   :widths: 12 50 30

   * - Domain
     - First cycle after its reset
     - Test
   * - link side
     - Frame words arrive on both pairs at the first link clock edge after
       ``link_rst`` falls. The side has to align again, so these words are
       never taken as a frame.
     - top level, first_link
   * - DSP
     - No top-level port reaches it. The register port waits until the DSP
       reset, seen through a synchronizer in ``ctl_clk``, has ended, and the
       link FIFOs are emptied, their writers refused until the end of the reset
       has crossed back. The first top-level transfer came 172 cycles after
       the release.
     - link (FIFO read), accumulator (pulse mode), sequencer (register read),
       window engine (register write), moment converter, Ethernet (packetizer
       stream)
   * - control
     - No top-level port reaches it. The command FIFO is emptied and its
       writer refused until the end of the reset has crossed back, so no
       command can wait in it. The first top-level command read came 37
       cycles after the release.
     - tb_reg_bus (register write waiting in the first cycle)
   * - transmit
     - No port reaches it at any level. The reply request passes a two-flop
       synchronizer that is reset with the domain, the address copy is
       handed over again, the packet and ARP queues are emptied with their
       writers refused, and a reply pending at the reset is abandoned. The
       first top-level packet came 3,680 cycles after the release, once the
       packetizer had restarted.
     - dual-clock FIFO testbench (read in the first cycle after each reader
       reset)
   * - receive
     - A command whose first preamble nibble is sampled by the first RXC edge
       after ``eth_rx_rst`` falls is answered without a retransmission.
     - top level, first_eth_rx
   * - boot
     - Accesses before the end of the reset get status 3 and change nothing.
       A BOOT_RECORD read presented on the first ``ctl_clk`` edge at which
       the end of the reset has crossed is answered with status 0 and the
       right value, and a write that crosses while the control side is reset
       still lands.
     - tb_flash_port (access in the reset, first access after it, control
       reset during a crossing)

14.4 Dual-clock FIFO
--------------------

One dual-clock FIFO design serves every FIFO crossing. Its pointers are kept
in Gray code, cross through two-flop synchronizers, and are never reset.
Every reset holds one side and lets the other follow it, so the two sides
cannot disagree after any reset. Its behaviour under reset is as follows.

* A writer reset holds the write side full, discards only uncommitted words
  and keeps the committed pointer, and the reader drains what was committed.
  The reader then sees a reset mark once every word written before the reset
  has been popped. After its own reset the writer stays refused until the
  reader has taken the mark, about ten cycles of the slower clock.
* A reader reset holds the read side empty and makes the read pointer follow
  the committed write pointer, which empties the FIFO. The writer is refused
  from two or three of its cycles after the reader reset begins until it has
  seen the reset end through a request and acknowledge pair.
* When a clock is lost, the side with the running clock empties the FIFO by
  following the other side's frozen pointer, so both ends come out of reset
  agreeing and the contents are lost.

In packet mode the reader sees words only up to the last commit. A packet
that met a refused word, or a hold while it was open, is rolled back at its
commit. A packet enters whole or not at all. A commit moves the committed
pointer by the whole packet, so the pointer that crosses to the reader is a
shown pointer that steps after it one word a write cycle, and its Gray code
never changes in more than one bit. The writer answers a reader reset, and
raises its reset mark, only once the shown pointer has caught up, so the
reader leaves its reset on a packet boundary and counts every committed
word before the mark. A word written is readable
about six read cycles later. The instances are given in the following table.

======================== ======== ======== ======= ====================================
FIFO                     Words    Width    Mode    Clocks
======================== ======== ======== ======= ====================================
link FIFO, per beam      512      36       word    link to DSP, last word kept for the
                                                   status
moment and flag queues   32       7        word    DSP to transmit
block return queue       16       7        word    transmit to DSP
command FIFO             2,048    8        packet  receive to control
ARP FIFO                 4        80       word    receive to transmit
======================== ======== ======== ======= ====================================

14.5 Clock crossings
--------------------

Every signal and bus that passes from one clock to another is listed twice:
once by clock pair with the bound of its routed delay, and once by register
with the kind of its synchronizer (section 14.6). The crossings by clock pair
are given in the following table, with the clock that launches each, the
clock that takes it, its synchronizer and the bound that its routed delay
must meet. The clock names are those of section 1.1. ``link_clk`` and ``link_eclk`` stand for the
divided clock and the edge clock of each side, so such a row holds once for
the left and once for the right side, and never between the sides. ``async``
is an unclocked end: a port pin or a PLL lock output. No crossing relies on
a timing exception.

================================ =========== =========== ========================================== =========
Crossing                         From        To          Synchronizer                               Bound, ns
================================ =========== =========== ========================================== =========
link FIFO write pointer, mark    link_clk    dsp_clk     async_fifo: Gray pointer and handshake     8.33
                                                         flags, two flops each, words in block RAM
link FIFO read pointer, resets   dsp_clk     link_clk    async_fifo: Gray pointer and handshake     8.33
                                                         flags, two flops each
beam lock                        link_clk    ctl_clk     sync_bit, two flops                        10.00
link event counters              link_clk    ctl_clk     link_counter: Gray count, two flops per    10.00
                                                         bit
side heartbeat                   link_clk    ctl_clk     clock_monitor: two flops, edge detect      10.00
side and soft reset of a side    ctl_clk     link_clk    register, then sync_bit in the link domain 10.00
IDDRX2F and CLKDIVF reset        ctl_clk     link_clk    link_clock_ctl: changed only while the     10.00
                                                         edge clock is stopped, four cycles a step
edge clock stop                  ctl_clk     link_eclk   ECLKSYNCB STOP, link_clock_ctl sequence,   \-
                                                         four cycles a step
IDDRX2F gearing                  link_eclk   link_clk    inside IDDRX2F, CLKDIVF of the same edge   \-
                                                         clock, both reset together
link data capture                async       link_clk    IDDRX2F at the pin, delay centred          \-
side reset to the FIFO reader    ctl_clk     dsp_clk     sync_bit, two flops                        8.33
register request, address, data  ctl_clk     dsp_clk     cfg_bridge: four-phase handshake, two      8.33
                                                         flops, address and data held stable
register acknowledge, read data  dsp_clk     ctl_clk     cfg_bridge: two flops, read data held      8.33
                                                         until the request drops
DSP soft reset                   ctl_clk     dsp_clk     reset_sync: two flops                      8.33
DSP reset state                  dsp_clk     ctl_clk     sync_bit, two flops                        8.33
accumulator lane faults          dsp_clk     ctl_clk     health_monitor: toggle, two flops          8.33
dropped-packet counter           dsp_clk     ctl_clk     eth_event_count: bundle handshake          8.33
packet queue pointers            dsp_clk     eth_tx_clk  async_fifo: moment and flag queue write    8.00
                                                         pointers, return queue read pointer, two
                                                         flops each
output buffer and link RAM       dsp_clk     eth_tx_clk  eth_dpram, eth_link_ram: each block owned  8.00
                                                         by one side at a time, passed through the
                                                         queues
packet queue pointers            eth_tx_clk  dsp_clk     async_fifo: return queue write pointer,    8.00
                                                         moment and flag queue read pointers, two
                                                         flops each
transmit reset to packetizer     eth_tx_clk  dsp_clk     reset_sync: two flops                      8.00
transmit idle                    eth_tx_clk  dsp_clk     sync_bit, two flops                        8.00
command FIFO write pointer       eth_rx_clk  ctl_clk     async_fifo in packet mode: Gray pointer,   8.00
                                                         two flops, words in block RAM
command FIFO read pointer        ctl_clk     eth_rx_clk  async_fifo: Gray pointer and handshake     8.00
                                                         flags, two flops each
ARP FIFO write pointer, requests eth_rx_clk  eth_tx_clk  async_fifo: Gray pointer, two flops, words 8.00
                                                         held until the pointer arrives
ARP FIFO read pointer            eth_tx_clk  eth_rx_clk  async_fifo: Gray pointer and handshake     8.00
                                                         flags, two flops each
addresses to transmit            ctl_clk     eth_tx_clk  eth_bundle_sync: four-phase handshake,     8.00
                                                         bundle held stable
addresses to receive             ctl_clk     eth_rx_clk  eth_bundle_sync: four-phase handshake,     8.00
                                                         bundle held stable
address acknowledge, transmit    eth_tx_clk  ctl_clk     eth_bundle_sync: two flops                 8.00
address acknowledge, receive     eth_rx_clk  ctl_clk     eth_bundle_sync: two flops                 8.00
reply request and buffer         ctl_clk     eth_tx_clk  cmd_port, eth_mac_tx: four-phase           8.00
                                                         handshake, buffer and descriptor held
                                                         stable
reply done, transmit reset       eth_tx_clk  ctl_clk     cmd_port: sync_bit, two flops              8.00
frames sent, ARP replies         eth_tx_clk  ctl_clk     eth_event_count: bundle handshake          8.00
receive event counters           eth_rx_clk  ctl_clk     eth_event_count: bundle handshake          8.00
counter acknowledge to DSP       ctl_clk     dsp_clk     eth_event_count: two flops                 8.33
counter acknowledge to transmit  ctl_clk     eth_tx_clk  eth_event_count: two flops                 8.00
counter acknowledge to receive   ctl_clk     eth_rx_clk  eth_event_count: two flops                 8.00
transmit soft reset              ctl_clk     eth_tx_clk  reset_sync: two flops                      8.00
receive soft reset               ctl_clk     eth_rx_clk  reset_sync: two flops                      8.00
transmit reset state             eth_tx_clk  ctl_clk     sync_bit, two flops                        8.00
receive reset state              eth_rx_clk  ctl_clk     sync_bit, two flops                        8.00
RGMII receive capture            async       eth_rx_clk  IDDRX1F at the pin, delay centred          \-
PLL A lock to DSP resets         async       dsp_clk     reset_sync, reset_fanout: set at once,     \-
                                                         released after two edges
PLL A lock to control reset      async       ctl_clk     reset_sync: set at once, released after    \-
                                                         two edges
PLL A lock to receive reset      async       eth_rx_clk  reset_sync: set at once, released after    \-
                                                         two edges
PLL B lock to transmit reset     async       eth_tx_clk  reset_sync: set at once, released after    \-
                                                         two edges
PLL lock levels                  async       ctl_clk     health_monitor: sync_bit, two flops        20.00
flash request, address, data     ctl_clk     boot_clk    flash_bridge: request toggle, two flops,   20.00
                                                         address, write flag and data held stable
                                                         until the acknowledge returns
flash acknowledge, data, status  boot_clk    ctl_clk     flash_bridge: acknowledge toggle, two      20.00
                                                         flops, read data and status held until the
                                                         next request
flash port ready                 boot_clk    ctl_clk     flash_bridge: sync_bit, two flops          20.00
reply sent to the flash port     ctl_clk     boot_clk    flash_bridge: toggle, two flops, edge      20.00
                                                         detect
flash read data (D1)             async       boot_clk    none, sampled 80 ns after the flash        20.00
                                                         launches it (interface, section 2.4)
MDIO read data                   async       ctl_clk     none, sampled 800 ns after MDC rises       20.00
                                                         (interface, section 2.4)
flash outputs, PROGRAMN          boot_clk    async       output registers, 80 ns or more between    20.00
                                                         edges (interface, section 2.4)
MDC, MDIO, PHY reset             ctl_clk     async       output registers, 400 ns or more between   20.00
                                                         edges
================================ =========== =========== ========================================== =========

A bound is the shorter of the two periods for a pair of clocks, so a Gray
pointer advances by at most one step in each cycle of its reader and a held
bundle has settled before its request is seen. A pin path is bounded by
20 ns, one ``ctl_clk`` period and half a ``boot_clk`` period, which the
flash budget of the interface document takes as its on-chip delay. The
BOOT_CONFIRM key that the register bus gives the flash port is a constant
and has no path. A crossing marked \- has no register-to-register path
that nextpnr times: it ends inside a clock primitive, or it is the
asynchronous assertion of a reset.

After routing, ``scripts/crossings.py`` reads this table and nextpnr's
report. It maps each clock net of the report to its name here
(``$glbnet$rgmii_rxc$TRELLIS_IO_IN`` is ``eth_rx_clk``,
``$glbnet$clk25$TRELLIS_IO_IN`` is ``boot_clk``,
``$glbnet$u_link_l.link_clk`` is ``link_l_clk``, ``<async>`` is ``async``),
and for every pair of different clocks it takes the worst routed path that
the report gives. The check fails when the table cannot be parsed, when a
clock net has no name here, when the report lacks its timing sections, when
a routed pair is not in the table or has only rows marked \-, when a
routed delay exceeds the pair's smallest listed bound, or when a listed
bound exceeds the shorter period. A listed pair without a routed path is
printed and does not fail the check.

The worst routed delay of each pair in run 4 of the place and route record
(commit eddbfc6, seed 4) is given in the following table. All 20 routed
pairs are listed and within their bounds.

=========== =========== ========= ========= ====================================
From        To          Delay, ns Bound, ns Worst path
=========== =========== ========= ========= ====================================
async       ctl_clk     7.12      20.00     flash read data (D1)
ctl_clk     async       8.09      20.00     flash clock through USRMCLK
ctl_clk     dsp_clk     2.59      8.33      register request, address, data
ctl_clk     eth_rx_clk  1.55      8.00      addresses to receive
ctl_clk     eth_tx_clk  2.43      8.00      reply request and buffer
ctl_clk     link_l_clk  1.13      10.00     side and soft reset of a side
ctl_clk     link_r_clk  1.29      10.00     IDDRX2F and CLKDIVF reset
dsp_clk     ctl_clk     2.08      8.33      dropped-packet counter
dsp_clk     eth_tx_clk  1.16      8.00      packet queue pointers
dsp_clk     link_l_clk  1.17      8.33      link FIFO read pointer, resets
dsp_clk     link_r_clk  1.18      8.33      link FIFO read pointer, resets
eth_rx_clk  ctl_clk     1.51      8.00      bad frame counter
eth_rx_clk  eth_tx_clk  0.91      8.00      ARP FIFO write pointer, requests
eth_tx_clk  ctl_clk     1.44      8.00      transmit reset state
eth_tx_clk  dsp_clk     1.44      8.00      transmit reset to packetizer
eth_tx_clk  eth_rx_clk  1.11      8.00      ARP FIFO read pointer
link_l_clk  ctl_clk     1.40      10.00     link event counters
link_l_clk  dsp_clk     1.13      8.33      link FIFO write pointer, mark
link_r_clk  ctl_clk     2.80      10.00     beam lock
link_r_clk  dsp_clk     1.14      8.33      link FIFO write pointer, mark
=========== =========== ========= ========= ====================================

That run came before the flash port moved to ``boot_clk``, so its table
has no ``boot_clk`` pair. Run 10 of the place and route record (commit
6e5f863, seed 4) placed the port on ``boot_clk``, met every clock and passed
the crossing check on 24 pairs. Its ``boot_clk`` pairs are given in the
following table.

=========== =========== ========= ========= ====================================
From        To          Delay, ns Bound, ns Worst path
=========== =========== ========= ========= ====================================
async       boot_clk    4.86      20.00     flash read data (D1)
boot_clk    async       5.85      20.00     PROGRAMN output register
boot_clk    ctl_clk     3.62      20.00     flash port ready
ctl_clk     boot_clk    6.52      20.00     flash request, held write data
=========== =========== ========= ========= ====================================

The other three seeds of that run also pass, with a worst clock-to-clock
delay of 2.56 ns (seed 1), 3.04 ns (seed 2) and 3.29 ns (seed 3), and a
worst pin path of 7.80, 6.46 and 6.60 ns. The report gives one path per
pair of clocks, so a crossing added to a pair that is already listed is not
caught after routing. The structural check of section 14.6 catches it on
the netlist.

14.6 Crossings by register
--------------------------

The registers of every crossing are given in the following table. Each row
belongs to the row of the same name and clocks in the table of section 14.5,
gives the kind of synchronizer, the source and destination registers as name
patterns, and the number of source and destination pairs that the shipping
netlist holds. A pair is one source bit, pin or memory write side and one
destination element. A pattern is matched against the register names of the
flattened netlist, in which ``*`` stands for any text within one level of
the hierarchy, ``**`` for any text, ``?`` for one character, and brackets
are literal. A pattern matches a register whole or any bit of it. A
flip-flop is named by the register that its own instance declares, where
the netlist keeps that name. Where synthesis leaves the output without an
RTL name, the register is named by its instance and module, as in
``u_reg_bus.bridge (cfg_bridge)``, and ``?`` stands for the space. Block RAM
ports are named ``:A`` and ``:B`` after the primitive, and the write side of
a LUT RAM ``:W``.

================================ ======= ========== ========== ============================================= ================================================== =====
Crossing                         Kind    From       To         Source                                        Destination                                        Count
================================ ======= ========== ========== ============================================= ================================================== =====
link FIFO write pointer, mark    gray    link_clk   dsp_clk    u_link_?.beam[?].u_fifo.commit_gray           u_link_?.beam[?].u_fifo.u_wr_ptr_sync.meta         40
link FIFO write pointer, mark    sync    link_clk   dsp_clk    u_link_?.beam[?].u_fifo.mark_request          u_link_?.beam[?].u_fifo.u_mark_sync.meta           8
                                                               u_link_?.beam[?].u_fifo.refuse_ack            u_link_?.beam[?].u_fifo.u_refuse_ack_sync.meta
link FIFO write pointer, mark    held    link_clk   dsp_clk    u_link_?.beam[?].u_fifo.mem.**                u_link_?.beam[?].u_fifo.mem.**                     4
link FIFO read pointer, resets   gray    dsp_clk    link_clk   u_link_?.beam[?].u_fifo.rd_gray               u_link_?.beam[?].u_fifo.u_rd_ptr_sync.meta         40
link FIFO read pointer, resets   sync    dsp_clk    link_clk   u_link_?.beam[?].u_fifo.mark_ack              u_link_?.beam[?].u_fifo.u_mark_ack_sync.meta       8
                                                               u_link_?.beam[?].u_fifo.rd_request            u_link_?.beam[?].u_fifo.u_refuse_sync.meta
beam lock                        sync    link_clk   ctl_clk    u_link_?.beam[?].u_rx.locked                  u_link_?.beam[?].u_lock_sync.meta                  4
link event counters              gray    link_clk   ctl_clk    u_link_?.beam[?].u_*.count_gray               u_link_?.beam[?].u_*.u_sync.meta                   320
                                                               u_link_?.beam[?].u_*.count
side heartbeat                   sync    link_clk   ctl_clk    u_link_?.alive                                u_clocks.link_?_monitor.beat_meta.meta             2
side and soft reset of a side    sync    ctl_clk    link_clk   u_link_?.ctl_link_reset                       u_link_?.u_link_rst.meta                           2
IDDRX2F and CLKDIVF reset        held    ctl_clk    link_clk   u_link_?.u_clock_ctl.io_reset                 u_link_?.beam[?].u_iddr                            6
                                                                                                             u_link_?.u_clk_div
edge clock stop                  held    ctl_clk    link_eclk  u_link_?.u_clock_ctl.eclk_stop                u_link_?.u_eclk_sync                               2
link data capture                capture async      link_clk   link_?_d_p[?]                                 u_link_?.beam[?].u_iddr                            4
side reset to the FIFO reader    sync    ctl_clk    dsp_clk    u_link_?.u_clock_ctl.side_reset               u_link_?.u_side_sync.meta                          2
register request, address, data  sync    ctl_clk    dsp_clk    u_reg_bus.bridge.request                      u_reg_bus.bridge.request_sync                      1
register request, address, data  held    ctl_clk    dsp_clk    u_reg_bus.bridge.hold_addr                    u_reg_bus.bridge.cfg_addr                          50
                                                               u_reg_bus.bridge.hold_wdata                   u_reg_bus.bridge.cfg_wdata
                                                               u_reg_bus.bridge?(cfg_bridge)                 u_reg_bus.bridge.cfg_re
                                                                                                             u_reg_bus.bridge.cfg_we
                                                                                                             u_reg_bus.bridge.read_hold
register acknowledge, read data  sync    dsp_clk    ctl_clk    u_reg_bus.bridge.acknowledge                  u_reg_bus.bridge.acknowledge_sync                  1
register acknowledge, read data  held    dsp_clk    ctl_clk    u_reg_bus.bridge.read_hold                    u_reg_bus.bridge?(cfg_bridge)                      32
DSP soft reset                   single  ctl_clk    dsp_clk    u_reg_bus.soft_reset[?]                       u_clocks.dsp_sync.soft_chain                       1
DSP reset state                  sync    dsp_clk    ctl_clk    u_clocks.dsp_sync.rst_q                       u_clocks.state_sync.meta[?]                        1
accumulator lane faults          single  dsp_clk    ctl_clk    u_health.fault_toggle[?]                      u_health.fault_meta.meta[?]                        4
dropped-packet counter           sync    dsp_clk    ctl_clk    u_eth.u_count_dropped.u_snapshot.request      u_eth.u_count_dropped.u_snapshot.u_req_sync.meta   1
dropped-packet counter           held    dsp_clk    ctl_clk    u_eth.u_count_dropped.u_snapshot.bundle       u_eth.u_count_dropped.u_snapshot.**                32
                                                                                                             u_eth.u_count_dropped.u_snapshot?(eth_bundle_sync)
counter acknowledge to DSP       sync    ctl_clk    dsp_clk    u_eth.u_count_dropped.u_snapshot.acknowledge  u_eth.u_count_dropped.u_snapshot.u_ack_sync.meta   1
packet queue pointers            gray    dsp_clk    eth_tx_clk u_eth.u_moment_queue.commit_gray              u_eth.u_moment_queue.u_wr_ptr_sync.meta            17
                                                               u_eth.u_flag_queue.commit_gray                u_eth.u_flag_queue.u_wr_ptr_sync.meta
                                                               u_eth.u_return_queue.rd_gray                  u_eth.u_return_queue.u_rd_ptr_sync.meta
packet queue pointers            sync    dsp_clk    eth_tx_clk u_eth.u_*_queue.mark_request                  u_eth.u_*_queue.u_mark_sync.meta                   6
                                                               u_eth.u_*_queue.refuse_ack                    u_eth.u_*_queue.u_refuse_ack_sync.meta
                                                               u_eth.u_return_queue.mark_ack                 u_eth.u_return_queue.u_mark_ack_sync.meta
                                                               u_eth.u_return_queue.rd_request               u_eth.u_return_queue.u_refuse_sync.meta
packet queue pointers            held    dsp_clk    eth_tx_clk u_eth.u_moment_queue.mem.**                   u_eth.u_moment_queue.ram_q                         28
                                                               u_eth.u_flag_queue.mem.**                     u_eth.u_flag_queue.ram_q
output buffer and link RAM       held    dsp_clk    eth_tx_clk u_eth.u_buf_even.mem.**                       u_eth.u_buf_even.mem.**                            72
                                                               u_eth.u_buf_odd.mem.**                        u_eth.u_buf_odd.mem.**
                                                               u_eth.u_links.link.**                         u_eth.u_tx.link_data
packet queue pointers            gray    eth_tx_clk dsp_clk    u_eth.u_return_queue.commit_gray              u_eth.u_return_queue.u_wr_ptr_sync.meta            17
                                                               u_eth.u_moment_queue.rd_gray                  u_eth.u_moment_queue.u_rd_ptr_sync.meta
                                                               u_eth.u_flag_queue.rd_gray                    u_eth.u_flag_queue.u_rd_ptr_sync.meta
packet queue pointers            sync    eth_tx_clk dsp_clk    u_eth.u_*_queue.mark_ack                      u_eth.u_*_queue.u_mark_ack_sync.meta               6
                                                               u_eth.u_*_queue.rd_request                    u_eth.u_*_queue.u_refuse_sync.meta
                                                               u_eth.u_return_queue.mark_request             u_eth.u_return_queue.u_mark_sync.meta
                                                               u_eth.u_return_queue.refuse_ack               u_eth.u_return_queue.u_refuse_ack_sync.meta
packet queue pointers            held    eth_tx_clk dsp_clk    u_eth.u_return_queue.mem.**                   u_eth.u_return_queue.ram_q                         7
transmit reset to packetizer     sync    eth_tx_clk dsp_clk    u_eth.u_tx_resets.copy[?].rst_q               u_eth.u_tx_in_dsp.soft_chain                       1
transmit idle                    sync    eth_tx_clk dsp_clk    u_eth.u_tx.idle                               u_eth.u_packetizer.u_idle_sync.meta                1
command FIFO write pointer       gray    eth_rx_clk ctl_clk    u_eth.u_cmd_fifo.commit_gray                  u_eth.u_cmd_fifo.u_wr_ptr_sync.meta                12
                                                               u_eth.u_cmd_fifo.shown_bin
command FIFO write pointer       sync    eth_rx_clk ctl_clk    u_eth.u_cmd_fifo.mark_request                 u_eth.u_cmd_fifo.u_mark_sync.meta                  2
                                                               u_eth.u_cmd_fifo.refuse_ack                   u_eth.u_cmd_fifo.u_refuse_ack_sync.meta
command FIFO write pointer       held    eth_rx_clk ctl_clk    u_eth.u_cmd_fifo.mem.**                       u_eth.u_cmd_fifo.mem.**                            1
command FIFO read pointer        gray    ctl_clk    eth_rx_clk u_eth.u_cmd_fifo.rd_gray                      u_eth.u_cmd_fifo.u_rd_ptr_sync.meta                12
command FIFO read pointer        sync    ctl_clk    eth_rx_clk u_eth.u_cmd_fifo.mark_ack                     u_eth.u_cmd_fifo.u_mark_ack_sync.meta              2
                                                               u_eth.u_cmd_fifo.rd_request                   u_eth.u_cmd_fifo.u_refuse_sync.meta
ARP FIFO write pointer, requests gray    eth_rx_clk eth_tx_clk u_eth.u_arp_fifo.commit_gray                  u_eth.u_arp_fifo.u_wr_ptr_sync.meta                3
ARP FIFO write pointer, requests sync    eth_rx_clk eth_tx_clk u_eth.u_arp_fifo.mark_request                 u_eth.u_arp_fifo.u_mark_sync.meta                  2
                                                               u_eth.u_arp_fifo.refuse_ack                   u_eth.u_arp_fifo.u_refuse_ack_sync.meta
ARP FIFO write pointer, requests held    eth_rx_clk eth_tx_clk u_eth.u_arp_fifo.mem.**                       u_eth.u_arp_fifo.ram_q                             80
ARP FIFO read pointer            gray    eth_tx_clk eth_rx_clk u_eth.u_arp_fifo.rd_gray                      u_eth.u_arp_fifo.u_rd_ptr_sync.meta                3
ARP FIFO read pointer            sync    eth_tx_clk eth_rx_clk u_eth.u_arp_fifo.mark_ack                     u_eth.u_arp_fifo.u_mark_ack_sync.meta              2
                                                               u_eth.u_arp_fifo.rd_request                   u_eth.u_arp_fifo.u_refuse_sync.meta
addresses to transmit            sync    ctl_clk    eth_tx_clk u_eth.u_tx_cfg.request                        u_eth.u_tx_cfg.u_req_sync.meta                     1
addresses to transmit            held    ctl_clk    eth_tx_clk u_eth.u_tx_cfg.bundle                         u_eth.u_tx_cfg.**                                  192
                                                                                                             u_eth.u_tx_cfg?(eth_bundle_sync)
addresses to receive             sync    ctl_clk    eth_rx_clk u_eth.u_rx_cfg.request                        u_eth.u_rx_cfg.u_req_sync.meta                     1
addresses to receive             held    ctl_clk    eth_rx_clk u_eth.u_rx_cfg.bundle                         u_eth.u_rx_cfg.**                                  96
                                                                                                             u_eth.u_rx_cfg?(eth_bundle_sync)
address acknowledge, transmit    sync    eth_tx_clk ctl_clk    u_eth.u_tx_cfg.acknowledge                    u_eth.u_tx_cfg.u_ack_sync.meta                     1
address acknowledge, receive     sync    eth_rx_clk ctl_clk    u_eth.u_rx_cfg.acknowledge                    u_eth.u_rx_cfg.u_ack_sync.meta                     1
reply request and buffer         sync    ctl_clk    eth_tx_clk u_eth.u_cmd.reply_request                     u_eth.u_tx.u_reply_sync.meta                       1
reply request and buffer         held    ctl_clk    eth_tx_clk u_eth.u_cmd.**                                u_eth.u_tx.**                                      126
                                                               u_eth.u_cmd?(cmd_port)                        u_eth.u_tx?(eth_mac_tx)
                                                               u_eth.u_reply_buf.mem.**                      u_eth.u_reply_buf.mem.**
reply done, transmit reset       sync    eth_tx_clk ctl_clk    u_eth.u_tx.reply_done                         u_eth.u_cmd.u_sync.meta[?]                         2
                                                               u_eth.u_tx_resets.copy[?].rst_q
frames sent, ARP replies         sync    eth_tx_clk ctl_clk    u_eth.u_count_sent.u_snapshot.request         u_eth.u_count_sent.u_snapshot.u_req_sync.meta      2
                                                               u_eth.u_count_arp.u_snapshot.request          u_eth.u_count_arp.u_snapshot.u_req_sync.meta
frames sent, ARP replies         held    eth_tx_clk ctl_clk    u_eth.u_count_sent.u_snapshot.bundle          u_eth.u_count_sent.u_snapshot.**                   64
                                                               u_eth.u_count_arp.u_snapshot.bundle           u_eth.u_count_sent.u_snapshot?(eth_bundle_sync)
                                                                                                             u_eth.u_count_arp.u_snapshot.**
                                                                                                             u_eth.u_count_arp.u_snapshot?(eth_bundle_sync)
counter acknowledge to transmit  sync    ctl_clk    eth_tx_clk u_eth.u_count_sent.u_snapshot.acknowledge     u_eth.u_count_sent.u_snapshot.u_ack_sync.meta      2
                                                               u_eth.u_count_arp.u_snapshot.acknowledge      u_eth.u_count_arp.u_snapshot.u_ack_sync.meta
receive event counters           sync    eth_rx_clk ctl_clk    u_eth.u_count_bad.u_snapshot.request          u_eth.u_count_*.u_snapshot.u_req_sync.meta         3
                                                               u_eth.u_count_cmd_lost.u_snapshot.request
                                                               u_eth.u_count_arp_lost.u_snapshot.request
receive event counters           held    eth_rx_clk ctl_clk    u_eth.u_count_bad.u_snapshot.bundle           u_eth.u_count_*.u_snapshot.**                      96
                                                               u_eth.u_count_cmd_lost.u_snapshot.bundle      u_eth.u_count_*.u_snapshot?(eth_bundle_sync)
                                                               u_eth.u_count_arp_lost.u_snapshot.bundle
counter acknowledge to receive   sync    ctl_clk    eth_rx_clk u_eth.u_count_bad.u_snapshot.acknowledge      u_eth.u_count_*.u_snapshot.u_ack_sync.meta         3
                                                               u_eth.u_count_cmd_lost.u_snapshot.acknowledge
                                                               u_eth.u_count_arp_lost.u_snapshot.acknowledge
transmit soft reset              single  ctl_clk    eth_tx_clk u_reg_bus.soft_reset[?]                       u_clocks.eth_tx_sync.soft_chain                    1
receive soft reset               single  ctl_clk    eth_rx_clk u_reg_bus.soft_reset[?]                       u_clocks.eth_rx_sync.soft_chain                    1
transmit reset state             sync    eth_tx_clk ctl_clk    u_clocks.eth_tx_sync.rst_q                    u_clocks.state_sync.meta[?]                        1
receive reset state              sync    eth_rx_clk ctl_clk    u_clocks.eth_rx_sync.rst_q                    u_clocks.state_sync.meta[?]                        1
RGMII receive capture            capture async      eth_rx_clk rgmii_rx_ctl                                  u_eth.u_rgmii.**                                   5
                                                               rgmii_rxd[?]
PLL A lock to DSP resets         reset   async      dsp_clk    u_clocks.pll_a.LOCK                           u_clocks.dsp_sync.**                               18
                                                                                                             u_clocks.dsp_sync?(reset_sync)
                                                                                                             u_dsp_resets.**
                                                                                                             u_dsp_resets?(reset_fanout)
PLL A lock to control reset      reset   async      ctl_clk    u_clocks.pll_a.LOCK                           u_clocks.ctl_sync.**                               10
                                                                                                             u_clocks.ctl_sync?(reset_sync)
                                                                                                             u_ctl_resets.**
                                                                                                             u_ctl_resets?(reset_fanout)
PLL A lock to receive reset      reset   async      eth_rx_clk u_clocks.pll_a.LOCK                           u_clocks.eth_rx_sync.**                            5
                                                                                                             u_clocks.eth_rx_sync?(reset_sync)
PLL B lock to transmit reset     reset   async      eth_tx_clk u_clocks.pll_b.LOCK                           u_clocks.eth_tx_sync.**                            5
                                                                                                             u_clocks.eth_tx_sync?(reset_sync)
PLL lock levels                  sync    async      ctl_clk    u_clocks.pll_?.LOCK                           u_health.lock_sync.meta[?]                         2
flash request, address, data     sync    ctl_clk    boot_clk   u_boot.u_bridge.req_toggle                    u_boot.u_bridge.req_sync.meta                      1
flash request, address, data     held    ctl_clk    boot_clk   u_boot.u_bridge.boot_*                        u_boot.u_port.**                                   1691
                                                                                                             u_boot.u_port?(flash_port)
flash acknowledge, data, status  sync    boot_clk   ctl_clk    u_boot.u_bridge.ack_toggle                    u_boot.u_bridge.ack_sync.meta                      1
flash acknowledge, data, status  held    boot_clk   ctl_clk    u_boot.u_port.**                              u_boot.u_bridge?(flash_bridge)                     35
                                                               u_boot.u_port?(flash_port)
flash port ready                 sync    boot_clk   ctl_clk    u_boot.u_reset.hold                           u_boot.u_bridge.ready_sync.meta                    1
reply sent to the flash port     sync    ctl_clk    boot_clk   u_boot.u_bridge.reply_toggle                  u_boot.u_bridge.reply_sync.meta                    1
flash read data (D1)             held    async      boot_clk   flash_d[1]                                    u_boot.u_port.shifter**                            2
MDIO read data                   held    async      ctl_clk    mdio                                          u_mdio.read_data                                   1
================================ ======= ========== ========== ============================================= ================================================== =====

The kinds and the rule that each must meet are given in the following table.
A destination element is a flip-flop, a block RAM port, the write side of a
LUT RAM, a multiplier register or an I/O register.

======= ======================================================================================
Kind    Rule
======= ======================================================================================
sync    Two-flop synchronizer of one bit. The source drives the data input of the first
        flip-flop with no logic between, and the first flip-flop drives the data input of
        exactly one flip-flop, of its own clock and edge. A source has one synchronizer and
        crosses nowhere else, except as an asynchronous reset. Two bits of one source
        register never pass separate synchronizers, in one row or in several.
single  As sync, for bits of one register that are independent of each other, such as
        toggles of separate events.
gray    As sync, but a row may take every bit of its source register, which must step by at
        most one bit on any edge (section 14.7).
held    Data held stable under a handshake, through logic if need be. A held row takes no
        asynchronous reset and no source that a sync, single or gray row synchronizes.
reset   Asynchronous reset from another clock or a pin, into a flip-flop, straight from one
        register or pin through buffers or inverters at most. Its data input comes from
        flip-flops of its own clock that the same source holds in reset, directly or through
        the domain reset, and with those at their reset values gives the flip-flop's own
        reset value, so the first edge after the release changes nothing. Otherwise (a
        constant of the other value, or a source of another clock) the flip-flop is the
        first stage of a reset synchronizer and drives only data inputs of flip-flops of
        its own clock and edge that the same source holds in reset.
capture A pin into an I/O register (IDDRX1F, IDDRX2F, an input flip-flop in the I/O cell).
======= ======================================================================================

A buffer or an inverter (a LUT of one input) counts as a wire, because it
cannot glitch. The gray rows name the pointers of ``async_fifo`` and the
counts of ``link_counter``. The top bit of a Gray count equals the top bit
of the binary count, and synthesis merges the two flip-flops, so the counter
rows also name ``count``. The check takes the bits of a Gray source in the
order of its synchronizer's bits, so the merged top bit is checked with the
rest.

The accumulator lane faults are four independent toggles of one register,
and the soft reset register of the register bus holds one independent bit
for each domain. Their rows are single rows.

14.7 Structural crossing check
------------------------------

``scripts/cdc_check.py`` reads the synthesized, flattened netlist of an
image (``make cdc`` on the shipping image, ``make upgrade-cdc`` on the
upgrade). It finds the clock of every element by following its clock net
back through clock buffers to a PLL output, a pin, the oscillator, an
ECLKSYNCB or a CLKDIVF, and names it as in section 14.5. A block RAM in
36-bit mode is one write port (``:A``) and one read port (``:B``), and the
words written on one port cross to the other. The check then follows the
data, clock enable and reset inputs of every element back through LUTs,
carry chains, wide multiplexers, LUT RAM reads, unregistered multipliers and
input delays to the registers and pins behind them. A pin, a tristate read,
a PLL lock and a clock reached as data are ``async``. A clock multiplexer
(DCSC, ECLKBRIDGECS) has no clock name, so an element clocked by one fails
the check, as does a clock made by logic. A block RAM port whose clock and
inputs are all tied off is left out. Output pins are not crossings here,
because the interface budgets cover them.

Each crossing takes the first row of section 14.6 whose clocks and patterns
match it. The check fails when the list cannot be parsed, when a row has no
row of the same name and clocks in section 14.5, when a clock has no name,
when a crossing matches no row, when a crossing breaks the rule of its
kind, when two or more bits of one register pass separate synchronizers
that are not listed as Gray-coded or single, when the number of source and
destination pairs of a row differs from the listed count, and when the
netlist holds no clocked element or no crossing that matches a row. It
prints every row with its source and destination registers and their bits.
``make cdc-case`` runs it on one link side alone
(``tests/cases/cdc/link_case.v``) with ``--part``, which skips the counts.
That run is the check of the planted crossing faults.

A Gray source is checked by simulation. The flip-flops of its clock and
instance behind it are simulated from their reset values in 256 lanes for
300 cycles, and every other input is free. A free input is 1 with a
probability of 1/16, 1/2 or 15/16, chosen per lane and input, so that some
lanes see rare resets and long bursts, and a free input that is a bit of
another gray row's source steps as a Gray count. The check fails when two
or more bits of the source change on one edge. A source may jump only by
loading a synchronized copy of another Gray source, as the FIFO read pointer
does when it follows the write pointer in a reader reset (section 14.4).
The simulation can miss a step that needs a long or rare sequence, so it
does not prove the encoding.

14.8 Unit boundaries on dsp_clk
-------------------------------

Every ``dsp_clk`` signal that passes from one unit to another leaves a
register in the source unit and enters a register in the destination unit,
with no logic between them. ``scripts/boundary_check.py`` checks this on the
flattened netlist of an image (``make boundary``, ``make upgrade-boundary``).
The units are the top-level instances of ``cmdu_top`` on ``dsp_clk``. The
frame parser and the two compressors of a beam front are units of their own,
and configuration stage c belongs to the unit that it serves (the whole beam
front for c below 4). The reset copies of ``u_dsp_resets`` drive other units
from one flip-flop each and are exempt.

A register's unit comes from its instance path. A block RAM or LUT RAM
takes its instance from its cell name, which synthesis forms from the RTL
array. For a flip-flop, the source file and line give its module, and the
nearest net names declared in each candidate instance, at its output, then
at its inputs, pick the instance. The check follows every input of every
``dsp_clk`` element back through logic, and it fails for each register of
another unit found behind at least one LUT, carry, multiplexer, LUT RAM read
or unregistered multiplier. Block RAM and multiplier registers count as
registers, and an unregistered multiplier counts as logic. The check prints
each failing connection by source and destination register with the cells
of one path, grouped by unit pair.

Synthesis merges identical registers, and a boundary register of one unit
can be merged with that of another unit that takes the same signal. Such a
flip-flop carries a register name declared in each unit. The check lists it
as shared by those units, and its paths into them are not counted as
logic, because no logic stands between the flip-flop and either unit. A
shared flip-flop is placed at one of the units only, so where that matters
the registers are kept apart with ``(* keep *)`` on the register process of
each unit, as in the window engine and the packetizer. On the shipping
netlist the two compressors of each beam front share 27 input flip-flops.

15. Boot and Field Upgrade
==========================

15.1 Flash layout
-----------------

The 16 MB (128 Mbit) configuration flash uses the ECP5 dual-boot layout
given in the following table. The golden image and the jump table lie in
the top quarter, which the flash itself keeps from program and erase
through its block protection (Factory Programming, section 1.2). The
flash port refuses a host program or erase at or above PROTECT_BASE
(0xC00000) as well, with status 3.

============ ========== ========== ==================================================
Region       Start      End        Use
============ ========== ========== ==================================================
working      0x000000   0x3FFFFF   working image from byte 0, loaded at power-up and
                                   on PROGRAMN
boot record  0x400000   0x40FFFF   trial boot record in the first 16 bytes
free         0x410000   0xBFFFFF   free
golden       0xC00000   0xFEFFFF   golden image from byte 0, block-protected
jump table   0xFF0000   0xFFFFFF   jump to 0xC00000 at 0xFFFF00, block-protected
============ ========== ========== ==================================================

Each bitstream starts at the first byte of its region, with no lead of 0xFF,
so the first page of the working region (0x000000 to 0x0000FF) holds the
bitstream header and the preamble. The header carries the comment line
``Product: CMDU`` after the part line, and the 13 bytes of that string are
the product signature that the flash port looks for in a first-page program
(interface section 6.10). USERCODE holds the image's BUILD_ID (0x434D010A
shipped, 0x434D810A for the field upgrade). Every bitstream and both flash
images read the flash with the single-bit command 0x03 only. No SPI_MODE
command is present, and the jump uses 0x03.

``make flash`` builds the image. The pack rule adds the comment line to the
routed configuration, packs it with ``--usercode``, reads the bitstream back
with ecpunpack and runs the input delay check on it, for the shipping and
the upgrade image alike. ecpmulti (``--golden``, ``--goldenaddr 0xC00000``)
makes the jump table. It writes the golden image before its further inputs
and takes only address bits 23:16, so its second input is placed at
0xFF0000 and it is given a 32 MB flash. The table in the last 256 bytes of
its output is the same as for a 16 MB flash, apart from where it lies.
``scripts/flash_image.py`` places the working and golden bitstreams as
ecppack wrote them, plain images without multiboot, and the jump table at
0xFFFF00. It fails unless both images fit their regions, the preamble ends
and the signature lies within each image's first page, and the table jumps
to 0xC00000 with read command 0x03. The bitstreams are not taken from
ecpmulti because it marks every image it places as multiboot and chains
their boot addresses, so that PROGRAMN after an upgrade would load the
golden image. The boot record is left blank. The built images place the
signature at byte 28 and the preamble at byte 43, and leave 1,939,727 bytes
free in the working region (upgrade image) and 1,876,509 bytes in the golden
region (runs/image-select.md, 20b1935).

The boot record holds the four 32-bit words given in the following table,
each stored with its bits 31:24 at the lowest address, as in the page
buffer. A word counts as set when any of its bits is zero, so a program cut
short by a power loss can only move the record forward. The host reads,
programs and erases the record sector with the ordinary flash operations.

========== ======== ========== ========================
Address    Word     Written by Value
========== ======== ========== ========================
0x400000   ARM      host       0x41524D44 ("ARMD")
0x400004   START    unit       0x53545254 ("STRT")
0x400008   CONFIRM  unit       0x434F4E46 ("CONF")
0x40000C   FAIL     unit       0x4641494C ("FAIL")
========== ======== ========== ========================

15.2 Trial boot and upgrade procedure
-------------------------------------

The same flash port runs in the golden and in the working image, on
``boot_clk`` under its power-on reset (section 14.2). Once after
configuration it waits for the end of any write cycle, reads the boot record,
then reads the JEDEC identification and the three status registers, and acts
on the record as the interface document gives in section 6.10. An armed record makes the next image that
starts run a trial, in which it writes START and waits for the host's
BOOT_CONFIRM. A trial that is not confirmed in time, and a start-up that
finds START set without CONFIRM, erases the first sector of the working
region, writes FAIL and pulls PROGRAMN. The working image then no longer
configures, and the device loads the golden image through the jump table. An
upgrade whose command path fails on the board therefore ends on the golden
image after one trial, where it would otherwise be loaded again at every
power cycle.

The host loads an upgrade as follows:

1. Read FLASH_ID and FLASH_PROTECT and check them with
   ``scripts/flash_protect.py --check ID SR1 SR2 SR3``. The upgrade does not
   start unless the part is the one of the factory table and its protection
   bits hold the factory values (Factory Programming, section 1.2).
2. Erase the boot record sector.
3. Program ARM.
4. Erase the sectors of the working region, sector 0 first.
5. Program every page of the image except the first, through the page
   buffer.
6. Program the first page (0x000000 to 0x0000FF). The flash port sends it
   only if the page holds the product signature and the record, read again
   just before, has ARM set and the other words blank. Otherwise FLASH_STATE
   bit 4 or bit 3 is set and the host starts again at step 2.
7. Read back the CRC-32 over the image length and compare it with the CRC of
   the image sent. On a mismatch erase sector 0 and start again at step 2.
8. Write REBOOT.
9. After the reload, read BUILD_ID, VERSION and FZ_STATUS bit 8 to see which
   image runs, and BOOT_STATE to see the trial.
10. Write the expected BUILD_ID to BOOT_CONFIRM within the trial time
    (120 s). A repeated write is harmless, so the host repeats it when its
    reply is lost.
11. Read BOOT_STATE until it shows 3 (confirmed).

The record is armed before the working region is touched, and the first
page, which holds the preamble, is written last. A power loss anywhere in
steps 2 to 7 therefore leaves either the old image with the record armed or
erased, or a working region without a preamble, from which the device loads
the golden image. The new image only becomes loadable with ARM set and
START blank, so its first start-up always runs a trial.

PROGRAMN is pulled low for 32 ``boot_clk`` cycles (1.28 us) through the
open-drain output once the reply to REBOOT has left and no flash operation
runs, and the device reloads the image at address 0. If that image fails its
CRC or preamble, the device follows the jump table to the golden image. A
reload or a power cycle in the trial counts as an unconfirmed trial, because
the next start-up finds START set. The flash port drives the flash in
single-bit SPI mode 0 at 12.5 MHz (``boot_clk`` / 2), with WP# driven low and
HOLD# high from the end of the power-on reset. It never sends a status
register write or a quad command, so the factory block protection of the
upper quarter (0xC00000 and above) and the status register protection by
SRP with WP# low stay as set. The port's own address check refuses a program
or erase of the same range with status 3 before anything reaches the flash,
and the unit's own boot writes reach only the boot record sector and
sector 0.

A host program of the first page of the working region (0x000000 to
0x0000FF) is what makes a working image bootable, so the port sends it only
when the bytes to be written contain the product signature ``Product: CMDU``
of the bitstream header and the boot record, read from the flash just
before, is armed with START, CONFIRM and FAIL blank (interface, section
6.10). An image without the header line, or one written outside the upgrade
order, therefore never becomes bootable, while an erase of sector 0 is always
served because an unbootable working image is always safe. BOOT_CONFIRM
takes only the running image's BUILD_ID (0x434D010A shipping, 0x434D810A
upgrade), so a host that confirms without checking which image runs is
refused with status 4.

If the device itself falls back to the golden image before the working image
has written START (a working image that does not configure), the golden
image finds ARM set and START blank and runs the trial. The host sees the
shipping build and does not confirm it, so after the trial the golden image
erases the working region's first sector, which is already unusable, writes
FAIL and reloads itself once. The record then reads failed, and the host
starts again at step 1.

The trial depends only on the boot domain, the oscillator and the flash, so
an upgrade whose PLLs never lock or whose command path fails still ends on
the golden image, and the signature keeps another product's bitstream from
becoming bootable. An image that carries the signature but breaks the boot
domain itself (its power-on reset, trial timer, fall back or PROGRAMN
output) is not caught by the unit and is recovered only through the JTAG
port.

15.3 What is simulated
----------------------

The flash port is simulated against a behavioural SPI flash model in its
unit testbench, with the timer shortened to 150 ticks of 200 cycles. It
runs an access in the power-on reset, a blank record, an armed record
confirmed in time and confirmed again, an unconfirmed trial (the order of
START, the sector 0 erase, FAIL and PROGRAMN, and the trial length to the
cycle), a start-up with START set, a restart inside the erase of a fall back,
confirmed and failed records, a control soft reset in the trial, a refused
write enable, and the model's own block protection and status register
locks. The device's own configuration sequence is taken from its
documentation and is not simulated: the load from address 0 at power-up and
on PROGRAMN, the fallback through the jump table, and the release of the SPI
pins to user logic after configuration. Which image the device loads from a
given flash content is modelled without timing in section 15.5.

The top-level testbench runs the boot path at the pins, with the timer at
50 ticks of 500 ``boot_clk`` cycles (1 ms), against a model of the named part
(W25Q128JV). The model starts from the factory status registers (SR1 0x94,
SR2 0x00, SR3 0x60) unless a case gives others. It refuses a program or an
erase (0x02, 0x20, 0x52, 0xD8, 0xC7, 0x60) that meets a block protected by
SR1 to SR3, and a status register write (0x01, 0x31, 0x11) while SRL is set
or while SRP is set with WP# low and QE clear. Either clears the write enable
latch. A power cycle keeps the non-volatile status bits and clears the write
enable latch and SRL, whose lock lasts until the next power-up. A case fails
when the unit sends a status register write or an unknown command, sends a
command other than a status read during a write cycle, or clocks a command
without WP# driven low, HOLD# driven high and MOSI driven. The block
protection table and the status register rules are checked on a model
without pins in the case ``flash_protect`` (section 19.5).

A reload is modelled by the testbench. When PROGRAMN is pulled low, the
flash contents are written to a file. When the pulse ends, the testbench
writes the registers of the boot domain's power-on reset generator back to
their values from configuration (``count`` and ``hold`` of
``power_on_reset``, made public in ``tb/top/harness.vlt``), and both PLLs
report no lock for 20 us, which is the start-up reset of every other domain.
The boot domain therefore reads the record about 1 us after the pulse, while
the other domains are still in reset. A power cycle is the same restart with
the flash model's power cycle. The same RTL then stands in for the image
that the device would load, and the image-selection model (section 15.5)
decides from the file which one that is. Flip-flops without a reset and the
block RAMs keep their contents through the modelled reload, which a real
reconfiguration would clear. Because the RTL after a reload is the one that
was running, a case in which the golden image runs a trial in place of a
failed upgrade has the shipping build answer, and the host confirms with
the upgrade's BUILD_ID. The opposite refusal, the upgrade build given the
shipping BUILD_ID in its trial, is run on the upgrade build of the
testbench (``up_shipping_confirm``, section 19.5). ``make sim-upgrade-load`` loads the upgrade
bitstream of ``make upgrade`` in full in the same way on the upgrade build
of the testbench, so that the image after the reload reports the BUILD_ID
that the bitstream carries as USERCODE. The 120 s trial and the real write
times of the flash are not simulated.

15.4 Field upgrade build
------------------------

The field upgrade is the same design built with ``UPGRADE`` = 1 in the window
engine and the fuzzy decision. It adds the SDRHO lane (a square of h in each
slot lane and a wider range-window word, one block RAM more), the second
weight set and an elevation mask per bank. With ``UPGRADE`` = 0 none of that
logic is built and ``tx_f5`` is zero. The record format does not change. The
register map gains the mask of bank 1 (0x01C6) and FZ_STATUS bits 7:4, which
read as zero in the shipped build.

Both builds carry the identity of one release number, which is kept in
``cfg/release.txt`` and nowhere else. VERSION holds its major and minor
number, and BUILD_ID adds the product code and, in the upgrade, bit 15
(interface section 6.2). Synthesis, the pack rules, the testbenches and the
image checks all take the number from that file, and a flow test fails when
one of them keeps a value of its own or when the register table of the
interface document disagrees. The number is stepped for every release.
``make release`` stops before any run when the release, its VERSION or
either BUILD_ID is that of an earlier release in ``runs/releases.csv``, and
the new release is added to that table once its run is recorded, in the
same commit that steps ``cfg/release.txt`` to the next number. A build made
between two releases therefore reports the coming release (1.6 after
release 1.5). Releases 1.2 and 1.3 share their identities, so a unit can
tell every release apart by its registers only from release 1.4 on.

The two builds of each unit, placed out
of context as in section 17.1 (seed 1), are compared in the following
table. The window engine figures come from the run of commit 27d08ee and
the fuzzy decision figures from the run of commit a8f24a6, both recorded in
runs/ooc-units.md. RAMW counts the write ports of distributed RAM, each of
which takes the two LUTs of a slice in addition to the LUTs listed.

================ ======== ======= ======= ===== ===== ===== ==========
Unit             UPGRADE  LUTs    FFs     RAMW  EBR   MULT  Fmax, MHz
================ ======== ======= ======= ===== ===== ===== ==========
window_engine    0        4,357   4,240   93    43    8     174.9
window_engine    1        4,659   4,630   101   44    8     168.6
fuzzy_decision   0        670     954     16    2     3     175.0
fuzzy_decision   1        784     1,042   26    2     3     174.6
growth, both     \-       8.3%    9.2%    16.5% 2.2%  0     \-
================ ======== ======= ======= ===== ===== ===== ==========

The window engine grows by 6.9% in LUTs and 9.2% in flip-flops. The fuzzy
decision grows by 17.0% in LUTs and 9.2% in flip-flops, so its LUTs miss
the tenth that the upgrade may add to a unit. The masks of both banks sit in
eight distributed RAMs of 16 x 4 (32 LUTs and 8 RAMW) and need no flip-flop
for their contents. The two-cycle lookup of section 7.1 registers the
32-bit port word, which is most of the flip-flop growth. The shipped build
came out 38 LUTs smaller than at release 1.0 (708 LUTs), with the same
function. Against the release figure the upgraded unit is 10.7% larger.
Counting two LUTs for each RAMW, the fuzzy decision grows by 19.1% and the
two units together by 8.6%. The two units together stay within a tenth in
LUTs, flip-flops, block RAMs and multipliers, and the fuzzy decision adds no
block RAM or multiplier.

In context the two images of the release 1.1 run (runs/release-1.1.md,
committed seed) give the figures of the following table, counted by cell
name in the routed designs. Synthesis names some cells after the
neighbouring unit, so the split between the two units is approximate and
their sum is the firmer figure.

================ ======== ============ ======= ===== =====
Unit             UPGRADE  Logic cells  FFs     EBR   MULT
================ ======== ============ ======= ===== =====
window_engine    0        3,903        4,227   43    8
window_engine    1        4,224        4,617   44    8
fuzzy_decision   0        589          890     2     3
fuzzy_decision   1        720          972     2     3
growth, both     \-       10.1%        9.2%    2.2%  0
================ ======== ============ ======= ===== =====

In context the two units together miss the tenth in logic cells by 0.1%,
and their flip-flops grow 9.2%.

15.5 Image-selection model
--------------------------

``model/image_select.py`` decides, from the 16 MB contents of the flash,
which image the device configures from at power-up and on PROGRAMN in
master SPI dual-boot operation. ``scripts/image_select.py FLASH.bin
[--expect working|golden|none] [--fallback working|golden|none]`` prints
``image_select: loads working``, ``golden`` or ``none`` and a line with the
reason, and exits with 1 when the result differs from ``--expect`` or the
file is not a readable 16 MB image. ``--fallback`` repeats the decision with
sector 0 erased, as the trial boot's fall-back leaves the flash. On every
flash image the script also fails unless the load from the jump table jumps
once, to 0xC00000, and unless neither that load nor the one from 0x000000
holds an SPI_MODE command or a JUMP with a read command other than 0x03.
``--bitstream FILE[=USERCODE]`` checks a packed bitstream in the same way:
it must load, carry the ``Product: CMDU`` header line, hold no SPI_MODE
command and, when given, the USERCODE. ``make image-select`` runs it on the
images of ``make flash`` and ``make upgrade-flash``, expects the working
image and then the golden one, checks both bitstreams with their BUILD_ID,
and fails when any of them is missing.

The device behaviour that the model follows is given in the following table,
with the source of each step. Steps marked (assumed) rest on the model's own
choice where no source was found, and the step marked (measured) follows the
bitstreams that ecppack writes.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Step
     - Modelled behaviour
     - Source
   * - start
     - The device reads from 0x000000 with the SPI read command 0x03.
     - Dual Boot technical note, Introduction; flash layout of section 15.1
   * - first bytes
     - The first 16 bytes read from a start or jump address are ignored.
     - answer database (LatticeECP2/M and LatticeECP3); taken over for the
       ECP5 (assumed)
   * - preamble
     - 0xFFFF BDB3 must follow within 64 KB of the start address, or the load
       fails.
     - Trellis, Basic Structure; the 64 KB window (assumed)
   * - commands
     - Each command is an opcode and 24 bits of information, bit 23 asking for
       a CRC-16 after the payload. 0xFF where a command is expected is a no-op.
       An opcode that the model does not know fails the load.
     - Trellis, Control Commands; ecpdap for JUMP (0x7E) and SPI_MODE (0x79)
   * - device ID
     - VERIFY_ID must carry 0x41113043 (LFE5U-85). Frame data that comes
       before it fails the load.
     - Trellis, Control Commands and Device-Specific Information
   * - frames
     - LSC_PROG_INCR_RTI (0x82) carries 1 to 13,294 frames of 142 bytes, each
       followed by its CRC-16 and the pad bytes that the command gives.
       LSC_EBR_WRITE (0xB2) carries 9-byte frames with one CRC-16 at the end.
     - Trellis, Configuration Data and Device-Specific Information
   * - CRC-16
     - Polynomial 0x8005, initial value zero, no reflection. The register
       restarts at LSC_RESET_CRC and after every check, and takes in every
       byte of a command and its frames, pad bytes included, but not no-op
       bytes.
     - Trellis, Basic Structure; pad bytes (measured)
   * - end
     - ISC_PROGRAM_DONE after at least one configuration frame ends a good
       load. The end of the flash before it fails the load.
     - Trellis, Control Commands; the frame rule (assumed)
   * - jump
     - JUMP with read command 0x03 and a 24-bit address continues the load at
       that address from the first-bytes step. At most two jumps are followed
       in one load.
     - ecpmulti jump table; ecpdap; the limit (assumed)
   * - read mode
     - SPI_MODE (0x79) carries its mode in the first information byte (0x49
       fast read, 0x51 dual, 0x59 quad). The load records it and goes on
       with single-bit reads, which the project's images never leave.
     - Trellis ecppack source, bitstream reader; the read switch itself is
       not modelled
   * - fall-back
     - When the load from 0x000000 fails, a second load starts at 0xFFFF00,
       the last 256 bytes of the flash, where the jump table is.
     - Dual Boot technical note, Introduction; answer database (jump at
       0xFFFF00); ecpmulti places its table there

The image is reported as working when the good load found its preamble in
0x000000 to 0x3FFFFF, golden in 0xC00000 to 0xFEFFFF and none when both loads
fail. A good load anywhere else is reported as other, which the project's
images never give.

The ECP5 and ECP5-5G sysCONFIG Usage Guide could not be consulted, so its
dual-boot section is not quoted and each step above rests on the sources
below. The answer database items describe the older families and are taken
over for the ECP5 because ecpmulti writes its jump table at 0xFFFF00 after 16
bytes of 0xFF, which fits both of them.

================================= ===================================================================
Source                            Part used
================================= ===================================================================
LatticeECP3, LatticeECP2/M, ECP5  Introduction: the device switches to the golden pattern when the
and ECP5-5G Dual Boot and         first pattern is corrupted, for example by a disrupted field
Multiple Boot Feature (Lattice    upgrade
technical note)
Lattice answer database           "Is there a way to actively select the configuration bitstream the
                                  LatticeECP3 loads" (jump command at 0xFFFF00) and "What is a
                                  possible reason for the INITn pin going low while loading
                                  configuration image from SPI flash" (first 128 bits ignored)
Project Trellis documentation,    Basic Structure, Control Commands, Configuration Data,
Bitstream Format                  Device-Specific Information
ecpdap crate documentation,       command codes of JUMP and SPI_MODE
bitstream module
ecpmulti (Project Trellis 1.4)    jump table in the built flash images: preamble, LSC_PROG_CNTRL0
                                  with zero, JUMP 0x03 0xC00000
================================= ===================================================================

The Trellis page states that the pad bytes between frames are left out of
the frame CRC. In the bitstreams that ecppack writes, the pad byte after a
frame is counted into the next CRC instead, and the pad after the last frame
into the CRC of the USERCODE command that follows. Counted that way every one
of the 13,435 CRCs of the shipping bitstream checks, and counted the other
way every frame CRC after the first fails (runs/image-select.md, 6efd2f4).
The model follows ecppack.

The host side is modelled by ``FlashPort`` in the same module, with the rules
of interface section 6.10, on top of ``SerialFlash``, a model of the named
part's instructions (Factory Programming, section 1.1). A program is
checked for its length and page first (status 4) and then against PROTECT_BASE (status 3), and an erase
against PROTECT_BASE only. A program into the first page reads the record
from the flash and is sent only when the page buffer's bytes hold the
signature (else FLASH_STATE bit 4) and the record has ARM set and START,
CONFIRM and FAIL blank (else bit 3), and both bits clear when the next
operation starts. Every program or erase goes out as write enable, a status
read that must show the write-enable latch (else bit 2), and the
instruction. The flash model starts with the factory status (Factory
Programming, section 1.2) and WP# held low by the unit. It ignores a program or erase that touches the
block-protected range, a chip erase while any block is protected, and a
status write without the latch, with SRL set, or with SRP set, WP# low and
QE clear. The latch clears at the end of every program, erase and status
write, executed or not. Program clears bits and erase sets the sector to
0xFF. Power lost in an erase leaves the first bytes of the sector erased and
a random subset of bits set in the rest, and power lost in a program leaves
the first bytes programmed, the next one partly and the rest as they were.
The unit's own boot operations reach sector 0 and the boot record sector
only.

The tests in ``tests/flow/test_image_select.py`` and
``tests/flow/test_flash_protect.py`` run on synthetic bitstreams of 500 to
600 frames with correct CRCs and, when ``build/`` holds them, on the built
flash images. Their host sequences, corruptions and status values are listed
in ``tests/cases/flash/image_select.json`` and
``tests/cases/flash/flash_protect.json``. What they show on both kinds of
image (runs/image-select.md, 6e88083) is given in the following table.

================================== ================================================================
Group                              Outcome
================================== ================================================================
intact images                      the working image loads, every CRC checked
upgrade stopped by power loss      cut in the record erase, before or in the ARM program, or before
(20 points of the order of 15.2)   the first sector erase: old image; any cut from the sector 0
                                   erase to the last byte of the first page: golden; first page
                                   complete: new image, always with ARM set and START blank
first-page rule (7 records and     sent only with the signature and an armed record, else FLASH_STATE
images, 2 more sequences)          bit 3 or 4 and the golden image; a record erased after ARM is
                                   seen; a CRC mismatch is mended by erasing sector 0 and starting
                                   again
previous order (release 1.1)       with the first-page rule taken out, the new image loads with no
                                   trial armed; with it, the first page is refused
corrupted working image (7)        frame bit, frame CRC, device ID, USERCODE, EBR data, DONE: golden
port address check (21 operations) status as in interface section 6.10, protected quarter unchanged
random host operations (3,000)     every program and erase above 0xC00000 refused, protected quarter
                                   unchanged; with the unit's check taken out, the flash's block
                                   protection alone keeps it unchanged, and a flash without its
                                   protection bits is damaged by the same sequence
flash protection (5 erase          protected erases and programs ignored with the latch cleared;
instructions, 6 status cases)      status writes refused with WP# low or SRL set, accepted with WP#
                                   high, SRP clear or QE set; a QE flash loses its protection to a
                                   status write and the host check refuses it
host protection check (18 values,  factory values pass; unknown ID, each wrong protection bit, QE,
12 ranges)                         SRP, SRL and the SR3 drive bits fail with their message; the
                                   decoded ranges follow the part's protection table (the two drive
                                   values added in runs/gate-upgrade-boot.md)
trial boot (8 sequences)           settles within three start-ups on the golden image with FAIL set,
                                   or on the working image with CONFIRM set, power lost at any boot
                                   step included
bad inputs                         the scripts fail on a jump table to 0x400000, 0x000000, 0x3F0000,
                                   0xFF0000 or 0x800000, on a jump with read 0x0B, on SPI_MODE
                                   0x49, 0x51 or 0x59 in either image, on a bitstream without the
                                   header line or with another USERCODE, on a golden CRC error, on a
                                   corrupt working image and on a short or missing file
================================== ================================================================

The model leaves out the timing of configuration and of PROGRAMN, the read
commands other than 0x03 (fast, dual and quad reads set by SPI_MODE, and a
JUMP that names one fails the load), any retry of a failed load by the
device, compressed and encrypted bitstreams, the SECURITY and SED commands
beyond their opcode, the contents of the frames, read errors of the flash
and power lost during configuration itself, and the device's status
register. A device that searched further than 64 KB for the preamble would,
with sector 0 erased, read into the rest of the working image or the golden
image, so the selection would still end on the golden image, but the jump
table would then not be exercised by the fall-back check. On the host side,
the busy status, timing and a control reset in mid-operation are left out,
and of the flash part the security registers, suspend, the individual block
lock instructions and the volatile status write (0x50).

16. Latency and Margins
=======================

16.1 Flag-map latency
---------------------

The flag map of radial k must leave within 1 ms of the last pulse of radial
k+2. Time is counted from the end of the last frame of that pulse on the
latest beam link, and the beamformer is assumed to end that frame within
500 us of the pulse, which leaves the unit 500 us. The frame times on the
wire, with preamble, FCS and inter-frame gap, are 1,378 byte times for a
moment frame (11.0 us), 1,122 for a flag frame (9.0 us), 84 for an ARP reply
(0.7 us) and at most 338 for a command reply (2.7 us).

The compressor is the slowest stage of a pulse. The first pass starts when
sample pair 48 has arrived, 107 words or 8.56 us after the frame start, and
the 512 passes then run back to back at 50 cycles, because the samples keep
ahead (pair 2k+48 arrives at 8.56 + 0.32 k us, pass k starts at
8.56 + 0.417 k us). Gate 1,023 leaves at 8.56 + 511 x 0.417 + 0.73 = 222.2 us,
57.6 us after the frame end at 164.6 us. The read-out of radial k+2 starts
at the verdict of its last pulse (section 4.2) and takes one gate every 25
cycles, so its stream ends 1,024 x 25 cycles = 213.3 us after the frame end
at the earliest, and the compressor's backlog ends well before it. The
converter, window engine, fuzzy decision and packetizer then add about 151
cycles (1.3 us), 11 of them boundary registers (section 14.8): 4 at the
beam front's outputs, 2 in the accumulator, 1 each in the converter, window
engine and fuzzy decision and 2 in the packetizer. The last flag packets of
the four beams then wait behind at most one moment frame (11.0 us), because
they go ahead of every other frame (section 9.4), and take 4 x 9.0 us on
the line. The latencies of the cases are given in the following table.

================================== ============================================ ==========
Case                               Sum                                          Latency
================================== ============================================ ==========
all beams valid                    213.3 + 1.3 + 11.0 + 35.9                    262 us
one beam closed by the skew rule   100 + 213.3 + 1.3 + 11.0 + 9.0               335 us
radial k+2 predicted               100 + 213.3 + 1.3 + 11.0 + 35.9              362 us
last radial of a sweep             213.3 + 548.3 + 1.3 + 11.0 + 9.0             783 us
last radial, skew-rule closes      213.3 + 548.3 + 48.0 + 1.3 + 11.0 + 9.0      831 us
lost sweep end, radial k-2         100 + 213.3 + 1.3 + 11.0 + 35.9              362 us
================================== ============================================ ==========

The full-size runs of release 1.9 measured at most 729.6 us, within these
bounds (runs/release-1.9.md). Only the sweep-end cases exceed 362 us.

In the second case the late beam is closed 100 us after the first close and
its generated stream takes 213.3 us. In the third case every link is silent
during radial k+2, which is closed as a predicted radial one skew allowance
after its nominal end (section 8.2), and time is counted from that nominal
end. Its generated streams take 213.3 us on all four lanes at once, so the
flag packets of the four beams leave together. Links
that stop inside radial k+2 and resume before its last pulse give the same
figure or less, because the radial is then opened and closed by its own
frames. In the fourth case the end passes run one beam after another and
those of the last beam end after 548.3 us (section 6.4). The other beams'
flag packets have left by then, so only the last flag frame remains. In the
fifth case three beams are closed by the skew rule 100 us after the first,
and the words of their streams delay the passes by one beat each, 48.0 us
in all. The first three cases keep a margin of at least 138 us. The fourth
and fifth exceed the 500 us share by 283 and 331 us but stay
inside 1 ms of the frame end. They apply to the last two radials of a sweep,
for which the requirement's second following radial is in the next sweep,
at least two dwells later. The requirement itself is met there by a wide
margin.

When the last radial k of a sweep is lost on every beam, it is closed as a
predicted radial one skew allowance after its nominal end, so the flag map
of radial k-2 leaves within the 362 us of the last row, counted from that
nominal end. The end passes need a stream with the sweep end flag, which
comes from the radial k+1 that the lost sweep end rule closes at the verdict
of the next sweep's first frame (section 8.2). The other beams close radial k+1 within the skew allowance. Its read-outs
are held until 512 us after those of the newest predicted radial (section
8.4), which came before that frame, so at the default skew allowance they
start at most 512 us after the end of the first frame. With one predicted radial and no pause that frame
ends one pulse interval P after radial k's nominal end, and they start
max(100, 612 - P) us after it, 399 us at the shortest interval of 213.3 us.
The generated streams give the flag map of radial k-1, and the end passes
of radials k and k+1 of all four beams follow. Counted from the end of that
first frame, the map of radial k-1 leaves within
512 + 213.3 + 1.3 + 11.0 + 35.9 = 774 us and the maps of radials k and k+1
within 512 + 213.3 + 548.3 + 1.3 + 11.0 + 9.0 = 1,295 us.
The second following radials of k-1 and k are radials 0 and 1 of the next
sweep, whose last pulses come at least 15 pulse intervals (3.2 ms) after
that frame, so these maps meet the requirement by a wide margin. The map of radial k+1 belongs
to no radial of the scan and is sent with the radial valid flag clear.

No predicted radial comes before the lost sweep end when the radial period
outlasts the next sweep's first frame, because the lost radial k has a
shorter dwell or interval than radial k-1 or the skew allowance is at least
P. The lost sweep end rule then closes radial k itself at that frame, and
the map of radial k-2 leaves up to P + 362 us after radial k's nominal end,
695 us at 3,000 Hz, which exceeds the unit's 500 us share. The unit cannot
learn of the loss earlier.

16.2 Sizes and margins
----------------------

The main sizes of the design, each with its worst case and the section that
derives it, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 20

   * - Quantity
     - Size
     - Worst case
     - Derived in
   * - compressor input buffer
     - 504 of 512 (stall)
     - 285 samples at line rate
     - 3.2, 3.5
   * - accumulator holding register
     - 1 gate per beam
     - wait of 4 cycles against 25
     - 4.3
   * - accumulator read-out lead
     - 25,600 cycles
     - R(g) < W'(g) for every gate
     - 4.4
   * - pulse mode decision
     - 160 cycles
     - 140 cycles
     - 8.3
   * - read-out queue
     - 4 closes
     - drains in 2,773 us of a valid radial's 3.14 ms
     - 8.4
   * - window input queue
     - 8 words
     - 16 of 25 cycles busy
     - 6.4
   * - output buffer
     - 124 blocks
     - 123 blocks with a reply frame in flight, 121 without
     - 9.3
   * - packet queues
     - 32 packets
     - 31 packets
     - 9.3
   * - command FIFO
     - 2,048 bytes
     - one datagram (stop-and-wait), seven of 282 bytes fit
     - interface, 9.4
   * - reply buffer
     - 2 slots of 512 bytes
     - 272 bytes
     - 10.1
   * - line load
     - 1 Gb/s
     - 79.6 Mb/s with overheads at N = 16 and 3,000 Hz
     - 9.1
   * - flag-map latency
     - 500 us
     - 262 us, 335 us with a late beam, 362 us with a predicted radial, 831 us at
       a sweep end
     - 16.1

The line load is 4 beams x (8 x 1,378 + 2 x 1,122) byte times x 8 bits per
5.33 ms dwell, which is 79.6 Mb/s on the wire.

17. Floorplan and Resources
===========================

17.1 Resources by unit
----------------------

Each unit was synthesized alone and placed and routed out of context with
nextpnr-ecp5 (``--85k --package CABGA554 --speed 8 --out-of-context``) at a
third above its clock. The results are given in the following table. LUTs
are nextpnr's TRELLIS_COMB count, which includes carry and distributed-RAM
cells, and a dash marks a figure not yet measured. Three Fmax figures are
seeds 1 to 3, and one figure is seed 1. The link side was placed on its own
pins. The scan sequencer row is its retimed state at 6073842
(runs/ooc-units.md), which also reaches 166.3 MHz or more on seeds 4 to 6.
The beam front row is its state at 5f6d40d, with the compressor products in
the multipliers' own registers (runs/ooc-units.md).

====================== ====== ======= ======= ===== ===== ================================
Unit                   Count  LUTs    FFs     EBR   MULT  Fmax, MHz
====================== ====== ======= ======= ===== ===== ================================
link_side              2      1,672   1,640   2     0     link 172.8, DSP 165.8, on pins
beam_front             4      3,012   2,593   4     16    177.3, 174.5, 181.0
scan_sequencer         1      5,129   2,908   0     0     171.2, 175.3, 173.3
dwell_accumulator      1      3,802   8,947   52    8     170.2
moment_converter       1      6,612   8,399   5     10    179.2, 175.0, 170.7
window_engine          1      4,357   4,240   43    8     174.9, 168.2, 176.2
fuzzy_decision         1      708     970     2     3     170.5
eth_top                1      5,571   4,016   18    0     DSP 170.9, TX 149.8, RX 161.6
control                1      \-      \-      0     0     \-
total                  \-     \-      \-      140   93    \-
====================== ====== ======= ======= ===== ===== ================================

Without the control unit the LUT figures add up to 41,571, against the plan's
43,600 for the whole design. The design uses 140 of the 208 block RAMs (67%)
and 93 of the 156 multipliers (60%). The output buffer keeps the plan's 16
blocks, the moment converter needs one block more than planned and the window
engine five fewer. The transmit clock of the Ethernet unit reaches 149.8 MHz
out of context, short of a third above 125 MHz (166.7 MHz) but above its own
frequency. In the accumulator and the converter the critical path runs from a
multiplier's operand register through the MULT18X18D (3.07 ns inside the
block) to its product register, because Yosys leaves the multiplier's own
registers unused, which sets the ceiling near 170 MHz. The compressors
instantiate the multiplier with its input and output registers instead, and
the beam front is then limited by the coefficient block RAM read (4.26 ns
clock to output) into the operand register. In the whole design these
registers took about 4,800 flip-flops off the fabric (runs/pnr-full.md, run
11). The later changes to the converter's CORDIC, the sequencer and the
packetizer cost no margin out of context and are recorded with their own
figures in runs/ooc-units.md.

17.2 Regions
------------

The LFE5U-85F has block RAM rows at tile rows 22, 46, 70 and 82 and
multiplier rows at 10, 34 and 58, with 52 sites each. The floorplan
(``constr/floorplan.py``) is applied by nextpnr before placement. It fixes
every block RAM and multiplier of a unit on the sites of the unit's region,
in cell-name order and left to right, and puts each per-unit copy of the
DSP and control resets in the region of most of its loads. The unit logic
is then drawn by the placer towards its fixed blocks, except for the scan
sequencer, whose logic, flip-flops and distributed RAM are held in its own
rectangle. The sequencer has no block to draw it, and on two upgrade seeds
of release 1.4 its decision chain was spread over three rectangles
(runs/floorplan.md, trial 7). Its rectangle reaches down to row 26,
because with rows 28 to 45 the read-out hold left 13% to 15% of its LUT
sites free and the router needed up to 108 minutes (trial 10). The regions
are given in the following table. Rectangles are tile columns x and rows y,
inclusive.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 18 18

   * - Region
     - Units
     - Logic rectangle
     - Block RAM sites
     - Multiplier sites
   * - front0, front1
     - beam fronts 0 and 1, each with its link FIFO
     - x 2-37, y 2-24 and y 25-45
     - row 22, x 4-19 and x 22-37
     - row 10 and row 34, x 4-36
   * - front2, front3
     - beam fronts 2 and 3, each with its link FIFO
     - x 86-124, y 2-24 and y 25-45
     - row 22, x 87-102 and x 105-120
     - row 10 and row 34, x 87-119
   * - ethernet
     - Ethernet output and command port
     - x 38-85, y 2-25
     - row 22, x 40-84 (20 sites)
     - none
   * - sequencer
     - scan sequencer
     - x 38-85, y 26-45
     - none
     - none
   * - link_left, link_right
     - link receivers without their FIFOs
     - x 2-24 and x 106-124, y 46-57
     - none
     - none
   * - window
     - window and texture engine
     - x 25-105, y 46-57
     - row 46, x 4-120 (52 sites)
     - row 34, x 40-63 (12 sites)
   * - accumulator
     - dwell accumulator
     - x 2-62, y 58-93
     - rows 70 and 82, x 4-62 (54 sites)
     - row 58, x 4-18
   * - converter_fuzzy
     - moment converter and fuzzy decision
     - x 63-124, y 58-93
     - row 82, x 64-120 (25 sites)
     - row 58, x 69-119 (26 sites)

The plan departs from the earlier one in four places, each for a reason
found in the trial runs of runs/floorplan.md.

* Each link FIFO lives in its front's region, because the FIFO's read side
  and the frame parser form one path of several LUT levels in ``dsp_clk``,
  while the write side runs at 100 MHz and tolerates the distance to the
  pins.
* The window engine takes row 46, with 8 of its 52 sites free for the
  upgrade's range-window block, and the multipliers of row 34 next to it.
  The accumulator, whose 8,947 flip-flops need the largest area, takes the
  left halves of rows 70 and 82 and the rectangle below row 58.
* The converter and fuzzy decision share one region, because both need
  multipliers of row 58 and the fuzzy decision alone is too small to
  hold a rectangle of its own. This region and the window's are the ones
  that must keep a tenth of every resource free for the field upgrade.
* The logic is not constrained to its rectangle. With the logic of every
  unit constrained, the legalisers of both the static and the HeAP placer
  of nextpnr 0.11 ran for over 20 minutes without finishing, because they
  search for a free site around a cell's solved location and reject every
  site outside its region. The rectangles therefore define the report and
  the blocks that draw each unit, not a hard bound.

Every place and route run writes a region report (``regions.txt`` beside its
log, from ``scripts/region_report.py``). For each region it gives the LUTs
and flip-flops of its units inside the rectangle against the rectangle's
sites, the block RAMs and multipliers against the region's sites, the free
share of LUTs and flip-flops counting every cell in the rectangle, and the
number of the units' logic cells that the placer put elsewhere. The run
fails when a region holds more blocks than sites, or when the window or the
converter-fuzzy region keeps less than a tenth of any resource free. The
upgrade adds one block RAM to the window region and no multiplier (section
15.4).

17.3 Window engine timing closure
---------------------------------

The window engine was the hardest unit to close out of context at 160 MHz
with the static placer. The steps that moved it are given in the following
table, seed 1, each with the runs just before and just after it for the
shipped and the upgrade build.

======================================================== ============== ==============
Step                                                     Before, MHz    After, MHz
======================================================== ============== ==============
``no_rw_check`` on the block RAMs                        140.6, 155.3   151.8, 161.7
issue choice spread over phases 0 to 2                   141.3, 144.4   162.2, 153.9
products registered twice, sums and table reads split    151.4, 159.9   161.6, 162.6
phase count per unit, operand copies beside multipliers  154.8, 157.8   175.0, 168.6
======================================================== ============== ==============

Without ``no_rw_check`` Yosys adds a read-during-write bypass to every block
RAM, which cost about 20 MHz. The static placer leaves multipliers up to
2.5 ns of routing away from the registers around them, so every multiplier
takes its operands from plain copies, and the feature multipliers register
their products twice. Each feature product is used four cycles after its
operands are loaded, and each beat's four operand pairs are ordered so that
the chains D1 squared to Vd to SDZDR, x1 squared to Vp to SDPHI and H1
squared to Vh to SDRHO end in beat 7. Every submodule keeps its own copy of
the beat phase count, because one counter that drove every phase select took
3 ns in routing alone.

18. Shipped Configuration
=========================

18.1 Compressor scaling and converter registers
-----------------------------------------------

The matched-filter taps are the conjugated pulse, scaled so that the largest
real or imaginary part is 131,071 and rounded to 18 bits. The shift is chosen
from the receiver noise. With input noise power ``sigma^2`` per complex
sample and tap energy ``E = sum |c[k]|^2``, noise-only output has power
``P = sigma^2 E / 4^s`` LSB^2. Rounding adds 1/6 LSB^2 per complex output, so
the measured power is high by ``10 log10(1 + 1/(6P))`` dB. The shift is the
largest that keeps ``P`` at or above 64 LSB^2, which bounds that bias at
0.011 dB, under a quarter of the 0.05 dB bar. For the test scenes
(``sigma^2`` = 256 LSB^2, ``E`` = 6.96e11) the shift is 20 and ``P`` is
162 LSB^2 (bias 0.0045 dB). A point echo then saturates the output at about
5,400 LSB of input amplitude, and distributed clutter at a clutter-to-noise
ratio of about 58 dB, so the scenes keep clutter at or below 55 dB.

``noise_h`` and ``noise_v`` are ``P`` plus 1/6, rounded (162). ``sig_thr``
equals the noise register, a 0 dB signal-to-noise threshold. ``cal_dbz``
puts the noise level at -15 dBZ at 1 km, and ``RC[g]`` is
``20 log10(r / 1 km)`` dB in 0.01 dB.

18.2 Decision parameters
------------------------

The shipped decision set is ``cfg/shipped.json``, written by ``python3 -m
model.shipped`` in about 3.5 minutes. It is derived from the full forms of
the weather, stationary_clutter and moving_clutter scenes with their seeds
offset by 1,000 to 4,000, and four more realizations (offsets 5,000 to 8,000)
are used only to report the result. No scene realization used in the figures
was seen, and the mixed, noise_only, dropped_link and dwell_change scenes
were never used. Four realizations are pooled because one holds only about
110 moving clutter gates. The derivation takes the features of clutter gates
and weather-only gates whose centre record counts, and proceeds as follows.

#. The spin threshold is the candidate (2 to 20, in units of 0.5 dB) that
   gives SPIN the largest smallest area under the ROC curve over the clutter
   scenes, judged on the first realization. It is 10, a 5 dB step.
#. Each feature's shift is the smallest that maps the 95th percentile of
   clutter into the table.
#. Each table entry is the log-likelihood ratio of clutter to weather at that
   index, mapped linearly so that 0, 128 and 255 stand for -ln 255, no
   evidence and +ln 255, and clipped. The clutter density is the mean of the
   per-scene densities, so that moving clutter weighs as much as ground
   clutter. Both densities are smoothed over about two indices and floored at
   10^-4 per index. The ratio is made non-decreasing by pooling adjacent
   violators, weighted by the gates at each index.
#. Each weight is ``255 (2 A - 1)^2``, where A is the smallest area under the
   ROC curve over the clutter scenes. SDRHO gets weight 0, both weight sets
   are equal, and the elevation mask is 0.
#. The threshold is the smallest that flags at most 1% of the tuning
   weather-only gates, a third of the 3% bar.

With log-likelihood tables the weighted sum is a weighted naive Bayes score,
so a feature that is decisive at a gate adds to the others instead of being
overruled by rain-like values of the rest. The result is given in the
following table.

======== ====== ======= ============================================
Feature  Shift  Weight  Membership reaches 128 at
======== ====== ======= ============================================
TDBZ     0      46      52 (0.5 dB units squared)
SPIN     0      22      17 (changes per 255 triples)
SDZDR    3      184     136 (0.125 dB units squared)
SDPHI    5      253     192 (1.4 degree units squared)
CPA      0      0       157 (CPA times 256)
SDRHO    1      0       48
======== ====== ======= ============================================

The threshold is 106. SDPHI separates best, because clutter has a random
backscatter phase from gate to gate while rain has a smooth PhiDP. CPA gets
no weight, because moving clutter is no more coherent than rain, and rain
near zero radial velocity is as coherent as ground clutter over a 16-pulse
dwell at X band. TDBZ and SPIN separate ground clutter well but moving clutter
poorly, and they get small weights. The detection figures of this set are in
the model figures run record.

18.3 Upgrade decision set
-------------------------

The decision set of the field upgrade is ``cfg/upgrade.json``, written by
``python3 -m model.upgrade_set`` in about 3 minutes from the same tuning and
check realizations as the shipped set. It keeps the shipped membership
tables, shifts and spin threshold, including the SDRHO table that the
shipped derivation already made, so the upgrade changes only the weights,
the threshold and the elevation mask.

Weight set 1 serves elevation indices 4 s + 2 and 4 s + 3, the upper two
beams of each sweep of the test scenes (FZ_ELEV_MASK 0xCCCCCCCC). Moving
clutter (road traffic and a wind farm) reaches only the lower two beams,
ground clutter reaches beams 0 to 2, and beam 3 sees none. Each set's
weights follow the rule of section 18.2, ``255 (2 A - 1)^2``, where A is
the smallest area under the ROC curve over the clutter types that reach the
set's own elevations, judged against the weather-only gates of those
elevations. SDRHO is weighted like the other features.

The threshold is the smallest that flags at most 1% of the tuning
weather-only gates in each band of signal-to-noise ratio (below 10 dB, 10
to 20 dB, 20 dB and above; a band with fewer than 1,000 gates is not
judged). The rhoHV and ZDR textures of weak rain grow with the noise of
their estimates, and the share of weak rain differs between scenes, so a
single target over all tuning gates is not enough. It was tried first and
flagged 3.05% of the mixed scene's weather-only gates, 19% of which lie
below 10 dB against 2.5% in the tuning scenes. The result is given in the
following table.

======== ======= ======= ============ ============
Feature  Set 0   Set 1   A, set 0     A, set 1
======== ======= ======= ============ ============
TDBZ     45      157     0.710        0.892
SPIN     22      82      0.646        0.784
SDZDR    180     250     0.920        0.996
SDPHI    252     255     0.997        1.000
CPA      0       236     0.497        0.981
SDRHO    238     242     0.983        0.987
======== ======= ======= ============ ============

The threshold is 133. Set 0 is close to the shipped weights with SDRHO
added, because moving clutter decides its AUCs. Set 1 weights CPA, TDBZ and
SPIN as well, because only ground clutter reaches its elevations. Clutter
has a random rhoHV from gate to gate, so SDRHO separates both clutter types
nearly as well as SDPHI. The detection figures of this set are in the model
figures run record.

19. Verification
================

19.1 Reference model
--------------------

The Python package ``model`` is the bit-exact reference of the data path. It
uses NumPy with 64-bit integers, and Python integers where a field is wider
(the 228-bit accumulator word and the 96-bit descriptor). Its modules are
listed in the following table.

============== ========================================================================
Module         Contents
============== ========================================================================
link           IDLE and SYNC words, frame packing, CRC-32/MPEG-2, alignment check
compressor     compress(i, q, coef_re, coef_im, shift), with the saturation count
accumulator    mag, accumulate, 228-bit packing
moments        LOG, EXP and ATAN tables, LOG2Q, EXP2Q15, DB100, cordic, LMAG, moments
texture        features and the window engine's slot sequencing
fuzzy          flags, with the weight set and the upgrade
sequencer      the close rules of section 8
packets        payloads and UDP framing
chain          the whole chain from link frames to packets
scenes         scene generator from the test cases' definitions
waveform       transmitted pulse, matched-filter taps, shift rule
vectors        hex stimulus and expected output for the unit testbenches
shipped        derivation of the shipped decision set
figures        detection and compressor power figures of every scene
export         scene exchange files and register writes for the top-level testbench
============== ========================================================================

The chain models the link receiver at frame level. A frame whose SYNC word
arrives while the receiver is out of lock is not seen, and a frame that an
outage touches after its SYNC word gets a bad verdict. Lock is lost when the
pair is low between frames or when the side's forwarded clock stops, and it
returns four IDLE words after the outage, or after the frame in which the
outage ends. The scene generator keeps every outage edge at least 2 us from
frame edges, so that no outcome depends on the exact word. Packets are put in
order by their nominal ready time, flag packets first on a tie, and the
top-level testbench compares every payload byte except the sequence number.

19.2 Unit test vectors
----------------------

``python3 -m model.vectors <unit> <outdir> [--seed S] [--count C]
[--upgrade]`` writes the files of one unit. Every file holds one hex word per
line with a fixed number of digits, most significant field first, for
``$readmemh``. Signed fields are two's complement in their own width. The
files are given in the following table.

============ ============= ======= ==========================================================
Unit         File          Digits  Line contents
============ ============= ======= ==========================================================
compressor   coef.hex      9       {re[17:0], im[17:0]}, tap 0 first, 48 lines
compressor   shift.hex     2       shift of each pulse
compressor   in.hex        8       {I[15:0], Q[15:0]}, 1,024 per pulse
compressor   out.hex       8       {yi[15:0], yq[15:0]}
compressor   sat.hex       4       saturated parts in each pulse
accumulator  dwell.hex     2       dwell length N of each dwell
accumulator  in.hex        16      {hi, hq, vi, vq}, 1,024 per pulse, N pulses per dwell
accumulator  out.hex       57      {SHI, SHQ, SM, PH, PV, CR, CI}, 1,024 per dwell
moments      regs.hex      8       noise_h, noise_v, sig_thr, cal_dbz, cal_zdr, phi_offset
moments      rc.hex        4       RC[g], 1,024 lines
moments      in.hex        62      {rv, gate[9:0], N[7:0], sums[227:0]}
moments      out.hex       29      {dbz, zdr, phidp, rhohv, cpa, record[35:0]}
texture      regs.hex      2       spin_thr
texture      desc.hex      24      descriptor of each input radial
texture      in.hex        9       36-bit record, 1,024 per input radial
texture      outdesc.hex   26      {3'b0, wmask[4:0], desc[95:0]} of each output radial
texture      out.hex       26      {crv, csg, nrec[5:0], f0, f1, f2, f3, f4, f5}
fuzzy        params.hex    8       shift_f (6), weight set 0 (6), weight set 1 (6), T,
                                   elevation mask, then M_f[i] for f = 0 to 5, i = 0 to 255
fuzzy        in.hex        28      {elev_index[7:0], crv, csg, nrec[5:0], f0 .. f5}
fuzzy        out.hex       4       flag word
crc          frames.hex    8       whole frames from SYNC to the CRC word, 2,058 per frame
crc          crc.hex       8       CRC computed over H0 to the last sample word
crc          good.hex      1       1 when the frame's own CRC word matches
============ ============= ======= ==========================================================

The count C is the number of pulses, dwells, radial streams, input radials
or frames of the unit. Each texture input radial gives the output radials
that its arrival completes. The compressor set includes saturating,
all-zero and edge-impulse pulses and the most negative coefficient, the
accumulator set a 128-pulse dwell of full-scale negative samples, and one
moments stream in four has the radial valid bit clear.

19.3 Model test suite
---------------------

The pytest suite in ``tests/model`` (``make model-test``) computes every
expected value apart from the model, in plain Python integers or double
precision, from the formulas of this specification. The short suite takes
about 25 s on one core, and the tests marked ``full`` repeat the scene bars
on the full forms (about 45 s). Where this specification gives a formula but
no accuracy, the suite checks the bounds in the following table, each derived
from the quantization steps of the formula. Levels are in 1/1024 octave and
angles in units of 2^-16 turn.

============== ============================== ============================================
Function       Input range                    Bound
============== ============================== ============================================
LOG2Q(x)       1 to 2^48 - 1                  -1.94 to +0.5 against 1024 log2(x), within
                                              0.5 below 2,048
EXP2Q15(L)     L < 0                          -1.25 to +0.25 against 32768 x 2^(L/1024)
DB100(L)       -70,000 to 70,000              0.5 + 2e-6 abs(L) against 0.29398 L
CORDIC angle   ``max(|x|, |y|)`` >= 2^16      2 units
CORDIC angle   2^12 to 2^16                   11 units
CORDIC mag     ``max(|x|, |y|)`` >= 2^16      1e-4 of 1.64676 x 4 abs(x + jy) / 2^s
CORDIC mag     2^12 to 2^16                   1e-3 of the same
LMAG           ``max(|x|, |y|)`` >= 2^16      -2.2 to +0.75 against 1024 log2 abs(x + jy)
============== ============================== ============================================

The magnitude approximation of section 4.1 is checked for a larger part of at
least 1,024, where it gives -3.01% to +0.80%. Below 1,024 the truncating
shifts dominate, and the error reaches -29% at (1, 1). The gate classes of
the scene figures are recomputed from the expected weather, clutter and
noise powers of each gate, and gates of invalid radials are left out. The
double-precision filter uses the unquantized taps scaled by 2^-s, and its
power is compared with the compressor output summed over every received
frame of each radial. With the shipped decision set of section 18.2 every
bar is met in both forms, apart from the weather bar of the three scenes
above the requirements' 3,000 Hz, from which the set is derived. They are
held as expected failures in both forms, with the share of weather-only
gates flagged in the following table.

================== ============== ========== ==========
Scene              Pulse interval Short form Full form
================== ============== ========== ==========
readout_pair_4687  213.4 us       6.20%      6.88%
readout_pair_4386  228.0 us       6.10%      5.44%
end_pass_4687      213.4 us       5.95%      6.87%
================== ============== ========== ========== In the release 1.1 run the suite gave 223
passed, with 37 more under ``-m full`` (runs/release-1.1.md). The closest
figure is the full form of moving_clutter, which passes by one gate (86 of
94 clutter gates flagged, where 85 are needed). ``python3 -m
model.figures [--short] [--misses]`` prints the figures of every scene, lists
every missed and false gate with ``--misses``, and exits non-zero when a bar
is missed or a scene fails to run.

19.4 Unit testbenches
---------------------

``make units`` runs every unit testbench. Each testbench prints its counts of
passed and failed checks, and its target fails on any failure or on a missing
count line. Where a testbench has a bad-input run, the table names the bad
input and the failure it gives. The testbenches are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 13 9 40 14 24

   * - Unit
     - Simulator
     - Cases
     - Result
     - Bad input
   * - link side, FIFO
     - Icarus
     - both pairs bit by bit at 400 Mb/s from model frames, 16 bit offsets in
       all word phases, SYNC and IDLE samples, pair drops and relock, full
       FIFO, soft reset, 40 us clock stop, DSP reset, FIFO resets in
       mid-traffic, the word stream read by a credit-paced reader model with
       stalls
     - 331 checks pass
     - a bad-CRC frame presented as good, the run fails
   * - beam front
     - Icarus
     - full frames at 3,000 Hz and back to back, eight shifts, both banks, bank
       change mid-dwell, every abandon cause, resets
     - 146 checks pass
     - one inverted sample bit, gates 0 to 46 of that pulse fail
   * - beam front against release 1.2
     - Icarus
     - the release 1.2 beam front and the new one, each behind its own link
       FIFO and filled by one writer, random frames with cut, misplaced and
       missing words, compressor stalls, writer resets, side flushes, DSP
       resets and register traffic (``make -C tb/unit/front lockstep``)
     - every output equal 4 cycles later, read data 5 cycles later
     - one inverted sample bit into the new FIFO, the run fails
   * - accumulator
     - Verilator
     - four dwells on four beams in rotated order, discarded and generated
       streams, reset in mid-traffic
     - 21,814 checks pass
     - one changed CI bit, four streams fail at that gate
   * - sequencer
     - Verilator
     - skews of 0, 20, 50 and 150 us, lost last and middle pulses, dwell
       change, predicted close, timeout, lagging frame, bad CRC, link reset,
       relock, catch-up, DSP reset, lost sweep end with short and long
       allowance, every link silent for 1, 2 and 3 radial periods, silence
       after a sweep end, late frames of a predicted radial, each beam's own
       elevation in skew, predicted-radial, lost-sweep-end and dead-beam
       closes, a predicted radial followed one pulse interval later by a
       lost sweep end at 3,000 and 4,687 Hz with the read-out spacing of
       section 8.4, a sweep's last radial cut by a disable, a link reset on
       every beam or a DSP reset with the next sweep one pulse interval
       after its slot, once with its sweep end flag (no lost sweep end
       follows) and once without it (the lost sweep end is held), a DSP
       reset in that radial's last pulse (no radial closed since the reset,
       so no lost sweep end), registers, and simulation assertions on the
       retimed copies
     - 3,893 checks pass
     - a beam 150 us late in the 50 us case, three checks fail
   * - moment converter
     - Icarus
     - random and edge vector sets from the model, four beams interleaved,
       register change in flight, reset, committed tables against their
       generator
     - all pass
     - none
   * - window, fuzzy
     - Icarus
     - four beams of 12 radials at 25 cycles a gate with random gaps, then a
       DSP reset mid-stream and five more radials a beam, invalid radials,
       sweep starts and ends, a one-radial sweep, records with sg or rv
       clear, PhiDP wrap, full-scale steps, bank switch mid-stream, both
       banks' elevation masks written in flight, FZ_STATUS read in flight,
       a mask read in the cycle in which a first word is held in the fuzzy
       decision's input registers, register reads in the first cycle after
       the reset, in the shipped build, the upgrade build, and the upgrade
       with the shipped decision against the shipped flag words.
       ``tb_weight_timing`` writes one weight or membership of the bank in
       use in each cycle from 2 before to 7 after an isolated feature word,
       for every feature, in both builds (section 7.1)
     - 168,240 checks pass in each of the three builds, 56,052 flag words
       equal. Write timing: 95 checks (shipped) and 114 (upgrade) pass
     - rv, sg, z and d of input word 30,000 changed, gates 98 to 106 fail in
       features and flags, 18 failures. Write timing expected one cycle
       later (``test-timing-bad``): 5 failures
   * - Ethernet
     - Icarus
     - PHY model, ARP, commands, replays, stale commands, host restart, bad
       FCS, payloads against the model, flag and moment order, overflow, four
       resets, nothing passing the packetizer in its reset windows. Lockstep
       of the release 1.2 and current packetizers (section 9.6)
     - 849 checks pass. Lockstep: 1,000,000 cycles on each of three seeds,
       no mismatch
     - the packetizer reset as a plain OR of its sources
       (``test-bad-reset``), a stream word is taken in the first cycle after
       the DSP reset and the run fails. Builders reset one cycle early
       (``lockstep-bad``): 4 mismatches
   * - control
     - Icarus
     - flash port and trial boot against an SPI flash model (section 15.3),
       register bus, MDIO master
     - all pass
     - 21 trial boot faults planted by hand in copies of the flash port (record
       decision, write order, PROGRAMN, timer length, soft and hard reset,
       refused write enable, host command during a boot operation), each
       failing at least one check
   * - read-during-write checks
     - Icarus, Verilator
     - legal accesses and planted collisions on a slot block and the
       membership tables (section 19.9)
     - 6 checks pass
     - each planted collision stops its run with the block's message

19.5 Top-level testbench
------------------------

The top-level testbench drives ``cmdu_top`` at its pins from a C++ harness
around the Verilator model. Every clock has its own period and phase, and an
event-driven time wheel in picoseconds applies each edge at its own time.
The clock sources are given in the following table.

============ ========== ========== ==================================================
Source       Frequency  Offset     Notes
============ ========== ========== ==================================================
clk25        25 MHz     +30 ppm    PLL input, both PLLs derive from it
link L       200 MHz    +150 ppm   phase 0.31 ns, word grids of the pairs 0 and 13
                                   bits
link R       200 MHz    -110 ppm   phase 1.77 ns, word grids of the pairs 7 and 22
                                   bits
RXC          125 MHz    -70 ppm    PHY receive clock
============ ========== ========== ==================================================

The behavioural PLL model schedules its outputs with delays, which needs
Verilator's timing mode and makes the run 1.7 times slower. The testbench
therefore builds the same model with ``PLL_HOOKS`` defined, which replaces
its delay-based outputs by registers that the harness writes. The harness
reads each PLL's dividers and phases, derives the output edges from its own
clk25 edges and writes them, starting after four reference periods and
asserting lock after sixteen, as the behavioural model does. The 1 ps insertion delay of the
clock divider model is dropped without the timing mode, which puts the
divided edge in the same time slot as the edge clock edge that made it and
after that edge's updates, as the delay does.

Each LVDS pair is driven bit by bit at 400 Mb/s, each bit launched half a
bit before its forwarded clock edge, so that every edge sits in the middle
of its bit. Each pair sends a continuous stream of 32-bit words, IDLE where
no frame is due. A frame of the scene's exchange files starts in the first
word slot at or after its time, counted from the end of the configuration.
A drop holds the pair low, and a clock stop holds the forwarded clock and
both pairs low while the word grid runs on.

The PHY model sends command datagrams with RXC centred in each nibble, seven
preamble bytes, the SFD and at least 12 idle bytes between frames. It takes
the unit's frames with the nibbles launched at each TXC edge, which is what
the PHY's 2 ns clock delay samples, and checks the preamble, the SFD, the
FCS, TX_ER, the length, the inter-frame gap and the Ethernet, IPv4 and UDP
header fields of every frame. On MDC and MDIO the PHY model is a clause 22
PHY at address 1 with a pull-up on MDIO. It samples MDIO at each rising MDC
edge, needs 32 preamble ones, the start pattern 01, a read or write opcode
and the write turnaround 10, and in a read it drives the second turnaround
bit low and the 16 data bits after the rising edges. It answers only at its
own address and not while ``phy_rst_n`` is low, which also returns its
registers to their reset values, and it counts malformed frames and any
cycle in which the unit and the PHY drive MDIO together. The flash model is
the W25Q128JV of section
15.3 in single-bit SPI mode 0: WREN, WRDI, the three status reads and
writes, READ, page program, the 4 KB, 32 KB, 64 KB and chip erases, and RDID
(EF 40 18). Page program takes 60 us, sector erase 200 us and a status
write 100 us, far below a real device, because the flash port polls the
status register and only the order of events matters. A program or erase
that meets a protected block is not executed and fails the case. The model
can start from a file of the flash contents, and it logs every command with
its address and length, and every program and erase with the time its
command ended and the time its write cycle ends. The host is
stop-and-wait with a 600 us retransmission time, which covers the reply
wait of section 9.4, and a reply that needs the retransmission fails the
case unless the case expects it. The host groups the
configuration writes into burst writes of up to 64 consecutive word
addresses, in file order.

Every UDP payload to the host data port is matched to an expected payload by
type, beam, sweep, radial and first gate, and every byte other than the
packet sequence number (bytes 4 to 7) is compared with the model. A packet
that is not expected, a packet received twice and an expected packet that
never arrives each fail, and the first mismatches are printed with gate and
field. Missing packets are listed first, flag packets ahead of moment
packets. A dropped packet raises the drop count of every later header, so
the packets that differ from the model in the drop count alone fail as one
group, and only the first of them is printed. The following are checked as
properties instead of against the model:

* the sequence numbers rise within each beam and packet type, and without a
  DSP or transmit reset the numbers received are exactly 0 to n-1;
* the flag-map latency, from the end of the last frame of radial k+2 on the
  latest beam (of the sweep's last radial for its last two radials) to the
  last byte of the last flag packet of radial k on the wire, is at most
  1 ms;
* no port accepts a transfer while its domain is in reset;
* the output buffer never has all its 124 blocks in use. The testbench
  reads the packetizer's count of spare blocks at every ``dsp_clk`` edge and
  prints the high-water mark of every case;
* the frame format at the PHY and the flash protection, as above.

With ``--sweep-end``, every sweep that is followed by another must deliver
the flag packets of its last two received radials k-1 and k on every beam
within 1 ms of the end of radial k, with the radial valid flag of the
model's verdict, whether or not the radials after k arrived. A sweep that
received only its first radial checks that radial alone, and its missing
radials are timed with the radial period of the other sweeps. The window
valid mask of every flag packet is checked against the model's verdicts of
radials k-2 to k+2. With ``--no-loss``, DROPPED and TX_STATUS bits 15:0 are
read after the traffic, and the case fails unless both are zero.

With ``--end-replies``, four ARP requests from four requesters and a
64-word read of 0x0100 arrive at the given time after the last frame of
each radial with the sweep end flag, on the latest beam. Every ARP reply is
checked field by field against its request (interface document, section
4.5), ARP_DROPPED must read 0 and ARP_REPLIES the number of requests, and
the read must return its 64 words. With ``--command-every``, the host sends
a command at the given interval while the links carry frames, in turn an ID
read, an MDIO read of PHY register 2 and its result, a FLASH_STATE read, a
SCRATCH write and a burst read that returns it. ``--command-phase`` delays
the first command. With ``--busy-host``, the host keeps 64-word reads of
0x0100 going from the start of the traffic until 1.1 ms after its last
frame, each sent as soon as the reply to the one before has arrived, and six
new requesters send ARP requests at the end of the last frame of every
radial, on the latest beam. The reads and ARP replies are checked as with
``--end-replies``, and the longest command and ARP reply times are printed.

Monitors on internal nets check the reset property at every rising clock
edge of each domain. The monitored strobes are given in the following
table.

========== ========================== ==================================================
Domain     Reset                      Strobes
========== ========================== ==================================================
link L, R  ``link_rst`` of the side   link FIFO writes
DSP        ``dsp_rst``                link FIFO reads, configuration bus strobes, packet
                                      queue pushes
control    ``ctl_rst``                command FIFO reads
transmit   ``eth_tx_rst``             TX_EN, packet queue pops
receive    ``eth_rx_rst``             command FIFO writes
========== ========================== ==================================================

A soft reset case sets the domain's SOFT_RESET bit in mid-traffic, holds it,
and clears it with a register access queued right behind the release
command, so that the access reaches the domain as it leaves reset. The
reply to the write that sets the bit must arrive without a retransmission,
the transmit bit included. For the DSP domain the access is a write of a compressor
CTRL register that is then read back. Status 2 is accepted for that first
access only, and a second try must succeed. The DSP registers (0x0100 to
0x01FF) are then loaded again, because the reset clears them, while the
tables are not, so a table that the reset disturbed shows as a mismatch. A
DSP read during the DSP reset must get status 2, and a command sent during
the receive reset must get no reply and must not be executed. The control
case resets the domain twice with CTL_RESET. Each reset must run once and
get exactly one reply, and the second datagram sent again as soon as the
reset ends must get the stored reply without a third reset.

The first-cycle form (``--first-cycle``) times its stimulus from the
domain's reset net. For the receive domain, the command is held in the PHY
model until ``eth_rx_rst`` falls, so its first preamble nibble is sampled by
the first RXC edge after the reset, and it must be answered without a
retransmission. For a link side, the reset is placed so that both pairs
send frame words at the first link clock edge after ``link_rst`` falls, and
the case fails when they do not.

The model cannot predict packets whose radials overlap a reset. A packet is
exempt from the byte comparison when one of its radials (k-2 to k+2 for a
flag packet) started before the reset ended and the last frame of its
radials ended less than 350 us before the reset began (700 us for a
transmit reset, which empties the output buffer). An exempt packet is
checked for its format only, and it may be missing or repeated. The link
reset exempts only its own side's beams, and the control and receive resets
exempt nothing.

Directed link faults are applied to a scene's frames by
``tb/top/directed.py`` before the model runs, so the model predicts their
outcome. A stop removes the frames that fall into it and holds each
stopped pair low from 100 us before the stop until 150 us before its next
frame, so the receiver loses lock and aligns again. A lost radial removes
that radial's frames on every beam. The CI cases of
``tests/cases/top/cases.txt`` are given in the following table. Times are
after the end of the configuration, six radials is the short form of a
scene, and 4 x 2 is two sweeps of four radials.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 52

   * - Case
     - Scene
     - Radials
     - Stimulus
   * - mixed
     - mixed
     - 6
     - end to end, flag-map latency
   * - stalls
     - weather
     - 4
     - 1.5 ms pause of every beam before radial 2, one frame of beam 1 sent
       120 us late, flag-map latency
   * - bad_crc
     - stationary_clutter
     - 4
     - one sample bit flipped in beam 1, radial 1
   * - truncated
     - stationary_clutter
     - 4
     - beam 2 stops after word 1,201 of a frame, IDLE words follow
   * - dropped_link
     - dropped_link
     - 6
     - the scene's drops, late and missing frames and clock stop
   * - skew
     - weather
     - 4
     - beam 1 70 us behind (within the allowance), one radial of beam 2
       160 us behind (beyond it), flag-map latency
   * - reset_link
     - mixed
     - 4
     - left link soft reset at 1.5 ms for 30 us
   * - reset_dsp
     - mixed
     - 5
     - DSP soft reset at 5.26 ms for 10 us, while the moment packets of
       radial 0 leave
   * - reset_ctl
     - mixed
     - 4
     - two control soft resets from 1.5 ms, the second datagram repeated
   * - reset_eth_tx
     - mixed
     - 4
     - transmit soft reset written at 5.26 ms, which acts when its reply
       has left behind the moment packets of radial 0, for 20 us
   * - reset_eth_rx
     - mixed
     - 4
     - receive soft reset at 1.5 ms, which clears itself after 100 us
   * - first_link
     - mixed
     - 4
     - left link soft reset at 1.4 ms for 30 us, frame words on both pairs
       in the first link cycle after it
   * - first_eth_rx
     - mixed
     - 4
     - receive soft reset at 1.5 ms, a command starting in the first RXC
       cycle after it
   * - links_stop
     - mixed
     - 8
     - no frame and no bit on any beam for 12 ms from pulse 8 of radial 1,
       flag-map latency
   * - links_timeout
     - mixed
     - 8
     - the same stop on every beam from pulse 1 of radial 0, before any pulse
       interval is measured, so the sequencer's timeout closes the radial
   * - three_stop
     - mixed
     - 8
     - the stop of links_stop on beams 0 to 2 while beam 3 runs on,
       flag-map latency
   * - sweep_lost_end
     - mixed
     - 4 x 2
     - two sweeps, the last radial of the first lost on every beam,
       flag-map latency and ``--sweep-end``
   * - readout_pair_3000
     - readout_pair_3000
     - 2 x 2
     - 3,000 Hz, beams within 10 us, radial 1 of the first sweep lost on
       every beam and the next sweep one pulse interval after its last
       slot, so that the predicted radial and the lost sweep end close
       233 us apart. Flag-map latency, ``--sweep-end`` and ``--no-loss``
   * - readout_pair_4687
     - readout_pair_4687
     - 2 x 2
     - the same at 4,687 Hz (213.36 us, the shortest pulse interval of the
       interface document, section 3.2), where the two closes are 113 us apart
   * - readout_pair_3000_cmd, readout_pair_4687_cmd, readout_pair_4386_cmd
     - readout_pair_3000, readout_pair_4687, readout_pair_4386
     - 2 x 2
     - the read-out pair cases at 333.3, 213.4 and 228.0 us with a host
       command every 120 us (``--command-every``, from 60 us at the two
       shorter intervals), ``--sweep-end`` and ``--no-loss``
   * - end_pass_3000, end_pass_4687
     - end_pass_3000, end_pass_4687
     - 3 x 2
     - two sweeps of three radials, the four beams in step (no skew), at
       3,000 and 4,687 Hz. Four ARP requests and a 64-word read arrive 150 us
       after the last frame of the first sweep and 200 us after that of the
       second, in the last 64 us of the read-out (``--end-replies``).
       Flag-map latency, ``--sweep-end`` and ``--no-loss``
   * - busy_host_3000
     - busy_host_3000
     - 4 x 2
     - two sweeps of four radials, the four beams in step at 3,000 Hz, with
       ``--busy-host``. Flag-map latency, ``--sweep-end`` and ``--no-loss``
   * - end_pass_3000_busy, end_pass_4687_busy
     - end_pass_3000, end_pass_4687
     - 3 x 2
     - the end pass cases with ``--busy-host`` in place of ``--end-replies``
   * - readout_pair_3000_busy, readout_pair_4687_busy,
       readout_pair_4386_busy
     - readout_pair_3000, readout_pair_4687, readout_pair_4386
     - 2 x 2
     - the read-out pair cases with ``--busy-host``
   * - protocol
     - none
     - none
     - repeated command, stale duplicate, two host restarts with new sessions
   * - flash
     - none
     - none
     - identity, FLASH_PROTECT and the layout registers, refused program and
       erase at 0xC00000, 0xFEFF00 and 0xFF0000, erase, program, read-back
       and CRC of a working sector
   * - mdio
     - none
     - none
     - PHY reset pulse, MDIO_COMMAND reset value, operations 0 and 3, a
       MDIO_RESULT write and a read of 0x0043 refused, a read during the PHY
       reset (0xFFFF, no answer) with a second command refused as busy, then
       a write and read-back of PHY register 4, a read of register 3, a read
       of another PHY address (0xFFFF) and the PHY_RESET hold
   * - bank_first_word
     - mixed
     - 8
     - bank 1 loaded as a copy of bank 0, FZ_BANK writes aimed at the
       predicted first words of flag streams until three land on one
   * - start_state_1 to start_state_3
     - none
     - none
     - start values drawn from seeds 1 to 3 and IDLE words on every link.
       STATUS until every beam is locked, the beam counters, ACC_FAULTS and
       sequencer STATUS, then the range correction, the membership tables
       and FZ_WEIGHT in bursts, with no write before
   * - start_no_clock_4, start_no_clock_8
     - none
     - none
     - the same from seeds 4 and 8 with no forwarded clock on either side,
       and STATUS read again after the tables
     - none
     - none
     - armed record: trial, a control soft reset and a PLL A lock loss in it
       (timer runs on, record not read again), the other build's BUILD_ID
       and the retired key refused, the confirmation with a second one and a
       host flash read right behind it, the datagram repeated after a lost
       reply, a new session's confirmation, nothing more past the trial time
   * - trial_timeout
     - none
     - none
     - armed record never confirmed: sector 0 erased, FAIL programmed,
       PROGRAMN, golden image selected, failed state after the reload
   * - trial_power_cycle
     - none
     - none
     - power cycle after the confirmation (status registers kept), the record
       armed again by the host, power cycle in the trial and fall back at the
       next start-up
   * - upgrade_load
     - none
     - none
     - host order with a 7 KB signed synthetic image over an earlier
       confirmed upgrade: protection check, record erase, ARM, sector 0
       erased, 27 pages, the first page after the record read, CRC, REBOOT,
       reload into the trial, BUILD_ID equal to the image's USERCODE,
       confirmation
   * - golden_trial
     - none
     - none
     - working image with a CRC error and an armed record, so the golden
       image runs the trial: BOOT_CONFIRM with the upgrade's BUILD_ID and
       with the retired key gets status 4, the trial ends in the fall back,
       and the same datagram as the first command after the reload gets
       status 4 and writes nothing
   * - golden_confirm
     - none
     - none
     - the same start, confirmed with the golden image's own BUILD_ID, then
       REBOOT, and the confirmation datagram as the first command after the
       reload gets status 0 and writes nothing
   * - power_cut_upload
     - none
     - none
     - host order up to the first page, then a power cycle with the host
       silent: the new image loads, runs its trial, times out and falls back
       to the golden image
   * - pll_hold_trial
     - none
     - none
     - ARM and REBOOT, then PLL A held unlocked after the reload: no command
       is answered and ``ctl_rst`` stays high, while the boot domain reads the
       record, writes START, times out and falls back to the golden image
   * - unsigned_upload
     - none
     - none
     - host order with an image without the product line: the first page is
       refused with FLASH_STATE bit 4, nothing of it reaches the flash, the
       first sector holds no preamble, the running image stays, and the end
       state loads the golden image
   * - first_page
     - none
     - none
     - sector 0 erased with a blank record; the first page refused with bit
       3 (record blank, then START set) and bit 4 (16 bytes without the
       signature), bits cleared by the next operation, the second page served
       with a blank record, the first page served when armed
   * - flash_protect
     - none
     - none
     - the flash model's rules on a model without pins, FLASH_ID and
       FLASH_PROTECT after the start-up and after operation 6, accepted by
       the host check and by ``scripts/flash_protect.py``, program and erase
       at 0xC00000, 0xFEFF00, 0xFF0000 and 0xFFFF00 refused with status 3
   * - flash_unprotected
     - none
     - none
     - flash model started with SR1 0x00: the host check and
       ``scripts/flash_protect.py`` refuse the part, no write is sent, and
       the port still refuses a program at 0xC00000
   * - flash_quad_enabled
     - none
     - none
     - the same with the factory SR1 and QE set in SR2 (FLASH_PROTECT
       0x600294), so that WP# would no longer lock the status registers

The upgrade image is built with ``UPGRADE`` = 1 into its own testbench
model. Each case of either image reads FZ_STATUS at the end of the
configuration and fails unless bit 8 shows the image that the target built.
A case on the upgrade image loads one of the decision sets in the following
table (named as the model's export names them), and after the traffic it
reads FZ_STATUS again and fails unless bits 7:4 and 3:0 hold the weight set
and bank of each beam's last flag stream, the set being the bit of that
bank's mask at the stream's elevation index.

========================= ========================================================
Decision set              Contents and reference
========================= ========================================================
shipped-upgrade:MASK      shipped weights in both weight sets, SDRHO weight 0,
                          FZ_ELEV_MASK = MASK. Every packet byte must equal the
                          shipping model's, and the export fails unless the
                          upgrade model gives the same packets.
upgrade[:MASK]            the upgrade decision set of section 18.3, with its own
                          mask or MASK, against the upgrade model
========================= ========================================================

The upgrade cases of ``tests/cases/top/cases.txt`` are given in the
following table. Scene elevation indices are 4 s + b for sweep s and beam b.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 50

   * - Case
     - Scene
     - Radials
     - Stimulus
   * - up_shipped (CI)
     - mixed
     - 6
     - shipped set, mask 0xA5A5A5A5 (weight set 1 on beams 0 and 2),
       flag-map latency
   * - up_bank_switch (CI)
     - mixed
     - 6
     - upgrade set in bank 0 (mask 0xCCCCCCCC), the same tables and weights
       with mask 0x33333333 in bank 1. FZ_BANK is written midway between the
       flag streams of radials 2 and 3, and FZ_STATUS is read until every
       beam shows bank 1, when bits 7:4 must show the sets of mask 0x33333333
       (U-1)
   * - up_readout_pair (CI)
     - readout_pair_4687
     - 2 x 2
     - upgrade set, the stimulus of readout_pair_4687, flag-map latency,
       ``--sweep-end`` and ``--no-loss``
   * - up_readout_pair_cmd (CI)
     - readout_pair_4386
     - 2 x 2
     - upgrade set, the stimulus and commands of readout_pair_4386_cmd
   * - up_end_pass (CI)
     - end_pass_4687
     - 3 x 2
     - upgrade set, the stimulus and replies of end_pass_4687
   * - up_busy_host (CI)
     - busy_host_3000
     - 4 x 2
     - upgrade set, the stimulus and host traffic of busy_host_3000
   * - up_shipping_confirm (CI)
     - none
     - none
     - armed record on the upgrade build, so the upgrade image runs the
       trial: BOOT_CONFIRM with the shipping BUILD_ID (0x434D010A) gets
       status 4 twice, BOOT_STATE stays 2 with the ticks falling and nothing
       is written, then the trial ends in the fall back (sector 0 erased,
       FAIL, PROGRAMN) and the golden image is selected
   * - up_beam2_lost
     - mixed
     - 6
     - upgrade set with mask 0xC, beam 2 sends no frame of radial 2 (its pair
       held low), so radial 2 of beam 2 is a skew close made for another
       beam, which must carry elevation index 2 and score with weight set 1
       (U-4)
   * - up_dropped_mask
     - dropped_link
     - 6
     - upgrade set with mask 0xC on the scene's link faults
   * - up_dropped_full
     - dropped_link
     - 12
     - the same on the full form
   * - sweep_end_full
     - sweep_end_lost
     - 12 x 2
     - the full form with ``--sweep-end``, under each decision set of
       ``sim-upgrade-full``

In up_beam2_lost, up_dropped_mask and up_dropped_full the export fails
unless every radial of the model carries its own beam's elevation index
and angle, so the model of section 8.2 is checked against the scene and the
RTL against the model. On the upgrade image every flag stream of the model
is replayed in start order through the registers of the model's fuzzy
decision, which take the configuration writes first and the FZ_BANK write
at its time. The write is placed at least 0.5 ms from every flag
stream start of the model, so the stream that first takes the new bank does
not depend on the unit's latency. Without a bank switch the replay must
give the packets of the configured model, and for the shipped set those of
the shipping model.

The protocol case reads UPTIME, waits 2.1 ms and sends the same datagram
again, so an executed repeat would return a later uptime. The stale
duplicate is a retransmitted SCRATCH write that arrives after the next
write, so its execution would show in SCRATCH. The first command of each
restarted host carries the sequence number of the old session's last
command.

The mdio case runs without link traffic for about 10.5 ms, because the PHY
is held in reset for 10 ms after the hard reset. It checks the pulse on the
pin (10.0 to 10.1 ms from the start), every reply status, the PHY model's
register contents after the write, MDIO_RESULT against the model's
registers after each read, a frame of 64 MDC periods, an MDC period of at
least 400 ns, no malformed frame and no contention on MDIO. It covers all
89 lines of the MDIO master, where the other CI cases reach 39 (43.8%). A
PHY model that drives its read data one bit early was seen to fail both read
checks.

The bank_first_word case watches the fuzzy decision's first flag words and
its FZ_BANK writes (``cfg_we`` at 0x01C2) at every ``dsp_clk`` edge. Bank 1
holds a copy of bank 0's tables, weights and elevation mask, so the packets
are compared with the model as in any other case. The latency from the
host's send to the write at the fuzzy decision is measured with writes of
the bank in use. Each further write toggles the bank and is aimed at one
beam's predicted first word: beam 0 a median radial period after its last
one, the other beams at their median offsets from beam 0 within the radial.
The aim of each beam is corrected by the cycles that its last write missed
by. The case fails unless a write lands on a first word, every stream takes
the bank as it stood in its first word's cycle, a stream whose first word
meets the write keeps the old bank and the beam's next stream takes the new
one, and FZ_STATUS bits 3:0 show the bank of each beam's last stream. The
bank returns to 0 before the last streams, so the case also runs on the
upgrade image under the shipped-upgrade decision sets. In the runs of this
revision 3 of 10 writes landed on a first word, on the shipping image and
on the upgrade image under shipped-upgrade:a5a5a5a5. A check that expected
the new bank on such a stream was seen to fail three times.

The start-state cases check the values that interface sections 6.2, 6.7
and 7 give for after configuration. With ``--random-init`` the testbench
sets Verilator's reset mode 2 before it builds the model, so every variable
without an initial statement starts at a value drawn from ``--seed``, while
the other cases start them at zero. Verilator draws one value for a whole
array, so a RAM without contents reads as that value repeated, which is
zero for one seed in 256 with 8-bit words. A case fails unless every beam
counter and ACC_FAULTS reads 0, sequencer STATUS bits 19:16 are clear, and
every word of the range correction, the membership tables and FZ_WEIGHT
reads 0. STATUS bits 7:4 must show every beam locked on IDLE words within
1 ms, or with ``--no-link-clocks`` no beam locked, both before and after
the table reads. Each case simulates 1.52 ms.

The boot cases start from a 16 MB flash image made by
``tb/top/boot_cases.py`` in the layout of section 15.1. It holds synthetic
bitstreams from the first byte of the working and golden regions, the jump
table as ecpmulti writes it at 0xFFFF00, and the boot record of the case. A
synthetic bitstream has the header with the product line, the format and
CRC-16s of an LFE5U-85 bitstream and the BUILD_ID of the build under test
as USERCODE (0x434D010A for the golden image), but 24 frames (48 for the
image that the host loads) instead of 13,294. A broken image has one
frame bit flipped after its CRC-16, and an unsigned one lacks the product
line. The host's expected BUILD_ID is the USERCODE of the image it loads,
read by the image-selection model. The testbench sees PROGRAMN on the reboot
net, because the open-drain pin reads low throughout in the Verilator model.
At each reload and power cycle it writes the flash to ``reload_N.bin`` in the
case's folder and applies the restart of section 15.3, and it checks that
the pulse lasts 32 ``boot_clk`` cycles (1.28 us). After the configuration
and after each restart it checks the boot domain's start-up reads in their
order: status polls, the 16-byte record read, RDID, and SR1, SR2 and SR3.
The run script runs the image-selection model on the starting image (the
golden image for ``golden_trial`` and ``golden_confirm``, the working image
otherwise), on each file with the image that the case expects, and with
``--end`` on the flash at the end of the case. Every FLASH_ID and
FLASH_PROTECT pair that the host checked is checked again by
``scripts/flash_protect.py --check``, which must give the same verdict. A
missing model or script fails the case. The host side checks every reply
status, BOOT_STATE and its ticks left, the record words, and each program and
erase of the flash model with its times. The sector 0 erase must end before
FAIL is programmed, FAIL must be written before PROGRAMN falls, and the rest
of the flash must not change.

The top-level targets are given in the following table. Only
``sim-top-short`` and ``sim-upgrade-ci`` run in CI. The others run outside it
and are needed for a release.

================ ====================================================================
Target           Work
================ ====================================================================
sim-top-short    the CI cases above, two at a time (``sim-top`` is the same run)
sim-top-full     the full form of every scene (weather, stationary_clutter,
                 moving_clutter, mixed, noise_only, dropped_link, dwell_change),
                 with a report of the compressor output spacing, the backlog drained
                 after each frame, the packets per radial and beam and the flag-map
                 latency of every radial, and a capture file of each scene
sim-top-pcap     the mixed case with its capture file, checked against the packets
                 that the checker received
sim-top-bridge   the bridge mode smoke test of section 19.10
sim-x            four-state Icarus run with the behavioural PLL model, IDLE words on
                 every pair and no commands. From 100 ns after the domain resets
                 are released until 60 us, prog_n_out, flash_csn, rgmii_tx_ctl,
                 phy_rst_n and mdc are sampled every 10 ns, and any unknown value
                 fails.
coverage         line coverage of ``rtl/`` over the CI cases, failing ones included,
                 against a bar of 90% of the lines
sim-upgrade-ci   the CI cases of the upgrade image (up_shipped, up_bank_switch,
                 up_readout_pair, up_readout_pair_cmd, up_end_pass,
                 up_busy_host, up_shipping_confirm), part of ``make ci``
sim-upgrade      every short upgrade case and up_dropped_full
sim-upgrade-full on the upgrade image, four cases at a time: the seven full-size
                 scenes and sweep_end_full under shipped-upgrade:ffffffff,
                 shipped-upgrade:a5a5a5a5 and upgrade, the CI cases under both
                 shipped-upgrade masks, and the runs of ``sim-upgrade``. Every run
                 is made even after a failing one.
sim-upgrade-load upgrade_load in the host order of section 15.2 with the bitstream of
                 ``make upgrade`` in full, on the upgrade build of the testbench, into
                 the image of ``make upgrade-flash`` whose working region holds a copy
                 of its golden image, with a blank boot record. ``LOAD_IMAGE`` and
                 ``LOAD_FLASH`` name other files.
================ ====================================================================

A case passes only with its summary line, a zero exit status, no failed
check and no error message from the design. ``make sim-top-plant`` shows the
byte comparison failing once. It flips bit 0 of the dBZ of gate 5 in the
first expected moment payload. The model's payloads, framed and fed back to
the checker, pass against the clean expectation and fail at that gate
against the planted one, and the mixed case must report the same mismatch.

With ``--pcap FILE`` the testbench writes the frames that the unit sends to
a capture file in the nanosecond pcap format with link type 1 (Ethernet).
A frame is written without its FCS and stamped with the simulated time of
its last byte, counted from the start of the run. Frames that carry TX_ER or
fail the FCS check are not written, because the far end discards them, and
the log gives the number written against the number seen. ``run_cases.py
--pcap`` writes ``unit.pcap`` into the folder of each case and beside it
``received.txt``, the data payloads in the order in which the checker took
them, with their arrival times. ``make sim-top-full`` passes it for every
scene. ``make sim-top-pcap`` runs the mixed case so and
``tb/top/pcap_check.py``, which requires a well-formed capture in time
order, a valid IPv4 header and matching lengths in every frame, and the
payloads to the data port equal to ``received.txt`` in number, order,
content and time. The target then makes the check fail twice, on a copy of
``received.txt`` with its first two lines swapped and on one with a hex
digit of the third payload changed.

19.6 Build and check flow
-------------------------

Every stage runs from committed files through ``make``, and its results go to
``build/``. A stage is redone when the content of any of its inputs changes,
never on a date alone. ``scripts/stamp.py`` hashes the stage's key, which is
made of the text of its make rules with the settings expanded, every file of
the checkout that this text names (scripts, constraints and sources), its
further inputs from ``build/`` (a netlist, a routed configuration or a
bitstream) and the version output of its tools. The stamp is rewritten only
when the key changes. A complete output is recorded with the key and its own
hash, and an output that is not recorded under the current key is removed
and made again. A bitstream that another flow left in a shared build folder
is therefore packed again, even where that flow did not touch the stamp.
Synthesis, place and route, each seed, packing, the packing check, the flash
images, lint and the control testbenches have such keys, for both images
where there are two. The unit testbenches, the top-level testbench and the
gate-level netlist are still remade by date. The targets are given in the
following table.

============== ==========================================================================
Target         Work
============== ==========================================================================
lint           Verilator -Wall on cmdu_top, primitives as port-only stubs, and Icarus
               elaboration of cmdu_top with the primitive models in both images
pins           pin plan check and pin table (interface document, section 2)
flow-test      tests of the flow scripts, planted pin-plan faults included
model-test     tests of the Python model (section 19.3)
units          control testbenches and every unit testbench (section 19.4)
sim-top-short  top-level testbench, CI cases (section 19.5)
sim-top-full   top-level testbench, full-size scenes and rates (section 19.5)
sim-x          four-state Icarus run of the control outputs after reset
coverage       line coverage of the top-level testbench, bar 90%
synth          synth_ecp5 of cmdu_top, cell statistics, fails on conflicting or missing
               drivers
pnr            nextpnr on the committed seed with the floorplan (its run of seeds),
               timing table, crossing, region and input delay checks, placement picture
pack           ecppack with the product line and BUILD_ID as USERCODE, plain image
               without multiboot, input delay check on the configuration read back
               by ecpunpack
flash          dual-boot flash image (section 15.1), GOLDEN= names the golden bitstream
ooc            one unit out of context, UNIT=, FREQ= and PARAMS= select it
seeds          place and route on the four seeds of constr/seeds.txt, crossing and
               region checks per seed, release bar
cdc            structural crossing check of the netlist against the crossing list
               (section 14.7), upgrade-cdc on the upgrade netlist, cdc-case on one link
               side alone
boundary       dsp_clk unit boundaries of the netlist (section 14.8), upgrade-boundary
               on the upgrade netlist
host-test      host utility against the fake unit (section 19.11), host-test-plant the
               same with every planted fault
sim-host-ci    host utility against the RTL through the bridge, and the receive of a
               short capture (section 19.11), sim-host-plant the same with every planted
               fault
ci             lint, pins, flow and model tests, unit and short top testbenches, pack
               with the input delay check, crossing check, planted faults, host tests
all            every result from committed files, with sim-top-full, sim-x, sim-gate,
               coverage, both netlist checks on both images, pnr, flash, seeds, model,
               the host plants and host-receive-full
release        identity check against runs/releases.csv, then every target of all and
               both upgrade loads (each from a clone of its own, on this run's upgrade
               images), scheduled by scripts/release_run.py within the machine's
               cores, run from a clean checkout
upgrade        field-upgrade image (UPGRADE=1) on the shipping pins, clocks, seed and
               floorplan, with the same checks but the input delay check, and its
               bitstream
sim-upgrade    upgraded image in the top-level testbench, short upgrade cases, and
               sim-upgrade-full its full-length runs (section 19.5)
upgrade-flash  dual-boot flash image, the upgrade as working and the shipping image as
               golden
============== ==========================================================================

nextpnr runs without ``--timing-allow-fail`` and without
``--lpf-allow-unconstrained``. A failing clock or an unplaced port fails
the stage. ``scripts/pnr_log_check.py`` also fails on every nextpnr warning
that is not on its short list, which catches a clock constraint on a net
that does not exist. The seed table shows every seed's figures and exit
status, a failing seed included, and fails unless the committed seed and
at least one other meet every clock with no hold violation printed.

19.7 Not checked
----------------

The gearbox phase hazard that the link start-up sequence avoids is not in
the behavioural models, and the input timing of the IDDRX2F and IDDRX1F
cells is not analysed by nextpnr. Neither is checked. The DELAYG model
passes its input through without the delay, so the input delay cells are
checked only by their settings (interface section 2.4). The device's
configuration sequence is not simulated (section 15.3). Hold is checked
only as nextpnr 0.11 reports it: the log lists min-delay paths only when
one violates, and neither its JSON report nor its Python API gives a hold
slack, so no hold margin figure exists. The top-level testbench in Verilator builds the PLL model with
``PLL_HOOKS``, so its delay-based outputs run only in the four-state run and
the primitive test of the link unit. The window engine's latency is
measured in its unit test only. The Gray encoding of a crossing's source is
checked by a random simulation and not proven (section 14.7). Outputs of
synchronizers of two separate registers that meet in logic are not
detected, so a bus split over two registers must be found in review. The
clock enable of a held destination may take the held data, because
synthesis moves logic between the data and enable inputs, so only the
source rule of section 14.6 keeps a raw request out of it.

19.8 Gate-level smoke test
--------------------------

``make sim-gate`` runs the top-level testbench on the synthesized netlist.
Yosys reads ``build/top/cmdu_top.json`` and writes it as a Verilog netlist
(``write_verilog -noattr``) in ``build/gate/``. Verilator builds that netlist
with the fabric cells of the Yosys ECP5 simulation library (LUT4, PFUMX,
L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4), read in place from the Yosys
installation. The clock and I/O primitives are the testbench's own models
and the PLL model is built with ``PLL_HOOKS`` as in the RTL run (section
19.5).

The Yosys library declares DP16KD as a black box and has no MULT18X18D
behaviour, so the testbench holds models of both, the block RAM in
``tb/gate/`` and the multiplier in ``tb/prims/``, which the RTL runs also use
because the compressors instantiate it. The block RAM model covers only the
settings that the Yosys mapping writes: no output register, asynchronous
output reset, chip select 000 and equal port widths of 1 to 36 bits. The
multiplier model covers the unregistered form that the Yosys mapping writes
and the A, B, pipeline and output registers on clock 0 with CE0 and RST0,
which the compressors use. Any other setting stops the Verilator build.
Initial contents are accepted at x18 only, the one width at which the design
has them and whose row order the cell check below confirms. The cascade and
shift outputs of the multiplier are not modelled.

Before the smoke test, a cell check compares the RTL of the design's block
RAM and multiplier shapes (``tests/cases/gate/cells_dut.v``) with its own
synthesized netlist on these models, for 200,000 cycles of random stimulus.
The shapes are a x9 RAM with two read ports, a x2 RAM, a x18 and a x36 RAM
with byte enables (the x18 one read with an enable, the x36 one with an
asynchronous output reset), a x18 table with initial contents, and signed
and unsigned 18 x 18 products. The check fails when the netlist lacks one
of the widths 2, 9, 18 and 36 or the two multipliers.

The smoke test runs the CI cases ``protocol``, ``mixed`` (six radials) and
``reset_link`` with the checks of the RTL run, on a model built with four
threads. Each case is a target of its own (``make sim-gate-mixed``), so a
release runs the cases of both netlists side by side. The testbench option ``--netlist``
(``run_cases.py --netlist``) makes the domain monitors and the output buffer
monitor of section 19.5 look up their nets under the netlist's flattened
names, which are nets of ``cmdu_top`` such as ``u_link_l.link_rst``.
``tb/gate/gate.vlt`` makes them readable. The option ``--no-reset-monitors``
turns the monitors off instead and refuses the reset cases.
``upgrade-sim-gate`` runs the upgrade netlist with the monitors on, under
the same names, and runs ``up_bank_switch`` beside the three cases of the
shipping netlist.

The monitors read 48 internal nets. The shipping and the upgrade netlist
each keep the same 35 of them under their names. For the other 13, which
synthesis absorbed into LUTs or renamed, the netlist run reads the nets in
the following table, or leaves the port unchecked.

.. list-table::
   :header-rows: 1
   :widths: 12 26 52

   * - Net
     - Instances
     - At gate level
   * - ``pop``
     - the four link FIFOs, the moment and flag queues, the command FIFO
     - not kept, and no kept net equals it. These seven read ports are not
       checked, so the control and transmit monitors check no port and the
       DSP monitor checks the register bus and the queue writes only.
   * - ``rd_rst``
     - the four link FIFOs
     - ``track``, the reader's hold, which is ``rd_rst`` or the reset
       request that it leaves pending, and contains it
   * - ``wr_rst``
     - the command FIFO
     - bit 1 of ``u_eth.rx_rst``, the receive reset copy of the command
       writer, without the frame discard that the RTL OR's into it
   * - ``spare``
     - the packetizer
     - ``spare_next``, the count that the register takes at the next edge,
       so the high-water mark is the same

Keeping the lost nets with ``keep`` attributes was tried on ``pop``, the
two FIFO resets and ``spare`` at commit c8a501b. It left 50,263 flip-flops
unchanged but moved LUT4 from 27,815 to 27,786, PFUMX from 3,019 to 3,069,
L6MUX21 from 92 to 60 and CCU2C from 6,152 to 6,151, so the shipped netlist
would have changed, and the attributes were not kept. ``reset_link`` is the reset case of the
set because every net of its monitor (``link_l``) is kept, so the check
that no link FIFO write is accepted during the link reset runs in full.

A planted wiring fault (one flip-flop of the command reply path fed from
the next bit) fails the ``protocol`` case at its first check, with the
identity register read as 434d445d instead of 434d4455.

The times measured on the shared build machine, with other jobs running,
are given in the following table.

======================= ========= =========== ==========================================
Step                    Wall time Peak memory Notes
======================= ========= =========== ==========================================
Verilog netlist         10 s      1.1 GB      51 MB of Verilog
Verilator model         8.5 min   7.7 GB      4 threads, C++ at -O2, initial code at -O0
Cell check              10 s      0.4 GB      build and 200,000 cycles
``protocol``            97 s                  2.58 ms simulated, 119 checks
``mixed``               22 min                34.2 ms simulated, 1,922 checks
``reset_link``          17 min                23.6 ms simulated, 1,540 checks, monitors
                                              on the netlist
======================= ========= =========== ==========================================

With synthesis (about 4.5 minutes) the whole target took 37 to 38 minutes
in two runs. The netlist runs about 40 times slower than the RTL model (38
to 40 s of wall time per simulated millisecond against 1 s). The RTL run of
the same two cases made 125 and 1,928 checks on that tree, the difference
being the six reset monitors. With the PLL model merged and the sequencer
counter check added (commit c86df4e, netlist of fd3605d), the target took
34 minutes from an existing netlist, and ``mixed`` and ``protocol`` passed
with 1,937 and 119 checks in 1,295 s and 91 s.
In the release 1.1 run (runs/release-1.1.md) ``mixed`` and ``protocol``
passed on the shipping netlist with 1,945 and 127 checks, and
``upgrade-sim-gate`` ran them and ``up_bank_switch`` (3,033 checks) on the
upgrade netlist.

With the monitors on the netlist, ``make sim-gate`` at commit c39b655 (the
RTL of c8a501b) took 52 minutes from an existing netlist, the model and the
cell check included. ``mixed``, ``reset_link`` and ``protocol`` passed with
1,953, 1,540 and 133 checks in 1,393 s, 1,017 s and 115 s. Every packet was
equal (240 in ``mixed``, 132 compared and 28 in the reset window in
``reset_link``), the link monitor saw 3,148 ``link_clk`` edges in the reset
and no write accepted in them, and the output buffer peaked at 110 blocks in
both traffic cases, as in the RTL run. The netlist of the later commit
e0d059e (with the boot-domain RTL) keeps every net that ``tb/gate/gate.vlt``
names, and ``reset_link`` passed on it with 1,540 checks in 1,056 s, the
model taking 8.8 minutes. ``mixed`` and ``protocol`` were not run on that
netlist.

With the monitors on the upgrade netlist (RTL of 20af82f,
runs/gate-upgrade-boot.md), ``make upgrade-sim-gate`` passed ``mixed``,
``reset_link``, ``protocol`` and ``up_bank_switch`` with 1,953, 1,540, 133
and 3,041 checks in 2,632 s, 995 s, 105 s and 1,487 s on a heavily loaded
machine, 1 h 42 min for the whole target at a peak of 8.0 GB. The link
monitor saw 3,148 ``link_clk`` edges in the reset and no write accepted in
them, and every packet outside the reset window was equal.

The gate-level run does not check the following:

* that no FIFO read port accepts a word while its reader is in reset (the
  seven ports of the table above);
* the soft reset cases other than ``reset_link`` and the first-cycle cases;
* the cases ``stalls``, ``bad_crc``, ``truncated``, ``dropped_link``,
  ``skew``, ``links_stop``, ``three_stop``, ``sweep_lost_end``, ``flash``,
  ``mdio``, ``bank_first_word`` and the boot cases, which are not run to
  keep the target near an hour, the full-length scenes and the rates;
* timing of any kind, because the netlist runs at zero delay with the
  specify blocks of the cell library ignored;
* the device's own clock, I/O, block RAM and multiplier cells, which are
  replaced by models;
* unknown values, because Verilator is two-state. Flip-flops start at their
  reset value (the library's initial statement), block RAM outputs at zero.

19.9 Read-during-write checks
-----------------------------

Six block RAM arrays are inferred with the Yosys attribute ``no_rw_check``,
which leaves out the bypass that gives defined read data when a read and a
write meet on one address in the same cycle (section 17.3). The read data
of such a collision are then undefined. Each array therefore has a check in
simulation, placed under ``ifndef SYNTHESIS``. Yosys defines ``SYNTHESIS``
and skips the check, and the Verilator lint reads it. A check fires on a
collision whose read data are used, and in the slot blocks, where no read
can collide, on every collision. It prints an ``ERROR`` line with the
instance and the word, and ends the run with ``$fatal``, which gives a
non-zero exit status in Icarus and in Verilator. The accumulator, moment
converter and window testbenches and the top-level testbench contain the
arrays, so each of them runs the checks. Where the read-use condition is
known only in the parent module, the check sits there beside the
instance. Every check, these and the design's other simulation checks,
starts when the first reset of its domain ends, and the slot block's check
at its second clock edge, because the flip-flops hold their start values
before that.

The arrays, their addressing and their cover are given in the following
table. Cycle, beat and phase names are those of sections 4.3 and 6.3.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 18

   * - Array
     - Module (check)
     - Write
     - Read, and when its data are used
     - Cover
   * - record slices, 52 blocks of 1024 x 18
     - ``accum_ram`` (``accum_lane``)
     - update of gate g at the end of c6
     - update read at the end of c1, used unless the pulse is a first or a
       discarded one. Read-out read at the end of the cycle after the read
       slot (r1), used unless the stream is generated.
     - check, proof 1
   * - range correction, 1024 x 16
     - ``mc_rc_table`` (``moment_converter``)
     - host write of RC[g]
     - in every cycle the gate of the word presented 15 cycles before, used
       when that word is valid. Host read of the written word, used in the cycle
       of ``cfg_re``.
     - check, host procedure
   * - radial slots, 40 blocks of 2048 x 9
     - ``we_slot_ram``
     - record of gate g of the beat's op, in the cycle after phase 0
     - one gate in every cycle, every read checked
     - check, proof 2
   * - range window, 512 x 90 (x 114 in the upgrade)
     - ``we_range``
     - column of the beat-4 op in phase 1, descriptor of the beat-0 op in
       phase 2
     - columns g-9, g-8 and g-7 of the beat-3 op in phases 0 to 2, used when
       that op is valid in beat 4. Descriptor of the beat-6 op in phase 3.
     - check, proof 3
   * - membership tables, two blocks of 2048 x 8
     - ``fuzzy_decision``
     - host write
     - lookups in the three step cycles of a word (``run[2]`` to
       ``run[4]``), in the upper block only for a live step (``live_b``).
       Host read of the written word, used in the cycle of ``cfg_re``.
     - check, host procedure

The checks of the record slices, slots and range window are backed by the
following proofs that the schedule never makes a collision.

1. Record slices. Lane b updates in slot b+3 of the five-cycle frame, so
   c1 and c6 of its updates fall in slot b+4, while a read-out reads at the
   end of r1, in slot b+1. A read-out read therefore never meets a write.
   The update read that meets the write of gate g belongs to an update five
   cycles younger, which is the lane's next update. Because the lane takes
   its gates in order, that update is gate g+1, or gate 0 of the next pulse
   after gate 1,023.
2. Radial slots. A block is written only in the cycle after phase 0, at
   beam bit 0 and gate g of the beat's op. The read address of that cycle
   was loaded in phase 0 from the same op and holds gate g-4 (modulo
   1,024), so the two never match.
3. Range window. Writes happen in phases 1 and 2 only. The descriptor words
   lie in 0x080 to 0x0FF and hold no column, and the reads of phase 2 are columns
   (0x000 to 0x03F) or the zero word 0x1FF, so a descriptor write never
   meets a read. In phase 1 the column of the beat-4 op (beam b, gate h) is
   written at word 16 b + (h mod 16) while column g-8 of the beat-3 op is
   read, or the zero word for g < 8. The words match only for the same beam
   and g - 8 = h modulo 16. A beat-3 op of the same beam is that beam's next
   op, whose gate is h+1, or 0 at the start of a stream or an end pass, so
   they never match. The exception is a beam whose input words are lost at
   a full queue (section 6.4). Its ops can skip gates, and a skip of 7
   gates (modulo 16) makes the words match, so the check then stops the run.

The range correction and membership tables are written by the host at any
time, so no proof exists for them. The register bridge never asserts
``cfg_we`` and ``cfg_re`` in one cycle, so the host read and write never
meet. A lookup is kept clear of host writes by the host procedures of the
interface document (section 9.1): RC is loaded between scans, and
memberships are written into the bank not in use. A write into the bank in
use, which that section allows, can meet the lookup of the same entry, and
the check then stops the run.

``make -C tb/unit/ramcheck test`` (part of ``make units``) shows the checks
failing on planted collisions. It runs ``tb_ramcheck`` with one slot block
and a shipped fuzzy decision in Icarus and in Verilator. The legal case
writes a slot word while the word four gates back is read, then reads it
back, writes membership words in cycles next to their lookups, and writes
the word of the idle lookup address, whose read is not used. It must pass
with its 6 checks and no ``ERROR`` line. Two planted cases write the slot
word being read and the membership word that a feature word looks up in
that cycle. Each must end with a non-zero exit status, without the count
line and with its block's ``ERROR`` line, or the target fails.

With the checks in place, ``make units`` and the 13 CI cases of
``make sim-top-short`` pass, so no used read meets a write in those runs,
and ``make synth`` gives the same cell counts as without them (86,828
cells, 140 DP16KD). The read-use conditions are needed. Without them, the
record slice check fires at gate 0 of the first update in the accumulator
testbench, the range correction check at the first table load in the
moment converter testbench and the range window check at word 11 of the
shipped window run, each on a read whose data are not used. A slot check
planted to fire on every write stops the ``mixed`` case of the top-level
testbench at its first slot write, with no summary line and exit status 1.
The checks do not run in the gate-level smoke test (section 19.8), because
the netlist has none.

19.10 Bridge mode
-----------------

In bridge mode the top-level testbench presents the simulated unit on a UDP
socket of the local machine, so that a host program can be run against the
RTL. The testbench binds the socket on 127.0.0.1 and starts the unit as in
every case. Once the PLLs have locked and the unit has answered a read of ID
from the testbench's own host model, it prints the line ``bridge: command
127.0.0.1:PORT`` and, with ``--bridge-info``, writes the port to a small
JSON file (``host``, ``port``, ``pid``, ``ready_us``) under a temporary name
that is then renamed. The testbench makes no configuration writes of its
own, and the links carry IDLE words unless a scene is given. The options
are given in the following table.

======================== ========== ==========================================================
Option                   Default    Effect
======================== ========== ==========================================================
--bridge                 off        bridge mode. It refuses --boot, --reset, --protocol,
                                    --flash, --mdio, --bank-first, --start-state and
                                    --loopback.
--bridge-port N          0          port of the socket, 0 for one chosen by the system
--bridge-info FILE       none       JSON file with the port, written when the unit is ready
--bridge-data-to H:P     none       IPv4 address and port that receive the data packets
--bridge-idle-s S        120        end of the run after S wall seconds without a datagram,
                                    0 for never
--drop-to-unit LIST      none       datagrams to the unit that are dropped, by number from 1,
                                    for example 5,9-12
--drop-from-unit LIST    none       datagrams from the unit that are dropped, by number
--drop-rate-to-unit R    0          share of the datagrams to the unit dropped at random
--drop-rate-from-unit R  0          share of the datagrams from the unit dropped at random
--drop-seed N            1          seed of both random drops
--power-cut-at LIST      none       power cut when a datagram of the list arrives, before it
                                    reaches the unit
--power-off-us T         100        simulated time without power at each cut
--host-mac MAC           reset      the bench's host MAC address
                         default
--host-ip IP             reset      the bench's host IP address
                         default
--corrupt-at-reboot A    none       bit 4 of the flash byte at A inverted when the first
                                    REBOOT write with its key enters the PHY model
--flash-image FILE       erased     starting flash contents, as in the boot cases
--flash-status HEX       factory    starting status registers SR3, SR2 and SR1
--dump-dir DIR           none       folder of the flash contents at each restart
--pcap FILE              none       capture file of the frames sent (section 19.5)
--limit-ms T             none       end of the run at T ms of simulated time
--image NAME             none       FZ_STATUS bit 8 must show the named image before the
                                    port is announced
--exchange DIR           none       scene whose link frames start once the links have locked,
                                    without its configuration writes and register steps, and
                                    whose packets are forwarded and not compared
======================== ========== ==========================================================

A datagram from 127.0.0.1, port P, enters the PHY model as an Ethernet,
IPv4 and UDP frame from the bench's host MAC and IP address (by default the
reset values of HOST_MAC and HOST_IP, interface section 6.8) and port P, to
the unit's MAC address, IP address and command port. The testbench reads
these from the receive side's copy of the address registers at that moment,
and the frame checks read the transmit side's copy, so a host program that
changes UNIT_MAC, UNIT_IP or CMD_PORT is followed once its reply has left.
A payload of more than 1,472 bytes does not fit one frame, and it is dropped
and noted.

Every frame that the unit sends is checked as in every case (section 19.5),
and each UDP frame must come from the command port. A frame to the bench's
host MAC and IP address leaves the socket as a datagram to 127.0.0.1 at its
destination port. A data packet, to DATA_PORT, goes to the address of
``--bridge-data-to`` instead, or is only counted without it. Frames to any
other address are counted and not forwarded. The testbench's own ID read
is sent from the socket's port number, which no other program can use, so
its reply is never forwarded. The host program reaches the unit over the
loopback interface, which needs no ARP. The testbench sends no ARP request
and forwards no ARP frame, so the unit's ARP responder is not used in
bridge mode, and a host program has no way to change the bench's host MAC
address.

The datagrams of each direction are numbered from 1 in the order of arrival
at the socket or at the PHY model. The numbers to the unit count every
datagram but the stop datagram, and those from the unit count every
datagram that would be forwarded, data packets included when they are
forwarded. Every drop is noted in the log with its number, size and port.

A power cut comes at the datagram given by ``--power-cut-at``, which is
dropped, or at once on SIGUSR1. The flash contents are written to
``reload_N.bin`` in the dump folder, the flash model is power cycled
(volatile status bits, the write enable latch and any command in flight
lost), both PLLs report no lock and the boot domain's power-on reset
generator is written back to its values from configuration every 8
``boot_clk`` cycles, so that every domain stays in reset. Frames that wait
in the PHY model are lost, and datagrams that arrive in the off time are
dropped. After the off time the restart of a power cycle follows as in the
boot cases (section 15.3): the power-on reset runs from its start and the
PLLs report no lock for 20 us more. A reload by PROGRAMN is the one of
section 15.3, with the flash contents written out at the pulse and the same
RTL running after it. The testbench does not run the image-selection model,
whose input is the written file.

The run ends cleanly on SIGTERM or SIGINT, on the 11-byte datagram ``BRIDGE
STOP`` (a trailing newline is accepted) from any port, at ``--limit-ms`` or
after ``--bridge-idle-s``. The final checks follow: no task left, PROGRAMN
released, no status register write to the flash and correct flash pins, no
transfer accepted in reset by any monitored port, and the TXC period. The
capture file is closed, coverage is written when asked, and a line of
counts (datagrams to and from the unit, drops, power cuts, restarts and the
cause of the end) comes before the usual summary line.

Every erase, CRC, REBOOT and BOOT_CONFIRM write that enters the PHY model is
noted with its simulated and wall time, and the count of page programs with
their mean time in both comes at the end. A datagram sent again is counted
again. With ``--corrupt-at-reboot`` the first REBOOT write with its key
inverts bit 4 of one flash byte before the unit takes the write. Placed in
the frame data of the working image, it makes that image fail to configure
at the reload in the image-selection model, after the host has read its CRC
back, while the same RTL runs on.

The socket is polled without blocking at every microsecond of simulated
time. In the smoke test below the testbench's own ID read was answered
2.09 us after it was sent, as in the boot cases, and the 13 bridged commands
2.0 to 2.2 us after they entered the PHY model, to which the wait for the
next poll adds up to 1 us. The simulation ran 0.63 to 0.79 ms of device time
per wall second with idle links, depending on the load of the machine, and
0.65 to 0.74 ms in the full-size scenes, so a command took 2.5 to 3.5 ms of
wall time. A host program's time-outs must allow for this, and the trial
time of the testbench build (1 ms, section 15.3) lasts 1.3 to 1.6 s of wall
time. The simulation does not wait for the host, so the time that a reply
and the next command spend in the host program is device time as well. A
FLASH_STATE poll of the host utility with ``--poll 0.002`` took 4.1 to 5.0 us
of device time from one poll to the next, 2.4 us of it in the unit. The
device time of a load is therefore set by the unit's flash operations and by
the operations that the host asks for, not by the speed of the host.

The following are not modelled. The clocks run on through a power cut, so
the unit is held in reset rather than without power, and flip-flops without
a reset and the block RAMs keep their contents, as at a modelled reload. A
flash write cycle that a power cut interrupts is completed in the flash
model, where a real part leaves its page or sector undefined, and the cut is
noted. The PHY model keeps its link through a power cut. Datagrams are not
fragmented.

``make sim-top-bridge`` (``make -C tb/top bridge-smoke``) runs
``tb/top/bridge_smoke.py`` on the shipping build. It starts the testbench
with the reply to datagram 6 dropped and a power cut at datagram 10, and
sends command datagrams that it builds itself. It reads ID, VERSION and
BUILD_ID, which must be the shipping value that VERSION gives, writes
SCRATCH and reads it back, and reads REPLAYS with the reply dropped, so
that the same datagram sent again must return the stored reply with the
old count while a new read shows one replay more. After the cut it sends
its datagram again until the unit answers, and SCRATCH must read 0 and
COMMANDS at most 3, as after a hard control reset. The same holds after a
cut by SIGUSR1. It then sends the stop datagram, and the testbench must
exit with status 0, no failed check, the counts of datagrams, dropped
replies, power cuts and restarts that the script expects, and every reply
that the script received in the capture file. The script fails when the
testbench does not announce its port within 300 s or ends before it.

19.11 Host utility tests
------------------------

The host utility (Host Utility, sections 1 to 7) is tested from its user
guide, as a user runs it: ``python3 -m cmdu_host`` in a process of its own,
judged by its exit status, its JSON output and the files that it writes.
Two kinds of unit stand on the other side. A fake unit in Python answers the
command protocol of interface section 5 over UDP with the registers of
sections 6 and 7, a 16 MB flash behind the flash port of section 6.10 and the
trial boot, and it can be told to lose, repeat, delay or corrupt a reply,
lose a command, give a wrong CRC, refuse a write enable, cut the power or
take a command of another host. The top-level testbench in bridge mode (section
19.10) is the RTL itself. Every check reads the unit with a client of the
tests' own, so a result is never taken from the utility's word alone.

The fake unit takes the image that the device would configure from its
flash with the image-selection model (section 15.5) at every start, and its
BUILD_ID is that image's USERCODE. Its durations are far shorter than the
device's (an erase 10 ms, a trial 4 s), and it answers on the documentation
addresses 192.0.2.0/24, 198.51.100.0/24 and 203.0.113.0/24. The test run
therefore puts itself into a network namespace of its own, with those
networks on its loopback device, so it needs root and sends nothing
outside the namespace.

The test groups are given in the following table, with the review findings
of the host utility (design review, section 2) that their tests cover.

=================== ===================================================================
File                Tests
=================== ===================================================================
test_fake_unit.py   the fake unit against the interface document: sessions, status
                    codes, DSP reset, upgrade-only words, address change, flash rules,
                    trial, fall back and power cut
test_engine.py      read, write, dump, reset-transmit, every wrong reply, lost command
                    and reply, repeated and late reply, no reply, session collision
                    (H-1), sequence wrap (H-2), writes that reset their own path (H-3)
test_status.py      every item of status against the registers, text form, DSP reset,
                    flash port in its power-on reset, foreign unit, build bit note
test_configure.py   configure of every word, read-back mismatch, upgrade section on the
                    shipping build, file errors and address rules (H-7), limits and
                    their neighbours (H-10), DSP reset in the load (H-11), equal words
                    not written (H-12), coefficients after power-up (H-9), save, and
                    the address change with a lost reply (H-5), an address in use
                    (H-6) and a MAC change (H-8)
test_upgrade.py     order of the procedure, dry run, unchanged and forced, every image
                    check (H-14), golden identity (H-13), flash identity and
                    protection, BOOT_STATE 6, lost replies, CRC errors, refused
                    write enable, first page not sent, two hosts (H-4), lost REBOOT
                    with UPTIME wrapping (H-15), silent reload and late confirm (H-16),
                    the rerun after a power cut at every step of section 1.6, and
                    every record left by a cut erase (H-17)
test_receive.py     two sweeps from a capture and from a socket, capture forms (H-22),
                    ignored and malformed datagrams, losses, restarts (H-19),
                    duplicates and reordering (H-20), reused sweep numbers (H-21),
                    nothing accepted (H-22), two 1,440-radial sweeps at the full rate
                    (H-18)
=================== ===================================================================

Each test has a planted fault of its own, which is a wrong value in the fake
unit, a bad input, a fault taken away, or a wrong expectation. ``make
host-test-plant`` runs every test with its plant, a test that fails counts
as caught, and the target fails unless every plant is caught. The reason
that caught each one is listed in ``build/host/plant.txt``.

The cases through the bridge are given in the following table. Each starts
the testbench in bridge mode with a flash image made by
``tb/top/boot_cases.py``, runs the utility with ``--time-scale 1000`` and a
reply time-out of 0.25 s, and checks the unit afterwards through the command
port: registers, boot record, CRC of the working region, and the image that
the image-selection model finds in each flash dump of a restart. A relay
between the utility and the bridge loses chosen replies or cuts the power at
a chosen command.

======================== ========= ======================================================
Case                     Build     Check
======================== ========= ======================================================
status_config_shipping   shipping  status against the registers, ``configure --hold``
                                   of ``cfg/unit.toml`` read back word by word, ``save``
                                   equal to the file but for the coefficients and the
                                   upgrade section, ``save --coefficients`` equal but for
                                   the upgrade section
status_config_upgrade    upgrade   the same with the upgrade section, and ``save
                                   --coefficients`` equal to the file line for line but
                                   for the comments
upgrade_installed        upgrade   a 7 KB synthetic image: installed, record ARM START
                                   CONFIRM, CRC, the working image loaded at the reload
upgrade_unprotected      upgrade   flash status registers 0x600000: refused, nothing
                                   written, no restart
upgrade_foreign_identity upgrade   USERCODE 0x12348102: refused, nothing written
upgrade_power_cut        upgrade   power cut at the tenth page program: exit 4, then the
                                   rerun installs, golden image at every restart but the
                                   last
upgrade_lost_replies     upgrade   replies lost to the first erase, two programs, a page
                                   buffer burst and an erase poll: installed
upgrade_golden_runs      shipping  a working image that does not configure
                                   (``--corrupt-at-reboot``), the golden image on trial
                                   after REBOOT: exit 8, outcome ``fallback`` naming the
                                   golden image and boot state 2, then record ARM START
                                   FAIL and the golden image at both restarts
upgrade_load_full        upgrade   the bitstream of ``make upgrade`` into the flash of
                                   ``make upgrade-flash`` with ``--force`` (release): CRC
                                   read back, REBOOT, reload, BOOT_CONFIRM of U, exit 0,
                                   simulated and wall time
======================== ========= ======================================================

The upgrade build runs before the load as well, so in ``upgrade_load_full``
the unit reports U with a blank record. Without ``--force`` the utility
would first read the CRC of the working region to rule out an unchanged
image, 1.7 s of device time that a shipped unit, which reports the shipping
BUILD_ID, never spends.

The receive case runs ``sweep_lost_end`` with ``--pcap`` and gives the
capture to ``cmdu receive``. Every expected payload of the model is decoded
from the interface document, converted as the sweep file's table gives, and
each gate of each radial must equal the record of the sweep file bit for bit,
with the record's descriptor, masks and status. ``make host-receive-full``
does the same on the captures of the seven full-size scenes that ``make
sim-top-full`` leaves.

``make sim-host-plant`` runs the bridge cases and the receive check with a
planted fault each: a word that the case expects after ``configure``
changed, the image whose CRC it expects changed, the cause of a refusal
taken away, a utility that confirms whichever image runs, or bit 0 of the
dBZ word of one gate of the model flipped. Each
must then fail, and the receive check must name the planted gate.

A missing utility, testbench binary, bridge mode, configuration file,
capture or model file fails the case. The bridge cases run the same RTL
after every restart (known issue 14), so the image that a device would load
is judged by the image-selection model, and BUILD_ID after the reload is
the build under test.
