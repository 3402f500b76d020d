# ==========================================================================
# test_scripts.py   Flow helper scripts on small inputs
# ==========================================================================

import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"


def script(name, *args, cwd=None):
    return subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, args)],
                          capture_output=True, text=True, timeout=120, cwd=cwd)


# ==========================================================================
# Stamps
# ==========================================================================

def test_stamp_follows_content_not_date(tmp_path):
    source = tmp_path / "a.v"
    stamp = tmp_path / "s" / "a.hash"
    source.write_text("module a; endmodule\n")
    assert script("stamp.py", stamp, source).returncode == 0
    first = stamp.stat().st_mtime_ns
    first_hash = stamp.read_text()

    time.sleep(0.05)
    os.utime(source)
    assert script("stamp.py", stamp, source).returncode == 0
    assert stamp.stat().st_mtime_ns == first

    source.write_text("module a; wire w; endmodule\n")
    old = time.time() - 3600
    os.utime(source, (old, old))
    assert script("stamp.py", stamp, source).returncode == 0
    assert stamp.read_text() != first_hash


def test_stamp_fails_on_missing_input_or_tool(tmp_path):
    assert script("stamp.py", tmp_path / "x.hash", tmp_path / "missing.v").returncode != 0
    assert script("stamp.py", tmp_path / "y.hash", "--tool", "no-such-tool --version").returncode != 0


def test_stamp_hashes_the_rules_and_the_files_they_name(tmp_path):
    (tmp_path / "scripts").mkdir()
    (tmp_path / "build").mkdir()
    tool = tmp_path / "scripts" / "pack.py"
    result = tmp_path / "build" / "design.json"
    rules = tmp_path / "pack.rules"
    tool.write_text("print(1)\n")
    result.write_text("{}\n")
    rules.write_text("out.bit: build/design.json\n\tpython3 scripts/pack.py build/design.json > $@\n")
    stamp = tmp_path / "pack.hash"

    def key():
        assert script("stamp.py", stamp, "--rules", rules, cwd=tmp_path).returncode == 0
        return stamp.read_text()

    first = key()
    result.write_text('{"other": 1}\n')
    assert key() == first
    tool.write_text("print(2)\n")
    second = key()
    assert second != first
    rules.write_text(rules.read_text().replace("> $@", "--sign > $@"))
    assert key() not in (first, second)
    assert script("stamp.py", stamp, "--rules", tmp_path / "missing.rules", cwd=tmp_path).returncode != 0


# Each make writes the rules under its own name, and the text read is kept
def test_stamp_moves_a_make_process_rules_into_place(tmp_path):
    own = tmp_path / "pack.rules.4711"
    kept = tmp_path / "pack.rules"
    own.write_text("out.bit: in.json\n")
    stamp = tmp_path / "pack.hash"
    assert script("stamp.py", stamp, "--rules", own, "--rules-to", kept, cwd=tmp_path).returncode == 0
    assert not own.exists() and kept.read_text() == "out.bit: in.json\n"
    first = stamp.read_text()
    own.write_text("out.bit: in.json\n")
    assert script("stamp.py", stamp, "--rules", own, "--rules-to", kept, cwd=tmp_path).returncode == 0
    assert stamp.read_text() == first


def test_stamp_makes_an_unrecorded_output_again(tmp_path):
    source = tmp_path / "a.v"
    output = tmp_path / "a.bit"
    stamp = tmp_path / "a.hash"
    source.write_text("module a; endmodule\n")

    def key():
        result = script("stamp.py", stamp, source, "--output", output)
        assert result.returncode == 0
        return result.stdout

    # An output left by another flow, without a record
    output.write_bytes(b"older flow")
    assert "made again" in key() and not output.exists()

    output.write_bytes(b"this flow")
    assert script("stamp.py", stamp, "--record", output).returncode == 0
    written = stamp.stat().st_mtime_ns
    time.sleep(0.05)
    assert key() == "" and output.exists() and stamp.stat().st_mtime_ns == written

    # Replaced under an unchanged stamp, with a later date
    output.write_bytes(b"older flow")
    assert "made again" in key() and not output.exists()
    assert stamp.stat().st_mtime_ns > written

    # Another flow rewrote the stamp alone: the output is kept
    output.write_bytes(b"this flow")
    assert script("stamp.py", stamp, "--record", output).returncode == 0
    time.sleep(0.05)
    stamp.write_text("key of another flow\n")
    assert key() == "" and output.exists()
    assert stamp.stat().st_mtime_ns == output.stat().st_mtime_ns

    # Recorded under a key that has since changed
    source.write_text("module a; wire w; endmodule\n")
    assert "made again" in key() and not output.exists()
    assert script("stamp.py", stamp, "--record", output).returncode != 0


