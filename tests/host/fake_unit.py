# ==========================================================================
# fake_unit.py   Simulated unit on a UDP socket for the host tests
# ==========================================================================

from dataclasses import dataclass, field
import errno
import heapq
import os
import random
import socket
import sys
import threading
import time
import zlib

from protocol import (BAD_ADDRESS, BURST_READ, BURST_WRITE, IN_RESET, MALFORMED, MAX_BURST, MAX_PAYLOAD, OK,
                      PROTECTED, READ, WRITE, Command, decode_command, reply_to)
import protocol as p

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
for folder in (ROOT, os.path.join(ROOT, "tb", "top")):
    if folder not in sys.path:
        sys.path.insert(0, folder)

import boot_cases  # noqa: E402
from model import image_select  # noqa: E402

DEFAULT_UNIT = ("192.0.2.10", 7000)
FACTORY_PROTECT = 0x600094
JEDEC_ID = 0xEF7018

FLASH_BYTES = 1 << 24
SECTOR = 0x10000
PAGE = 0x100
RECORD = 0x400000
PROTECT_BASE = 0xC00000
SIGNATURE = b"Product: CMDU"
ARM, START, CONFIRM, FAIL = image_select.ARM, image_select.START, image_select.CONFIRM, image_select.FAIL

BOOT_READING, BOOT_NONE, BOOT_TRIAL, BOOT_CONFIRMED, BOOT_FAILED, BOOT_FALLING, BOOT_REFUSED = range(7)


@dataclass
class Timing:
    """Wall-clock durations of the fake unit, in seconds. They are far below
    the device's, so that a test runs in a second or two, and every one can
    be raised by a test that needs a slower unit."""
    erase: float = 0.01
    program: float = 0.0005
    read: float = 0.0002
    crc_per_byte: float = 2e-8
    identify: float = 0.0005
    reload: float = 0.25
    power_on: float = 0.01
    record_read: float = 0.02
    identify_end: float = 0.03
    trial: float = 4.0
    boot_write: float = 0.005
    receive_reset: float = 0.0001


@dataclass
class Executed:
    """One command as the unit executed it."""
    time: float
    sender: tuple
    command: Command
    status: int
    data: list = field(default_factory=list)


# ==========================================================================
# Faults applied to commands and replies
# ==========================================================================

class Fault:
    """A fault looks at each command before the unit sees it and at each
    reply before it leaves. It can drop the command, or replace the reply by
    a list of (delay, payload) pairs. `remaining` limits how often it acts,
    and a reply fault leaves the stored reply sent again to a retransmission
    alone unless `replays` is set."""

    def __init__(self, match, remaining=None, replays=False):
        self.match = match
        self.remaining = remaining
        self.replays = replays
        self.acted = 0

    def _take(self, command, replay=False):
        if replay and not self.replays:
            return False
        if self.remaining is not None and self.remaining <= 0:
            return False
        if not self.match(command):
            return False
        if self.remaining is not None:
            self.remaining -= 1
        self.acted += 1
        return True

    def on_command(self, unit, command, sender):
        return False

    def on_reply(self, unit, command, payload, replay=False):
        return None


class LoseCommand(Fault):
    def on_command(self, unit, command, sender):
        return self._take(command)


class LoseReply(Fault):
    def on_reply(self, unit, command, payload, replay=False):
        return [] if self._take(command, replay) else None


class RepeatReply(Fault):
    def on_reply(self, unit, command, payload, replay=False):
        return [(0.0, payload), (0.001, payload)] if self._take(command, replay) else None


class DelayReply(Fault):
    def __init__(self, match, delay, remaining=None):
        super().__init__(match, remaining)
        self.delay = delay

    def on_reply(self, unit, command, payload, replay=False):
        return [(self.delay, payload)] if self._take(command, replay) else None


class CorruptReply(Fault):
    """Sends a reply that must be ignored in place of the real one: another
    sequence number or session, an opcode without bit 7 or of another
    command, another address or word count, or a short datagram. The real
    reply stays stored, so a retransmission gets it."""

    KINDS = ("sequence", "session", "opcode", "other_opcode", "address", "count", "magic", "short")

    def __init__(self, match, kind, remaining=None):
        super().__init__(match, remaining)
        if kind not in self.KINDS:
            raise ValueError(kind)
        self.kind = kind

    def on_reply(self, unit, command, payload, replay=False):
        if not self._take(command, replay):
            return None
        wrong = bytearray(payload)
        if self.kind == "sequence":
            wrong[4:6] = ((command.sequence + 1) & 0xFFFF).to_bytes(2, "big")
        elif self.kind == "session":
            wrong[2:4] = (command.session ^ 0x0100).to_bytes(2, "big")
        elif self.kind == "opcode":
            wrong[6] = command.opcode
        elif self.kind == "other_opcode":
            wrong[6] = 0x80 | (BURST_READ if command.opcode == READ else READ)
        elif self.kind == "address":
            wrong[8:12] = ((command.address + 1) & 0xFFFF).to_bytes(4, "big")
        elif self.kind == "count":
            wrong[7] = (command.count + 1) & 0xFF
        elif self.kind == "magic":
            wrong[0:2] = b"\x43\x44"
        elif self.kind == "short":
            wrong = wrong[:12]
        # Read data is inverted too, so that a taken reply shows in the value
        for at in range(16, len(wrong)):
            wrong[at] ^= 0xFF
        return [(0.0, bytes(wrong))]


