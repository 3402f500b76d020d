# ==========================================================================
# image.py   Bitstream identity and command walk
# ==========================================================================

from dataclasses import dataclass, field

DEVICE_ID       = 0x41113043
DEVICE_FRAMES   = 13294
FRAME_BYTES     = 142
EBR_FRAME_BYTES = 9
PREAMBLE        = b"\xff\xff\xbd\xb3"
SIGNATURE       = b"Product: CMDU"
PART_LINE       = "Part: LFE5U-85F-8CABGA554"
SPI_READ        = 0x03
WORKING_BYTES   = 0x400000
HEADER_WINDOW   = 256
BUILD_PREFIX    = 0x434D

RESET_CRC     = 0x3B
VERIFY_ID     = 0xE2
PROG_CNTRL0   = 0x22
INIT_ADDRESS  = 0x46
WRITE_ADDRESS = 0xB4
WRITE_COMP    = 0x02
USERCODE      = 0xC2
SECURITY      = 0xCE
PROGRAM_DONE  = 0x5E
EBR_ADDRESS   = 0xF6
SPI_MODE      = 0x79
JUMP          = 0x7E
PROG_FRAMES   = 0x82
EBR_WRITE     = 0xB2
NOOP          = 0xFF

PAYLOAD = {RESET_CRC: 0, VERIFY_ID: 4, PROG_CNTRL0: 4, INIT_ADDRESS: 0, WRITE_ADDRESS: 4,
           WRITE_COMP: 8, USERCODE: 4, SECURITY: 0, PROGRAM_DONE: 0, EBR_ADDRESS: 4,
           SPI_MODE: 0, JUMP: 4}

CRC_FLAG = 0x800000


# ==========================================================================
# CRC-16 of the command stream
# ==========================================================================

