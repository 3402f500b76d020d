# ==========================================================================
# test_image_select.py   Device image selection and golden-image protection
# ==========================================================================

import json
import random
import subprocess
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

import release  # noqa: E402
from model import image_select as device  # noqa: E402
from stamp import recorded  # noqa: E402

CASES = json.loads((ROOT / "tests" / "cases" / "flash" / "image_select.json").read_text())
BUILT = {"shipping": ROOT / "build" / "top" / "flash" / "cmdu_flash.bin",
         "upgrade": ROOT / "build" / "upgrade" / "flash" / "cmdu_flash.bin"}


# ==========================================================================
# Synthetic bitstreams
# ==========================================================================

# Bit-serial CRC as the Trellis bitstream documentation gives it, kept apart
# from the model's table-driven one so that each checks the other.
def serial_crc16(data):
    value = 0
    for byte in data:
        for bit in range(7, -1, -1):
            carry = value >> 15
            value = ((value << 1) & 0xFFFF) | ((byte >> bit) & 1)
            if carry:
                value ^= 0x8005
    for _ in range(16):
        carry = value >> 15
        value = (value << 1) & 0xFFFF
        if carry:
            value ^= 0x8005
    return value


class Writer:
    def __init__(self):
        self.data = bytearray()
        self.covered = bytearray()

    def noop(self, count):
        self.data += b"\xff" * count

    def put(self, data):
        self.data += data
        self.covered += data

    def crc(self):
        self.data += serial_crc16(self.covered).to_bytes(2, "big")
        self.covered = bytearray()

    def command(self, code, info=0, payload=b"", crc=False):
        self.put(bytes([code]) + (info | (0x800000 if crc else 0)).to_bytes(3, "big") + payload)
        if crc:
            self.crc()


def synthetic_bitstream(seed, usercode, frames, ebr_blocks=2, device_id=device.DEVICE_ID, signature=True,
                        spi_mode=None):
    rng = random.Random(seed)
    out = Writer()
    out.data += b"\xff\x00Part: LFE5U-85F-8CABGA554\x00"
    if signature:
        out.data += device.SIGNATURE + b"\x00"
    out.data += b"\xff" + device.PREAMBLE
    out.noop(4)
    out.command(device.RESET_CRC)
    out.covered = bytearray()
    out.command(device.VERIFY_ID, payload=device_id.to_bytes(4, "big"))
    if spi_mode is not None:
        out.put(bytes([device.SPI_MODE, spi_mode, 0, 0]))
    out.command(device.PROG_CNTRL0, payload=(0x40000000).to_bytes(4, "big"))
    out.command(device.INIT_ADDRESS)

    # One pad byte after each frame, CRC after each frame
    out.put(bytes([device.PROG_FRAMES, 0x91]) + frames.to_bytes(2, "big"))
    for _ in range(frames):
        out.put(bytes(rng.getrandbits(8) for _ in range(device.FRAME_BYTES)))
        out.crc()
        out.put(b"\xff")
    out.noop(12)
    out.command(device.USERCODE, payload=usercode.to_bytes(4, "big"), crc=True)

    # EBR blocks, one CRC at the end of each
    for block in range(ebr_blocks):
        out.command(device.EBR_ADDRESS, payload=(block << 11).to_bytes(4, "big"))
        out.put(bytes([device.EBR_WRITE, 0xD0, 0x01, 0x00]))
        out.put(bytes(rng.getrandbits(8) for _ in range(256 * device.EBR_FRAME_BYTES)))
        out.crc()
    out.command(device.PROGRAM_DONE)
    out.noop(4)
    return bytes(out.data)


# Jump table as ecpmulti writes it in the last 256 bytes of the flash
def jump_table(target, read=device.SPI_READ):
    table = bytearray(b"\xff" * 256)
    body = (device.PREAMBLE + b"\xff" * 4 + bytes([device.PROG_CNTRL0, 0, 0, 0]) + bytes(4)
            + bytes([device.JUMP, 0, 0, 0, read]) + target.to_bytes(3, "big"))
    table[16:16 + len(body)] = body
    return bytes(table)


def assemble(working, golden, target=device.GOLDEN_BASE):
    flash = bytearray(b"\xff" * device.FLASH_BYTES)
    flash[:len(working)] = working
    flash[device.GOLDEN_BASE:device.GOLDEN_BASE + len(golden)] = golden
    flash[device.JUMP_TABLE:] = jump_table(target)
    return flash


