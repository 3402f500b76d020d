# ==========================================================================
# bridge_cases.py   Host utility against the RTL through the bridge
# ==========================================================================

"""python3 tests/host/bridge_cases.py --shipping BIN --upgrade BIN --out DIR
                                      [--set ci|load] [--case NAME ...] [--jobs N]
                                      [--load-image BIT --load-flash BIN] [--plant]

Each case starts the top-level testbench in bridge mode, runs the utility
against it and checks the outcome with a client of its own: registers,
boot record and CRC read through the command port, and the image that the
image-selection model finds in each flash dump of a restart.

--plant runs each case with a planted fault (a word the case expects
changed, the image whose CRC it expects changed, the fault that a refusal
needs taken away, or a utility that confirms whichever image runs), and a
case passes only when its check fails."""

import argparse
import concurrent.futures
import json
import os
import re
import signal
import socket
import subprocess
import sys
import threading
import time
import tomllib
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
for folder in (HERE, ROOT, os.path.join(ROOT, "tb", "top")):
    if folder not in sys.path:
        sys.path.insert(0, folder)

import boot_cases  # noqa: E402
import config_files  # noqa: E402
from protocol import Client, NoReply, decode_command, boot_record  # noqa: E402
import protocol as p  # noqa: E402
import utility  # noqa: E402

CONFIG = os.path.join(ROOT, "cfg", "unit.toml")
IMAGE_SELECT = os.path.join(ROOT, "scripts", "image_select.py")
STOP = b"BRIDGE STOP"
SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")

# The simulated unit runs about 1,350 times slower than the device. Times
# left at their defaults are stretched, but the reply time-out is kept at
# 0.25 s of wall time, about 80 round trips: the testbench's trial lasts
# 1 ms of simulated time (1.3 to 1.6 s), and a poll lost in the reload must
# be sent again well inside it.
TIMES = ["--time-scale", "1000", "--timeout", "0.25", "--retries", "4", "--poll", "0.02"]
WAITS = ["--reload-timeout", "300", "--confirm-timeout", "120"]

ARM, START, CONFIRM, FAIL, BLANK = 0x41524D44, 0x53545254, 0x434F4E46, 0x4641494C, 0xFFFFFFFF


