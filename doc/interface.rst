.. ==========================================================================
.. interface.rst   Ports, packets, commands and registers of the unit
.. ==========================================================================

============================================
Clutter Mitigation Decision Unit: Interface
============================================

1. Design
=========

The unit has four external interfaces. Two sides of LVDS beam links bring
the beamformer's frames, a gigabit Ethernet port (RGMII) with its PHY
management carries the output packets and the host commands, the
configuration flash holds the working and golden images, and a 25 MHz
oscillator feeds both PLLs. Every register and table is reached through one
register bus, whose only master is the command port. This document gives
what is seen at those ports and registers. The data formats and the
arithmetic are fixed in the design specification, which is cited by section
number.

In normal operation the device configures from address 0 of the flash, each
clock domain leaves reset when its PLL locks, and each link side starts when
its forwarded clock is present. The host then writes the network addresses,
the compressor coefficients and control words, the range correction, the
converter registers, the membership tables, weights and decision registers,
in any order, and the unit sends one set of packets for every radial and beam
that the beamformer sends. The host changes tables and registers between
scans. Section 9 gives the outcome where a change meets traffic.

2. Pins and Banks
=================

2.1 Bank plan
-------------

The bank supplies are fixed by the board. The beam links use the true LVDS
input pairs of the left and right banks with the on-chip 100 ohm
termination, RGMII and the PHY management share top bank 1 with the
oscillator, and the flash uses the configuration pins of bank 8. The banks
are used as in the following table.

===== ======= ======= ========================================================
Bank  Side    VCCIO   Contents
===== ======= ======= ========================================================
0     top     2.5 V   not used
1     top     2.5 V   RGMII, MDC, MDIO, PHY reset, 25 MHz oscillator
2     right   2.5 V   not used, kept free for further pairs
3     right   2.5 V   right beam link: forwarded clock, beams 2 and 3
4     bottom  any     not used
6     left    2.5 V   left beam link: forwarded clock, beams 0 and 1
7     left    2.5 V   not used, kept free for further pairs
8     config  3.3 V   QSPI flash (CSN, D0 to D3), reboot line to PROGRAMN
===== ======= ======= ========================================================

Each side keeps its forwarded clock and both data pairs in one bank and one
DQS group (rows 47 to 53), which lets the edge clock of that bank reach
every IDDRX2F of the side. Each forwarded clock sits on a true PCLK pin of its
bank. The oscillator enters on the dedicated input of the upper right PLL
and reaches the other PLL through the global network. RXC enters on a PCLK
pin beside the other receive pins.

2.2 Port table
--------------

Every port of ``cmdu_top`` has its ball and I/O standard in the constraint
file, as listed in the following table. The complement ball of an LVDS pair
is implied by its true ball. ``make pins`` checks the table against the
device database.

============= ===== ==== ====== ==== ======== ================================= ========================================
Port          Dir   Ball Compl. Bank Standard Settings                          Use
============= ===== ==== ====== ==== ======== ================================= ========================================
clk25         in    A24  \-     1    LVCMOS25 PULLMODE=NONE                     25 MHz oscillator, URC_GPLL1T_IN
link_l_clk_p  in    H3   J3     6    LVDS     DIFFRESISTOR=100                  left forwarded clock, PCLKT6_1
link_l_d_p[0] in    K2   J1     6    LVDS     DIFFRESISTOR=100                  beam 0
link_l_d_p[1] in    L2   M1     6    LVDS     DIFFRESISTOR=100                  beam 1
link_r_clk_p  in    H24  J24    3    LVDS     DIFFRESISTOR=100                  right forwarded clock, PCLKT3_1
link_r_d_p[0] in    K25  J26    3    LVDS     DIFFRESISTOR=100                  beam 2
link_r_d_p[1] in    L25  M26    3    LVDS     DIFFRESISTOR=100                  beam 3
rgmii_txc     out   C18  \-     1    LVCMOS25 SLEWRATE=FAST                     transmit clock, 125 MHz
rgmii_tx_ctl  out   D18  \-     1    LVCMOS25 SLEWRATE=FAST                     TX_EN on the rising edge, TX_EN xor
                                                                                TX_ER on the falling edge
rgmii_txd[0]  out   B17  \-     1    LVCMOS25 SLEWRATE=FAST                     transmit data
rgmii_txd[1]  out   C17  \-     1    LVCMOS25 SLEWRATE=FAST                     transmit data
rgmii_txd[2]  out   D17  \-     1    LVCMOS25 SLEWRATE=FAST                     transmit data
rgmii_txd[3]  out   E17  \-     1    LVCMOS25 SLEWRATE=FAST                     transmit data
rgmii_rxc     in    D13  \-     1    LVCMOS25 PULLMODE=NONE                     receive clock, PCLKT1_0
rgmii_rx_ctl  in    D14  \-     1    LVCMOS25 PULLMODE=NONE                     receive control
rgmii_rxd[0]  in    B13  \-     1    LVCMOS25 PULLMODE=NONE                     receive data
rgmii_rxd[1]  in    B14  \-     1    LVCMOS25 PULLMODE=NONE                     receive data
rgmii_rxd[2]  in    A14  \-     1    LVCMOS25 PULLMODE=NONE                     receive data
rgmii_rxd[3]  in    A15  \-     1    LVCMOS25 PULLMODE=NONE                     receive data
mdc           out   A21  \-     1    LVCMOS25 SLEWRATE=SLOW                     management clock, 1.25 MHz
mdio          inout A22  \-     1    LVCMOS25 SLEWRATE=SLOW PULLMODE=UP         management data
phy_rst_n     out   B21  \-     1    LVCMOS25 SLEWRATE=SLOW                     PHY reset, low asserted
flash_csn     out   AB2  \-     8    LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP flash chip select, SN/CSN
flash_d[0]    inout AE2  \-     8    LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP D0/MOSI, driven
flash_d[1]    inout AD2  \-     8    LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP D1/MISO, read
flash_d[2]    inout AF2  \-     8    LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP D2, flash WP#, driven low
flash_d[3]    inout AE1  \-     8    LVCMOS33 SLEWRATE=FAST DRIVE=8 PULLMODE=UP D3, flash HOLD#, driven high
prog_n_out    out   AA1  \-     8    LVCMOS33 OPENDRAIN=ON PULLMODE=NONE        reboot, D7, wired to PROGRAMN, pulls low
============= ===== ==== ====== ==== ======== ================================= ========================================

The flash clock leaves on the MCLK pin through USRMCLK and has no port. The
SYSCONFIG statement of the constraint file keeps the SPI pins as user I/O
after configuration (3.3 V configuration bank, master and slave SPI ports
disabled).

2.3 Clock constraints
---------------------

The constraint file gives every clock its frequency, as listed in the
following table. nextpnr also derives the PLL outputs and the divided link
clocks from the input constraints, and the explicit values are the same.

==================== ========== ====================================
Clock                Frequency  Constrained on
==================== ========== ====================================
clk25                25 MHz     port
link_l_clk_p         200 MHz    port, edge clock of the left side
link_r_clk_p         200 MHz    port, edge clock of the right side
rgmii_rxc            125 MHz    port (eth_rx_clk)
u_link_l.link_clk    100 MHz    net, CLKDIVF output
u_link_r.link_clk    100 MHz    net, CLKDIVF output
dsp_clk              120 MHz    net, PLL A CLKOP
ctl_clk              50 MHz     net, PLL A CLKOS
eth_tx_clk           125 MHz    net, PLL B CLKOP
==================== ========== ====================================

``make pins`` fails when a port has no ball or no I/O standard, a ball does
not exist in the package or is used twice (the complement of an LVDS pair
counts as used), a bank would need two VCCIO levels or one that the board
does not supply, an LVDS input is outside banks 2, 3, 6 and 7 or on a
complement pin, a forwarded clock is not on a true PCLK pin of its data
pairs' bank, RXC or the oscillator is not on a clock-capable pin, a flash
signal is not on its configuration pin, the reboot output is not open drain,
a clock constraint is missing or differs from the plan, or a constraint
statement is not understood.

2.4 Signal timing at the pins
-----------------------------

Each external interface has a timing budget below. The figures marked
assumed are the beamformer's, the PHY's, the flash's or the board's, or
device figures not yet confirmed against the data sheet, and none of them is
checked by place and route. nextpnr does not analyse the IDDRX2F, IDDRX1F and
ODDRX1F cells, so the device figures of the source-synchronous interfaces
are taken from the ECP5 and ECP5-5G Family Data Sheet. The on-chip delay of
every pin path in ``ctl_clk`` and ``boot_clk`` is bounded at 20 ns by the crossing check of
the design specification (section 14.5), and the routed figures quoted are
those of run 4 of the place and route record (commit eddbfc6, seed 4). In
the release run (run 7, commit d9eb023, seed 4) the worst pin paths were
7.35 ns out and 6.08 ns in, both under the run 4 figures used below.

The data sheet gives the setup and hold of a generic DDR receive interface
at the pins. Its figures hold for the interface as the ECP5 and ECP5-5G
High-Speed I/O Interface technical note builds it (generic DDR interfaces),
where every data input passes a fixed delay cell (DELAYG) in the mode of the
interface type. That delay offsets the clock's insertion delay, so the
budgets below need no separate figure for it. Every data input of the beam
links and of the RGMII receive has its DELAYG, listed with its mode in
sections 2.4.1 and 2.4.2. The tap count in those tables is the one that
nextpnr 0.11 writes for the mode. It is assumed to be the device's own
setting for that mode, because no vendor tool is used to confirm it.

``scripts/input_delay_check.py`` reads the delay tables of this section and
fails unless the design matches them in each of the forms given in the
following table.

================== ===========================================================
Form               Condition checked
================== ===========================================================
netlist            each listed port drives one DELAYG and nothing else, the
                   DELAYG has the listed DEL_MODE and drives the D input of
                   the listed register, and every IDDRX1F or IDDRX2F fed from
                   a pin is listed
placed design      the I/O logic beside the port's pin holds the listed
                   register and the listed tap count
configuration      the pin's configuration tile holds the tap count word and
                   the register's mode
================== ===========================================================

``make pack-check`` (CI) checks the synthesized netlist and the packed
design. ``make pnr`` checks all three forms on the routed design and
nextpnr's text configuration, and ``make pack`` on the configuration that
ecpunpack reads back from the bitstream. All three passed on the committed
seed in the input delay record (commit 32bd890, seed 4), where every clock
was also met.

