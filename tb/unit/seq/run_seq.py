#!/usr/bin/env python3
# ==========================================================================
# run_seq.py   Scan sequencer cases against the model's close rules
# ==========================================================================
#
# python3 tb/unit/seq/run_seq.py <cases.json> <sim binary> <workdir> [--bad]
#
# Each case becomes an event file for tb_scan_sequencer. The same frames go
# through model.sequencer.Sequencer, and the log of the run is compared with
# its closes beam by beam, with the case's own expected counts, and with the
# pulse modes that a valid radial needs.

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model.sequencer import Sequencer  # noqa: E402

CLOCK_HZ      = 120_000_000
NS_PER_CYCLE  = 1e9 / CLOCK_HZ
FRAME_CYCLES  = 19_757          # 2,058 words at 80 ns
HEADER_CYCLES = 90              # SYNC and H0 to H7, then one cycle
BUSY_CYCLES   = 1024 * 25 + 8
GAP_CYCLES    = 61_440          # generated read-out after the beam's previous request
GAP_END       = 122_880         # the same after a request with the sweep end flag
TOLERANCE     = 64              # engine and request latency, cycles

KIND_HEADER, KIND_VERDICT, KIND_LINK, KIND_WRITE, KIND_READ, KIND_RESET, KIND_END = 1, 2, 3, 4, 5, 6, 9

REG_SKEW, REG_TIMEOUT, REG_CTRL, REG_STATUS = 0x0100, 0x0101, 0x0102, 0x0103
REG_RADIALS, REG_DISCARDED, REG_TIMEOUTS, REG_FAULTS = 0x0108, 0x010C, 0x0110, 0x0111


def cycles(us):
    return int(round(us * CLOCK_HZ / 1e6))


# --------------------------------------------------------------------------
# Case to frames
# --------------------------------------------------------------------------

def in_list(entries, beam, radial, pulse):
    for entry in entries:
        b, r, first = entry[0], entry[1], entry[2]
        last = entry[3] if len(entry) > 3 else first
        if (b < 0 or b == beam) and r == radial and first <= pulse <= last:
            return True
    return False


def frames_of(case):
    """Frames per beam: dicts with header, start, verdict cycle and verdict."""
    radials = case.get("radials", 3)
    dwell = case.get("n", [16] * radials)
    if isinstance(dwell, int):
        dwell = [dwell] * radials
    period = int(round(CLOCK_HZ / case.get("prf_hz", 3000)))
    skew = [cycles(us) for us in case.get("skew_us", [0, 0, 0, 0])]
    start0 = cycles(case.get("start_us", 50))
    pauses = {r: cycles(us) for r, us in case.get("pause_us", [])}
    # radials from new_sweep_at on form the next sweep, numbered from 100 again
    split = case.get("new_sweep_at", radials)
    # an aborted first sweep ends without the sweep end flag
    end_flag_first = case.get("sweep_end_flag", True)
    # a case's own elevation indices step by 4 from one sweep to the next
    elev_index = case.get("elev_index")
    frames = [[] for _ in range(4)]
    base = start0
    for r in range(radials):
        base += pauses.get(r, 0)
        n_r = dwell[r]
        for p in range(n_r):
            t = base + p * period
            for b in range(4):
                if in_list(case.get("drop", []), b, r, p):
                    continue
                n_here = n_r
                for cb, cr, cp, cn in case.get("n_change", []):
                    if (cb < 0 or cb == b) and cr == r and p >= cp:
                        n_here = cn
                delay = 0
                for db, dr, dp, dus in case.get("delay_us", []):
                    if db == b and dr == r and dp == p:
                        delay = cycles(dus)
                start = t + skew[b] + delay
                first, count = (0, split) if r < split else (split, radials - split)
                end_flag = end_flag_first or r >= split
                header = {"sweep": case.get("sweep", 7) + (r >= split), "radial": 100 + r - first,
                          "beam": b,
                          "flags": (1 if r == first else 0) | (2 if r == first + count - 1 and end_flag else 0),
                          "pulse": p, "n": n_here, "gates": 1024,
                          "azimuth": (1000 + 182 * r + 3 * p + 11 * b) & 0xFFFF,
                          "elevation": 455 + b,
                          "elev_index": 3 if elev_index is None else elev_index[b] + 4 * (r >= split)}
                good = not in_list(case.get("bad", []), b, r, p)
                frames[b].append({"header": header, "start": start,
                                  "hdr_cycle": start + HEADER_CYCLES,
                                  "end_cycle": start + FRAME_CYCLES, "good": good})
        base += n_r * period
    return frames


