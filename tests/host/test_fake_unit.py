# ==========================================================================
# test_fake_unit.py   The fake unit against the interface document
# ==========================================================================

import time

import boot_cases
from fake_unit import DEFAULT_UNIT, CorruptReply, LoseReply, Timing, reads
from protocol import (BAD_ADDRESS, BURST_READ, IN_RESET, MALFORMED, OK, PROTECTED, Client, Command, NoReply,
                      decode_reply)
import protocol as p


def client(address=DEFAULT_UNIT, **options):
    return Client(address, timeout=0.2, **options)


def settle(unit):
    time.sleep(unit.timing.identify_end + 0.02)


# ==========================================================================
# Sessions and sequence numbers
# ==========================================================================

def test_replay_and_stale(unit, plant):
    with client(session=0x1234, sequence=10) as host:
        assert host.write(p.SCRATCH, 5) == OK
        assert host.write(p.SCRATCH, 6) == OK
        commands = host.value(p.COMMANDS)

        # The write before is stale, the same number is a replay
        stale = Command(0x1234, 11, 2, 1, p.SCRATCH, [7]).encode()
        host.socket.sendto(stale, DEFAULT_UNIT)
        time.sleep(0.05)
        repeat = Command(0x1234, 12, 1, 1, p.COMMANDS).encode()
        host.socket.sendto(repeat, DEFAULT_UNIT)
        host.socket.settimeout(0.5)
        reply = decode_reply(host.socket.recvfrom(100)[0])
        assert reply.data == [commands]
        assert host.value(p.SCRATCH) == (7 if plant else 6)
        assert host.value(p.STALE) == 1
        assert host.value(p.REPLAYS) == 1


def test_first_command_of_a_new_session_runs(unit, plant):
    with client(session=7, sequence=100) as first:
        first.write(p.SCRATCH, 1)
    with client(session=8, sequence=100) as second:
        assert second.write(p.SCRATCH, 2) == OK
        assert second.value(p.SCRATCH) == (1 if plant else 2)


def test_wrong_replies_are_ignored_by_a_strict_client(unit, plant):
    kinds = ["sequence", "session", "opcode", "other_opcode", "address", "count", "magic", "short"]
    for kind in kinds:
        unit.faults = [] if plant else [CorruptReply(reads(p.ID), kind, remaining=1)]
        with client() as host:
            started = time.monotonic()
            assert host.value(p.ID) == p.ID_VALUE
            assert time.monotonic() - started >= 0.19, f"{kind} reply taken"


def test_lost_replies_are_replayed(unit, plant):
    unit.faults = [LoseReply(reads(p.UPTIME), remaining=2, replays=True)]
    with client() as host:
        host.value(p.UPTIME)
        assert host.sent == (2 if plant else 3)

        # COMMANDS counts a command once its accesses are done
        assert host.value(p.COMMANDS) == 1


# ==========================================================================
# Register map
# ==========================================================================

def test_status_codes(unit, plant):
    settle(unit)
    with client() as host:
        assert host.read(0x0008)[0] == BAD_ADDRESS
        assert host.write(p.ID, 1) == BAD_ADDRESS
        assert host.read(0x0400)[0] == BAD_ADDRESS
        assert host.read(0x01FF) == (OK, 0)
        assert host.write(0x0005, 1) == MALFORMED
        assert host.write(p.REBOOT, 1) == MALFORMED
        assert host.transact(9, 0x0000).status == MALFORMED
        assert host.transact(BURST_READ, 0x0000, count=65).status == MALFORMED
        assert host.transact(BURST_READ, 0xFFF0, count=32).status == BAD_ADDRESS
        assert host.burst(0x0006, 3)[0] == BAD_ADDRESS
        assert host.write(0x0180, 3, 4, 5) == OK
        assert host.words(0x0180, 3) == [3, 4, 5]
        assert host.write(0x1000, 0x3FFFF) == OK
        assert host.value(0x1000) == (0x3FFFF if plant else 0)


def test_dsp_reset_clears_registers_and_keeps_tables(unit, plant):
    with client() as host:
        host.write(p.SEQ_CTRL, 0)
        host.write(0x2005, 0xFDF6)
        host.write(0x01D0, 77)
        host.write(p.SOFT_RESET, 4)
        assert host.read(p.SEQ_CTRL)[0] == IN_RESET
        assert host.value(p.RESET_STATE) & 4
        host.write(p.SOFT_RESET, 0)
        assert host.value(p.SEQ_CTRL) == (0 if plant else 1)
        assert host.value(0x2005) == 0xFDF6
        assert host.value(0x01D0) == 77


