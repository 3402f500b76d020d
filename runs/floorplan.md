# Floorplan trials on the whole device

Each trial placed and routed the whole design with nextpnr-ecp5 0.11.1
(`--placer static --threads 2`, the LPF of the tree) on a netlist of main,
one process per seed, side by side. Figures are the final post-route Fmax.
These trials decided the shape of `constr/floorplan.py` and specification
section 17.2. The release figures are in runs/pnr-full.md.

## Trial 1: first plan, logic constrained (netlist of fd3605d)

Every block RAM and multiplier was fixed on its unit's sites, and every
logic cell of eleven units (56,375 cells) was constrained to its unit's
rectangle with `constrainCellToRegion`. The static placer's analytic phase
ended normally, but its strict legaliser ran for over 20 minutes on seeds 1
and 2 without finishing and was stopped. A HeAP run of the same plan printed
no iteration in 7 minutes and was stopped too.

```
Info: overlap: COMB=10.3%, FF=13.2%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 56375 cells...
```

Both legalisers look for a free site in a window around the cell's solved
location and reject every site outside its region, and the analytic phase
spreads cells without regard to their regions, so a cell solved far from its
rectangle is found a site only by slow growth of the window. Constraining
the logic was therefore dropped.

## Trial 2: first plan, blocks fixed, logic free (fd3605d)

| clock | target | seed 1 |
|---|---|---|
| dsp_clk | 120 | **111.4** |
| eth_tx_clk | 125 | 148.8 |
| eth_rx_clk | 125 | 171.4 |
| link_l_clk | 100 | 160.3 |
| link_r_clk | 100 | 157.1 |
| ctl_clk | 50 | 116.4 |

The worst path ran from front 2's frame parser near the right link at
(98,60) to its compressor at the top right, through (51,57) and (35,37),
with 7.85 ns of routing: the plan put each compressor's multipliers far
from its link FIFO, whose read side and the parser form one path.

## Runs without a floorplan (fd3605d)

| clock | target | seed 4 | seed 3 |
|---|---|---|---|
| dsp_clk | 120 | **110.0** | **117.5** |
| eth_tx_clk | 125 | 127.2 | 154.7 |
| eth_rx_clk | 125 | 155.7 | 188.2 |
| link_l_clk | 100 | 146.5 | 147.2 |
| link_r_clk | 100 | 141.3 | 158.2 |

The two seeds that met every clock in release run 4 on eddbfc6 both failed
dsp_clk on fd3605d. Seed 4 failed in the sequencer's read-out choice, which
took the OR of five accumulator-lane flops through four LUT levels into its
descriptor register (7.85 ns of routing), and seed 3 in a front's parser and
its link FIFO's mark logic (6.98 ns). The units' blocks were scattered over
all rows, front 0's multipliers over rows 34 and 58 and the accumulator's
block RAMs over rows 22 and 46.

## Trial 3: second plan, blocks fixed (netlist of 5e7c36b)

The second plan moved each link FIFO into its front's region and gave the
window row 46, the accumulator rows 70 and 82 and the converter and fuzzy
decision the rest of row 82 and row 58. With the reset copies left free,
seed 1 failed dsp_clk at 117.4 MHz on a DSP reset copy placed at (44,52)
that fed front 2's link FIFO at (101,6) (4.58 ns of routing), and seed 2 at
115.1 MHz on the sequencer's read-out choice again.

## Trial 4: second plan, reset copies in the region of their loads (5e7c36b)

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 120 | **115.8** | 121.1 | **113.6** | **99.0** |
| eth_tx_clk | 125 | 163.1 | 165.6 | 163.0 | 178.0 |
| eth_rx_clk | 125 | 153.0 | 162.9 | 156.6 | 162.4 |
| link_l_clk | 100 | 139.7 | 139.6 | 151.2 | 144.5 |
| link_r_clk | 100 | 148.0 | 148.2 | 150.9 | 157.1 |
| ctl_clk | 50 | 124.5 | 128.6 | 127.6 | 132.4 |

The transmit clock, which failed two of four seeds in release run 4, now
has at least 30% margin on every seed, after the Ethernet unit's reset
copies and registered frame choice. Seeds 3 and 4 failed dsp_clk on the
configuration address: synthesis had merged the identical address flops of
the eight configuration stages into one, so one address copy drove the
decode of the converter, fuzzy decision, sequencer and a compressor (7 LUT
levels, 8.8 and 10.1 ns). Seed 1 failed on the side flush into the link
FIFO's empty flag, the parser's read enable and the FIFO's mark compare.