def used(region):
    return bytes(region[:len(bytes(region).rstrip(b"\xff"))])


# ==========================================================================
# Image sets: synthetic always, built images when build/ holds them
# ==========================================================================

class Images:
    """Old working image and golden image in the flash, new working image to
    be written by an upgrade."""

    def __init__(self, flash, new):
        self.flash = flash
        self.old = used(flash[:device.WORKING_LIMIT])
        self.new = new
        self.protected = bytes(flash[device.PROTECT_BASE:])

    def fresh(self):
        return bytearray(self.flash)

    def upgraded(self):
        flash = self.fresh()
        flash[:device.WORKING_LIMIT] = b"\xff" * device.WORKING_LIMIT
        flash[:len(self.new)] = self.new
        return flash

    # Golden image, jump table and the free bytes between them
    def protected_intact(self, flash):
        return flash[device.PROTECT_BASE:] == self.protected

    def loaded(self, flash):
        selection = device.select(flash)
        if selection.image == "working":
            for name in ("new", "old"):
                image = getattr(self, name)
                if flash[:len(image)] == image:
                    return name
            return "working, neither image"
        return selection.image


_synthetic = None


def synthetic_images():
    global _synthetic
    if _synthetic is None:
        old = synthetic_bitstream(1, 0x0000000A, frames=500)
        golden = synthetic_bitstream(2, 0x00000006, frames=550)
        new = synthetic_bitstream(3, 0x0000000B, frames=600)
        _synthetic = Images(assemble(old, golden), new)
    return _synthetic


_built = None


def built_images():
    global _built
    missing = [str(path.relative_to(ROOT)) for path in BUILT.values() if not path.exists()]
    if missing:
        pytest.skip(f"{', '.join(missing)} not built; make image-select checks them")
    if _built is None:
        shipping = bytearray(BUILT["shipping"].read_bytes())
        upgrade = BUILT["upgrade"].read_bytes()
        _built = Images(shipping, used(upgrade[:device.WORKING_LIMIT]))
    return _built


@pytest.fixture(params=["synthetic", "built"])
def images(request):
    return synthetic_images() if request.param == "synthetic" else built_images()


# ==========================================================================
# CRC and command stream
# ==========================================================================

def test_crc_matches_published_check_value():
    # CRC-16/BUYPASS check value over the ASCII digits 1 to 9
    assert device.crc16(b"123456789") == 0xFEE8
    data = bytes(random.Random(5).getrandbits(8) for _ in range(997))
    assert device.crc16(data) == serial_crc16(data)


def test_synthetic_image_loads_with_every_crc_checked():
    images = synthetic_images()
    selection = device.select(images.fresh())
    assert selection.image == "working"
    assert selection.primary.frames == 500
    assert selection.primary.ebr_writes == 2
    assert selection.primary.crc_checks == 500 + 1 + 2
    assert selection.primary.usercode == 0x0A


def test_built_images_load_with_every_crc_checked():
    images = built_images()
    for flash in (images.fresh(), images.upgraded()):
        selection = device.select(flash)
        assert selection.image == "working", selection.reason
        assert selection.primary.frames == device.DEVICE_FRAMES
        assert selection.primary.crc_checks == device.DEVICE_FRAMES + 1 + selection.primary.ebr_writes


def test_intact_working_image_loads(images):
    assert images.loaded(images.fresh()) == "old"
    assert images.loaded(images.upgraded()) == "new"


def test_wrong_device_id_and_unknown_command_fail():
    golden = synthetic_bitstream(2, 6, frames=20)
    foreign = synthetic_bitstream(4, 7, frames=20, device_id=0x41112043)
    selection = device.select(assemble(foreign, golden))
    assert selection.image == "golden"
    assert "device ID 0x41112043" in selection.reason

    broken = bytearray(synthetic_bitstream(4, 7, frames=20))
    broken[broken.index(device.PREAMBLE) + 8] = 0x55
    selection = device.select(assemble(bytes(broken), golden))
    assert selection.image == "golden"
    assert "unknown command 0x55" in selection.reason


# ==========================================================================
# Upgrade stopped by power loss
# ==========================================================================

CONFIRMED = b"".join(word.to_bytes(4, "big") for word in (device.ARM, device.START, device.CONFIRM))


