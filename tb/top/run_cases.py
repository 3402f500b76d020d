# ==========================================================================
# run_cases.py   Runs top-level testbench cases in parallel
# ==========================================================================

"""python3 tb/top/run_cases.py --bin BINARY --out DIR [--set NAME ...] [--jobs N]
                                [--case NAME ...] [--plant NAME] [--coverage]
                                [--no-reset-monitors | --netlist] [--image shipping|upgrade]
                                [--decision D] [--pcap]

--no-reset-monitors runs the cases without the monitors of internal reset
and port nets, for a netlist that does not keep their names. The reset
cases need them and are refused. --netlist runs the monitors on a
synthesized netlist instead, under its flattened names, with the FIFO read
ports whose strobes synthesis removes left unchecked.

--image makes every case read FZ_STATUS bit 8 and fail unless the image
that runs is the one named. --decision loads decision set D (see
model/decision.py) in every case that does not name its own; a case names
its own with --decision=D among its options.

--pcap writes every frame the unit sends to unit.pcap in each case's
folder, and the data payloads that the checker received, in order, to
received.txt beside it."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import boot_cases

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tests", "cases", "top", "cases.txt")
SUMMARY = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")
FIGURE = re.compile(r"output buffer (high-water: \d+ of \d+ blocks)|(first-cycle .*)$|(DROPPED reads \d+), TX_STATUS"
                    r"|(busy host: .*)$")

# Options of the model's export rather than of the testbench
EXPORT_OPTIONS = ("--decision=", "--own-elevation")


def read_cases():
    cases = []
    with open(TABLE) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 5)
            if len(fields) != 6:
                raise SystemExit(f"{TABLE}:{number}: expected six columns")
            name, group, scene, radials, changes, options = fields
            options = [] if options == "-" else options.split()
            cases.append({"name": name, "set": group, "scene": scene, "radials": radials,
                          "changes": [] if changes == "-" else changes.split(","),
                          "options": [x for x in options if not x.startswith(EXPORT_OPTIONS)],
                          "export": [x for x in options if x.startswith(EXPORT_OPTIONS)]})
    return cases


def export(case, directory, decision=None):
    """Exchange files of a case; None when the case runs without traffic."""
    if case["scene"] == "-":
        return None
    extra = [x.replace("=", " ", 1).split() for x in case["export"]]
    extra = [part for option in extra for part in option]
    if decision and "--decision" not in extra:
        extra += ["--decision", decision]
    exchange = os.path.join(directory, "exchange")
    if os.path.isdir(exchange):
        shutil.rmtree(exchange)
    if case["radials"] == "full":
        command = [sys.executable, "-m", "model.export", case["scene"], exchange]
    elif case["radials"] == "-" and not case["changes"]:
        command = [sys.executable, "-m", "model.export", case["scene"], exchange, "--short"]
    else:
        command = [sys.executable, os.path.join(ROOT, "tb", "top", "directed.py"), case["scene"], exchange]
        if case["radials"] != "-":
            radials, _, sweeps = case["radials"].partition("x")
            command += ["--radials", radials] + (["--sweeps", sweeps] if sweeps else [])
        for change in case["changes"]:
            command += ["--change", change]
    with open(os.path.join(directory, "export.txt"), "w") as errors:
        subprocess.run(command + extra, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=errors)
    return exchange


def plant(exchange):
    """Flips bit 0 of the dBZ of gate 5 in the first moment payload."""
    path = os.path.join(exchange, "expect.txt")
    with open(path) as f:
        lines = f.read().splitlines()
    for index, line in enumerate(lines):
        payload = bytearray.fromhex(line[2:])
        if payload[2] == 1:
            offset = 32 + 5 * 10 + 1
            payload[offset] ^= 1
            lines[index] = "P " + payload.hex()
            first = (payload[20] << 8) | payload[21]
            with open(path, "w") as f:
                f.write("\n".join(lines) + "\n")
            radial = (payload[10] << 8) | payload[11]
            return (f"moment beam {payload[12]} sweep {(payload[8] << 8) | payload[9]} radial {radial} "
                    f"gates {first}+: gate {first + 5} dBZ")
    raise SystemExit("plant: no moment payload in expect.txt")


def run_case(case, args):
    directory = os.path.join(args.out, case["name"])
    os.makedirs(directory, exist_ok=True)
    log_path = os.path.join(directory, "log.txt")
    start = time.time()
    try:
        exchange = export(case, directory, args.decision)
    except subprocess.CalledProcessError as error:
        with open(os.path.join(directory, "export.txt")) as f:
            message = f.read().strip().splitlines()
        return case["name"], False, f"exchange export failed ({error})", 0.0, "\n".join(message[-8:])
    planted = plant(exchange) if args.plant == case["name"] else None
    boot = "--boot" in case["options"]
    try:
        boot_options = boot_cases.setup(case, directory, args.upgrade_image, args.upgrade_flash, args.image) if boot else []
    except (OSError, ValueError) as error:
        return case["name"], False, f"boot case set-up failed: {error}", 0.0, ""
    command = [args.bin, "--name", case["name"]] + case["options"] + boot_options
    if args.no_reset_monitors:
        command.append("--no-reset-monitors")
    if args.netlist:
        command.append("--netlist")
    if args.image:
        command += ["--image", args.image]
    if exchange:
        command += ["--exchange", exchange]
    if args.coverage:
        command += ["--coverage-file", os.path.join(directory, "coverage.dat")]
    if args.pcap:
        command += ["--pcap", os.path.join(directory, "unit.pcap"),
                    "--received", os.path.join(directory, "received.txt")]
    # Messages of the design's own checks fail the case as well. Only the
    # first of them are kept in the log, the rest are counted.
    lines = []
    design_errors = []
    error_count = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            line = line.rstrip("\n")
            if line.startswith(("ERROR", "%Error", "%Warning")):
                error_count += 1
                if error_count > 50:
                    continue
                design_errors.append(line)
            lines.append(line)
            log.write(line + "\n")
        status = process.wait()
        if error_count > 50:
            log.write(f"({error_count - 50} more error messages from the design)\n")
    wall = time.time() - start
    summary = [m for m in (SUMMARY.match(x) for x in lines) if m and m.group(1) == case["name"]]
    passed = bool(summary) and status == 0 and int(summary[-1].group(3)) == 0 and not design_errors
    detail = summary[-1].group(0) if summary else f"no summary line, exit status {status}"
    if design_errors:
        detail += f"; {error_count} error messages from the design"
    failures = ([x for x in lines if x.startswith("FAIL") or "mismatch" in x][:6] + design_errors[:2])
    sim = [x for x in lines if "simulated" in x]
    # Figures that the case result carries: buffer high-water, first-cycle
    # timings, DROPPED, busy host reads and reply times
    for line in lines:
        figure = FIGURE.search(line)
        if figure:
            detail += "; " + next(group for group in figure.groups() if group)
    if boot:
        images_ok, images = boot_cases.check(case, directory)
        passed &= images_ok
        detail += "; " + images
    if planted:
        caught = any(x.strip().startswith(f"mismatch {planted}") for x in lines)
        detail += f"; planted {planted}: {'caught' if caught else 'NOT caught'}"
        passed = not caught
    return case["name"], passed, detail, wall, "\n".join(failures + sim[-1:])


def main(argv=None):
    parser = argparse.ArgumentParser(prog="run_cases.py")
    parser.add_argument("--bin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", action="append")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--plant")
    parser.add_argument("--upgrade-image", help="bitstream of a full-size boot case")
    parser.add_argument("--upgrade-flash", help="flash image of a full-size boot case")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--no-reset-monitors", action="store_true")
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--image", choices=("shipping", "upgrade"))
    parser.add_argument("--decision")
    parser.add_argument("--pcap", action="store_true")
    args = parser.parse_args(argv)
    args.out = os.path.abspath(args.out)
    args.bin = os.path.abspath(args.bin)

    args.set = args.set or ["ci"]
    cases = read_cases()
    chosen = [c for c in cases if (c["name"] in args.case if args.case else c["set"] in args.set)]
    if args.plant:
        chosen = [c for c in cases if c["name"] == args.plant]
    unknown = set(args.case) - {c["name"] for c in cases}
    if unknown or not chosen:
        raise SystemExit(f"run_cases.py: no such case {sorted(unknown) or args.set}")

    if args.no_reset_monitors and args.netlist:
        raise SystemExit("run_cases.py: --netlist runs the reset monitors, drop --no-reset-monitors")
    if args.no_reset_monitors:
        refused = [c["name"] for c in chosen if "--reset" in c["options"]]
        if refused:
            raise SystemExit(f"run_cases.py: the reset monitors are needed by {', '.join(refused)}")

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, c, args) for c in chosen]
        for future in concurrent.futures.as_completed(futures):
            name, passed, detail, wall, failures = future.result()
            results.append((name, passed))
            print(f"{'PASS' if passed else 'FAIL'} {name:16s} {wall:6.0f} s  {detail}", flush=True)
            if failures and (not passed or args.plant):
                print("    " + failures.replace("\n", "\n    "), flush=True)

    failed = sum(1 for _, ok in results if not ok)
    if args.plant:
        # The planted byte must show up as a mismatch at its own gate
        print(f"planted wrong byte {'caught' if failed else 'NOT caught'}, {time.time() - start:.0f} s")
        return 0 if failed else 1
    print(f"{len(results) - failed} passed, {failed} failed ({time.time() - start:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