class StatusReply(Fault):
    """The real reply with another status code, stored as the unit's."""

    def __init__(self, match, status, remaining=None):
        super().__init__(match, remaining)
        self.status = status

    def on_reply(self, unit, command, payload, replay=False):
        if not self._take(command, replay):
            return None
        wrong = bytearray(payload[:16])
        wrong[12] = self.status
        return [(0.0, bytes(wrong))]


class LoseBusyPolls(Fault):
    """Loses the replies to FLASH_STATE reads while the first host operation
    of one kind runs, and keeps that operation running until `remaining`
    replies are lost. It then ends at once. A retransmission gets the stored
    reply, so it shows the port still busy. The polls whose replies were
    lost and the replays sent to them are noted as (session, sequence)."""

    def __init__(self, operation, remaining):
        super().__init__(self._busy_poll, remaining)
        self.operation = operation
        self.held = False
        self.lost = []
        self.replayed = []

    def _busy_poll(self, command):
        return self.held and command.opcode in (READ, BURST_READ) and command.covers(p.FLASH_STATE)

    def on_reply(self, unit, command, payload, replay=False):
        key = (command.session, command.sequence)
        if replay:
            if key in self.lost:
                self.replayed.append(key)
            return None

        # Hold from the accepted start
        if not self.held and self.remaining and flash_command(self.operation)(command) and payload[12] == OK:
            self.held = True
            unit.flash_busy_until = float("inf")
            return None

        if not self._take(command):
            return None
        self.lost.append(key)
        if self.remaining == 0:
            self.held = False
            unit.flash_busy_until = unit.now()
        return []


class Hook(Fault):
    """Calls action(unit, command) once a matching command has executed."""

    def __init__(self, match, action, remaining=1):
        super().__init__(match, remaining)
        self.action = action

    def after(self, unit, command):
        if self._take(command):
            self.action(unit, command)


# Matchers
def writes(address, value=None):
    def match(command):
        word = command.word_at(address) if command.opcode in (WRITE, BURST_WRITE) else None
        return word is not None and (value is None or word == value)
    return match


def reads(address):
    return lambda command: command.opcode in (READ, BURST_READ) and command.covers(address)


def flash_command(operation):
    return lambda command: command.writes and command.word_at(p.FLASH_COMMAND) == operation


def any_command(command):
    return True


# ==========================================================================
# Register map
# ==========================================================================

# Control-domain registers: address -> (access, mask, reset)
CTL_REGISTERS = {
    0x0000: ("RO", 0xFFFFFFFF, p.ID_VALUE),
    0x0001: ("RO", 0xFFFFFFFF, p.VERSION_VALUE),
    0x0002: ("RW", 0xFFFFFFFF, 0),
    0x0003: ("RO", 0xFFFFFFFF, 0x04080400),
    0x0004: ("RW", 0x1F, 0),
    0x0005: ("WO", 0xFFFFFFFF, 0),
    0x0006: ("RO", 0x1F, 0),
    0x0007: ("RO", 0xFFFFFFFF, p.SHIPPING_BUILD),
    0x0010: ("RO", 0x1FFF, 0),
    0x0012: ("RO", 0xFFFFFFFF, 0),
    0x0030: ("RO", 0xFFFFFFFF, 0),
    0x0031: ("RO", 0xFFFFFFFF, 0),
    0x0032: ("RO", 0xFFFFFFFF, 0),
    0x0040: ("RW", 0x1, 0),
    0x0041: ("RW", 0x33FFFFFF, 0x10000000),
    0x0042: ("RO", 0x1FFFF, 0),
    0x0200: ("RW", 0xFFFF, 0x0200),
    0x0201: ("RW", 0xFFFFFFFF, 0x0000000A),
    0x0202: ("RW", 0xFFFFFFFF, 0xC000020A),
    0x0203: ("RW", 0xFFFF, 7000),
    0x0204: ("RW", 0xFFFF, 0x0200),
    0x0205: ("RW", 0xFFFFFFFF, 0x00000001),
    0x0206: ("RW", 0xFFFFFFFF, 0xC0000201),
    0x0207: ("RW", 0xFFFF, 7001),
}
for _beam in range(4):
    for _k, _mask in enumerate((0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFFFF)):
        CTL_REGISTERS[0x0020 + 4 * _beam + _k] = ("RO", _mask, 0)
    CTL_REGISTERS[0x0034 + _beam] = ("RO", 0xFFFF, 0)
