# ==========================================================================
# test_receive.py   receive from captures and a socket
# ==========================================================================

import copy
import os
import socket
import struct
import threading
import time

import numpy as np
import pytest

import sweeps as sw
import utility

UNIT = ("192.0.2.10", 7000)
HOST = ("192.0.2.1", 7001)
TWO_SWEEPS = [(3, list(range(6))), (4, list(range(6)))]


def receive(cmdu, out, *args, unit=UNIT):
    return cmdu("receive", "--out", out, *args, unit=unit)


def summary_of(result):
    lines = result.json_lines()
    assert lines and "summary" in lines[-1], result.describe()
    return lines[:-1], lines[-1]["summary"]


def check_files(packets, folder, sweeps_written):
    files = sw.read_sweep_folder(folder)
    assert [f.sweep for f in files] == sweeps_written
    problems, radials, _ = sw.compare(packets, files)
    assert not problems, "\n".join(problems)
    return files


# ==========================================================================
# Captures
# ==========================================================================

def test_receive_two_sweeps(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS, invalid={(3, 2, 4), (4, 0, 0)}), first=77)
    stamps = sw.write_capture(tmp_path / "run.pcap", packets)
    expected = copy.deepcopy(packets)
    if plant:
        expected[100].words[5] ^= 1
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    files = check_files(expected, tmp_path / "sweeps", [3, 4])

    # The guide does not say whether the running index starts at 0 or 1
    lines, summary = summary_of(result)
    assert files[0].index in (0, 1)
    for index, (sweep_file, line) in enumerate(zip(files, lines)):
        assert sweep_file.index == line["index"] == files[0].index + index
        assert line["file"].endswith(os.path.basename(sweep_file.path))
        assert sweep_file.complete and line["complete"] and not line["end_of_input"]
        assert sweep_file.wire_lost == sweep_file.unit_dropped == sweep_file.missing == 0
        assert sweep_file.incomplete == 0 and sweep_file.invalid == line["invalid"] == 1
        assert len(sweep_file.records) == line["radials"] == 24
    first = [i for i, pk in enumerate(packets) if pk.sweep == 3]
    assert files[0].first_ns == stamps[first[0]] and files[0].last_ns == stamps[first[-1]]
    assert summary["packets"] == 480 and summary["moment"] == 384 and summary["flag"] == 96
    assert summary["sweeps"] == 2
    for key in ("ignored", "malformed", "wire_lost", "unit_dropped", "sequence_restarts", "reordered",
                "duplicates", "late", "inconsistent"):
        assert summary[key] == 0, key


@pytest.mark.parametrize("form", ["microseconds", "swapped", "fcs", "vlan"])
def test_receive_capture_forms(cmdu, plant, tmp_path, form):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    options = {"microseconds": {"nanoseconds": False}, "swapped": {"swapped": True}, "fcs": {"fcs": True},
               "vlan": {"vlan": 12}}[form]
    sw.write_capture(tmp_path / "run.pcap", packets, host=(HOST[0], 7002 if plant else 7001), **options)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    check_files(packets, tmp_path / "sweeps", [3, 4])


def test_receive_refuses_other_files(cmdu, plant, tmp_path):
    pcapng = tmp_path / "run.pcapng"
    pcapng.write_bytes(struct.pack("<IIIHHq", 0x0A0D0D0A, 28, 0x1A2B3C4D, 1, 0, -1) + struct.pack("<I", 28))
    text = tmp_path / "run.txt"
    text.write_text("not a capture\n")
    if plant:
        sw.write_capture(pcapng, sw.number_packets(sw.synthetic(TWO_SWEEPS)))
    for path in (pcapng, text, tmp_path / "missing.pcap"):
        result = receive(cmdu, tmp_path / f"out-{path.name}", "--pcap", path)
        assert result.code == 3, result.describe()