2.4.1 Beam links
~~~~~~~~~~~~~~~~

Each side's forwarded 200 MHz clock enters on a PCLK pin and drives the
bank's ECLKSYNCB, whose edge clock samples both data pairs in their IDDRX2F
on both edges (400 Mb/s, bit time 2.5 ns). A CLKDIVF of the same edge clock
gives the 100 MHz ``link_clk`` that takes four bits a cycle. The beamformer
centres the clock in the data eye (assumed). The interface is the data
sheet's generic DDRX2 receive interface with clock and data centred at the
pin (GDDRX2_RX.ECLK.Centered), whose maximum rate is twice the one used
here. Its data pairs pass the delay cells listed in the following table.

============= ======== ============= ====
Port          Register DEL_MODE      Taps
============= ======== ============= ====
link_l_d_p[0] IDDRX2F  ECLK_CENTERED 11
link_l_d_p[1] IDDRX2F  ECLK_CENTERED 11
link_r_d_p[0] IDDRX2F  ECLK_CENTERED 11
link_r_d_p[1] IDDRX2F  ECLK_CENTERED 11
============= ======== ============= ====

The budget of one bit is given in the following table, for the setup side
(data before the sampling edge) and the hold side (data after it).

======================================== ========= ========= ==================================
Item                                     Setup, ns Hold, ns  Source
======================================== ========= ========= ==================================
half of the bit time                     1.25      1.25      400 Mb/s
device setup and hold at the pins, tSU   -0.32     -0.32     assumed, the data sheet's
and tHO, edge clock insertion included                       GDDRX2_RX.ECLK.Centered figure as
                                                             quoted in the technical note's
                                                             constraint example
clock-to-data skew at the beamformer     -0.20     -0.20     assumed
data jitter at the beamformer            -0.10     -0.10     assumed
board skew between clock and data pairs  -0.05     -0.05     assumed, pairs matched to 7 mm
margin left                              0.58      0.58
======================================== ========= ========= ==================================

The lock-loss and CRC error counters of each beam (BEAMb_LOCK and
BEAMb_CRC, section 6.2) are the check on the board. The frames of the four
links may arrive up to 50 us apart (assumed), which the link FIFOs absorb.

2.4.2 RGMII receive
~~~~~~~~~~~~~~~~~~~

The PHY runs in RGMII-ID mode with its receive internal delay enabled, so
it adds the 2 ns delay to RXC and RXC arrives centred in RXD and RX_CTL
(assumed PHY setting). RXC enters on a PCLK pin and clocks the IDDRX1F
cells at 125 MHz through the primary clock network, which makes the
interface the data sheet's generic DDRX1 receive interface with clock and
data centred at the pin (GDDRX1_RX.SCLK.Centered). The low nibble and RX_DV
are taken on the rising edge, the high nibble and RX_DV xor RX_ER on the
falling edge. The receive inputs pass the delay cells listed in the
following table.

============= ======== ============= ====
Port          Register DEL_MODE      Taps
============= ======== ============= ====
rgmii_rx_ctl  IDDRX1F  SCLK_CENTERED 39
rgmii_rxd[0]  IDDRX1F  SCLK_CENTERED 39
rgmii_rxd[1]  IDDRX1F  SCLK_CENTERED 39
rgmii_rxd[2]  IDDRX1F  SCLK_CENTERED 39
rgmii_rxd[3]  IDDRX1F  SCLK_CENTERED 39
============= ======== ============= ====

The budget of one half period is given in the following table.

======================================== ========= ========= ==================================
Item                                     Setup, ns Hold, ns  Source
======================================== ========= ========= ==================================
data valid at the unit's pins, TsetupR   1.00      1.00      RGMII version 2.0, Timing
and TholdR (board skew included)                             Specifics, RGMII-ID at the
                                                             receiver
device setup and hold at the pins,       -0.52     -0.52     assumed, the data sheet's
IDDRX1F, clock insertion included                            GDDRX1_RX.SCLK.Centered figure,
                                                             not yet confirmed
margin left                              0.48      0.48
======================================== ========= ========= ==================================

Should the board show receive CRC errors (BAD_FRAMES, section 6.8), the
tap count can be set directly (DEL_MODE USER_DEFINED with DEL_VALUE), or
the PHY's receive delay changed by register.

2.4.3 RGMII transmit
~~~~~~~~~~~~~~~~~~~~

TXD, TX_CTL and TXC leave from ODDRX1F cells on ``eth_tx_clk``, and TXC is
driven as a constant 1 then 0 pattern, so it leaves edge-aligned with the
data. The PHY runs with its transmit internal delay enabled and adds the
2 ns inside (assumed PHY setting). The low nibble and TX_EN go out on the
rising edge, the high nibble and TX_EN xor TX_ER on the falling edge. The
skew budget at the PHY's pins is given in the following table.

======================================== ========= ==================================
Item                                     Skew, ns  Source
======================================== ========= ==================================
allowed data-to-clock skew, TskewT       +-0.50    RGMII version 2.0, Timing Specifics
skew between the ODDRX1F outputs         +-0.20    assumed, one bank, one clock
board skew between TXC and the data      +-0.05    assumed, traces matched to 7 mm
margin left                              +-0.25
======================================== ========= ==================================

2.4.4 MDIO
~~~~~~~~~~

MDC runs at 1.25 MHz, 20 ``ctl_clk`` cycles high and 20 low (800 ns). The
unit changes MDIO on the register edge that lowers MDC and samples the
PHY's read data on the register edge that raises MDC, 800 ns after the
previous rise. The read data enter without a synchronizer, because by the
budget below they are stable well before and after the sample. The budget
against IEEE 802.3 clause 22 (the MDC signal in 22.2.2 and the MDIO timing
relationship to MDC in 22.3.4) is given in the following table.

========================================= ========== =========== ======== ===================================
Relation                                  Required   Provided    Margin   Source of the requirement
========================================= ========== =========== ======== ===================================
MDC high and low time                     160 ns     400 ns      240 ns   clause 22
MDC period                                400 ns     800 ns      400 ns   clause 22
MDIO setup to MDC rising, unit driving    10 ns      380 ns      370 ns   clause 22, with 20 ns skew between
                                                                          the MDC and MDIO paths
MDIO hold after MDC rising, unit driving  10 ns      380 ns      370 ns   clause 22, same skew
PHY read data valid after MDC rising      300 ns     750 ns      450 ns   clause 22, 800 ns less 20 ns on
                                                                          chip and 5 ns of board and buffers
                                                                          (assumed) each way
========================================= ========== =========== ======== ===================================

The read sample is taken on the edge that launches MDC high, so the PHY's
next change comes after it by at least the MDC output delay and the hold
side needs no figure.

2.4.5 Configuration flash
~~~~~~~~~~~~~~~~~~~~~~~~~

The flash port drives the flash in SPI mode 0 at 12.5 MHz, SCK 40 ns high
and 40 ns low, from ``boot_clk`` (25 MHz), with SCK leaving through USRMCLK
on the MCLK pin. The flash shifts a bit out on the falling edge of SCK, and
the unit takes D1 on the ``boot_clk`` edge that lowers SCK again, 80 ns
after the falling edge that launched the bit. The read budget is given in
the following table with every on-chip path at its 20 ns bound. The routed
pin paths of the port on ``boot_clk``, well inside that bound, are given in
specification section 14.5.

======================================== ========== ================================
Item                                     At bounds  Source
======================================== ========== ================================
SCK fall to the sampling edge            80.0       SCK_HALF = 1 of the flash port
SCK register to USRMCLK, on chip         -20.0      crossing bound
USRMCLK and output buffer                -3.0       assumed
board, SCK to the flash                  -0.5       assumed
flash clock to output valid, tCLQV       -8.0       assumed
board, D1 to the unit                    -0.5       assumed
input buffer                             -1.0       assumed
pad to register, on chip                 -20.0      crossing bound
register setup                           -0.2       assumed
margin left                              26.8
======================================== ========== ================================

The flash's own requirements on the unit's outputs, all with the 20 ns
on-chip bound taken as the worst skew between two output paths, and the hold
of D1 at the unit are given in the following table. D1 is taken on the edge
that lowers SCK, so the next bit cannot arrive before that edge has passed
SCK through the pins and the flash, and its hold is counted with every
on-chip path at zero.

================================= ========== =========== ======== ================================
Relation                          Required   Provided    Margin   Source of the requirement
================================= ========== =========== ======== ================================
D1 hold at the sampling edge      0 ns       5 ns        5 ns     assumed tCLQX of 0 ns, buffers
                                                                  and board as in the read budget
D0 setup to SCK rising, tDVCH     2 ns       20 ns       18 ns    assumed, D0 changes as SCK falls
D0 hold after SCK rising, tCHDX   5 ns       20 ns       15 ns    assumed
CS# setup to first SCK, tSLCH     5 ns       60 ns       55 ns    assumed, two cycles after CS#
CS# hold after last SCK, tCHSH    5 ns       60 ns       55 ns    assumed, two cycles to CS#
CS# high between commands, tSHSL  100 ns     620 ns      520 ns   assumed, 16 cycles
================================= ========== =========== ======== ================================

2.4.6 Reboot and PHY reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are single pulses, PROGRAMN counted in ``boot_clk`` and the PHY reset
in ``ctl_clk``, so only their widths matter. They are given in the following
table.

============ ========================================== =========== ======== ==============================
Signal       Pulse from the RTL                         Required    Margin   Source of the requirement
============ ========================================== =========== ======== ==============================
prog_n_out   low 32 cycles (1.28 us) once the reply has 0.11 us     1.17 us  assumed, PROGRAMN low pulse
             left, then high impedance                                       of the data sheet's sysCONFIG
                                                                             port timing, not confirmed
phy_rst_n    low 500,000 cycles (10 ms) after every     1 ms        9 ms     assumed PHY reset pulse
             hard control reset, then PHY_RESET bit 0
============ ========================================== =========== ======== ==============================

3. Beam Link
============

3.1 Line
--------

Each beam has one LVDS pair at 400 Mb/s, and each side has one forwarded
200 MHz clock (left: beams 0 and 1, right: beams 2 and 3). Words are 32 bits,
sent most significant bit first. Between frames the beamformer sends IDLE
words (0x5A0FC3E1), and a frame begins with the SYNC word (0x1ACFFC1D). The
line format is fixed in specification section 2.1.

