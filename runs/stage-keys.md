# Stage keys in a reused build folder

In a build folder last used by an older flow, the flow test
`test_bitstream_check_on_built_images` failed on both bitstreams: no
`Product: CMDU` header line and USERCODE 0x00000000. The bitstreams were
2,252,245 and 2,254,563 bytes, the sizes of release 1.1, packed by the flow
of c8a501b, before the pack rule added the product line and USERCODE.

Two faults lay behind it. The test judged whatever bitstream was in
`build/`, and neither `make ci` nor `make flow-test` packs, so a bitstream of
another flow was read as this flow's. The folder had never been packed by
the current flow, as it held no `upgrade_pack.hash`. Second, the pack key of
4c30cba hashed only ecppack's help text, the product line and the BUILD_ID.
The routed configuration, the recipe and its scripts were not in it, and the
stamp was compared with the bitstream by date. A bitstream that another flow
wrote under a stamp that this flow's key still matched therefore stayed.
Synthesis, place and route, the seeds and the flash images had the same gap
(recipe and scripts outside the key, netlists and bitstreams as date
prerequisites).

## Runs

Both runs used copies of the same folder (`cp -a`). The first took the flow
of 4c30cba. Its synthesis and place-and-route stamps were first brought to
its own keys, and the netlists and configurations touched after them, so
that its make saw them as its own results. It packed both images. The
c8a501b pack recipe (its stamp command and its two ecppack calls) then ran
in the folder, as a run of that checkout would, followed by 4c30cba's make
again:

```
stamp: build/top/stamps/pack.hash changed
ecppack --usercode $((0x434D0102)) --input build/top/pack/signed.config --bit build/top/cmdu_top.bit.tmp
FAIL .../build/upgrade/cmdu_top.bit has no "Product: CMDU" header line
FAIL .../build/upgrade/cmdu_top.bit has USERCODE 0x00000000, expected 0x434D8102
1 failed, 223 passed, 46 skipped
```

The shipping image was packed again because c8a501b had rewritten
`pack.hash`, but `upgrade_pack.hash` belongs to the newer flow alone, so the
unsigned upgrade bitstream, being newer than it, was kept.

Commits 669ca50 and 626a1a8 give every stage a key made of the expanded text
of its make rules, every checkout file that text names, its inputs from
`build/` and the version output of its tools (specification section 19.6).
A complete output is recorded with the key and its hash, and an output not
recorded under the current key is removed and made again. The second copy
was run with 626a1a8:

```
SKIPPED build/top/cmdu_top.bit, build/upgrade/cmdu_top.bit not packed by this flow; make pack upgrade packs them again
stamp: build/top/cmdu_top.json was not made under this key and is made again
stamp: build/top/pnr/cmdu_top.config was not made under this key and is made again
stamp: build/top/cmdu_top.bit was not made under this key and is made again
image_select: bitstream build/top/cmdu_top.bit: 13294 frames, USERCODE 0x434D0104
image_select: bitstream build/upgrade/cmdu_top.bit: 13294 frames, USERCODE 0x434D8104
```

`make -j2 pack upgrade` redid every stage of both images, because no output
in the folder carried a record: synthesis in 6.2 minutes (both images side
by side), place and route in 25.6 minutes (shipping) and 29.8 minutes
(upgrade) with two threads each, and packing in 14 seconds each, 36.8
minutes in all and 73 processor minutes. Both images met every clock on
seed 4 (dsp_clk 131.89 and 132.15 MHz), the upgrade's 24 clock pairs were
within their bounds and the input delay check passed on both. These figures
are of a development commit, not of a release.

The c8a501b pack recipe was then run again, and later c8a501b's own make,
which also rewrote both synthesis stamps. Each time make packed both images
again in about 8 seconds and redid nothing else, because a stamp that
another flow changed takes the date of an output recorded under the same
key. A second make did nothing.

The results are given in the following table.

| Folder state | 4c30cba | 626a1a8 |
|---|---|---|
| as found, built-image check | fails, both bitstreams | skipped, not packed by this flow |
| both images packed by its own rules | passes | passes, after `make pack upgrade` (flow tests 249 passed, 46 skipped) |
| c8a501b packed, then `make` of both bitstreams | upgrade bitstream kept, fails | both packed again, passes |
| c8a501b's make rewrote the synthesis stamps too | \- | both packed again, synthesis kept, passes |
| `make flash upgrade-flash image-select` | not run | passes |

Not checked: the seed and flash keys were tried in a reused folder only
through the stamp tests of `tests/flow/test_scripts.py`, and the full flow
of 4c30cba (synthesis and place and route) was not run in its copy. The
unit testbenches, the Verilator models and the gate-level netlist are still
remade by date.
