# ==========================================================================
# test_engine.py   Command engine, read, write, dump and reset-transmit
# ==========================================================================

import os

import pytest

from fake_unit import (CorruptReply, DelayReply, Fault, LoseCommand, LoseReply, RepeatReply,
                       StatusReply, any_command, reads, writes)
from protocol import BURST_READ, BURST_WRITE, OK, READ, WRITE, Command, reply_to
import protocol as p


def executed(unit, opcode=None, address=None):
    return [e for e in unit.executed() if (opcode is None or e.command.opcode == opcode)
            and (address is None or e.command.address == address)]


# ==========================================================================
# read, write and dump
# ==========================================================================

def test_read_prints_the_word(unit, cmdu, plant):
    unit.ctl[p.SCRATCH] = 0x5AC3A50F
    text = cmdu("read", "0x0002", json=False)
    assert text.code == 0
    assert text.out.strip() == ("0x0002 0x5AC3A510" if plant else "0x0002 0x5AC3A50F")
    result = cmdu("read", "2")
    assert result.code == 0 and result.json() == {"address": 2, "value": 0x5AC3A50F}


def test_write_burst_and_verify(unit, cmdu, plant):
    if plant:
        unit.stuck[0x2002] = 0
    result = cmdu("write", "--verify", "0x2000", "1", "0x2", "65535")
    assert result.code == 0, result.err
    assert result.json() == {"address": 0x2000, "words": [1, 2, 65535], "verified": True}
    assert unit.range_correction[:3] == [1, 2, 65535]
    bursts = executed(unit, BURST_WRITE, 0x2000)
    assert len(bursts) == 1 and bursts[0].command.count == 3


def test_write_verify_finds_a_word_that_did_not_stick(unit, cmdu, plant):
    if not plant:
        unit.stuck[0x2001] = 7
    result = cmdu("write", "--verify", "0x2000", "1", "2")
    assert result.code == 6, result.describe()


def test_dump_in_bursts_of_64(unit, cmdu, plant):
    unit.range_correction[:] = [(g * 37) & 0xFFFF for g in range(1024)]
    result = cmdu("dump", "0x2000", "200", json=False)
    assert result.code == 0, result.err
    lines = result.out.split("\n")[:200]
    want = [f"0x{0x2000 + g:04X} 0x{(g * 37 + (1 if plant and g == 150 else 0)) & 0xFFFF:08X}" for g in range(200)]
    assert [line.upper().replace("0X", "0x") for line in lines] == want
    sizes = [e.command.count for e in executed(unit, BURST_READ) if e.command.address >= 0x2000]
    assert sizes == [64, 64, 64, 8]


def test_dump_stops_at_the_first_failing_burst(unit, cmdu, plant):
    # 0x2400 lies outside every block and is met by the second burst
    result = cmdu("dump", "0x23C1" if plant else "0x23C0", "70", json=False)
    assert result.code == 5, result.describe()
    assert "status 1 (bad address)" in result.err
    printed = [line for line in result.out.splitlines() if line.strip()]
    assert len(printed) == 64


def test_dump_limits(unit, cmdu, plant):
    assert cmdu("dump", "0x2000", "1").code == (2 if plant else 0)
    for address, count in (("0xFFFF", "2"), ("0x0000", "0"), ("0x0000", "65537"), ("0x10000", "1")):
        result = cmdu("dump", address, count)
        assert result.code == 2, result.describe()
    assert not unit.executed(lambda c: c.address != 0x2000 and c.address != p.ID)


def test_reply_status_names(unit, cmdu, plant):
    result = cmdu("write", "0x0000", "1", json=False)
    assert result.code == 5
    assert "status 1 (bad address) for write 0x0000" in result.err
    unit.faults = [StatusReply(writes(p.SCRATCH), 9 if not plant else 4)]
    result = cmdu("write", "0x0002", "1", json=False)
    assert result.code == 5
    assert "status 9 (unknown)" in result.err


# ==========================================================================
# Replies that must be ignored, lost, repeated or late
# ==========================================================================

@pytest.mark.parametrize("kind", CorruptReply.KINDS)
def test_wrong_reply_is_ignored(unit, cmdu, plant, kind):
    unit.ctl[p.SCRATCH] = 0x12345678
    if not plant:
        unit.faults = [CorruptReply(reads(p.SCRATCH), kind, remaining=1)]
    result = cmdu("read", "0x0002", options=["--timeout", "0.2"])
    assert result.code == 0, result.describe()
    assert result.json()["value"] == 0x12345678

    # The stored reply answers the retransmission, so the read ran once
    assert len(executed(unit, READ, p.SCRATCH)) == 1
    assert unit.ctl[p.REPLAYS] == 1


def test_wrong_reply_to_a_write_is_ignored(unit, cmdu, plant):
    # A wrong-sequence reply with status 1 would fail the write if taken
    class WrongSequence(Fault):
        def on_reply(self, fake, command, payload, replay=False):
            if not self._take(command):
                return None
            other = reply_to(Command(command.session, (command.sequence + 1) & 0xFFFF, command.opcode,
                                     command.count, command.address), 1).encode()
            return [(0.0, other if not plant else payload[:12] + bytes([1]) + payload[13:])]

    unit.faults = [WrongSequence(writes(p.SCRATCH), remaining=1)]
    result = cmdu("write", "0x0002", "5")
    assert result.code == 0, result.describe()
    assert unit.ctl[p.SCRATCH] == 5


