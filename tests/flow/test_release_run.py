# ==========================================================================
# test_release_run.py   Release scheduling within the machine's cores
# ==========================================================================

import importlib.util
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "release_run.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True,
                          timeout=120, cwd=ROOT)


def module():
    spec = importlib.util.spec_from_file_location("release_run", SCRIPT)
    loaded = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(loaded)
    return loaded


def test_jobs_cover_make_all():
    result = run("--check")
    assert result.returncode == 0, result.stdout
    assert "cover the" in result.stdout


def test_target_of_make_all_without_job_fails(monkeypatch):
    loaded = module()
    monkeypatch.setattr(loaded, "all_targets", lambda: ["synth", "sim-gate", "no-such-target"])
    assert loaded.problems(loaded.job_table(), 15) == ["target of make all in no job: no-such-target"]


def test_gate_case_missing_from_jobs_fails(monkeypatch):
    loaded = module()
    jobs = [job for job in loaded.job_table() if job.name != "upgrade-sim-gate-protocol"]
    assert "target of make all in no job: upgrade-sim-gate" in loaded.problems(jobs, 15)


def test_job_wider_than_the_machine_fails():
    result = run("--check", "--cores", 3)
    assert result.returncode == 1
    assert "threads above 3 cores" in result.stdout


# The plan never has more threads at once than cores, at any job's start
def test_plan_stays_within_cores(tmp_path):
    for cores in (6, 15):
        result = run("--plan", "--cores", cores, "--out", tmp_path / str(cores))
        assert result.returncode == 0, result.stdout
        rows = [line.split() for line in result.stdout.splitlines() if re.match(r"^\S+\s+\d+\s+\d+m\s", line)]
        spans = [(int(r[1]), float(r[3][:-1]), float(r[4][:-1])) for r in rows]
        assert len(spans) == len(module().job_table())
        for _, begin, _ in spans:
            busy = sum(threads for threads, start, end in spans if start <= begin < end)
            assert busy <= cores
        assert f"of {cores} threads at once" in result.stdout.splitlines()[-1]


def test_loads_follow_the_upgrade_flash_image():
    jobs = {job.name: job for job in module().job_table()}
    for name in ("sim-upgrade-load", "host-upgrade-load"):
        assert jobs[name].targets == "load"
        assert jobs[name].after == ["upgrade-flash", name + "-clone"]
        assert jobs[name + "-clone"].targets == "clone"