for _address in range(0x0210, 0x0219):
    CTL_REGISTERS[_address] = ("RO", 0xFFFFFFFF, 0)

NETWORK = range(0x0200, 0x0208)

# DSP registers that hold a value: address -> (mask, reset, upgrade only)
DSP_REGISTERS = {
    0x0100: (0xFFFFFF, 12000, False),
    0x0101: (0xFFFFFF, 240000, False),
    0x0102: (0x1, 1, False),
    0x0180: (0xFFFFFFFF, 0, False),
    0x0181: (0xFFFFFFFF, 0, False),
    0x0182: (0xFFFFFFFF, 0, False),
    0x0183: (0xFFFF, 0, False),
    0x0184: (0xFFFF, 0, False),
    0x0185: (0xFFFF, 0, False),
    0x01C0: (0xFF, 0, False),
    0x01C1: (0xFF, 0, False),
    0x01C2: (0x1, 0, False),
    0x01C3: (0xFFFFFFFF, 0, True),
    0x01C6: (0xFFFFFFFF, 0, True),
}
for _c in range(8):
    DSP_REGISTERS[0x0140 + 4 * _c] = (0x1F01, 0, False)
for _f in range(6):
    DSP_REGISTERS[0x01C8 + _f] = (0x1F, 0, _f == 5)

# Weights are RAM and keep their value through a DSP reset
WEIGHTS = {}
for _bank in range(2):
    for _set in range(2):
        for _f in range(6):
            WEIGHTS[0x01D0 + 0x10 * _bank + 8 * _set + _f] = _set == 1 or _f == 5


def membership_feature(address):
    return ((address - 0x3000) >> 8) & 7


# ==========================================================================
# Fake unit
# ==========================================================================

