# ==========================================================================
# packets.py   Moment and flag packets, UDP/IPv4/Ethernet framing
# ==========================================================================

import struct
import zlib

import numpy as np

MAGIC = 0x434D
TYPE_MOMENT = 1
TYPE_FLAG = 2
VERSION = 1

MOMENT_GATES = 128
FLAG_GATES = 512
HEADER_BYTES = 32

ETHERTYPE_IPV4 = 0x0800
TTL = 64
PROTOCOL_UDP = 17


# --------------------------------------------------------------------------
# UDP payloads
# --------------------------------------------------------------------------

# Bytes 28 to 31 carry the packets dropped whole in the output buffer before
# the header was written. The model never drops a packet, so it writes 0.
def payload_header(kind, sequence, desc, first_gate, gate_count, wmask=0, dropped=0):
    return struct.pack(">HBBIHHBBBBHHHHB3xI",
                       MAGIC, kind, VERSION, sequence & 0xFFFFFFFF,
                       desc["sweep"] & 0xFFFF, desc["radial"] & 0xFFFF,
                       desc["beam"] & 0xFF, desc["flags"] & 0x07,
                       desc["n"] & 0xFF, desc["elev_index"] & 0xFF,
                       desc["azimuth"] & 0xFFFF, desc["elevation"] & 0xFFFF,
                       first_gate, gate_count, wmask & 0x1F, dropped & 0xFFFFFFFF)


def moment_payload(sequence, desc, first_gate, result, dropped=0):
    end = first_gate + MOMENT_GATES
    columns = [np.asarray(result[k][first_gate:end], dtype=np.int64) & 0xFFFF
               for k in ("dbz", "zdr", "phidp", "rhohv", "cpa")]
    body = np.stack(columns, axis=1).astype(">u2").tobytes()
    return payload_header(TYPE_MOMENT, sequence, desc, first_gate, MOMENT_GATES,
                          dropped=dropped) + body


def flag_payload(sequence, desc, wmask, first_gate, flag_words, dropped=0):
    end = first_gate + FLAG_GATES
    body = (np.asarray(flag_words[first_gate:end], dtype=np.int64) & 0xFFFF).astype(">u2").tobytes()
    return payload_header(TYPE_FLAG, sequence, desc, first_gate, FLAG_GATES, wmask,
                          dropped=dropped) + body


def parse_payload_header(payload):
    fields = struct.unpack(">HBBIHHBBBBHHHHB3xI", payload[:HEADER_BYTES])
    names = ("magic", "type", "version", "sequence", "sweep", "radial", "beam", "flags",
             "n", "elev_index", "azimuth", "elevation", "first_gate", "gate_count",
             "wmask", "dropped")
    return dict(zip(names, fields))


# --------------------------------------------------------------------------
# Ethernet framing
# --------------------------------------------------------------------------

def mac_bytes(text):
    return bytes(int(x, 16) for x in text.split(":"))


def ip_bytes(text):
    return bytes(int(x) for x in text.split("."))


def ipv4_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(payload, src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port, ident=0):
    """Ethernet II frame with FCS, without preamble."""
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), ident & 0xFFFF,
                               0x4000, TTL, PROTOCOL_UDP, 0,
                               ip_bytes(src_ip), ip_bytes(dst_ip)))
    ip[10:12] = struct.pack(">H", ipv4_checksum(bytes(ip)))
    frame = mac_bytes(dst_mac) + mac_bytes(src_mac) + struct.pack(">H", ETHERTYPE_IPV4) + bytes(ip) + udp
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def check_frame(frame):
    """True when the FCS and the IPv4 header checksum of a frame hold."""
    body, fcs = frame[:-4], struct.unpack("<I", frame[-4:])[0]
    return (zlib.crc32(body) & 0xFFFFFFFF) == fcs and ipv4_checksum(body[14:34]) == 0
