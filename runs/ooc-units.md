# Out-of-context timing of each unit

Each unit was synthesized alone with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static` at a third above its clock (160 MHz for the DSP units, 133 MHz for
the link clock, 166.7 MHz for the Ethernet clocks). The figures were taken on
the unit's files as first committed (commit named per row). The make target
is `make ooc UNIT=<module> FREQ=<MHz>`, or each unit folder's `ooc` target.

| unit | commit | LUT | EBR | MULT | Fmax, seeds 1/2/3 (MHz) | target |
|---|---|---|---|---|---|---|
| pulse_compressor | c12a120 | 1,455 | 2 | 8 | 171.0 / 170.7 / 171.8 | 160 |
| beam_front (parser, 2 compressors) | c12a120 | 3,193 | 4 | 16 | 164.9 / 168.2 / 168.6 | 160 |
| dwell_accumulator | 2366e75 | 3,802 | 52 | 8 | 170.2 (seed 1) | 160 |
| scan_sequencer | 2366e75 | 4,520 | 0 | 0 | 164.1 (seed 1) | 160 |
| moment_converter | 1b1b6ac | 6,612 | 5 | 10 | 179.2 / 175.0 / 170.7 | 160 |
| window_engine, shipped | 60ce6f3 | 4,357 | 43 | 8 | 175.0 / 168.2 / 176.2 | 160 |
| window_engine, upgrade | 60ce6f3 | 4,659 | 44 | 8 | 168.6 / 170.7 / 172.6 | 160 |
| fuzzy_decision, shipped | 60ce6f3 | 708 | 2 | 3 | 170.5 (seed 1) | 160 |
| fuzzy_decision, upgrade | 60ce6f3 | 749 | 2 | 3 | 175.4 (seed 1) | 160 |
| link_side, link clock | f53d53f | 1,672 | 2 | 0 | 172.8 / 188.2 / 188.2 | 133.3 |
| link_side, DSP side | f53d53f | | | | 172.7 / 168.1 / 172.2 | 160 |
| eth_top, eth_tx_clk, first version (HeAP placer) | 2ad7719 | 5,571 | 18 | 0 | 149.8 / 160.4 / 142.4 | 166.7 |
| eth_top, eth_rx_clk, first version (HeAP placer) | 2ad7719 | | | | 161.6 / 149.4 / 149.3 | 166.7 |
| eth_top, eth_tx_clk, pipelined | ec8ddc8 | 6,178 | 18 | 0 | 187.5 / 185.2 / 186.4 | 166.7 |
| eth_top, eth_rx_clk, pipelined | ec8ddc8 | | | | 179.7 / 178.8 / 170.7 | 166.7 |
| eth_top, dsp_clk, pipelined | ec8ddc8 | | | | 174.8 / 173.9 / 161.9 | 160 |

Every DSP unit meets 160 MHz on every seed run. The first Ethernet version
was run with nextpnr's default placer and missed the out-of-context target
on both Ethernet clocks. Its paths ran through the dual-clock FIFO's read
side, the header multiplexer and the block RAM read, which Yosys maps
without the output register (4.26 ns clock to out). The pipelined version,
run with `--placer static` like the whole-device flow, meets every target on
three seeds (runs/eth-timing.rst); its dsp_clk margin on seed 3 is 1.2%.

The `--out-of-context` flow cannot place IDDRX2F or the RGMII DDR cells, so
the link and Ethernet runs replaced them with fabric stand-ins; the link
side was also placed on its real pins (H3, K2, L2) with the real primitives
and reached 189.8 MHz on the link clock. The window engine needs its slot
EBRs pinned to EBR rows 70 and 82 (`tb/unit/window/ooc_floorplan.py`) for
the static placer to converge out of context.

## Window engine and fuzzy decision with an elevation mask per bank

The fuzzy decision now holds an elevation mask for each bank (specification
section 7.1). The first version, 586f388, put both masks in a distributed
RAM of two words and addressed its read port through the register decode.
It removed the 32 flip-flops of the single mask, but the decode, the RAM
read and the 32-to-1 lookup made one path of 6.17 ns, and the upgraded unit
reached only 162.1 MHz. In 27d08ee every register read addresses the RAM by
address bit 2, and the whole mask is read back through its own register
instead of the read-back multiplexer. Both builds of both units were then
placed again with `make -C tb/unit/window ooc` (seed 1, 160 MHz, static
placer). The window engine has not changed, and its figures equal those of
the earlier row.

```
unit             UPGRADE  Fmax MHz  target    LUT   RAMW     FF    EBR   MULT
fuzzy_decision         0    171.76   160.0    673     16    970      2      3
fuzzy_decision         1    170.04   160.0    785     26   1025      2      3
window_engine          0    174.95   160.0   4357     93   4240     43      8
window_engine          1    168.61   160.0   4659    101   4630     44      8