A beam locks after four consecutive IDLE words at one bit offset, and it
drops its lock after eight consecutive words out of a frame that are neither
IDLE nor SYNC (specification sections 2.3 and 2.5). Inside a frame no word is
compared with IDLE or SYNC, and sample words may take any value. Each beam
aligns and relocks on its own, with no reset, and a fault on one pair never
disturbs the other beam of its side.

3.2 Frame
---------

A frame carries one pulse of one beam in 2,058 words: SYNC, eight header
words H0 to H7, 2,048 sample words (H then V of each gate, I in the upper
half) and a CRC-32/MPEG-2 word over H0 to the last sample word. The header
fields and the CRC are defined in specification section 2.2. A frame takes
164.64 us on the line.

The beam front computes one gate every 25 ``dsp_clk`` cycles, so a pulse
needs 1,024 x 25 / 120 MHz = 213.3 us. The sustained frame rate of one beam
must therefore stay at or below one frame per 213.3 us (4,687 Hz), which
covers the specified PRF of 3,000 Hz. Frames sent back to back are paced by
the compressor's input stall and the link FIFO (specification section 3.5).
A frame that meets a full link FIFO is cut and marked truncated.

The header must carry the beam number of its own link, a gate count of
1,024 and a dwell length of 16 to 128. A header that breaks this makes its
radial invalid (specification section 8.2). The unit checks every header
against its own radial state, and a frame whose CRC fails is never used to
open or close a radial.

4. Ethernet Packets
===================

4.1 Frames sent
---------------

Every frame sent is Ethernet II with a 7-byte preamble, the start
delimiter, the FCS and an inter-frame gap of 12 byte times. A frame shorter
than 60 bytes before its FCS is padded with zero bytes. The IPv4 and UDP
headers of every UDP frame are given in the following table (big-endian).

======= ====== ======================== ================================================
Offset  Bytes  Field                    Value
======= ====== ======================== ================================================
0       6      destination MAC          host MAC (0x0204, 0x0205) for data, the
                                        command's sender for a reply
6       6      source MAC               unit MAC (0x0200, 0x0201)
12      2      EtherType                0x0800
14      2      version, IHL, TOS        0x4500
16      2      total length             payload bytes + 28
18      2      identification           0
20      2      flags, fragment offset   0x4000 (DF set)
22      2      TTL, protocol            0x4011 (64, UDP)
24      2      header checksum          computed
26      4      source address           unit IP address (0x0202)
30      4      destination address      host IP address (0x0206) for data, the command's
                                        sender for a reply
34      2      UDP source port          command port (0x0203), for data and replies
36      2      UDP destination port     host data port (0x0207) for data, the command's
                                        source port for a reply
38      2      UDP length               payload bytes + 8
40      2      UDP checksum             0
42      n      UDP payload              sections 4.2 to 4.5
======= ====== ======================== ================================================

A frame that a transmit reset stops before its FCS ends with one byte sent
with TX_ER set. The PHY then sends an error symbol, and the far end
discards the frame.

4.2 Data payload header
-----------------------

Moment and flag payloads begin with the 32-byte header in the following
table (big-endian).

======= ====== ==============================================================
Offset  Bytes  Field
======= ====== ==============================================================
0       2      magic 0x434D
2       1      type: 1 moment, 2 flag
3       1      version 1
4       4      packet sequence number, given as the frame leaves (section
               4.6)
8       2      sweep number (H0 bits 31:16 of the radial's first received
               pulse)
10      2      radial number
12      1      beam (0 to 3)
13      1      flags: bit 0 radial valid, bit 1 sweep start, bit 2 sweep end,
               other bits zero
14      1      dwell length N
15      1      elevation index
16      2      azimuth, binary angle
18      2      elevation, binary angle
20      2      first gate of the packet
22      2      gate count in the packet: 128 (moment) or 512 (flag)
24      1      window valid mask: bits 4:0, bit i set when radial k-2+i
               exists and is valid (flag packets), zero in moment packets
25      3      zero
28      4      drop count: packets dropped whole since the hard DSP reset,
               as DROPPED (0x0211) when the header was written, wrapping
======= ====== ==============================================================

Fields 8 to 19 come from the radial descriptor of specification section
12.1. In a flag packet they describe radial k, the centre of the window.

The header is written while its packet is built, between the packet's first
and last gate. A packet dropped in the output buffer (section 9.5) therefore
raises the drop count of every packet whose header is written after the drop,
and the host detects a loss when a packet carries a larger drop count than
any packet before it. Packets of different types and beams are built at the
same time, so the count is not ordered between consecutive packets on the
line, and the difference from the largest count seen so far, taken modulo
2^32, gives the number of packets lost.

4.3 Moment packet
-----------------

A moment packet carries 128 gates of 10 bytes after the header, 1,312 bytes
of payload. Each gate holds dBZ, ZDR, PhiDP, rhoHV and CPA in that order,
each 16 bits big-endian, in the units of specification section 5.3. A radial
gives eight moment packets per beam (first gates 0, 128, up to 896), each
queued when its last gate has been written. An invalid radial gives the same
eight packets with the valid flag clear, dBZ and ZDR -32,768 and the other
moments zero.

4.4 Flag packet
---------------

A flag packet carries 512 flag words of 16 bits (big-endian) after the
header, 1,056 bytes of payload. Radial k gives two flag packets per beam
(first gates 0 and 512) when radial k+2 of the same beam has been received,
or during the two end passes after a radial with the sweep end flag
(specification section 6.4). The flag word is defined in specification
section 7. The latency from the last frame of radial k+2 to the flag packets
of radial k is derived in specification section 16.1.

A radial that no beam sends is still given its packets in two cases. When
every link is silent for one radial period (N pulse intervals plus the
skew allowance) after the newest closed radial, the unit closes the next
radial number on every beam as a predicted radial, at most three in a row
and never after a radial with the sweep end flag (specification section
8.2). Its moment and flag packets have the radial valid flag clear, the
sweep start and sweep end flags clear, the sweep number, dwell length and
azimuth of the newest closed radial, and the elevation index and elevation
of the last radial that the beam itself received. The
window valid mask of a neighbouring radial has the bit of a predicted
radial clear, and the flag words of a predicted radial have bits 15:14
clear. Frames of a predicted radial that arrive later are discarded and
counted in DISCARDEDb. When the last radial of a sweep is lost on every
beam, it becomes a predicted radial, and at the next sweep's first frame
the unit closes the radial number after the newest predicted radial with
the sweep end flag, so that the end passes run. Its read-outs wait until
512 us after those of the predicted radial, and every packet of both is
sent. The flag map of the last radial received leaves within 774 us of the
end of the next sweep's first frame, and the maps of the two radials after
it within 1,295 us (specification section 16.1). That radial does not exist
in the scan. Its packets carry the radial valid flag clear, the sweep end
flag set, flag words with bits 15:14 clear, and a window valid mask whose
bits 0 and 1 give radials k-2 and k-1 and whose bits 2 to 4 are clear. With
a long pause between the sweeps up to three predicted radials come before
it, so at most three radial numbers past the end of the sweep are sent. No
flag packet is sent for any other radial that does not exist.

4.5 ARP
-------

The unit answers an ARP request (hardware type 1, protocol 0x0800, lengths
6 and 4, operation 1) whose target IP address is the unit's, sent to the
broadcast address or to the unit's MAC address, with a good FCS. The reply
is sent to the requester's MAC address, with operation 2, the unit's MAC and
IP address as sender and the requester's MAC and IP address as target. Up
to six requests wait for transmission. A request that finds six waiting, or
that arrives while the transmit domain is in reset, is dropped and counted in
ARP_DROPPED (0x0218). The unit sends no ARP request of its own, and the host
MAC address must be set by register.

4.6 Transmit order and sequence numbers
---------------------------------------

At the start of every frame the transmitter chooses, in this order, the
oldest queued flag packet, the oldest queued moment packet, an ARP reply and
a command reply. A frame in flight is never interrupted, and replies wait
while data frames are queued (section 9.5). The packet
sequence number is written into bytes 4 to 7 of each data payload as it
leaves. It counts the data frames sent since the last transmit reset from 0,
so it rises by one from data frame to data frame in the order sent, across
beams and packet types. A packet dropped before transmission (section 9.5)
takes no number and leaves no gap in the sequence numbers. It shows instead
as a step in the drop count of the packets built after it (section 4.2).

4.7 Frames received
-------------------

The receiver checks the FCS of every frame and counts every frame that
fails it, carries RX_ER or is shorter than 64 bytes (register 0x0212). It
accepts the following frames and ignores all others, ICMP included:

* an ARP request as in section 4.5,
* a UDP datagram to the unit's MAC address (not broadcast), IP address and
  command port, with an IPv4 header of 20 bytes, no fragment (MF clear,
  offset zero), a valid header checksum and a UDP length that agrees with
  the IPv4 length.

The UDP checksum is not checked, because the FCS covers the datagram. A
command datagram enters the command FIFO (2,048 bytes) whole or not at all,
with the sender's MAC address, IP address and port in front of it. A datagram
that finds too little room, or arrives while the control domain is in reset,
is dropped and counted in CMD_DROPPED (0x0217). A payload
longer than 268 bytes is cut to 268 bytes and answered as malformed. A frame
that is already running when the receiver leaves reset is skipped, and a
frame that begins in the first cycle after the reset is taken. New unit
addresses are taken between frames only.

5. Command Protocol
===================

5.1 Command and reply
---------------------

Commands arrive as UDP payloads to the command port (register 0x0203,
default 7000). The command payload is given in the following table
(big-endian).

======= ====== ==============================================================
Offset  Bytes  Field
======= ====== ==============================================================
0       2      magic 0x4343
2       2      session number, chosen afresh by the host at each start
4       2      sequence number
6       1      opcode: 1 read, 2 write, 3 burst write, 4 burst read
7       1      word count n: 1 for opcodes 1 and 2, 1 to 64 for bursts
8       4      register word address (0 to 0xFFFF)
12      4n     write data, one 32-bit word per address (opcodes 2 and 3 only)
======= ====== ==============================================================

A read command is exactly 12 bytes long and a write command 12 + 4n bytes.
A burst uses n consecutive word addresses from the given one. The reply goes
to the sender's MAC address, IP address and UDP port, from the command port.
Its payload is given in the following table.