Fixes put into the next run: the stages' address and data flops are kept
apart (commit 937c5e6), the lane's read-out busy is a flop (62bd4fe), and
each link FIFO reader and parser take the flush from flops of their own
(d4a726e). Their run is run 6 of runs/pnr-full.md: every clock met on all
four seeds.

## Trial 5: the sequencer's logic held alone (netlists of 5412daa)

The sequencer has no fixed block, and in run 11 of runs/pnr-full.md 4,987
of its cells lay outside its rectangle, with its paths to the link FIFOs
and the accumulator lanes carrying 6 to 7 ns of routing. Only its logic
(TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW cells matching `u_sequencer.`)
was constrained to its region by a copy of the floorplan script outside the
tree, on the committed seed 4 of the shipping image and on upgrade seed 1,
the run that failed in run 11. Both legalisers finished, where constraining
every unit's logic had stalled them (trial 1), and both runs met every
clock, with 24 crossing pairs within bounds. The region then held 4,862 of
the sequencer's LUTs with one cell outside (shipping) and 3,633 with seven
outside (upgrade), leaving 15.5% and 23.5% of its LUTs free.

| run | dsp_clk, logic free (run 11) | dsp_clk, sequencer held |
|---|---|---|
| shipping seed 4 | 120.7 MHz | 128.0 MHz |
| upgrade seed 1 | 114.8 MHz | 121.5 MHz |

The worst dsp_clk paths moved out of the sequencer's own logic: a DSP reset
copy into a link FIFO's output enable (0.94 ns logic, 6.88 ns routing) and
a parser's link reset mark into the sequencer's decision register (1.79 ns
logic, 6.43 ns routing). Two runs do not show the spread over seeds, and
the release 1.2 netlist differs from 5412daa in the packetizer and the
sequencer's timers, so the hold was not put into the committed floorplan
for release 1.2. It is the next floorplan step, to be run on every seed of
both images.

## Trial 6: the sequencer held on every seed (netlists of the release 1.2 run)

The hold of trial 5 was run on all four seeds of both images with the
netlists of the release 1.2 run (926c3ed), beside the release run's
gate-level tests, with the same copy of the floorplan script. Every
legaliser finished. The dsp_clk figures in MHz are given in the following
table, against the release run's figures with the logic free.

| image | hold | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| shipping | free (release run) | 123.7 | 123.6 | 123.0 | 117.0 |
| shipping | sequencer held | 111.0 | 121.8 | 122.1 | 124.4 |
| upgrade | free (release run) | 125.0 | 122.9 | 129.8 | 135.2 |
| upgrade | sequencer held | 113.2 | 114.7 | 120.5 | 112.5 |

The hold was worse on seven of eight runs and failed dsp_clk on four. In the
release netlist the sequencer's worst paths come from the link FIFOs' DSP
side marks and the parsers' link reset marks, at the left and right edges
of the die, and holding the sequencer in its rectangle at the centre
lengthens them (shipping seed 4: right link FIFO mark into `do_same_ok`,
1.79 ns logic, 7.21 ns routing). The two runs of trial 5 were on a netlist
whose worst paths lay inside the sequencer. The hold is not adopted, and
the next step is a register stage for those marks on the DSP side.

## Trial 7: the sequencer held on every seed (netlists of the release 1.4 run)

In the release 1.4 run, upgrade seeds 1 and 2 failed dsp_clk (119.0 and
111.8 MHz) in the sequencer's own decision chain, with its lane beam
register in the Ethernet rectangle and a LUT of the chain 30 to 50 rows
away (runs/release-1.4.md). Since release 1.3 every input of the sequencer
from another unit leaves and enters a register, so the link marks that made
trial 6 worse now end at the sequencer's own boundary registers. The hold of
trials 5 and 6 (TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW cells matching
`u_sequencer.` constrained to its rectangle) was run again on all four
seeds of both images with the release 1.4 run's netlists (bed07b6), from a
copy of the floorplan script outside the tree, beside the release run's
gate-level tests and both upgrade loads (six of the eight runs at nice 19).
Every legaliser finished and every run met every clock. The dsp_clk
figures in MHz are given in the following table.

| image | hold | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| shipping | free (release 1.4 run) | 131.9 | 140.2 | 133.3 | 135.6 |
| shipping | sequencer held | 138.8 | 124.3 | 133.7 | 133.0 |
| upgrade | free (release 1.4 run) | 132.2 | 119.0 | 111.8 | 132.8 |
| upgrade | sequencer held | 131.0 | 132.1 | 128.2 | 132.1 |

