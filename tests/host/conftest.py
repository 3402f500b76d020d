# ==========================================================================
# conftest.py   Private network, fake units and the utility for host tests
# ==========================================================================

import ctypes
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

import utility  # noqa: E402
from fake_unit import DEFAULT_UNIT, FakeUnit  # noqa: E402

# The tests give the fake units the documentation ranges, and every
# datagram stays inside a network namespace of the test run's own.
NETWORKS = ("192.0.2.1/24", "198.51.100.1/24", "203.0.113.1/24")
CLONE_NEWNET = 0x40000000


def private_network():
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.unshare(CLONE_NEWNET) != 0:
        error = ctypes.get_errno()
        return f"unshare(CLONE_NEWNET) failed: {os.strerror(error)} (the host tests need root)"
    commands = [["ip", "link", "set", "lo", "up"]] + [["ip", "addr", "add", net, "dev", "lo"] for net in NETWORKS]
    for command in commands:
        try:
            done = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            return "the ip command (iproute2) is missing"
        if done.returncode != 0:
            return f"{' '.join(command)}: {done.stderr.strip()}"
    return None


def pytest_addoption(parser):
    parser.addoption("--plant", action="store_true",
                     help="run every test with its planted fault; a test passes only when it fails")


def pytest_configure(config):
    failure = private_network()
    if failure:
        pytest.exit(f"host tests cannot run: {failure}", returncode=3)
    config.planted = []


# ==========================================================================
# Planted faults
# ==========================================================================

# With --plant each test makes one thing wrong (a value, a file, the unit's
# behaviour or its own expectation), so it must fail. The outcome is turned
# round: a failing test passes as caught, a passing one fails.
@pytest.hookimpl(hookwrapper=True)
def pytest_runtest_makereport(item, call):
    outcome = yield
    report = outcome.get_result()
    if not item.config.getoption("--plant") or report.when != "call":
        return
    if report.failed:
        text = str(report.longrepr).strip().splitlines() if report.longrepr else [""]
        reason = next((line for line in text if line.startswith("E ")), text[-1])
        item.config.planted.append((item.nodeid, reason.strip()))
        report.outcome = "passed"
        report.longrepr = None
    elif report.passed:
        report.outcome = "failed"
        report.longrepr = "the planted fault was not caught"


def pytest_terminal_summary(terminalreporter, exitstatus, config):
    if not config.getoption("--plant"):
        return
    terminalreporter.section("planted faults caught")
    for nodeid, reason in config.planted:
        terminalreporter.write_line(f"{nodeid}: {reason[:160]}")


@pytest.fixture
def plant(request):
    return request.config.getoption("--plant")


# ==========================================================================
# Fixtures
# ==========================================================================

@pytest.fixture
def units():
    started = []

    def make(address=DEFAULT_UNIT, **options):
        unit = FakeUnit(address=address, **options)
        unit.start()
        started.append(unit)
        return unit

    yield make
    for unit in started:
        unit.stop()


@pytest.fixture
def unit(units):
    return units()


class Runner:
    def __init__(self):
        self.results = []

    def __call__(self, *args, unit=DEFAULT_UNIT, timeout=120, json=True, cwd=None, options=(), env=None):
        options = list(options)
        if unit is not None:
            options += ["--unit", f"{unit[0]}:{unit[1]}"]
        if json:
            options.append("--json")
        try:
            result = utility.run(options + list(args), timeout=timeout, cwd=cwd, env=env)
        except utility.Missing as error:
            pytest.fail(str(error))
        self.results.append(result)
        return result

    def start(self, *args, unit=DEFAULT_UNIT, json=True, options=(), env=None):
        options = list(options) + (["--unit", f"{unit[0]}:{unit[1]}"] if unit else []) + (["--json"] if json else [])
        try:
            return utility.start(options + list(args), env=env), options + list(args)
        except utility.Missing as error:
            pytest.fail(str(error))


# Every run is printed, and pytest shows the print of a failed test only.
# The upgrade lock of each test lies in its own folder.
@pytest.fixture
def cmdu(tmp_path_factory, monkeypatch):
    monkeypatch.setenv("XDG_RUNTIME_DIR", str(tmp_path_factory.mktemp("runtime")))
    runner = Runner()
    yield runner
    for result in runner.results:
        print(result.describe())
