# ==========================================================================
# utility.py   Runs the host utility as a user would
# ==========================================================================

from dataclasses import dataclass
import json
import os
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = os.path.join(ROOT, "host", "cmdu_host")


class Missing(Exception):
    pass


@dataclass
class Result:
    args: list
    code: int
    out: str
    err: str
    wall: float

    def json(self):
        return json.loads(self.out)

    def json_lines(self):
        return [json.loads(line) for line in self.out.splitlines() if line.strip()]

    def describe(self):
        return (f"cmdu {' '.join(self.args)}\nexit {self.code} after {self.wall:.2f} s\n"
                f"--- stdout\n{self.out[-3000:]}\n--- stderr\n{self.err[-3000:]}")


# A program other than the package's entry point runs a planted copy of it
def command(args, program=None):
    if not os.path.isfile(os.path.join(PACKAGE, "__main__.py")):
        raise Missing(f"the host utility is missing: {os.path.relpath(PACKAGE, ROOT)}/__main__.py not found")
    if program is not None and not os.path.isfile(program):
        raise Missing(f"{program} not found")
    entry = [program] if program else ["-m", "cmdu_host"]
    return [sys.executable] + entry + [str(a) for a in args]


def environment(extra=None):
    env = dict(os.environ)
    env.update(extra or {})
    env["PYTHONPATH"] = os.path.join(ROOT, "host") + (os.pathsep + env["PYTHONPATH"] if env.get("PYTHONPATH") else "")
    env["PYTHONDONTWRITEBYTECODE"] = "1"
    return env


def run(args, timeout=120, cwd=None, env=None, program=None):
    started = time.monotonic()
    return finish(start(args, cwd, env, program), args, started, timeout)


def start(args, cwd=None, env=None, program=None):
    """A run in the background, for two hosts at once or a receive. It gets
    a process group of its own, so that a worker process that the utility
    starts goes down with it at a time-out."""
    return subprocess.Popen(command(args, program), stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                            env=environment(env), cwd=cwd or ROOT, stdin=subprocess.DEVNULL, start_new_session=True)


def finish(process, args, started, timeout=120):
    try:
        out, err = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        out, err = process.communicate()
        err += f"\n(killed after {timeout} s)"
        return Result([str(a) for a in args], -9, out, err, time.monotonic() - started)

    # A process of the run still alive after its end is noted and stopped
    try:
        os.killpg(process.pid, signal.SIGKILL)
        err += "\n(processes of the run were left running)"
    except ProcessLookupError:
        pass
    return Result([str(a) for a in args], process.returncode, out, err, time.monotonic() - started)
