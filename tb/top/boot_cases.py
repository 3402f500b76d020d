# ==========================================================================
# boot_cases.py   Flash contents and reload checks of the boot cases
# ==========================================================================

"""python3 tb/top/boot_cases.py bitstream OUT.bit [--seed N] [--frames N] [--usercode HEX] [--unsigned]
python3 tb/top/boot_cases.py flash OUT.bin [--record blank|armed|confirmed] [--working good|broken]"""

import argparse
from dataclasses import dataclass
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import release  # noqa: E402

IMAGE_SELECT = os.path.join(ROOT, "scripts", "image_select.py")
FLASH_PROTECT = os.path.join(ROOT, "scripts", "flash_protect.py")

FLASH_BYTES = 16 << 20
SECTOR = 0x10000
RECORD = 0x400000
GOLDEN_BASE = 0xC00000
GOLDEN_LIMIT = 0xFF0000
JUMP_TABLE = 0xFFFF00

DEVICE_ID = 0x41113043
FRAME_BYTES = 142
PREAMBLE = b"\xff\xff\xbd\xb3"
SIGNATURE = b"Product: CMDU"
SHIPPING_BUILD = release.SHIPPING_BUILD
UPGRADE_BUILD  = release.UPGRADE_BUILD

RECORDS = {
    "blank": [],
    "armed": [b"ARMD"],
    "confirmed": [b"ARMD", b"STRT", b"CONF"],
}


# Start of each case: boot record, working image, image the device loads
# from it, and the status registers of the flash part when not factory
@dataclass
class Setup:
    record: str
    working: str = "good"
    loads: str = "working"
    status: str = None


SETUP = {
    "trial_confirm": Setup("armed"),
    "trial_timeout": Setup("armed"),
    "trial_power_cycle": Setup("armed"),
    "upgrade_load": Setup("confirmed"),
    "golden_trial": Setup("armed", "broken", "golden"),
    "golden_confirm": Setup("armed", "broken", "golden"),
    "shipping_confirm": Setup("armed"),
    "power_cut_upload": Setup("confirmed"),
    "pll_hold_trial": Setup("blank"),
    "unsigned_upload": Setup("confirmed"),
    "first_page": Setup("blank"),
    "flash_protect": Setup("blank"),
    "flash_unprotected": Setup("blank", status="600000"),
    "flash_quad_enabled": Setup("blank", status="600294"),
}


# ==========================================================================
# Synthetic bitstream
# ==========================================================================

# CRC-16 with polynomial 0x8005, initial value zero, no reflection
def crc16(data, value=0):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005 if value & 0x8000 else value << 1) & 0xFFFF
    return value


# The format is that of the Project Trellis documentation, Bitstream format:
# header comments, preamble, commands, LSC_PROG_INCR_RTI frames of the
# LFE5U-85 (1,136 bits) with a CRC-16 after each, USERCODE and DONE. A few
# dozen frames instead of 13,294 keep the image a few KB long. It is meant
# for the flash and the image-selection model, never for a device.
def bitstream(seed, frames, usercode=SHIPPING_BUILD, signed=True, broken=False):
    rng = random.Random(seed)
    out = bytearray(b"\xff\x00Part: LFE5U-85F-8CABGA554\x00")
    if signed:
        out += SIGNATURE + b"\x00"
    out += b"\xff" + PREAMBLE + b"\xff" * 4
    covered = bytearray()

    def command(code, payload=b"", crc=False):
        nonlocal covered
        word = bytes([code]) + (0x800000 if crc else 0).to_bytes(3, "big") + payload
        out.extend(word)
        covered += word
        if crc:
            out.extend(crc16(covered).to_bytes(2, "big"))
            covered = bytearray()

    # LSC_RESET_CRC, VERIFY_ID, LSC_PROG_CNTRL0, LSC_INIT_ADDRESS
    command(0x3B)
    covered = bytearray()
    command(0xE2, DEVICE_ID.to_bytes(4, "big"))
    command(0x22, (0x40000000).to_bytes(4, "big"))
    command(0x46)

    # LSC_PROG_INCR_RTI: CRC after every frame, one dummy byte between
    # frames. The dummy byte counts into the next frame's CRC, as in the
    # bitstreams that ecppack writes. A broken image has one frame bit
    # flipped after its CRC was taken, so the device stops at that frame.
    header = bytes([0x82, 0x91]) + frames.to_bytes(2, "big")
    out.extend(header)
    covered += header
    for index in range(frames):
        frame = bytearray(rng.getrandbits(8) for _ in range(FRAME_BYTES))
        out.extend(frame)
        covered += frame
        out.extend(crc16(covered).to_bytes(2, "big"))
        if broken and index == frames // 2:
            out[-2 - FRAME_BYTES + 7] ^= 0x10
        out.append(0xFF)
        covered = bytearray(b"\xff")

    # ISC_PROGRAM_USERCODE, ISC_PROGRAM_DONE
    command(0xC2, usercode.to_bytes(4, "big"), crc=True)
    command(0x5E)
    out += b"\xff" * 4
    return bytes(out)