class CaseFailure(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CaseFailure(text)


# ==========================================================================
# Testbench in bridge mode
# ==========================================================================

class Bench:
    def __init__(self, binary, folder, name, options, image="upgrade"):
        self.binary = binary
        self.image = image
        self.folder = folder
        self.name = name
        self.options = options
        self.process = None
        self.port = None

    def start(self, limit=300):
        require(os.path.isfile(self.binary), f"testbench binary {self.binary} is missing")
        info = os.path.join(self.folder, "bridge.json")
        if os.path.exists(info):
            os.remove(info)
        for name in os.listdir(self.folder):
            if re.fullmatch(r"reload_\d+\.bin", name):
                os.remove(os.path.join(self.folder, name))
        command = [self.binary, "--name", self.name, "--bridge", "--bridge-info", info, "--dump-dir", self.folder,
                   "--bridge-idle-s", "600", "--image", self.image] + self.options
        self.log = open(os.path.join(self.folder, "bench.txt"), "w")
        self.log.write(" ".join(command) + "\n")
        self.log.flush()
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        deadline = time.monotonic() + limit
        while not os.path.exists(info):
            if self.process.poll() is not None:
                raise CaseFailure(f"testbench ended with status {self.process.returncode} before it was ready")
            if time.monotonic() > deadline:
                raise CaseFailure(f"testbench not ready after {limit} s")
            time.sleep(0.05)
        with open(info) as handle:
            self.port = json.load(handle)["port"]
        return ("127.0.0.1", self.port)

    def power_cut(self):
        self.process.send_signal(signal.SIGUSR1)

    def stop(self, limit=120):
        """Ends the run and returns its summary line; a failed check of the
        testbench fails the case."""
        if self.process is None:
            return None
        if self.process.poll() is None:
            with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sender:
                sender.sendto(STOP, ("127.0.0.1", self.port))
            try:
                self.process.wait(limit)
            except subprocess.TimeoutExpired:
                self.process.terminate()
                self.process.wait(30)
                raise CaseFailure(f"testbench did not stop within {limit} s of the stop datagram")
        self.log.close()
        with open(os.path.join(self.folder, "bench.txt")) as handle:
            lines = handle.read().splitlines()
        summary = [m for m in (SUMMARY.match(line) for line in lines) if m and m.group(1) == self.name]
        require(summary, f"testbench gave no summary line (exit status {self.process.returncode})")
        failures = [line for line in lines if "FAIL" in line][:4]
        require(self.process.returncode == 0 and summary[-1].group(3) == "0",
                f"testbench: {summary[-1].group(0)}, exit status {self.process.returncode}; " + "; ".join(failures))
        return summary[-1].group(0)

    def kill(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()


# ==========================================================================
# Relay between the utility and the bridge
# ==========================================================================

class Relay:
    """Forwards datagrams between the utility and the bridge, and applies
    the case's rule to each command: forward, lose its reply, or cut the
    power. After a cut nothing passes until release(), so that the utility
    meets a unit that stays off."""

    def __init__(self, bridge, rule):
        self.bridge = bridge
        self.rule = rule
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.socket.settimeout(0.05)
        self.address = self.socket.getsockname()
        self.client = None
        self.blocked = False
        self.dropped = 0
        self.lose = set()
        self.seen = {}
        self.cuts = 0
        self.running = True
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def count(self, name):
        self.seen[name] = self.seen.get(name, 0) + 1
        return self.seen[name]

    def serve(self):
        while self.running:
            try:
                datagram, source = self.socket.recvfrom(65536)
            except socket.timeout:
                continue
            except OSError:
                return
            if source == self.bridge:
                key = datagram[2:6]
                if self.blocked or key in self.lose:
                    self.lose.discard(key)
                    self.dropped += 1
                    continue
                if self.client:
                    self.socket.sendto(datagram, self.client)
                continue
            self.client = source
            if self.blocked:
                self.dropped += 1
                continue
            command = decode_command(datagram)
            action = self.rule(self, command) if command else "forward"
            if action == "cut":
                self.cuts += 1
                self.blocked = True
                self.on_cut()
                continue
            if action == "lose reply":
                self.lose.add(datagram[2:6])
            self.socket.sendto(datagram, self.bridge)

    def on_cut(self):
        pass

    def release(self):
        self.blocked = False

    def close(self):
        self.running = False
        self.thread.join(2)
        self.socket.close()


def flash_operation(command, operation):
    return command.writes and command.word_at(p.FLASH_COMMAND) == operation


# ==========================================================================
# Case steps
# ==========================================================================

class Case:
    def __init__(self, name, folder, args):
        self.name = name
        self.folder = folder
        self.args = args
        self.lines = []
        self.runs = []

    def note(self, text):
        self.lines.append(text)

    def cmdu(self, unit, *args, timeout=1800, expect=None, options=(), program=None):
        arguments = ["--unit", f"{unit[0]}:{unit[1]}", "--json"] + TIMES + list(options) + [str(a) for a in args]
        try:
            result = utility.run(arguments, timeout=timeout, program=program)
        except utility.Missing as error:
            raise CaseFailure(str(error))
        self.runs.append(result)
        with open(os.path.join(self.folder, "cmdu.txt"), "a") as log:
            log.write(result.describe() + "\n\n")
        self.note(f"cmdu {args[0]}: exit {result.code} in {result.wall:.1f} s")
        if expect is not None:
            require(result.code == expect, f"cmdu {' '.join(str(a) for a in args)} exit {result.code}, want {expect}: "
                    f"{result.err.strip().splitlines()[-1] if result.err.strip() else ''}")
        return result

    def json_of(self, result):
        try:
            return result.json()
        except ValueError:
            raise CaseFailure(f"cmdu {result.args[-1]}: output is not one JSON object")


def client(unit):
    return Client(unit, timeout=1.5, retries=4)


def image_loaded(path, expect):
    run = subprocess.run([sys.executable, IMAGE_SELECT, path, "--expect", expect], cwd=ROOT, capture_output=True,
                         text=True)
    line = next((x for x in run.stdout.splitlines() if x.startswith("image_select: loads")), None)
    return run.returncode == 0 and line is not None, line or run.stdout.strip()[-200:] or run.stderr.strip()[-200:]


def check_reloads(case, expected):
    """The image-selection model on each flash dump of a restart."""
    require(os.path.isfile(IMAGE_SELECT), "scripts/image_select.py is missing")
    found = sorted((int(m.group(1)), name) for name in os.listdir(case.folder)
                   for m in [re.fullmatch(r"reload_(\d+)\.bin", name)] if m)
    names = [name for _, name in found]
    require(len(names) == len(expected), f"{len(names)} restarts, want {len(expected)} ({', '.join(expected)})")
    for name, want in zip(names, expected):
        ok, line = image_loaded(os.path.join(case.folder, name), want)
        require(ok, f"{name}: want {want}: {line}")
        case.note(f"{name}: {line}")


def unit_state(unit, length):
    with client(unit) as host:
        host.wait_flash()
        return {"build_id": host.value(p.BUILD_ID), "boot_state": host.value(p.BOOT_STATE) & 0xF,
                "record": boot_record(host), "crc": host.flash_crc(0, length) if length else None}


# ==========================================================================
# Status, configure and save
# ==========================================================================

def read_words(host, addresses):
    out = {}
    ordered = sorted(addresses)
    start = 0
    while start < len(ordered):
        end = start
        while end + 1 < len(ordered) and ordered[end + 1] == ordered[end] + 1 and end + 1 - start < p.MAX_BURST:
            end += 1
        values = host.words(ordered[start], end - start + 1)
        out.update(zip(ordered[start:end + 1], values))
        start = end + 1
    return out


def strip_coefficients(config):
    """The file without its coefficient arrays, which cannot be read back."""
    out = json.loads(json.dumps(config))
    for beam in out.get("compressor", {}).values():
        for entry in beam.values():
            for key in [k for k in entry if k.startswith("bank") and k[-5:] in ("_real", "_imag")]:
                del entry[key]
            entry.pop("coefficients", None)
    return out


def differences(a, b, prefix=""):
    out = []
    for key in sorted(set(a) | set(b)):
        name = f"{prefix}{key}"
        if key not in a or key not in b:
            out.append(f"{name} only in {'the saved file' if key in b else 'the loaded file'}")
        elif isinstance(a[key], dict) and isinstance(b[key], dict):
            out += differences(a[key], b[key], name + ".")
        elif a[key] != b[key]:
            out.append(f"{name}: {str(a[key])[:40]} against {str(b[key])[:40]}")
    return out


def case_status_config(case, bench_binary, build):
    require(os.path.isfile(CONFIG), "cfg/unit.toml is missing")
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    flash = os.path.join(case.folder, "flash_start.bin")
    with open(flash, "wb") as handle:
        handle.write(boot_cases.synthetic_flash("blank", build=build))
    bench = Bench(bench_binary, case.folder, case.name, ["--flash-image", flash],
                  "upgrade" if build & 0x8000 else "shipping")
    try:
        unit = bench.start()
        with client(unit) as host:
            host.wait_flash()
            truth = {"build_id": host.value(p.BUILD_ID), "protect": host.value(p.FLASH_PROTECT),
                     "flash_id": host.value(p.FLASH_ID), "boot": host.value(p.BOOT_STATE) & 0xF}
        require(truth["build_id"] == build, f"BUILD_ID 0x{truth['build_id']:08X}, the bench is not this build")

        # Status
        status = case.json_of(case.cmdu(unit, "status", expect=0))
        want = {"build_id": build, "build": "upgrade" if build & 0x8000 else "shipping",
                "version": p.VERSION_TEXT}
        for key, value in want.items():
            require(status.get(key) == value, f"status {key} {status.get(key)!r}, want {value!r}")
        require(status["flash"]["id"] == truth["flash_id"] and status["flash"]["protect"] == truth["protect"],
                f"status flash {status['flash']}, unit FLASH_ID 0x{truth['flash_id']:06X} "
                f"FLASH_PROTECT 0x{truth['protect']:06X}")
        require(status["flash"]["faults"] == [], f"status flash faults {status['flash']['faults']}")
        require(status["boot"]["state"] == truth["boot"], f"status boot {status['boot']}, unit {truth['boot']}")
        require(status["decision"]["upgrade_build"] == bool(build & 0x8000), "status decision.upgrade_build")
        require(len(status["beams"]) == 4 and len(status["compressors"]) == 8, "status lists of beams, compressors")
        case.note(f"status: BUILD_ID 0x{status['build_id']:08X}, boot state {status['boot']['state']}, "
                  f"flash 0x{status['flash']['id']:06X} 0x{status['flash']['protect']:06X}")

        # Configure, then every word that reads back against the file
        result = case.json_of(case.cmdu(unit, "configure", "--hold", CONFIG, expect=0))
        require(result.get("mismatches") == [], f"configure mismatches {result.get('mismatches')}")
        words = config_files.readable_words(config, bool(build & 0x8000))
        if case.args.plant:
            words[0x01C1] ^= 1
        with client(unit) as host:
            read = read_words(host, words)
        wrong = [a for a in sorted(words) if read[a] != words[a]]
        require(not wrong, f"{len(wrong)} words differ from the file after configure, first 0x{wrong[0]:04X} "
                f"0x{read[wrong[0]]:08X} want 0x{words[wrong[0]]:08X}" if wrong else "")
        case.note(f"configure: {result.get('written')} written, {result.get('compared')} compared; "
                  f"{len(words)} words read back by the case, all equal")

        # Save, parsed and compared with the loaded file
        saved_path = os.path.join(case.folder, "saved.toml")
        saved = case.json_of(case.cmdu(unit, "save", saved_path, expect=0))
        with open(saved_path, "rb") as handle:
            saved_config = tomllib.load(handle)
        loaded = strip_coefficients(config)
        if not build & 0x8000:
            loaded.pop("upgrade", None)
        found = differences(loaded, strip_coefficients(saved_config))
        require(not found, "saved file differs: " + "; ".join(found[:5]))
        for beam in saved_config["compressor"].values():
            for entry in beam.values():
                require(entry.get("coefficients") == "write-only", "saved compressor without write-only marker")
        case.note(f"save: {saved.get('words')} words, equal to cfg/unit.toml but for the coefficients")

        # With the coefficients of the file, a save from the upgrade build
        # differs from it only in its comments
        full_path = os.path.join(case.folder, "saved_full.toml")
        case.cmdu(unit, "save", "--coefficients", CONFIG, full_path, expect=0)
        with open(full_path) as handle:
            saved_lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
        with open(CONFIG) as handle:
            config_lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
        if build & 0x8000:
            differ = [i for i, (a, b) in enumerate(zip(saved_lines, config_lines)) if a != b]
            require(len(saved_lines) == len(config_lines) and not differ,
                    f"save --coefficients differs from cfg/unit.toml: {len(saved_lines)} lines against "
                    f"{len(config_lines)}, first differing line {differ[0] + 1 if differ else len(saved_lines)}")
            case.note("save --coefficients: equal to cfg/unit.toml line for line but for the comments")
        else:
            with open(full_path, "rb") as handle:
                full = tomllib.load(handle)
            config.pop("upgrade", None)
            require(full == config, "save --coefficients differs from cfg/unit.toml but for its upgrade section")
            case.note("save --coefficients: equal to cfg/unit.toml but for its upgrade section")
        case.note(bench.stop())
    finally:
        bench.kill()


# ==========================================================================
# Upgrade
# ==========================================================================

def upgrade_setup(case, image_data=None, flash_data=None):
    flash = os.path.join(case.folder, "flash_start.bin")
    with open(flash, "wb") as handle:
        handle.write(flash_data or boot_cases.synthetic_flash("blank", build=p.UPGRADE_BUILD))
    image = os.path.join(case.folder, "upgrade.bit")
    if image_data is None:
        image_data = boot_cases.bitstream(3, 48, usercode=p.UPGRADE_BUILD)
    with open(image, "wb") as handle:
        handle.write(image_data)
    return flash, image, image_data


# A large image is compared in the flash dump of the reload instead of by a
# CRC through the port, which would cost the load's read-back time again
def check_installed(case, unit, image_data, result, dump=None):
    outcome = case.json_of(result)
    require(outcome.get("outcome") == "installed", f"outcome {outcome.get('outcome')!r}, want 'installed'")
    require(outcome.get("build_id") == p.UPGRADE_BUILD and outcome.get("boot_state") == 3,
            f"upgrade result BUILD_ID {outcome.get('build_id')}, boot state {outcome.get('boot_state')}")
    state = unit_state(unit, None if dump else len(image_data))
    require(state["build_id"] == p.UPGRADE_BUILD, f"BUILD_ID 0x{state['build_id']:08X} after the upgrade")
    require(state["boot_state"] == 3, f"BOOT_STATE {state['boot_state']}, want 3")
    require(state["record"] == [ARM, START, CONFIRM, BLANK],
            "boot record " + " ".join(f"{w:08X}" for w in state["record"]))
    want = image_data[:-1] + bytes([image_data[-1] ^ case.args.plant])
    crc = zlib.crc32(want)
    if dump:
        require(os.path.isfile(dump), f"{os.path.basename(dump)} is missing")
        with open(dump, "rb") as handle:
            held = handle.read(len(want))
        first = next((i for i, (a, b) in enumerate(zip(held, want)) if a != b), None)
        require(held == want, f"{os.path.basename(dump)} differs from the image at byte {first}")
        case.note(f"unit: BUILD_ID 0x{state['build_id']:08X}, BOOT_STATE 3, record ARM START CONFIRM, "
                  f"{os.path.basename(dump)} holds the image (CRC 0x{crc:08X})")
        return
    require(state["crc"] == crc, f"working region CRC 0x{state['crc']:08X}, image 0x{crc:08X}")
    case.note(f"unit: BUILD_ID 0x{state['build_id']:08X}, BOOT_STATE 3, record ARM START CONFIRM, CRC 0x{crc:08X}")


def case_upgrade_installed(case, binary, rule=None, expect_lost=False):
    flash, image, data = upgrade_setup(case)
    bench = Bench(binary, case.folder, case.name, ["--flash-image", flash])
    relay = None
    try:
        unit = bench.start()
        target = unit
        if rule:
            relay = Relay(unit, rule)
            target = relay.address
        result = case.cmdu(target, "upgrade", *WAITS, image, expect=0)
        if relay:
            require(not expect_lost or relay.dropped == 5, f"{relay.dropped} replies lost, want 5")
            case.note(f"relay: {relay.dropped} replies lost, commands seen {relay.seen}")
        check_installed(case, unit, data, result)
        case.note(bench.stop())
        check_reloads(case, ["working"])
    finally:
        if relay:
            relay.close()
        bench.kill()


def lose_replies(relay, command):
    """Replies lost to the first erase, to programs 3 and 17, to a page
    buffer burst and to a flash state poll during the second erase."""
    if flash_operation(command, p.OP_ERASE):
        return "lose reply" if relay.count("erase") == 1 else "forward"
    if flash_operation(command, p.OP_PROGRAM):
        return "lose reply" if relay.count("program") in (3, 17) else "forward"
    if command.writes and command.covers(p.PAGE_BUFFER):
        return "lose reply" if relay.count("page buffer") == 9 else "forward"
    if command.opcode in (p.READ, p.BURST_READ) and command.covers(p.FLASH_STATE) and relay.seen.get("erase") == 2:
        return "lose reply" if relay.count("poll in erase") == 2 else "forward"
    return "forward"


def case_upgrade_refused(case, binary, options, image_data, reason):
    if case.args.plant:
        options, image_data = [], None
    flash, image, data = upgrade_setup(case, image_data)
    bench = Bench(binary, case.folder, case.name, ["--flash-image", flash] + options)
    try:
        unit = bench.start()
        before = unit_state(unit, len(data))
        result = case.cmdu(unit, "upgrade", *WAITS, image, expect=7)
        outcome = case.json_of(result)
        require(outcome.get("outcome") == "refused", f"outcome {outcome.get('outcome')!r}, want 'refused'")
        text = (outcome.get("reason") or "") + result.err
        require(re.search(reason, text, re.I), f"refusal does not name {reason}: {outcome.get('reason')!r}")
        after = unit_state(unit, len(data))
        require(after == before, f"unit changed by a refused upgrade: {before} then {after}")
        case.note(f"refused: {outcome.get('reason')}; record and working region unchanged")
        case.note(bench.stop())
        check_reloads(case, [])
    finally:
        bench.kill()


def case_upgrade_power_cut(case, binary):
    """Power cut at the tenth page program, the utility left facing a dead
    unit, then the same command run again."""
    flash, image, data = upgrade_setup(case)
    bench = Bench(binary, case.folder, case.name, ["--flash-image", flash, "--power-off-us", "200"])

    def rule(relay, command):
        if flash_operation(command, p.OP_PROGRAM) and relay.count("program") == 10 and relay.cuts == 0:
            return "cut"
        return "forward"

    relay = None
    try:
        unit = bench.start()
        relay = Relay(unit, rule)
        relay.on_cut = bench.power_cut
        first = case.cmdu(relay.address, "upgrade", "--reload-timeout", "10", image, options=["--retries", "2"])
        require(relay.cuts == 1, "the power was not cut")
        require(first.code == 4, f"first run exit {first.code} after the power cut, want 4 (no reply)")
        relay.release()
        with client(unit) as host:
            host.wait_flash()
            case.note(f"after the cut: BOOT_STATE {host.value(p.BOOT_STATE) & 0xF}, "
                      f"BUILD_ID 0x{host.value(p.BUILD_ID):08X}")
        result = case.cmdu(relay.address, "upgrade", *WAITS, image, expect=0)
        check_installed(case, unit, data, result)
        case.note(bench.stop())

        # The cut left sector 0 without a preamble, so the golden image
        # loads until the rerun's REBOOT; a trial that ran out meanwhile
        # adds one more golden start.
        dumps = sorted(n for n in os.listdir(case.folder) if re.fullmatch(r"reload_\d+\.bin", n))
        require(len(dumps) in (2, 3), f"{len(dumps)} restarts, want the cut, maybe a fall back, and the reload")
        check_reloads(case, ["golden"] * (len(dumps) - 1) + ["working"])
    finally:
        if relay:
            relay.close()
        bench.kill()


# H-13: the working image is written and its CRC reads back, but it does not
# configure at the reload, so the golden image runs its trial in its place.
# The shipping build stands for the golden image, whose USERCODE it reports.
def case_upgrade_golden_runs(case, binary):
    data = boot_cases.bitstream(3, 48, usercode=p.UPGRADE_BUILD)
    flash, image, data = upgrade_setup(case, data, boot_cases.synthetic_flash("blank", build=p.SHIPPING_BUILD))
    # Byte 7 of frame 20, past the four bytes of LSC_PROG_INCR_RTI
    frame = data.find(bytes([0x82, 0x91])) + 4 + 20 * (boot_cases.FRAME_BYTES + 3) + 7
    bench = Bench(binary, case.folder, case.name, ["--flash-image", flash, "--corrupt-at-reboot", hex(frame)],
                  "shipping")
    program = os.path.join(HERE, "fallback_ignored.py") if case.args.plant else None
    try:
        unit = bench.start()
        result = case.cmdu(unit, "upgrade", *WAITS, image, program=program)
        outcome = case.json_of(result)
        reason = outcome.get("reason") or ""
        require(result.code == 8 and outcome.get("outcome") == "fallback",
                f"cmdu upgrade exit {result.code}, outcome {outcome.get('outcome')!r}, want 8 and 'fallback'")
        require(outcome.get("build_id") == p.SHIPPING_BUILD and outcome.get("boot_state") == 2,
                f"reported BUILD_ID {outcome.get('build_id')}, boot state {outcome.get('boot_state')}, "
                f"want the golden image's 0x{p.SHIPPING_BUILD:08X} in state 2")
        require("golden image runs" in reason and "boot state 2" in reason, f"the fall back is not named: {reason!r}")
        require(outcome.get("crc") == zlib.crc32(data), f"CRC {outcome.get('crc')} read back, the image was not written")
        case.note(f"cmdu: exit 8, outcome fallback, BUILD_ID 0x{outcome['build_id']:08X}, boot state 2, {reason}")

        # Left unconfirmed, the golden image's trial runs out and falls back
        with client(unit) as host:
            deadline = time.monotonic() + 120
            while host.value(p.BOOT_STATE) & 0xF != 4:
                require(time.monotonic() < deadline, "the golden image's trial did not fall back within 120 s")
                time.sleep(0.2)
            host.wait_flash()
            build, record = host.value(p.BUILD_ID), boot_record(host)
        require(build == p.SHIPPING_BUILD, f"BUILD_ID 0x{build:08X} after the fall back")
        require(record == [ARM, START, BLANK, FAIL], "boot record " + " ".join(f"{w:08X}" for w in record))
        case.note("unit: BOOT_STATE 4, record ARM START FAIL, BUILD_ID of the golden image")
        case.note(bench.stop())
        check_reloads(case, ["golden", "golden"])
    finally:
        bench.kill()


def bench_log(case, pattern, what):
    with open(os.path.join(case.folder, "bench.txt")) as handle:
        found = [m for m in (re.search(pattern, line) for line in handle) if m]
    require(found, f"the testbench log has no {what}")
    return found


def case_upgrade_load(case, binary):
    """The real upgrade bitstream into the flash image of a shipped unit."""
    image_path, flash_path = case.args.load_image, case.args.load_flash
    for path in (image_path, flash_path):
        require(path and os.path.isfile(path), f"{path} is missing (make upgrade upgrade-flash)")
    with open(image_path, "rb") as handle:
        data = handle.read()
    flash = os.path.join(case.folder, "flash_start.bin")
    with open(flash, "wb") as handle:
        handle.write(boot_cases.shipped_flash(flash_path, "blank"))
    bench = Bench(binary, case.folder, case.name, ["--flash-image", flash])
    started = time.monotonic()
    try:
        unit = bench.start()

        # The upgrade build runs before the load as well, so the unit already
        # reports U with a blank record. Without --force the utility would
        # read the CRC of the working region first to rule out an unchanged
        # image, 1.7 s of device time that a shipped unit never spends.
        result = case.cmdu(unit, "upgrade", "--force", *WAITS, image_path, expect=0, timeout=4 * 3600,
                           options=["--poll", "0.002"])
        crc_lines = [line for line in result.err.splitlines() if line.startswith("upgrade: crc ")]
        require(crc_lines == [f"upgrade: crc 0x{zlib.crc32(data):08X}"],
                f"CRC lines {crc_lines}, want the image's 0x{zlib.crc32(data):08X}")
        check_installed(case, unit, data, result, os.path.join(case.folder, "reload_1.bin"))
        summary = bench.stop()

        reboot = bench_log(case, r"^\s*([\d.]+) us  bridge: REBOOT written", "REBOOT write")
        reload = bench_log(case, r"^\s*([\d.]+) us  restart 1 by PROGRAMN", "reload by PROGRAMN")
        confirm = bench_log(case, rf"^\s*([\d.]+) us  bridge: BOOT_CONFIRM {p.UPGRADE_BUILD:08x} written",
                            f"BOOT_CONFIRM of 0x{p.UPGRADE_BUILD:08X}")
        pages = bench_log(case, r"bridge: (\d+) page programs in ([\d.]+) ms simulated \(([\d.]+) us each\)",
                          "page program count")
        total = bench_log(case, r"simulated ([\d.]+) ms in (\d+) s", "simulated and wall time")
        want_pages = (len(data) + 255) // 256 + 1
        require(int(pages[-1].group(1)) >= want_pages,
                f"{pages[-1].group(1)} page programs, want {want_pages} with the ARM word")
        case.note(f"{crc_lines[0]}; REBOOT at {float(reboot[0].group(1)) / 1e3:.3f} ms, reload at "
                  f"{float(reload[0].group(1)) / 1e3:.3f} ms, trial confirmed by BOOT_CONFIRM 0x{p.UPGRADE_BUILD:08X} "
                  f"at {float(confirm[0].group(1)) / 1e3:.3f} ms of simulated time")
        case.note(f"{pages[-1].group(1)} page programs, {pages[-1].group(3)} us each")
        case.note(f"simulated {float(total[-1].group(1)) / 1e3:.3f} s in {total[-1].group(2)} s of testbench wall time, "
                  f"case {time.monotonic() - started:.0f} s; cmdu exit {result.code}")
        case.note(summary)
        check_reloads(case, ["working"])
    finally:
        bench.kill()


# ==========================================================================
# Case table
# ==========================================================================

def foreign_image():
    return boot_cases.bitstream(3, 48, usercode=0x12348102)


CASES = {
    "status_config_shipping": ("ci", lambda c, a: case_status_config(c, a.shipping, p.SHIPPING_BUILD)),
    "status_config_upgrade": ("ci", lambda c, a: case_status_config(c, a.upgrade, p.UPGRADE_BUILD)),
    "upgrade_installed": ("ci", lambda c, a: case_upgrade_installed(c, a.upgrade)),
    "upgrade_unprotected": ("ci", lambda c, a: case_upgrade_refused(
        c, a.upgrade, ["--flash-status", "600000"], None, "flash check|protect|SRP")),
    "upgrade_foreign_identity": ("ci", lambda c, a: case_upgrade_refused(
        c, a.upgrade, [], foreign_image(), "usercode|identity|0x1234")),
    "upgrade_power_cut": ("ci", lambda c, a: case_upgrade_power_cut(c, a.upgrade)),
    "upgrade_lost_replies": ("ci", lambda c, a: case_upgrade_installed(c, a.upgrade, lose_replies, True)),
    "upgrade_golden_runs": ("ci", lambda c, a: case_upgrade_golden_runs(c, a.shipping)),
    "upgrade_load_full": ("load", lambda c, a: case_upgrade_load(c, a.upgrade)),
}


def run_case(name, args):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("cmdu.txt", "result.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    case = Case(name, folder, args)
    started = time.monotonic()
    try:
        CASES[name][1](case, args)
        passed, detail = True, ""
    except CaseFailure as error:
        passed, detail = False, str(error)
    except (NoReply, AssertionError, OSError, KeyError, TypeError, ValueError) as error:
        passed, detail = False, f"{type(error).__name__}: {error}"
    wall = time.monotonic() - started
    if args.plant:
        passed, detail = not passed, f"plant caught: {detail}" if not passed else "plant NOT caught"
    with open(os.path.join(folder, "result.txt"), "w") as handle:
        handle.write(f"{'PASS' if passed else 'FAIL'} {name} {wall:.0f} s {detail}\n")
        handle.write("\n".join(case.lines) + "\n")
    return name, passed, wall, detail, case.lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bridge_cases.py")
    parser.add_argument("--shipping", required=True, help="testbench binary of the shipping build")
    parser.add_argument("--upgrade", required=True, help="testbench binary of the upgrade build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", default="ci", choices=("ci", "load"))
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--load-image")
    parser.add_argument("--load-flash")
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args(argv)
    args.out = os.path.abspath(args.out)
    unknown = set(args.case) - set(CASES)
    if unknown:
        parser.error(f"no such case {sorted(unknown)}")
    chosen = args.case or [name for name, (group, _) in CASES.items() if group == args.set]
    os.makedirs(args.out, exist_ok=True)

    started = time.monotonic()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, wall, detail, lines in pool.map(lambda n: run_case(n, args), chosen):
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name:26s} {wall:6.0f} s  {detail}", flush=True)
            for line in lines:
                print(f"    {line}", flush=True)
    print(f"{len(chosen) - failed} passed, {failed} failed ({time.monotonic() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