```
clock                                     target   seed seed4   seed seed1   seed seed2   seed seed3
dsp_clk                                    120.0   131.0 PASS   132.1 PASS   128.2 PASS   132.1 PASS
seed_table: 4 of 4 seeds meet every clock (seed4, seed1, seed2, seed3)
dsp_clk                                    120.0   138.8 PASS   124.3 PASS   133.7 PASS   133.0 PASS
seed_table: 4 of 4 seeds meet every clock (ship4, ship1, ship2, ship3)
```

The held region kept 4,885 of its 6,528 LUT sites and 3,364 flip-flop
sites for the sequencer on upgrade seed 1 (17.9% and 28.2% free of the
region's cells), with 15 cells outside. The lowest run, shipping seed 1 at
124.3 MHz, still meets the 123 MHz aim, but the hold costs that run 15.9
MHz, so it is not a gain on every seed. The hold is the next floorplan
step. It was not put into the committed floorplan for release 1.4, because
that needs every seed, both bitstreams and both upgrade loads run again from
the tree. The crossing bounds and the region report of these runs were not
checked.

## Trial 8: the sequencer hold in the committed floorplan (release 1.5 netlists)

The hold of trial 7 was put into `constr/floorplan.py` (e735139), which now
constrains every TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW cell of
`u_sequencer.` to its rectangle. `make seeds upgrade-seeds` ran from a clean
clone of e735139 with an empty build folder, whose netlists carry release
1.5's identity and are otherwise those of release 1.4, on a machine shared
with host and CI test runs. All eight runs met every clock, with the 24
routed crossing pairs within their bounds and every region keeping its free
share. The dsp_clk figures in MHz are given in the following table.

| image | floorplan | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| shipping | free (release 1.4 run) | 131.9 | 140.2 | 133.3 | 135.6 |
| shipping | sequencer held, trial 7 | 138.8 | 124.3 | 133.7 | 133.0 |
| shipping | sequencer held, trial 8 | 125.7 | 133.3 | 128.8 | 134.6 |
| upgrade | free (release 1.4 run) | 132.2 | 119.0 | 111.8 | 132.8 |
| upgrade | sequencer held, trial 7 | 131.0 | 132.1 | 128.2 | 132.1 |
| upgrade | sequencer held, trial 8 | 130.1 | 128.3 | 134.3 | 131.3 |

```
seed 4: crossings: 24 clock pairs within the listed bounds, PASS
seed 4: region_report: 11 regions, the window and fuzzy regions keep a tenth free
dsp_clk                                    120.0   125.7 PASS   133.3 PASS   128.8 PASS   134.6 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
dsp_clk                                    120.0   130.1 PASS   128.3 PASS   134.3 PASS   131.3 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
```

The sequencer's rectangle kept 23.1 to 24.4% of its LUT sites free in the
shipping runs and 17.2 to 17.8% in the upgrade runs, with 11 to 30 of the
sequencer's cells placed outside it. On shipping seed 4 these 19 cells (10
LUTs and 9 flip-flops of the held types) sit one to four tiles beyond the
rectangle's edges, so nextpnr keeps the hold only approximately. Why the
constraint lets them go was not found. The worst dsp_clk paths of the lowest run of each image were read.

- Shipping seed 4 (125.7 MHz): the sequencer's decide stage, from a
  retired-radial hit register through the verdict, lost-end and same-radial
  terms into the push register, 8 LUT levels inside the rectangle (tiles 56
  to 72, rows 32 to 38), 1.85 ns of logic and 6.11 ns of routing. The hold
  keeps it in one place. Shortening it needs the decide stage split, which
  was not attempted here.
- Upgrade seed 1 (128.3 MHz): a compressor's input buffer, from the write
  count through the occupancy subtraction and the compare with the
  high-water mark into the mark's enable, two carry chains in series, 2.00
  ns of logic and 5.79 ns of routing. The same path was the worst of
  trial 7's shipping seed 1 (124.3 MHz). The mark is a status figure, so it
  now compares a registered copy of the occupancy (a4d377e); the front
  unit test passed with it (146 checks, the mark equal to the in-design
  peak).

## Trial 9: the high-water compare registered

The change of a4d377e (the compressor's high-water mark compares a
registered copy of the occupancy, 80 flip-flops more in each image) was
placed and routed on all four seeds of both images from a clean clone of
a4d377e, beside the CI work of the same hour (load average 6 to 19). All
eight runs met every clock, with the 24 crossing pairs within their bounds
and every region keeping its free share. The lowest run of each image rose
(shipping from 125.7 to 127.0 MHz, upgrade from 128.3 to 129.0 MHz), and
the change was kept. The dsp_clk figures in MHz are given in the following
table.

| image | run | seed 4 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| shipping | trial 8 | 125.7 | 133.3 | 128.8 | 134.6 |
| shipping | trial 9 | 133.5 | 129.8 | 127.0 | 127.8 |
| upgrade | trial 8 | 130.1 | 128.3 | 134.3 | 131.3 |
| upgrade | trial 9 | 131.9 | 131.3 | 134.0 | 129.0 |