# Jump table as ecpmulti writes it into the last 256 bytes
def jump_table(target):
    table = bytearray(b"\xff" * 256)
    body = PREAMBLE + b"\xff" * 4 + bytes([0x22, 0, 0, 0]) + bytes(4) + bytes([0x7E, 0, 0, 0, 0x03])
    body += target.to_bytes(3, "big")
    table[16:16 + len(body)] = body
    return bytes(table)


def record(flash, kind):
    for index, word in enumerate(RECORDS[kind]):
        flash[RECORD + 4 * index:RECORD + 4 * index + 4] = word


# Working and golden bitstreams from the first byte of their regions, as
# scripts/flash_image.py places them
def synthetic_flash(kind, working="good", build=SHIPPING_BUILD):
    flash = bytearray(b"\xff" * FLASH_BYTES)
    image, golden = bitstream(1, 24, build, broken=working == "broken"), bitstream(2, 24)
    flash[:len(image)] = image
    flash[GOLDEN_BASE:GOLDEN_BASE + len(golden)] = golden
    flash[JUMP_TABLE:] = jump_table(GOLDEN_BASE)
    record(flash, kind)
    return flash


# A shipped unit: the shipping image from the golden region in both regions
def shipped_flash(path, kind):
    with open(path, "rb") as handle:
        flash = bytearray(handle.read())
    if len(flash) != FLASH_BYTES:
        raise ValueError(f"{path} holds {len(flash)} bytes, not {FLASH_BYTES}")
    golden = flash[GOLDEN_BASE:GOLDEN_LIMIT]
    flash[:RECORD] = golden + b"\xff" * (RECORD - len(golden))
    flash[RECORD:RECORD + SECTOR] = b"\xff" * SECTOR
    record(flash, kind)
    return flash


# USERCODE of a bitstream, the build identity that the host expects back
def usercode(image):
    sys.path.insert(0, ROOT)
    from model.image_select import load_image
    load = load_image(bytearray(image) + b"\xff" * 16, 0)
    if not load.ok or load.usercode is None:
        raise ValueError(f"bitstream does not load: {load.error}")
    return load.usercode


# ==========================================================================
# Run script hooks
# ==========================================================================

def option(options, name):
    return options[options.index(name) + 1] if name in options else None


def setup(case, directory, upgrade_image=None, upgrade_flash=None, image_name=None):
    """Writes the starting flash and gives the testbench options of a boot
    case. A full-size case needs the real images and fails without them."""
    boot = option(case["options"], "--boot")
    if boot not in SETUP:
        raise ValueError(f"unknown boot case {boot}")
    start = os.path.join(directory, "flash_start.bin")
    for name in os.listdir(directory):
        if re.fullmatch(r"(reload_\d+|end)\.bin", name):
            os.remove(os.path.join(directory, name))
    extra = ["--flash-image", start, "--dump-dir", directory]
    if SETUP[boot].status:
        extra += ["--flash-status", SETUP[boot].status]

    # The reload runs the build under test, so the working image and the
    # image sent carry that build's identity, which the host confirms.
    build = UPGRADE_BUILD if image_name == "upgrade" else SHIPPING_BUILD
    image = None
    if case["name"].endswith("_full"):
        if not upgrade_image or not upgrade_flash:
            raise ValueError("needs --upgrade-image and --upgrade-flash (make sim-upgrade-load)")
        flash = shipped_flash(upgrade_flash, "blank")
        with open(upgrade_image, "rb") as handle:
            image = handle.read()
        extra += ["--upgrade-image", os.path.abspath(upgrade_image)]
    else:
        flash = synthetic_flash(SETUP[boot].record, SETUP[boot].working, build)
        if boot in ("upgrade_load", "power_cut_upload", "unsigned_upload", "flash_unprotected", "flash_quad_enabled"):
            image = bitstream(3, 48, usercode=build, signed=boot != "unsigned_upload")
            path = os.path.join(directory, "upgrade.bit")
            with open(path, "wb") as handle:
                handle.write(image)
            extra += ["--upgrade-image", path]
    if image is not None:
        extra += ["--build-id", f"{usercode(image):08x}"]
    with open(start, "wb") as handle:
        handle.write(flash)
    return extra