growth, 0 to 1               LUT    RAMW      FF     EBR    MULT
window_engine               6.9%    8.6%    9.2%    2.3%    0.0%
fuzzy_decision             16.6%   62.5%    5.7%    0.0%    0.0%
both units                  8.2%   16.5%    8.5%    2.2%    0.0%
ooc_report: FAIL fuzzy_decision LUT grows 16.6%
```

The fuzzy decision before and after, with the commit of each run, is given
in the following table.

| fuzzy_decision | commit | LUT | RAMW | FF | Fmax (MHz) |
|---|---|---|---|---|---|
| shipped, single mask | b0b3e6a | 708 | 16 | 970 | 170.5 |
| upgrade, single mask | b0b3e6a | 749 | 18 | 1,046 | 175.4 |
| shipped, decode on the port | 586f388 | 680 | 16 | 970 | 171.8 |
| upgrade, decode on the port | 586f388 | 792 | 26 | 1,017 | 162.1 |
| shipped | 27d08ee | 673 | 16 | 970 | 171.8 |
| upgrade | 27d08ee | 785 | 26 | 1,025 | 170.0 |

The fuzzy decision's LUTs grow by 16.6% from its shipped build, against the
tenth allowed, and the check fails. The masks themselves take 32 LUTs of RAM
and 8 RAMW, 4.8% of the shipped unit, on top of the 5.8% that SDRHO and the
second weight set had already added at b0b3e6a. The shipped build lost 35 LUTs
against b0b3e6a with the same function, as Yosys maps the changed netlist
differently; against its release figure of 708 the upgrade is 10.9% larger.
Counting each RAMW as the two LUTs of its slice, the unit grows by 18.7%
and the two units together by 8.6%. Flip-flops grow by 5.7% (7.8% before),
and no block RAM or multiplier is added. The check now covers flip-flops as
well, which both units pass. Seeds 2 and 3 were not run.

## Scan sequencer retiming

The sequencer was placed out of context with `make -j3 ooc` in
`tb/unit/seq` (Yosys `synth_ecp5`, nextpnr-ecp5 0.11.1 `--out-of-context
--placer static --threads 1 --freq 160`), seeds 1 to 3 side by side and then
seeds 4 to 6 the same way. On b0b3e6a every seed missed 160 MHz, and all
three critical paths were the same one: the allocation pointer selects the
newest table entry, its radial number is incremented, and the result goes
through the queue word multiplexer into the read-out queue RAM.

```
Info:   clk-to-q  0.40  0.40 Source t_next_TRELLIS_FF_Q_1.Q
Info:    routing  1.49  1.89 Net alloc_entry[0] (50,62) -> (64,67)
Info:      setup  0.00  6.58 Source queue_ram.0.16$DPRAM_COMB0.WD
Info: 1.97 ns logic, 4.62 ns routing
ERROR: Max frequency for clock 'clk': 151.88 MHz (FAIL at 160.00 MHz)
```

The fix moves work out of the engine's compare, decide and apply cycles
into cycles where the operands already hold still, without changing any
cycle of the engine. The newest entry's fields are copied behind the table
(the key in two steps, so the increment has a cycle of its own). The pulse
index tests and the remaining pulse count are formed per beam when the
verdict is latched, and the pulse indices are stored plus one. The time
since the last good frame is formed a cycle early from a second time base
one count ahead. The table hits are registered together with the beam's
own mask bits, the last good key of the subject beam is copied in the pick
cycle, the allocation is registered with the decision and kept one-hot,
the subject beam is kept one-hot for the per-beam decodes, and the lane
and queue levels are applied to the decision a cycle after it is taken.
Each copy has a simulation assertion against its source, and each
assertion was seen to fire on a planted stale copy.

The results are given in the following table. LUTs are nextpnr's
TRELLIS_COMB count, with Yosys's LUT4 equivalents (LUT4 plus two per CCU2C
and per DPR16X4) in parentheses.

| state | commit | LUT | FF | Fmax, seeds 1/2/3 (MHz) | Fmax, seeds 4/5/6 (MHz) |
|---|---|---|---|---|---|
| before | b0b3e6a | 4,981 (4,527) | 2,630 | 151.9 / 153.9 / 153.3 | not run |
| own elevation rule only | 4a89529 | 4,968 (4,514) | 2,634 | 151.0 / 154.5 / 148.2 | not run |
| retimed | 6073842 | 5,129 (4,603) | 2,908 | 171.2 / 175.3 / 173.3 | 173.6 / 174.8 / 166.3 |

After the change the worst path of seed 1 is the read-out request into the
descriptor load, and that of seed 6, the lowest, the next-action select.

```
Info:   clk-to-q  0.40  0.40 Source ro_req_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.84 Source ro_desc_TRELLIS_FF_Q_19.CE
Info: 1.42 ns logic, 4.42 ns routing
Info: Max frequency for clock 'clk': 171.20 MHz (PASS at 160.00 MHz)
```

Routing is 60 to 75% of every worst path, and the static placer moves the
figure of one netlist by up to 10 MHz between seeds. The intermediate
states show it: with only the newest-entry copy the seeds gave 159.6,
159.9 and 162.1 MHz, and states between that one and the final one gave
worst seeds from 144.4 to 166.3 MHz, limited in turn by the pulse-index
arithmetic, the 32-bit key compares (mapped as a chain of six LUTs), the
ring-order search of the table and the decision logic. Only the final
state was kept.

Behaviour was compared as follows: the unit testbench logs (pulse modes,
read-out requests with their descriptors, register reads) of all 30 cases
are equal cycle for cycle between 4a89529 and 6073842, the model is
untouched, and the 19 short top-level cases pass on both. The whole-device
place and route was not rerun, so the sequencer's effect on the device's
dsp_clk figures is not measured.

## Fuzzy decision with a two-cycle elevation mask lookup

In the whole-device runs of the upgrade, the worst dsp_clk path of most
seeds was the weight-set lookup of the fuzzy decision: the register bus
strobe and address, the read address of the mask RAM, the mask word, the
32-to-1 select by the elevation index and the set flops, about 8.3 ns with
5.9 ns of routing. Out of context the same path limited the upgrade on all
three seeds, and seed 3 missed 160 MHz:

```
Info:   clk-to-q  0.40  0.40 Source cfg_we_LUT4_B_Z_TRELLIS_FF_CE.Q
Info:      setup  0.00  6.27 Source w_set_TRELLIS_FF_Q.M
Info: 1.69 ns logic, 4.58 ns routing
```

In a8f24a6 the port word is registered in the cycle of the first word, and
the set is taken from the register in the next cycle (specification section
7.1). The weight RAM is read one cycle later, beside the table read, which
drops one of the two weight delay stages in both builds. FZ_STATUS shows a
new set from the cycle after the first word through a bypass, as before.
Three other forms were placed on seed 1 and not committed. Registering
eight or four bits after a partial select by the low index bits gave 884
and 860 LUTs in the upgrade, and one register serving both the lookup and
mask reads gave 813 LUTs, as its read data then need a gate after the
register. A separate 32-bit register beside the existing read register was
kept. After the change the worst path of every seed is the multiplier
of the weighted sum:

```
Info:   clk-to-q  0.40  0.40 Source factor_lo_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  5.73 Source product_lo_TRELLIS_FF_Q_1.M
Info: 3.46 ns logic, 2.27 ns routing
```

Both builds of the fuzzy decision were placed with `make -C
tb/unit/window` on the unit's out-of-context targets (seed 1) and the same
commands with `--seed 2` and `--seed 3`, 160 MHz, static placer. The
results are given in the following table.

| fuzzy_decision | commit | LUT | RAMW | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|
| shipped, before | 27d08ee | 673 | 16 | 970 | 171.8 / 175.1 / 176.5 |
| upgrade, before | 27d08ee | 785 | 26 | 1,025 | 170.0 / 163.0 / 159.5 |
| shipped, after | a8f24a6 | 670 | 16 | 954 | 175.0 / 179.7 / 180.9 |
| upgrade, after | a8f24a6 | 784 | 26 | 1,042 | 174.6 / 172.9 / 177.6 |

The upgrade gains the 32 flops of the port register and loses the weight
stage, so its flip-flops grow by 9.2% over the shipped build (5.7%
before), against the tenth allowed. Its LUTs are almost unchanged, but the
shipped build lost 3 LUTs, so the LUT growth is 17.0% (16.6% before) and
still misses the tenth. Counting each RAMW as two LUTs it is 19.1%. With
the window engine's figures of 27d08ee, whose files did not change, the
two units together grow by 8.3% in LUTs and 9.2% in flip-flops. The window
engine was not placed again, so `ooc_report.py` was not run on this
commit. The window unit testbench passes in all three builds, and the
whole-device place and route was not rerun.

## Compressor products in the multipliers' own registers

In the release 1.1 run, upgrade seed 3 missed dsp_clk at 115.6 MHz on a
compressor product path: the operand register `ri_x` of the front-3 V
compressor at (106,67), its multiplier at (118,34) and the product register
`p_ri` at (111,60), 3.46 ns of logic and 5.19 ns of routing. Yosys
`synth_ecp5` maps every multiply to a MULT18X18D with all its registers
off, so the operand and product registers were fabric flip-flops, and the
placer could leave them far from the multiplier site that the floorplan
fixes. Out of context the same path limited every seed of both units, with
the 3.07 ns of the unregistered multiplier in the middle:

```
Info:   clk-to-q  0.40  0.40 Source u_comp_v.product[1].ii_c_TRELLIS_FF_Q.Q
Info:      logic  3.07  4.53 Source u_comp_v.product[1].ii_x_MULT18X18D_B9.P0
Info:      setup  0.00  5.83 Source u_comp_v.product[1].p_ii_TRELLIS_FF_Q.M
Info: 3.46 ns logic, 2.37 ns routing
```

In 4cf0d0c the compressor instantiates each of its eight MULT18X18D with
the A, B and output registers on CLK0 (CE0 high, RST0 low, no pipeline
register), which keeps the two cycles from operand to product, so every
port of the unit behaves as before. nextpnr-ecp5 0.11.1 then times the
block with the Trellis figures for registered inputs and outputs (setup
0.04 ns at A and B, 0.58 ns clock to P), and every path to or from a
multiplier starts or ends at the block. This was checked on a small design
placed with each register choice: the path from a fabric register ends at
`m.A17` with 0.04 ns setup, one from P starts with 0.58 ns clock to out,
and with the registers off the same path runs through the block's 3.07 ns.
With the multipliers out of the way the worst path became the input
buffer read through Yosys's read-during-write bypass. The stall keeps the
writes at most 505 samples ahead of the oldest held sample, so a used read
never meets a write, and 5f6d40d infers the buffer without the bypass. A
simulation check reports any read and write of one buffer word in a cycle
while the read is used, and it fired with the buffer limit raised to 530.
In 9d44f5c the frame parser counts received and zero pairs in one step.

Each state was placed with `make ooc UNIT=<unit> FREQ=160 SEED=<s>` on
seeds 1 to 3 side by side (static placer, three cores), each from a clean
export of its commit. The results are given in the following table. LUTs
are nextpnr's TRELLIS_COMB count, and every run has 8 multipliers and 2
block RAMs per compressor.

| unit | state | commit | LUT | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|
| pulse_compressor | before | c8a501b | 1,450 | 1,791 | 170.2 / 174.0 / 168.5 |
| pulse_compressor | registered multipliers | 9d44f5c | 1,466 | 1,247 | 184.6 / 181.7 / 179.1 |
| pulse_compressor | buffer without bypass | 5f6d40d | 1,413 | 1,172 | 184.0 / 179.2 / 181.6 |
| beam_front | before | c8a501b | 3,146 | 3,830 | 167.5 / 168.8 / 171.4 |
| beam_front | registered multipliers | 9d44f5c | 3,149 | 2,742 | 172.7 / 168.4 / 165.8 |
| beam_front | buffer without bypass | 5f6d40d | 3,012 | 2,593 | 177.3 / 174.5 / 181.0 |

With the registered multipliers alone the beam front gained nothing: its
worst path became the buffer read and bypass into the sample register,
which now drives the multiplier inputs directly and was pulled away from
the block RAM (1.47 ns of routing on seed 3). In the final state the worst
path of every run is the coefficient block RAM read into the operand
register, which keeps its bypass because the host may write the active
bank during a pass:

```
Info:   clk-to-q  4.26  4.26 Source u_comp_v.coef_mem.0.0.DOB2
Info:      setup  0.00  5.53 Source u_comp_v.coef_a_TRELLIS_FF_Q_21.DI
Info: 4.44 ns logic, 1.08 ns routing
Info: Max frequency for clock 'clk': 180.96 MHz (PASS at 160.00 MHz)
```

The front unit testbench passes in every state (146 checks, 33,792 gates
equal to the model). A lockstep run of the new beam front against the one
of c8a501b, on 1.2 million cycles with truncated frames, zero fill, link
and DSP resets and register traffic, gave equal ports on every cycle, and
it found mismatches in a copy with the output registers off and in one
with a changed parser step. Its testbench reads the earlier RTL from that
commit and was not kept in the tree. The unit testbench also fails with the output
registers off (35 of 146 checks). The whole-device place and route was not
rerun, so the effect on the dsp_clk figures of both images is not measured.

## CORDIC shift amount and sequencer overflow enable

In the release 1.1 whole-device runs, the worst dsp_clk path of every
shipping seed ran from the shift-amount register `shift3` of the
converter's first CORDIC to the x and y registers of the next stage, with
6.4 to 6.8 ns of routing. Each of its five bits selects every bit of both
shifters, and in the unit's netlist a bit had 140 to 233 loads, so the one
register was placed between the x and y shifters and near neither. On
upgrade seed 1 the worst path ended at the clock enable of the sequencer's
table overflow counter. That enable was formed from the allocation
strobe, the live and mask bits of the table entries and the counter's own
saturation test, and the placement put the table logic and the counter far
apart:

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.full_mask_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info:    routing  2.51  4.32 Net u_sequencer.full_mask_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D[3] (27,53) -> (39,17)
Info:    routing  1.76  6.74 Net u_sequencer.full_mask_LUT4_C_Z[3] (39,17) -> (27,36)
Info:    routing  1.48  8.40 Net u_sequencer.full_mask_LUT4_C_Z_LUT4_D_Z (27,36) -> (27,54)
Info: 1.31 ns logic, 7.09 ns routing
```

