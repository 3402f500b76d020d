#!/usr/bin/env python3
# ==========================================================================
# seed_table.py   Post-route clock figures of several seeds side by side
# ==========================================================================

import argparse
import os
import re
import sys

PATTERN = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def read_seed(folder):
    log = os.path.join(folder, "pnr.log")
    if not os.path.exists(log):
        return None, {}
    with open(log) as handle:
        text = handle.read()
    clocks = {}
    # nextpnr prints its min-delay (hold) analysis only when it finds a violation
    if re.search(r"Hold/min time violation", text):
        clocks["hold (min delay)"] = (0.0, 0.0, "FAIL")
    for name, achieved, result, target in PATTERN.findall(text):
        clocks[re.sub(r"^\$glbnet\$", "", name)] = (float(achieved), float(target), result)
    status_file = os.path.join(folder, "status")
    status = open(status_file).read().strip() if os.path.exists(status_file) else "?"
    return status, clocks


def main():
    parser = argparse.ArgumentParser(description="Tabulate seed runs")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--committed", help="committed seed, which and one other must meet every clock")
    args = parser.parse_args()

    seeds = {os.path.basename(os.path.normpath(f)): read_seed(f) for f in args.folders}
    names = sorted({c for _, clocks in seeds.values() for c in clocks})
    if not names:
        print("seed_table: FAIL no clock figures in any seed log")
        return 1
    header = f"{'clock':<40} {'target':>7}" + "".join(f" {'seed ' + s:>12}" for s in seeds)
    print(header)
    for name in names:
        target = next(c[name][1] for _, c in seeds.values() if name in c)
        row = f"{name:<40} {target:>7.1f}"
        for _, clocks in seeds.values():
            if name in clocks:
                achieved, _, result = clocks[name]
                row += f" {achieved:>7.1f} {result:>4}"
            else:
                row += f" {'-':>12}"
        print(row)
    passing = [s for s, (status, clocks) in seeds.items()
               if status == "0" and clocks and all(r == "PASS" for _, _, r in clocks.values())]
    print("exit status  " + "  ".join(f"seed {s}: {seeds[s][0]}" for s in seeds))
    print(f"seed_table: {len(passing)} of {len(seeds)} seeds meet every clock ({', '.join(passing) or 'none'})")
    if args.committed is not None:
        if args.committed not in seeds:
            print(f"seed_table: FAIL committed seed {args.committed} was not run")
            return 1
        others = [s for s in passing if s != args.committed]
        if args.committed not in passing or not others:
            print(f"seed_table: FAIL the committed seed {args.committed} and at least one other must meet every clock")
            return 1
        print(f"seed_table: release bar met by committed seed {args.committed} and seed {', '.join(others)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
