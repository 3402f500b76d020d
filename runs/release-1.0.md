# Release 1.0 runs

Release commit: d9eb023. Command: `make release` (`make -j6 all`) in a clean
clone of that commit, with an empty build folder under /var/cache and an
empty HOME. Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
13, Rumur from Debian. The run took 44 minutes (236 minutes of processor
time), and every step passed (exit status 0). The place and route figures
are recorded in runs/pnr-full.md (run 7).

## Steps and results

The steps of `make all` and their results are given in the following table.

| step | result |
|---|---|
| lint | Verilator lint of the whole design, clean |
| pins | 28 ports, 9 clocks, every ball, bank and I/O standard checked against the device database and the interface pin table |
| flow-test | 31 flow tests passed |
| model-test | 186 passed, 29 full-size tests deselected |
| units | every unit testbench passed (link 329 checks, Ethernet 847, window 168,188 in each build, sequencer, accumulator, front, moments, read-during-write, control) |
| sim-top-full | 7 full-size scenes passed, every packet byte equal to the model (table below) |
| coverage | the 19 short-frame cases passed in the coverage build; 4,477 of 4,748 lines of rtl/ (94.3%, bar 90%) |
| sim-x | four-state Icarus run, 5,915 samples of the control outputs after reset, none unknown |
| sim-gate | `mixed` (1,937 checks, 1,300 s) and `protocol` (119 checks, 94 s) passed on the synthesized netlist with the project's DP16KD and MULT18X18D models, every packet equal to the model, reset monitors off |
| pnr | committed seed 4: every clock met, 20 clock pairs within their bounds, region check passed |
| pack, flash | bitstream of 2,252,245 bytes; dual-boot flash image, jump command at 0xFFFF12 to the golden image at 0x400000 |
| seeds | 4 of 4 seeds meet every clock; release bar met by committed seed 4 and seeds 1, 2, 3 |
| model | command-protocol model: 17,921 states, 118,754 rules fired, no error; the plan's rule fails as expected |

## Full-length scenes

Each full-size scene (4 beams, 1,024 gates, 12 radials of 16 pulses at
3,000 Hz in one sweep; the dwell-change scene 14 radials with dwells
of 16 and 128) ran through the top level, driven bit by bit on the LVDS
pairs with drifting clocks. The results are given in the following table.

| scene | checks | result | output buffer peak (of 124 blocks) | run time |
|---|---|---|---|---|
| weather | 3,155 | pass | 110 | 69 s |
| stationary_clutter | 3,155 | pass | 110 | 69 s |
| moving_clutter | 3,155 | pass | 110 | 73 s |
| mixed | 3,155 | pass | 110 | 69 s |
| noise_only | 3,155 | pass | 110 | 68 s |
| dropped_link | 3,134 | pass | 120 | 68 s |
| dwell_change | 3,557 | pass | 110 | 220 s |

The rates were the same in every scene: compressor outputs at least 25
cycles apart, the last output of a pulse at most 57.7 us after its frame
end, 8 moment and 2 flag packets per radial and beam. Flag maps inside a
sweep left 225.2 to 225.3 us after the end of radial k+2, and the last two
radials of a sweep 497.2 and 728.6 us after the sweep's last frame, against
1,000 us.

## Short-frame cases

The 19 cases of the CI set passed in the coverage build (run times there
are about 1.5 times those of the plain build). The cases added for this
release gave the following figures.

| case | checks | figure |
|---|---|---|
| links_stop | 2,343 | every packet equal; maps of the radials around a 12 ms stop of all links within 1 ms of their radial k+2's nominal end; buffer peak 120 |
| three_stop | 2,343 | every packet equal; buffer peak 110 |
| links_timeout | 2,134 | every packet equal; the timeout closed the radial |
| sweep_lost_end | 2,681 | all 32 flag packets from radial 1 on arrived, the latest 302.9 us after its reference; buffer peak 120 |
| first_link | 1,533 | words sent on both pairs at the first link clock edge after the reset, taken |
| first_eth_rx | 1,577 | preamble at the first RXC edge after the reset, command taken and answered |

## Not run

The upgrade image is not part of `make all`; its run is runs/upgrade.md.
The model's full-size detection figures are not part of `make all`; they
were rerun at 029ea8b (runs/model-figures.md), because the figures tool
stopped on the new sweep_end_lost scene at d9eb023.
