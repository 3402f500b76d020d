# Host utility against the simulated unit

Every command of `cmdu` was run against the top-level testbench in bridge
mode (specification section 19.10), with the package at fe96a11 and the
testbench built from the same tree by `make -C tb/top build` and `make -C
tb/top build UPGRADE=1`. Each bench was started as

```
build/tbtop[_upgrade]/obj/cmdu_tb --bridge --bridge-info B.json --flash-image flash.bin \
    --dump-dir DIR --bridge-idle-s 600 [--power-cut-at N]
```

with `flash.bin` from `python3 tb/top/boot_cases.py flash flash.bin` (blank
record, shipping identity 0x434D0102 in both regions) and the upgrade image
from `python3 tb/top/boot_cases.py bitstream up.bit --usercode 434D8102`
(7,057 bytes, 48 frames, 28 pages). The utility ran as `PYTHONPATH=host
python3 -m cmdu_host --unit 127.0.0.1:PORT ...`. Wall times include about
0.3 s of Python start-up, and the machine was shared with other runs.

## Commands

The register and configuration commands used `--timeout 2`. The upgrade
runs used `--timeout 0.3 --retries 20 --poll 0.002` and wide step time-outs
(`--reload-timeout 600 --erase-timeout 60 --program-timeout 30
--crc-timeout 60 --confirm-timeout 60`), because the testbench's trial lasts
1 ms of simulated time, about 1.4 s of wall time. The results are given in
the following table.

| Build | Command | Exit | Wall, s | Result |
|---|---|---|---|---|
| shipping | `status` | 0 | 0.50 | every item read, boot state 1, flash faults none |
| shipping | `read 0x0007` | 0 | 0.46 | `0x0007 0x434D0102` |
| shipping | `write --verify 0x0002 0x12345678` | 0 | 0.42 | read back equal |
| shipping | `write 0x0310 0x5245424F` | 2 | 0.49 | refused before sending (H-3) |
| shipping | `dump 0x0200 8` | 0 | 0.45 | the eight network words |
| shipping | `reset-transmit` | 0 | 2.45 | bit 3 set and cleared, clearing reply by retransmission |
| shipping | `configure --hold cfg/unit.toml` | 0 | 7.03 | 5,141 written, 3,627 compared, 1,536 by status, upgrade skipped |
| shipping | `configure cfg/unit.toml` again | 0 | 5.48 | only the 1,536 coefficient words written (H-12) |
| shipping | `save --coefficients cfg/unit.toml F` | 0 | 2.48 | 3,627 words; differs from cfg/unit.toml in comments and the absent `[upgrade]` section |
| shipping | `configure cfg/upgrade.toml` | 7 | 0.55 | upgrade section not neutral on the shipping build |
| shipping | `upgrade same.bit` (USERCODE 0x434D0102) | 7 | 1.25 | golden image has the same USERCODE (H-13) |
| shipping | `upgrade up.bit` | 8 | 24.34 | written and reloaded, the shipping RTL answers with 0x434D0102, fall back reported |
| upgrade | `status` | 0 | 0.58 | weight sets and FZ_STATUS bit 8 shown |
| upgrade | `configure --hold cfg/unit.toml` | 0 | 7.75 | 4,156 compared |
| upgrade | `save --coefficients cfg/unit.toml F` | 0 | 2.99 | equal to cfg/unit.toml but for its comment lines |
| upgrade | `configure cfg/upgrade.toml`, then `save` | 0 | 6.76, 3.05 | equal to cfg/upgrade.toml but for its comment lines |
| upgrade | `upgrade --dry-run up.bit` | 0 | 8.71 | `would-write` |
| upgrade | `upgrade up.bit` | 0 | 30.53 | `installed`, CRC 0xB276D382, boot state 3 |
| upgrade | `upgrade up.bit` again | 0 | 9.05 | `unchanged` |
| upgrade | `upgrade --force up.bit` | 0 | 27.56 | `installed` |
| upgrade | `upgrade up.bit` with QE set (`--flash-status 600294`) | 7 | 0.43 | the factory check's QE texts |

