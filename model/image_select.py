# ==========================================================================
# image_select.py   Configuration image selection and flash port models
# ==========================================================================

from dataclasses import dataclass
import os
import sys
import zlib

# The factory rule and the command walk are the host utility's, written once
HOST = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "host")
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from cmdu_host.flash import (FLASH_BYTES, PAGE, PARTS, PROTECT_BASE, PROTECT_MASKS, RECORD_BASE,  # noqa: E402,F401
                             SECTOR, SR1_SRP, SR1_WEL, SR2_QE, SR2_SRL, W25Q128JV, protected_range)
from cmdu_host.image import (DEVICE_FRAMES, DEVICE_ID, EBR_ADDRESS, EBR_FRAME_BYTES, EBR_WRITE,  # noqa: E402,F401
                             FRAME_BYTES, INIT_ADDRESS, JUMP, NOOP, PAYLOAD, PREAMBLE, PROG_CNTRL0,
                             PROG_FRAMES, PROGRAM_DONE, RESET_CRC, SIGNATURE, SPI_MODE, SPI_READ, USERCODE,
                             VERIFY_ID, Walk, crc16, header_comments, walk)
from cmdu_host.image import WalkError as LoadError  # noqa: E402,F401

WORKING_BASE  = 0x000000
WORKING_LIMIT = 0x400000
GOLDEN_BASE   = 0xC00000
GOLDEN_LIMIT  = 0xFF0000
JUMP_SECTOR   = 0xFF0000
JUMP_TABLE    = 0xFFFF00

IGNORED_BYTES    = 16
PREAMBLE_WINDOW  = SECTOR
JUMP_LIMIT       = 2


# ==========================================================================
# Device load of one image
# ==========================================================================

@dataclass
class Load(Walk):
    start: int = None
    ok: bool = False
    error: str = None


def _find_preamble(flash, address):
    begin = address + IGNORED_BYTES
    found = bytes(flash[begin:min(address + PREAMBLE_WINDOW, len(flash))]).find(PREAMBLE)
    if found < 0:
        raise LoadError(address, f"no preamble within {PREAMBLE_WINDOW // 1024} KB")
    return begin + found + len(PREAMBLE)


def load_image(flash, start):
    """Load as the device does from `start`: preamble, commands, CRCs, jumps, DONE."""
    result = Load(start=start)

    def jump(at, payload):
        if payload[0] != SPI_READ:
            raise LoadError(at, f"jump with read command 0x{payload[0]:02X}, not modelled")
        if len(result.jumps) > JUMP_LIMIT:
            raise LoadError(at, "more than two jumps")
        return _find_preamble(flash, int.from_bytes(payload[1:], "big"))

    try:
        walk(flash, _find_preamble(flash, start), result, jump)
        result.ok = True
    except LoadError as error:
        result.error = str(error)
    return result


# ==========================================================================
# Image selection
# ==========================================================================

def region_of(address):
    if address is None:
        return "none"
    if WORKING_BASE <= address < WORKING_LIMIT:
        return "working"
    if GOLDEN_BASE <= address < GOLDEN_LIMIT:
        return "golden"
    return "other"


def describe(load):
    where = f"image from 0x{load.start:06X}"
    if load.jumps:
        where += " via " + ", ".join(f"jump to 0x{target:06X}" for target in load.jumps)
    if not load.ok:
        return f"{where} failed: {load.error}"
    return (f"{where} good: preamble at 0x{load.preamble:06X}, {load.frames} frames, "
            f"{load.ebr_writes} EBR writes, {load.crc_checks} CRC-16 checks, "
            f"DONE at 0x{load.done:06X}")


@dataclass
class Selection:
    image: str
    reason: str
    primary: Load
    fallback: Load = None


def select(flash):
    """Image the device configures from at power-up or PROGRAMN."""
    if len(flash) != FLASH_BYTES:
        raise ValueError(f"flash image of {len(flash)} bytes, not {FLASH_BYTES}")
    primary = load_image(flash, WORKING_BASE)
    if primary.ok:
        return Selection(region_of(primary.preamble), describe(primary), primary)

    fallback = load_image(flash, JUMP_TABLE)
    reason = f"{describe(primary)}; {describe(fallback)}"
    image = region_of(fallback.preamble) if fallback.ok else "none"
    return Selection(image, reason, primary, fallback)


def erase_sector(flash, address):
    base = address - address % SECTOR
    flash[base:base + SECTOR] = b"\xff" * SECTOR


# ==========================================================================
# Bitstream header and read mode
# ==========================================================================

def single_bit_faults(load):
    """Reasons why a load does not read the flash with single-bit 0x03 reads."""
    faults = [f"SPI_MODE 0x{mode:02X} ({SPI_MODE_NAMES.get(mode, 'unknown')}) at 0x{at:06X}"
              for at, mode in load.spi_modes]
    if load.error and "jump with read command" in load.error:
        faults.append(load.error)
    return faults