def protection_read_back(port):
    assert port.operation(device.OP_ID, 0) == device.STATUS_OK
    status = [(port.flash_protect >> shift) & 0xFF for shift in (0, 8, 16)]
    return protect_script("--check", hex(port.flash_id), *map(hex, status))


def host_upgrade(images, flash, cut, rng, image=None, port=None, record=True):
    """Host upgrade procedure through the flash port in the release 1.2
    order, stopped at `cut`, with or without its record steps. Returns the
    port."""
    port = port or device.FlashPort(flash)
    image = images.new if image is None else image
    sectors = range(0, len(image), device.SECTOR)
    pages = range(device.PAGE, len(image), device.PAGE)

    def where(step, index, count):
        if cut is None:
            return False
        if cut.get("before") == step:
            return True
        if cut.get("in") != step:
            return False
        key = cut.get("sector", cut.get("page", 0))
        key = count // 2 if key == "middle" else key % count
        return key == index

    def erase(step, address, index=0, count=1):
        if where(step, index, count):
            if "in" in cut:
                device.cut_erase(flash, address, cut["bytes"], rng)
            return True
        assert port.operation(device.OP_ERASE, address) == device.STATUS_OK
        return False

    def program(step, address, data, index=0, count=1):
        if where(step, index, count):
            if "in" in cut:
                device.cut_program(flash, address, data, cut["bytes"], rng)
            return True
        port.write_buffer(data)
        assert port.operation(device.OP_PROGRAM, address, len(data)) == device.STATUS_OK
        return False

    if record and erase("record", device.RECORD_BASE):
        return port
    if record and program("arm", device.RECORD_BASE, device.ARM.to_bytes(4, "big")):
        return port
    for index, address in enumerate(sectors):
        if erase("erase", address, index, len(sectors)):
            return port
    for index, address in enumerate(pages):
        if program("program", address, image[address:address + device.PAGE], index, len(pages)):
            return port
    if program("first", 0, image[:device.PAGE]):
        return port
    if where("crc", 0, 1):
        return port
    assert port.operation(device.OP_CRC, 0, len(image)) == device.STATUS_OK
    if port.crc != zlib.crc32(image):
        return port
    where("reboot", 0, 1)
    return port


@pytest.mark.parametrize("case", CASES["upgrade"], ids=lambda case: case["name"])
def test_interrupted_upgrade(images, case):
    flash = images.fresh()
    flash[device.RECORD_BASE:device.RECORD_BASE + len(CONFIRMED)] = CONFIRMED
    port = device.FlashPort(flash)
    assert protection_read_back(port).returncode == 0
    host_upgrade(images, flash, case["cut"], random.Random(case["name"]), port=port)
    assert images.protected_intact(flash)
    loaded = images.loaded(flash)
    assert loaded == case["loads"], device.select(flash).reason

    # B-2: the new image never becomes loadable without a trial armed
    if loaded == "new":
        assert device.boot_state(flash) == device.BOOT_TRIAL


@pytest.mark.parametrize("case", CASES["first_page"], ids=lambda case: case["name"])
def test_first_page_rule(images, case):
    flash = images.fresh()
    words = {"blank": [], "armed": [device.ARM], "started": [device.ARM, device.START],
             "confirmed": [device.ARM, device.START, device.CONFIRM],
             "failed": [device.ARM, device.START, device.CONFIRM, device.FAIL]}[case["record"]]
    image = images.new if case["signature"] else unsigned(images.new)

    # Record set as the case asks, then the rest of the host order
    port = device.FlashPort(flash)
    assert port.operation(device.OP_ERASE, device.RECORD_BASE) == device.STATUS_OK
    if words:
        port.write_buffer(b"".join(word.to_bytes(4, "big") for word in words))
        assert port.operation(device.OP_PROGRAM, device.RECORD_BASE, 4 * len(words)) == device.STATUS_OK
    host_upgrade(images, flash, {"before": "first"}, random.Random(1), image=image, port=port, record=False)
    before = bytes(flash[:device.PAGE])

    port.write_buffer(image[:device.PAGE])
    assert port.operation(device.OP_PROGRAM, 0, device.PAGE) == device.STATUS_OK
    refused = [bit for bit, mask in ((3, device.STATE_NOT_ARMED), (4, device.STATE_NO_SIGNATURE))
               if port.state & mask]
    assert refused == case["refused"]
    if refused:
        assert bytes(flash[:device.PAGE]) == before
    assert images.loaded(flash) == case["loads"], device.select(flash).reason

    # Both bits clear when the next operation starts
    port.operation(device.OP_STATUS, 0)
    assert not port.state & (device.STATE_NOT_ARMED | device.STATE_NO_SIGNATURE)