def test_upgrade_words_of_the_shipping_build(units, plant):
    unit = units(build=p.UPGRADE_BUILD if plant else p.SHIPPING_BUILD)
    with client() as host:
        host.write(0x01C3, 0xA5A5A5A5)
        host.write(0x01D5, 9)
        host.write(0x3500, 9)
        assert host.words(0x01C3, 1) == [0]
        assert host.value(0x01D5) == 0
        assert host.value(0x3500) == 0
        assert host.value(p.FZ_STATUS) & 0x100 == 0
    assert not unit.errors


def test_network_words_apply_after_the_reply(unit, plant):
    with client() as host:
        new_ip = (198 << 24) | (51 << 16) | (100 << 8) | 20
        assert host.write(p.UNIT_IP, new_ip, 7100) == OK
        moved = Client(("198.51.100.20", 7100), timeout=0.2, session=host.session, sequence=host.sequence)
        with moved:
            assert moved.value(p.UNIT_IP) == new_ip
    if plant:
        with client() as old:
            old.value(p.ID)


# ==========================================================================
# Flash port and boot
# ==========================================================================

def test_flash_rules(unit, plant):
    settle(unit)
    with client() as host:
        host.write(p.FLASH_ADDRESS, 0xC00000, 256)
        assert host.write(p.FLASH_COMMAND, 2) == PROTECTED
        host.write(p.FLASH_ADDRESS, 0x0000F0, 32)
        assert host.write(p.FLASH_COMMAND, 2) == MALFORMED

        # A first page without the signature, then with a blank record
        host.write(p.FLASH_ADDRESS, 0x000000, 16)
        host.write(p.PAGE_BUFFER, *([0x01020304] * 4))
        host.write(p.FLASH_COMMAND, 2)
        assert host.wait_flash() & 0x10
        page = boot_cases.SIGNATURE + b"\x00" * 3
        words = [int.from_bytes(page[i:i + 4], "big") for i in range(0, 16, 4)]
        host.write(p.PAGE_BUFFER, *words)
        host.write(p.FLASH_COMMAND, 2)
        assert host.wait_flash() & 0x18 == (0x10 if plant else 0x08)
        assert host.flash_crc(0, 0x10000) == unit.working_crc(0x10000)


def test_trial_confirm_and_fall_back(units, plant):
    flash = boot_cases.synthetic_flash("armed", build=p.UPGRADE_BUILD)
    unit = units(flash=flash, timing=Timing(trial=0.6))
    settle(unit)
    time.sleep(0.05)
    with client() as host:
        assert host.value(p.BOOT_STATE) & 0xF == 2
        assert host.value(p.BUILD_ID) == p.UPGRADE_BUILD
        assert host.write(p.BOOT_CONFIRM, p.SHIPPING_BUILD) == MALFORMED
        assert host.write(p.BOOT_CONFIRM, p.UPGRADE_BUILD) == OK
        time.sleep(0.05)
        assert host.value(p.BOOT_STATE) & 0xF == 3
        assert p.boot_record(host)[:3] == [0x41524D44, 0x53545254, 0x434F4E46]

    # Unconfirmed: sector 0 erased, FAIL, and the golden image in state 4
    flash = boot_cases.synthetic_flash("armed", build=p.UPGRADE_BUILD)
    unit.stop()
    unit = units(flash=flash, timing=Timing(trial=0.3))
    time.sleep(0.3 + 0.1 + unit.timing.reload + 0.1)
    with client() as host:
        assert host.value(p.BUILD_ID) == (p.UPGRADE_BUILD if plant else p.SHIPPING_BUILD)
        assert host.value(p.BOOT_STATE) & 0xF == 4
    assert unit.images == ["working", "golden"]


def test_power_cut_silences_the_unit(unit, plant):
    unit.power_cut()
    with client() as host:
        try:
            host.value(p.ID)
            answered = True
        except NoReply:
            answered = False
    assert answered == plant
    unit.power_on()
    settle(unit)
    with client() as host:
        assert host.value(p.ID) == p.ID_VALUE