# --------------------------------------------------------------------------
# Event file
# --------------------------------------------------------------------------

def event_lines(case, frames):
    events = []
    for b in range(4):
        for f in frames[b]:
            h = f["header"]
            events.append((f["hdr_cycle"], KIND_HEADER, [b, h["sweep"], h["radial"], h["beam"], h["flags"],
                                                         h["pulse"], h["n"], h["gates"], h["azimuth"],
                                                         h["elevation"], h["elev_index"]]))
            events.append((f["end_cycle"], KIND_VERDICT, [b, 1 if f["good"] else 0]))
    for b, at_us, dur_us in case.get("link_reset_us", []):
        events.append((cycles(at_us), KIND_LINK, [b, 1]))
        events.append((cycles(at_us + dur_us), KIND_LINK, [b, 0]))
    setup = [] if case.get("no_setup") else \
        [(5, KIND_WRITE, [REG_SKEW, case.get("skew_allow", 12000)]),
         (6, KIND_WRITE, [REG_TIMEOUT, case.get("timeout", 240000)])]
    for at_us, what, addr, data in case.get("registers", []):
        if what == "W":
            events.append((cycles(at_us), KIND_WRITE, [addr, data]))
        else:
            events.append((cycles(at_us), KIND_READ, [addr]))
    if "dsp_reset" in case:
        at_us, length = case["dsp_reset"]
        events.append((cycles(at_us), KIND_RESET, [length]))
        # an access in the first cycle after the reset ends
        events.append((cycles(at_us) + length + 1, KIND_WRITE, [REG_SKEW, case.get("skew_allow", 12000)]))
        events.append((cycles(at_us) + length + 2, KIND_READ, [REG_SKEW]))
    last = max(e[0] for e in events) if events else 0
    finish = last + cycles(case.get("tail_us", 12000))
    counters = [REG_STATUS, REG_TIMEOUTS, REG_FAULTS] + \
        [base + b for base in (REG_RADIALS, REG_DISCARDED) for b in range(4)]
    for k, addr in enumerate(counters):
        events.append((finish + 2 * k, KIND_READ, [addr]))
    events.append((finish + 2 * len(counters) + 2, KIND_END, []))
    events.sort(key=lambda e: (e[0], e[1]))
    lines = []
    for at, kind, fields in setup + events:
        fields = list(fields) + [0] * (11 - len(fields))
        lines.append(" ".join(str(int(x)) for x in [at, kind] + fields))
    return lines


# --------------------------------------------------------------------------
# Model run
# --------------------------------------------------------------------------