class PortWithoutFirstPageRule(device.FlashPort):
    def _first_page_allowed(self, length):
        return True


def release_1_1_order(images, flash, port):
    """The previous host order: image first, ARM last, stopped before ARM.
    Returns FLASH_STATE after the first page."""
    assert port.operation(device.OP_ERASE, device.RECORD_BASE) == device.STATUS_OK
    for address in range(0, len(images.new), device.SECTOR):
        assert port.operation(device.OP_ERASE, address) == device.STATUS_OK
    state = None
    for address in range(0, len(images.new), device.PAGE):
        port.write_buffer(images.new[address:address + device.PAGE])
        assert port.operation(device.OP_PROGRAM, address, device.PAGE) == device.STATUS_OK
        state = port.state if state is None else state
    return state


def test_previous_order_is_stopped_by_the_first_page_rule():
    # Without the rule the new image loads with no trial armed, which the
    # B-2 assertion of the interrupted upgrade would catch
    images = synthetic_images()
    flash = images.fresh()
    release_1_1_order(images, flash, PortWithoutFirstPageRule(flash))
    assert images.loaded(flash) == "new"
    assert device.boot_state(flash) != device.BOOT_TRIAL

    flash = images.fresh()
    assert release_1_1_order(images, flash, device.FlashPort(flash)) & device.STATE_NOT_ARMED
    assert images.loaded(flash) == "golden"


def unsigned(image):
    """The same bitstream with the product line left out of its header."""
    at = image.index(device.SIGNATURE)
    return image[:at] + image[at + len(device.SIGNATURE) + 1:]


def test_first_page_needs_the_record_read_just_before():
    # ARM cleared by erasing the record after the host armed it
    images = synthetic_images()
    flash = images.fresh()
    port = host_upgrade(images, flash, {"before": "first"}, random.Random(2))
    assert port.operation(device.OP_ERASE, device.RECORD_BASE) == device.STATUS_OK
    port.write_buffer(images.new[:device.PAGE])
    port.operation(device.OP_PROGRAM, 0, device.PAGE)
    assert port.state & device.STATE_NOT_ARMED
    assert images.loaded(flash) == "golden"


