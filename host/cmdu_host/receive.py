# ==========================================================================
# receive.py   Packet sources, reassembly and sweep files
# ==========================================================================

from array import array
import collections
import math
import multiprocessing
import operator
import os
import queue
import select
import signal
import socket
import struct
import sys
import threading
import time

from .link import FileError

MOMENT, FLAG      = 1, 2
MOMENT_BYTES      = 1312
FLAG_BYTES        = 1056
MOMENT_GATES      = 128
FLAG_GATES        = 512
GATES             = 1024
HEADER            = struct.Struct(">HBBIHHBBBBHHHHB3xI")
SWEEP_HEADER      = struct.Struct("<8sHHIHHIIIIIqqII")
RADIAL_HEADER     = struct.Struct("<BBBBHHHBBBBHff8x")
RADIAL_BYTES      = RADIAL_HEADER.size + 5 * 4 * GATES + 2 * GATES
RECEIVE_BUFFER    = 8 << 20
SEQUENCE_WINDOW   = 4096
RESTART_DISTANCE  = 1024
DROP_RESTART      = 256
LATE_NS           = 100_000_000
REMEMBERED_SWEEPS = 4
HALF              = 1 << 31
FLAG_VALID, FLAG_START, FLAG_END = 1, 2, 4

PCAP_MAGICS = {b"\xd4\xc3\xb2\xa1": ("<", 1000), b"\xa1\xb2\xc3\xd4": (">", 1000),
               b"\x4d\x3c\xb2\xa1": ("<", 1), b"\xa1\xb2\x3c\x4d": (">", 1)}
PCAPNG_MAGIC = b"\x0a\x0d\x0d\x0a"
NAN_BLOCK    = struct.pack("<f", math.nan) * MOMENT_GATES


# ==========================================================================
# Conversion tables
# ==========================================================================

# One little-endian float32 per raw 16-bit word, so that a radial's column
# is a join of table entries and the conversion loop runs in C
def _tables():
    def signed(raw):
        return raw - 0x10000 if raw & 0x8000 else raw

    def packed(values):
        return [struct.pack("<f", value) for value in values]
    hundredths = packed(math.nan if raw == 0x8000 else signed(raw) / 100 for raw in range(0x10000))
    angle = packed(raw * 360 / 65536 for raw in range(0x10000))
    ratio = packed(raw / 32768 for raw in range(0x10000))
    return (hundredths, hundredths, angle, ratio, ratio)


_TABLES = []


def tables():
    if not _TABLES:
        _TABLES.extend(_tables())
    return _TABLES


def big_endian_words(data):
    words = array("H", data)
    if sys.byteorder == "little":
        words.byteswap()
    return words


def swapped_pairs(data):
    """Big-endian 16-bit words as little-endian bytes."""
    out = bytearray(len(data))
    out[0::2] = data[1::2]
    out[1::2] = data[0::2]
    return bytes(out)


# ==========================================================================
# Sources
# ==========================================================================

def pcap_datagrams(path, port):
    """(time in ns, source IPv4 address, payload) of every UDP datagram to
    `port` in a classic pcap file of Ethernet frames."""
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise FileError(f"{path}: {error.strerror}") from None
    with handle:
        head = handle.read(24)
        if head[:4] == PCAPNG_MAGIC:
            raise FileError(f"{path}: pcapng is not read, save the capture as classic pcap")
        if len(head) < 24 or head[:4] not in PCAP_MAGICS:
            raise FileError(f"{path}: not a pcap file")
        order, scale = PCAP_MAGICS[head[:4]]
        link_type = struct.unpack(order + "I", head[20:24])[0] & 0xFFFF
        if link_type != 1:
            raise FileError(f"{path}: link type {link_type}, only Ethernet (1) is read")
        record = struct.Struct(order + "IIII")
        while True:
            header = handle.read(16)
            if not header:
                return
            if len(header) < 16:
                raise FileError(f"{path}: file ends inside a record header")
            seconds, fraction, length, _ = record.unpack(header)
            frame = handle.read(length)
            if len(frame) < length:
                raise FileError(f"{path}: file ends inside a frame")
            found = udp_in_frame(frame, port)
            if found:
                yield (seconds * 1_000_000_000 + fraction * scale, *found)