# ==========================================================================
# Timing report check
# ==========================================================================

def report(tmp_path, fmax):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": fmax}))
    return path


def test_timing_check_passes_and_fails(tmp_path):
    good = {"$glbnet$dsp_clk": {"achieved": 130.0, "constraint": 120.0}}
    assert script("timing_check.py", "--require", "$glbnet$dsp_clk", report(tmp_path, good)).returncode == 0
    slow = {"$glbnet$dsp_clk": {"achieved": 110.0, "constraint": 120.0}}
    result = script("timing_check.py", "--require", "$glbnet$dsp_clk", report(tmp_path, slow))
    assert result.returncode == 1 and "FAIL" in result.stdout
    result = script("timing_check.py", report(tmp_path, good))
    assert result.returncode == 1 and "not in the report" in result.stdout
    empty = tmp_path / "empty.json"
    empty.write_text("{}")
    assert script("timing_check.py", "--none", empty).returncode == 1


# ==========================================================================
# Flash image
# ==========================================================================

HEADER = b"\xff\x00Part: LFE5U-85F-8CABGA554\x00Product: CMDU\x00\xff"
JUMP = bytes.fromhex("ffffbdb3ffffffff220000000000007e00000003c00000")


def flash_inputs(tmp_path, working=None, golden=None, jump=JUMP, size=32 * 1024 * 1024):
    body = b"\xff\xff\xbd\xb3" + bytes(range(256)) * 40
    (tmp_path / "w.bit").write_bytes(working if working is not None else HEADER + body)
    (tmp_path / "g.bit").write_bytes(golden if golden is not None else HEADER + body[::-1][:100] + body)
    multiboot = bytearray(b"\xff" * (size - 200))
    multiboot[size - 256:size - 256 + len(jump)] = jump
    (tmp_path / "m.bin").write_bytes(bytes(multiboot))
    return script("flash_image.py", "--working", tmp_path / "w.bit", "--golden", tmp_path / "g.bit",
                  "--multiboot", tmp_path / "m.bin", "--out", tmp_path / "flash.bin")


def test_flash_image_layout(tmp_path):
    result = flash_inputs(tmp_path)
    assert result.returncode == 0, result.stdout
    data = (tmp_path / "flash.bin").read_bytes()
    working = (tmp_path / "w.bit").read_bytes()
    golden = (tmp_path / "g.bit").read_bytes()
    assert len(data) == 16 * 1024 * 1024
    assert data[:len(working)] == working
    assert data[0xC00000:0xC00000 + len(golden)] == golden
    assert data[0xFFFF00:0xFFFF00 + len(JUMP)] == JUMP
    assert data[0x400000:0xC00000] == b"\xff" * 0x800000
    assert "working first page: signature at byte 28, preamble at byte 43" in result.stdout

    # Same table from a 16 MB run of ecpmulti
    assert flash_inputs(tmp_path, size=16 * 1024 * 1024).returncode == 0


def test_flash_image_refuses_bad_inputs(tmp_path):
    body = b"\xff\xff\xbd\xb3" + bytes(range(256)) * 40
    cases = {
        "jump table does not jump to 0xC00000": dict(jump=JUMP[:-3] + bytes.fromhex("400000")),
        "read command 0x03": dict(jump=JUMP[:-4] + bytes.fromhex("0bc00000")),
        "no \"Product: CMDU\" header line": dict(working=b"\xff\x00Part: X\x00\xff" + body),
        "past the first page": dict(golden=HEADER + bytes(300) + body),
        "overflows its region at 0xC00000": dict(golden=HEADER + body + bytes(0x3F0000)),
        "overflows its region at 0x000000": dict(working=HEADER + body + bytes(0x400000)),
        "no bitstream preamble": dict(golden=HEADER + bytes(100)),
        "shorter than the flash": dict(size=8 * 1024 * 1024),
    }
    for message, inputs in cases.items():
        result = flash_inputs(tmp_path, **inputs)
        assert result.returncode == 1 and message in result.stdout, (message, result.stdout)


# ==========================================================================
# Placement picture
# ==========================================================================

