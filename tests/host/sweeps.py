# ==========================================================================
# sweeps.py   Data packets, captures and sweep files of the host tests
# ==========================================================================

from dataclasses import dataclass, field
import glob
import os
import re
import struct

import numpy as np

GATES = 1024
MOMENT, FLAG = 1, 2
MOMENT_GATES, FLAG_GATES = 128, 512
HEADER_BYTES = 32
NO_SIGNAL = -32768

SWEEP_HEADER = struct.Struct("<8sHHIHHIIIIIqqII")
RECORD_HEADER = struct.Struct("<BBBBHHHBBBBHff8x")
RECORD_BYTES = 22560
ARRAYS = ("dbz", "zdr", "phidp", "rhohv", "cpa")

UNIT_MAC = bytes.fromhex("02000000000a")
HOST_MAC = bytes.fromhex("020000000001")


# ==========================================================================
# Data packets
# ==========================================================================

@dataclass
class DataPacket:
    type: int
    sweep: int
    radial: int
    beam: int
    flags: int
    dwell: int
    elevation_index: int
    azimuth: int
    elevation: int
    first_gate: int
    sequence: int = 0
    window_mask: int = 0
    drop_count: int = 0
    words: list = field(default_factory=list)

    @property
    def gate_count(self):
        return MOMENT_GATES if self.type == MOMENT else FLAG_GATES

    def encode(self):
        head = struct.pack(">HBBIHHBBBBHHHHB3xI", 0x434D, self.type, 1, self.sequence & 0xFFFFFFFF, self.sweep,
                           self.radial, self.beam, self.flags, self.dwell, self.elevation_index, self.azimuth,
                           self.elevation, self.first_gate, self.gate_count, self.window_mask,
                           self.drop_count & 0xFFFFFFFF)
        return head + struct.pack(f">{len(self.words)}H", *[w & 0xFFFF for w in self.words])

    def key(self):
        return (self.sweep, self.beam, self.radial)


def decode_packet(payload):
    """A moment or flag payload of the interface document, or None."""
    if len(payload) < HEADER_BYTES:
        return None
    (magic, kind, version, sequence, sweep, radial, beam, flags, dwell, elevation_index, azimuth, elevation,
     first, count, mask, drops) = struct.unpack(">HBBIHHBBBBHHHHB3xI", payload[:HEADER_BYTES])
    if magic != 0x434D or version != 1 or kind not in (MOMENT, FLAG):
        return None
    size = HEADER_BYTES + (MOMENT_GATES * 10 if kind == MOMENT else FLAG_GATES * 2)
    if len(payload) != size:
        return None
    words = list(struct.unpack(f">{(size - HEADER_BYTES) // 2}H", payload[HEADER_BYTES:]))
    return DataPacket(kind, sweep, radial, beam, flags, dwell, elevation_index, azimuth, elevation, first,
                      sequence, mask, drops, words)


def read_expected(path):
    """The model's payloads of an exchange folder (lines "P hex")."""
    packets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if not line.startswith("P "):
                raise ValueError(f"{path}:{number}: not a payload line")
            packet = decode_packet(bytes.fromhex(line[2:]))
            if packet is None:
                raise ValueError(f"{path}:{number}: not a moment or flag payload")
            packets.append(packet)
    return packets


# ==========================================================================
# Captures
# ==========================================================================

def ip_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(text):
    return bytes(int(part) for part in text.split("."))


def udp_frame(payload, source, destination, vlan=None, fcs=False, options=b"", fragment=0):
    """Ethernet II frame of a UDP datagram; source and destination are
    (ip, port) pairs."""
    udp = struct.pack(">HHHH", source[1], destination[1], 8 + len(payload), 0) + payload
    header_words = 5 + len(options) // 4
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | header_words, 0, 4 * header_words + len(udp), 0,
                         0x4000 | fragment, 64, 17, 0, ipv4(source[0]), ipv4(destination[0])) + options
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    ethernet = HOST_MAC + UNIT_MAC
    if vlan is not None:
        ethernet += struct.pack(">HH", 0x8100, vlan)
    frame = ethernet + b"\x08\x00" + header + udp
    if fcs:
        frame += b"\xde\xad\xbe\xef"
    return frame