======= ====== ==============================================================
Offset  Bytes  Field
======= ====== ==============================================================
0       8      bytes 0 to 7 of the command, with bit 7 of the opcode set
8       4      register word address of the command
12      1      status (section 5.3)
13      3      zero
16      4n     read data, only when the status is 0 and the opcode is 1 or 4
======= ====== ==============================================================

A reply is 16 bytes, or 16 + 4n bytes for a successful read, and it is
padded to the minimum frame size on the wire.

5.2 Sessions and sequence numbers
---------------------------------

The protocol is stop-and-wait. The host sends one command and waits for its
reply before it sends the next, and it retransmits a command whose reply
does not arrive. Because a reply can wait behind data frames (section 9.5),
the unit answers a command within 0.54 ms, and the retransmission time must
be longer than that plus the network's own delay. Within a session the host
numbers its commands in steps of one, modulo 65,536. The unit keeps the session and sequence numbers of the
last command it executed and that command's reply (the stored reply), and
treats each datagram with the right magic number and at least 12 bytes as
given in the following table.

================================= ========================================================
Command                           Outcome
================================= ========================================================
first command after a hard reset  executed, reply stored and sent
other session                     executed, reply stored and sent
same session, sequence + 1        executed, reply stored and sent
same session, same sequence       stored reply sent again to the sender of this datagram,
                                  not executed, counted as a replay (0x0215)
same session, any other number    dropped without reply, counted as stale (0x0216)
wrong magic or under 12 bytes     dropped without reply, not counted
================================= ========================================================

The stale rule keeps a delayed duplicate from running a second time after
the next command has run (specification section 13). The last session,
sequence number and stored reply survive a control soft reset, so a
retransmitted reset command gets its stored reply and the reset does not run
twice. A hard control reset clears them. The protocol serves one host. Two
hosts that send at the same time are each taken as a new session, and a
retransmission of one host that arrives after a command of the other is
executed again. This is a known limit of the protocol.

5.3 Status codes
----------------

Every reply carries one of the status codes in the following table.

====== ==================== ==========================================================
Code   Name                 Cause
====== ==================== ==========================================================
0      ok                   every access of the command succeeded
1      bad address          address above 0xFFFF, a burst that passes 0xFFFF, an
                            address outside every block, a hole of a control-domain
                            block, or a write to a read-only control-domain register
2      domain in reset      an access to a ``dsp_clk`` address while the DSP domain is
                            in reset (section 9.2)
3      protected            a flash program or erase in a protected region, a write of
                            a flash command, address, length or page buffer word, or
                            of an MDIO command, while that port is busy (for the
                            flash port, also while its own boot operations run), a
                            flash command while a reboot is pending, BOOT_CONFIRM
                            outside a trial (section 6.10)
4      malformed            unknown opcode, word count outside its range, a length
                            that does not match the opcode and count, a payload over
                            268 bytes, a wrong key in CTL_RESET, REBOOT or
                            BOOT_CONFIRM, an MDIO
                            operation other than 1 or 2, an unknown flash operation, a
                            flash length or page crossing rule broken (section 6.10)
====== ==================== ==========================================================

5.4 Execution
-------------

Commands are executed one at a time in the order their datagrams arrived.
The register bus serves one access at a time, and two commands never meet
inside it. A command with a malformed header or length, an address above
0xFFFF or a burst that passes 0xFFFF is checked before any access and
executes nothing. An address outside every block, a hole, a read-only
register or a bad value of a register (status 4) fails at its own access.
In a burst the first access that fails ends the command with its status,
and the words written before it stay written.
A read that fails returns no data, including the words read before the
failure. A malformed command counts as executed (0x0214), and the host may go
on with the next sequence number.

A write to a ``dsp_clk`` or ``boot_clk`` address has reached its register or
table before the reply is formed. An access across the DSP handshake takes
about nine ``ctl_clk`` cycles (180 ns) from request to acknowledge, and one
across the flash handshake about 14 (280 ns). A command that resets its own path (CTL_RESET, a
SOFT_RESET write that sets the transmit bit, REBOOT) sends its reply before
the reset or the PROGRAMN pulse.

6. Registers
============

6.1 Conventions
---------------

Addresses are word addresses, and every register is 32 bits wide. Bits not
listed read as zero and ignore writes. The access codes are given in the
following table.

====== ======================================================================
Code   Meaning
====== ======================================================================
RW     read and write, reads back what was written
RO     read only
WO     write only, reads as zero
WC     read, and any write clears the field whatever the data
W1     writing 1 performs an action, the field reads as zero
====== ======================================================================

A reset value of kept marks RAM that no reset changes and that is zero
after configuration.

A write to a read-only register or to a hole gives status 1 in the
control-domain blocks (0x0000 to 0x00FF, 0x0200 to 0x03FF). In the DSP blocks
(0x0100 to 0x01FF and the tables) every address gives status 0 while the DSP
domain is out of reset, holes read as zero and writes to read-only words are
ignored. The domain column names
the clock of the register. Counters held in another clock reach the control
domain through a handshake or a Gray code and are a few cycles old when
read. The block map is given in the following table.

================ ========= ==================================================
Addresses        Domain    Block
================ ========= ==================================================
0x0000-0x003F    ctl       identity, resets, health and link counters (6.2)
0x0040-0x004F    ctl       PHY reset and MDIO (6.3)
0x0100-0x013F    dsp       scan sequencer (6.4)
0x0140-0x017F    dsp       pulse compressors (6.5)
0x0180-0x01BF    dsp       moment converter (6.6)
0x01C0-0x01FF    dsp       texture engine and fuzzy decision (6.7)
0x0200-0x02FF    ctl       Ethernet and command port (6.8)
0x0300-0x03FF    boot      flash port and reboot (6.9)
0x1000-0x17FF    dsp       compressor coefficients (7.1)
0x2000-0x23FF    dsp       range correction (7.2)
0x3000-0x3FFF    dsp       membership tables (7.3)
other            \-        status 1
================ ========= ==================================================

6.2 Control and status
----------------------

The control and status registers are listed in the following table. A
write takes effect when the register bus acknowledges it, before the reply
is formed.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0000        ID             31:0   0x434D4455  RO   ctl   "CMDU"
0x0001        VERSION        31:0   0x0001000A  RO   ctl   31:16 major, 15:0 minor (release 1.10)
0x0002        SCRATCH        31:0   0           RW   ctl   free for host tests, cleared by a control
                                                           soft reset
0x0003        SIZE           31:0   0x04080400  RO   ctl   31:24 beams, 23:16 compressors, 15:0 gates
0x0004        SOFT_RESET     4:0    0           RW   ctl   1 holds a domain in reset: bit 0 link
                                                           left, 1 link right, 2 DSP, 3 Ethernet
                                                           transmit, 4 Ethernet receive. Each bit
                                                           enters and leaves its domain on that
                                                           domain's clock. Bit 3 acts once the reply
                                                           to the writing command has left (or after
                                                           1.31 ms), and reads as set from the write.
                                                           Bit 4 clears itself 5,000 cycles (100 us)
                                                           after the write. Cleared by the hard
                                                           control reset only.
0x0005        CTL_RESET      31:0   \-          WO   ctl   0x43544C52 resets the control domain for
                                                           16 cycles once the reply has left, or
                                                           after 65,535 cycles (1.31 ms) if it cannot
                                                           leave. Any other value gives status 4.
0x0006        RESET_STATE    4:0    0x1F        RO   ctl   1 while in reset, seen from ``ctl_clk``:
                                                           bit 0 link left and bit 1 link right (side
                                                           held or starting, not the link soft
                                                           reset), 2 DSP, 3 transmit, 4 receive
0x0007        BUILD_ID       31:0   0x434D010A  RO   ctl   0x434D0000, bit 15 set in the upgrade
                                                           image, 14:8 major, 7:0 minor: 0x434D010A
                                                           shipping, 0x434D810A upgrade. The same
                                                           value is the bitstream's USERCODE.
0x0010        STATUS         0      \-          RO   ctl   PLL A locked
0x0010        STATUS         1      \-          RO   ctl   PLL B locked
0x0010        STATUS         2      \-          RO   ctl   left forwarded clock lost
0x0010        STATUS         3      \-          RO   ctl   right forwarded clock lost
0x0010        STATUS         7:4    \-          RO   ctl   beam locked, bit 4 beam 0 to bit 7 beam
                                                           3. A side whose forwarded clock is lost
                                                           keeps its last value until the side
                                                           restarts.
0x0010        STATUS         12:8   \-          RO   ctl   RESET_STATE
0x0012        UPTIME         31:0   0           RO   ctl   milliseconds since the last control reset
0x0020+4b     BEAMb_FRAMES   31:0   0           RO   link  frames received on beam b, wraps
0x0021+4b     BEAMb_CRC      15:0   0           RO   link  frames with a bad CRC, wraps
0x0022+4b     BEAMb_LOCK     15:0   0           RO   link  lock losses after eight consecutive error
                                                           words, wraps. A forwarded clock loss can
                                                           add one.
0x0023+4b     BEAMb_CUT      15:0   0           RO   link  frames cut or dropped for want of FIFO
                                                           room, wraps
0x0030        LEFT_LOSSES    31:0   0           RO   ctl   losses of the left forwarded clock
0x0031        RIGHT_LOSSES   31:0   0           RO   ctl   losses of the right forwarded clock
0x0032        PLLB_LOSSES    31:0   0           RO   ctl   lock losses of PLL B after its first lock
0x0034+b      ACC_FAULTS     15:0   0           RO   ctl   accumulator lane fault events of beam b
                                                           (known weakness below)
============= ============== ====== =========== ==== ===== ==========================================

The beam counters are kept in the link domains from configuration, are
never reset and wrap. The host takes differences. LEFT_LOSSES,
RIGHT_LOSSES, PLLB_LOSSES, ACC_FAULTS and UPTIME count from the last control
reset, soft or hard.

ACC_FAULTS is a known weakness. The lane fault flags are sticky levels, while
the counter counts changes of a toggle that flips on every ``dsp_clk`` cycle
in which a flag is set, so after the first fault of a beam the counter keeps
rising until a DSP reset. Only the change from zero is meaningful, and
after a control reset even that can come once without a new fault, when an
earlier fault left the beam's toggle set. The reliable indication is the
sequencer STATUS bits 19:16 (section 6.4).

6.3 PHY management
------------------

The PHY management registers are listed in the following table.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0040        PHY_RESET      0      0           RW   ctl   1 holds the PHY in reset. Cleared by the
                                                           hard control reset only. A write never
                                                           shortens the 10 ms pulse after a hard
                                                           reset.