def udp_in_frame(frame, port):
    offset = 12
    ether_type = int.from_bytes(frame[offset:offset + 2], "big")
    if ether_type == 0x8100:
        offset += 4
        ether_type = int.from_bytes(frame[offset:offset + 2], "big")
    ip = offset + 2
    if ether_type != 0x0800 or len(frame) < ip + 28 or frame[ip] != 0x45 or frame[ip + 9] != 17:
        return None
    if int.from_bytes(frame[ip + 6:ip + 8], "big") & 0x3FFF:
        return None
    total = int.from_bytes(frame[ip + 2:ip + 4], "big")
    udp = ip + 20
    if int.from_bytes(frame[udp + 2:udp + 4], "big") != port:
        return None
    length = int.from_bytes(frame[udp + 4:udp + 6], "big")
    if length < 8 or udp + length > len(frame) or total < 28 + length - 8:
        return None
    return socket.inet_ntoa(frame[ip + 12:ip + 16]), bytes(frame[udp + 8:udp + length])


class CaptureReader(threading.Thread):
    """Datagrams of a capture file, through a queue that ends with None or
    with the exception that stopped the reader."""

    granted = None

    def __init__(self, path, port):
        super().__init__(daemon=True)
        self.path = path
        self.port = port
        self.queue = queue.SimpleQueue()
        self.stopping = threading.Event()

    def run(self):
        try:
            for datagram in pcap_datagrams(self.path, self.port):
                if self.stopping.is_set():
                    break
                self.queue.put(datagram)
            self.queue.put(None)
        except Exception as error:  # handed to the reassembly
            self.queue.put(error)

    def next(self, timeout):
        try:
            return self.queue.get(timeout=timeout)
        except queue.Empty:
            return False

    def stop(self):
        self.stopping.set()


RECORD = struct.Struct("<qIH")
PIPE_CHUNK = 1 << 16


# The socket is read in a process of its own, which holds every datagram
# until the pipe takes it. A reader thread would wait for the interpreter
# lock while a sweep file is converted and written, and the socket buffer
# overflows at the full rate.
def _read_socket(sock, pipe, control):
    signal.signal(signal.SIGINT, signal.SIG_IGN)
    sock.setblocking(False)
    os.set_blocking(pipe, False)
    records = collections.deque()
    out, offset = b"", 0
    while True:
        waiting = records or offset < len(out)
        readable, writable, _ = select.select([sock, control], [pipe] if waiting else [], [], 0.1)
        if control in readable:
            return
        if sock in readable:
            for _ in range(256):
                try:
                    payload, source = sock.recvfrom(65536)
                except BlockingIOError:
                    break
                address = int.from_bytes(socket.inet_aton(source[0]), "big")
                records.append(RECORD.pack(time.time_ns(), address, len(payload)) + payload)
        if writable:
            if offset == len(out):
                parts, size = [], 0
                while records and size < PIPE_CHUNK:
                    parts.append(records.popleft())
                    size += len(parts[-1])
                out, offset = b"".join(parts), 0
            try:
                offset += os.write(pipe, memoryview(out)[offset:])
            except BlockingIOError:
                pass