def model_closes(case, frames):
    """Closes from the model, with times in cycles. A DSP reset splits the
    run in two: closes before the reset, then a fresh sequencer for frames
    whose header follows the reset."""
    ns = lambda c: c * NS_PER_CYCLE
    skew = ns(case.get("skew_allow", 12000))
    timeout = ns(case.get("timeout", 240000))
    reset_at = cycles(case["dsp_reset"][0]) if "dsp_reset" in case else None

    # Clearing the enable closes every open radial as invalid and starts no
    # radial period. A frame whose header or verdict comes while the enable
    # is clear is ignored, and not counted as discarded.
    windows = []
    for at_us, what, addr, data in case.get("registers", []):
        if what == "W" and addr == REG_CTRL:
            if not data & 1 and (not windows or windows[-1][1] is not None):
                windows.append([cycles(at_us), None])
            elif data & 1 and windows and windows[-1][1] is None:
                windows[-1][1] = cycles(at_us)
    inside = lambda c: any(w[0] <= c and (w[1] is None or c < w[1]) for w in windows)
    taken = [[(j, f) for j, f in enumerate(frames[b]) if not (inside(f["hdr_cycle"]) or inside(f["end_cycle"]))]
             for b in range(4)]

    def run(selected, resets, stop):
        seq = Sequencer(skew, timeout)
        events = []
        for b in range(4):
            for j, f in selected[b]:
                events.append((ns(f["end_cycle"]), 0, b, j, f))
        for b, at_us, _ in resets:
            events.append((ns(cycles(at_us)), 1, b, -1, None))
        for start, _ in windows:
            if stop is None or ns(start) < stop:
                events.append((ns(start), 2, 0, -1, None))
        events.sort(key=lambda e: (e[0], e[1], e[2]))
        for time, kind, b, j, f in events:
            if kind == 2:
                seq.advance(time)
                for beam in range(4):
                    if seq.open[beam] is not None:
                        seq._close(time, beam, False)
                seq.silence = None
            elif kind == 1:
                seq.link_reset(time, b)
            else:
                seq.frame(time, b, f["header"], f["good"], j)
        if stop is None:
            seq.finish()
        else:
            seq.advance(stop)
        closes = [c for c in seq.closes if stop is None or c["time"] < stop]
        return closes, seq.discarded

    resets = case.get("link_reset_us", [])
    if reset_at is None:
        closes, discarded = run(taken, resets, None)
    else:
        before = [[(j, f) for j, f in taken[b] if f["end_cycle"] < reset_at] for b in range(4)]
        after = [[(j, f) for j, f in taken[b] if f["hdr_cycle"] > reset_at + 20] for b in range(4)]
        closes_a, _ = run(before, [r for r in resets if cycles(r[1]) < reset_at], ns(reset_at))
        closes_b, discarded = run(after, [r for r in resets if cycles(r[1]) > reset_at], None)
        closes = closes_a + closes_b
    for c in closes:
        c["cycle"] = c["time"] / NS_PER_CYCLE
    return closes, discarded


def pack_desc(d):
    return ((d["sweep"] << 80) | (d["radial"] << 64) | (d["azimuth"] << 48) | (d["elevation"] << 32)
            | (d["n"] << 24) | (d["elev_index"] << 16) | (d["flags"] << 8) | (d["beam"] << 6))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, ok, what):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {self.name}: {what}")


def parse_log(path):
    modes = [[] for _ in range(4)]
    requests = [[] for _ in range(4)]
    reads = {}
    faults = []
    ended = False
    with open(path) as log:
        for line in log:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "M":
                modes[int(parts[2])].append((int(parts[1]), int(parts[3])))
            elif parts[0] == "Q":
                requests[int(parts[2])].append((int(parts[1]), int(parts[3]), int(parts[4], 16)))
            elif parts[0] == "D":
                reads.setdefault(int(parts[2]), []).append(int(parts[3]))
            elif parts[0] == "F":
                faults.append(line.strip())
            elif parts[0] == "X":
                ended = True
            else:
                faults.append("unparsed log line: " + line.strip())
    return modes, requests, reads, faults, ended


