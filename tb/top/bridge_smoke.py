# ==========================================================================
# bridge_smoke.py   Raw command datagrams through the bridge mode
# ==========================================================================

"""python3 tb/top/bridge_smoke.py --bin BINARY --out DIR [--build-id HEX] [--start-timeout S]

Starts the testbench in bridge mode with reply 6 dropped and a power cut
at datagram 10, and drives it with hand-built command datagrams: identity
and build, a SCRATCH write and read-back, a lost reply answered from the
stored reply, the power cut, a cut by SIGUSR1, and the stop datagram.
Without --build-id, BUILD_ID must be the shipping value that VERSION gives."""

import argparse
import json
import os
import re
import signal
import socket
import struct
import subprocess
import sys
import time

import pcap_check

ID, VERSION, SCRATCH, BUILD_ID = 0x0000, 0x0001, 0x0002, 0x0007
COMMANDS, REPLAYS = 0x0214, 0x0215
READ, WRITE = 1, 2

DROPPED_REPLY = 6
CUT_DATAGRAM = 10
SUMMARY = re.compile(r"^bridge_smoke: (\d+) passed, (\d+) failed$")
COUNTS = re.compile(r"^bridge: to the unit (\d+) datagrams, (\d+) delivered, (\d+) dropped, (\d+) dropped while off, "
                    r"(\d+) too long; from the unit (\d+) forwarded, (\d+) dropped, (\d+) data counted, "
                    r"(\d+) to other hosts; (\d+) power cuts, (\d+) restarts; ended by (.+)$")


class Failure(Exception):
    pass