def test_placement_png(tmp_path):
    design = {"modules": {"cmdu_top": {"attributes": {"top": "1"}, "cells": {
        "u_link_l.a": {"attributes": {"NEXTPNR_BEL": "X2/Y50/SLICEA"}},
        "front[1].u_front.b": {"attributes": {"NEXTPNR_BEL": "X40/Y22/SLICEB"}},
        "loose": {"attributes": {}},
    }}}}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps(design))
    png = tmp_path / "p.png"
    result = script("placement_png.py", routed, png)
    assert result.returncode == 0, result.stdout + result.stderr
    assert png.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
    design["modules"]["cmdu_top"]["cells"] = {"loose": {"attributes": {}}}
    routed.write_text(json.dumps(design))
    assert script("placement_png.py", routed, png).returncode == 1


# ==========================================================================
# Clock crossings
# ==========================================================================

CROSSING_LIST = """\
14.5 Clock crossings
--------------------

===================== ========== ========== ================== =========
Crossing              From       To         Synchronizer       Bound, ns
===================== ========== ========== ================== =========
register request      ctl_clk    dsp_clk    four-phase         8.33
                                            handshake
register acknowledge  dsp_clk    ctl_clk    two flops          8.33
link words            link_clk   dsp_clk    Gray pointers      8.33
gearing               link_eclk  link_clk   inside IDDRX2F     \\-
PLL lock to reset     async      dsp_clk    reset_sync         \\-
flash read data       async      ctl_clk    sampled late       20.00
===================== ========== ========== ================== =========

15. Next
========
"""

FMAX = {"$glbnet$dsp_clk": {"achieved": 130.0, "constraint": 120.0},
        "$glbnet$ctl_clk": {"achieved": 90.0, "constraint": 50.0},
        "$glbnet$u_link_l.link_clk": {"achieved": 150.0, "constraint": 100.0},
        "$glbnet$rgmii_rxc$TRELLIS_IO_IN": {"achieved": 170.0, "constraint": 125.0}}


def crossing_path(source, sink, *delays):
    ends = [name if name == "<async>" else "posedge " + name for name in (source, sink)]
    steps = [{"delay": delay, "from": {"cell": "a"}, "to": {"cell": "b"}} for delay in delays]
    return {"from": ends[0], "to": ends[1], "path": steps}


def crossings(tmp_path, paths, listing=CROSSING_LIST, fmax=FMAX):
    document = tmp_path / "spec.rst"
    document.write_text(listing)
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": fmax, "critical_paths": paths}))
    return script("crossings.py", report, "--list", document)


def test_crossings_within_listed_bounds(tmp_path):
    paths = [crossing_path("$glbnet$ctl_clk", "$glbnet$dsp_clk", 0.4, 1.0),
             crossing_path("$glbnet$dsp_clk", "$glbnet$dsp_clk", 7.0),
             crossing_path("$glbnet$u_link_l.link_clk", "$glbnet$dsp_clk", 1.2),
             crossing_path("<async>", "$glbnet$ctl_clk", 7.1)]
    result = crossings(tmp_path, paths)
    assert result.returncode == 0, result.stdout
    assert "3 clock pairs within the listed bounds, PASS" in result.stdout
    assert re.search(r"dsp_clk\s+ctl_clk\s+-\s+8\.33\s+no routed path", result.stdout)

    paths[0]["path"].append({"delay": 8.0, "from": {"cell": "a"}, "to": {"cell": "b"}})
    result = crossings(tmp_path, paths)
    assert result.returncode == 1 and "ctl_clk -> dsp_clk: 9.40 ns over 8.33 ns" in result.stdout


def test_crossing_not_listed_fails(tmp_path):
    paths = [crossing_path("$glbnet$ctl_clk", "$glbnet$dsp_clk", 1.0),
             crossing_path("$glbnet$rgmii_rxc$TRELLIS_IO_IN", "$glbnet$dsp_clk", 0.9)]
    result = crossings(tmp_path, paths)
    assert result.returncode == 1
    assert "eth_rx_clk -> dsp_clk: routed, but not in the crossing list" in result.stdout

    # the left side's rows never allow a path to the right side
    paths = [crossing_path("$glbnet$u_link_l.link_clk", "$glbnet$u_link_r.link_clk", 0.5)]
    fmax = dict(FMAX, **{"$glbnet$u_link_r.link_clk": {"achieved": 150.0, "constraint": 100.0}})
    result = crossings(tmp_path, paths, fmax=fmax)
    assert result.returncode == 1 and "link_l_clk -> link_r_clk: routed, but not" in result.stdout