Five refusals of image files ran
without a unit (no signature, a flipped frame bit, a CABGA381 part line, a
USERCODE changed without its CRC, an empty file), each with exit status 7
and the text of its check.

## Faults injected

Power cuts and lost datagrams were injected with the bridge's options, and
three cases needed a wrapper around the package that only the run used (a
signal at a chosen step, or a REBOOT datagram withheld). The results are
given in the following table.

| Fault | Run | Rerun |
|---|---|---|
| `--power-cut-at 1250`, in the ARM program | exit 6: record not armed, then COMMANDS rose by 300 where the run had 1,804 commands | `installed` after the earlier fall back (state 4), 29.2 s |
| `--power-cut-at 2200`, in step 5 | exit 6: COMMANDS below its start value, stopped before the first page | `installed` after state 4, 28.5 s |
| SIGUSR1 0.15 s after REBOOT, in the START program of the trial | exit 8, state 4 | `installed`, 30.5 s |
| `--drop-rate-to-unit 0.1 --drop-rate-from-unit 0.1` | upgrade `installed` with 274 retransmissions in 37.4 s; configure, save, status, dump and reset-transmit pass | \- |
| first REBOOT datagram withheld | `REBOOT was not executed, writing it again`, then `installed` | \- |
| a second `upgrade` started 3 s into the first | exit 7, lock held (H-4) | \- |
| `cmdu write 0x0002 5` during step 5 | exit 6, foreign command found before the first page | `installed` |
| SOFT_RESET bit 2 pulsed during `configure --hold` | status 2 at 0x3481, load run again, exit 0, saved file equal (H-11) | \- |
| file with only the unit MAC changed | exit 0, read back at the same address, MAC 02:00:00:00:00:2a | \- |

On a bench built with `TRIAL_TICKS=3000` (60 ms trial) a power cut just
before REBOOT, with the host stopped, was followed by a rerun that found the
new image in its trial and ended with `confirmed` in 7.8 s. The command line
of the document's example, `--time-scale 1000 --poll 0.05 upgrade --force`,
installed the image there in 28.0 s.

## Receive

`tb/top/run_cases.py --pcap` wrote the captures of four cases. Their
results are given in the following table, each run with `--strict`.

| Case | Exit | Result |
|---|---|---|
| mixed | 0 | 24 radials, complete; every gate equal to its packet word |
| sweep_lost_end | 0 | two sweeps, 20 and 16 radials, 8 invalid, complete |
| dropped_link | 0 | 24 radials, 9 invalid, complete |
| reset_eth_tx | 9 | sequence restart found, 4 radials incomplete from packets lost in the transmit reset |

The mixed capture with an 802.1Q tag on every frame gave the same file,
and with every frame twice it gave the same file and 240 duplicates. With
`--unit 10.4.0.20` it accepted nothing and exited with 9 (H-22). Through the
bridge with `--exchange` and `--bridge-data-to 127.0.0.1:7621`, `receive
--listen 127.0.0.1:7621` wrote the mixed scene's sweep over the socket. Two
synthetic 5,760-radial sweeps (115,200 packets, 130 MB a file) replayed to
the socket at 7,500 packets a second were received without loss.

## Changes that the runs caused

The first capture of reset_eth_tx showed five duplicates and no restart,
because the transmit reset came within the first 1,024 numbers. A number
taken before is now a duplicate only when the packet repeats the earlier
one, and otherwise a restart. The first replay at the line rate lost 6,450
packets with a reader thread, and none with a reader process. The first
upgrade runs fell back, because step 9 ran flash operation 6 and the reload
wait used a 5 s reply time-out, which together outlasted the 1 ms trial.
Step 9 now reads FLASH_ID and FLASH_PROTECT as the port left them at its
start-up, and the runs use `--timeout 0.3`.

## Not run

The network move to another IP address or command port cannot be run
through the bridge, which reaches the unit at one loopback port, and the
unit IP address 127.0.0.1 is refused by the file reader. The session
collision of H-1, a 60 s read-back after a MAC change that the host's ARP
entry delays, and the reload wait through a second reload with a silent
command path were not run. Nothing was run on a device.