class SocketReader:
    """Datagrams of the socket, taken from the reader process's pipe."""

    def __init__(self, listen):
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, RECEIVE_BUFFER)
        self.granted = self.socket.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)
        try:
            self.socket.bind(listen)
        except OSError as error:
            raise FileError(f"cannot listen on {listen[0]}:{listen[1]}: {error.strerror}") from None
        self.pipe, pipe_end = os.pipe()
        control_end, self.control = os.pipe()
        self.process = multiprocessing.get_context("fork").Process(
            target=_read_socket, args=(self.socket, pipe_end, control_end), daemon=True)
        self.ends = (pipe_end, control_end)
        self.buffer = bytearray()
        self.ready = collections.deque()

    def start(self):
        self.process.start()
        self.socket.close()
        for end in self.ends:
            os.close(end)

    def next(self, timeout):
        if not self.ready:
            if not select.select([self.pipe], [], [], timeout)[0]:
                return False
            data = os.read(self.pipe, 1 << 20)
            if not data:
                return None
            self.buffer += data
            position = 0
            while len(self.buffer) - position >= RECORD.size:
                when, address, length = RECORD.unpack_from(self.buffer, position)
                end = position + RECORD.size + length
                if end > len(self.buffer):
                    break
                self.ready.append((when, socket.inet_ntoa(address.to_bytes(4, "big")),
                                   bytes(self.buffer[position + RECORD.size:end])))
                position = end
            del self.buffer[:position]
        return self.ready.popleft() if self.ready else False

    def stop(self):
        os.close(self.control)
        self.process.join(2)
        if self.process.is_alive():
            self.process.terminate()


# ==========================================================================
# Sweeps and radials
# ==========================================================================