def test_crossing_without_bound_or_with_loose_bound_fails(tmp_path):
    result = crossings(tmp_path, [crossing_path("<async>", "$glbnet$dsp_clk", 0.5)])
    assert result.returncode == 1 and "the list gives it no bound" in result.stdout

    loose = CROSSING_LIST.replace("two flops          8.33", "two flops          9.00")
    result = crossings(tmp_path, [crossing_path("$glbnet$dsp_clk", "$glbnet$ctl_clk", 1.0)], listing=loose)
    assert result.returncode == 1 and "exceeds the shorter period 8.33 ns" in result.stdout


def test_crossings_oscillator_clock_is_boot_clk(tmp_path):
    listing = CROSSING_LIST.replace(
        "flash read data       async      ctl_clk    sampled late       20.00",
        "flash read data       async      boot_clk   sampled late       20.00")
    fmax = dict(FMAX, **{"$glbnet$clk25$TRELLIS_IO_IN": {"achieved": 90.0, "constraint": 25.0}})
    paths = [crossing_path("<async>", "$glbnet$clk25$TRELLIS_IO_IN", 7.3)]
    result = crossings(tmp_path, paths, listing=listing, fmax=fmax)
    assert result.returncode == 0, result.stdout
    assert "1 clock pairs within the listed bounds, PASS" in result.stdout

    result = crossings(tmp_path, paths, fmax=fmax)
    assert result.returncode == 1 and "async -> boot_clk: routed, but not" in result.stdout


def test_crossings_unknown_net_or_missing_section_fails(tmp_path):
    result = crossings(tmp_path, [crossing_path("$glbnet$spare_clk", "$glbnet$dsp_clk", 1.0)])
    assert result.returncode == 1 and "has no name in the list" in result.stdout

    report = tmp_path / "bare.json"
    report.write_text(json.dumps({"fmax": FMAX}))
    document = tmp_path / "spec.rst"
    result = script("crossings.py", report, "--list", document)
    assert result.returncode == 1 and "no fmax or critical_paths" in result.stdout


def test_crossing_list_unparsed_row_fails(tmp_path):
    paths = [crossing_path("$glbnet$ctl_clk", "$glbnet$dsp_clk", 1.0)]
    broken = {
        "bound": CROSSING_LIST.replace("Gray pointers      8.33", "Gray pointers      fast"),
        "clock": CROSSING_LIST.replace("link_eclk  link_clk", "edge_clk   link_clk"),
        "edge": CROSSING_LIST.replace("two flops          8.33", "two flops and more,8.33"),
        "empty": CROSSING_LIST.replace("reset_sync         \\-", "reset_sync           "),
        "columns": CROSSING_LIST.replace("Bound, ns", "Limit    "),
        "section": CROSSING_LIST.replace("14.5 Clock crossings", "14.5 Crossings"),
    }
    for case, listing in broken.items():
        result = crossings(tmp_path, paths, listing=listing)
        assert result.returncode == 1 and "crossing list" in result.stdout, case


def test_crossing_list_of_the_specification(tmp_path):
    # every listed pair with a bound, routed at its bound, passes
    sys.path.insert(0, str(SCRIPTS))
    try:
        import crossings as checker
    finally:
        sys.path.pop(0)
    listed = checker.parse_list((ROOT / "doc" / "specification.rst").read_text())
    nets = {"dsp_clk": "$glbnet$dsp_clk", "ctl_clk": "$glbnet$ctl_clk", "eth_tx_clk": "$glbnet$eth_tx_clk",
            "eth_rx_clk": "$glbnet$rgmii_rxc$TRELLIS_IO_IN", "link_l_clk": "$glbnet$u_link_l.link_clk",
            "link_r_clk": "$glbnet$u_link_r.link_clk", "boot_clk": "$glbnet$clk25$TRELLIS_IO_IN",
            "async": "<async>"}
    bounds = {}
    for _, source, sink, limit in listed:
        if limit is not None:
            bounds[(source, sink)] = min(limit, bounds.get((source, sink), limit))
    assert ("link_r_clk", "dsp_clk") in bounds and ("link_l_clk", "link_r_clk") not in bounds
    paths = [crossing_path(nets[source], nets[sink], limit) for (source, sink), limit in bounds.items()]
    fmax = {net: {"achieved": 200.0, "constraint": frequency} for net, frequency in
            [("$glbnet$dsp_clk", 120.0), ("$glbnet$ctl_clk", 50.0), ("$glbnet$eth_tx_clk", 125.0),
             ("$glbnet$rgmii_rxc$TRELLIS_IO_IN", 125.0), ("$glbnet$u_link_l.link_clk", 100.0),
             ("$glbnet$u_link_r.link_clk", 100.0), ("$glbnet$clk25$TRELLIS_IO_IN", 25.0)]}
    result = crossings(tmp_path, paths, listing=(ROOT / "doc" / "specification.rst").read_text(), fmax=fmax)
    assert result.returncode == 0, result.stdout
    assert f"{len(paths)} clock pairs within the listed bounds, PASS" in result.stdout