In 4dc4c8c each shifter of `mc_cordic.v` has its own copy of the shift
amount (`shift3_x`, `shift3_y`). Yosys merged the two copies when the keep
attribute was placed on the register declarations, so the attribute is on
each copy's process instead. In the unit's netlist both copies are present
in both CORDICs, and a bit of the first CORDIC now drives 56 to 127 loads.
In bb5f2b6 the sequencer registers, every cycle, whether the entry at the
allocation pointer is live and not yet full (`alloc_unfilled`). The counter
enable is then the allocation strobe, that register and the saturation
test. The table does not change from the decide cycle to the apply cycle,
in which the strobe is high, so the register always equals its source when
it is used. A simulation assertion compares the two, and it fired on a
planted copy that ignored the live bit. The same commit gathers the
decision strobes into one register vector whose zero value serves both
reset and the cycles outside the decide phase.

The whole design was synthesized on 53a8c79 with `make synth`. In its
netlist both copies are present in both CORDICs, and their logic is
disjoint: `shift3_x` reaches only the x4 and shift4 registers through 151
LUT cells, and `shift3_y` only the y4 registers through another 151. In the
netlist of an earlier build of main, `shift3` reached all three through 295
cells, some of them shared by the two shifters. The release path of
shipping seed 1 shows that sharing, with one hop of 3.35 ns to a y4
register 71 columns away:

```
Info:   clk-to-q  0.40  0.40 Source u_converter.cordic_r.shift3_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.74 Source u_converter.cordic_r.x_shifted_LUT4_Z_3_C_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  2.62 Source u_converter.cordic_r.y_shifted_LUT4_Z_6_C_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_2.F
Info:    routing  3.35  7.84 Net u_converter.cordic_r.y_shifted_LUT4_Z_6_C[1] (41,93) -> (112,91)
Info:      setup  0.00  8.05 Source u_converter.cordic_r.y4_TRELLIS_FF_Q_6.DI
Info: 1.29 ns logic, 6.75 ns routing
```