def test_crc_mismatch_restarts_from_sector_0():
    images = synthetic_images()
    flash = images.fresh()
    damaged = bytearray(images.new)
    damaged[len(damaged) // 2] ^= 0x40
    port = host_upgrade(images, flash, None, random.Random(3), image=bytes(damaged))
    assert port.crc != zlib.crc32(images.new)
    assert port.operation(device.OP_ERASE, 0) == device.STATUS_OK
    assert images.loaded(flash) == "golden"
    host_upgrade(images, flash, None, random.Random(4), port=port)
    assert images.loaded(flash) == "new"
    assert images.protected_intact(flash)


def locate(image, target, index=0):
    """Byte offset of a part of the command stream."""
    position = image.index(device.PREAMBLE) + 4
    places = {"frame": [], "frame_crc": [], "ebr": []}
    while position < len(image):
        command = image[position]
        if command == device.NOOP:
            position += 1
            continue
        if command == device.PROG_FRAMES:
            count = int.from_bytes(image[position + 2:position + 4], "big")
            position += 4
            for _ in range(count):
                places["frame"].append(position)
                places["frame_crc"].append(position + device.FRAME_BYTES)
                position += device.FRAME_BYTES + 3
            continue
        if command == device.EBR_WRITE:
            count = int.from_bytes(image[position + 2:position + 4], "big")
            places["ebr"].append(position + 4)
            position += 4 + count * device.EBR_FRAME_BYTES + 2
            continue
        if command == device.VERIFY_ID:
            places["verify_id"] = [position + 4]
        if command == device.USERCODE:
            places["usercode"] = [position + 4]
        if command == device.PROGRAM_DONE:
            places["done"] = [position]
        crc = 2 if image[position + 1] & 0x80 else 0
        position += 4 + device.PAYLOAD[command] + crc
    return places[target][index]


@pytest.mark.parametrize("case", CASES["corrupt"], ids=lambda case: case["name"])
def test_corrupted_working_image_falls_back(images, case):
    flash = images.upgraded()
    offset = locate(images.new, case["target"], case.get("index", 0)) + case["byte"]
    flash[offset] ^= case["mask"]
    selection = device.select(flash)
    assert selection.image == "golden", selection.reason
    assert "0xFFFF00 via jump to 0xC00000 good" in selection.reason


# ==========================================================================
# Flash port and flash protection
# ==========================================================================

OPERATIONS = {"read": device.OP_READ, "program": device.OP_PROGRAM, "erase": device.OP_ERASE,
              "crc": device.OP_CRC}


@pytest.mark.parametrize("case", CASES["port"],
                         ids=lambda case: f"{case['operation']}@{case['address']}")
def test_port_address_check(case):
    images = synthetic_images()
    flash = images.fresh()
    port = device.FlashPort(flash)
    port.write_buffer(bytes(256))
    status = port.operation(OPERATIONS[case["operation"]], int(case["address"], 16), case.get("length", 1))
    assert status == case["status"]
    assert images.protected_intact(flash)


def random_host_operations(flash, port, rng, count):
    """Random host operations, near the region edges more often than not.
    Returns the number of writes refused by the unit above PROTECT_BASE."""
    edges = [0x000000, 0x0000FF, 0x3FFF00, 0x3FFFFF, 0x400000, 0x40FFFF, 0xBFFF00, 0xBFFFFF,
             0xC00000, 0xC000FF, 0xFEFF00, 0xFEFFFF, 0xFF0000, 0xFFFF00, 0xFFFFFF]
    refused = 0
    for _ in range(count):
        command = rng.choice([device.OP_READ, device.OP_PROGRAM, device.OP_PROGRAM, device.OP_ERASE,
                              device.OP_STATUS, device.OP_CRC, device.OP_ID, 7])
        if rng.random() < 0.6:
            address = min(max(rng.choice(edges) + rng.randint(-300, 300), 0), device.FLASH_BYTES - 1)
        else:
            address = rng.randrange(device.FLASH_BYTES)
        length = rng.choice([0, 1, 4, 200, 256, 257, rng.randint(1, 0x20000)])
        data = bytearray(rng.getrandbits(8) for _ in range(256))
        if rng.random() < 0.3:
            data[20:20 + len(device.SIGNATURE)] = device.SIGNATURE
        port.write_buffer(data)

        # Now and then an armed record, so that first-page programs go out
        if rng.random() < 0.05:
            port.boot_program(device.RECORD_BASE, device.ARM.to_bytes(4, "big"))

        status = port.operation(command, address, length)
        writes = command in (device.OP_PROGRAM, device.OP_ERASE)
        if port.address_check and writes and device.protected(address):
            assert status in (device.STATUS_REFUSED, device.STATUS_MALFORMED)
            refused += status == device.STATUS_REFUSED
    return refused


def test_random_host_sequences_leave_golden_and_jump_table():
    images = synthetic_images()
    flash = images.fresh()
    port = device.FlashPort(flash)
    refused = random_host_operations(flash, port, random.Random(CASES["random"]["seed"]),
                                     CASES["random"]["operations"])
    assert refused > 100
    assert images.protected_intact(flash)
    assert device.select(flash).image in ("working", "golden", "none")


def test_flash_protection_alone_holds():
    images = synthetic_images()
    flash = images.fresh()
    port = device.FlashPort(flash, address_check=False)
    random_host_operations(flash, port, random.Random(CASES["random"]["seed"] + 1),
                           CASES["random"]["operations"])
    assert images.protected_intact(flash)
    assert port.chip.status == [0x94, 0x00, 0x60]


def test_unprotected_flash_without_the_unit_check_is_damaged():
    # The same sequence on a flash without its protection bits shows that
    # the test above would see damage
    images = synthetic_images()
    flash = images.fresh()
    chip = device.SerialFlash(flash, status=(0x80, 0x00, 0x00))
    port = device.FlashPort(flash, chip=chip, address_check=False)
    random_host_operations(flash, port, random.Random(CASES["random"]["seed"] + 1),
                           CASES["random"]["operations"])
    assert not images.protected_intact(flash)


@pytest.mark.parametrize("command", [0x20, 0x52, 0xD8, 0xC7, 0x60])
def test_flash_ignores_erase_of_protected_blocks(command):
    images = synthetic_images()
    flash = images.fresh()
    chip = device.SerialFlash(flash)
    for address in (0xC00000, 0xC0FFFF, 0xE12345, 0xFFFF00):
        chip.write_enable()
        assert not chip.erase(command, address)
        assert not chip.read_status(1) & device.SR1_WEL
    assert images.protected_intact(flash)

    # The same instructions below the protected range are executed
    if command not in (0xC7, 0x60):
        chip.write_enable()
        assert chip.erase(command, 0xBFFFFF)
        assert flash[0xBFFFFF] == 0xFF


def test_flash_ignores_program_of_protected_page():
    flash = synthetic_images().fresh()
    chip = device.SerialFlash(flash)
    before = bytes(flash[0xFFFF00:])
    chip.write_enable()
    assert not chip.page_program(0xFFFF00, bytes(256))
    assert bytes(flash[0xFFFF00:]) == before
    assert not chip.read_status(1) & device.SR1_WEL
    assert not chip.page_program(0x410000, bytes(4))
    chip.write_enable()
    assert chip.page_program(0x410000, bytes(4))
    assert flash[0x410000:0x410004] == bytes(4)


@pytest.mark.parametrize("case", CASES["status_write"], ids=lambda case: case["name"])
def test_status_register_protection(case):
    flash = synthetic_images().fresh()
    status = [int(value, 16) for value in case["status"]]
    chip = device.SerialFlash(flash, status=status)
    chip.wp_low = case["wp_low"]
    if case["write_enable"]:
        chip.write_enable()
    executed = chip.write_status(0x01, bytes([0x00]))
    assert executed == case["executed"]
    assert chip.read_status(1) & ~device.SR1_WEL == (status[0] & 0x03 if executed else status[0])
    assert not chip.wel


def test_qe_flash_accepts_status_write_and_the_check_refuses_it():
    images = synthetic_images()
    flash = images.fresh()
    chip = device.SerialFlash(flash, status=(0x94, device.SR2_QE, 0x00))
    port = device.FlashPort(flash, chip=chip)
    result = protection_read_back(port)
    assert result.returncode == 1
    assert "QE is set" in result.stdout

    # WP# is IO2, so a write enable and a status write drop the protection
    chip.write_enable()
    assert chip.write_status(0x01, bytes([0x00]))
    chip.write_enable()
    assert chip.erase(0xD8, device.GOLDEN_BASE)
    assert not images.protected_intact(flash)


def test_boot_operations_reach_only_sector_0_and_the_record():
    flash = synthetic_images().fresh()
    port = device.FlashPort(flash)
    for address in (0x010000, 0x3F0000, 0x400000, 0xC00000, 0xFF0000):
        with pytest.raises(ValueError):
            port.boot_erase(address)
    for address in (0x000000, 0x410000, 0xC00000, 0xFFFF00):
        with pytest.raises(ValueError):
            port.boot_program(address, b"FAIL")
    assert port.boot_erase(0x00FFFF)
    assert port.boot_program(device.RECORD_BASE + 12, b"FAIL")


# ==========================================================================
# Trial boot and its fall-back
# ==========================================================================

def run_boots(images, flash, confirm, cut, rng):
    """Start-ups of the unit until the boot record settles, with at most one
    power loss. Returns the images loaded and the final boot state."""
    port = device.FlashPort(flash)
    loads = []
    pending = dict(cut) if cut else None

    def step(name, run, partial):
        nonlocal pending
        if pending and pending.get("before") == name:
            pending = None
            return True
        if pending and pending.get("in") == name:
            partial(pending["bytes"])
            pending = None
            return True
        run()
        return False

    def program_word(name, offset, word):
        data = word.to_bytes(4, "big")
        return step(name, lambda: port.boot_program(device.RECORD_BASE + offset, data),
                    lambda count: device.cut_program(flash, device.RECORD_BASE + offset, data, count, rng))

    def fall_back():
        if step("erase", lambda: port.boot_erase(device.WORKING_BASE),
                lambda count: device.cut_erase(flash, device.WORKING_BASE, count, rng)):
            return
        program_word("fail", 12, device.FAIL)

    for _ in range(6):
        image = device.select(flash).image
        loads.append(image)
        if image == "none":
            break
        state = device.boot_state(flash)
        if state in (device.BOOT_NONE, device.BOOT_CONFIRMED, device.BOOT_FAILED):
            break
        if state == device.BOOT_FALLBACK:
            fall_back()
            continue

        # Trial: the host confirms the upgrade build only
        if program_word("start", 4, device.START):
            continue
        if pending and pending.get("power") == "trial":
            pending = None
            continue
        if confirm and image == "working":
            program_word("confirm", 8, device.CONFIRM)
            break
        fall_back()
    return loads, device.boot_state(flash)


@pytest.mark.parametrize("case", CASES["trial"], ids=lambda case: case["name"])
def test_trial_boot_settles(images, case):
    flash = images.fresh()
    host_upgrade(images, flash, None, random.Random(1))
    if case["image"] == "corrupt":
        flash[locate(images.new, "frame", 3) + 11] ^= 0x20
    loads, state = run_boots(images, flash, case["confirm"], case["cut"], random.Random(case["name"]))
    assert images.protected_intact(flash)
    assert loads == case["loads"]
    assert state == case["state"]


def test_fallback_erase_leads_to_golden(images):
    flash = images.upgraded()
    device.erase_sector(flash, device.WORKING_BASE)
    selection = device.select(flash)
    assert selection.image == "golden"
    assert "no preamble" in selection.reason


# ==========================================================================
# Command line, good and bad inputs
# ==========================================================================

def run_script(path, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "image_select.py"), str(path), *options],
                          capture_output=True, text=True, timeout=120)


