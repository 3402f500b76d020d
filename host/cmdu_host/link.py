# ==========================================================================
# link.py   Command engine over UDP
# ==========================================================================

import secrets
import select
import socket
import struct
import sys
import time

from . import registers

MAGIC      = 0x4343
BURST      = 64
READ       = 1
WRITE      = 2
BURST_WRITE = 3
BURST_READ = 4


# ==========================================================================
# Outcomes that end a command with their own exit status
# ==========================================================================

class HostError(Exception):
    exit_status = 1


class UsageError(HostError):
    exit_status = 2


class FileError(HostError):
    exit_status = 3


class NoReply(HostError):
    exit_status = 4


class UnitRefused(HostError):
    exit_status = 5

    def __init__(self, status, operation, address):
        super().__init__(f"status {status} ({registers.status_name(status)}) for {operation} 0x{address:04X}")
        self.status = status
        self.address = address


class CheckFailed(HostError):
    exit_status = 6


class Refused(HostError):
    exit_status = 7


class NotConfirmed(HostError):
    exit_status = 8


class Loss(HostError):
    exit_status = 9


def note(text):
    print(f"cmdu: {text}", file=sys.stderr, flush=True)


def parse_address(text, default_port):
    host, _, port = text.partition(":")
    try:
        socket.inet_aton(host)
        number = int(port, 0) if port else default_port
    except (OSError, ValueError):
        raise UsageError(f"{text} is not ADDRESS[:PORT]") from None
    if not 0 <= number <= 65535 or host.count(".") != 3:
        raise UsageError(f"{text} is not ADDRESS[:PORT]")
    return host, number


# ==========================================================================
# Engine
# ==========================================================================

class Engine:
    """One socket, one session, stop-and-wait commands with retransmission."""

    def __init__(self, unit, bind=("0.0.0.0", 0), timeout=0.25, retries=4, verbose=False):
        self.unit = unit
        self.timeout = timeout
        self.retries = retries
        self.verbose = verbose
        self.replies = 0
        self.ignored = 0
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        try:
            self.socket.bind(bind)
        except OSError as error:
            raise UsageError(f"cannot bind {bind[0]}:{bind[1]}: {error.strerror}") from None
        self.new_session()

    def close(self):
        self.socket.close()

    def new_session(self):
        drawn = secrets.randbits(32)
        self.session = drawn >> 16
        self.sequence = drawn & 0xFFFF

    def target(self):
        return f"{self.unit[0]}:{self.unit[1]}"

    def exchange(self, opcode, address, count=1, data=b"", attempts=None):
        """Sends one command until its reply comes. Returns the status and
        the read words."""
        attempts = self.retries + 1 if attempts is None else attempts
        datagram = struct.pack(">HHHBBI", MAGIC, self.session, self.sequence, opcode, count, address) + data
        for attempt in range(attempts):
            if attempt and self.verbose:
                note(f"retransmission {attempt} of {self.operation(opcode)} 0x{address:04X}")
            try:
                self.socket.sendto(datagram, self.unit)
            except OSError as error:
                if self.verbose:
                    note(f"send to {self.target()} failed: {error.strerror}")
            reply = self.wait(datagram, opcode, count, address, time.monotonic() + self.timeout)
            if reply is not None:
                self.sequence = (self.sequence + 1) & 0xFFFF
                self.replies += 1
                return reply

        # Executed or not, the next number could be stale, so a new session
        self.new_session()
        raise NoReply(f"no reply from {self.target()} to {self.operation(opcode)} 0x{address:04X} "
                      f"after {attempts} attempts")

    def wait(self, datagram, opcode, count, address, deadline):
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            ready, _, _ = select.select([self.socket], [], [], left)
            if not ready:
                return None
            try:
                payload, source = self.socket.recvfrom(65536)
            except OSError:
                continue
            reply = self.match(payload, source, datagram, opcode, count)
            if reply is not None:
                return reply
            self.ignored += 1
            if self.verbose:
                note(f"ignored {len(payload)} bytes from {source[0]}:{source[1]}")

    def match(self, payload, source, datagram, opcode, count):
        if source != self.unit or len(payload) < 16 or payload[:2] != datagram[:2]:
            return None
        if payload[2:6] != datagram[2:6] or payload[6] != opcode | 0x80 or payload[7:12] != datagram[7:12]:
            return None
        status = payload[12]
        reading = opcode in (READ, BURST_READ) and status == registers.OK
        if len(payload) != (16 + 4 * count if reading else 16):
            return None
        words = list(struct.unpack(f">{count}I", payload[16:])) if reading else []
        return status, words

    @staticmethod
    def operation(opcode):
        return "read" if opcode in (READ, BURST_READ) else "write"

    # ----------------------------------------------------------------------
    # Register access
    # ----------------------------------------------------------------------

    def read_burst(self, address, count=1):
        return self.exchange(READ if count == 1 else BURST_READ, address, count)

    def write_burst(self, address, words, attempts=None):
        data = struct.pack(f">{len(words)}I", *(word & 0xFFFFFFFF for word in words))
        return self.exchange(WRITE if len(words) == 1 else BURST_WRITE, address, len(words), data, attempts)[0]

    def read(self, address, count=1):
        words = []
        for start in range(address, address + count, BURST):
            length = min(BURST, address + count - start)
            status, data = self.read_burst(start, length)
            if status != registers.OK:
                raise UnitRefused(status, "read", start)
            words += data
        return words

    def read_word(self, address):
        return self.read(address)[0]

    def write(self, address, words):
        if isinstance(words, int):
            words = [words]
        for offset in range(0, len(words), BURST):
            status = self.write_burst(address + offset, words[offset:offset + BURST])
            if status != registers.OK:
                raise UnitRefused(status, "write", address + offset)

    def start(self):
        """First command of a run: a read of ID, in a second session when
        the first draw meets the unit's last session."""
        try:
            return self.read_word(registers.ID)
        except NoReply:
            if self.verbose:
                note("no reply to the first read of ID, drawing a new session")
            self.new_session()
            return self.read_word(registers.ID)

    def probe(self, unit):
        """Whether anything answers a read of ID at `unit`, in a session of
        its own."""
        saved = self.unit, self.session, self.sequence
        self.unit = unit
        self.new_session()
        try:
            self.read_word(registers.ID)
            return True
        except UnitRefused:
            return True
        except NoReply:
            return False
        finally:
            self.unit, self.session, self.sequence = saved
