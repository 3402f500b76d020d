# ==========================================================================
# test_packets.py   Moment and flag packets, IPv4/UDP/Ethernet framing
# ==========================================================================

from collections import Counter

import numpy as np
import pytest

import expected
from model import packets
from scene_runs import scene_run

DESC = {"sweep": 0x1234, "radial": 0x0567, "beam": 2, "flags": 0x5, "n": 64,
        "elev_index": 17, "azimuth": 0xBEEF, "elevation": 0x0A0B}
NET = ("02:00:00:00:00:0a", "02:00:00:00:00:01", "192.0.2.10", "192.0.2.1", 7001, 7001)

LINE_BPS = 1e9
DSP_HZ = 120e6
WIRE_OVERHEAD = 8 + 4 + 12     # preamble and SFD, FCS, interframe gap


def moments_of(rng):
    return {"dbz": rng.integers(-32768, 32768, size=1024), "zdr": rng.integers(-32768, 32768, size=1024),
            "phidp": rng.integers(0, 65536, size=1024), "rhohv": rng.integers(0, 32769, size=1024),
            "cpa": rng.integers(0, 32769, size=1024)}


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def be32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


# ==========================================================================
# UDP payloads
# ==========================================================================

def check_header(payload, kind, sequence, first, count, wmask, dropped=0):
    assert be16(payload, 0) == 0x434D
    assert payload[2] == kind and payload[3] == 1
    assert be32(payload, 4) == sequence
    assert be16(payload, 8) == DESC["sweep"] and be16(payload, 10) == DESC["radial"]
    assert payload[12] == DESC["beam"] and payload[13] == DESC["flags"]
    assert payload[14] == DESC["n"] and payload[15] == DESC["elev_index"]
    assert be16(payload, 16) == DESC["azimuth"] and be16(payload, 18) == DESC["elevation"]
    assert be16(payload, 20) == first and be16(payload, 22) == count
    assert payload[24] == wmask
    assert payload[25:28] == bytes(3)
    assert be32(payload, 28) == dropped


def test_moment_payload(rng):
    result = moments_of(rng)
    result["dbz"][256] = -32768
    payload = packets.moment_payload(0xDEADBEEF, DESC, 256, result)
    assert len(payload) == 32 + 1280
    check_header(payload, 1, 0xDEADBEEF, 256, 128, 0)
    for g in range(128):
        body = payload[32 + 10 * g:42 + 10 * g]
        for k, name in enumerate(("dbz", "zdr", "phidp", "rhohv", "cpa")):
            assert be16(body, 2 * k) == int(result[name][256 + g]) & 0xFFFF, (g, name)
    assert payload[32:34] == b"\x80\x00"


def test_flag_payload(rng):
    words = rng.integers(0, 65536, size=1024)
    payload = packets.flag_payload(7, DESC, 0b10110, 512, words)
    assert len(payload) == 32 + 1024
    check_header(payload, 2, 7, 512, 512, 0b10110)
    for g in range(512):
        assert be16(payload, 32 + 2 * g) == int(words[512 + g])


def test_drop_count_field(rng):
    result = moments_of(rng)
    words = rng.integers(0, 65536, size=1024)
    moment = packets.moment_payload(3, DESC, 0, result, dropped=0x01020304)
    flag = packets.flag_payload(4, DESC, 0b00111, 0, words, dropped=(1 << 32) + 5)
    check_header(moment, 1, 3, 0, 128, 0, dropped=0x01020304)
    check_header(flag, 2, 4, 0, 512, 0b00111, dropped=5)
    assert packets.parse_payload_header(moment)["dropped"] == 0x01020304
    # the field is the only difference from a packet with nothing dropped
    plain = packets.moment_payload(3, DESC, 0, result)
    assert [k for k in range(len(plain)) if plain[k] != moment[k]] == [28, 29, 30, 31]


# ==========================================================================
# Ethernet, IPv4 and UDP framing
# ==========================================================================

def frame_of(payload):
    return packets.udp_frame(payload, *NET)


@pytest.mark.parametrize("length", [1312, 1056, 1, 17])
def test_frame_fields(length):
    payload = bytes((7 * k) & 255 for k in range(length))
    frame = frame_of(payload)
    body, fcs = frame[:-4], frame[-4:]
    assert body[0:6] == bytes.fromhex("020000000001") and body[6:12] == bytes.fromhex("02000000000a")
    assert be16(body, 12) == 0x0800
    ip = body[14:34]
    assert ip[0] == 0x45 and be16(ip, 2) == 20 + 8 + length
    assert be16(ip, 6) == 0x4000 and ip[8] == 64 and ip[9] == 17
    assert ip[12:16] == bytes([192, 0, 2, 10]) and ip[16:20] == bytes([192, 0, 2, 1])
    udp = body[34:42]
    assert be16(udp, 0) == 7001 and be16(udp, 2) == 7001
    assert be16(udp, 4) == 8 + length and be16(udp, 6) == 0
    assert body[42:42 + length] == payload
    # short frames are padded to 60 bytes before the FCS
    assert len(body) == max(60, 42 + length)


