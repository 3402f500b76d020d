# ==========================================================================
# flash.py   Factory flash rule and flash port operations
# ==========================================================================

from dataclasses import dataclass
import time

from . import registers
from .link import CheckFailed, UnitRefused

FLASH_BYTES  = 0x1000000
SECTOR       = 0x10000
PAGE         = 0x100
RECORD_BASE  = 0x400000
PROTECT_BASE = 0xC00000


# ==========================================================================
# Named part and its protection bits
# ==========================================================================

@dataclass(frozen=True)
class FlashPart:
    name: str
    jedec_id: int
    size: int
    sr1: int
    sr2: int
    sr3: int


# Factory status: SRP, upper quarter under BP2:0 = 101, SRL, QE, CMP and
# WPS clear, output drive at the part's default of 25% (DRV1:0 = 11)
W25Q128JV = FlashPart("W25Q128JV-IM", 0xEF7018, FLASH_BYTES, 0x94, 0x00, 0x60)
PARTS = {part.jedec_id: part for part in (W25Q128JV,)}

# Bits compared by the host check, SR1 to SR3: every bit that the factory
# procedure writes or leaves at its default
PROTECT_MASKS = (0xFC, 0x43, 0x64)

SR1_BUSY = 0x01
SR1_WEL  = 0x02
SR1_BP   = 0x1C
SR1_TB   = 0x20
SR1_SEC  = 0x40
SR1_SRP  = 0x80
SR2_SRL  = 0x01
SR2_QE   = 0x02
SR2_CMP  = 0x40
SR3_WPS  = 0x04

FIELDS = (
    (0, 0x80, "SRP (SR1 bit 7)"),
    (0, 0x40, "SEC (SR1 bit 6)"),
    (0, 0x20, "TB (SR1 bit 5)"),
    (0, 0x1C, "BP2:0 (SR1 bits 4:2)"),
    (1, 0x40, "CMP (SR2 bit 6)"),
    (1, 0x02, "QE (SR2 bit 1)"),
    (1, 0x01, "SRL (SR2 bit 0)"),
    (2, 0x60, "DRV1:0 (SR3 bits 6:5)"),
    (2, 0x04, "WPS (SR3 bit 2)"),
)


def protected_range(sr1, sr2, sr3=0, size=FLASH_BYTES):
    """Byte range (first, last) that the block protection covers, or None.
    With WPS set the individual block locks apply, and they are all set at
    power-up."""
    if sr3 & SR3_WPS:
        return (0, size - 1)
    bp = (sr1 & SR1_BP) >> 2
    if bp == 0:
        span = 0
    elif bp == 7:
        span = size
    elif sr1 & SR1_SEC:
        span = 0x1000 << min(bp - 1, 3)
    else:
        span = 0x40000 << (bp - 1)
    low = bool(sr1 & SR1_TB)
    if sr2 & SR2_CMP:
        span = size - span
        low = not low
    if span == 0:
        return None
    return (0, span - 1) if low else (size - span, size - 1)


def describe_range(covered):
    if covered is None:
        return "nothing"
    return f"0x{covered[0]:06X} to 0x{covered[1]:06X}"


def field_value(value, mask):
    shift = (mask & -mask).bit_length() - 1
    return (value & mask) >> shift


def protection_faults(part, status):
    """Fault texts of status registers SR1 to SR3 against the part's
    factory values, empty when they pass."""
    factory = (part.sr1, part.sr2, part.sr3)
    faults = []
    for index, mask, name in FIELDS:
        got, want = field_value(status[index], mask), field_value(factory[index], mask)
        if got != want:
            faults.append(f"{name} reads {got:b}, must be {want:b}")

    # The two hazards named on their own, because each opens the status
    # registers to any image whatever WP# does
    if status[1] & SR2_QE:
        faults.append("QE is set, so WP# acts as IO2 and the status registers stay writable")
    if status[1] & SR2_SRL or not status[0] & SR1_SRP:
        faults.append("SRP must be 1 and SRL 0, so that WP# low locks the status registers")
    return faults