def protect_script(*options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flash_protect.py"), *map(str, options)],
                          capture_output=True, text=True, timeout=60)


def write_flash(tmp_path, flash, name="flash.bin"):
    path = tmp_path / name
    path.write_bytes(flash)
    return path


def test_script_passes_on_good_image(tmp_path):
    path = write_flash(tmp_path, synthetic_images().upgraded())
    result = run_script(path, "--expect", "working", "--fallback", "golden")
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[0] == "image_select: loads working"
    assert lines[2] == "image_select: after the fall-back erase loads golden"
    assert lines[-1] == "image_select: PASS"


def test_script_passes_on_built_images():
    built_images()
    for path in BUILT.values():
        result = run_script(path, "--expect", "working", "--fallback", "golden")
        assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("target", [0x400000, 0x000000, 0x3F0000, 0xFF0000])
def test_script_fails_on_wrong_jump_target(tmp_path, target):
    images = synthetic_images()
    flash = images.upgraded()
    flash[device.JUMP_TABLE:] = jump_table(target)
    result = run_script(write_flash(tmp_path, flash), "--expect", "working", "--fallback", "golden")
    assert result.returncode == 1
    assert f"FAIL jump table jumps to 0x{target:06X}" in result.stdout
    assert "expected 0xC00000" in result.stdout
    assert "image_select: after the fall-back erase loads none" in result.stdout
    assert "FAIL after the fall-back erase loads none, expected golden" in result.stdout


