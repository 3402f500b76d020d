# ==========================================================================
# pcap_check.py   Capture file against the checker's received packets
# ==========================================================================

"""python3 tb/top/pcap_check.py unit.pcap received.txt [--data-port N]

The capture must be a nanosecond pcap of Ethernet frames without FCS, in
time order, each an IPv4 frame with a good header checksum and a UDP
length that agrees with it. The UDP payloads to the data port, in capture
order, must equal the lines of received.txt, and each capture time must be
the checker's arrival time in whole nanoseconds."""

import argparse
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import packets  # noqa: E402

MAGIC_NS = 0xA1B23C4D
ETHERNET = 1


def read_pcap(path):
    """Frames as (time in ns, bytes); raises ValueError on a bad file."""
    with open(path, "rb") as f:
        data = f.read()
    if len(data) < 24:
        raise ValueError(f"{path}: {len(data)} bytes, no pcap header")
    magic, major, minor, _, _, snaplen, link = struct.unpack("<IHHiIII", data[:24])
    if magic != MAGIC_NS or (major, minor) != (2, 4) or link != ETHERNET:
        raise ValueError(f"{path}: magic {magic:08x}, version {major}.{minor}, link type {link}; "
                         f"expected {MAGIC_NS:08x}, 2.4, {ETHERNET}")
    frames = []
    at = 24
    while at < len(data):
        if at + 16 > len(data):
            raise ValueError(f"{path}: record header cut at byte {at}")
        seconds, nanoseconds, kept, size = struct.unpack("<IIII", data[at:at + 16])
        if kept != size or kept > snaplen or nanoseconds >= 1000000000 or at + 16 + kept > len(data):
            raise ValueError(f"{path}: record {len(frames) + 1} at byte {at}: {kept} of {size} bytes kept, "
                             f"{nanoseconds} ns")
        frames.append((seconds * 1000000000 + nanoseconds, data[at + 16:at + 16 + kept]))
        at += 16 + kept
    return frames


def udp_of(frame):
    """(destination port, payload) of an IPv4 UDP frame; raises ValueError."""
    if len(frame) < 60 or frame[12:14] != b"\x08\x00" or frame[14] != 0x45 or frame[23] != 17:
        raise ValueError(f"not an IPv4 UDP frame of at least 60 bytes ({len(frame)} bytes)")
    if packets.ipv4_checksum(frame[14:34]) != 0:
        raise ValueError("bad IPv4 header checksum")
    ip_length = (frame[16] << 8) | frame[17]
    udp_length = (frame[38] << 8) | frame[39]
    if ip_length != udp_length + 20 or max(60, 14 + ip_length) != len(frame):
        raise ValueError(f"IP length {ip_length}, UDP length {udp_length} in a frame of {len(frame)} bytes "
                         f"(FCS left in?)")
    return (frame[36] << 8) | frame[37], frame[42:34 + udp_length]


def read_received(path):
    received = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected time and payload")
            received.append((int(fields[0]) // 1000, bytes.fromhex(fields[1])))
    return received


def check(frames, received, data_port):
    """Failure messages, empty when the capture agrees."""
    failures = []
    last = 0
    payloads = []
    for index, (at, frame) in enumerate(frames, 1):
        if at < last:
            failures.append(f"frame {index} at {at} ns is earlier than the frame before it")
        last = at
        try:
            port, payload = udp_of(frame)
        except ValueError as error:
            failures.append(f"frame {index}: {error}")
            continue
        if port == data_port:
            payloads.append((at, payload, index))

    if len(payloads) != len(received):
        failures.append(f"{len(payloads)} data payloads in the capture, the checker received {len(received)}")
    for number, ((at, payload, index), (want_at, want)) in enumerate(zip(payloads, received), 1):
        if payload != want:
            first = next((i for i in range(min(len(payload), len(want))) if payload[i] != want[i]),
                         min(len(payload), len(want)))
            failures.append(f"data payload {number} (frame {index}) differs from the checker's at byte {first}")
        elif at != want_at:
            failures.append(f"data payload {number} (frame {index}) captured at {at} ns, received at {want_at} ns")
    return failures, len(payloads)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="pcap_check.py")
    parser.add_argument("pcap")
    parser.add_argument("received")
    parser.add_argument("--data-port", type=int, default=7001)
    args = parser.parse_args(argv)
    try:
        frames = read_pcap(args.pcap)
        received = read_received(args.received)
    except (OSError, ValueError) as error:
        print(f"pcap_check: {error}")
        return 1
    failures, data = check(frames, received, args.data_port)
    for message in failures[:10]:
        print(f"pcap_check: {message}")
    if len(failures) > 10:
        print(f"pcap_check: {len(failures) - 10} more failures")
    verdict = "differs from" if failures else "agrees with"
    print(f"pcap_check: {len(frames)} frames, {data} data payloads; the capture {verdict} the checker "
          f"({len(received)} payloads)")
    return 1 if failures or not received else 0


if __name__ == "__main__":
    sys.exit(main())