```
dsp_clk                                    120.0   133.5 PASS   129.8 PASS   127.0 PASS   127.8 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
dsp_clk                                    120.0   131.9 PASS   131.3 PASS   134.0 PASS   129.0 PASS
seed_table: 4 of 4 seeds meet every clock (4, 1, 2, 3)
```

The worst path of shipping seed 2 runs in an accumulator lane's read-out
control (2.04 ns of logic, 5.84 ns of routing, tiles 28 to 31, rows 53 to
59). That of upgrade seed 3 goes from a compressor's write count through
the fill-level subtraction and compare into its ready flag, a functional
path that the high-water change leaves, with 2.19 ns of its routing
between the compressor's own registers (tile 106) and its logic (tile 77).
With eight seeds at once, synthesis took 5 to 6 minutes and a seed 23 to 31
minutes in trials 8 and 9, except trial 9's shipping seed 1 (47 minutes).

## Release 1.6 layout and trial 10: the sequencer rectangle two rows taller

The release 1.6 run (runs/release-1.6.md) placed the netlists of a71b3cd,
whose sequencer carries the read-out hold, with the committed floorplan.
The held rectangle then had 12.7% to 14.9% of its LUT sites free, against
17.9% before, and four of the eight runs spent most of their time in the
router's last iterations with a few dozen overused wires left (Router1
time 5,415 s on shipping seed 1, 2,678 s on upgrade seed 2 and 6,493 s on
upgrade seed 4, against 582 to 879 s on the others). Two runs missed
dsp_clk, and every upgrade seed's worst path ran from the sequencer's turn
counter through the send condition into the descriptor enables:

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.send_beam_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.62 Source u_sequencer.skew_any_..._TRELLIS_FF_Q_1.CE
Info: 1.86 ns logic, 6.76 ns routing
```

Trial 10 placed the same two netlists with the sequencer rectangle taken
down to row 26 and the Ethernet rectangle ending at row 25, three runs side
by side while the release run went on (`FLOORPLAN_REPORT` and the flags of
the pnr stage, in a folder of its own). It was not put into the committed
floorplan, because the release run had already placed and packed both
images.

| run | floorplan | sequencer LUT free | Router1 time | dsp_clk (MHz) |
|---|---|---|---|---|
| upgrade seed 4 | committed | 14.0% | 6,493 s | 125.6 |
| upgrade seed 4 | trial 10 | 20.1% | 611 s | 123.6 |
| shipping seed 1 | committed | 12.7% | 5,415 s | 115.8 (FAIL) |
| shipping seed 1 | trial 10 | 18.5% | 655 s | 124.3 |
| upgrade seed 2 | committed | 13.9% | 2,678 s | 120.3 |
| upgrade seed 2 | trial 10 | 19.0% | 732 s | 118.6 (FAIL) |

The taller rectangle removes the long routing, but not the timing of the
send path, which stays the worst path of the upgrade runs. A one-hot copy
of the turn, so that each beam's send enable is one LUT before its
descriptor enables, was written and passed the sequencer unit test and the
lockstep run, but it was not placed and is not in the tree. Both are the
next steps (README known issue 1).

## Trial 10 in the committed floorplan (release 1.7)

bcd93f3 put trial 10's rectangles and the one-hot turn into the tree, and
the release 1.7 run placed both images with them (runs/release-1.7.md).
The held rectangle keeps 18.5% to 19.7% of its LUT sites free, seven of the
eight runs routed in 8 to 22 minutes of Router1 time, and the send path is
the worst path of none of them. Shipping seed 3 was still routing after
178 minutes and was stopped with the run (26 arcs left at its last
report).

| image | floorplan | dsp_clk, seeds 4, 1, 2, 3 (MHz) | sequencer LUT free |
|---|---|---|---|
| shipping | release 1.6 | 129.9, 115.8, 132.9, 126.1 | 12.7% to 14.3% |
| shipping | release 1.7 | 134.6, 128.3, 127.7, not finished | 19.1% to 19.7% (seeds 4, 1, 2) |
| upgrade | release 1.6 | 125.6, 121.4, 120.3, 116.1 | 13.9% to 14.9% |
| upgrade | release 1.7 | 132.1, 135.5, 126.5, 129.7 | 18.5% to 19.5% |

Every finished run meets dsp_clk by 5.4% or more, and the committed seed
by 12.2% and 10.1%. The aim of releases 1.1 to 1.5, every seed of both
images at 123 MHz or more, is met by the seven finished runs.