SPI_MODE_NAMES = {0x49: "fast read", 0x51: "dual read", 0x59: "quad read"}


# ==========================================================================
# Named flash part
# ==========================================================================

# Bits that the write-status instructions change; LB3:1 are one-time bits
WRITABLE = (0xFC, 0x43, 0x64)
ONE_TIME = (0x00, 0x38, 0x00)


class SerialFlash:
    """Instruction-level model of the named part: block protection, status
    register protection and the write-enable latch."""

    ERASE_SPANS = {0x20: 0x1000, 0x52: 0x8000, 0xD8: SECTOR}

    def __init__(self, memory, part=W25Q128JV, status=None):
        self.memory = memory
        self.part = part
        self.status = list(status if status is not None else (part.sr1, part.sr2, part.sr3))
        self.wel = False
        self.wp_low = False

    def read_status(self, index):
        value = self.status[index - 1]
        return value | SR1_WEL if index == 1 and self.wel else value

    def jedec_id(self):
        return self.part.jedec_id

    def read(self, address, length):
        return bytes(self.memory[address:address + length])

    def write_enable(self):
        self.wel = True

    def write_disable(self):
        self.wel = False

    def _touches_protection(self, first, last):
        covered = protected_range(*self.status, size=self.part.size)
        return covered is not None and first <= covered[1] and last >= covered[0]

    # A program or erase that touches the protected range is ignored, and the
    # latch still clears as for any program or erase.
    def page_program(self, address, data):
        base = address - address % PAGE
        executed = self.wel and not self._touches_protection(base, base + PAGE - 1)
        if executed:
            for offset, byte in enumerate(data):
                self.memory[base + (address + offset) % PAGE] &= byte
        self.wel = False
        return executed

    def erase(self, command, address=0):
        if command in (0xC7, 0x60):
            first, last = 0, self.part.size - 1
        else:
            span = self.ERASE_SPANS[command]
            first = address - address % span
            last = first + span - 1
        executed = self.wel and not self._touches_protection(first, last)
        if executed:
            self.memory[first:last + 1] = b"\xff" * (last + 1 - first)
        self.wel = False
        return executed

    def status_locked(self):
        sr1, sr2 = self.status[0], self.status[1]
        if sr2 & SR2_SRL:
            return True
        return bool(sr1 & SR1_SRP) and self.wp_low and not sr2 & SR2_QE

    def write_status(self, command, data):
        """Write status register 1 (0x01, one or two bytes), 2 (0x31) or 3 (0x11)."""
        first = {0x01: 0, 0x31: 1, 0x11: 2}[command]
        executed = self.wel and not self.status_locked()
        if executed:
            for index, value in enumerate(data[:2 if command == 0x01 else 1], first):
                keep = self.status[index] & ~WRITABLE[index]
                sticky = self.status[index] & ONE_TIME[index]
                self.status[index] = keep | (value & WRITABLE[index]) | sticky
        self.wel = False
        return executed


# ==========================================================================
# Flash port of the unit
# ==========================================================================

STATUS_OK        = 0
STATUS_REFUSED   = 3
STATUS_MALFORMED = 4

OP_READ    = 1
OP_PROGRAM = 2
OP_ERASE   = 3
OP_STATUS  = 4
OP_CRC     = 5
OP_ID      = 6

STATE_WEL_REFUSED  = 0x04
STATE_NOT_ARMED    = 0x08
STATE_NO_SIGNATURE = 0x10


def protected(address):
    return address >= PROTECT_BASE


def record_armed(record):
    """ARM set and START, CONFIRM and FAIL blank in 16 record bytes."""
    words = [int.from_bytes(record[4 * index:4 * index + 4], "big") for index in range(4)]
    return words[0] != 0xFFFFFFFF and all(word == 0xFFFFFFFF for word in words[1:])