def test_receive_ignored_and_malformed(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    good = [pk.encode() for pk in packets]
    frames = []
    for index, payload in enumerate(good):
        frames.append(sw.udp_frame(payload, UNIT, HOST))
        if index == 10:
            frames.append(sw.udp_frame(payload, ("192.0.2.11", 7000), HOST))
            frames.append(sw.udp_frame(b"\x43\x44" + payload[2:], UNIT, HOST))
            frames.append(sw.udp_frame(payload[:-10], UNIT, HOST))
            bad_gate = bytearray(payload)
            bad_gate[20:22] = (100).to_bytes(2, "big")
            frames.append(sw.udp_frame(bytes(bad_gate), UNIT, HOST))
    if plant:
        frames.append(sw.udp_frame(good[0][:-10], UNIT, HOST))
    writer = sw.PcapWriter(tmp_path / "run.pcap")
    for index, frame in enumerate(frames):
        writer.write(frame, 1_700_000_000_000_000_000 + 100_000 * index)
    writer.close()
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    check_files(packets, tmp_path / "sweeps", [3, 4])
    _, summary = summary_of(result)
    assert summary["ignored"] == 2 and summary["malformed"] == 2
    assert summary["moment"] + summary["flag"] == 480 and summary["packets"] in (480, 484)


def test_receive_sweep_closed_at_end_of_input(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic([(5, list(range(4)))]))
    cut = [pk for pk in packets if not (pk.type == sw.FLAG and pk.radial == 3)]
    sw.write_capture(tmp_path / "run.pcap", packets if plant else cut)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    lines, _ = summary_of(result)
    assert lines[0]["end_of_input"] and not lines[0]["complete"]
    files = check_files(cut, tmp_path / "sweeps", [5])
    assert files[0].flags & 2 and files[0].incomplete == 4


def test_receive_inconsistent_descriptor(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    if not plant:
        packets[3].azimuth ^= 0x0100
    sw.write_capture(tmp_path / "run.pcap", packets)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    assert summary_of(result)[1]["inconsistent"] == 1


# ==========================================================================
# Losses
# ==========================================================================

def test_receive_losses(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    for packet in packets[300:]:
        packet.drop_count = 2
    sent = [pk for index, pk in enumerate(packets) if plant or index != 41]
    sw.write_capture(tmp_path / "run.pcap", sent)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap", "--strict")
    assert result.code == 9, result.describe()
    files = check_files(sent, tmp_path / "sweeps", [3, 4])
    assert (files[0].wire_lost, files[0].unit_dropped, files[0].incomplete) == (1, 0, 1)
    assert (files[1].wire_lost, files[1].unit_dropped) == (0, 2)
    lost = packets[41]
    record = next(r for r in files[0].records if (r.beam, r.radial) == (lost.beam, lost.radial))
    span = slice(lost.first_gate, lost.first_gate + lost.gate_count)
    assert np.isnan(record.arrays["dbz"][span]).all() if lost.type == sw.MOMENT else \
        not record.arrays["flag"][span].any()
    result = receive(cmdu, tmp_path / "again", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()


@pytest.mark.parametrize("restart,lost", [(50000, 0), (5, 5)])
def test_receive_restart_after_reload(cmdu, plant, tmp_path, restart, lost):
    before = sw.number_packets(sw.synthetic(TWO_SWEEPS[:1], seed=2), first=10_000_000, drops=900)
    after = sw.number_packets(sw.synthetic(TWO_SWEEPS[1:], seed=3), first=restart if not plant else 9_999_500)
    sw.write_capture(tmp_path / "run.pcap", before + after)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    check_files(before + after, tmp_path / "sweeps", [3, 4])
    _, summary = summary_of(result)
    assert summary["sequence_restarts"] == 1 and summary["reordered"] == 0
    assert summary["wire_lost"] == lost and summary["unit_dropped"] == 0


def test_receive_duplicates(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    doubled = [pk for pk in packets for _ in range(2)]
    sw.write_capture(tmp_path / "mirror.pcap", doubled if not plant else packets)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "mirror.pcap")
    assert result.code == 0, result.describe()
    files = check_files(packets, tmp_path / "sweeps", [3, 4])
    _, summary = summary_of(result)
    assert summary["duplicates"] == len(packets) and summary["wire_lost"] == 0
    assert all(f.wire_lost == 0 for f in files)


def test_receive_reordered_across_a_sweep_end(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    boundary = next(i for i, pk in enumerate(packets) if pk.sweep == 4)
    order = list(range(len(packets)))
    if not plant:
        order[boundary - 1], order[boundary] = order[boundary], order[boundary - 1]
    sw.write_capture(tmp_path / "run.pcap", [packets[i] for i in order])
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    files = sw.read_sweep_folder(tmp_path / "sweeps")
    _, summary = summary_of(result)
    assert summary["reordered"] == 1 and summary["wire_lost"] == 0
    for sweep_file in files:
        for value in (sweep_file.wire_lost, sweep_file.unit_dropped, sweep_file.incomplete, sweep_file.missing):
            assert value < 1 << 31
    assert files[-1].sweep == 4 and files[-1].wire_lost == 0


def test_receive_sweep_number_reused(cmdu, plant, tmp_path):
    first = sw.synthetic([(7, list(range(4))), (8, list(range(4)))], seed=4)
    again = [pk for pk in sw.synthetic([(7, list(range(4)))], seed=5) if pk.radial != 0]
    packets = sw.number_packets(first + again)
    times = [1_700_000_000_000_000_000 + 100_000 * i + (400_000_000 if i >= len(first) else 0)
             for i in range(len(packets))]
    if plant:
        times = [1_700_000_000_000_000_000 + 10_000 * i for i in range(len(packets))]
    sw.write_capture(tmp_path / "run.pcap", packets, times=times)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap")
    assert result.code == 0, result.describe()
    files = sw.read_sweep_folder(tmp_path / "sweeps")
    assert [f.sweep for f in files] == [7, 8, 7]
    assert sorted({r.radial for r in files[2].records}) == [1, 2, 3]
    assert not files[2].complete
    strict = receive(cmdu, tmp_path / "strict", "--pcap", tmp_path / "run.pcap", "--strict")
    assert strict.code == 9, strict.describe()


def test_receive_nothing_accepted(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    sw.write_capture(tmp_path / "run.pcap", packets)
    result = receive(cmdu, tmp_path / "sweeps", "--pcap", tmp_path / "run.pcap",
                     unit=UNIT if plant else ("192.0.2.99", 7000))
    assert result.code == 9, result.describe()
    assert "192.0.2.99" in result.err and "7001" in result.err


# ==========================================================================
# Socket
# ==========================================================================

def send_paced(packets, rate, unit=UNIT, host=HOST):
    """Sends the packets from the unit's address at rate packets a second."""
    sender = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sender.bind(unit)
    started = time.monotonic()
    for index, packet in enumerate(packets):
        due = started + index / rate
        while time.monotonic() < due:
            time.sleep(0.0005)
        sender.sendto(packet if isinstance(packet, bytes) else packet.encode(), host)
    sender.close()
    return time.monotonic() - started


def wait_listening(port, limit=20.0):
    deadline = time.monotonic() + limit
    while time.monotonic() < deadline:
        with open("/proc/net/udp") as handle:
            if any(f":{port:04X} " in line.split()[1] + " " for line in handle.readlines()[1:]):
                return True
        time.sleep(0.05)
    return False


def test_receive_socket_count(cmdu, plant, tmp_path):
    packets = sw.number_packets(sw.synthetic(TWO_SWEEPS))
    process, args = cmdu.start("receive", "--out", tmp_path / "sweeps", "--count", str(len(packets)), unit=UNIT)
    started = time.monotonic()
    assert wait_listening(7001), "receive does not listen on port 7001"
    send_paced(packets if not plant else packets[:-1], rate=5000)
    result = utility.finish(process, args, started, timeout=20)
    cmdu.results.append(result)
    assert result.code == 0, result.describe()
    check_files(packets, tmp_path / "sweeps", [3, 4])


def test_receive_full_rate(cmdu, plant, tmp_path):
    """Two sweeps of 1,440 radials at 16 pulses and 3,000 Hz on four beams,
    7,500 packets a second, through the socket without a loss (H-18)."""
    radials = list(range(1440))
    rng = np.random.default_rng(9)
    pattern = [sw.radial_packets(rng, 0, beam, 0, 1) for beam in range(4)]
    templates = [[pk.encode() for pk in moments + flags] for moments, flags in pattern]
    payloads = []
    keys = []
    for number in (11, 12):
        for position, radial in enumerate(radials):
            flags = 1 | (2 if position == 0 else 0) | (4 if position == len(radials) - 1 else 0)
            for beam in range(4):
                for template in templates[beam]:
                    payload = bytearray(template)
                    struct.pack_into(">HHBB", payload, 8, number, radial, beam, flags)
                    struct.pack_into(">H", payload, 16, (radial * 182) & 0xFFFF)
                    payloads.append(payload)
                    keys.append((number, beam, radial))
    for index, payload in enumerate(payloads):
        struct.pack_into(">I", payload, 4, index)
    payloads = [bytes(pl) for pl in payloads]
    if plant:
        del payloads[5000], keys[5000]
    rate = 7500

    # --duration ends a run that lost packets and so never reaches the count
    process, args = cmdu.start("receive", "--out", tmp_path / "sweeps", "--count", str(len(payloads)),
                               "--duration", "40", unit=UNIT)
    started = time.monotonic()
    assert wait_listening(7001), "receive does not listen on port 7001"
    sending = {}
    thread = threading.Thread(target=lambda: sending.update(wall=send_paced(payloads, rate)))
    thread.start()
    thread.join()
    result = utility.finish(process, args, started, timeout=180)
    cmdu.results.append(result)
    print(f"sent {len(payloads)} packets in {sending['wall']:.1f} s, receive ended {result.wall:.1f} s after start")
    assert result.code == 0, result.describe()
    _, summary = summary_of(result)
    assert summary["wire_lost"] == 0 and summary["moment"] + summary["flag"] == 115200, summary
    files = sw.read_sweep_folder(tmp_path / "sweeps")
    assert [f.sweep for f in files] == [11, 12]
    assert all(f.complete and len(f.records) == 4 * 1440 for f in files)

    # A sample of radials compared gate by gate
    chosen = {(11, 0, 0), (11, 3, 719), (12, 1, 1439), (12, 2, 5)}
    sample = [sw.decode_packet(pl) for pl, key in zip(payloads, keys) if key in chosen]
    problems, compared, _ = sw.compare(sample, [sw.SweepFile(f.path, f.index, f.sweep, f.flags, 0, 0, 0, 0, 0, 0, 0,
                                                             [r for r in f.records
                                                              if (f.sweep, r.beam, r.radial) in chosen])
                                                for f in files])
    assert not problems and compared == len(chosen), problems