def factory_check(flash_id, flash_protect):
    """Part and fault texts of FLASH_ID and FLASH_PROTECT as the unit
    reports them."""
    part = PARTS.get(flash_id & 0xFFFFFF)
    if part is None:
        return None, [f"JEDEC ID 0x{flash_id & 0xFFFFFF:06X} is not a known part, the upgrade must not start"]
    status = tuple((flash_protect >> shift) & 0xFF for shift in (0, 8, 16))
    return part, protection_faults(part, status)


# ==========================================================================
# Flash port operations
# ==========================================================================

class FlashPort:
    """Flash operations through the unit's registers: wait for the port,
    fill the page buffer, set address and length, start, poll."""

    WRITE_TRIES = 3

    def __init__(self, engine, poll, timeouts):
        self.engine = engine
        self.poll = poll
        self.timeouts = timeouts

    def state(self):
        return self.engine.read_word(registers.FLASH_STATE)

    def wait_idle(self, timeout, what):
        end = time.monotonic() + timeout
        while True:
            asked = time.monotonic()
            state = self.state()

            # Time spent retransmitting a lost poll is not the port's
            taken = time.monotonic() - asked
            if taken > self.engine.timeout:
                end += taken
            if not state & registers.FLASH_BUSY:
                return state
            if time.monotonic() > end:
                raise CheckFailed(f"flash port still busy after {timeout:g} s ({what})")
            time.sleep(self.poll)

    # A status 3 means that a boot operation began after the port was seen
    # idle, so the write waits for the port and goes again.
    def guarded_write(self, address, words, what):
        for _ in range(self.WRITE_TRIES):
            status = self.engine.write_burst(address, words)
            if status == registers.OK:
                return
            if status != registers.PROTECTED:
                raise UnitRefused(status, "write", address)
            self.wait_idle(self.timeouts["erase"], what)
        raise UnitRefused(registers.PROTECTED, "write", address)

    def operation(self, command, address, length=1, page=None, timeout=None, what="flash operation"):
        self.wait_idle(self.timeouts["erase"], what)
        if page is not None:
            words = [int.from_bytes(page[i:i + 4], "big") for i in range(0, PAGE, 4)]
            self.guarded_write(registers.PAGE_BUFFER, words, what)
        self.guarded_write(registers.FLASH_ADDRESS, [address, length], what)
        self.guarded_write(registers.FLASH_COMMAND, [command], what)
        state = self.wait_idle(timeout or self.timeouts["erase"], what)
        if command in (registers.OP_PROGRAM, registers.OP_ERASE) and state & registers.FLASH_WEL_REFUSED:
            raise CheckFailed(f"the flash refused the write enable of the {what} (FLASH_STATE bit 2)")
        return state

    def read(self, address, length):
        self.operation(registers.OP_READ, address, length, what=f"read at 0x{address:06X}")
        words = self.engine.read(registers.PAGE_BUFFER, (length + 3) // 4)
        return b"".join(word.to_bytes(4, "big") for word in words)[:length]

    def erase(self, address):
        return self.operation(registers.OP_ERASE, address, timeout=self.timeouts["erase"],
                              what=f"erase of 0x{address:06X}")

    def program(self, address, data):
        page = bytes(data) + b"\xff" * (PAGE - len(data))
        return self.operation(registers.OP_PROGRAM, address, len(data), page, self.timeouts["program"],
                              f"program of 0x{address:06X}")

    def crc(self, address, length):
        self.operation(registers.OP_CRC, address, length, timeout=self.timeouts["crc"], what="CRC read-back")
        return self.engine.read_word(registers.FLASH_CRC)

    def identify(self):
        self.operation(registers.OP_ID, 0, what="identification")
        words = self.engine.read(registers.FLASH_ID, 5)
        return words[0], words[4]


class FlashBytes:
    """Bytes of a flash region read a page at a time as the command walk
    asks for them, so that frame data it steps over is never read."""

    def __init__(self, port, base, limit):
        self.port = port
        self.base = base
        self.limit = limit
        self.pages = {}

    def __len__(self):
        return self.limit - self.base

    def __getitem__(self, index):
        if isinstance(index, int):
            return self[index:index + 1][0]
        start, stop, _ = index.indices(len(self))
        out = bytearray()
        for offset in range(start, stop):
            page = (self.base + offset) // PAGE * PAGE
            if page not in self.pages:
                self.pages[page] = self.port.read(page, PAGE)
            out.append(self.pages[page][self.base + offset - page])
        return bytes(out)

