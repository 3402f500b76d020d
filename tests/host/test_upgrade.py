# ==========================================================================
# test_upgrade.py   upgrade, its checks and its reruns, on the fake unit
# ==========================================================================

import itertools
import random
import time
import zlib

import pytest

import boot_cases
from fake_unit import (ARM, CONFIRM, RECORD, START, Fault, Hook, LoseBusyPolls, LoseReply, Timing, flash_command,
                       writes)
from model import image_select
from protocol import WRITE
import protocol as p
import utility

BLANK = 0xFFFFFFFF
IMAGE = boot_cases.bitstream(3, 48, usercode=p.UPGRADE_BUILD)
QUICK = ["--timeout", "0.1", "--retries", "1"]
QUICK_WAITS = ["--reload-timeout", "3", "--confirm-timeout", "3"]


def image_file(tmp_path, data=IMAGE, name="upgrade.bit"):
    path = tmp_path / name
    path.write_bytes(data)
    return path


def flash_ops(unit):
    """(operation, address, length) of every flash operation the unit took."""
    address = length = 0
    out = []
    for entry in unit.executed():
        command = entry.command
        if not command.writes or entry.status != 0:
            continue
        address = command.word_at(p.FLASH_ADDRESS) if command.covers(p.FLASH_ADDRESS) else address
        length = command.word_at(p.FLASH_LENGTH) if command.covers(p.FLASH_LENGTH) else length
        if command.covers(p.FLASH_COMMAND):
            out.append((command.word_at(p.FLASH_COMMAND), address, length))
    return out


def changes(unit):
    """Everything that can change the unit: flash programs and erases,
    REBOOT, BOOT_CONFIRM and writes outside the flash port. Flash reads, CRC
    and identification operations change nothing."""
    out = [(op, a) for op, a, _ in flash_ops(unit) if op in (p.OP_PROGRAM, p.OP_ERASE)]
    for entry in unit.executed():
        command = entry.command
        if command.writes and entry.status == 0 and not 0x0300 <= command.address < 0x0310 \
                and not 0x0380 <= command.address < 0x03C0:
            out.append(("write", command.address))
    return out


def check_installed(unit, result, data=IMAGE, attempts=1):
    assert result.code == 0, result.describe()
    report = result.json()
    assert report["outcome"] == "installed"
    assert report["build_id"] == report["image_build_id"] == p.UPGRADE_BUILD
    assert report["build"] == "upgrade" and report["boot_state"] == 3 and report["boot_name"] == "confirmed"
    assert report["crc"] == zlib.crc32(data) and report["attempts"] == attempts and report["reason"] is None
    assert unit.record() == [ARM, START, CONFIRM, BLANK]
    assert unit.working_crc(len(data)) == zlib.crc32(data)
    assert unit.build == p.UPGRADE_BUILD and unit.boot_state == 3


