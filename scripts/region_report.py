#!/usr/bin/env python3
# ==========================================================================
# region_report.py   Region use and free share after routing
# ==========================================================================

import argparse
import importlib.util
import json
import os
import sys

RESOURCES = ("LUT", "FF", "EBR", "MULT")

# The field upgrade grows these regions by a tenth at most
UPGRADE_REGIONS = ("window", "converter_fuzzy")
UPGRADE_FREE = 0.10


def load_plan(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def main():
    parser = argparse.ArgumentParser(description="Check the region report of a routed run")
    parser.add_argument("report", help="regions.json written by the post-route hook")
    parser.add_argument("--plan", default=os.path.join(os.path.dirname(__file__), "..", "constr", "floorplan.py"))
    args = parser.parse_args()

    try:
        plan = load_plan(args.plan)
        with open(args.report) as handle:
            regions = json.load(handle)
    except (OSError, ValueError, AttributeError) as err:
        print(f"region_report: FAIL cannot read: {err}")
        return 1

    failures = []
    names = [r["name"] for r in regions]
    if names != [r["name"] for r in plan]:
        failures.append(f"regions {names} differ from the plan")

    print(f"{'region':<16} " + " ".join(f"{r + ' used/holds':>17}" for r in RESOURCES)
          + f" {'LUT free':>9} {'FF free':>8} {'outside':>8}")
    for region in regions:
        try:
            used, capacity, occupied = region["used"], region["capacity"], region["occupied"]
            cells = []
            for key in RESOURCES:
                cells.append(f"{used[key]:>8}/{capacity[key]:<8}")
                if used[key] > capacity[key]:
                    failures.append(f"{region['name']} uses {used[key]} {key} of {capacity[key]}")
            free = {key: 1 - occupied[key] / capacity[key] if capacity[key] else 0.0 for key in ("LUT", "FF")}
            for key in ("EBR", "MULT"):
                free[key] = 1 - used[key] / capacity[key] if capacity[key] else 1.0
            print(f"{region['name']:<16} " + " ".join(cells)
                  + f" {100 * free['LUT']:>8.1f}% {100 * free['FF']:>7.1f}% {region['outside']:>8}")
        except (KeyError, TypeError, ZeroDivisionError) as err:
            failures.append(f"{region.get('name', '?')}: unreadable entry ({err})")
            continue
        if region["name"] in UPGRADE_REGIONS:
            for key in RESOURCES:
                if capacity[key] and free[key] < UPGRADE_FREE:
                    failures.append(f"{region['name']} keeps {100 * free[key]:.1f}% of its {key} free")

    print("Used counts the unit's cells inside its region, outside those the placer put elsewhere.")
    print("LUT and FF free shares count every cell in the region, of any unit.")
    if failures:
        print("region_report: FAIL " + "; ".join(failures))
        return 1
    print(f"region_report: {len(regions)} regions, the window and fuzzy regions keep a tenth free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