class Radial:
    def __init__(self, header):
        self.beam = header["beam"]
        self.number = header["radial"]
        self.descriptor = header["descriptor"]
        self.flags = header["flags"]
        self.moments = {}
        self.flag_words = {}
        self.window = None

    @property
    def complete(self):
        return len(self.moments) == 8 and len(self.flag_words) == 2

    @property
    def valid(self):
        return bool(self.flags & FLAG_VALID)

    def record(self):
        dwell, elevation_index, azimuth, elevation = struct.unpack(">BBHH", self.descriptor[1:])
        moment_mask = sum(1 << index for index in self.moments)
        flag_mask = sum(1 << index for index in self.flag_words)
        status = (1 if self.complete else 0) | (0 if self.valid else 2)
        out = [RADIAL_HEADER.pack(self.beam, self.flags, dwell, elevation_index, self.number, azimuth, elevation,
                                  moment_mask, flag_mask, self.window or 0, status, 0,
                                  azimuth * 360 / 65536, elevation * 360 / 65536)]
        conversion = tables()
        for moment in range(5):
            for index in range(GATES // MOMENT_GATES):
                words = self.moments.get(index)
                out.append(NAN_BLOCK if words is None
                           else b"".join(operator.itemgetter(*words[moment::5])(conversion[moment])))
        for index in range(GATES // FLAG_GATES):
            out.append(self.flag_words.get(index, bytes(2 * FLAG_GATES)))
        return b"".join(out)


class Sweep:
    def __init__(self, number, index, when):
        self.number = number
        self.index = index
        self.first = self.last = when
        self.radials = {}
        self.beams = set()
        self.closed_beams = set()
        self.wire_lost = 0
        self.unit_dropped = 0
        self.by_later_sweep = False
        self.end_of_input = False

    def counts(self):
        incomplete = sum(1 for radial in self.radials.values() if not radial.complete)
        invalid = sum(1 for radial in self.radials.values() if not radial.valid)
        missing = 0
        complete = True
        for beam in self.beams:
            numbers = [number for b, number in self.radials if b == beam]
            missing += max(numbers) - min(numbers) + 1 - len(numbers)
            flags = [self.radials[(beam, number)].flags for number in numbers]
            complete &= any(f & FLAG_START for f in flags) and any(f & FLAG_END for f in flags)
        complete &= missing == 0 and all(radial.complete or not radial.valid for radial in self.radials.values())
        return complete, incomplete, invalid, missing

    def write(self, folder):
        complete, incomplete, invalid, missing = self.counts()
        flags = int(complete) | int(self.end_of_input) << 1 | int(self.by_later_sweep) << 2
        name = os.path.join(folder, f"sweep-{self.index:04d}-{self.number:05d}.bin")
        header = SWEEP_HEADER.pack(b"CMDUSWP1", 1, self.number, len(self.radials), GATES, flags, self.index,
                                   max(0, self.wire_lost), max(0, self.unit_dropped), incomplete, invalid,
                                   self.first, self.last, missing, 0)
        try:
            with open(name, "wb") as handle:
                handle.write(header)
                for key in sorted(self.radials):
                    handle.write(self.radials[key].record())
        except OSError as error:
            raise FileError(f"{name}: {error.strerror}") from None
        return {"index": self.index, "sweep": self.number, "radials": len(self.radials), "complete": complete,
                "end_of_input": self.end_of_input, "by_later_sweep": self.by_later_sweep,
                "wire_lost": max(0, self.wire_lost), "unit_dropped": max(0, self.unit_dropped),
                "incomplete": incomplete, "invalid": invalid, "missing": missing, "file": name}


# ==========================================================================
# Reassembly
# ==========================================================================

COUNTS = ("packets", "moment", "flag", "ignored", "malformed", "wire_lost", "unit_dropped", "sequence_restarts",
          "drop_count_restarts", "reordered", "duplicates", "late", "inconsistent", "sweeps")


def parse_header(payload):
    fields = HEADER.unpack_from(payload)
    names = ("magic", "type", "version", "sequence", "sweep", "radial", "beam", "flags", "dwell", "elevation_index",
             "azimuth", "elevation", "first_gate", "gate_count", "window", "drop_count")
    header = dict(zip(names, fields))
    header["descriptor"] = bytes(payload[13:20])
    return header


class Reassembly:
    def __init__(self, unit_ip, folder, report):
        self.unit_ip = unit_ip
        self.folder = folder
        self.report = report
        self.counts = dict.fromkeys(COUNTS, 0)
        self.open = {}
        self.closed = collections.OrderedDict()
        self.written = []
        self.expected = None
        self.taken = collections.OrderedDict()
        self.lost = collections.OrderedDict()
        self.largest_drop = None
        self.next_index = 1

    @property
    def accepted(self):
        return self.counts["moment"] + self.counts["flag"]

    def classify(self, source, payload):
        if source != self.unit_ip or len(payload) < HEADER.size:
            return None, "ignored"
        header = parse_header(payload)
        if header["magic"] != 0x434D or header["version"] != 1 or header["type"] not in (MOMENT, FLAG):
            return None, "ignored"
        first, count = header["first_gate"], header["gate_count"]
        if header["type"] == MOMENT:
            good = len(payload) == MOMENT_BYTES and count == MOMENT_GATES and first % MOMENT_GATES == 0 \
                and first < GATES
        else:
            good = len(payload) == FLAG_BYTES and count == FLAG_GATES and first in (0, FLAG_GATES)
        if not good or header["beam"] > 3:
            return None, "malformed"
        return header, "moment" if header["type"] == MOMENT else "flag"

    # ----------------------------------------------------------------------
    # Sequence numbers and drop counts
    # ----------------------------------------------------------------------

    def sequence(self, number, key):
        """Count and numbers newly counted lost, or None for a duplicate.
        A number taken before with another packet shows a restart of the
        sequence within its first 1,024 numbers."""
        reused = number in self.taken
        if reused and self.taken[number] == key:
            self.counts["duplicates"] += 1
            return None
        count = 0
        if self.expected is not None:
            ahead = (number - self.expected) & 0xFFFFFFFF
            if ahead < HALF and not reused:
                count = ahead
            elif reused or (self.expected - number) & 0xFFFFFFFF > RESTART_DISTANCE:
                self.counts["sequence_restarts"] += 1
                self.taken.clear()
                self.lost.clear()
                self.largest_drop = None
                count = number if number < RESTART_DISTANCE else 0
            else:
                self.counts["reordered"] += 1
                self.take_back(number)
                self.remember(number, key)
                return 0, []
        self.expected = (number + 1) & 0xFFFFFFFF
        self.counts["wire_lost"] += count
        self.remember(number, key)
        return count, [(number - back) & 0xFFFFFFFF for back in range(min(count, SEQUENCE_WINDOW), 0, -1)]

    def remember(self, number, key):
        self.taken[number] = key
        while len(self.taken) > SEQUENCE_WINDOW:
            self.taken.popitem(last=False)

    def take_back(self, number):
        sweeps = self.lost.pop(number, None)
        if sweeps is None:
            return
        self.counts["wire_lost"] -= 1
        for sweep in sweeps:
            if sweep.number in self.open and self.open[sweep.number] is sweep:
                sweep.wire_lost -= 1

    def drop_count(self, count):
        if self.largest_drop is None:
            self.largest_drop = count
            return 0
        step = (count - self.largest_drop) & 0xFFFFFFFF
        if 1 <= step < HALF:
            self.largest_drop = count
            self.counts["unit_dropped"] += step
            return step
        if (self.largest_drop - count) & 0xFFFFFFFF > DROP_RESTART:
            self.counts["drop_count_restarts"] += 1
            self.largest_drop = count
        return 0

    # ----------------------------------------------------------------------
    # Packets
    # ----------------------------------------------------------------------

    def take(self, when, source, payload):
        self.counts["packets"] += 1
        header, kind = self.classify(source, payload)
        if header is None:
            self.counts[kind] += 1
            return
        self.counts[kind] += 1

        key = (header["type"], header["sweep"], header["radial"], header["beam"], header["first_gate"])
        found = self.sequence(header["sequence"], key)
        if found is None:
            return
        wire, lost = found
        dropped = self.drop_count(header["drop_count"])

        sweep = self.sweep_of(header, when)
        if sweep is not None:
            self.gather(sweep, header, payload, when)

        # Losses count in every sweep open when they were found, the
        # packet's own sweep included
        sweeps = list(self.open.values())
        for open_sweep in sweeps:
            open_sweep.wire_lost += wire
            open_sweep.unit_dropped += dropped
        for number in lost:
            self.lost[number] = sweeps
        while len(self.lost) > SEQUENCE_WINDOW:
            self.lost.popitem(last=False)

        if sweep is not None:
            self.close_finished(when)

    def sweep_of(self, header, when):
        number = header["sweep"]
        moment = header["type"] == MOMENT
        sweep = self.open.get(number)
        if sweep is None:
            closed = self.closed.get(number)
            starts = moment and header["flags"] & FLAG_START
            if closed is not None and when - closed < LATE_NS and not starts:
                self.counts["late"] += 1
                return None
            sweep = Sweep(number, self.next_index, when)
            self.next_index += 1
            self.open[number] = sweep

        # A moment packet of another sweep closes its beam's part
        if moment:
            for other in self.open.values():
                if other is not sweep and header["beam"] in other.beams - other.closed_beams:
                    other.by_later_sweep = True
                    other.closed_beams.add(header["beam"])
        return sweep

    def gather(self, sweep, header, payload, when):
        key = (header["beam"], header["radial"])
        radial = sweep.radials.get(key)
        if radial is None:
            radial = sweep.radials[key] = Radial(header)
            sweep.beams.add(header["beam"])
        elif header["descriptor"] != radial.descriptor:
            self.counts["inconsistent"] += 1
        if header["type"] == MOMENT:
            index = header["first_gate"] // MOMENT_GATES
            held = radial.moments
        else:
            index = header["first_gate"] // FLAG_GATES
            held = radial.flag_words
        if index in held:
            self.counts["duplicates"] += 1
            return
        held[index] = big_endian_words(payload[32:]) if header["type"] == MOMENT else swapped_pairs(payload[32:])
        if header["type"] == FLAG:
            radial.window = header["window"]
            if radial.flags & FLAG_END and len(radial.flag_words) == 2:
                sweep.closed_beams.add(header["beam"])
        sweep.last = when

    def close_finished(self, when):
        for number, sweep in list(self.open.items()):
            if sweep.beams and sweep.beams <= sweep.closed_beams:
                self.close(sweep, when)

    def close(self, sweep, when):
        del self.open[sweep.number]
        self.closed[sweep.number] = when
        self.closed.move_to_end(sweep.number)
        while len(self.closed) > REMEMBERED_SWEEPS:
            self.closed.popitem(last=False)
        summary = sweep.write(self.folder)
        self.counts["sweeps"] += 1
        self.written.append(summary)
        self.report(summary)

    def end(self, when):
        for sweep in list(self.open.values()):
            sweep.end_of_input = True
            self.close(sweep, when)