def test_ipv4_header_checksum():
    frame = frame_of(bytes(1312))
    ip = bytearray(frame[14:34])
    assert expected.ones_complement_sum(ip) == 0xFFFF
    stored = be16(ip, 10)
    ip[10:12] = b"\x00\x00"
    assert stored == (~expected.ones_complement_sum(ip)) & 0xFFFF
    assert packets.ipv4_checksum(bytes(ip)) == stored
    # a textbook header: 192.168.0.1 to 192.168.0.199, 115 bytes, DF, TTL 64, UDP
    textbook = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert packets.ipv4_checksum(textbook) == 0xB861


def test_ethernet_fcs():
    assert expected.crc32_ethernet(b"123456789") == 0xCBF43926
    for length in (1312, 1056, 5):
        frame = frame_of(bytes(range(256)) * (length // 256) + bytes(length % 256))
        body, fcs = frame[:-4], frame[-4:]
        # sent least significant byte first
        assert fcs == expected.crc32_ethernet(body).to_bytes(4, "little")
        assert packets.check_frame(frame)
        damaged = bytearray(frame)
        damaged[100 % len(frame)] ^= 0x10
        assert not packets.check_frame(bytes(damaged))


# ==========================================================================
# Rates and output buffer
# ==========================================================================

def frame_bytes(kind):
    """Frame bytes from destination address to the end of the UDP payload."""
    payload = bytes(1312) if kind == "moment" else bytes(1056)
    return len(frame_of(payload)) - 4


def test_bits_per_gate_and_rate():
    moment_bits = (len(packets.moment_payload(0, DESC, 0, moments_of(np.random.default_rng(1)))) - 32) * 8 // 128
    flag_bits = (len(packets.flag_payload(0, DESC, 0, 0, np.zeros(1024, dtype=np.int64))) - 32) * 8 // 512
    assert (moment_bits, flag_bits) == (80, 16)
    rate = 4 * (3000 / 16) * 1024 * (moment_bits + flag_bits)
    assert rate == 73_728_000
    assert round(rate / 1e6, 1) == 73.7
    # with every header, the line still carries under a tenth of its rate
    per_radial = 8 * (frame_bytes("moment") + WIRE_OVERHEAD) + 2 * (frame_bytes("flag") + WIRE_OVERHEAD)
    assert 4 * (3000 / 16) * per_radial * 8 < 0.1 * LINE_BPS


def test_output_buffer_backlog():
    moment, flag = frame_bytes("moment"), frame_bytes("flag")
    assert (moment, flag) == (1354, 1098)
    produced = 4 * (8 * moment + 2 * flag)
    assert produced == 52_112
    window = 1024 * 25 / DSP_HZ
    assert round(window * 1e6, 1) == 213.3
    # the line sends these frames back to back, each with its FCS, preamble and gap
    frames = 4 * 10
    wire = produced + frames * WIRE_OVERHEAD
    drained = LINE_BPS / 8 * window * produced / wire
    assert abs(drained - 26_200) < 100
    backlog = produced - drained
    assert abs(backlog / 1000 - 25.9) < 0.1
    assert backlog < 32 * 1024


# ==========================================================================
# Packets of a scene
# ==========================================================================

def test_scene_packets():
    result = scene_run("weather")["shipped"]
    kinds = Counter()
    sequences = []
    closes = {(c["beam"], c["desc"]["radial"]): c for c in result.closes}
    valid = {key: c["valid"] for key, c in closes.items()}
    for packet in result.packets:
        payload = packet["payload"]
        kind = payload[2]
        beam, radial, first = payload[12], be16(payload, 10), be16(payload, 20)
        sequences.append(be32(payload, 4))
        kinds[(kind, beam, radial)] += 1
        if kind == 1:
            assert len(payload) == 1312 and first % 128 == 0
            dbz = closes[(beam, radial)]["moments"]["dbz"]
            assert [be16(payload, 32 + 10 * g) for g in range(128)] == \
                [int(v) & 0xFFFF for v in dbz[first:first + 128]]
            assert payload[24] == 0
        else:
            assert len(payload) == 1056 and first in (0, 512)
            mask = sum(1 << i for i in range(5) if valid.get((beam, radial - 2 + i), False))
            assert payload[24] == mask, (beam, radial)
        assert payload[13] & 1 == valid[(beam, radial)]
        assert be32(payload, 28) == 0
    assert sorted(sequences) == list(range(len(result.packets)))
    for beam in range(4):
        for radial in range(6):
            assert kinds[(1, beam, radial)] == 8 and kinds[(2, beam, radial)] == 2