# ==========================================================================
# Lint stubs
# ==========================================================================

def test_lint_stubs(tmp_path):
    model = tmp_path / "PRIM.v"
    model.write_text("module PRIM #(\n    parameter A = 1\n) (\n    input  wire I, // in\n    output reg  Q\n);\n"
                     "    always @(posedge I) Q <= !Q;\nendmodule\n")
    out = tmp_path / "stubs.v"
    result = script("lint_stubs.py", out, model)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert re.search(r"output\s+wire\s+Q", text) and "always" not in text and "parameter A = 1" in text
    model.write_text("module BAD;\nendmodule\n")
    assert script("lint_stubs.py", out, model).returncode != 0


# ==========================================================================
# Synthesis log
# ==========================================================================

def test_synth_log_check(tmp_path):
    log = tmp_path / "synth.log"
    log.write_text("Warning: Replacing memory \\x with list of registers.\nEnd of script.\n")
    assert script("synth_log_check.py", log).returncode == 0
    log.write_text("Warning: Wire top.\\a is used but has no driver.\nEnd of script.\n")
    result = script("synth_log_check.py", log)
    assert result.returncode == 1 and "no driver" in result.stdout
    log.write_text("Warning: nothing\n")
    assert script("synth_log_check.py", log).returncode == 1


# ==========================================================================
# Seed table
# ==========================================================================

def test_seed_table(tmp_path):
    for seed, (fmax, status) in {"1": (130.0, "0"), "2": (110.0, "1")}.items():
        folder = tmp_path / seed
        folder.mkdir()
        result = "PASS" if fmax >= 120.0 else "FAIL"
        (folder / "pnr.log").write_text(
            f"Info: Max frequency for clock '$glbnet$dsp_clk': {fmax:.2f} MHz ({result} at 120.00 MHz)\n")
        (folder / "status").write_text(status + "\n")
    result = script("seed_table.py", tmp_path / "1", tmp_path / "2")
    assert result.returncode == 0
    assert "1 of 2 seeds meet every clock (1)" in result.stdout
    empty = tmp_path / "3"
    empty.mkdir()
    assert script("seed_table.py", empty).returncode == 1


def seed_folder(tmp_path, seed, fmax, status="0", extra=""):
    folder = tmp_path / seed
    folder.mkdir()
    result = "PASS" if fmax >= 120.0 else "FAIL"
    (folder / "pnr.log").write_text(
        f"Info: Max frequency for clock '$glbnet$dsp_clk': {fmax:.2f} MHz ({result} at 120.00 MHz)\n" + extra)
    (folder / "status").write_text(status + "\n")
    return folder


def test_seed_table_release_bar(tmp_path):
    folders = [seed_folder(tmp_path, "4", 130.0), seed_folder(tmp_path, "1", 125.0),
               seed_folder(tmp_path, "2", 110.0, "1")]
    result = script("seed_table.py", *folders, "--committed", "4")
    assert result.returncode == 0 and "committed seed 4 and seed 1" in result.stdout
    result = script("seed_table.py", *folders, "--committed", "2")
    assert result.returncode == 1 and "FAIL" in result.stdout
    assert script("seed_table.py", *folders, "--committed", "7").returncode == 1


def test_seed_table_hold_violation_fails_the_seed(tmp_path):
    folders = [seed_folder(tmp_path, "4", 130.0),
               seed_folder(tmp_path, "1", 125.0, extra="Warning: Hold/min time violation for path 'a'\n")]
    result = script("seed_table.py", *folders, "--committed", "4")
    assert result.returncode == 1
    assert "1 of 2 seeds meet every clock (4)" in result.stdout