0x0040        PHY_RESET      1      \-          RO   ctl   phy_rst_n is asserted
0x0041        MDIO_COMMAND   29:28  1           RW   ctl   operation: 1 write, 2 read, other values
                                                           give status 4. A write starts the frame.
                                                           Reads 1 until a read is written.
0x0041        MDIO_COMMAND   25:21  0           RW   ctl   PHY address
0x0041        MDIO_COMMAND   20:16  0           RW   ctl   register address
0x0041        MDIO_COMMAND   15:0   0           RW   ctl   write data
0x0042        MDIO_RESULT    16     0           RO   ctl   frame in progress
0x0042        MDIO_RESULT    15:0   0           RO   ctl   data of the last read frame
============= ============== ====== =========== ==== ===== ==========================================

A frame takes 64 MDC periods (51.2 us).

6.4 Scan sequencer
------------------

The scan sequencer registers are listed in the following table. Times are
in ``dsp_clk`` cycles (120 per us). The radial rules they control are in
specification section 8.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0100        SKEW           23:0   12,000      RW   dsp   skew allowance (100 us). Applies at once,
                                                           also to radials already waiting. A value
                                                           within about 1.2 ms of the dwell can make
                                                           a valid close find its lane busy
                                                           (specification section 8.4).
0x0101        TIMEOUT        23:0   240,000     RW   dsp   time without a verdict on any beam before
                                                           every open radial closes as invalid (2
                                                           ms). 0 disables. Must exceed the pulse
                                                           interval. Applies at once.
0x0102        CTRL           0      1           RW   dsp   enable. 0 closes every open radial as
                                                           invalid, discards every pulse and ignores
                                                           verdicts.
0x0102        CTRL           1      0           W1   dsp   clears every counter of this block. A
                                                           count in the same cycle is lost.
0x0103        STATUS         3:0    0           RO   dsp   radial open, per beam
0x0103        STATUS         7:4    0           RO   dsp   radial open and still valid, per beam
0x0103        STATUS         11:8   0           RO   dsp   accumulator lane busy, per beam
0x0103        STATUS         15:12  0           RO   dsp   read-out waiting in the queue, per beam
0x0103        STATUS         19:16  0           RO   dsp   accumulator lane fault flags, per beam,
                                                           sticky until a DSP reset
0x0103        STATUS         23:20  0           RO   dsp   closed-radial table entries in use, one
                                                           bit per entry
0x0104+b      INTERVALb      23:0   0           RO   dsp   pulse interval of beam b in cycles
0x0104+b      INTERVALb      31     0           RO   dsp   interval measured
0x0108+b      RADIALSb       15:0   0           RO   dsp   valid radials sent on beam b, wraps
0x0108+b      RADIALSb       31:16  0           RO   dsp   invalid radials sent on beam b, wraps
0x010C+b      DISCARDEDb     15:0   0           RO   dsp   lagging frames of closed radials
                                                           discarded, wraps. A frame whose header or
                                                           end arrives while enable is clear is not
                                                           counted.
0x0110        TIMEOUTS       15:0   0           RO   dsp   timeouts that closed a radial, wraps
0x0111        FAULTS         7:0    0           RO   dsp   closes lost to a full read-out queue,
                                                           saturating
0x0111        FAULTS         15:8   0           RO   dsp   closed-radial table entries dropped while
                                                           in use, saturating
0x0111        FAULTS         23:16  0           RO   dsp   valid closes sent as invalid because the
                                                           lane was busy, saturating
============= ============== ====== =========== ==== ===== ==========================================

6.5 Pulse compressors
---------------------

Compressor c (c = 2 x beam + polarization, 0 H and 1 V) has the four words
at 0x0140 + 4c listed in the following table. Words 0x0160 to 0x017F read as
zero.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0140+4c     CTRL           0      0           RW   dsp   bank for the next pulse of index 0
0x0140+4c     CTRL           12:8   0           RW   dsp   output shift s for the next pulse of index
                                                           0
0x0141+4c     STATE          0      0           RO   dsp   bank in use
0x0141+4c     STATE          12:8   0           RO   dsp   shift in use
0x0141+4c     STATE          25:16  0           WC   dsp   input buffer high-water mark in samples
0x0142+4c     SAT            31:0   0           WC   dsp   saturated output parts, holds at
                                                           0xFFFFFFFF
0x0143+4c     \-             31:0   0           RO   dsp   reserved
============= ============== ====== =========== ==== ===== ==========================================

The bank and the shift are taken together, when gate 0 of a pulse with
index 0 is written into the input buffer, a few cycles after its header. A
pulse of another index keeps the bank and shift of the pulse before it, and
a frame abandoned before H1 never switches. A clear wins over a count in the
same cycle.

6.6 Moment converter
--------------------

The moment converter registers are listed in the following table.
Addresses 0x0186 to 0x01BF read as zero. The quantities are those of
specification section 5.3.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0180        noise_h        31:0   0           RW   dsp   noise power of H per pulse, unsigned
0x0181        noise_v        31:0   0           RW   dsp   noise power of V per pulse, unsigned
0x0182        sig_thr        31:0   0           RW   dsp   signal threshold per pulse, unsigned
0x0183        cal_dbz        15:0   0           RW   dsp   dBZ calibration, 0.01 dB, two's complement
0x0184        cal_zdr        15:0   0           RW   dsp   ZDR calibration, 0.01 dB, two's complement
0x0185        phi_offset     15:0   0           RW   dsp   PhiDP offset, binary angle
============= ============== ====== =========== ==== ===== ==========================================

Each beam takes a snapshot of the six registers with the first word of each
of its streams. A write applies to every stream whose first word comes in a
later cycle. A write in the same cycle as a first word, or after it, leaves
that stream alone.

6.7 Texture engine and fuzzy decision
-------------------------------------

The texture engine and fuzzy decision registers are listed in the
following table. Words 0x01C7, 0x01CE, 0x01CF and the other unlisted words
of 0x01C0 to 0x01FF read as zero. In the shipped build the upgrade's words
(both FZ_ELEV_MASK words, the SDRHO shift and weights, and weight set 1)
read as zero and ignore writes, and FZ_STATUS bits 7:4 read as zero. Feature
numbers f are 0 TDBZ, 1 SPIN, 2 SDZDR, 3 SDPHI, 4 CPA and 5 SDRHO.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x01C0        TX_SPIN_THR    7:0    0           RW   dsp   spin threshold, from the beam's next
                                                           stream. Each end pass takes the value in
                                                           force as it starts.
0x01C1        FZ_THRESHOLD   7:0    0           RW   dsp   threshold T, from the beam's next flag
                                                           stream
0x01C2        FZ_BANK        0      0           RW   dsp   table and weight bank, from the beam's
                                                           next flag stream
0x01C3        FZ_ELEV_MASK   31:0   0           RW   dsp   upgrade only: elevation mask of bank 0.
                                                           Bit i selects weight set 1 for elevation
                                                           index i mod 32, from the beam's next flag
                                                           stream that takes bank 0.
0x01C4        TX_STATUS      15:0   0           RO   dsp   input words lost to a full queue, holds at
                                                           0xFFFF
0x01C4        TX_STATUS      19:16  0           RO   dsp   beams with flush or pass operations still
                                                           to run
0x01C4        TX_STATUS      24     build       RO   dsp   1 in the upgrade build
0x01C5        FZ_STATUS      3:0    0           RO   dsp   bank in use by each beam
0x01C5        FZ_STATUS      7:4    0           RO   dsp   weight set in use by each beam (upgrade)
0x01C5        FZ_STATUS      8      build       RO   dsp   1 in the upgrade build
0x01C6        FZ_ELEV_MASK   31:0   0           RW   dsp   upgrade only: elevation mask of bank 1,
                                                           as 0x01C3
0x01C8+f      FZ_SHIFT       4:0    0           RW   dsp   index shift of feature f, from the beam's
                                                           next flag stream. 16 or more gives index
                                                           0.
0x01D0-0x01EF FZ_WEIGHT      7:0    kept        RW   dsp   weight of feature f in bank b and set s at
                                                           0x01D0 + 0x10 b + 8 s + f. Applies at
                                                           once.
============= ============== ====== =========== ==== ===== ==========================================

Each beam takes FZ_BANK, FZ_THRESHOLD, the shifts and its weight set with the
first word of its flag stream, and no stream mixes two settings. A write in
the same cycle as a first word applies from the stream after it. In the
upgrade the weight set of a stream is bit ``elev_index mod 32`` of the
FZ_ELEV_MASK word of the bank that the stream takes, as that word stands at
the first word, with ``elev_index`` from the stream's descriptor. FZ_STATUS
bits 3:0 show the bank and bits 7:4 the weight set that each beam took at
its last first word. To change the decision, the host loads the inactive
bank's tables, weights and elevation mask, writes FZ_BANK and reads
FZ_STATUS until every beam shows the new bank before it reuses the old one.
A write into the bank in use is accepted at once and can change flag words
of the streams in progress, word by word. A write of the mask of the bank in
use applies from each beam's next flag stream.

The weights and the membership tables are RAM. They are zero after
configuration, so no gate is flagged until weights are loaded, and they keep
their contents through a DSP reset. A DSP reset returns every other register
of this block to its reset value, and TX_STATUS bits 15:0 restart from 0.
TX_STATUS bits 19:16 stay set while a beam's flush or end-pass operations
are still to run. A beam's first stream after a sweep end must not arrive
before its end passes have ended (specification section 6.4).

6.8 Ethernet and command port
-----------------------------

The Ethernet registers are listed in the following table. The address
registers are cleared by the hard control reset only, so a control soft
reset leaves the unit reachable at the addresses the host set. A write to an
address register is applied after the reply to the command that wrote it
has left, and the transmitter and receiver take new addresses between
frames. The counters count up, wrap, and are cleared by the hard reset of
the domain that counts.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0200        UNIT_MAC_HI    15:0   0x0200      RW   ctl   unit MAC bits 47:32 (02:00:00:00:00:0A)
0x0201        UNIT_MAC_LO    31:0   0x0000000A  RW   ctl   unit MAC bits 31:0
0x0202        UNIT_IP        31:0   0xC000020A  RW   ctl   unit IP address (192.0.2.10)
0x0203        CMD_PORT       15:0   7000        RW   ctl   command port, also the UDP source port of
                                                           every UDP frame sent
