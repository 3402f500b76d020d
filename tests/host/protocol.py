# ==========================================================================
# protocol.py   Command protocol codec and a plain client
# ==========================================================================

from dataclasses import dataclass, field
import os
import random
import socket
import struct
import sys
import time

SCRIPTS = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts")
if SCRIPTS not in sys.path:
    sys.path.insert(0, SCRIPTS)

import release  # noqa: E402

MAGIC = 0x4343
READ, WRITE, BURST_WRITE, BURST_READ = 1, 2, 3, 4
MAX_BURST = 64
MAX_PAYLOAD = 268

OK, BAD_ADDRESS, IN_RESET, PROTECTED, MALFORMED = 0, 1, 2, 3, 4
STATUS_NAMES = {OK: "ok", BAD_ADDRESS: "bad address", IN_RESET: "domain in reset", PROTECTED: "protected",
                MALFORMED: "malformed"}

# Registers that the tests name
ID, VERSION, SCRATCH, SIZE, SOFT_RESET, CTL_RESET, RESET_STATE, BUILD_ID = 0x0000, 0x0001, 0x0002, 0x0003, \
    0x0004, 0x0005, 0x0006, 0x0007
STATUS, UPTIME = 0x0010, 0x0012
SEQ_SKEW, SEQ_TIMEOUT, SEQ_CTRL, SEQ_STATUS = 0x0100, 0x0101, 0x0102, 0x0103
FZ_THRESHOLD, FZ_BANK, FZ_STATUS = 0x01C1, 0x01C2, 0x01C5
UNIT_MAC_HI, UNIT_MAC_LO, UNIT_IP, CMD_PORT = 0x0200, 0x0201, 0x0202, 0x0203
HOST_MAC_HI, HOST_MAC_LO, HOST_IP, DATA_PORT = 0x0204, 0x0205, 0x0206, 0x0207
COMMANDS, REPLAYS, STALE = 0x0214, 0x0215, 0x0216
FLASH_COMMAND, FLASH_ADDRESS, FLASH_LENGTH, FLASH_STATE, FLASH_CRC, FLASH_ID = 0x0300, 0x0301, 0x0302, 0x0303, \
    0x0304, 0x0305
GOLDEN_BASE, GOLDEN_LIMIT, JUMP_SECTOR, FLASH_PROTECT = 0x0306, 0x0307, 0x0308, 0x0309
REBOOT, BOOT_CONFIRM, BOOT_STATE, BOOT_RECORD, PAGE_BUFFER = 0x0310, 0x0311, 0x0312, 0x0313, 0x0380

ID_VALUE = 0x434D4455
REBOOT_KEY = 0x5245424F
CTL_RESET_KEY = 0x43544C52
SHIPPING_BUILD = release.SHIPPING_BUILD
UPGRADE_BUILD = release.UPGRADE_BUILD
VERSION_VALUE = release.VERSION
VERSION_TEXT = f"{release.MAJOR}.{release.MINOR}"

OP_READ, OP_PROGRAM, OP_ERASE, OP_STATUS, OP_CRC, OP_ID = 1, 2, 3, 4, 5, 6


# ==========================================================================
# Codec
# ==========================================================================