Both units were placed with `make ooc UNIT=<module> FREQ=160 SEED=<n>`
(Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static --threads 2`), seeds 1
to 3 side by side, before on c8a501b and after on the commits named. The
results are given in the following table. LUTs are nextpnr's
TRELLIS_COMB count, with Yosys's LUT4 count in parentheses.

| unit | state | commit | LUT | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|
| moment_converter | before | c8a501b | 6,612 (3,176) | 8,399 | 179.2 / 175.0 / 170.6 |
| moment_converter | shift copies | 4dc4c8c | 6,551 (3,113) | 8,406 | 178.0 / 177.3 / 177.5 |
| scan_sequencer | before | c8a501b | 5,174 (3,666) | 2,908 | 166.4 / 171.6 / 163.1 |
| scan_sequencer | overflow register | bb5f2b6 | 5,235 (3,727) | 2,909 | 165.1 / 163.3 / 165.6 |

Both units meet 160 MHz on every seed, before and after. Out of context
neither changed path is the worst one, so these runs show only that the
changes cost no margin. The converter is limited on every seed, before
and after, by a multiplier path (3.46 ns of logic), and the sequencer
after the change by the next-beam select:

```
Info:   clk-to-q  0.40  0.40 Source noise_operand2_TRELLIS_FF_Q_57.Q
Info:      setup  0.00  5.64 Source nv_high3_TRELLIS_FF_Q_22.M
Info: 3.46 ns logic, 2.18 ns routing
Info: Max frequency for clock 'dsp_clk': 177.27 MHz (PASS at 160.00 MHz)

Info:      setup  0.00  6.12 Source sel_beam_TRELLIS_FF_Q.M
Info: 2.43 ns logic, 3.69 ns routing
```

The sequencer's worst seed is 163.3 MHz against 163.1 MHz before, within
the spread of the static placer. Its 61 extra LUTs come from ABC mapping
the changed netlist differently: with only the strobe vector changed, a
logically equal form, the unit alone already maps to 41 more LUT4s. The
sequencer figures differ from those of the retiming section because that
section used the unit folder's target with `--threads 1`.

The unit testbenches pass: sequencer 2,774 checks, converter 9,530 and
17,722. The sequencer logs of all 30 cases (pulse modes, read-out
requests with their descriptors, register reads, each with its cycle) are
equal between c8a501b and bb5f2b6. `make sim-top-short` passed all 23
cases on 53a8c79, and the planted fault of row 2 of the fault table
(`python3 scripts/faults.py run 2`) is still caught. No unit case ever allocates over a live
entry, because a full table is itself an assertion error, so the overflow
count is checked only at zero. The whole-device place and route was not
rerun, so the effect on the device's dsp_clk figures is not measured.
In the whole design the y4 register can still be placed far from the
shifter, which the copies alone do not prevent.

## Flash port on the oscillator clock

The flash port moved from `ctl_clk` to `boot_clk` (the 25 MHz oscillator)
with its register handshake, so the unit was run as `boot_domain` (power-on
reset, `flash_bridge`, `flash_port`, `boot_trial`, `spi_byte`) with
`make ooc UNIT=boot_domain FREQ=67`, a third above `ctl_clk` and so well
above a third over `boot_clk`. Commit 89e8756, seed 4, one seed only. The
results are given in the following table.

| clock | target (MHz) | achieved (MHz) | slack (ns) |
|---|---|---|---|
| boot_clk | 67.0 | 105.9 | 5.49 |
| ctl_clk | 67.0 | 271.2 | 11.24 |

Synthesis gave 1,369 LUT4 and 522 flip-flops, no block RAM (the page buffer
is distributed RAM, 64 DPR16X4). The worst paths between the two clocks were
6.13 ns from `ctl_clk` to `boot_clk` (held address into the port) and
1.56 ns back, both under the 20 ns bound of the crossing list. The worst
`boot_clk` path starts at the page buffer index of the first-page signature
search. The pins were not placed, so the flash pin paths are not covered.

## Packetizer decision path

Whole-device place and route of the shipping image showed the packetizer as
the worst `dsp_clk` path on seeds 4 and 3: from `a_sel` through the builder
tables read by it (`hdr_pair[a_sel]`), the reservation and offset
decisions, to the write of `hdr_pair` (seed 4, 8.29 ns, 1.65 ns logic,
6.63 ns routing) or of `b_half0` (seed 3, 8.15 ns). Placement spreads the
packetizer over rows 27 to 60, so the path had to lose logic depth.

Stage 1 now looks up every value that stage 2 needs (open, header pair,
header done, offset, next gate) into registers, one lookup per source
(flag queue head, moment queue head, header choice), so stage 2 reads no
table through `a_sel`. When stage 2 keeps the builder of the previous
operation, it takes the values that the previous operation wrote from
bypass registers instead, and a clear of every builder is applied to the
looked-up open flag. The header-pending flags became registers kept beside
the tables, so the header choice and its lookup start from registers. An
idle cycle leaves the bypass registers alone, because its builder number
comes from a moment word that may never have been loaded. While the
packetizer is in reset the moment lookup is steered to builder 0, which is
where the reset holds `a_sel`. The behaviour at the ports is unchanged in
every cycle.

The unit was run with `make ooc UNIT=packetizer FREQ=160` (static placer,
three seeds side by side) on 6bad781 (before) and a1d3602 (after). The
results are given in the following table. Logic cells are those of the
critical path in the nextpnr report (LUT4, PFUMX and L6MUX21).

| build | LUT4 | FF | DPR16X4 | Fmax seeds 1 / 2 / 3 (MHz) | critical path cells, seeds 1 / 2 / 3 |
|---|---|---|---|---|---|
| before, 6bad781 | 1,140 | 500 | 101 | 175.5 / 163.5 / 165.9 | 7 / 5 / 5, from `hdr_pair` or `a_sel` |
| after, a1d3602 | 1,415 | 707 | 96 | 175.7 / 186.4 / 176.6 | 4 / 4 / 4, from `spare` or `b_pop1` |

```
before seed 2: Max frequency for clock 'clk': 163.45 MHz (PASS at 160.00 MHz)
before seed 2: 1.42 ns logic, 4.70 ns routing  a_sel -> hdr_pair[2]
after seed 2:  Max frequency for clock 'clk': 186.36 MHz (PASS at 160.00 MHz)
after seed 2:  1.42 ns logic, 3.94 ns routing  spare -> offset[4] CE
```

A depth count on the synthesized unit alone (Yosys `synth_ecp5`, counting
LUT4, PFUMX and L6MUX21 cells between flip-flops) gives at most 4 cells from
`a_sel` to any register (9 before) and at most 7 in the whole unit (10
before). The deepest path left runs from the spare block count through the
reservation test to the table write enables. The lookups and bypass cost
275 LUT4 and 207 flip-flops, and the offset table moved from distributed RAM
into flip-flops because stage 1 reads it at three places.

The Ethernet unit testbench passes (849 checks). The old and new
packetizers were also run in lockstep under Icarus with long random traffic
(out-of-order gates, queue overflows, refused pushes, returned blocks,
restarts and resets of one to four cycles), every output compared in every
cycle, 2,000,000 cycles on each of three seeds with no mismatch. That
testbench stays outside the tree because it needs the old packetizer as its
reference. It failed on two planted changes: the bypass removed (263,051
mismatches in 300,000 cycles) and the reset steering of the moment lookup
removed (7 mismatches, all after resets). The same comparison inside the
Ethernet unit testbench, four-state, found no difference, unknown values
included. `make sim-top-short` ran 32 cases: the 27 cases of the data
path, resets and first-cycle accesses passed, and the five flash and
upload cases failed because the flash model still answers the refused
JEDEC ID 0xEF4018, which the packetizer does not touch. The whole-device
place and route was not rerun, so the effect on the shipping seeds is not
yet measured.

## Sequencer interval timer zero flag

In the whole-device place and route of the upgrade image on seed 1, with
the sequencer as in bb5f2b6, the worst dsp_clk path ran from bit 15 of
beam 3's interval timer (`pred_timer[87]`) through seven LUTs into the
LSR of bit 16 of the same timer, and dsp_clk missed 120 MHz:

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.pred_timer_TRELLIS_FF_Q_74.Q
Info:    routing  0.86  1.25 Net u_sequencer.pred_timer[87] (64,67) -> (63,66)
Info:    routing  1.78  5.15 Net u_accumulator.lane[2].u_lane.ro_gen_LUT4_B_C_..._LUT4_Z_A[3] (62,66) -> (63,41)
Info:    routing  1.04  8.42 Net u_accumulator.lane[2].u_lane.ro_gen_LUT4_B_C_..._LUT4_C_Z (63,53) -> (62,67)
Info:      setup  0.29  8.71 Source u_sequencer.pred_timer_TRELLIS_FF_Q_88.LSR
Info: 1.94 ns logic, 6.77 ns routing
ERROR: Max frequency for clock                 '$glbnet$dsp_clk': 114.84 MHz (FAIL at 120.00 MHz)
```

The timer was not in the reset branch of its process, so Yosys made the
reset a hold term of its enable and the reload to zero a synchronous reset
that acts only when the enable is high (`$_SDFFCE_`). The ECP5 flip-flop's
LSR overrides its CE, so the reset was legalized as reload AND enable, and
the enable contains the timer's own 24-bit zero test. In the unit's
netlist before the change, the LSR of every timer bit had five LUT levels
and the timer's own bits in its cone.

In d4acd7a each beam keeps a registered flag `pred_zero` equal to
`pred_timer == 0`. It is set on a reload, takes `interval == 0` or
`skew_allow == 0` with those loads and `pred_timer == 1` on a decrement,
and the count-down tests the flag instead of the timer. The 24-bit
compares now reach only the four flag registers. The timers and flags are
reset with the rest of the block, which also puts the reset on the timers'
LSR, so the reload to zero is a data input. After the change the timers
map to `$_DFFE_PP0P_` with the reset alone on R, and no timer bit is in
the cone of any timer's enable. A simulation assertion compares each flag
with its timer in every cycle after the first reset. With a planted flag
update that takes `pred_timer == 2` on a decrement it fired in all 30
unit cases (2,744 checks passed, 30 failed).

The unit was placed with `make ooc UNIT=scan_sequencer FREQ=160 SEED=<n>`
(Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static --threads 2`), seeds 1
to 3 side by side, before on 6bad781 and after on d4acd7a. The results are
given in the following table. LUTs are nextpnr's TRELLIS_COMB count, with
Yosys's LUT4 count in parentheses.

| state | commit | LUT | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|
| before | 6bad781 | 5,235 (3,727) | 2,909 | 165.1 / 163.3 / 165.6 |
| zero flag | d4acd7a | 5,192 (3,684) | 2,913 | 164.9 / 168.3 / 168.7 |

Out of context the timer path is not the worst one before or after. The
worst paths before end at the next-beam select, and after at the table
hit registers and the idle-lane decision:

```
Info:      setup  0.00  6.12 Source sel_beam_TRELLIS_FF_Q.M
Info: 2.43 ns logic, 3.69 ns routing
Info: Max frequency for clock 'clk': 163.29 MHz (PASS at 160.00 MHz)

Info:   clk-to-q  0.40  0.40 Source subject_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  6.07 Source hit_table_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.59 ns routing
Info: Max frequency for clock 'clk': 164.88 MHz (PASS at 160.00 MHz)
```

The unit testbench passes with 2,774 checks, and the logs of all 30 cases
(pulse modes, read-out requests with their descriptors, register reads,
each with its cycle) are equal byte for byte between 6bad781 and d4acd7a.
The planted fault of row 2 of the fault table is still caught. On d4acd7a
`make sim-top-short` passed 27 cases and failed 5 (flash, upgrade_load,
power_cut_upload, unsigned_upload, flash_protect). Each of the five fails
on the flash identity, because the testbench's flash model still returns
0xEF4018 while its checks expect 0xEF7018, so these five are not affected
by the sequencer.
The other counters of the sequencer (the table ages, the idle count and
the silent-link timer) were left as they are, because none of them
appears in the whole-device critical paths of shipping seeds 3 and 4 and
upgrade seed 1. The whole-device place and route
was not rerun, so the gain on upgrade seed 1 is not measured. In the
whole design the net names of the timer and of the other registers of
its process are replaced by LUT net names, which makes their paths harder
to find in the reports.

## Beam front and link read side with boundary registers

In release 1.2 four of the eight worst dsp_clk paths started at the link
FIFO's reset mark (`mark_now`) or at a front's `link_reset_seen`, and one
ran from front 2's compressor write count into its bank select. The mark
left the FIFO through an OR with the side flush and went straight into the
parser's reset logic and the sequencer's decision registers, and the
parser's read strobe went back into the FIFO's pop logic in the same cycle.
Every dsp_clk signal between the link side, the parser, the compressors and
the units behind the front now leaves a register and enters one.

The link side reads its FIFO with a credit-paced reader (`link_reader.v`)
and sends words, reset marks and the flush to the parser from registers
(specification, section 2.4). The parser keeps 8 stream entries and replays
the FIFO port from them three cycles later, so its queue and frame logic
are those of release 1.2. Each compressor registers its input pair, forms
ready from the next fill level, and loads the bank and shift with a gate-0
flag register in place of the write count compare. The beam front
registers header and verdict once more, so that every output is 4 cycles
later than before, and it reads the compressor registers from copies, so
the read data leave one register with the latency of before. The
sequencer's link reset mark now comes from the front, in step with its
headers and verdicts, and no longer from the link side.

The first form of the compressor's ready compared the fill after a
subtract from the selected base, and that path limited all three seeds
(163.6 MHz on seed 3). Both bases are now compared at once:

```
before: Source u_comp_h.busy_TRELLIS_FF_Q.Q -> u_comp_h.in_ready_TRELLIS_FF_Q.DI
        2.53 ns logic, 3.59 ns routing, 163.59 MHz on seed 3
after:  Source u_comp_v.coef_mem.0.0.DOB13 -> u_comp_v.coef_a_TRELLIS_FF_Q_32.DI
        4.44 ns logic, 1.25 ns routing, 175.75 MHz on seed 1
```

The beam front was placed with `make ooc UNIT=beam_front FREQ=160
PARAMS="BEAM=2" SEED=<s>` (Yosys `synth_ecp5`, nextpnr-ecp5 `--placer
static --threads 2`), before on 20af82f and after on 6ee4f73, and the link
side with `tb/unit/link/pnr_link.sh` on 6ee4f73. The results are given in
the following table. LUTs are nextpnr's TRELLIS_COMB count, with Yosys's
LUT4 count in parentheses.

| unit | state | commit | LUT | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|
| beam_front | before | 20af82f | 3,078 (1,898) | 2,593 | 167.4 / 174.1 / 181.7 |
| beam_front | boundary registers | 6ee4f73 | 3,303 (1,947) | 2,913 | 175.8 / 169.5 / 179.0 |
| link_side, DSP side | boundary registers | 6ee4f73 | 2,523 | 1,778 | 187.6 / 181.1 / 166.8 |
| link_side, link clock | boundary registers | 6ee4f73 | | | 162.9 / 182.3 / 178.9 |

The worst path of the beam front is again the coefficient block RAM read
into the operand register on every seed. That of the link side's DSP side
on seed 3 is the FIFO's block RAM read into its output register (4.26 ns
clock to out, 1.73 ns of routing), which did not change. On its real pins
the link side reached 164.9 MHz on the link clock and 186.4 MHz on
dsp_clk. The front gains 320 flip-flops: 129 for the header stage, 108 for
the register copies, 68 for the compressor input registers and 42 for the
parser's stream registers, less the 64 of the two compressors' own read
registers, which one read register of 32 replaces. The stream buffer takes
10 RAMW.

The front unit testbench passes with its 146 checks and unchanged
expected values, and the input buffer high-water marks (277 and 507
samples) equal those of 20af82f. The link unit testbench passes with 331
checks, reading the new stream with a credit-paced model. The lockstep
testbench (`make -C tb/unit/front lockstep`) runs the beam front of
20af82f behind its own link FIFO beside the new front, link reader and
FIFO, both filled by one writer, and compares every output each cycle
with the new unit 4 cycles later. Register writes reach the new unit 4
cycles after the old one and reads 5 cycles after, because its reads see
the copies. Three seeds of 1,000,000 cycles each were run on the RTL of
6ee4f73 with no mismatch, as given in the following table (figures of the
old unit). The testbench was that of b84e935 less its planted-input
option, which is idle in these runs. Seeds 4 and 5 were run on 8486b77
with `+event_mask=7`, which makes every other event a reset or a flush.
Whether a reset mark ever waited for a credit was not measured.

| seed | headers | verdicts (bad) | gates | reset marks | DSP resets | writer resets | flushes | register writes / reads | stall cycles |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 44 | 39 (21) | 38,193 | 10 | 6 | 3 | 8 | 146 / 71 | 498,122 |
| 2 | 43 | 40 (20) | 38,712 | 7 | 3 | 4 | 4 | 151 / 71 | 558,529 |
| 3 | 41 | 37 (25) | 37,508 | 17 | 4 | 5 | 12 | 149 / 62 | 375,544 |
| 4, `event_mask=7` | 59 | 53 (50) | 34,881 | 77 | 29 | 60 | 59 | 85 / 0 | 119,579 |
| 5, `event_mask=7` | 60 | 51 (50) | 34,715 | 80 | 32 | 59 | 58 | 88 / 0 | 113,758 |

With one sample bit inverted on its way into the new FIFO (`make
lockstep-bad`) the run fails with 50 mismatching cycles. `make -C tb/top short` passed all 34 cases on 6ee4f73, and
`make lint` is clean. The whole design was synthesized with `make synth`
on 6ee4f73 and on 20af82f, as given in the following table.

| commit | LUT4 equivalent | flip-flops | DPR16X4 | EBR | MULT18X18D |
|---|---|---|---|---|---|
| 20af82f | 41,215 | 45,672 | 453 | 140 | 93 |
| 6ee4f73 | 41,631 | 47,100 | 493 | 140 | 93 |

The whole-device place and route was not rerun, so the effect on the
release 1.2 worst paths is not measured.

Two behaviours differ from release 1.2 outside the lockstep's cycle
comparison. The 8 buffer entries sit outside the link FIFO, so when the
parser is held the writer finds up to 8 more words of room before a frame
is cut. The lockstep keeps its writer below the almost-full level of both
FIFOs, so it does not cover that case. A register read returns the
compressor registers as they were one cycle earlier than before.

## Converter, window engine and fuzzy decision with registered inputs

Every stream input of the three units now enters a flip-flop with no logic
in front of it, so that no path between units carries logic (`ac_*` into
the converter, `cv_*` into the window engine, `tx_*` into the fuzzy
decision). Before, the converter formed its snapshot enable and beam decode
from `ac_valid`, `ac_first` and `ac_beam`, the window engine's input queue
took its write enable and pointer from `cv_valid`, and the fuzzy decision
used `tx_valid`, `tx_first` and `tx_beam` as enables and selects. The
outputs (`cv_*`, `tx_*`, `fz_*`) already left flip-flops. Each unit is one
cycle longer: the converter takes 34 cycles, the window engine 37 to 49 in
its unit test and the fuzzy decision 13. The window engine's pipeline
leaves reset a cycle after its input registers, which keeps the beat phase
in which every word reaches the queue.

The configuration read data of the converter and of the fuzzy decision are
still ORed from registers and block RAM outputs in front of the unit's
register stage in the top level (`cfg_copy[c].u_stage`), which counts as
part of the unit. Moving that OR behind a register of its own would add a
cycle to every read of those two units only.

Behaviour was compared with the units of 20af82f, taken from git and
renamed, in two lockstep testbenches under Icarus (`make -C tb/unit/moments
lockstep` and `make -C tb/unit/window lockstep`). Old and new units get the
same stream, and the new one gets the configuration bus one cycle later, so
that each register access meets the same word in both. Every output of the
new unit must then equal that of the old one a cycle earlier, read data
included. The converter runs on random words of all four beams with random
stream starts, register and range-table writes and reads at the bridge's
spacing, and two resets in mid-traffic. The window engine and the fuzzy
decision replay the window unit test's stimulus, with the fuzzy decisions
fed by the old window engine. The results are given in the following
table.

| lockstep | cycles | input words | writes / reads / resets | words equal | differ |
|---|---|---|---|---|---|
| moment_converter | 120,100 | 89,899 | 4,403 / 2,667 / 2 | 89,838, reads 2,667 | 0 |
| window_engine, shipped | 725,071 | 67,927 | 3,145 / 29 / 1 | 56,052, reads 29 | 0 |
| fuzzy_decision, shipped | | | | 56,052, reads 29 | 0 |
| window_engine, upgrade | 725,071 | 67,927 | 3,145 / 29 / 1 | 56,052, reads 29 | 0 |
| fuzzy_decision, upgrade | | | | 56,052, reads 29 | 0 |

Two converter words were lost, each in the cycle in which a reset began,
where the new output register is already cleared. The receiving units are
reset in the same cycle, so no packet changes. The converter's descriptor is
compared on first words only. A first word presented in the cycle before a
reset still loads the old converter's descriptor snapshot, which the
generated words of that beam then show until its next first word, while the
new converter's input register is cleared first. With one bit of
input word 5,000 changed at the new converter (`lockstep-bad`), 1 word
differs. With one record bit of input word 30,000 changed at the new window
engine and the centre rv of window word 1,875 flipped at the new fuzzy
decision, 26 window words and 1 flag word differ. Read data were compared
on 29 reads only in the window run, because the unit test's stimulus has
few reads.

All runs below were made with `--placer static --threads 2 --freq 160`,
the converter on 3e299af and the other two units on c12b54b, the window
engine with `tb/unit/window/ooc_floorplan.py`. Seeds 1, 2 and 3 ran two at
a time. LUT is nextpnr's TRELLIS_COMB count of seed 1.

| unit | commit | LUT | FF | EBR | MULT | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| moment_converter | 3e299af | 6,580 | 8,744 | 5 | 10 | 178.2 / 178.5 / 177.9 |
| window_engine, shipped | c12b54b | 4,355 | 4,381 | 43 | 8 | 169.4 / 173.7 / 170.8 |
| window_engine, upgrade | c12b54b | 4,663 | 4,771 | 44 | 8 | 170.8 / 169.8 / 169.2 |
| fuzzy_decision, shipped | c12b54b | 724 | 1,157 | 2 | 3 | 180.2 / 181.3 / 172.3 |
| fuzzy_decision, upgrade | c12b54b | 776 | 1,261 | 2 | 3 | 172.6 / 177.9 / 175.3 |

Every run meets 160 MHz, and no worst path starts at an input register.
The lowest window seed ends in the PhiDP scan and the converter's worst path
is a noise multiplier, as before.

```
Info:   clk-to-q  0.40  0.40 Source u_phi.hit_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.91 Source u_phi.part_s[1]_TRELLIS_FF_Q_9.DI
Info: 2.20 ns logic, 3.71 ns routing
```

The converter gains the 338 flip-flops of its input registers (8,406 on
20af82f). The flip-flops grow by 141 in both window builds, and by 187
(shipped) and 236 (upgrade) in the fuzzy decision, against the figures of
27d08ee. The
fuzzy decision's shipped build maps to 51 more LUTs than before and its
upgrade to 9 fewer, so `ooc_report.py` on seed 1 now gives a LUT growth
of 7.2% and passes.

```
growth, 0 to 1               LUT    RAMW      FF     EBR    MULT
window_engine               7.1%    8.6%    8.9%    2.3%    0.0%
fuzzy_decision              7.2%   62.5%    9.0%    0.0%    0.0%
both units                  7.1%   16.5%    8.9%    2.2%    0.0%
ooc_report: timing met, growth within a tenth
```

With the RTL of c12b54b, `make -C tb/top short` passed all 34 cases in
951 s (three at a time, on a loaded machine), among them reset_dsp and
bank_first_word, whose probe now reads the fuzzy decision's registered beam
`word_beam`. `make synth` gave 41,411 LUT4 equivalents, 46,319 flip-flops,
140 block RAMs and 93 multipliers, and the upgrade's synthesis 41,707,
46,862, 141 and 93. The window unit tests passed in both builds
(168,240 checks each, weight write timing 95 and 114), `test-bad` still
fails with 18 failures and `test-moved-read` still stops the run. The
whole device was not placed and routed, and the specification's flag-map
latency budget (section 16.1) does not yet include the three cycles added
here.

## Ethernet unit and configuration read data with boundary registers

Every `dsp_clk` signal between two units must now leave a register in one
and enter a register in the other with no logic between. In the Ethernet
unit the converter and fuzzy decision streams end in plain input registers
of the packetizer, the builder number of a data word is registered before
the builder tables are looked up, and the next gate table is written from a
one-hot enable register and a data register a cycle after stage 2 forms the
value (specification section 9.6). The queues and the builders take the
packetizer reset one and two cycles late, in step with their data. The OR
of the eight staged configuration read words moved from the top level into
the bridge, behind a register per word (specification section 12).

`eth_top` was run with `SEEDS="1 2" tb/unit/eth/ooc.sh` and then seed 3
alone (Yosys `synth_ecp5`, nextpnr-ecp5 `--out-of-context --placer static
--threads 2`, `dsp_clk` at 160 MHz, the Ethernet clocks at 166.7 MHz and
`ctl_clk` at 66.7 MHz), before on 20af82f and after on b117bfa. An
intermediate state, 2eef969, with the input registers and the registered
builder number but the old next gate write, was run on the same seeds. The
results are given in the following table. LUTs are Yosys's LUT4 count, with
nextpnr's TRELLIS_COMB count in parentheses.

| state | commit | LUT | FF | dsp_clk, seeds 1/2/3 (MHz) | eth_tx_clk | eth_rx_clk |
|---|---|---|---|---|---|---|
| before | 20af82f | 4,419 (6,903) | 4,876 | 180.1 / 177.2 / 192.3 | 180.7 / 173.3 / 193.7 | 189.1 / 180.7 / 173.0 |
| input registers, registered select | 2eef969 | 4,457 | 5,401 | 178.7 / 189.0 / 173.3 | 190.6 / 178.6 / 186.4 | 179.4 / 185.2 / 182.2 |
| after | b117bfa | 4,641 (7,125) | 5,419 | 179.7 / 181.1 / 182.9 | **157.6** / 186.0 / 191.1 | 175.0 / 173.3 / 177.1 |

`dsp_clk` meets 160 MHz on every seed of every state. Before the change
the worst `dsp_clk` path of seed 1 was the one named in the release 1.2
record, from the stage 1 registers through the reservation decision into
the write enable of the next gate table. After it, the worst paths of seeds
1 and 2 run from the spare block count through the reservation test and the
offset adder into the offset table, and that of seed 3 from the header pair
into the output halfword register. No path into the next gate table or from
the port registers is among them.

```
before seed 1: start1_TRELLIS_FF_DI.Q -> next_gate[2]_TRELLIS_FF_Q_4.CE   1.42 ns logic, 4.13 ns routing
after seed 1:  Max frequency for clock    'dsp_clk': 179.66 MHz (PASS at 160.00 MHz)
after seed 1:  spare -> offset[4]_TRELLIS_FF_Q_2.M   1.48 ns logic, 4.09 ns routing
after seed 1:  ERROR: Max frequency for clock 'eth_tx_clk': 157.58 MHz (FAIL at 166.72 MHz)
```

Seed 1 of the final state missed the transmit clock's out-of-context aim
(166.7 MHz, a third above 125 MHz) at 157.6 MHz. The path is the ARP FIFO's
read side, from a transmit reset copy through the fetch condition into
`fetch_open`, with 5.11 ns of routing across the unit. None of that logic
changed, seeds 2 and 3 of the same netlist reach 186.0 and 191.1 MHz, and
the miss is taken to come from the placement of the larger packetizer. It
is listed here as a miss and was not worked on.

The register bus with the bridge's new read registers was run with `make
ooc UNIT=reg_bus FREQ=160`, both clocks at 160 MHz. On b117bfa, seeds 1 and
2 side by side, `dsp_clk` reached 380.7 and 379.7 MHz and `ctl_clk` 231.1
and 234.1 MHz. On 2e46423, where a write is acknowledged a cycle before a
read, seed 1 gave 369.3 and 217.2 MHz. The read registers take the eight
staged words straight from the stages' registers, so the OR and the
bridge's read hold are the only logic on that side.

The Ethernet unit gained 543 flip-flops, all in the packetizer. By the source they
are 295 input registers, 177 registers that delay the per-beam descriptor
writes to the builders' step, 52 for the registered stage 0 operation, 18
for the next gate write and 3 for the stage resets and the overflow flag,
545 in all against the 543 that synthesis kept.

Whole-design synthesis (`make synth`) gives 41,303 LUT4 equivalents and
46,436 flip-flops on b117bfa, and 41,537 and 46,436 on 2e46423, against
41,215 and 45,672 on 20af82f. The
difference in flip-flops (764) is the packetizer's 543 and 220 of the
bridge's 256 read registers. The other 36 hold read data bits that every
unit drives with a constant zero, and synthesis removes them.

Behaviour was compared as follows. `make -C tb/unit/eth lockstep` runs the
release 1.2 packetizer (taken from e571e7a and renamed) and the current one
side by side under Icarus on random traffic. The current one gets the
streams and its reset as they come and the transmit-side inputs two cycles
late, and every buffer write, link write, packet push, block pop and drop is
compared in every cycle at an offset of two cycles. On b117bfa each of
seeds 1, 2 and 3 ran 1,000,000 cycles with no mismatch (298,423 to
314,801 buffer writes, 321 to 380 pushes, 2 to 10 refused pushes, 49 to 79
drops, 11 to 14 DSP and 14 to 15 transmit resets per seed). With the
builders taking the reset one cycle early (`lockstep-bad`) the run failed
with 4 mismatches in 300,000 cycles, and with stage 1 reading the next gate
table without the waiting write it failed with 45,958 mismatches in 200,000
cycles. The Ethernet unit testbench passes (849 checks), and its planted
packetizer reset fault (`test-bad-reset`) is still caught.

`make -C tb/top short` was run twice. On b117bfa, where the bridge also
held every write until the fifth edge, 33 of 34 cases passed. The DSP
configuration load took longer, the traffic started about 8,100 cycles
later, and bank_first_word missed a first flag word in all 16 of its
attempts (misses of -13 to +21 cycles) and failed. In 2e46423 a write is
acknowledged at the fourth edge as before and only a read waits the fifth.
All 34 cases then passed in 358 s. In bank_first_word the traffic started
in the same cycle as on 20af82f, and 3 of 6 writes landed on a first flag
word (3 of 10 on 20af82f, run for this comparison).
`make sim-upgrade-ci` passed both of its cases on 2e46423 (up_shipped and
up_bank_switch), and `make sim-x` saw no unknown control output in 5,915
samples. `make lint` is clean and `tb_reg_bus` passes 100 checks. The
whole-device place and route and `sim-gate` were not run.

## Sequencer and accumulator with port registers

Every dsp_clk input of the sequencer and the accumulator now enters a
register at the port before any logic, and every output leaves one
(specification, sections 4.3, 4.4 and 8.3). The engine of the sequencer
runs one cycle behind its ports and the lanes two cycles behind the
compressor outputs. The first version, 170c46b, gave the accumulator a
second register on the whole sample bus. The request turn of the
sequencer still tested the two-cycle request cover, which made send_now
one LUT level deeper. Seed 1 of each unit then missed 160 MHz, the
sequencer on send_now into the descriptor enables and the accumulator on a
multiplier operand register placed 18 rows from its MULT18X18D:

```
Info:      logic  0.18  5.23 Source send_now_LUT4_D.F
Info:    routing  1.05  6.28 Net send_now_LUT4_D_Z[0] (52,51) -> (55,56)
ERROR: Max frequency for clock 'clk': 159.18 MHz (FAIL at 160.00 MHz)

Info:    routing  1.86  2.25 Net u_front.m_qv_v[11] (56,40) -> (58,58)
ERROR: Max frequency for clock 'clk': 155.11 MHz (FAIL at 160.00 MHz)
```

In 254730a the turn tests the port copy of the busy flag alone, because
the turn comes back to a beam four cycles after its request, when the flag
has arrived (a simulation check confirms it). In 937e5c3 only the four
valid bits take the second register, and the holding registers load their
data one cycle before the valid bit marks them, which removes 300 flip-flops.

Both units were placed with their folders' targets (`make -C tb/unit/seq
ooc`, `make -C tb/unit/accum ooc`, `--placer static --threads 1`, at most
two seeds at once). The reference is ee7deb1, the last commit before the
port registers, placed the same way. The results are given in the
following table (LUT and FF are Yosys's LUT4 and TRELLIS_FF counts).

| unit | commit | LUT4 | FF | Fmax, seeds 1/2/3 (MHz) |
|---|---|---|---|---|
| scan_sequencer, reference | ee7deb1 | 3,684 | 2,913 | 164.9 / not run / not run |
| scan_sequencer | 170c46b | 3,703 | 3,401 | 159.2 / 168.0 / stopped |
| scan_sequencer | 254730a | 3,735 | 3,401 | 159.4 / 179.6 / 168.6 |
| dwell_accumulator, reference | ee7deb1 | 1,990 | 8,951 | 158.8 / 153.9 / 173.6 |
| dwell_accumulator | 170c46b | 1,973 | 9,971 | 155.1 / 167.6 / 162.6 |
| dwell_accumulator | 937e5c3 | 1,988 | 9,671 | 160.2 / 155.4 / 150.2 |
| dwell_accumulator | bffb9e8 | 2,001 | 9,703 | 155.3 / 158.9 / 152.0 |

The sequencer on 254730a was also placed with `make ooc UNIT=scan_sequencer
FREQ=160 SEED=<n>` (`--threads 2`), as in the earlier rows. Seeds 2 and 3
gave the same 179.6 and 168.6 MHz, and seed 1 failed again. Its worst path
on seed 1 is the next-beam select of the engine, the worst path of the
earlier runs too, now with more routing:

```
Info:      logic  0.31  5.01 Source next_beam_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:    routing  1.26  6.28 Net next_beam[1] (60,39) -> (56,29)
Info:      setup  0.00  6.28 Source sel_beam_TRELLIS_FF_Q.M
Info: 1.63 ns logic, 4.65 ns routing
```

The accumulator misses 160 MHz out of context on most seeds, and so does
the reference on the same flow. Its worst paths, before and after, are
inside the front end and the lanes and not at the ports. On 937e5c3 seed 3
ended at a multiplier whose operand net was the stage A register `a_hq`:

```
Info:    routing  2.30  2.69 Net u_front.a_hq[3] (60,35) -> (70,58)
Info:      setup  0.00  6.66 Source u_front.p_qq_TRELLIS_FF_Q_29.M
ERROR: Max frequency for clock 'clk': 150.24 MHz (FAIL at 160.00 MHz)
```

Synthesis had merged the operand registers `m_qq` and `m_hw_h` with `a_hq`
and `a_hi`, which have the same input, although their process carries the
keep attribute. The merged registers also feed the magnitude logic and
were placed beside it. In bffb9e8 the stage A sample registers load only
when a gate is served, and each of the eight MULT18X18D now has operand
registers of its own in the netlist. The worst paths of all three seeds
then end in the lanes' read-out choice, the compare of the written gate
count with the next read-out gate that decides a read and drives the
enables of the read-out registers, with 4.2 to 4.6 ns of routing. The
lane timing was not changed further. The sequencer seed 1 and the
accumulator on all three seeds stay open against the 160 MHz target.

The unit testbenches pass: the sequencer on 254730a with 2,804 checks
(the longest wait from header to pulse mode in the 30 cases is 26 cycles,
against the deadline of 141) and the accumulator on bffb9e8 with 22,838.
The lockstep testbench (`make -C tb/unit/seq lockstep`) runs the units of
bffb9e8 and those of ee7deb1 side by side on seeds 1 to 3, 401 pulse slots
each. Every output was equal on every compared cycle, with the pulse
modes, requests and register read data one cycle late, the accumulator
stream two cycles late, the fault flags three cycles late, and the busy
flag rising two cycles late and falling on time. The compare pauses during
each DSP reset and for the four cycles after it, because the new units are
cleared at once and their data registers without reset hold other
leftovers. The figures of the three runs are given in the following table.

| seed | radials | frames | lost beams | link resets | valid / generated streams | cycles compared | mismatches |
|---|---|---|---|---|---|---|---|
| 1 | 19 | 1,108 | 5 | 12 | 29 / 55 | 12,054,678 | 0 |
| 2 | 17 | 988 | 6 | 25 | 16 / 44 | 12,054,678 | 0 |
| 3 | 17 | 1,118 | 1 | 6 | 23 / 41 | 12,054,678 | 0 |

Each run also had two DSP resets in mid-traffic, dwell changes between
radials (16, 20 and 32 pulses), links silent between and inside radials,
and about 123,000 register reads and 80 writes. `make -C tb/unit/seq
lockstep-bad`, which compares the accumulator stream one cycle early,
reported 14,844 mismatches. On bffb9e8 `make synth` passed (41,293 LUT4
equivalents, 46,860 flip-flops, 140 DP16KD, 93 MULT18X18D, against 41,402
and 46,828 on 937e5c3), and `make -C tb/top short` passed all 34 cases on
937e5c3 and on bffb9e8. The whole-device place and route was not
run.

## Sequencer with its own copy of the subject beam for the lane levels

The eight-run trial on the registered units (netlist of bf8210e) put
upgrade seed 2 at 122.46 MHz, limited by the sequencer's `subject_beam`,
which selects every per-beam field of the engine (2,040 end pins with more
than 4 ns of routing), into `do_lane_idle` (6.50 ns routing, 1.67 ns
logic). The lane and queue levels now take a kept copy of the subject beam
loaded in the same cycle, so their select no longer shares that net. The
unit test passes 2,804 checks and the lockstep run against the release 1.2
sequencer compares 4,554,678 cycles on seeds 1 and 2 (150 slots) with no
mismatch. Out of context (`make -C tb/unit/seq -j3 ooc`, 160 MHz, static
placer, one thread):

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| scan_sequencer, before (254730a) | 159.4 | 179.6 | 168.6 |
| scan_sequencer, lane copy | 162.7 | 163.5 | 162.4 |

## Scan sequencer read-out hold

The read-out hold (specification section 8.4) adds a per-beam down-counter
and a hold flag to the request choice. The sequencer was placed out of
context with `make -j3 ooc` in `tb/unit/seq` (seeds 1 to 3 side by side,
160 MHz) on each version. The first version took the generated bit of the
head word from the queue RAM into the send condition, and every failing
seed's path ran from `send_beam` through the RAM's read address and the
send condition into the descriptor enables:

```
Info:   clk-to-q  0.40  0.40 Source send_beam_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.26 Source queue_ram.0.20$DPRAM_COMB2.F
Info:      setup  0.00  6.90 Source ro_busy_..._TRELLIS_FF_Q_3.CE
Info: 1.61 ns logic, 5.29 ns routing
ERROR: Max frequency for clock 'clk': 144.89 MHz (FAIL at 160.00 MHz)
```

A valid close is pushed only into an empty queue, so the second version
took the head word's kind from `valid_waiting` instead of the RAM. The
request choice was still the worst path on two seeds. The third version
registers the send condition per beam from the next queue level, hold and
valid mark (`send_ready`, with a simulation check against its source), so
the choice is one lookup before the enables. Its worst path on seed 1 is
the decision chain of the decide stage (known issue 1), 0.3% short of the
target.

| version | seed 1 | seed 2 | seed 3 (MHz) |
|---|---|---|---|
| before the hold (4b747c9) | 162.7 | 163.5 | 162.4 |
| hold, generated bit from the queue RAM | 145.5 | 159.0 | 144.9 |
| hold, head kind from `valid_waiting` | 153.7 | 163.5 | 149.9 |
| hold, send condition registered per beam (4460a6a) | 159.5 | 173.8 | 163.2 |

The last version has 3,828 LUT4, 450 CCU2C, 77 DPR16X4 and 3,473 flip-flops
(Yosys). The sequencer unit test passed 2,804 checks and the lockstep run
against the reference units compared 12,054,678 cycles on each of seeds 1
to 3 with no mismatch.

## Sequencer send turn kept one-hot

In the release 1.6 layout the upgrade image's worst path ran from the
sequencer's turn counter `send_beam` through the send condition into the
descriptor enables on every seed (runs/release-1.6.md). bcd93f3 keeps a
one-hot copy of the turn (`send_turn`, with a simulation check against the
counted turn that reported 15 failing cases when its reset value was set
wrong in a copy), so each beam's send enable is the AND of its turn bit,
its registered send condition and its busy flag. The sequencer was placed
out of context with `make ooc` in `tb/unit/seq` (seeds 1 to 3, 160 MHz).
The send path is now the worst path of seed 2 only. Seeds 1 and 3 end on
the silent-beam timer into the pulse count enables:

```
Info:      setup  0.00  5.99 Source silent_pulses_TRELLIS_FF_Q_7.CE
Info: 1.49 ns logic, 4.50 ns routing
```

| version | seed 1 | seed 2 | seed 3 (MHz) |
|---|---|---|---|
| send condition registered per beam (4460a6a) | 159.5 | 173.8 | 163.2 |
| one-hot turn (bcd93f3) | 167.1 | 179.0 | 169.8 |

The unit has 3,815 LUT4, 450 CCU2C, 77 DPR16X4 and 3,477 flip-flops
(Yosys). The unit test passed 3,893 checks and the lockstep run compared
12,054,678 cycles on each of its seeds with no mismatch.