0x0204        HOST_MAC_HI    15:0   0x0200      RW   ctl   host MAC bits 47:32 (02:00:00:00:00:01)
0x0205        HOST_MAC_LO    31:0   0x00000001  RW   ctl   host MAC bits 31:0
0x0206        HOST_IP        31:0   0xC0000201  RW   ctl   host IP address (192.0.2.1)
0x0207        DATA_PORT      15:0   7001        RW   ctl   host data port
0x0210        FRAMES_SENT    31:0   0           RO   tx    frames sent, every type
0x0211        DROPPED        31:0   0           RO   dsp   data packets dropped whole (section 9.5),
                                                           also carried in every data header
0x0212        BAD_FRAMES     31:0   0           RO   rx    frames with a bad FCS, RX_ER or under 64
                                                           bytes
0x0213        ARP_REPLIES    31:0   0           RO   tx    ARP replies sent
0x0214        COMMANDS       31:0   0           RO   ctl   commands executed, malformed ones
                                                           included, each counted as it ends, so a
                                                           read of COMMANDS does not count itself
0x0215        REPLAYS        31:0   0           RO   ctl   stored replies sent again
0x0216        STALE          31:0   0           RO   ctl   stale commands dropped
0x0217        CMD_DROPPED    31:0   0           RO   rx    command datagrams dropped whole because the
                                                           command FIFO had no room or refused them
0x0218        ARP_DROPPED    31:0   0           RO   rx    ARP requests for the unit dropped because
                                                           the ARP FIFO was full or refused them
============= ============== ====== =========== ==== ===== ==========================================

Addresses 0x0208 to 0x020F, 0x0219 to 0x02FF and every write to a counter
give status 1. Packets lost under construction by a DSP or transmit reset
are not counted in DROPPED. The command FIFO refuses its writer while the
control domain is in reset, and the ARP FIFO while the transmit domain is
in reset, so datagrams and requests lost then are counted too. Frames lost
while the receive domain itself is in reset are not counted anywhere.

6.9 Flash port and reboot
-------------------------

The flash port registers are listed in the following table. The layout of
the flash, the boot record and the upgrade procedure are in specification
section 15. The port runs on ``boot_clk`` under the power-on reset alone, so
every register keeps its value through every control reset and PLL lock
loss and returns to its reset value only at configuration. The register bus
reaches it through a handshake. Until the end of the power-on reset has
crossed into ``ctl_clk`` (16 ``boot_clk`` cycles after configuration and two
or three ``ctl_clk`` cycles more), every access to 0x0300 to 0x03FF gets
status 3, reads zero and changes nothing.

============= ============== ====== =========== ==== ===== ==========================================
Address       Name           Bits   Reset       Acc. Dom.  Contents and effect of a write
============= ============== ====== =========== ==== ===== ==========================================
0x0300        FLASH_COMMAND  3:0    0           RW   boot  operation: 1 read, 2 page program, 3
                                                           sector erase, 4 status, 5 CRC-32, 6 ID. A
                                                           write starts it after the checks of
                                                           section 6.10.
0x0301        FLASH_ADDRESS  23:0   0           RW   boot  byte address
0x0302        FLASH_LENGTH   24:0   1           RW   boot  bytes: 1 to 256 for read and program, 1 to
                                                           0x1000000 for CRC
0x0303        FLASH_STATE    0      0           RO   boot  operation in progress (busy), the host's
                                                           or one of the unit's own boot operations
0x0303        FLASH_STATE    1      0           RO   boot  reboot pending
0x0303        FLASH_STATE    2      0           RO   boot  write enable refused by the flash in the
                                                           host's last operation
0x0303        FLASH_STATE    3      0           RO   boot  first-page program not sent: boot record
                                                           not armed (section 6.10)
0x0303        FLASH_STATE    4      0           RO   boot  first-page program not sent: no product
                                                           signature in the bytes written
0x0303        FLASH_STATE    15:8   0           RO   boot  flash status register 1, last read
0x0304        FLASH_CRC      31:0   0           RO   boot  CRC-32 of the last CRC operation
0x0305        FLASH_ID       23:0   0           RO   boot  JEDEC identification, read at start-up
                                                           and by operation 6
0x0306        GOLDEN_BASE    24:0   0xC00000    RO   boot  first byte of the golden region and of
                                                           the protected range
0x0307        GOLDEN_LIMIT   24:0   0xFF0000    RO   boot  first byte after the golden region
0x0308        JUMP_SECTOR    24:0   0xFF0000    RO   boot  first byte of the jump-table sector
0x0309        FLASH_PROTECT  23:0   0           RO   boot  status registers read at start-up and by
                                                           operation 6: 7:0 SR1, 15:8 SR2, 23:16 SR3
0x0310        REBOOT         31:0   \-          WO   boot  0x5245424F schedules the reboot, any other
                                                           value gives status 4
0x0311        BOOT_CONFIRM   31:0   \-          WO   boot  the running image's BUILD_ID (0x0007)
                                                           confirms a trial boot (section 6.10), any
                                                           other value gives status 4
0x0312        BOOT_STATE     3:0    0           RO   boot  trial boot state (section 6.10)
0x0312        BOOT_STATE     31:8   0           RO   boot  trial ticks left (ms)
0x0313        BOOT_RECORD    24:0   0x400000    RO   boot  first byte of the boot record
0x0380+n      PAGE_BUFFER    31:0   \-          RW   boot  bytes 4n to 4n+3 of the 256-byte page
                                                           buffer, byte 4n in bits 31:24, n = 0 to 63
============= ============== ====== =========== ==== ===== ==========================================

6.10 Flash operations
---------------------

A flash operation runs as given in the following table. Every operation
sends its command in single-bit SPI and ends by clearing FLASH_STATE bit 0.

=========== ======================== ====================================================
Operation   Rule                     Action
=========== ======================== ====================================================
1 read      LENGTH 1 to 256, inside  command 0x03, fills the page buffer from byte 0
            16 MB
2 program   LENGTH 1 to 256, inside  write enable (0x06), status read to see the
            one 256-byte page        write-enable latch set, command 0x02 with the first
                                     LENGTH bytes of the page buffer, status polled until
                                     write-in-progress clears
3 erase     \-                       as program with command 0xD8 on the 64 KB sector
                                     that holds the address
4 status    \-                       command 0x05, one byte into FLASH_STATE bits 15:8
5 CRC       LENGTH 1 to 0x1000000,   command 0x03 over LENGTH bytes, CRC-32 as IEEE 802.3
            inside 16 MB             (reflected, polynomial 0x04C11DB7, initial and final
                                     value 0xFFFFFFFF) into FLASH_CRC
6 ID        \-                       command 0x9F, three bytes into FLASH_ID, then
                                     commands 0x05, 0x35 and 0x15, one byte each into
                                     FLASH_PROTECT bits 7:0, 15:8 and 23:16
=========== ======================== ====================================================

A program or erase whose address lies in the protected range (0xC00000 and
above, the golden region and the jump-table sector) gets status 3 and sends
nothing to the flash. The flash's own block protection covers the same
range. A rule broken in the table gives status 4. A flash whose own
protection keeps the write-enable latch clear ends the operation with
FLASH_STATE bit 2 set. The status poll has no time limit. A CRC read-back
takes 19 ``boot_clk`` cycles (0.76 us) a byte, 1.7 s for a 2.25 MB image.

A program whose address lies in the first page (0x000000 to 0x0000FF) is
answered as any other, with status 0 when the table's rules hold, and then
checked before anything is sent. The port first searches the LENGTH bytes
of the page buffer that the program would write for the 13-byte signature
``Product: CMDU`` (ASCII). If the signature is not there, FLASH_STATE bit 4
is set and the operation ends. Otherwise the port reads the 16 bytes of the
boot record from the flash, and unless ARM is set and START, CONFIRM and
FAIL are blank, FLASH_STATE bit 3 is set and the operation ends. Only then
are the write enable and the program sent. Bits 3 and 4 are cleared when
the next host operation starts. An erase of sector 0 is served without
these checks.

After a REBOOT write, PROGRAMN is pulled low once the reply has left (or
32,767 ``boot_clk`` cycles, 1.31 ms, after the write if it cannot leave) and
no flash operation is running. The device then reloads from address 0 (specification section 15).

When the power-on reset ends, the port reads the 16 bytes of the boot
record (specification section 15.1) with a read command of its own. It first
polls the flash status until write-in-progress clears, because a reload can
fall inside a write cycle that the flash still finishes. It then reads the
JEDEC identification into FLASH_ID and the three status registers into
FLASH_PROTECT, as operation 6 does. The start-up with an idle flash is
given in ``boot_clk`` edges after configuration, counted as the power-on
reset's 16 edges are. The record read ends on the pins at edge 452
(18.1 us), and BOOT_STATE leaves 0 at edge 470 (18.8 us), after the 16-cycle
chip select gap that follows every command. The identification ends on the
pins at edge 710 (28.4 us), and FLASH_STATE bit 0 clears at edge 728
(29.1 us), so the host waits for bit 0 to clear before it reads FLASH_ID and
FLASH_PROTECT.
A record word counts as set when any of its 32 bits is zero. The record
then selects the action and the state as given in the following table. No
reset other than a new configuration reads the record again.

======= ======= ======= ======= ================================================ ==========
ARM     START   CONFIRM FAIL    Action                                           BOOT_STATE
======= ======= ======= ======= ================================================ ==========
blank   any     any     any     none                                             1
set     any     any     set     none                                             4
set     any     set     blank   none                                             3
set     blank   blank   blank   program START, then run the trial timer          2
set     set     blank   blank   fall back at once                                5
======= ======= ======= ======= ================================================ ==========

The state codes are given in the following table.

==== ==================== ==================================================
Code State                Meaning
==== ==================== ==================================================
0    reading              the record is being read after configuration
1    none                 no trial boot armed, nothing is done
2    trial                the trial runs and waits for BOOT_CONFIRM
3    confirmed            CONFIRM is in the flash
4    failed               an earlier trial ended in a fall back
5    falling back         the unit erases, programs FAIL and pulls PROGRAMN
6    write refused        the flash refused the write enable of a boot
                          write, and the unit does nothing further
==== ==================== ==================================================

