#!/usr/bin/env python3
# ==========================================================================
# release_run.py   Release runs scheduled within the machine's cores
# ==========================================================================

import argparse
import dataclasses
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def read_word(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read().split()


SEED = read_word("constr/seed.txt")[0]
SEEDS = read_word("constr/seeds.txt")
OTHER_SEEDS = [s for s in SEEDS if s != SEED]

# Gate-level cases of each netlist, from mk/gate.mk
def gate_cases():
    with open(os.path.join(ROOT, "mk/gate.mk")) as handle:
        text = handle.read()
    shipping = re.search(r"^GATE_CASES\s*:=(.*)$", text, re.M)
    upgrade = re.search(r"^UP_GATE_CASES\s*:=\s*\$\(GATE_CASES\)(.*)$", text, re.M)
    if not shipping or not upgrade:
        raise SystemExit("release_run: no gate-level case lists in mk/gate.mk")
    return shipping.group(1).split(), shipping.group(1).split() + upgrade.group(1).split()


GATE_CASES, UP_GATE_CASES = gate_cases()
AGGREGATES = {"sim-gate": ["sim-gate-" + c for c in GATE_CASES],
              "upgrade-sim-gate": ["upgrade-sim-gate-" + c for c in UP_GATE_CASES]}

LOAD_IMAGE = "build/upgrade/cmdu_top.bit"
LOAD_FLASH = "build/upgrade/flash/cmdu_flash.bin"


# --------------------------------------------------------------------------
# Jobs
# --------------------------------------------------------------------------

# Threads count what a job keeps busy: one per nextpnr and per Yosys, the
# Verilator model's --threads for a gate-level case, the case count of a
# testbench run (JOBS) and the compile jobs of a model build. Minutes are
# the expected wall time of the job alone on an idle machine, from release
# 1.3's run (gate-level cases, upgrade load), the seed runs of floorplan
# trial 8 and the records of the full-size runs.
@dataclasses.dataclass
class Job:
    name: str
    targets: list
    threads: int
    after: list
    minutes: float
    state: str = "waiting"
    begin: float = None
    end: float = None


# A job starts once its inputs have passed and its threads fit. The list is
# in priority order and a job that does not fit holds back every job after
# it, so the longest chains (both upgrade loads and the gate-level cases)
# start first.
def job_table():
    jobs = [
        Job("synth", ["synth"], 1, [], 6),
        Job("upgrade-synth", ["build/upgrade/cmdu_top.json"], 1, [], 6),
        Job("upgrade-seed-" + SEED, [f"build/upgrade/seeds/{SEED}/timing.txt"], 1, ["upgrade-synth"], 30),
        Job("seed-" + SEED, [f"build/top/seeds/{SEED}/timing.txt"], 1, ["synth"], 30),
        Job("gate-cells", ["build/gate/cells/pass"], 4, [], 3),
        Job("upgrade-gate-build", ["build/gate_upgrade/obj/cmdu_tb"], 4, ["upgrade-synth"], 10),
        Job("gate-build", ["build/gate/obj/cmdu_tb"], 4, ["synth"], 10),
        Job("image", ["pnr", "pack", "flash"], 1, ["seed-" + SEED], 4),
        Job("upgrade", ["upgrade"], 1, ["upgrade-seed-" + SEED], 3),
        Job("upgrade-flash", ["upgrade-flash"], 1, ["upgrade", "image"], 1),
        Job("sim-upgrade-load", "load", 1, ["upgrade-flash", "sim-upgrade-load-clone"], 77),
        Job("host-upgrade-load", "load", 1, ["upgrade-flash", "host-upgrade-load-clone"], 100),
        Job("sim-upgrade-load-clone", "clone", 2, [], 5),
        Job("host-upgrade-load-clone", "clone", 2, [], 5),
    ]
    minutes = {"up_bank_switch": 28, "mixed": 29, "reset_link": 22, "protocol": 2}
    gate = [Job("upgrade-sim-gate-" + c, ["upgrade-sim-gate-" + c], 4, ["gate-cells", "upgrade-gate-build"],
                minutes.get(c, 30)) for c in UP_GATE_CASES]
    gate += [Job("sim-gate-" + c, ["sim-gate-" + c], 4, ["gate-cells", "gate-build"], minutes.get(c, 30))
             for c in GATE_CASES]
    jobs += sorted(gate, key=lambda job: -job.minutes)
    for seed in OTHER_SEEDS:
        jobs.append(Job("upgrade-seed-" + seed, [f"build/upgrade/seeds/{seed}/timing.txt"], 1, ["upgrade-synth"], 30))
        jobs.append(Job("seed-" + seed, [f"build/top/seeds/{seed}/timing.txt"], 1, ["synth"], 30))
    jobs += [
        Job("tb-build-upgrade", ["tb-build-upgrade"], 2, [], 4),
        Job("tb-build", ["tb-build"], 2, [], 4),
        Job("sim-upgrade-full", ["sim-upgrade-full"], 4, ["tb-build-upgrade"], 25),
        Job("sim-top-full", ["sim-top-full", "host-receive-full"], 2, ["tb-build"], 10),
        Job("coverage", ["coverage"], 2, [], 12),
        Job("upgrade-coverage", ["upgrade-coverage"], 2, [], 14),
        Job("sim-host-plant", ["sim-host-plant"], 2, ["tb-build", "tb-build-upgrade"], 6),
        Job("units", ["units"], 2, [], 15),
        Job("host-test", ["host-test"], 1, [], 3),
        Job("host-test-plant", ["host-test-plant"], 1, ["host-test"], 10),
        Job("sim-x", ["sim-x"], 1, [], 3),
        Job("upgrade-sim-x", ["upgrade-sim-x"], 1, [], 3),
        Job("cdc", ["cdc", "boundary"], 1, ["synth"], 5),
        Job("upgrade-cdc", ["upgrade-cdc", "upgrade-boundary"], 1, ["upgrade-synth"], 5),
        Job("model", ["model"], 1, [], 3),
        Job("lint", ["lint", "pins", "model-test"], 1, [], 4),
        Job("seeds", ["seeds"], 1, ["seed-" + s for s in SEEDS], 2),
        Job("upgrade-seeds", ["upgrade-seeds"], 1, ["upgrade-seed-" + s for s in SEEDS], 2),
        Job("image-select", ["image-select"], 1, ["image", "upgrade-flash"], 1),
        Job("flow-test", ["flow-test"], 1, ["image", "upgrade-flash"], 3),
    ]
    return jobs


# Every target of make all must be made by some job
def all_targets():
    with open(os.path.join(ROOT, "mk/ci.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(r"^all:(.*)$", text, re.M)
    if not match:
        raise SystemExit("release_run: no rule for all in mk/ci.mk")
    return match.group(1).split()


def problems(jobs, cores):
    made = set()
    for job in jobs:
        if job.targets not in ("load", "clone"):
            made.update(job.targets)
    found = [f"target of make all in no job: {t}" for t in all_targets()
             if t not in made and not set(AGGREGATES.get(t, [t])) <= made]
    names = [job.name for job in jobs]
    found += [f"job listed twice: {n}" for n in sorted({n for n in names if names.count(n) > 1})]
    found += [f"unknown job named as input: {n}" for n in sorted({a for j in jobs for a in j.after if a not in names})]
    found += [f"job of {j.threads} threads above {cores} cores: {j.name}" for j in jobs if j.threads > cores]
    return found


# --------------------------------------------------------------------------
# Scheduling
# --------------------------------------------------------------------------

# Each load runs from a clone of the release commit with a build folder of
# its own, on the release run's own upgrade bitstream and flash image. The
# clone and its testbench model are made before the images are ready.
def command(job, out):
    if job.targets == "clone":
        clone = os.path.join(out, job.name.removesuffix("-clone"))
        script = (f"rm -rf {clone} && git clone -q {ROOT} {clone} && "
                  f"make --no-print-directory -C {clone} tb-build-upgrade")
        return ["bash", "-c", script]
    if job.targets == "load":
        clone = os.path.join(out, job.name)
        return ["make", "--no-print-directory", "-C", clone, job.name, f"LOAD_IMAGE={os.path.join(ROOT, LOAD_IMAGE)}",
                f"LOAD_FLASH={os.path.join(ROOT, LOAD_FLASH)}"]
    return ["make", "--no-print-directory"] + job.targets


class Clock:
    """Real processes, or with plan set, each job taking its expected minutes"""

    def __init__(self, out, plan):
        self.out = out
        self.plan = plan
        self.start = time.time()
        self.virtual = 0.0
        self.running = {}

    def now(self):
        return self.virtual if self.plan else (time.time() - self.start) / 60

    def launch(self, job):
        if self.plan:
            self.running[job.name] = self.virtual + job.minutes
            return
        with open(os.path.join(self.out, job.name + ".log"), "w") as log:
            self.running[job.name] = subprocess.Popen(command(job, self.out), cwd=ROOT, stdout=log,
                                                      stderr=subprocess.STDOUT)

    def finished(self):
        if self.plan:
            if not self.running:
                return {}
            self.virtual = min(self.running.values())
            done = {n: 0 for n, end in self.running.items() if end <= self.virtual}
        else:
            time.sleep(5)
            done = {n: p.returncode for n, p in self.running.items() if p.poll() is not None}
        for name in done:
            del self.running[name]
        return done


def schedule(jobs, cores, clock, quiet):
    by_name = {job.name: job for job in jobs}
    peak = 0
    while True:
        used = sum(job.threads for job in jobs if job.state == "running")
        for job in jobs:
            if job.state != "waiting":
                continue
            inputs = [by_name[a] for a in job.after]
            if any(a.state.startswith(("FAILED", "not run")) for a in inputs):
                job.state = "not run, " + ", ".join(a.name for a in inputs if a.state != "passed") + " failed"
                continue
            if any(a.state != "passed" for a in inputs):
                continue
            if used + job.threads > cores:
                break
            clock.launch(job)
            job.state = "running"
            job.begin = clock.now()
            used += job.threads
            if not quiet:
                print(f"release_run: {job.begin:6.1f} min  {job.name} started, {used} of {cores} threads", flush=True)
        peak = max(peak, used)
        if not clock.running:
            break
        for name, code in clock.finished().items():
            job = by_name[name]
            job.state = "passed" if code == 0 else f"FAILED ({code})"
            job.end = clock.now()
            if not quiet:
                print(f"release_run: {job.end:6.1f} min  {name} {job.state}", flush=True)
    return peak


def table(jobs, cores, peak, plan):
    lines = [f"{'job':34} {'threads':>7} {'expected':>8} {'start':>8} {'end':>8} {'wall':>8}  result"]
    for job in jobs:
        cells = [f"{v:7.1f}m" if v is not None else f"{'-':>8}" for v in (job.begin, job.end)]
        wall = f"{job.end - job.begin:7.1f}m" if job.end is not None else f"{'-':>8}"
        lines.append(f"{job.name:34} {job.threads:7} {job.minutes:7.0f}m {cells[0]} {cells[1]} {wall}  {job.state}")
    passed = sum(1 for job in jobs if job.state == "passed")
    total = max((job.end for job in jobs if job.end is not None), default=0.0)
    kind = "planned" if plan else "ran"
    lines.append(f"release_run: {kind} {passed} of {len(jobs)} jobs passed in {total:.1f} min, "
                 f"at most {peak} of {cores} threads at once")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Release runs within the machine's cores")
    parser.add_argument("--cores", type=int, default=os.cpu_count())
    parser.add_argument("--out", default="build/release")
    parser.add_argument("--check", action="store_true", help="check the job table against make all")
    parser.add_argument("--plan", action="store_true", help="schedule on the expected minutes, run nothing")
    args = parser.parse_args(argv)

    jobs = job_table()
    found = problems(jobs, args.cores)
    for problem in found:
        print(f"release_run: FAIL {problem}")
    if found:
        return 1
    if args.check:
        print(f"release_run: {len(jobs)} jobs cover the {len(all_targets())} targets of make all")
        return 0

    out = os.path.abspath(os.path.join(ROOT, args.out))
    os.makedirs(out, exist_ok=True)
    if not args.plan:
        # The loads run from clones, which hold only what is committed
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
        if changes.returncode != 0 or changes.stdout.strip():
            print("release_run: FAIL the checkout is not a clean checkout of one commit")
            print(changes.stdout + changes.stderr)
            return 1

    peak = schedule(jobs, args.cores, Clock(out, args.plan), args.plan)
    lines = table(jobs, args.cores, peak, args.plan)
    name = "plan.txt" if args.plan else "schedule.txt"
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 0 if all(job.state == "passed" for job in jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