# Polynomial 0x8005, initial value zero, no reflection, no final XOR
def _crc_table():
    table = []
    for index in range(256):
        value = index << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005) if value & 0x8000 else (value << 1)
        table.append(value & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16(data, value=0):
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ CRC_TABLE[(value >> 8) ^ byte]
    return value


# ==========================================================================
# Command walk
# ==========================================================================

class WalkError(Exception):
    def __init__(self, address, reason):
        super().__init__(f"{reason} at 0x{address:06X}")
        self.address = address
        self.reason = reason


@dataclass
class Walk:
    preamble: int = None
    frames: int = 0
    ebr_writes: int = 0
    crc_checks: int = 0
    usercode: int = None
    done: int = None
    jumps: list = field(default_factory=list)
    spi_modes: list = field(default_factory=list)
    first_command: tuple = None


class _Stream:
    def __init__(self, data, address, medium, check):
        self.data = data
        self.address = address
        self.medium = medium
        self.check_crc = check
        self.crc = 0

    def take(self, count):
        end = self.address + count
        if end > len(self.data):
            raise WalkError(self.address, f"read past the end of the {self.medium}")
        data = bytes(self.data[self.address:end])
        if self.check_crc:
            self.crc = crc16(data, self.crc)
        self.address = end
        return data

    # Steps over bytes that only a CRC needs, without reading them
    def skip(self, count):
        if self.check_crc:
            self.take(count)
        elif self.address + count > len(self.data):
            raise WalkError(self.address, f"read past the end of the {self.medium}")
        else:
            self.address += count

    def check(self, what):
        if not self.check_crc:
            self.address += 2
            return
        stored = self.data[self.address:self.address + 2]
        if len(stored) < 2:
            raise WalkError(self.address, f"read past the end of the {self.medium}")
        if int.from_bytes(stored, "big") != self.crc:
            raise WalkError(self.address, f"CRC-16 error in {what}")
        self.address += 2
        self.crc = 0


def walk(data, position, result, jump=None, check=True, medium="flash", until_usercode=False):
    """Walks the commands from `position`, just after a preamble, to
    ISC_PROGRAM_DONE and records what it meets in `result`. `jump(at,
    payload)` gives the position after the preamble at a JUMP target, and
    without it a JUMP ends the walk. With `check` false the frame data are
    stepped over unread and no CRC is checked."""
    stream = _Stream(data, position, medium, check)
    result.preamble = position - len(PREAMBLE)
    device_id = None

    while True:
        if stream.address >= len(data):
            raise WalkError(stream.address, f"end of the {medium} without DONE")

        # No-op bytes are not part of any CRC
        if data[stream.address] == NOOP:
            stream.address += 1
            continue

        at = stream.address
        header = stream.take(4)
        command = header[0]
        info = int.from_bytes(header[1:], "big")

        if command in (PROG_FRAMES, EBR_WRITE):
            if device_id is None:
                raise WalkError(at, "frame data before VERIFY_ID")
            count = info & 0xFFFF
            size = FRAME_BYTES if command == PROG_FRAMES else EBR_FRAME_BYTES
            if command == PROG_FRAMES and not 1 <= count <= DEVICE_FRAMES:
                raise WalkError(at, f"frame count {count} outside 1 to {DEVICE_FRAMES}")
            if info & 0x200000:
                raise WalkError(at, "dummy-bit framing not modelled")
            pad = (info >> 16) & 0xF if info & 0x100000 else 1
            check_each = bool(info & CRC_FLAG) and not info & 0x400000
            for index in range(count):
                stream.skip(size)
                if check_each or (info & CRC_FLAG and index == count - 1):
                    stream.check(f"frame {index} of command 0x{command:02X}")
                    result.crc_checks += 1
                stream.skip(pad)
            if command == PROG_FRAMES:
                result.frames += count
            else:
                result.ebr_writes += 1
            continue

        if command not in PAYLOAD:
            raise WalkError(at, f"unknown command 0x{command:02X}")
        payload = stream.take(PAYLOAD[command])
        if result.first_command is None and command != RESET_CRC:
            result.first_command = (command, payload)
        if info & CRC_FLAG:
            stream.check(f"command 0x{command:02X}")
            result.crc_checks += 1

        if command == RESET_CRC:
            stream.crc = 0
        elif command == VERIFY_ID:
            device_id = int.from_bytes(payload, "big")
            if device_id != DEVICE_ID:
                raise WalkError(at, f"device ID 0x{device_id:08X}, not 0x{DEVICE_ID:08X}")
        elif command == USERCODE:
            result.usercode = int.from_bytes(payload, "big")
            if until_usercode:
                return result
        elif command == SPI_MODE:
            result.spi_modes.append((at, header[1]))
        elif command == PROGRAM_DONE:
            if result.frames == 0:
                raise WalkError(at, "DONE before any configuration frame")
            result.done = at
            return result
        elif command == JUMP:
            if jump is None:
                raise WalkError(at, "JUMP command")
            result.jumps.append(int.from_bytes(payload[1:], "big"))
            position = jump(at, payload)
            stream = _Stream(data, position, medium, check)
            result.preamble = position - len(PREAMBLE)
            device_id = None


# ==========================================================================
# Bitstream header and identity
# ==========================================================================

def header_comments(image):
    """Comment strings of the bitstream header (0xFF 0x00, strings ended by
    zero bytes, 0xFF)."""
    if bytes(image[:2]) != b"\xff\x00":
        return []
    end = bytes(image).find(b"\xff", 2)
    if end < 0:
        return []
    return [text.decode("ascii", "replace") for text in bytes(image[2:end]).split(b"\x00") if text]


def preamble_end(image, window=HEADER_WINDOW):
    """Position just after a preamble that ends within the window, or None."""
    found = bytes(image[:window]).find(PREAMBLE)
    if found < 0 or found + len(PREAMBLE) > window:
        return None
    return found + len(PREAMBLE)


class ImageRefused(Exception):
    def __init__(self, check, text):
        super().__init__(f"image check {check} failed: {text}")
        self.check = check


def identity(image):
    """Build identity U (the USERCODE) of an image file, after the checks
    that an upgrade needs before anything reaches the unit."""
    if not 0 < len(image) <= WORKING_BYTES:
        raise ImageRefused("size", f"{len(image)} bytes, the working region holds 1 to {WORKING_BYTES}")
    if bytes(image[:2]) != b"\xff\x00":
        raise ImageRefused("header", "bytes 0 and 1 are not 0xFF 0x00")
    if PART_LINE not in header_comments(image):
        raise ImageRefused("part", f"the header has no comment \"{PART_LINE}\"")
    first = bytes(image).find(PREAMBLE)
    if SIGNATURE not in bytes(image[:first if first >= 0 else len(image)]):
        raise ImageRefused("signature", f"\"{SIGNATURE.decode()}\" does not come before the preamble")
    position = preamble_end(image)
    if position is None:
        raise ImageRefused("preamble", f"no preamble ends within the first {HEADER_WINDOW} bytes")

    result = Walk()
    error = None
    try:
        walk(image, position, result, medium="file")
    except WalkError as failure:
        error = failure
    if result.first_command != (VERIFY_ID, DEVICE_ID.to_bytes(4, "big")):
        raise ImageRefused("device", f"the first command is not VERIFY_ID with IDCODE 0x{DEVICE_ID:08X} "
                                     f"(LFE5U-85F){f': {error}' if error else ''}")
    if error is not None:
        raise ImageRefused("load", str(error))
    if result.spi_modes:
        raise ImageRefused("load", f"SPI_MODE command at 0x{result.spi_modes[0][0]:06X}")
    if result.usercode is None:
        raise ImageRefused("USERCODE", "no ISC_PROGRAM_USERCODE before DONE")
    if result.usercode >> 16 != BUILD_PREFIX:
        raise ImageRefused("USERCODE", f"0x{result.usercode:08X} does not begin with 0x{BUILD_PREFIX:04X}")
    return result.usercode