def check_operations(unit):
    """Flash operations of one attempt, each started once and in order."""
    ops = flash_ops(unit)
    erases = [a for op, a, _ in ops if op == p.OP_ERASE]
    programs = [(a, n) for op, a, n in ops if op == p.OP_PROGRAM]
    pages = (len(IMAGE) + 255) // 256
    assert [op for op, _, _ in ops if op == p.OP_ID] == [p.OP_ID]
    assert erases == [RECORD] + [0x10000 * k for k in range((len(IMAGE) + 0xFFFF) // 0x10000)]
    assert programs[0][0] == RECORD
    body = [a for a, _ in programs[1:]]
    assert body == [256 * k for k in range(1, pages)] + [0]
    assert programs[-2][1] == len(IMAGE) - 256 * (pages - 1)
    crcs = [(a, n) for op, a, n in ops if op == p.OP_CRC]
    assert crcs == [(0, len(IMAGE))]


# ==========================================================================
# A good upgrade and its order
# ==========================================================================

def test_upgrade_installed(unit, cmdu, plant, tmp_path):
    if plant:
        unit.crc_errors = 99
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    check_operations(unit)
    assert len(unit.writes_to(p.REBOOT)) == 1
    assert [e.command.data[0] for e in unit.writes_to(p.BOOT_CONFIRM)] == [p.UPGRADE_BUILD]
    assert unit.images == ["working", "working"]


def test_upgrade_dry_run(unit, cmdu, plant, tmp_path):
    result = cmdu("upgrade", *([] if plant else ["--dry-run"]), image_file(tmp_path))
    assert result.code == 0, result.describe()
    assert result.json()["outcome"] == "would-write"
    assert not changes(unit)


def test_upgrade_unchanged_and_force(unit, cmdu, plant, tmp_path):
    path = image_file(tmp_path)
    check_installed(unit, cmdu("upgrade", path))
    if plant:
        with unit.lock:
            unit.flash[0x1000] ^= 0x01
    before = changes(unit)
    result = cmdu("upgrade", path)
    assert result.code == 0, result.describe()
    assert result.json()["outcome"] == "unchanged"
    assert changes(unit) == before

    # With --force the survey reads no CRC, so step 7 reads the only one
    crcs = sum(1 for op, _, _ in flash_ops(unit) if op == p.OP_CRC)
    check_installed(unit, cmdu("upgrade", "--force", path))
    assert unit.reloads == 2
    assert sum(1 for op, _, _ in flash_ops(unit) if op == p.OP_CRC) == crcs + 1


# ==========================================================================
# Image checks (section 1.5) before any write
# ==========================================================================

def replaced(data, old, new):
    assert old in data
    return data.replace(old, new, 1)


def truncated_before_done():
    return IMAGE[:len(IMAGE) // 2]


BAD_IMAGES = {
    "empty": lambda: b"",
    "too long": lambda: IMAGE + b"\xff" * (4194304 + 1 - len(IMAGE)),
    "header": lambda: b"\x00" + IMAGE[1:],
    "signature": lambda: boot_cases.bitstream(3, 48, usercode=p.UPGRADE_BUILD, signed=False),
    "preamble": lambda: replaced(IMAGE, b"\xff\xff\xbd\xb3", b"\xff\xff\xbd\xb4"),
    "device": lambda: replaced(IMAGE, bytes([0xE2, 0, 0, 0]) + (0x41113043).to_bytes(4, "big"),
                               bytes([0xE2, 0, 0, 0]) + (0x41112043).to_bytes(4, "big")),
    "frame crc": lambda: boot_cases.bitstream(3, 48, usercode=p.UPGRADE_BUILD, broken=True),
    "no done": truncated_before_done,
    "usercode": lambda: boot_cases.bitstream(3, 48, usercode=0x12348102),
    # H-14: the build of another package
    "part": lambda: replaced(IMAGE, b"CABGA554", b"CABGA381"),
}


@pytest.mark.parametrize("name", sorted(BAD_IMAGES))
def test_image_refused(unit, cmdu, plant, tmp_path, name):
    data = IMAGE if plant else BAD_IMAGES[name]()
    result = cmdu("upgrade", "--dry-run" if plant else "--force", image_file(tmp_path, data))
    assert result.code == 7, result.describe()
    report = result.json()
    assert report["outcome"] == "refused" and report["reason"]
    assert not changes(unit)


def test_missing_image_file(unit, cmdu, plant, tmp_path):
    path = image_file(tmp_path) if plant else tmp_path / "none.bit"
    result = cmdu("upgrade", "--dry-run", path)
    assert result.code == 3, result.describe()


def test_upgrade_same_id_as_golden(unit, cmdu, plant, tmp_path):
    data = boot_cases.bitstream(3, 48, usercode=p.SHIPPING_BUILD if not plant else p.UPGRADE_BUILD)
    result = cmdu("upgrade", image_file(tmp_path, data))
    assert result.code == 7, result.describe()
    assert result.json()["outcome"] == "refused"
    assert not changes(unit)

    # The golden USERCODE came from flash reads of the golden region
    reads = [a for op, a, _ in flash_ops(unit) if op == p.OP_READ]
    assert reads and all(0xC00000 <= a < 0xFF0000 for a in reads)


# ==========================================================================
# Flash identity and protection, boot state 6
# ==========================================================================

@pytest.mark.parametrize("protect,jedec", [(0x600000, 0xEF7018), (0x600294, 0xEF7018), (0x600084, 0xEF7018),
                                           (0x400094, 0xEF7018), (0x600094, 0xEF4018)])
def test_flash_identity_or_protection_refused(units, cmdu, plant, tmp_path, protect, jedec):
    unit = units(protect=0x600094 if plant else protect, jedec=0xEF7018 if plant else jedec)
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 7, result.describe()
    assert result.json()["reason"]
    assert not changes(unit)


def test_boot_state_6_refused(units, cmdu, plant, tmp_path):
    unit = units(flash=boot_cases.synthetic_flash("armed"))
    unit.refuse_boot_writes = not plant
    unit.power_cut()
    unit.power_on()
    time.sleep(0.1)
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 7, result.describe()
    assert result.json()["boot_state"] == 6
    assert not changes(unit)


# ==========================================================================
# Faults met in steps 2 to 11
# ==========================================================================

def test_lost_replies_in_erase_and_program(unit, cmdu, plant, tmp_path):
    unit.faults = [LoseReply(flash_command(p.OP_ERASE), remaining=2),
                   LoseReply(flash_command(p.OP_PROGRAM), remaining=5),
                   LoseReply(lambda c: c.writes and c.covers(p.PAGE_BUFFER), remaining=3),
                   LoseReply(lambda c: c.writes and c.covers(p.FLASH_ADDRESS), remaining=3)]
    if plant:
        unit.faults.append(LoseReply(flash_command(p.OP_CRC), replays=True))
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    programs = [a for op, a, _ in flash_ops(unit) if op == p.OP_PROGRAM]
    assert len(programs) == len(set(programs))
    assert [f.acted for f in unit.faults] == [2, 5, 3, 3]


@pytest.mark.parametrize("operation", [p.OP_ERASE, p.OP_PROGRAM, p.OP_ID], ids=["erase", "program", "identification"])
def test_lost_poll_replies(unit, cmdu, plant, tmp_path, operation):
    """Two replies lost to FLASH_STATE reads while the first operation of its
    kind runs, which the fault holds busy until both are lost. The program
    then lasts longer than its own time-out, all of it spent retransmitting.
    Each loss costs one retransmission and nothing more: no new session, no
    operation started again and no further attempt."""
    unit.faults = [LoseBusyPolls(operation, remaining=2 if not plant else 0)]
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    fault = unit.faults[0]
    assert fault.acted == 2
    assert fault.replayed == fault.lost
    check_operations(unit)
    reboot = unit.writes_to(p.REBOOT)[0]
    assert len({e.command.session for e in unit.executed() if e.time <= reboot.time}) == 1


@pytest.mark.parametrize("errors", [1, 99])
def test_crc_read_back_wrong(unit, cmdu, plant, tmp_path, errors):
    unit.crc_errors = errors if not plant else 0
    result = cmdu("upgrade", image_file(tmp_path))
    if errors == 99:
        assert result.code == 6, result.describe()
        assert result.json()["outcome"] == "failed"
        assert not unit.writes_to(p.REBOOT)
        return
    check_installed(unit, result, attempts=2)
    erases = [a for op, a, _ in flash_ops(unit) if op == p.OP_ERASE]
    assert erases.count(RECORD) == 2 and erases.count(0) == 3


def test_flash_write_refused(unit, cmdu, plant, tmp_path):
    unit.refuse_write_enable = not plant
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 6, result.describe()
    assert not unit.writes_to(p.REBOOT)


def test_first_page_not_sent(unit, cmdu, plant, tmp_path):
    last = 256 * ((len(IMAGE) - 1) // 256)

    def blank_record(fake, command):
        image_select.erase_sector(fake.flash, RECORD)

    if not plant:
        unit.faults = [Hook(lambda c: c.writes and c.word_at(p.FLASH_COMMAND) == p.OP_PROGRAM
                            and unit.flash_address == last, blank_record)]
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result, attempts=2)


# ==========================================================================
# H-4: two hosts
# ==========================================================================

def test_upgrade_second_instance(units, cmdu, plant, tmp_path, tmp_path_factory):
    unit = units(timing=Timing(erase=0.4))
    path = image_file(tmp_path)
    first, args = cmdu.start("upgrade", path)
    started = time.monotonic()
    while not [op for op, _, _ in flash_ops(unit) if op == p.OP_ERASE]:
        assert time.monotonic() - started < 30 and first.poll() is None, "first run made no erase"
        time.sleep(0.02)
    env = {"XDG_RUNTIME_DIR": str(tmp_path_factory.mktemp("other"))} if plant else None
    second = cmdu("upgrade", path, env=env, options=["--timeout", "0.2"])
    result = utility.finish(first, args, started)
    cmdu.results.append(result)
    assert second.code == 7, second.describe()
    assert second.json()["outcome"] == "refused"
    check_installed(unit, result)


def test_upgrade_foreign_commands(unit, cmdu, plant, tmp_path):
    last = 256 * ((len(IMAGE) - 1) // 256)

    def foreign(fake, command):
        fake.inject(WRITE, p.SCRATCH, [0x5A5A])

    if not plant:
        unit.faults = [Hook(lambda c: c.writes and c.word_at(p.FLASH_COMMAND) == p.OP_PROGRAM
                            and unit.flash_address == last, foreign)]
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 6, result.describe()
    assert 0 not in [a for op, a, _ in flash_ops(unit) if op == p.OP_PROGRAM]
    assert not unit.writes_to(p.REBOOT)


# ==========================================================================
# Reload: H-15 and H-16
# ==========================================================================

class RebootLostWithWrap(Fault):
    """REBOOT lost on the way while UPTIME passes 2^32."""

    def on_command(self, fake, command, sender):
        if command.word_at(p.REBOOT) == p.REBOOT_KEY and self._take(command):
            fake.set_uptime(5)
            return True
        return False


def test_reboot_lost_uptime_wrap(unit, cmdu, plant, tmp_path):
    unit.set_uptime(0xFFFFFFFF - 3000)
    unit.faults = [RebootLostWithWrap(lambda c: True, remaining=None if plant else 1)]
    result = cmdu("upgrade", "--reload-timeout", "5", image_file(tmp_path))
    check_installed(unit, result)
    assert len(unit.executed(writes(p.REBOOT))) == 1
    assert unit.reloads == 1


def test_reload_never_answers(unit, cmdu, plant, tmp_path):
    unit.timing.trial = 1.5
    unit.silent_reloads = 0 if plant else 1
    result = cmdu("upgrade", "--reload-timeout", "20", image_file(tmp_path))
    assert result.code == 8, result.describe()
    report = result.json()
    assert report["outcome"] == "fallback"
    assert report["build_id"] == p.SHIPPING_BUILD and report["boot_state"] == 4
    assert unit.images == ["working", "working", "golden"]


def test_confirm_before_step2_late(units, cmdu, plant, tmp_path):
    unit = units(flash=boot_cases.synthetic_flash("armed"), timing=Timing(trial=30.0))
    time.sleep(0.1)
    assert unit.boot_state == 2 and unit.build == p.SHIPPING_BUILD

    class TrialRunsOut(Fault):
        def on_command(self, fake, command, sender):
            if command.word_at(p.BOOT_CONFIRM) is not None and self._take(command):
                fake._trial_expired(fake.reloads)
            return False

    if not plant:
        unit.faults = [TrialRunsOut(lambda c: True, remaining=1)]
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    assert 4 in [e.data[0] & 0xF for e in unit.executed(lambda c: c.opcode == 1 and c.address == p.BOOT_STATE)
                 if e.data]
    assert unit.images[:2] == ["working", "golden"]


# ==========================================================================
# Reruns (section 1.6)
# ==========================================================================

def test_rerun_in_a_trial_of_the_image(units, cmdu, plant, tmp_path):
    flash = boot_cases.synthetic_flash("armed")
    flash[:len(IMAGE)] = IMAGE
    unit = units(flash=flash)
    time.sleep(0.1)
    if plant:
        with unit.lock:
            unit.flash[0x1800] ^= 1
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 0, result.describe()
    assert result.json()["outcome"] == "confirmed"
    assert not [op for op, _, _ in flash_ops(unit) if op in (p.OP_ERASE, p.OP_PROGRAM)]
    assert unit.record() == [ARM, START, CONFIRM, BLANK]


def test_rerun_after_a_fall_back(units, cmdu, plant, tmp_path):
    flash = boot_cases.synthetic_flash("blank")
    flash[RECORD:RECORD + 16] = b"ARMDSTRT\xff\xff\xff\xffFAIL" if not plant else b"\xff" * 16
    unit = units(flash=flash)
    time.sleep(0.1)
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    assert "boot state 4" in result.err


CUTS = {
    # name: (command that the power cut meets, what the rerun reports)
    "checks": (lambda c: c.word_at(p.FLASH_COMMAND) == p.OP_ID, "installed"),
    "step 2": (lambda c: c.word_at(p.FLASH_COMMAND) == p.OP_ERASE, "installed"),
    "after ARM": ("second erase", "installed"),
    "step 5": ("tenth program", "installed"),
    "before REBOOT": (lambda c: c.word_at(p.REBOOT) == p.REBOOT_KEY, "confirmed"),
    "in the trial": (lambda c: c.word_at(p.BOOT_CONFIRM) is not None, "installed"),
    "after CONFIRM": ("state 3 read", "unchanged"),
}


class PowerCut(Fault):
    """Cuts the power at the command that CUTS names; the command is lost."""

    def __init__(self, when):
        super().__init__(lambda c: True, remaining=1)
        self.when = when
        self.count = 0

    def hit(self, fake, command):
        if callable(self.when):
            return self.when(command)
        if self.when in ("second erase", "tenth program"):
            operation = p.OP_ERASE if self.when == "second erase" else p.OP_PROGRAM
            if command.word_at(p.FLASH_COMMAND) != operation:
                return False
            self.count += 1
            return self.count == (2 if self.when == "second erase" else 10)
        return command.opcode == 1 and command.address == p.BOOT_STATE and fake.boot_state == 3

    def on_command(self, fake, command, sender):
        if self.remaining and self.hit(fake, command) and self._take(command):
            fake.power_cut()
            return True
        return False


@pytest.mark.parametrize("cut", list(CUTS))
def test_rerun_after_power_cut(unit, cmdu, plant, tmp_path, cut):
    when, outcome = CUTS[cut]
    fault = PowerCut(when)
    unit.faults = [fault]
    path = image_file(tmp_path)
    first = cmdu("upgrade", *QUICK_WAITS, path, options=QUICK)
    assert fault.acted == 1, "the power was not cut"
    assert first.code in (4, 6), first.describe()
    unit.power_on()
    time.sleep(0.1)
    result = cmdu("upgrade", path)
    assert result.code == 0, result.describe()
    want = {"installed": "unchanged", "confirmed": "installed", "unchanged": "installed"}[outcome] if plant else outcome
    assert result.json()["outcome"] == want
    assert unit.record() == [ARM, START, CONFIRM, BLANK]
    assert unit.working_crc(len(IMAGE)) == zlib.crc32(IMAGE)
    assert unit.build == p.UPGRADE_BUILD


# ==========================================================================
# H-17: every record that a cut erase of a confirmed one can leave
# ==========================================================================

def cut_record(kept, seed):
    """A confirmed record after an erase cut short: an erase only sets bits,
    so each of ARM, START and CONFIRM comes back blank or with some of its
    bits set, and FAIL stays blank."""
    flash = boot_cases.synthetic_flash("confirmed")
    rng = random.Random(seed)
    for index, keep in enumerate(kept):
        at = RECORD + 4 * index
        word = int.from_bytes(flash[at:at + 4], "big")
        if keep:
            zero = rng.choice([bit for bit in range(32) if not word >> bit & 1])
            word = (word | rng.getrandbits(32)) & ~(1 << zero)
        else:
            word = BLANK
        flash[at:at + 4] = word.to_bytes(4, "big")
    return flash


@pytest.mark.parametrize("kept", list(itertools.product((0, 1), repeat=3)),
                         ids=lambda kept: "".join(name if k else "-" for k, name in zip(kept, "ASC")))
def test_power_cut_record_erase(units, cmdu, plant, tmp_path, kept):
    flash = cut_record(kept, seed=sum(k << i for i, k in enumerate(kept)))
    state = image_select.boot_state(flash)
    unit = units(flash=flash)
    unit.refuse_write_enable = plant
    time.sleep(0.4 if state == 5 else 0.1)
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    if state == 5:
        assert unit.images[:2] == ["working", "golden"]


# ==========================================================================
# After the reload
# ==========================================================================

def test_other_image_after_the_reload(unit, cmdu, plant, tmp_path):
    unit.fixed_build = None if plant else p.SHIPPING_BUILD
    result = cmdu("upgrade", image_file(tmp_path))
    assert result.code == 8, result.describe()
    report = result.json()
    assert report["outcome"] == "fallback" and report["build_id"] == p.SHIPPING_BUILD
    assert not unit.writes_to(p.BOOT_CONFIRM)


def test_progress_lines(unit, cmdu, plant, tmp_path):
    result = cmdu("upgrade", image_file(tmp_path))
    check_installed(unit, result)
    pages = (len(IMAGE) + 255) // 256
    lines = result.err.splitlines()
    assert f"upgrade: program {pages if not plant else pages + 1}/{pages}" in lines
    assert f"upgrade: crc 0x{zlib.crc32(IMAGE):08x}" in [line.lower() for line in lines]