In a trial the unit programs START first. The trial timer starts once START
is in the flash and runs for TRIAL_TICKS ticks of TICK_CYCLES ``boot_clk``
cycles. These are parameters of the top level, 120,000 ticks of 25,000
cycles (1 ms, so 120 s) in the device, and a testbench shortens them.
BOOT_STATE bits 31:8 give the ticks left. They read zero before a trial and
keep their last value once the timer stops.

A write of the running image's BUILD_ID (0x434D010A in the shipping image,
0x434D810A in the upgrade) to BOOT_CONFIRM is answered as given in the
following table. Any other value, the key 0x434F4E46 of earlier releases
included, gives status 4 in every state and does nothing.

================================================ ====== ===================================
BOOT_STATE at the write                          Status Effect
================================================ ====== ===================================
2, no confirm taken yet                          0      the timer stops and the unit
                                                        programs CONFIRM. BOOT_STATE reads
                                                        2 until CONFIRM is in the flash,
                                                        then 3.
2 with a confirm taken, or 3                     0      none
0, 1, 4, 5 or 6                                  3      none
================================================ ====== ===================================

When the timer of a trial runs out, BOOT_STATE becomes 5 and the unit falls
back, as it does in state 5 at start-up. It erases the working region's
first sector (0x000000), then programs FAIL, then pulls PROGRAMN for 32
``boot_clk`` cycles as after a REBOOT write, without waiting for a reply. The erase comes
first, so a power loss between the steps still leaves a working image that
fails to configure, and the device loads the golden image, which falls back
again. Each boot write is a page program of the four bytes of its word or a
sector erase, with the write-enable check and the status poll of the
operations table above. The unit writes only the boot record
sector and sector 0, never the golden region or the jump-table sector. If the
flash refuses the write enable of a boot write, BOOT_STATE becomes 6 and the
unit does nothing further, PROGRAMN included. A boot write leaves FLASH_STATE
bit 2 unchanged.

While a boot operation is queued or runs, FLASH_STATE bit 0 reads 1, and a
write of FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH or PAGE_BUFFER gets
status 3. The boot operations use neither the page buffer nor FLASH_ADDRESS
or FLASH_LENGTH.

7. Table Address Spaces
=======================

The tables are block or distributed RAM in ``dsp_clk``. They are zero after
configuration and keep their contents through every reset. The host loads
them once after configuration. The three spaces are given in the
following table.

================ ============== ==== ================================================
Addresses        Table          Acc. Word
================ ============== ==== ================================================
0x1000-0x17FF    coefficients   WO   0x1000 + 0x100 c + 0x80 b + 2 k + part, bits
                                     17:0 two's complement
0x2000-0x23FF    range          RW   0x2000 + g, bits 15:0 two's complement, 0.01 dB
                 correction
0x3000-0x3FFF    membership     RW   0x3000 + 0x800 b + 0x100 f + i, bits 7:0
================ ============== ==== ================================================

7.1 Coefficients
----------------

Tap k (0 to 47) of bank b of compressor c has its real part at part 0 and
its imaginary part at part 1, as used in specification section 3.1. Words
for taps 48 to 63 are ignored. The coefficients are write-only and read as
zero, because the block RAM's read port serves the compressor every cycle.
Unused taps must be written as zero. The bank in use is chosen by the
compressor's CTRL register (section 6.5).

7.2 Range correction
--------------------

``RC[g]`` is the range correction of gate g in specification section 5.3.
It has one bank, and a write takes effect at once (section 9.1). A read
returns the 16 bits zero-extended.

7.3 Membership tables
---------------------

``M_f[i]`` of bank b is the membership of feature f at index i (0 to 255)
in specification section 7. Features 0 to 4 exist in the shipped build and
feature 5 in the upgrade, and words of other features are ignored and read
as zero. The bank in use is chosen per beam by FZ_BANK (section 6.7).

8. Resets at the Ports
======================

Each clock domain has its own reset. The sources and what the reset of one
domain alone does inside the design are given in specification section 14.
What each reset alone shows at the ports is given in the following table.

============ ======================================================================
Reset        Seen at the ports
============ ======================================================================
link side    The side's frames in flight are lost and both of its beams send their
             open radials as invalid. The other side and the Ethernet port are not
             affected. Link counters keep counting.
DSP          Radials in flight are abandoned and sent as invalid or not at all
             (section 9.2). Every data packet committed before the reset is still
             sent, and new packets are refused and counted until those have left.
             DSP registers return to their reset values, and tables are kept. DSP
             accesses get status 2.
control      Commands queued behind a CTL_RESET command are lost, and every other
             port keeps running. A PLL A loss resets the DSP, control and receive
             domains together. The flash port keeps running in both cases.
boot         The flash port, the trial boot and PROGRAMN are under a power-on
             reset alone, which ends 16 ``boot_clk`` cycles after configuration.
             Until then every flash register access gets status 3. No control
             reset, PLL lock loss or SOFT_RESET bit reaches the port, so a flash
             operation, its write cycle, a trial and a PROGRAMN pulse always run
             to their end.
transmit     The frame in flight ends with one TX_ER byte, every queued packet and
             waiting ARP reply is lost, and the packet sequence number restarts at
             0. Command replies are abandoned while the reset lasts.
receive      The frame being received is lost, and so is every command that arrives
             during the 100 us of a receive soft reset. Commands already in the
             command FIFO are executed.
============ ======================================================================

The control outputs in reset are given in the following table.