def image_select(path, expect):
    run = subprocess.run([sys.executable, IMAGE_SELECT, path, "--expect", expect], cwd=ROOT,
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    loads = next((line for line in lines if line.startswith("image_select: loads")), None)
    if run.returncode != 0 or loads is None:
        failure = next((line for line in lines if "FAIL" in line), run.stderr.strip()[-200:] or "no output")
        return False, f"{os.path.basename(path)}: {failure}"
    return True, f"{os.path.basename(path)} {loads.split(': ', 1)[1]}"


IDENTITY = re.compile(r"flash identity: FLASH_ID ([0-9a-f]{6}), FLASH_PROTECT ([0-9a-f]{6}), host check (\w+)")


# The host's check of FLASH_ID and FLASH_PROTECT on the values that the
# testbench read, against the testbench's own verdict
def protect_check(directory, case):
    with open(os.path.join(directory, "log.txt")) as handle:
        found = [IDENTITY.search(line) for line in handle]
    found = [m for m in found if m]
    if not found:
        return True, None
    results = []
    for match in found:
        identity, protect, verdict = match.group(1), match.group(2), match.group(3)
        if not os.path.isfile(FLASH_PROTECT):
            return False, "scripts/flash_protect.py is missing, so the host check cannot run"
        value = int(protect, 16)
        registers = [f"0x{(value >> shift) & 0xFF:02x}" for shift in (0, 8, 16)]
        run = subprocess.run([sys.executable, FLASH_PROTECT, "--check", f"0x{identity}", *registers],
                             cwd=ROOT, capture_output=True, text=True)
        if run.returncode not in (0, 1):
            return False, f"scripts/flash_protect.py did not run: {run.stderr.strip()[-200:]}"
        script = "accepted" if run.returncode == 0 else "refused"
        results.append((script == verdict, f"flash_protect.py {script} {identity} {protect}, testbench {verdict}"))
    return all(ok for ok, _ in results), "; ".join(text for _, text in results)


def check(case, directory):
    """Image-selection model on the starting flash, on every dump and on the
    end dump, and the host's protection check."""
    expected = option(case["options"], "--reloads")
    expected = [] if expected in (None, "-") else expected.split(",")
    end = option(case["options"], "--end")
    if not os.path.isfile(IMAGE_SELECT):
        return False, "scripts/image_select.py is missing, the images loaded were not checked"
    boot = option(case["options"], "--boot")
    first = "working" if case["name"].endswith("_full") else SETUP[boot].loads
    results = [image_select(os.path.join(directory, "flash_start.bin"), first)]
    for number, want in enumerate(expected, 1):
        path = os.path.join(directory, f"reload_{number}.bin")
        results.append(image_select(path, want) if os.path.isfile(path) else (False, f"reload_{number}.bin missing"))
    extra = os.path.join(directory, f"reload_{len(expected) + 1}.bin")
    if os.path.isfile(extra):
        results.append((False, f"reload_{len(expected) + 1}.bin not expected"))
    if end:
        path = os.path.join(directory, "end.bin")
        results.append(image_select(path, end) if os.path.isfile(path) else (False, "end.bin missing"))
    protect = protect_check(directory, case)
    if protect[1]:
        results.append(protect)
    return all(ok for ok, _ in results), "; ".join(text for _, text in results)


# ==========================================================================
# Command line
# ==========================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="boot_cases.py")
    commands = parser.add_subparsers(dest="command", required=True)
    bit = commands.add_parser("bitstream")
    bit.add_argument("out")
    bit.add_argument("--seed", type=int, default=3)
    bit.add_argument("--frames", type=int, default=48)
    bit.add_argument("--usercode", type=lambda text: int(text, 16), default=SHIPPING_BUILD)
    bit.add_argument("--unsigned", action="store_true")
    flash = commands.add_parser("flash")
    flash.add_argument("out")
    flash.add_argument("--record", choices=sorted(RECORDS), default="blank")
    flash.add_argument("--working", choices=("good", "broken"), default="good")
    args = parser.parse_args(argv)

    if args.command == "bitstream":
        data = bitstream(args.seed, args.frames, args.usercode, not args.unsigned)
    else:
        data = synthetic_flash(args.record, args.working)
    with open(args.out, "wb") as handle:
        handle.write(data)
    print(f"boot_cases: {args.out}, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