class FakeUnit:
    def __init__(self, address=DEFAULT_UNIT, flash=None, build=None, timing=None, protect=FACTORY_PROTECT,
                 jedec=JEDEC_ID, seed=1):
        self.default_address = address
        self.timing = timing or Timing()
        self.rng = random.Random(seed)
        self.lock = threading.RLock()
        self.flash = bytearray(flash) if flash is not None else bytearray(boot_cases.synthetic_flash("blank"))
        if len(self.flash) != FLASH_BYTES:
            raise ValueError("flash image must hold 16 MB")
        self.fixed_build = build
        self.status_registers = [protect & 0xFF, (protect >> 8) & 0xFF, (protect >> 16) & 0xFF]
        self.jedec = jedec

        # Behaviour switches of the tests
        self.faults = []
        self.crc_errors = 0              # CRC operations that give a wrong value
        self.refuse_write_enable = False  # host program and erase end with FLASH_STATE bit 2
        self.refuse_boot_writes = False   # boot writes end in BOOT_STATE 6
        self.silent_reloads = 0          # reloads after which no command is answered
        self.mac_deaf = 0.0              # a new MAC with an unchanged IP goes unanswered this long
        self.uptime_base = 0             # UPTIME at the last control reset, in ms
        self.readonly = {}               # DSP words that the unit measures (INTERVALb, STATUS)
        self.status_bits = 0xF3          # STATUS bits 7:0: both PLLs, no clock lost, beams locked
        self.reset_bits = 0              # RESET_STATE bits held from elsewhere (link sides)
        self.stuck = {}                  # words that read this value whatever was written

        # Observation
        self.log = []
        self.errors = []
        self.reloads = 0
        self.images = []                 # image region that each start loaded
        self.boot_states = []            # BOOT_STATE that each start settled on
        self.timers = []
        self.timer_id = 0
        self.socket = None
        self.address = None
        self.silent = False
        self.running = False
        self.thread = None
        self.off = False
        self.dead = False
        self.deaf_until = 0.0
        self.start_time = time.monotonic()
        self._power_up()

    # ----------------------------------------------------------------------
    # Thread and socket
    # ----------------------------------------------------------------------

    def start(self):
        self.running = True
        self._bind(self.address)
        self.thread = threading.Thread(target=self._serve, daemon=True)
        self.thread.start()
        return self

    def stop(self):
        self.running = False
        if self.thread:
            self.thread.join(5)
        if self.socket:
            self.socket.close()
            self.socket = None

    def __enter__(self):
        return self.start()

    def __exit__(self, *exc):
        self.stop()

    def _bind(self, address):
        if self.socket:
            self.socket.close()
            self.socket = None
        # The serving thread can still hold the closed socket in its wait
        # for up to one poll, which keeps the port bound, so a new bind
        # right after a power cut is tried again for a while.
        deadline = time.monotonic() + 1.0
        while True:
            sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
            try:
                sock.bind(address)
                break
            except OSError as error:
                sock.close()
                if error.errno == errno.EADDRINUSE and time.monotonic() < deadline:
                    time.sleep(0.005)
                    continue
                self.errors.append(f"bind {address[0]}:{address[1]}: {error}")
                self.address = address
                return
        sock.setblocking(False)
        self.socket = sock
        self.address = address

    def _run_timers(self):
        while self.timers and self.timers[0][0] <= time.monotonic():
            _, _, action = heapq.heappop(self.timers)
            action()

    def _serve(self):
        while self.running:
            with self.lock:
                self._run_timers()
                now = time.monotonic()
                wait = min(0.002, max(0.0, self.timers[0][0] - now)) if self.timers else 0.002
                sock = self.socket
            if sock is None:
                time.sleep(wait)
                continue
            try:
                sock.settimeout(wait)
                datagram, sender = sock.recvfrom(65536)
            except (socket.timeout, BlockingIOError):
                continue
            except OSError:
                time.sleep(wait)
                continue
            with self.lock:
                self._datagram(datagram, sender)

    def after(self, delay, action):
        self.at(time.monotonic() + delay, action)

    def at(self, when, action):
        self.timer_id += 1
        heapq.heappush(self.timers, (when, self.timer_id, action))

    def now(self):
        return time.monotonic()

    # ----------------------------------------------------------------------
    # Starts: power-up, reload and the hard control reset
    # ----------------------------------------------------------------------

    def _power_up(self):
        """Configuration from the flash, as the device selects its image."""
        selection = image_select.select(bytes(self.flash))
        load = selection.primary if selection.primary.ok else selection.fallback
        self.images.append(selection.image)
        if selection.image == "none" or load is None or not load.ok:
            self.dead = True
            self.build = None
            return
        self.dead = False
        self.weights = {address: 0 for address in WEIGHTS}
        self.range_correction = [0] * 1024
        self.membership = {}
        self.coefficients = {}
        self.build = self.fixed_build if self.fixed_build is not None else load.usercode
        self.silent = self.silent_reloads > 0 and self.reloads > 0
        if self.silent:
            self.silent_reloads -= 1
        self._hard_reset()

    def _hard_reset(self):
        now = self.now()
        self.ctl = {address: reset for address, (_, _, reset) in CTL_REGISTERS.items()}
        self.ctl[0x0007] = self.build
        self.address = self.default_address
        self.fresh = True
        self.last_session = self.last_sequence = None
        self.stored = None
        self.dsp = {}
        self._dsp_reset()
        self.soft_dsp = False
        self.dsp_reset_until = 0.0
        self.tx_reset = False
        self.rx_reset_until = 0.0
        self.uptime_start = now
        self.uptime_base = 0

        # Flash port and boot domain
        self.port_ready_at = now + self.timing.power_on
        self.record_at = now + self.timing.record_read
        self.identify_at = now + self.timing.identify_end
        self.flash_busy_until = self.identify_at
        self.boot_ops = 0
        self.reboot_pending = False
        self.state_bits = 0
        self.flash_address = 0
        self.flash_length = 1
        self.flash_command = 0
        self.flash_crc = 0
        self.flash_id = 0
        self.flash_protect = 0
        self.page_buffer = [0] * 64
        self.boot_state = BOOT_READING
        self.confirm_taken = False
        self.trial_end = None
        self.trial_ticks = 0
        self.after(self.timing.identify_end, self._identify_done)
        self.after(self.timing.record_read, self._record_read)

    def _dsp_reset(self):
        for address, (mask, reset, _) in DSP_REGISTERS.items():
            self.dsp[address] = reset

    def _identify_done(self):
        self.flash_id = self.jedec
        sr = self.status_registers
        self.flash_protect = sr[0] | (sr[1] << 8) | (sr[2] << 16)

    def _record_read(self):
        state = image_select.boot_state(self.flash)
        self.boot_states.append(state)
        if state == BOOT_TRIAL:
            self.boot_state = BOOT_TRIAL
            self._boot_program(START, self._trial_started)
        elif state == BOOT_FALLING:
            self.boot_state = BOOT_FALLING
            self._fall_back()
        else:
            self.boot_state = state

    def _trial_started(self):
        self.trial_end = self.now() + self.timing.trial
        generation = self.reloads
        self.after(self.timing.trial, lambda: self._trial_expired(generation))

    def _trial_expired(self, generation):
        if generation != self.reloads or self.off or self.boot_state != BOOT_TRIAL or self.confirm_taken:
            return
        self.boot_state = BOOT_FALLING
        self.trial_ticks = 0
        self._fall_back()

    def _fall_back(self):
        def erased():
            self._boot_program(FAIL, lambda: self.reload("fall back"))
        self._boot_write(lambda: image_select.erase_sector(self.flash, 0), erased, self.timing.erase)

    def _boot_program(self, word, then):
        index = {ARM: 0, START: 1, CONFIRM: 2, FAIL: 3}[word]
        address = RECORD + 4 * index

        def program():
            for offset, byte in enumerate(word.to_bytes(4, "big")):
                self.flash[address + offset] &= byte
        self._boot_write(program, then, self.timing.boot_write)

    def _boot_write(self, effect, then, duration):
        if self.refuse_boot_writes:
            self.boot_state = BOOT_REFUSED
            return
        self.boot_ops += 1
        start = max(self.now(), self.flash_busy_until)
        self.flash_busy_until = start + duration
        generation = self.reloads

        def done():
            if generation != self.reloads or self.off:
                return
            effect()
            self.boot_ops -= 1
            then()
        self.at(self.flash_busy_until, done)

    def reload(self, cause="REBOOT"):
        """PROGRAMN: the unit goes silent and configures again."""
        with self.lock:
            self.reloads += 1
            self.timers = []
            self.dead = True
            if self.socket:
                self.socket.close()
                self.socket = None
            self.after(self.timing.reload, self._reloaded)

    def _reloaded(self):
        if self.off:
            return
        self._power_up()
        if not self.dead:
            self._bind(self.address)

    def power_cut(self):
        """Power off: nothing answers and no write goes on."""
        with self.lock:
            self.off = True
            self.reloads += 1
            self.timers = []
            if self.socket:
                self.socket.close()
                self.socket = None

    def power_on(self):
        with self.lock:
            self.off = False
            self._power_up()
            if not self.dead:
                self._bind(self.address)

    # ----------------------------------------------------------------------
    # Datagrams
    # ----------------------------------------------------------------------

    def _datagram(self, datagram, sender):
        # Events that fell due while the socket was read come first, so that
        # an operation shown as ended has taken its effect
        self._run_timers()
        if self.off or self.dead or self.silent:
            return
        now = self.now()
        if now < self.deaf_until or now < self.rx_reset_until:
            return
        command = decode_command(datagram)
        if command is None:
            return
        for fault in self.faults:
            if fault.on_command(self, command, sender):
                return

        # Sessions and sequence numbers
        if not self.fresh and command.session == self.last_session:
            if command.sequence == self.last_sequence:
                self.ctl[0x0215] += 1
                if self.stored is not None:
                    self._send(self.stored[0], self.stored[1], sender, replay=True)
                return
            if command.sequence != (self.last_sequence + 1) & 0xFFFF:
                self.ctl[0x0216] += 1
                return
        self.fresh = False
        self.last_session, self.last_sequence = command.session, command.sequence

        actions = []
        status, data = self._execute(command, datagram, actions)
        self.ctl[0x0214] += 1
        self.log.append(Executed(now, sender, command, status, data))
        payload = reply_to(command, status, data).encode()
        self.stored = (command, payload)
        self._send(command, payload, sender)
        for action in actions:
            action()
        for fault in self.faults:
            if isinstance(fault, Hook):
                fault.after(self, command)

    def _send(self, command, payload, sender, replay=False):
        if self.tx_reset:
            return
        sends = None
        for fault in self.faults:
            sends = fault.on_reply(self, command, payload, replay)
            if sends is not None:
                break
        if sends is None:
            sends = [(0.0, payload)]
        for delay, data in sends:
            if delay <= 0:
                self._sendto(data, sender)
            else:
                self.after(delay, lambda data=data: self._sendto(data, sender))

    def _sendto(self, data, destination):
        if self.socket is not None and not self.off:
            try:
                self.socket.sendto(data, destination)
            except OSError as error:
                self.errors.append(f"send to {destination}: {error}")

    def inject(self, opcode, address, data=(), session=None):
        """A command of another host, executed as the unit would."""
        with self.lock:
            session = (self.last_session or 0) ^ 0x5A5A if session is None else session
            command = Command(session, 1, opcode, len(data) if data else 1, address, list(data))
            raw = command.encode()
            self.fresh = False
            self.last_session, self.last_sequence = command.session, command.sequence
            actions = []
            status, out = self._execute(command, raw, actions)
            self.ctl[0x0214] += 1
            self.log.append(Executed(self.now(), ("foreign", 0), command, status, out))
            self.stored = (command, reply_to(command, status, out).encode())
            for action in actions:
                action()
            return status, out

    # ----------------------------------------------------------------------
    # Execution
    # ----------------------------------------------------------------------

    def _execute(self, command, raw, actions):
        opcode, count, address = command.opcode, command.count, command.address
        if len(raw) > MAX_PAYLOAD:
            return MALFORMED, []
        if opcode not in (READ, WRITE, BURST_WRITE, BURST_READ):
            return MALFORMED, []
        if opcode in (READ, WRITE) and count != 1 or opcode in (BURST_WRITE, BURST_READ) and not 1 <= count <= MAX_BURST:
            return MALFORMED, []
        want = 12 if opcode in (READ, BURST_READ) else 12 + 4 * count
        if len(raw) != want:
            return MALFORMED, []
        if address > 0xFFFF or address + count - 1 > 0xFFFF:
            return BAD_ADDRESS, []
        data = []
        for index in range(count):
            target = address + index
            if command.writes:
                status = self.write_word(target, command.data[index], actions)
            else:
                status, value = self.read_word(target)
                data.append(value)
            if status != OK:
                return status, []
        return OK, data

    def domain(self, address):
        if address < 0x0100 or 0x0200 <= address < 0x0300:
            return "ctl"
        if address < 0x0200 or 0x1000 <= address < 0x1800 or 0x2000 <= address < 0x2400 \
                or 0x3000 <= address < 0x4000:
            return "dsp"
        if address < 0x0400:
            return "boot"
        return None

    def dsp_in_reset(self):
        return self.soft_dsp or self.now() < self.dsp_reset_until

    def reset_state(self):
        value = self.reset_bits
        if self.dsp_in_reset():
            value |= 4
        if self.tx_reset:
            value |= 8
        if self.now() < self.rx_reset_until:
            value |= 16
        return value

    def uptime(self):
        return (self.uptime_base + int((self.now() - self.uptime_start) * 1000)) & 0xFFFFFFFF

    def set_uptime(self, milliseconds):
        with self.lock:
            self.uptime_base = milliseconds
            self.uptime_start = self.now()

    def read_word(self, address):
        if address in self.stuck:
            return OK, self.stuck[address]
        domain = self.domain(address)
        if domain == "ctl":
            return self._read_ctl(address)
        if domain == "dsp":
            if self.dsp_in_reset():
                return IN_RESET, None
            return OK, self._read_dsp(address)
        if domain == "boot":
            return self._read_boot(address)
        return BAD_ADDRESS, None

    def write_word(self, address, value, actions):
        value &= 0xFFFFFFFF
        domain = self.domain(address)
        if domain == "ctl":
            return self._write_ctl(address, value, actions)
        if domain == "dsp":
            if self.dsp_in_reset():
                return IN_RESET
            self._write_dsp(address, value)
            return OK
        if domain == "boot":
            return self._write_boot(address, value, actions)
        return BAD_ADDRESS

    # Control domain
    def _read_ctl(self, address):
        if address not in CTL_REGISTERS:
            return BAD_ADDRESS, None
        access, mask, _ = CTL_REGISTERS[address]
        if access == "WO":
            return OK, 0
        if address == 0x0006:
            return OK, self.reset_state()
        if address == 0x0010:
            return OK, (self.status_bits & 0xFF) | (self.reset_state() << 8)
        if address == 0x0012:
            return OK, self.uptime()
        if address == 0x0040:
            return OK, self.ctl[address] & 1
        return OK, self.ctl[address] & mask

    def _write_ctl(self, address, value, actions):
        if address not in CTL_REGISTERS:
            return BAD_ADDRESS
        access, mask, _ = CTL_REGISTERS[address]
        if access == "RO":
            return BAD_ADDRESS
        if address == 0x0005:
            if value != p.CTL_RESET_KEY:
                return MALFORMED
            actions.append(self._control_soft_reset)
            return OK
        if address == 0x0041 and (value >> 28) & 3 not in (1, 2):
            return MALFORMED
        if address == 0x0004:
            self._soft_reset_bits(value & 0x1F, actions)
        old = dict(self.ctl)
        self.ctl[address] = value & mask
        if address in NETWORK:
            actions.append(lambda: self._network_changed(old))
        return OK

    def _soft_reset_bits(self, value, actions):
        self.soft_dsp = bool(value & 4)
        if value & 4:
            self._dsp_reset()
        if value & 8:
            actions.append(lambda: setattr(self, "tx_reset", True))
        else:
            self.tx_reset = False
        if value & 16:
            self.rx_reset_until = self.now() + self.timing.receive_reset

            def clear():
                self.ctl[0x0004] &= ~16
            actions.append(lambda: self.after(self.timing.receive_reset, clear))

    def _control_soft_reset(self):
        self.ctl[0x0002] = 0
        self.uptime_start = self.now()
        self.uptime_base = 0

    def pulse_dsp_reset(self, duration):
        """A DSP reset from elsewhere (PLL A or another host), for duration s."""
        with self.lock:
            self.dsp_reset_until = self.now() + duration
            self._dsp_reset()

    def _network_changed(self, old):
        ip = self.ctl[0x0202]
        port = self.ctl[0x0203]
        new = (f"{ip >> 24}.{(ip >> 16) & 255}.{(ip >> 8) & 255}.{ip & 255}", port)
        mac_changed = (self.ctl[0x0200], self.ctl[0x0201]) != (old[0x0200], old[0x0201])
        if new != self.address:
            self._bind(new)
        elif mac_changed and self.mac_deaf > 0:
            self.deaf_until = self.now() + self.mac_deaf

    # DSP domain
    def _read_dsp(self, address):
        upgrade = self.upgrade_build()
        if 0x0100 <= address < 0x0200:
            if address in DSP_REGISTERS:
                _, _, upgrade_only = DSP_REGISTERS[address]
                return 0 if upgrade_only and not upgrade else self.dsp[address]
            if address in WEIGHTS:
                return 0 if WEIGHTS[address] and not upgrade else self.weights[address]
            if address in self.readonly:
                return self.readonly[address]
            if 0x0141 <= address < 0x0160 and (address - 0x0140) % 4 == 1:
                return self.dsp[address - 1] & 0x1F01
            if address == 0x01C4:
                return (1 << 24) if upgrade else 0
            if address == 0x01C5:
                bank = self.dsp[0x01C2]
                return (0xF if bank else 0) | (0x100 if upgrade else 0)
            return 0
        if 0x1000 <= address < 0x1800:
            return 0
        if 0x2000 <= address < 0x2400:
            return self.range_correction[address - 0x2000]
        feature = membership_feature(address)
        if feature > 5 or feature == 5 and not upgrade:
            return 0
        return self.membership.get(address, 0)

    def _write_dsp(self, address, value):
        upgrade = self.upgrade_build()
        if 0x0100 <= address < 0x0200:
            if address in DSP_REGISTERS:
                mask, _, upgrade_only = DSP_REGISTERS[address]
                if not upgrade_only or upgrade:
                    self.dsp[address] = value & mask
            elif address in WEIGHTS:
                if not WEIGHTS[address] or upgrade:
                    self.weights[address] = value & 0xFF
            return
        if 0x1000 <= address < 0x1800:
            self.coefficients[address] = value & 0x3FFFF
            return
        if 0x2000 <= address < 0x2400:
            self.range_correction[address - 0x2000] = value & 0xFFFF
            return
        feature = membership_feature(address)
        if feature < 5 or feature == 5 and upgrade:
            self.membership[address] = value & 0xFF

    def upgrade_build(self):
        return bool(self.build & 0x8000)

    # Boot domain
    def flash_busy(self):
        return self.now() < self.flash_busy_until or self.boot_ops > 0

    def _read_boot(self, address):
        if self.now() < self.port_ready_at:
            return PROTECTED, None
        if 0x0380 <= address < 0x03C0:
            return OK, self.page_buffer[address - 0x0380]
        values = {
            0x0300: self.flash_command, 0x0301: self.flash_address, 0x0302: self.flash_length,
            0x0303: self._flash_state(), 0x0304: self.flash_crc, 0x0305: self.flash_id,
            0x0306: PROTECT_BASE, 0x0307: 0xFF0000, 0x0308: 0xFF0000, 0x0309: self.flash_protect,
            0x0310: 0, 0x0311: 0, 0x0312: self._boot_state_word(), 0x0313: RECORD,
        }
        if address not in values:
            return BAD_ADDRESS, None
        return OK, values[address]

    def _flash_state(self):
        value = self.state_bits | (self.status_registers[0] << 8)
        if self.flash_busy():
            value |= 1
        if self.reboot_pending:
            value |= 2
        return value

    def _boot_state_word(self):
        state = self.boot_state
        if state == BOOT_TRIAL and self.confirm_taken and self.confirm_done:
            state = BOOT_CONFIRMED
        ticks = self.trial_ticks
        if self.trial_end is not None and self.boot_state == BOOT_TRIAL and not self.confirm_taken:
            ticks = max(0, int((self.trial_end - self.now()) * 1000))
            self.trial_ticks = ticks
        return (state & 0xF) | ((ticks & 0xFFFFFF) << 8)

    def _write_boot(self, address, value, actions):
        if self.now() < self.port_ready_at:
            return PROTECTED
        if 0x0380 <= address < 0x03C0 or address in (0x0300, 0x0301, 0x0302):
            if self.flash_busy():
                return PROTECTED
            if address == 0x0300:
                return self._start_operation(value & 0xF)
            if address == 0x0301:
                self.flash_address = value & 0xFFFFFF
            elif address == 0x0302:
                self.flash_length = value & 0x1FFFFFF
            else:
                self.page_buffer[address - 0x0380] = value
            return OK
        if address == 0x0310:
            if value != p.REBOOT_KEY:
                return MALFORMED
            self.reboot_pending = True
            actions.append(self._reboot_when_idle)
            return OK
        if address == 0x0311:
            return self._confirm(value)
        if address in (0x0303, 0x0304, 0x0305, 0x0306, 0x0307, 0x0308, 0x0309, 0x0312, 0x0313):
            return BAD_ADDRESS
        return BAD_ADDRESS

    def _reboot_when_idle(self):
        if self.flash_busy():
            self.after(0.001, self._reboot_when_idle)
        else:
            self.reload("REBOOT")

    def _confirm(self, value):
        if value != self.build:
            return MALFORMED
        if self.boot_state == BOOT_TRIAL and not self.confirm_taken:
            self.confirm_taken = True
            self.confirm_done = False
            self.trial_ticks = max(0, int((self.trial_end - self.now()) * 1000)) if self.trial_end else 0

            def done():
                self.confirm_done = True
                self.boot_state = BOOT_CONFIRMED
            self._boot_program(CONFIRM, done)
            return OK
        if self.boot_state == BOOT_TRIAL or self.boot_state == BOOT_CONFIRMED:
            return OK
        return PROTECTED

    confirm_done = False

    # ----------------------------------------------------------------------
    # Flash operations
    # ----------------------------------------------------------------------

    def _start_operation(self, operation):
        if self.reboot_pending:
            return PROTECTED
        address, length = self.flash_address, self.flash_length
        if operation in (1, 2):
            if not 1 <= length <= 256 or address + length > FLASH_BYTES:
                return MALFORMED
            if operation == 2 and address // PAGE != (address + length - 1) // PAGE:
                return MALFORMED
        elif operation == 5:
            if not 1 <= length <= FLASH_BYTES or address + length > FLASH_BYTES:
                return MALFORMED
        elif operation not in (3, 4, 6):
            return MALFORMED
        if operation in (2, 3) and address >= PROTECT_BASE:
            return PROTECTED
        self.flash_command = operation
        self.state_bits = 0
        duration = {1: self.timing.read, 2: self.timing.program, 3: self.timing.erase, 4: self.timing.read,
                    5: self.timing.crc_per_byte * length, 6: self.timing.identify}[operation]
        self.flash_busy_until = self.now() + duration
        generation = self.reloads
        data = b"".join(word.to_bytes(4, "big") for word in self.page_buffer)[:length]

        def done():
            if generation == self.reloads and not self.off:
                self._finish_operation(operation, address, length, data)
        self.at(self.flash_busy_until, done)
        return OK

    def _finish_operation(self, operation, address, length, data):
        flash = self.flash
        if operation == 1:
            chunk = bytes(flash[address:address + length]).ljust(256, b"\x00")
            self.page_buffer = [int.from_bytes(chunk[4 * i:4 * i + 4], "big") for i in range(64)]
        elif operation == 2:
            if address < PAGE:
                if SIGNATURE not in data:
                    self.state_bits |= 16
                    return
                if not image_select.record_armed(bytes(flash[RECORD:RECORD + 16])):
                    self.state_bits |= 8
                    return
            if self.refuse_write_enable:
                self.state_bits |= 4
                return
            for offset, byte in enumerate(data):
                flash[address + offset] &= byte
        elif operation == 3:
            if self.refuse_write_enable:
                self.state_bits |= 4
                return
            image_select.erase_sector(flash, address)
        elif operation == 4:
            pass
        elif operation == 5:
            crc = zlib.crc32(bytes(flash[address:address + length]))
            if self.crc_errors > 0:
                self.crc_errors -= 1
                crc ^= 0x00010000
            self.flash_crc = crc
        elif operation == 6:
            self._identify_done()

    # ----------------------------------------------------------------------
    # Views for the tests
    # ----------------------------------------------------------------------

    def executed(self, match=any_command, status=None):
        with self.lock:
            return [entry for entry in self.log
                    if match(entry.command) and (status is None or entry.status == status)]

    def writes_to(self, address):
        return [entry for entry in self.executed(writes(address)) if entry.status == OK]

    def record(self):
        with self.lock:
            return image_select.record_words(self.flash)

    def working_crc(self, length):
        with self.lock:
            return zlib.crc32(bytes(self.flash[:length]))