============== ============================================================
Output         State in its domain's reset
============== ============================================================
rgmii_tx_ctl   low, after at most one byte with TX_ER
mdc, mdio      MDC low, MDIO released
phy_rst_n      low for 10 ms after a hard control reset, kept by a soft one
flash_csn      high, D0, D2 and D3 released (high impedance) in the power-on
               reset, then D0 driven, D2 (WP#) low and D3 (HOLD#) high
prog_n_out     released (high impedance)
============== ============================================================

9. Concurrent Requests
======================

This section gives every case in which two requests can meet on one
address or resource, with its outcome, or states that the order is free.
Cases marked as a known weakness are limits of the present design.

9.1 Tables and registers during data flow
-----------------------------------------

The cases of tables and registers that change while data flow are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 62

   * - Case
     - Outcome
   * - CTRL of a compressor written during a pulse
     - The new bank and shift apply from the next pulse of index 0 whose gate 0
       is written into the input buffer after the write. A write in the same
       cycle as that gate applies from the pulse of index 0 after it. Both
       compressors of a beam must be written before that pulse, or H and V use
       different banks for one dwell.
   * - coefficient written into the bank in use
     - Taken at once. Gates of the pulse in progress can use the old or the new
       tap, and which gates see which is not defined.
   * - coefficient written into the other bank
     - No effect on data until CTRL selects that bank. The host writes the
       other bank, then CTRL, then reads STATE until it shows the new bank, and
       only then may it reuse the old bank.
   * - membership or weight written into the bank in use
     - Taken at once, word by word, so flag words of streams in progress can
       use the old or the new entry. A feature word uses the new entry when
       the write reaches the fuzzy decision at most 2, 3 or 4 ``dsp_clk``
       cycles after the word, for features 0 and 3, 1 and 4, 2 and 5
       (specification section 7.1). A lookup of the entry in the cycle of its
       write reads an undefined value, and the testbenches stop on it
       (specification section 19.9).
   * - membership, weight or FZ_ELEV_MASK written into the other bank
     - No effect until FZ_BANK selects it and the beam's next flag stream
       begins. FZ_STATUS shows each beam's bank in use.
   * - FZ_BANK, FZ_THRESHOLD, FZ_SHIFT, or FZ_ELEV_MASK of the bank in use,
       written during a flag stream
     - Taken by each beam at the first word of its next flag stream. A stream
       uses the mask of the bank that it takes, as the mask stands at its
       first word. A write in the same cycle as a first word applies from the
       stream after it. The four beams can switch at different radials.
   * - register read in the cycle of a first flag word
     - The read is served, and the stream takes the same weight set as
       without it (specification section 7.1).
   * - RC written during a stream
     - Taken at once. A gate reads RC 15 cycles after it enters the converter,
       so a stream can mix old and new values. A read and a write of one gate
       in the same cycle give an undefined value for that gate, and the
       testbenches stop on it (specification section 19.9). RC has no second
       bank, so the host loads it between scans.
   * - converter register written during a stream
     - Applies from each beam's next stream (section 6.6). The beams of one
       radial can use different values when the write falls between their
       streams.
   * - TX_SPIN_THR written during a stream
     - Applies from the beam's next stream. Each end pass takes the value in
       force as it starts.
   * - SKEW or TIMEOUT written
     - Applies at once, to radials already waiting too.
   * - CTRL enable cleared during a scan
     - Every open radial closes as invalid and sends its stream. Every pulse is
       discarded until enable is set again.
   * - counter clear and count in one cycle
     - The clear wins and the count is lost (sequencer CTRL bit 1, compressor
       STATE and SAT).
   * - unit or host address written
     - Applied after the reply of the writing command has left. A frame in
       flight finishes with the old addresses. The six address words are
       applied together, so the host changes an address pair (MAC high and low)
       in one burst to avoid a half-changed address between two commands.

9.2 Resets and accesses
-----------------------

The cases of a reset that meets an access or traffic are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 62

   * - Case
     - Outcome
   * - DSP access while SOFT_RESET bit 2 is set or RESET_STATE bit 2 reads 1
     - Status 2, read data zero, nothing reaches the DSP domain.
   * - DSP reset that begins during a DSP access
     - Status 2. A register write that had already been issued is cleared by
       the reset. A table write that had already been issued may or may not
       have landed, so the host writes it again.
   * - first DSP access after SOFT_RESET bit 2 is cleared
     - Status 2 until RESET_STATE bit 2 reads 0, two to three ``ctl_clk``
       cycles after the domain leaves reset. Every later access is served. The
       host reloads the DSP registers (0x0100 to 0x01FF), which the reset
       cleared.
   * - access to a control-domain register while a link, transmit or receive
       domain is in reset
     - Served normally. Counters of the reset domain hold their values.
   * - command while the control domain is in reset
     - The command FIFO is emptied and its writer refused until the reset ends,
       and the datagram is lost without reply and counted in CMD_DROPPED. The
       host retransmits.
   * - command datagram during a receive reset
     - Lost without reply, and the host retransmits. The receive soft reset
       ends by itself 100 us after the SOFT_RESET write that set bit 4, whose
       own reply is sent normally, because the host could never clear the bit.
   * - reply while the transmit domain is in reset
     - The reply to the SOFT_RESET write that sets bit 3 leaves before the
       transmit reset starts. The reply to any later command while bit 3 is set
       is abandoned, and the command counts as executed. An abandoned reply
       counts as left, so a CTL_RESET or REBOOT written while bit 3 is set
       acts at once. The write that clears bit 3 is executed, but its reply
       can be abandoned too, and a retransmission after the reset gets the
       stored reply.
   * - CTL_RESET written
     - Status 0. The reply leaves first, then the control domain is reset for
       16 cycles. The protocol state, the stored reply, the Ethernet registers,
       SOFT_RESET, PHY_RESET, the link sides and their clock monitors, a
       running flash operation and the trial boot are kept. The command FIFO,
       an MDIO frame, SCRATCH, UPTIME and the control counters are cleared.
   * - CTL_RESET datagram repeated
     - The stored reply is sent again, and no second reset runs.
   * - SOFT_RESET naming several domains
     - Each domain enters and leaves reset on its own clock. The order between
       domains is free.
   * - link soft reset in mid-frame
     - Words written before the reset are drained, then the frame in flight is
       abandoned. Both beams of the side send their open radials as invalid.
   * - forwarded clock lost in mid-frame
     - The side is held in reset, its FIFOs are emptied within three
       ``dsp_clk`` cycles, and both beams' open radials become invalid. The
       side restarts 20.5 us after the clock returns and relocks on its own.
   * - DSP reset during traffic
     - Radials in flight are abandoned, and a frame whose header came before
       the reset is ignored at its verdict. A radial cut by the reset is sent
       as an invalid radial when one of its later pulses arrives after the
       reset, and not at all otherwise. Streams in the converter and the window
       engine are lost. Window histories restart, so the first radials of each
       beam after the reset use a truncated window.
   * - transmit reset during traffic
     - The frame in flight is cut with TX_ER, queued packets and a pending
       reply are lost, ARP requests waiting are lost, the sequence number
       restarts at 0, and packets under construction are abandoned.

9.3 Flash and reboot
--------------------

The cases of the flash port and the reboot are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 62

   * - Case
     - Outcome
   * - program or erase at 0xC00000 or above (golden region, jump-table
       sector)
     - Status 3. Nothing is sent to the flash. Read, status, ID and CRC
       operations reach every address.
   * - program of the first page without the signature or with the record not
       armed
     - Status 0, nothing is sent to the flash, and FLASH_STATE bit 4 or bit 3
       is set until the next host operation starts. The record is read from
       the flash at the program, so a record changed by the host just before
       is the one checked.
   * - flash access before the end of the power-on reset
     - Status 3, zero read data, nothing changed.
   * - FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH or PAGE_BUFFER write while an
       operation runs
     - Status 3, and the running operation continues unchanged.
   * - PAGE_BUFFER read while an operation runs
     - Served. During a read operation the buffer may hold bytes of both the
       old and the new data. The host therefore waits for FLASH_STATE bit 0 to
       clear.
   * - FLASH_COMMAND while a reboot is pending
     - Status 3 until PROGRAMN has been pulsed.
   * - REBOOT written while a flash operation runs
     - Status 0. PROGRAMN is pulsed once the operation, its write cycle
       included, has ended and the reply has left.
   * - CTL_RESET or PLL A lock loss while a flash operation runs
     - The operation runs to its end, its write cycle included, because the
       port is under the power-on reset alone. Every flash register keeps its
       value.
   * - CTL_RESET or PLL A lock loss while a flash access crosses the
       handshake
     - The access completes in the port, and its reply is lost. The next
       flash access waits until the crossing access has been acknowledged.
   * - CTL_RESET while a reboot is pending
     - The pending reboot is kept, and PROGRAMN is pulsed once the reply has
       left or after 1.31 ms.
   * - flash command, address, length or page buffer write while a boot
       operation is queued or runs (start-up read, START, CONFIRM, erase,
       FAIL)
     - Status 3. The boot operations never use the page buffer, address or
       length, and the host waits for FLASH_STATE bit 0 to clear.
   * - BOOT_CONFIRM while a host flash operation runs
     - Status 0 in a trial. The timer stops at once, and CONFIRM is programmed
       after the host's operation has ended.
   * - BOOT_CONFIRM written again, or its datagram repeated
     - Status 0 in state 2 after an accepted confirm and in state 3. Nothing
       more is written.
   * - BOOT_CONFIRM and the last tick of the trial
     - A confirm answered with status 0 always stops the trial, and no fall
       back follows. A confirm answered with status 3 came after the fall back
       had begun.
   * - trial timer runs out while a host flash operation runs
     - The fall back waits for the operation to end, a CRC read-back of 1.7 s
       included, and then erases sector 0.
   * - REBOOT written in a trial
     - The device reloads, and the next start-up finds START set and CONFIRM
       blank and falls back. A reload in a trial therefore counts as an
       unconfirmed trial, as does a power cycle.
   * - REBOOT written while boot operations are queued or run
     - PROGRAMN is pulsed once, after the last queued boot operation has
       ended.
   * - host program or erase of the boot record sector in a trial
     - Served. BOOT_STATE does not change, and the unit's later writes
       (CONFIRM, or sector 0 and FAIL) go to the sector as it then is. The
       record in the flash decides at the next start-up.
   * - CTL_RESET, SOFT_RESET or PLL A lock loss in a trial or while a boot
       operation runs
     - The state, the timer and the queued and running boot operations are
       kept, and the record is not read again. A BOOT_CONFIRM whose command
       was lost in the reset is sent again by the host.
   * - reload or power cycle in a trial or during a boot write
     - The record is read again once the flash has finished its write cycle.
       With START in the flash the unit falls back, and a START program cut
       before it reached the flash starts the trial again. A fall back that
       was cut runs again from the erase.
   * - power lost between the erase of sector 0 and the programming of FAIL
     - The working image no longer configures, so the device loads the golden
       image, which finds ARM and START set and FAIL blank and falls back
       again, so the record ends in state 4.
   * - MDIO_COMMAND written while a frame runs
     - Status 3, and the running frame continues.

9.4 Commands
------------

The cases of commands that meet each other are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 62

   * - Case
     - Outcome
   * - command repeated (same session and sequence as the last executed)
     - Not executed. The stored reply goes to the sender of the repeat.
   * - stale command (same session, any number other than the last and the
       next)
     - Dropped without reply, counted in 0x0216.
   * - new session
     - Executed. The previous session's state is forgotten.
   * - datagrams arriving while a command executes
     - Queued whole in the command FIFO and executed in arrival order.
   * - datagram arriving at a full command FIFO
     - Dropped whole without reply and counted in CMD_DROPPED. The FIFO holds
       2,048 bytes, at least seven datagrams of the largest size (14 + 268
       bytes).
   * - two hosts at once
     - Known limit (section 5.2). Each is taken as a new session, and a late
       retransmission of one host can run again.
   * - burst that fails at word j
     - Words 0 to j-1 were written, the status of word j is returned, and no
       read data are returned.

9.5 Output path
---------------

The cases of packets that meet in the output buffer and on the line are
given in the following table. The buffer organisation is in specification
section 9.3.

.. list-table::
   :header-rows: 1
   :widths: 30 62

   * - Case
     - Outcome
   * - packets of two beams, or of one beam's moment and flag streams, built at
       once
     - Each beam and packet type has its own builder, and their words never
       mix. The buffer's write port serves flag words first, then moment words,
       then header words. Each packet reserves all its blocks at its first
       word, first come first served.
   * - packet that finds too few free blocks
     - Dropped whole at its first word and counted in DROPPED and in the drop
       count of every header written after it. No partial packet is ever sent,
       and packets already reserved are not affected. In the design case of
       specification section 9.3, a dwell end of the four beams in step with
       the end passes of a sweep end, at most 123 of the 124 blocks are in
       use at any rate of commands and ARP requests, so no packet is
       dropped.
   * - dwell end of the four beams in step and end passes
     - The end passes run one beam at a time, so one of their flag packets is
       built at a time, and it opens after the stream's last moment packets
       are complete. Every packet of the last radial and of the end passes is
       sent.
   * - order of completed packets
     - Each type is sent in the order its packets were completed, across beams.
       A flag packet is always sent before every moment packet that waits with
       it.
   * - flag and moment packets waiting together
     - The flag packet goes first at the next frame start. A moment frame in
       flight is finished first. A flag packet therefore waits at most one
       moment frame (11.0 us).
   * - ARP reply, command reply and data waiting together
     - Sent in the order flag packet, moment packet, ARP reply, command reply,
       one frame at a time. A frame is never interrupted. A reply waits while
       data frames are queued, at most 508 us at a sweep end of the four
       beams in step, and the reply to a command has left within 0.54 ms of
       the command's arrival (specification section 9.4). A reply that has
       started delays the data frames queued after it by its own length
       only.
   * - ARP request when six wait
     - Dropped and counted in ARP_DROPPED. The host repeats it.
   * - packet queue full
     - Cannot occur. Each queue holds 32 packets, and the 124 blocks hold at
       most 31 flag or 24 moment packets.
   * - stream order broken at the packetizer input
     - Known weakness. A gate out of order, an input queue overflow or a packet
       completed before its header is written abandons every packet under
       construction on every beam, and the packetizer refuses and counts new
       packets until the transmitter has sent every committed one. None of
       these occurs with the unit's own streams (specification section 9.5).
   * - two read-outs of one beam close together, such as a predicted radial
       and the lost sweep end after it, or a radial closed by a disable, a
       link reset or a time-out and a lost sweep end
     - A generated read-out waits in the read-out queue until 512 us after
       the beam's previous request, or 1,024 us after one with the sweep end
       flag (specification section 8.4). Its stream meets an empty output
       buffer and a window engine that has ended the beam's flushes and end
       passes, so no packet is dropped and no input word is lost (TX_STATUS
       bits 15:0 stay 0). A valid read-out is never held, and it comes at
       least 15 frames after the beam's previous close.
   * - stream that reaches the window engine before the flushes or end passes
       of its beam have ended
     - Cannot occur with the unit's own streams, because of the read-out
       hold above. The stream's first word would hold the head of the window
       engine's input queue, the words of every beam would queue behind it,
       and those beyond eight would be lost and counted in TX_STATUS.
   * - packet dropped and sequence numbers
     - A dropped packet takes no sequence number, so the sequence numbers show
       no gap. The drop count of every packet built after it is larger by the
       number of packets dropped (section 4.2), which shows the loss without a
       register read.
