# Upgrade load through the bridge

`make host-upgrade-load` had never finished. One run reached 5.25 s of
simulated time in 8,024 s without REBOOT, where the testbench's own host
loads the same bitstream in 4.46 s (runs/release-1.4.md). The shortened
runs below used the utility of main and the utility and bridge of commits
65e5b59 and aaf36f3, on a machine shared with CI dry runs (load average 18
to 25 on 15 cores).

## Cause

The upgrade build runs in the testbench before the load as well, so the
unit reports BUILD_ID equal to the image's USERCODE U with a blank boot
record. The utility's survey then read the CRC of the working region over
the image length, to rule out an image already installed, before its first
erase. The flash port reads 0.76 us a byte, so on the 2,254,577-byte
bitstream this costs 1.713 s of device time, the same as the read-back of
step 7. A shipped unit reports the shipping BUILD_ID and never spends it.
With this CRC the load needs about 6.16 s, and the stopped run was inside
the final CRC, which runs from about 4.44 s to 6.16 s.

The page loop is not the cause. The simulation runs on while a reply and
the next command are with the utility, but a poll cycle with `--poll 0.002`
is only 4.1 to 5.0 us of device time, 2.4 us of it in the unit. A page
takes about 309 us of device time through the bridge and 311 us with the
testbench host, whose own poll interval is 20 us. The bridge's traffic did
not slow the simulation (0.86 ms a second with the utility polling, 0.81 ms
for the testbench host run beside it).

## Fix

The utility now reads the working region's CRC only when the rerun decision
turns on it, which is in a trial whose BUILD_ID equals U, or without
`--force` when the state and record are those of an equal image (65e5b59).
The load case runs with `--force`, so it takes the path of a shipped unit.
The bridge notes every erase, CRC, REBOOT and BOOT_CONFIRM with its
simulated and wall time and gives the page program count with the mean time
of a page (aaf36f3). The case fails unless the CRC line, REBOOT, the reload,
the BOOT_CONFIRM of U, the page count and the simulated and wall time are
found, besides its earlier checks (289f148). No RTL changed.

A load of a 130,597-byte image (511 pages) then showed a second fault. After
the utility had ended with exit 0, the case read the CRC of the working
region through the port with its own client, which waited at most 30 s of
wall time and failed (`flash port busy after 30.0 s`). On the full image this
read would have cost another 1.713 s of device time as well. The case now
compares the working region of the flash dump taken at the reload with the
image byte for byte, and the client's CRC wait grows with the length.

## Measurements

The image was a synthetic bitstream of 13,294 frames (1,927,727 bytes, 7,531
pages, 30 sectors, USERCODE 0x434D8105), because the release 1.4 bitstream
carries 0x434D8104 and the tree builds 1.5. The flash was the release 1.4
flash image as a shipped unit. With the utility of main, the bridge showed
the survey's CRC starting before any erase (30 ms run):

```
    762.064 us  bridge: CRC of 1927727 bytes from 000000 (1 s wall)
  30000.000 us  bridge: 6026 command round trips, 2.4 us simulated (2.1 to 27.1), 2.6 ms wall (1.7 to 32.9)
  30000.000 us  bridge: flash operations 0 erases, 0 programs, 3 reads, 1 CRCs; 0 REBOOT, 0 BOOT_CONFIRM writes
```

A 150 ms run of the same utility made 32,732 round trips, all of them polls,
and never erased. With the fix and `--force` (400 ms run):

```
    738.062 us  bridge: erase of 400000 (1 s wall)
   1108.088 us  bridge: erase of 000000 (1 s wall)
   1328.103 us  bridge: erase of 010000 (1 s wall)
 322965.617 us  bridge: 1024 page programs (379 s wall)
 400000.000 us  bridge: 1273 page programs in 398.799 ms simulated (313.5 us each) and 466 s wall (366.5 ms each)
 400000.000 us  simulated 400.000 ms in 468 s (627643165 evaluations, 0.86 ms a second)
```

The mean of 313.5 us includes the 30 erases that lie between the ARM word
and the first page. From the 1,024th to the last program a page took 308 to
309 us. The testbench host on the same image and flash (750 ms run) gave
`1024 pages programmed` at 325.621 ms and `2048 pages programmed` at
643.873 ms, 310.8 us a page, at 0.81 ms a second.

## Expected full load

For the 2,254,577-byte bitstream (8,807 pages, 35 sectors) the device time
after the fix is 1.1 ms to the first working erase, 35 x 0.220 ms = 7.7 ms
of erases, 8,807 x 0.309 ms = 2.721 s of programs, 2,254,577 x 0.76 us =
1.713 s of read-back and under 1 ms for REBOOT, reload and confirmation,
about 4.44 s in all. The simulation ran 0.86 ms a second in these runs, 0.63
to 0.79 ms with idle links in the bridge's smoke test, and 0.57 to 0.60 ms
beside a release run. The comparison is given in the following table.

| Figure | Testbench host | Utility before | Utility after |
|---|---|---|---|
| survey CRC | none | 1.713 s | none |
| one page | 310.8 us | 309 us (unchanged path) | 308 to 309 us |
| device time of the load | 4.459 s (release 1.4) | about 6.16 s | about 4.44 s |
| wall at 0.86 ms/s | 5,190 s | 7,160 s | 5,160 s |
| wall at 0.63 ms/s | 7,080 s | 9,780 s | 7,050 s |
| wall at 0.57 ms/s | 7,820 s | 10,810 s | 7,790 s |

On an idle machine the load should take 1.4 to 2.0 hours, and about 2.2
hours beside a release run. The 39% of the device time that the read-back
CRC takes is the unit's own and cannot be shortened by the host.

The same arithmetic gives 258.9 ms for the 511-page image (1.1 ms, 2 x 0.220
ms, 511 x 0.309 ms, 130,597 x 0.76 us and 0.2 ms). `make host-upgrade-load`
with that image as LOAD_IMAGE and the release 1.4 flash image as LOAD_FLASH
passed, beside the CI dry runs:

```
PASS upgrade_load_full             391 s
    unit: BUILD_ID 0x434D8105, BOOT_STATE 3, record ARM START CONFIRM, reload_1.bin holds the image (CRC 0x38219C10)
    upgrade: crc 0x38219C10; REBOOT at 258.355 ms, reload at 258.358 ms, trial confirmed by BOOT_CONFIRM 0x434D8105 at 258.559 ms of simulated time
    512 page programs, 308.7 us each
    simulated 0.259 s in 390 s of testbench wall time, case 390 s; cmdu exit 0
```

## Not run

The full load through the bridge was not run to its end, and the figures
above are extrapolated from the 400 ms and 259 ms runs. The release bitstream itself
was not loaded, because its identity is that of release 1.4. The short
load case passed on a 7,057-byte image with the release 1.4 flash (29
programs, 21 ms simulated in 25 s), and its planted CRC was caught.