def test_script_fails_on_jump_table_to_a_golden_copy_elsewhere(tmp_path):
    # A good golden image at 0x800000 loads, but the layout check still fails
    images = synthetic_images()
    flash = images.upgraded()
    flash[0x800000:0x800000 + device.SECTOR * 2] = flash[device.GOLDEN_BASE:device.GOLDEN_BASE + device.SECTOR * 2]
    flash[device.JUMP_TABLE:] = jump_table(0x800000)
    result = run_script(write_flash(tmp_path, flash), "--expect", "working")
    assert result.returncode == 1
    assert "FAIL jump table jumps to 0x800000, expected 0xC00000" in result.stdout


@pytest.mark.parametrize("mode", [0x49, 0x51, 0x59])
@pytest.mark.parametrize("where", ["working", "golden"])
def test_script_fails_on_read_other_than_single_bit(tmp_path, mode, where):
    golden = synthetic_bitstream(2, 6, frames=20, spi_mode=mode if where == "golden" else None)
    working = synthetic_bitstream(1, 7, frames=20, spi_mode=mode if where == "working" else None)
    flash = assemble(working, golden)
    result = run_script(write_flash(tmp_path, flash), "--expect", "working", "--fallback", "golden")
    assert result.returncode == 1
    name = "working load" if where == "working" else "jump table load"
    assert f"FAIL {name} asks for a read other than single-bit: SPI_MODE 0x{mode:02X}" in result.stdout