class PcapWriter:
    def __init__(self, path, nanoseconds=True, swapped=False):
        self.handle = open(path, "wb")
        self.nanoseconds = nanoseconds
        self.order = ">" if swapped else "<"
        magic = 0xA1B23C4D if nanoseconds else 0xA1B2C3D4
        self.handle.write(struct.pack(self.order + "IHHiIII", magic, 2, 4, 0, 0, 65535, 1))

    def write(self, frame, ns):
        fraction = ns % 1_000_000_000 if self.nanoseconds else (ns % 1_000_000_000) // 1000
        self.handle.write(struct.pack(self.order + "IIII", ns // 1_000_000_000, fraction, len(frame), len(frame)))
        self.handle.write(frame)

    def close(self):
        self.handle.close()


def read_pcap_payloads(path, port):
    """UDP payloads to a port in a classic pcap, as (ns, source ip, payload)."""
    with open(path, "rb") as handle:
        data = handle.read()
    magic = struct.unpack("<I", data[:4])[0]
    if magic in (0xA1B2C3D4, 0xA1B23C4D):
        order = "<"
    elif struct.unpack(">I", data[:4])[0] in (0xA1B2C3D4, 0xA1B23C4D):
        order, magic = ">", struct.unpack(">I", data[:4])[0]
    else:
        raise ValueError(f"{path}: not a classic pcap file")
    scale = 1 if magic == 0xA1B23C4D else 1000
    out = []
    at = 24
    while at + 16 <= len(data):
        seconds, fraction, stored, _ = struct.unpack(order + "IIII", data[at:at + 16])
        frame = data[at + 16:at + 16 + stored]
        at += 16 + stored
        if len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
            continue
        destination = struct.unpack(">H", frame[36:38])[0]
        length = struct.unpack(">H", frame[38:40])[0]
        if destination == port:
            source = ".".join(str(b) for b in frame[26:30])
            out.append((seconds * 1_000_000_000 + fraction * scale, source, frame[42:34 + length]))
    return out


# ==========================================================================
# Sweep files
# ==========================================================================

@dataclass
class SweepFile:
    path: str
    index: int
    sweep: int
    flags: int
    wire_lost: int
    unit_dropped: int
    incomplete: int
    invalid: int
    first_ns: int
    last_ns: int
    missing: int
    records: list

    @property
    def complete(self):
        return bool(self.flags & 1)


@dataclass
class Record:
    beam: int
    flags: int
    dwell: int
    elevation_index: int
    radial: int
    azimuth: int
    elevation: int
    moment_mask: int
    flag_mask: int
    window_mask: int
    status: int
    azimuth_degrees: float
    elevation_degrees: float
    arrays: dict


NAME = re.compile(r"sweep-(\d{4})-(\d{5})\.bin$")


def read_sweep_file(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) < SWEEP_HEADER.size:
        raise ValueError(f"{path}: {len(data)} bytes, shorter than the sweep header")
    (magic, version, sweep, count, gates, flags, index, wire_lost, unit_dropped, incomplete, invalid, first_ns,
     last_ns, missing, zero) = SWEEP_HEADER.unpack_from(data)
    problems = []
    if magic != b"CMDUSWP1" or version != 1 or gates != GATES or zero != 0:
        problems.append(f"header magic {magic!r}, version {version}, gates {gates}, last word {zero}")
    if len(data) != SWEEP_HEADER.size + count * RECORD_BYTES:
        problems.append(f"{len(data)} bytes for {count} records")
    name = NAME.search(os.path.basename(path))
    if not name or int(name.group(1)) != index or int(name.group(2)) != sweep:
        problems.append(f"name does not give index {index} and sweep {sweep}")
    if problems:
        raise ValueError(f"{path}: " + "; ".join(problems))
    records = []
    for number in range(count):
        at = SWEEP_HEADER.size + number * RECORD_BYTES
        fields = RECORD_HEADER.unpack_from(data, at)
        if fields[11] != 0 or data[at + 24:at + 32] != bytes(8):
            raise ValueError(f"{path}: record {number} has non-zero reserved bytes")
        arrays = {}
        for k, name in enumerate(ARRAYS):
            arrays[name] = np.frombuffer(data, "<f4", GATES, at + 32 + 4096 * k)
        arrays["flag"] = np.frombuffer(data, "<u2", GATES, at + 32 + 4096 * 5)
        records.append(Record(*fields[:11], fields[12], fields[13], arrays))
    return SweepFile(path, index, sweep, flags, wire_lost, unit_dropped, incomplete, invalid, first_ns, last_ns,
                     missing, records)


def read_sweep_folder(folder):
    paths = sorted(glob.glob(os.path.join(folder, "sweep-*.bin")))
    return [read_sweep_file(path) for path in paths]


# ==========================================================================
# Values as the sweep file holds them
# ==========================================================================

def signed(word):
    return word - 0x10000 if word & 0x8000 else word


def converted(kind, words):
    """Packet words as the sweep file's table converts them, in double
    precision and then rounded to float32."""
    if kind in ("dbz", "zdr"):
        value = np.where(words >= 0x8000, words - 0x10000, words).astype(np.float64)
        out = value / 100
        out[value == NO_SIGNAL] = np.nan
    elif kind == "phidp":
        out = words.astype(np.float64) * 360 / 65536
    else:
        out = words.astype(np.float64) / 32768
    return out.astype(np.float32)


def angle(word):
    return word * 360 / 65536


@dataclass
class Radial:
    """One radial as the packets give it, in the layout of a record."""
    first: DataPacket
    arrays: dict
    moment_mask: int = 0
    flag_mask: int = 0
    window_mask: int = 0


def blank_arrays():
    arrays = {name: np.full(GATES, np.nan, dtype=np.float32) for name in ARRAYS}
    arrays["flag"] = np.zeros(GATES, dtype=np.uint16)
    return arrays


def radials_of(packets):
    """Radials by (sweep, beam, radial) from a list of packets, each packet
    in its place; the first packet gives the descriptor."""
    radials = {}
    for packet in packets:
        radial = radials.get(packet.key())
        if radial is None:
            radial = radials[packet.key()] = Radial(packet, blank_arrays())
        if packet.type == MOMENT:
            words = np.array(packet.words, dtype=np.int64).reshape(MOMENT_GATES, 5)
            span = slice(packet.first_gate, packet.first_gate + MOMENT_GATES)
            for k, name in enumerate(ARRAYS):
                radial.arrays[name][span] = converted(name, words[:, k])
            radial.moment_mask |= 1 << (packet.first_gate // MOMENT_GATES)
        else:
            span = slice(packet.first_gate, packet.first_gate + FLAG_GATES)
            radial.arrays["flag"][span] = np.array(packet.words, dtype=np.uint16)
            radial.flag_mask |= 1 << (packet.first_gate // FLAG_GATES)
            radial.window_mask = packet.window_mask
    return radials


def same(a, b):
    """Equal float32 arrays, NaN equal to NaN, compared bit for bit."""
    return np.array_equal(a.view(np.uint32), b.view(np.uint32)) if a.dtype == np.float32 else np.array_equal(a, b)


def compare_radial(expected, record):
    """Mismatches between a radial of the packets and a record."""
    first = expected.first
    complete = expected.moment_mask == 0xFF and expected.flag_mask == 0x3
    want = {
        "beam": first.beam, "flags": first.flags, "dwell": first.dwell, "elevation_index": first.elevation_index,
        "radial": first.radial, "azimuth": first.azimuth, "elevation": first.elevation,
        "moment_mask": expected.moment_mask, "flag_mask": expected.flag_mask,
        "window_mask": expected.window_mask,
        "status": (1 if complete else 0) | (0 if first.flags & 1 else 2),
    }
    out = [f"{name} {getattr(record, name)} want {value}" for name, value in want.items()
           if getattr(record, name) != value]
    for name, value in (("azimuth_degrees", first.azimuth), ("elevation_degrees", first.elevation)):
        degrees = float(np.float32(angle(value)))
        if getattr(record, name) != degrees:
            out.append(f"{name} {getattr(record, name)} want {degrees}")
    for name in ARRAYS + ("flag",):
        got, wanted = record.arrays[name], expected.arrays[name]
        if not same(got, wanted):
            if got.dtype == np.float32:
                differ = np.nonzero(got.view(np.uint32) != wanted.view(np.uint32))[0]
            else:
                differ = np.nonzero(got != wanted)[0]
            gate = int(differ[0])
            out.append(f"{name} differs at {len(differ)} gates, first gate {gate}: {got[gate]} want {wanted[gate]}")
    return out


def compare(packets, files, limit=20):
    """Every radial of the packets against the records of the sweep files.
    Returns (mismatch lines, radials compared, gates compared)."""
    expected = radials_of(packets)
    found = {}
    problems = []
    for sweep_file in files:
        order = [(r.beam, r.radial) for r in sweep_file.records]
        if order != sorted(order):
            problems.append(f"{os.path.basename(sweep_file.path)}: records not ordered by beam and radial")
        for record in sweep_file.records:
            key = (sweep_file.sweep, record.beam, record.radial)
            if key in found:
                problems.append(f"sweep {key[0]} beam {key[1]} radial {key[2]} written twice")
            found[key] = record
    for key in sorted(set(found) - set(expected)):
        problems.append(f"sweep {key[0]} beam {key[1]} radial {key[2]} in a file but not in the packets")
    compared = 0
    for key in sorted(expected):
        record = found.get(key)
        if record is None:
            problems.append(f"sweep {key[0]} beam {key[1]} radial {key[2]} missing from the files")
            continue
        compared += 1
        for line in compare_radial(expected[key], record):
            problems.append(f"sweep {key[0]} beam {key[1]} radial {key[2]}: {line}")
    return problems[:limit] + ([f"({len(problems) - limit} more)"] if len(problems) > limit else []), compared, \
        compared * GATES


# ==========================================================================
# Synthetic sweeps
# ==========================================================================

def radial_packets(rng, sweep, beam, radial, flags, elevation_index=None):
    """The eight moment and two flag packets of one radial and beam, the
    moment words drawn with some gates without signal."""
    descriptor = dict(sweep=sweep, radial=radial, beam=beam, flags=flags, dwell=16,
                      elevation_index=beam if elevation_index is None else elevation_index,
                      azimuth=(radial * 182) & 0xFFFF, elevation=0x0100 + 0x40 * beam)
    words = rng.integers(0, 0x10000, size=(8, MOMENT_GATES, 5), dtype=np.int64)
    words[:, ::17, 0:2] = 0x8000
    moments = [DataPacket(MOMENT, first_gate=MOMENT_GATES * k, words=words[k].ravel().tolist(), **descriptor)
               for k in range(8)]
    flag_words = rng.integers(0, 0x10000, size=(2, FLAG_GATES), dtype=np.int64)
    flags_out = [DataPacket(FLAG, first_gate=FLAG_GATES * k, window_mask=0x1F if flags & 1 else 0x1B,
                            words=flag_words[k].tolist(), **descriptor) for k in range(2)]
    return moments, flags_out


def synthetic(sweeps, beams=4, seed=1, invalid=()):
    """Packets in the order the unit sends them: the moment packets of
    radial k on every beam, then the flag packets of radial k-2, and the
    last two radials' flags after the sweep's last radial. sweeps is a list
    of (sweep number, radial numbers); invalid holds (sweep, beam, radial)."""
    rng = np.random.default_rng(seed)
    out = []
    for number, radials in sweeps:
        pending = []
        for position, radial in enumerate(radials):
            for beam in range(beams):
                flags = 0 if (number, beam, radial) in invalid else 1
                flags |= 2 if position == 0 else 0
                flags |= 4 if position == len(radials) - 1 else 0
                moments, flag_packets = radial_packets(rng, number, beam, radial, flags)
                out += moments
                pending.append(flag_packets)
            if position >= 2:
                for _ in range(beams):
                    out += pending.pop(0)
        for group in pending:
            out += group
    return out


def number_packets(packets, first=0, drops=0):
    for index, packet in enumerate(packets):
        packet.sequence = (first + index) & 0xFFFFFFFF
        packet.drop_count = drops
    return packets


def write_capture(path, packets, unit=("192.0.2.10", 7000), host=("192.0.2.1", 7001), start_ns=None,
                  spacing_ns=100_000, times=None, **form):
    """A classic pcap of the packets; form gives nanoseconds, swapped, vlan
    and fcs. Returns the time stamp of each packet."""
    options = {k: form.pop(k) for k in ("vlan", "fcs") if k in form}
    writer = PcapWriter(path, **form)
    start_ns = 1_700_000_000_000_000_000 if start_ns is None else start_ns
    stamps = []
    for index, packet in enumerate(packets):
        ns = times[index] if times is not None else start_ns + index * spacing_ns
        if not form.get("nanoseconds", True):
            ns -= ns % 1000
        payload = packet if isinstance(packet, (bytes, bytearray)) else packet.encode()
        writer.write(udp_frame(payload, unit, host, **options), ns)
        stamps.append(ns)
    writer.close()
    return stamps