@pytest.mark.parametrize("fault", ["lost command", "lost reply", "repeated reply", "late reply"])
def test_lost_repeated_and_late_replies(unit, cmdu, plant, fault):
    unit.range_correction[:] = list(range(1024))
    match = lambda c: c.opcode == BURST_READ and c.address == 0x2000  # noqa: E731
    unit.faults = {
        "lost command": [LoseCommand(match, remaining=2)],
        "lost reply": [LoseReply(match, remaining=2, replays=True)],
        "repeated reply": [RepeatReply(any_command)],
        "late reply": [DelayReply(match, 0.45, remaining=1),
                       DelayReply(lambda c: c.opcode == BURST_READ and c.address == 0x2040, 0.35, remaining=1)],
    }[fault]
    if plant:
        unit.range_correction[70] = 0
    result = cmdu("dump", "0x2000", "128", options=["--timeout", "0.2"])
    assert result.code == 0, result.describe()
    assert result.json()["words"] == list(range(128))
    assert len(executed(unit, BURST_READ, 0x2000)) == 1
    assert len(executed(unit, BURST_READ, 0x2040)) == 1


def test_unanswered_command_exits_4(unit, cmdu, plant):
    lose = LoseCommand(any_command if not plant else (lambda c: False))
    unit.faults = [lose]
    result = cmdu("read", "0x0002", json=False, options=["--timeout", "0.1", "--retries", "2"])
    assert result.code == 4, result.describe()
    assert "no reply from 192.0.2.10:7000" in result.err

    # The read of ID is sent once more in a second session (H-1)
    assert not unit.executed()
    assert lose.acted == 6


# ==========================================================================
# H-1: session collision
# ==========================================================================

class AdoptSession(Fault):
    """Makes the unit's last executed command one of the run's own session,
    numbered `offset` from the run's first command."""

    def __init__(self, offset):
        super().__init__(any_command, remaining=1)
        self.offset = offset

    def on_command(self, fake, command, sender):
        if self._take(command):
            last = (command.sequence + self.offset) & 0xFFFF
            earlier = Command(command.session, last, WRITE, 1, p.SCRATCH, [0xAAAA])
            fake.fresh = False
            fake.last_session, fake.last_sequence = command.session, last
            fake.stored = (earlier, reply_to(earlier, OK).encode())
        return False


@pytest.mark.parametrize("offset", [0, -1, -5, 3])
def test_session_collision(unit, cmdu, plant, offset):
    unit.faults = [AdoptSession(offset)]
    result = cmdu("write", "0x0002", "0x1234", options=["--timeout", "0.1"])
    assert result.code == 0, result.describe()
    assert unit.ctl[p.SCRATCH] == (0x1235 if plant else 0x1234)
    write = executed(unit, WRITE, p.SCRATCH)
    assert len(write) == 1
    if offset == -1:
        assert write[0].command.session == executed(unit)[0].command.session


# ==========================================================================
# H-2: sequence numbers wrap
# ==========================================================================

# Every number that the utility's process draws from the operating system's
# random source is the largest of its range, 65,535 for a 16-bit draw,
# whichever of os.urandom, random.SystemRandom and secrets it uses.
SITE = """import os
import random
import secrets
def _urandom(count):
    return b"\\xff" * count
os.urandom = _urandom
random._urandom = _urandom
random.SystemRandom.getrandbits = lambda self, k: (1 << k) - 1
random.SystemRandom.randrange = lambda self, start, stop=None, step=1: start - 1 if stop is None else stop - 1
random.SystemRandom.randint = lambda self, a, b: b
secrets.randbits = lambda k: (1 << k) - 1
secrets.randbelow = lambda n: n - 1
"""


class NoWrap(Fault):
    """A unit whose sequence compare does not wrap: 0 after 65,535 is stale."""

    def on_command(self, fake, command, sender):
        return command.sequence == 0 and fake.last_sequence == 0xFFFF


def test_sequence_wrap(unit, cmdu, plant, tmp_path, monkeypatch):
    (tmp_path / "sitecustomize.py").write_text(SITE)
    monkeypatch.setenv("PYTHONPATH", str(tmp_path) + os.pathsep + os.environ.get("PYTHONPATH", ""))
    if plant:
        unit.faults = [NoWrap(any_command)]
    result = cmdu("dump", "0x2000", "200", options=["--timeout", "0.1", "--retries", "1"])
    assert result.code == 0, result.describe()
    numbers = [e.command.sequence for e in unit.executed()]
    assert numbers[0] == 0xFFFF, f"the first sequence number was {numbers[0]}, not drawn from os.urandom"
    assert numbers == [(0xFFFF + k) & 0xFFFF for k in range(len(numbers))]
    assert unit.ctl[p.STALE] == 0


# ==========================================================================
# H-3: writes that reset their own path
# ==========================================================================

@pytest.mark.parametrize("args", [["0x0310", "0x5245424F"], ["0x0004", "8"], ["0x0004", "0x1C"],
                                  ["0x030F", "0", "0x5245424F"], ["0x0002", "0", "0", "8"]])
def test_write_refuses_reboot_and_transmit_reset(unit, cmdu, plant, args):
    if plant:
        args = ["0x0002", "8"]
    result = cmdu("write", *args)
    assert result.code == 2, result.describe()
    assert not unit.executed()


def test_reset_transmit_with_every_reply_lost(unit, cmdu, plant):
    unit.ctl[p.SOFT_RESET] = 0x01
    soft = lambda c: c.writes and c.covers(p.SOFT_RESET)  # noqa: E731
    unit.faults = [LoseReply(soft, remaining=2)]
    result = cmdu("reset-transmit", options=["--timeout", "0.2"])
    assert result.code == 0, result.describe()
    assert result.json() == {"soft_reset": 1}
    values = [e.command.word_at(p.SOFT_RESET) for e in unit.executed(soft)]
    assert values == ([0x09, 0x01] if not plant else [0x09])
    assert unit.ctl[p.SOFT_RESET] == 0x01 and not unit.tx_reset