# ==========================================================================
# Region report
# ==========================================================================

PLAN = '''
REGIONS = [
    dict(name="window", pattern="u_window", rects=[(0, 0, 9, 9)], ebr=[], mult=[]),
    dict(name="front0", pattern="front", rects=[(10, 0, 19, 9)], ebr=[], mult=[]),
]
'''


def region_entry(name, lut, ebr, outside=0):
    capacity = {"LUT": 800, "FF": 800, "EBR": 10, "MULT": 0}
    used = {"LUT": lut, "FF": lut, "EBR": ebr, "MULT": 0}
    return dict(name=name, rects=[], ebr=[], mult=[], capacity=capacity, used=used,
                occupied={"LUT": lut, "FF": lut}, outside=outside)


def regions(tmp_path, entries):
    plan = tmp_path / "plan.py"
    plan.write_text(PLAN)
    report = tmp_path / "regions.json"
    report.write_text(json.dumps(entries))
    return script("region_report.py", report, "--plan", plan)


def test_region_report_passes_and_fails(tmp_path):
    good = [region_entry("window", 600, 8), region_entry("front0", 790, 10)]
    result = regions(tmp_path, good)
    assert result.returncode == 0, result.stdout
    # the window region must keep a tenth of every resource free
    result = regions(tmp_path, [region_entry("window", 600, 10), region_entry("front0", 790, 10)])
    assert result.returncode == 1 and "window keeps 0.0% of its EBR free" in result.stdout
    result = regions(tmp_path, [region_entry("window", 600, 8), region_entry("front0", 900, 10)])
    assert result.returncode == 1 and "front0 uses 900 LUT of 800" in result.stdout
    result = regions(tmp_path, good[:1])
    assert result.returncode == 1
    (tmp_path / "regions.json").unlink()
    assert script("region_report.py", tmp_path / "regions.json", "--plan", tmp_path / "plan.py").returncode == 1


# ==========================================================================
# Long-routed paths by unit
# ==========================================================================

def routed_pair(tmp_path, delays, table=True):
    def ff(clock, d, q):
        return {"type": "TRELLIS_FF", "parameters": {}, "connections": {"CLK": [clock], "M": [d], "Q": [q]}}
    cells = {
        "u_a.start": ff(2, 3, 4),
        "u_b.lut": {"type": "TRELLIS_COMB", "parameters": {"MODE": "LOGIC"},
                    "connections": {"A": [4], "B": [9], "F": [5]}},
        "u_b.end": ff(2, 5, 6),
        "u_b.near": ff(2, 4, 7),
    }
    netnames = {"$glbnet$dsp_clk": {"bits": [2]}, "u_a.q": {"bits": [4]}, "u_b.f": {"bits": [5]}}
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))
    path = tmp_path / "delays.tsv"
    rows = ["driver\tdriver_port\tsink\tsink_port\tdelay_ns",
            f"u_a.start\tQ\tu_b.lut\tA\t{delays[0]}",
            "u_a.start\tQ\tu_b.near\tM\t1.0",
            f"u_b.lut\tF\tu_b.end\tM\t{delays[1]}"]
    path.write_text("\n".join(rows if table else rows[1:]) + "\n")
    return routed, path


def test_route_paths_lists_long_routing_by_unit(tmp_path):
    routed, report = routed_pair(tmp_path, [3.0, 2.5])
    result = script("route_paths.py", routed, report)
    assert result.returncode == 0, result.stdout
    assert re.search(r"^u_a\s+u_b\s+1\s+1\s+5\.50", result.stdout, re.M), result.stdout
    assert "u_a.start.Q -> u_b.end.M" in result.stdout

    routed, report = routed_pair(tmp_path, [2.0, 1.5])
    result = script("route_paths.py", routed, report)
    assert result.returncode == 0 and "1 runs, 0 unit pairs" in result.stdout, result.stdout


def test_route_paths_fails_without_net_delays(tmp_path):
    routed, report = routed_pair(tmp_path, [3.0, 2.5], table=False)
    result = script("route_paths.py", routed, report)
    assert result.returncode == 1 and "not a net delay table" in result.stdout
    routed, report = routed_pair(tmp_path, [3.0, "x"])
    assert script("route_paths.py", routed, report).returncode == 1
    assert script("route_paths.py", routed).returncode == 1
    result = script("route_paths.py", routed, report, "--clock", "no_such_clock")
    assert result.returncode == 1
