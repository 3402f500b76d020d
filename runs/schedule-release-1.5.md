# Release 1.5 schedule

## Plan before the run

`make release` runs every target of `make all` and both upgrade loads
through `scripts/release_run.py`, which starts a job once its inputs have
passed and its threads fit in the machine's 15 cores, in the priority
order of its table (the upgrade loads and the gate-level cases first). Its
expected minutes per job come from release 1.3's run (gate-level cases
1,714 s, 1,655 s, 1,669 s, 1,295 s, 1,280 s, 121 s and 116 s), release
1.2's upgrade load alone on one core (4,626 s), the seed runs of floorplan
trials 8 and 9 (23 to 31 minutes with eight at once) and the shortened host
loads of runs/host-load.md (about 4.44 s of device time, 1.4 to 2.0 hours
on an idle machine). Before the run, `release_run.py --plan` gave the
following schedule for the longest chains, at most 15 threads at once.

```
job                                threads expected    start      end     wall
synth, upgrade-synth                     1       6m     0.0m     6.0m     6.0m
seed-4, upgrade-seed-4                   1      30m     6.0m    36.0m    30.0m
upgrade-flash                            1       1m    40.0m    41.0m     1.0m
sim-upgrade-load                         1      77m    41.0m   118.0m    77.0m
host-upgrade-load                        1     100m    41.0m   141.0m   100.0m
upgrade-sim-gate-mixed                   4      29m    22.0m    51.0m    29.0m
sim-gate-reset_link                      4      22m    57.0m    79.0m    22.0m
seed-3, upgrade-seed-3                   1      30m    81.0m   111.0m    30.0m
release_run: planned 47 of 47 jobs passed in 141.0 min, at most 15 of 15 threads at once
```

The release is thus expected to end after about 141 minutes, set by the
host utility's upgrade load. Release 1.3's `make -j8 all` took 124 minutes
with its gate-level cases one after another and its upgrade load (6,489 s)
beside it, on a machine shared with other work.