def pack_words(words):
    return b"".join(struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def unpack_words(body):
    return [struct.unpack(">I", body[4 * i:4 * i + 4])[0] for i in range(len(body) // 4)]


@dataclass
class Command:
    session: int
    sequence: int
    opcode: int
    count: int
    address: int
    data: list = field(default_factory=list)
    magic: int = MAGIC
    raw: bytes = b""

    def encode(self):
        head = struct.pack(">HHHBBI", self.magic, self.session, self.sequence, self.opcode, self.count, self.address)
        return head + pack_words(self.data)

    @property
    def writes(self):
        return self.opcode in (WRITE, BURST_WRITE)

    def covers(self, address):
        return self.address <= address < self.address + self.count

    def word_at(self, address):
        return self.data[address - self.address] if self.writes and self.covers(address) else None


def decode_command(payload):
    """None for a datagram that the unit drops without a count."""
    if len(payload) < 12:
        return None
    magic, session, sequence, opcode, count, address = struct.unpack(">HHHBBI", payload[:12])
    if magic != MAGIC:
        return None
    return Command(session, sequence, opcode, count, address, unpack_words(payload[12:]), magic, bytes(payload))


@dataclass
class Reply:
    session: int
    sequence: int
    opcode: int
    count: int
    address: int
    status: int
    data: list = field(default_factory=list)
    magic: int = MAGIC

    def encode(self):
        head = struct.pack(">HHHBBIB3x", self.magic, self.session, self.sequence, self.opcode, self.count,
                           self.address, self.status)
        return head + pack_words(self.data)


def reply_to(command, status, data=()):
    data = list(data) if status == OK and command.opcode in (READ, BURST_READ) else []
    return Reply(command.session, command.sequence, command.opcode | 0x80, command.count, command.address,
                 status, data)


def decode_reply(payload):
    if len(payload) < 16:
        return None
    magic, session, sequence, opcode, count, address, status = struct.unpack(">HHHBBIB3x", payload[:16])
    return Reply(session, sequence, opcode, count, address, status, unpack_words(payload[16:]), magic)


# ==========================================================================
# Client
# ==========================================================================

class NoReply(Exception):
    pass


class Client:
    """Stop-and-wait client of the tests' own, for set-up and for checks
    made beside the utility. It matches replies as strictly as the utility
    must, so that a check through it never takes a stray datagram."""

    def __init__(self, unit, bind=("0.0.0.0", 0), timeout=0.25, retries=4, session=None, sequence=None):
        self.unit = unit
        self.timeout = timeout
        self.retries = retries
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(bind)
        rng = random.Random()
        self.session = rng.getrandbits(16) if session is None else session
        self.sequence = rng.getrandbits(16) if sequence is None else sequence
        self.sent = 0

    def close(self):
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    def transact(self, opcode, address, count=1, data=()):
        command = Command(self.session, self.sequence, opcode, count, address, list(data))
        payload = command.encode()
        for _ in range(self.retries + 1):
            self.socket.sendto(payload, self.unit)
            self.sent += 1
            deadline = time.monotonic() + self.timeout
            while True:
                left = deadline - time.monotonic()
                if left <= 0:
                    break
                self.socket.settimeout(left)
                try:
                    datagram, source = self.socket.recvfrom(65536)
                except socket.timeout:
                    break
                reply = decode_reply(datagram)
                if (source != self.unit or reply is None or reply.magic != MAGIC or reply.session != self.session
                        or reply.sequence != self.sequence or reply.opcode != opcode | 0x80
                        or reply.count != count or reply.address != address):
                    continue
                self.sequence = (self.sequence + 1) & 0xFFFF
                return reply
        raise NoReply(f"no reply from {self.unit[0]}:{self.unit[1]} to opcode {opcode} at 0x{address:04X}")

    def read(self, address):
        reply = self.transact(READ, address)
        return reply.status, (reply.data[0] if reply.data else None)

    def value(self, address):
        status, value = self.read(address)
        if status != OK:
            raise AssertionError(f"read 0x{address:04X}: status {status} ({STATUS_NAMES.get(status)})")
        return value

    def write(self, address, *words):
        opcode = WRITE if len(words) == 1 else BURST_WRITE
        return self.transact(opcode, address, len(words), words).status

    def burst(self, address, count):
        reply = self.transact(BURST_READ, address, count)
        return reply.status, reply.data

    def words(self, address, count):
        out = []
        while count:
            step = min(count, MAX_BURST)
            status, data = self.burst(address, step)
            if status != OK:
                raise AssertionError(f"burst read 0x{address:04X}: status {status}")
            out += data
            address += step
            count -= step
        return out

    # Flash port
    def wait_flash(self, limit=30.0):
        deadline = time.monotonic() + limit
        while True:
            status, state = self.read(FLASH_STATE)
            if status == OK and not state & 1:
                return state
            if time.monotonic() > deadline:
                raise AssertionError(f"flash port busy after {limit} s (status {status})")
            time.sleep(0.002)

    def flash_operation(self, operation, address=0, length=1, limit=30.0):
        self.wait_flash()
        status = self.write(FLASH_ADDRESS, address, length)
        if status == OK:
            status = self.write(FLASH_COMMAND, operation)
        if status != OK:
            raise AssertionError(f"flash operation {operation} at 0x{address:06X}: status {status}")
        return self.wait_flash(limit)

    def flash_read(self, address, length):
        out = bytearray()
        while length:
            step = min(length, 256)
            self.flash_operation(OP_READ, address, step)
            words = self.words(PAGE_BUFFER, (step + 3) // 4)
            out += pack_words(words)[:step]
            address += step
            length -= step
        return bytes(out)

    # The port reads 0.76 us a byte, which in the testbench on a loaded
    # machine is up to 3 ms of wall time a byte
    def flash_crc(self, address, length):
        self.flash_operation(OP_CRC, address, length, 30.0 + 0.003 * length)
        return self.value(FLASH_CRC)


def boot_record(client):
    data = client.flash_read(0x400000, 16)
    return [struct.unpack(">I", data[4 * i:4 * i + 4])[0] for i in range(4)]