def check_case(case, frames, log_path, tally):
    modes, requests, reads, faults, ended = parse_log(log_path)
    tally.check(ended, "run did not reach its end")
    tally.check(not faults, "testbench faults: " + "; ".join(faults[:3]))

    skew = case.get("skew_allow", 12000)
    use_model = case.get("model", True)
    if use_model:
        closes, discarded = model_closes(case, frames)
    else:
        closes, discarded = None, None

    for b in range(4):
        got = requests[b]

        # closes against the model, in order, with their timing
        if use_model:
            want = sorted([c for c in closes if c["beam"] == b], key=lambda c: c["time"])
            tally.check(len(got) == len(want),
                        f"beam {b}: {len(got)} read-out requests, model has {len(want)} closes")
            free = gap = 0
            for k, (w, g) in enumerate(zip(want, got)):
                at, gen, desc = g
                tally.check(desc == pack_desc(w["desc"]),
                            f"beam {b} close {k}: descriptor {desc:024x}, model {pack_desc(w['desc']):024x}")
                tally.check(gen == (0 if w["valid"] else 1),
                            f"beam {b} close {k}: generated {gen}, model valid {w['valid']}")
                # The specification closes every beam at a predicted close,
                # the model closes the beams without the radial one skew
                # allowance later, so either time is accepted.
                ready = free if w["valid"] else max(free, gap)
                due = [max(w["cycle"], ready), max(w["cycle"] - skew, ready)]
                tally.check(any(d - 2 <= at <= d + TOLERANCE for d in due),
                            f"beam {b} close {k}: request at {at}, due at {int(due[0])}")
                free = at + BUSY_CYCLES
                gap = at + (GAP_END if w["desc"]["flags"] & 4 else GAP_CYCLES)

            # pulse modes: one per header, and first then add on every frame
            # of a valid radial with nothing written in between
            tally.check(len(modes[b]) == len(frames[b]),
                        f"beam {b}: {len(modes[b])} pulse modes for {len(frames[b])} headers")
            if len(modes[b]) == len(frames[b]):
                for w in want:
                    if not w["valid"]:
                        continue
                    ids = w["frames"]
                    ok = modes[b][ids[0]][1] == 1 and all(modes[b][j][1] == 2 for j in ids[1:])
                    ok = ok and all(modes[b][j][1] == 0 for j in range(ids[0], ids[-1] + 1) if j not in ids)
                    tally.check(ok, f"beam {b}: pulse modes of valid radial {w['desc']['radial']}")
                    after = ids[-1] + 1
                    req = [g for g in got if g[2] == pack_desc(w["desc"]) | (1 << 8)]
                    if after < len(modes[b]) and req:
                        tally.check(req[0][0] <= modes[b][after][0],
                                    f"beam {b}: read-out of radial {w['desc']['radial']} after the next mode")

        # counters and expected counts
        valid_got = sum(1 for g in got if g[1] == 0)
        invalid_got = sum(1 for g in got if g[1] == 1)
        expect = case.get("expect", {})
        if "valid" in expect:
            tally.check(valid_got == expect["valid"][b], f"beam {b}: {valid_got} valid streams, expected {expect['valid'][b]}")
        if "invalid" in expect:
            tally.check(invalid_got == expect["invalid"][b], f"beam {b}: {invalid_got} invalid streams, expected {expect['invalid'][b]}")
        counter = lambda addr: reads.get(addr, [None])[0]
        radials = reads.get(REG_RADIALS + b, [None])
        valid_count = lambda k: None if radials[k] is None else radials[k] & 0xFFFF
        invalid_count = lambda k: None if radials[k] is None else radials[k] >> 16
        if case.get("final_clear"):
            tally.check(radials[-1] == 0, f"beam {b}: radial counters not cleared")
        elif "dsp_reset" not in case:
            tally.check(valid_count(0) == valid_got, f"beam {b}: valid counter {valid_count(0)}")
            tally.check(invalid_count(0) == invalid_got, f"beam {b}: invalid counter {invalid_count(0)}")
        if use_model:
            tally.check(counter(REG_DISCARDED + b) == discarded[b],
                        f"beam {b}: discarded counter {counter(REG_DISCARDED + b)}, model {discarded[b]}")
        if "discarded" in expect:
            tally.check(counter(REG_DISCARDED + b) == expect["discarded"][b],
                        f"beam {b}: discarded counter {counter(REG_DISCARDED + b)}, expected {expect['discarded'][b]}")
        if "closes" in expect:
            want_list = expect["closes"][b]
            got_list = [[(g[2] >> 64) & 0xFFFF, 1 - g[1]] for g in got]
            tally.check(got_list == want_list, f"beam {b}: closes {got_list}, expected {want_list}")
        if "elevation" in expect:
            want_list = expect["elevation"][b]
            got_list = [[(g[2] >> 32) & 0xFFFF, (g[2] >> 16) & 0xFF] for g in got]
            tally.check(got_list == want_list, f"beam {b}: elevations {got_list}, expected {want_list}")

        # A generated read-out keeps its distance from the beam's previous
        # request, a longer one after a sweep end, and a valid read-out is
        # requested at the verdict of its last pulse.
        if "readout_gap" in case:
            gap, gap_after_end = case["readout_gap"]
            for k, (at, gen, desc) in enumerate(got):
                if gen and k:
                    previous_at, previous_desc = got[k - 1][0], got[k - 1][2]
                    need = gap_after_end if (previous_desc >> 8) & 4 else gap
                    tally.check(at - previous_at >= need,
                                f"beam {b} close {k}: generated request {at - previous_at} cycles after the "
                                f"previous one, at least {need} needed")
                if not gen:
                    sweep, radial = (desc >> 80) & 0xFFFF, (desc >> 64) & 0xFFFF
                    last = [f["end_cycle"] for f in frames[b] if f["header"]["sweep"] == sweep and
                            f["header"]["radial"] == radial and f["header"]["pulse"] == f["header"]["n"] - 1]
                    tally.check(bool(last) and last[-1] - 2 <= at <= last[-1] + TOLERANCE,
                                f"beam {b} close {k}: valid request at {at}, last verdict at "
                                f"{last[-1] if last else None}")

    tally.check(reads.get(REG_FAULTS, [None])[0] == 0, f"fault counters {reads.get(REG_FAULTS)}")
    if "timeouts" in case.get("expect", {}):
        tally.check(reads.get(REG_TIMEOUTS, [None])[0] == case["expect"]["timeouts"],
                    f"timeouts {reads.get(REG_TIMEOUTS)}, expected {case['expect']['timeouts']}")
    for addr, values in case.get("expect_reads", []):
        tally.check(reads.get(addr, [])[:len(values)] == values,
                    f"register 0x{addr:04x} read {reads.get(addr)}, expected {values}")
    if "dsp_reset" in case:
        tally.check(reads.get(REG_SKEW, [None])[0] == case.get("skew_allow", 12000),
                    f"skew register read in the first cycles after reset: {reads.get(REG_SKEW)}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases")
    parser.add_argument("sim")
    parser.add_argument("workdir")
    parser.add_argument("--bad", action="store_true",
                        help="run the 50 us skew case with one beam 150 us late")
    parser.add_argument("--only", help="run one case")
    args = parser.parse_args()

    with open(args.cases) as f:
        cases = json.load(f)["cases"]
    if args.bad:
        cases = [dict(c, skew_us=[0, 150, 25, 10]) for c in cases if c["name"] == "skew_50"]
    if args.only:
        cases = [c for c in cases if c["name"] == args.only]
    if not cases:
        print("run_seq: no case to run")
        return 1
    os.makedirs(args.workdir, exist_ok=True)

    passed = failed = 0
    for case in cases:
        tally = Tally(case["name"])
        frames = frames_of(case)
        events = os.path.join(args.workdir, case["name"] + ".events")
        log = os.path.join(args.workdir, case["name"] + ".log")
        with open(events, "w") as out:
            out.write("\n".join(event_lines(case, frames)) + "\n")
        if os.path.exists(log):
            os.remove(log)
        run = subprocess.run([args.sim, "+events=" + events, "+log=" + log],
                             capture_output=True, text=True, timeout=600)
        errors = [l for l in run.stdout.splitlines() if l.startswith("ERROR")]
        waits = [l.split()[-2] for l in run.stdout.splitlines() if "header to pulse mode" in l]
        tally.check(run.returncode == 0, f"simulator exit status {run.returncode}")
        tally.check(not errors, "assertions: " + "; ".join(errors[:3]))
        if os.path.exists(log):
            check_case(case, frames, log, tally)
        else:
            tally.check(False, "no log written")
        tally.check(len(waits) == 1, "no header to pulse mode figure in the simulator output")
        wait = waits[0] if waits else "-"
        print(f"{case['name']:24s} {tally.passed:4d} passed, {tally.failed} failed, mode within {wait} cycles")
        passed += tally.passed
        failed += tally.failed

    print(f"tb_scan_sequencer: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