def test_script_fails_on_jump_with_fast_read(tmp_path):
    images = synthetic_images()
    flash = images.upgraded()
    flash[device.JUMP_TABLE:] = jump_table(device.GOLDEN_BASE, read=0x0B)
    result = run_script(write_flash(tmp_path, flash), "--expect", "working")
    assert result.returncode == 1
    assert "jump with read command 0x0B" in result.stdout


def bitstream_script(*items):
    options = [option for item in items for option in ("--bitstream", str(item))]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "image_select.py"), *options],
                          capture_output=True, text=True, timeout=120)


def test_bitstream_check_passes_and_fails(tmp_path):
    shipping, upgrade = release.SHIPPING_BUILD, release.UPGRADE_BUILD
    good = tmp_path / "good.bit"
    good.write_bytes(synthetic_bitstream(5, shipping, frames=20))
    result = bitstream_script(f"{good}=0x{shipping:08X}")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "image_select: PASS"

    result = bitstream_script(f"{good}=0x{upgrade:08X}")
    assert result.returncode == 1
    assert f"has USERCODE 0x{shipping:08X}, expected 0x{upgrade:08X}" in result.stdout

    quad = tmp_path / "quad.bit"
    quad.write_bytes(synthetic_bitstream(5, shipping, frames=20, spi_mode=0x59))
    result = bitstream_script(quad)
    assert result.returncode == 1
    assert "SPI_MODE 0x59 (quad read)" in result.stdout

    plain = tmp_path / "plain.bit"
    plain.write_bytes(synthetic_bitstream(5, shipping, frames=20, signature=False))
    result = bitstream_script(plain)
    assert result.returncode == 1
    assert 'has no "Product: CMDU" header line' in result.stdout

    assert bitstream_script(tmp_path / "missing.bit").returncode == 1


# A bitstream is judged only when the pack stage recorded it under its key.
# One that another flow left in the build folder is not this flow's product
# and counts as not built.
def test_bitstream_check_on_built_images():
    bitstreams = {ROOT / "build" / "top" / "cmdu_top.bit": (release.SHIPPING_BUILD, "pack"),
                  ROOT / "build" / "upgrade" / "cmdu_top.bit": (release.UPGRADE_BUILD, "upgrade_pack")}
    missing = [str(path.relative_to(ROOT)) for path in bitstreams if not path.exists()]
    if missing:
        pytest.skip(f"{', '.join(missing)} not built; make image-select checks them")
    stamps = ROOT / "build" / "top" / "stamps"
    foreign = [str(path.relative_to(ROOT)) for path, (_, stage) in bitstreams.items()
               if not recorded(stamps / f"{stage}.hash", path)]
    if foreign:
        pytest.skip(f"{', '.join(foreign)} not packed by this flow; make pack upgrade packs them again")
    result = bitstream_script(*(f"{path}=0x{code:08X}" for path, (code, _) in bitstreams.items()))
    assert result.returncode == 0, result.stdout


def test_script_fails_on_golden_crc_error(tmp_path):
    images = synthetic_images()
    flash = images.upgraded()
    golden = used(flash[device.GOLDEN_BASE:device.GOLDEN_LIMIT])
    flash[device.GOLDEN_BASE + locate(golden, "frame", 100) + 3] ^= 0x10
    result = run_script(write_flash(tmp_path, flash), "--expect", "working", "--fallback", "golden")
    assert result.returncode == 1
    assert "CRC-16 error in frame 100" in result.stdout


def test_script_fails_on_corrupt_working_image(tmp_path):
    flash = synthetic_images().upgraded()
    flash[locate(synthetic_images().new, "frame", 0)] ^= 1
    result = run_script(write_flash(tmp_path, flash), "--expect", "working")
    assert result.returncode == 1
    assert result.stdout.splitlines()[0] == "image_select: loads golden"
    assert "FAIL loads golden, expected working" in result.stdout


def test_script_fails_on_unusable_file(tmp_path):
    short = write_flash(tmp_path, bytes(4096), "short.bin")
    assert run_script(short, "--expect", "working").returncode == 1
    assert run_script(tmp_path / "missing.bin", "--expect", "working").returncode == 1


def test_jump_with_other_read_command_is_not_taken(tmp_path):
    images = synthetic_images()
    flash = images.upgraded()
    flash[device.JUMP_TABLE:] = jump_table(device.GOLDEN_BASE, read=0x0B)
    device.erase_sector(flash, device.WORKING_BASE)
    selection = device.select(flash)
    assert selection.image == "none"
    assert "read command 0x0B" in selection.reason
