# Field-upgrade image on the shipping pins, clocks and floorplan

Tree: commit 5aa3d7c in a working build. Commands: `make upgrade` (synthesis
with `chparam -set UPGRADE 1 cmdu_top`, then the release flow of `make pnr`
on the committed seed 4 with the same LPF and floorplan, then `ecppack`) and
`make sim-upgrade`.

## Place and route

The upgraded image met every clock on the committed seed, every crossing
stayed within its listed bound (20 clock pairs), nextpnr printed no hold
violation and the bitstream packed (2.25 MB). The figures are given in the
following table beside the shipping image of release run 7 on the same seed.

| clock | target MHz | shipping, seed 4 | upgrade, seed 4 |
|---|---|---|---|
| dsp_clk | 120 | 122.7 | 121.1 |
| eth_tx_clk | 125 | 163.3 | 159.8 |
| eth_rx_clk | 125 | 175.1 | 172.0 |
| link_l_clk | 100 | 138.0 | 146.4 |
| link_r_clk | 100 | 145.2 | 128.6 |
| ctl_clk | 50 | 123.7 | 127.5 |

dsp_clk passes by 1.1 MHz (0.074 ns of slack), which leaves the upgrade no
margin against a different seed or a later change. Only the committed seed
was run.

The device use grew from 45,674 to 46,122 TRELLIS_COMB (1.0%), 49,885 to 50,400
flip-flops and 140 to 141 block RAMs, with 93 multipliers in both.

## Regions

The window region holds 44 of its 52 block RAM sites (15.4% free) and 8 of
its 12 multiplier sites, and the converter-fuzzy region 7 of 25 block RAMs
and 13 of 24 multipliers. Counting every cell in the rectangles, the window
region keeps 36.1% of its LUTs and 34.5% of its flip-flops free, and the
converter-fuzzy region 50.5% and 47.2%, so both keep the tenth that the
upgrade must leave. As in the shipping image, most of each unit's logic lies
outside its rectangle (window: 1,943 LUTs inside, 4,760 logic cells
outside), because the logic is not constrained (specification section
17.2).

## Shipped configuration in the top-level testbench

`make sim-upgrade` builds the top-level testbench on the upgraded RTL
(`-GUPGRADE=1`, the SDRHO path present in the model) and runs the `mixed`
and `skew` cases with the shipped decision set: weight set 0 on every
elevation (FZ_ELEV_MASK 0) and the rhoHV texture weight at zero. Both
passed (1,945 and 1,539 checks), every moment and flag packet byte equal to
the shipped model's.

## Flash image

`make upgrade-flash` on commit fcb0bb3 rebuilt the shipping image in the
same build (its bitstream byte for byte the same as the release run's, so
the UPGRADE parameter leaves the shipping netlist as it was) and laid out
the dual-boot image with the upgrade as the working image and the shipping
image as the golden one.

```
working             0x0   0x3fffff     2254819
golden         0x400000   0x7fffff     2252501
jump table     0xff0000   0xffffff          22
jump command at 0xFFFF12 to 0x400000
flash_image: build/upgrade/flash/cmdu_flash.bin.tmp, PASS
```

## Four seeds

`make upgrade-seeds` on commit 3d016e4 ran the upgraded image on all four
seeds. Three of four met every clock, so the release bar (the committed
seed and one other) holds for the upgrade too, and every region check
passed. Seed 2 missed dsp_clk at 116.5 MHz on the packetizer path of known
issue 1: the packetizer's reset (the DSP reset ORed with the synchronized
transmit reset) through the flag queue's full flag and the drop decision
to the buffer write enable, 6.85 ns of its 8.58 ns in routing between
(42,6) and (79,37).

| clock | target | seed 4 (committed) | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| ctl_clk | 50 | 127.5 | 132.5 | 133.5 | 134.7 |
| dsp_clk | 120 | 121.1 | 121.2 | **116.5** | 124.5 |
| eth_tx_clk | 125 | 159.8 | 144.2 | 165.9 | 166.0 |
| eth_rx_clk | 125 | 172.0 | 161.4 | 172.8 | 165.9 |
| link_l_clk | 100 | 146.3 | 148.1 | 142.3 | 142.9 |
| link_r_clk | 100 | 128.6 | 135.4 | 143.4 | 145.2 |

## Not run

The upgrade's full-length scenes and its gate-level and four-state runs
were not run. Loading through the fallback-protected
boot path is not simulated, as for the shipping image.