class Host:
    """Stop-and-wait sender of command datagrams, counting what it sends."""

    def __init__(self, port, timeout):
        self.unit = ("127.0.0.1", port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.timeout = timeout
        self.session = 0x5B00 | (os.getpid() & 0xFF)
        self.sequence = 0
        self.sent = 0
        self.replies = []

    def datagram(self, opcode, address, data=()):
        self.sequence = (self.sequence + 1) & 0xFFFF
        return (struct.pack(">HHHBBI", 0x4343, self.session, self.sequence, opcode, 1, address) +
                b"".join(struct.pack(">I", value) for value in data))

    def send(self, payload):
        self.socket.sendto(payload, self.unit)
        self.sent += 1

    def receive(self, payload, wait):
        """The reply to this datagram, or None after wait seconds."""
        end = time.monotonic() + wait
        while True:
            left = end - time.monotonic()
            if left <= 0:
                return None
            self.socket.settimeout(left)
            try:
                reply, _ = self.socket.recvfrom(2048)
            except socket.timeout:
                return None
            if len(reply) >= 16 and reply[:6] == payload[:6] and reply[6] == payload[6] | 0x80:
                self.replies.append(reply)
                return reply

    def command(self, payload, tries=4):
        """Status and data words, sending again after each time-out."""
        for _ in range(tries):
            self.send(payload)
            reply = self.receive(payload, self.timeout)
            if reply is not None:
                words = [value for (value,) in struct.iter_unpack(">I", reply[16:])]
                return reply[12], words, reply
        raise Failure(f"no reply to sequence {payload[4] << 8 | payload[5]} after {tries} tries")

    def read(self, address):
        status, words, _ = self.command(self.datagram(READ, address))
        if status != 0 or len(words) != 1:
            raise Failure(f"read of {address:04x}: status {status}, {len(words)} words")
        return words[0]

    def write(self, address, value):
        status, _, _ = self.command(self.datagram(WRITE, address, [value]))
        if status != 0:
            raise Failure(f"write of {value:08x} to {address:04x}: status {status}")


def expect(condition, message, results):
    results.append((bool(condition), message))
    print(f"{'ok  ' if condition else 'FAIL'} {message}", flush=True)


def wait_for_bridge(process, info, limit):
    end = time.monotonic() + limit
    while time.monotonic() < end:
        if process.poll() is not None:
            raise Failure(f"the bridge ended with status {process.returncode} before it came up")
        if os.path.exists(info):
            with open(info) as f:
                return json.load(f)["port"]
        time.sleep(0.2)
    raise Failure(f"the bridge did not come up within {limit:.0f} s")


def numbered(host, count):
    if host.sent != count:
        raise Failure(f"{host.sent} datagrams sent where {count} were planned, a reply came late")


def power_cut_seen(host, marker, results, what):
    """After a cut the control domain has had a hard reset: SCRATCH is
    cleared and COMMANDS counts from zero."""
    scratch = host.read(SCRATCH)
    commands = host.read(COMMANDS)
    expect(scratch == 0 and commands <= 3, f"{what}: SCRATCH {scratch:08x} (was {marker:08x}), "
           f"COMMANDS {commands} after the restart", results)


def session(host, process, build_id, results):
    identity = host.read(ID)
    expect(identity == 0x434D4455, f"ID reads {identity:08x}", results)
    version = host.read(VERSION)
    build = host.read(BUILD_ID)
    want = build_id if build_id is not None else \
        0x434D0000 | ((version >> 16) & 0x7F) << 8 | (version & 0xFF)
    expect(build == want, f"BUILD_ID reads {build:08x}, expected {want:08x} (VERSION {version:08x})", results)

    host.write(SCRATCH, 0x5A5A1234)
    scratch = host.read(SCRATCH)
    expect(scratch == 0x5A5A1234, f"SCRATCH reads {scratch:08x} after the write of 5a5a1234", results)

    # Every datagram so far has had one reply, so this one's reply is
    # dropped, and the same datagram sent again gets the stored reply
    numbered(host, DROPPED_REPLY - 1)
    payload = host.datagram(READ, REPLAYS)
    host.send(payload)
    lost = host.receive(payload, host.timeout)
    expect(lost is None, f"reply to datagram {DROPPED_REPLY} dropped by the bridge", results)
    host.send(payload)
    replayed = host.receive(payload, host.timeout)
    before = struct.unpack(">I", replayed[16:20])[0] if replayed is not None and len(replayed) >= 20 else None
    after = host.read(REPLAYS)
    expect(before is not None and after == before + 1, f"datagram {DROPPED_REPLY} sent again: stored reply with REPLAYS "
           f"{before}, REPLAYS now {after}", results)

    # The datagram after this write cuts the power before it reaches the
    # unit, and it is sent again until the restarted unit answers
    numbered(host, CUT_DATAGRAM - 2)
    host.write(SCRATCH, 0xC0DE0009)
    started = time.monotonic()
    power_cut_seen(host, 0xC0DE0009, results, f"power cut at datagram {CUT_DATAGRAM}")
    print(f"     power cut at datagram {CUT_DATAGRAM}: answered again after {time.monotonic() - started:.1f} s",
          flush=True)

    host.write(SCRATCH, 0xC0DE0010)
    process.send_signal(signal.SIGUSR1)
    time.sleep(1.0)
    power_cut_seen(host, 0xC0DE0010, results, "power cut by SIGUSR1")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bridge_smoke.py")
    parser.add_argument("--bin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build-id", type=lambda text: int(text, 16))
    parser.add_argument("--start-timeout", type=float, default=300)
    parser.add_argument("--reply-timeout", type=float, default=3)
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    info = os.path.join(args.out, "bridge.json")
    log_path = os.path.join(args.out, "log.txt")
    pcap = os.path.join(args.out, "unit.pcap")
    for path in (info, pcap):
        if os.path.exists(path):
            os.remove(path)
    command = [args.bin, "--name", "bridge_smoke", "--bridge", "--bridge-info", info, "--pcap", pcap,
               "--dump-dir", args.out, "--drop-from-unit", str(DROPPED_REPLY), "--power-cut-at", str(CUT_DATAGRAM),
               "--bridge-idle-s", "60"]
    results = []
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            print(f"bridge_smoke: {args.bin} does not start: {error}")
            return 1
        host = None
        try:
            port = wait_for_bridge(process, info, args.start_timeout)
            print(f"     bridge up on port {port} after {time.monotonic() - started:.1f} s", flush=True)
            host = Host(port, args.reply_timeout)
            session(host, process, args.build_id, results)
        except (Failure, OSError, ValueError, KeyError) as error:
            expect(False, str(error), results)
        finally:
            if host is not None:
                host.socket.sendto(b"BRIDGE STOP", host.unit)
            try:
                status = process.wait(timeout=60 if host is not None else 1)
            except subprocess.TimeoutExpired:
                process.terminate()
                status = process.wait(timeout=60)

    # The bench's own summary, counts and capture
    with open(log_path) as f:
        lines = f.read().splitlines()
    summary = [m for m in map(SUMMARY.match, lines) if m]
    counts = [m for m in map(COUNTS.match, lines) if m]
    expect(status == 0 and summary and summary[-1].group(2) == "0",
           f"bridge exit status {status}, {summary[-1].group(0) if summary else 'no summary line'}", results)
    if host is not None:
        want = (host.sent, 1, 2, 2, "stop datagram")
        got = None
        if counts:
            c = counts[-1]
            got = (int(c.group(1)), int(c.group(7)), int(c.group(10)), int(c.group(11)), c.group(12))
        expect(got == want, f"bridge counts (datagrams to the unit, replies dropped, power cuts, restarts, end) "
               f"{got}, expected {want}", results)
        try:
            captured = [pcap_check.udp_of(frame)[1] for _, frame in pcap_check.read_pcap(pcap)]
            missing = [reply for reply in host.replies if reply not in captured]
            expect(not missing, f"{len(captured)} frames captured, {len(missing)} of {len(host.replies)} replies "
                   f"received are not among them", results)
        except (OSError, ValueError) as error:
            expect(False, f"capture: {error}", results)

    failed = sum(1 for ok, _ in results if not ok)
    print(f"bridge_smoke: {len(results) - failed} passed, {failed} failed ({time.monotonic() - started:.0f} s, "
          f"log {log_path})")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