class FlashPort:
    """Register-level flash operations of the unit on a NOR flash image,
    through the named part's instructions. With `address_check` false the
    unit's own refusal above PROTECT_BASE is left out, so that the flash's
    block protection alone stands."""

    def __init__(self, flash, chip=None, address_check=True):
        self.flash = flash
        self.chip = chip if chip is not None else SerialFlash(flash)
        self.chip.wp_low = True
        self.address_check = address_check
        self.buffer = bytearray(b"\xff" * PAGE)
        self.crc = 0
        self.state = 0
        self.flash_id = 0
        self.flash_protect = 0
        self.log = []

    def operation(self, command, address, length=1):
        self.state &= ~(STATE_WEL_REFUSED | STATE_NOT_ARMED | STATE_NO_SIGNATURE)
        status = self._check(command, address, length)
        self.log.append((command, address, length, status))
        if status != STATUS_OK:
            return status

        if command == OP_READ:
            self.buffer[:length] = self.chip.read(address, length)
        elif command == OP_PROGRAM:
            if address < PAGE and not self._first_page_allowed(length):
                return status
            data = bytes(self.buffer[:length])
            self._write(lambda: self.chip.page_program(address, data))
        elif command == OP_ERASE:
            self._write(lambda: self.chip.erase(0xD8, address))
        elif command == OP_STATUS:
            self.state = (self.state & 0xFF) | self.chip.read_status(1) << 8
        elif command == OP_CRC:
            self.crc = zlib.crc32(self.chip.read(address, length))
        elif command == OP_ID:
            self.flash_id = self.chip.jedec_id()
            self.flash_protect = sum(self.chip.read_status(index) << 8 * (index - 1) for index in (1, 2, 3))
        return status

    # The record is read again just before the first page goes out, so the
    # host cannot make the working image bootable without a trial armed.
    def _first_page_allowed(self, length):
        record = self.chip.read(RECORD_BASE, 16)
        if SIGNATURE not in bytes(self.buffer[:length]):
            self.state |= STATE_NO_SIGNATURE
        if not record_armed(record):
            self.state |= STATE_NOT_ARMED
        return not self.state & (STATE_NO_SIGNATURE | STATE_NOT_ARMED)

    def _write(self, instruction):
        self.chip.write_enable()
        if not self.chip.read_status(1) & SR1_WEL:
            self.state |= STATE_WEL_REFUSED
            return False
        return instruction()

    def _check(self, command, address, length):
        if not 0 <= address < FLASH_BYTES:
            return STATUS_MALFORMED
        if command == OP_READ:
            return STATUS_MALFORMED if not 1 <= length <= PAGE or address + length > FLASH_BYTES else STATUS_OK
        if command == OP_PROGRAM:
            if length < 1 or address % PAGE + length > PAGE:
                return STATUS_MALFORMED
            return STATUS_REFUSED if self.address_check and protected(address) else STATUS_OK
        if command == OP_ERASE:
            return STATUS_REFUSED if self.address_check and protected(address) else STATUS_OK
        if command == OP_CRC:
            return STATUS_MALFORMED if length < 1 or address + length > FLASH_BYTES else STATUS_OK
        if command in (OP_STATUS, OP_ID):
            return STATUS_OK
        return STATUS_MALFORMED

    def write_buffer(self, data):
        self.buffer[:len(data)] = data

    # Unit boot operations reach two places only, sector 0 and the record
    # sector, and bypass the host's address check for them alone.
    def boot_erase(self, address):
        if address - address % SECTOR != WORKING_BASE:
            raise ValueError(f"boot erase at 0x{address:06X} outside sector 0")
        return self._write(lambda: self.chip.erase(0xD8, address))

    def boot_program(self, address, data):
        if not RECORD_BASE <= address < RECORD_BASE + SECTOR or address % PAGE + len(data) > PAGE:
            raise ValueError(f"boot program at 0x{address:06X} outside the boot record")
        return self._write(lambda: self.chip.page_program(address, bytes(data)))


# ==========================================================================
# Interrupted operations
# ==========================================================================

def cut_erase(flash, address, erased, rng, scattered=False):
    """Sector erase stopped by power loss: the first `erased` bytes reach
    0xFF and the rest have a random subset of their bits set. A scattered
    cut sets a random subset of bits in every byte, so a boot record can
    keep any mix of its words."""
    base = address - address % SECTOR
    for offset in range(SECTOR):
        if offset < erased and not scattered:
            flash[base + offset] = 0xFF
        else:
            flash[base + offset] |= rng.getrandbits(8)


def cut_program(flash, address, data, written, rng):
    """Page program stopped by power loss: `written` bytes are programmed,
    the next one partly, and the rest are left as they were."""
    for offset, byte in enumerate(data[:written]):
        flash[address + offset] &= byte
    if written < len(data):
        flash[address + written] &= data[written] | rng.getrandbits(8)


# ==========================================================================
# Boot record decision at start-up
# ==========================================================================

ARM     = 0x41524D44
START   = 0x53545254
CONFIRM = 0x434F4E46
FAIL    = 0x4641494C

BOOT_NONE      = 1
BOOT_TRIAL     = 2
BOOT_CONFIRMED = 3
BOOT_FAILED    = 4
BOOT_FALLBACK  = 5


def record_words(flash):
    return [int.from_bytes(flash[RECORD_BASE + 4 * index:RECORD_BASE + 4 * index + 4], "big")
            for index in range(4)]


def boot_state(flash):
    arm, start, confirm, fail = (word != 0xFFFFFFFF for word in record_words(flash))
    if not arm:
        return BOOT_NONE
    if fail:
        return BOOT_FAILED
    if confirm:
        return BOOT_CONFIRMED
    return BOOT_FALLBACK if start else BOOT_TRIAL


