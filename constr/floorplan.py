# ==========================================================================
# floorplan.py   Placement regions of the decision unit
# ==========================================================================
#
# Loaded by nextpnr-ecp5 twice: with --pre-place it fixes every block RAM and
# multiplier on the sites of its unit and puts each reset copy in the region
# of its loads; with --post-route it writes the region report named by the
# environment variable FLOORPLAN_REPORT. scripts/region_report.py imports the
# same table to check that report.

import json
import os
import re

# Regions
#   pattern   cell name prefix of the unit, first match wins
#   rects     logic area, inclusive tile rectangles (x0, y0, x1, y1)
#   ebr, mult hard-block sites as (row, first column, last column), filled
#             in cell-name order, left to right, row after row
REGIONS = [
    dict(name="front0", pattern=r"front\[0\]\.|u_link_l\.beam\[0\]\.u_fifo\.",
         rects=[(2, 2, 37, 24)],
         ebr=[(22, 4, 19)], mult=[(10, 4, 36)]),
    dict(name="front1", pattern=r"front\[1\]\.|u_link_l\.beam\[1\]\.u_fifo\.",
         rects=[(2, 25, 37, 45)],
         ebr=[(22, 22, 37)], mult=[(34, 4, 36)]),
    dict(name="front2", pattern=r"front\[2\]\.|u_link_r\.beam\[0\]\.u_fifo\.",
         rects=[(86, 2, 124, 24)],
         ebr=[(22, 87, 102)], mult=[(10, 87, 119)]),
    dict(name="front3", pattern=r"front\[3\]\.|u_link_r\.beam\[1\]\.u_fifo\.",
         rects=[(86, 25, 124, 45)],
         ebr=[(22, 105, 120)], mult=[(34, 87, 119)]),
    dict(name="ethernet", pattern=r"u_eth\.",
         rects=[(38, 2, 85, 25)],
         ebr=[(22, 40, 84)], mult=[]),
    dict(name="sequencer", pattern=r"u_sequencer\.",
         rects=[(38, 26, 85, 45)],
         ebr=[], mult=[]),
    dict(name="link_left", pattern=r"u_link_l\.",
         rects=[(2, 46, 24, 57)],
         ebr=[], mult=[]),
    dict(name="link_right", pattern=r"u_link_r\.",
         rects=[(106, 46, 124, 57)],
         ebr=[], mult=[]),
    dict(name="window", pattern=r"u_window\.",
         rects=[(25, 46, 105, 57)],
         ebr=[(46, 4, 120)], mult=[(34, 40, 63)]),
    dict(name="accumulator", pattern=r"u_accumulator\.",
         rects=[(2, 58, 62, 93)],
         ebr=[(70, 4, 62), (82, 4, 62)], mult=[(58, 4, 18)]),
    dict(name="converter_fuzzy", pattern=r"u_converter\.|u_fuzzy\.",
         rects=[(63, 58, 124, 93)],
         ebr=[(82, 64, 120)], mult=[(58, 69, 119)]),
]


# Per-unit reset copies go to the region of most of their loads
RESET_COPIES = r"u_(dsp|ctl)_resets\."
BLOCK_TYPES = {"DP16KD": "ebr", "MULT18X18D": "mult"}

# Logic held in its own rectangle
HELD       = r"u_sequencer\."
HELD_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def region_of(name):
    for region in REGIONS:
        if re.match(region["pattern"], name):
            return region
    return None


def inside(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def block_sites(context, kind):
    sites = {}
    for bel in context.getBels():
        if context.getBelType(bel) == kind:
            loc = context.getBelLocation(bel)
            sites[(loc.y, loc.x, loc.z)] = bel
    return sites


def region_sites(region, key, sites):
    chosen = []
    for row, first, last in region[key]:
        chosen += [sites[k] for k in sorted(sites) if k[0] == row and first <= k[1] <= last]
    return chosen


def cells_by_region(context):
    members = {r["name"]: [] for r in REGIONS}
    for item in context.cells:
        region = region_of(item.first)
        if region is not None:
            members[region["name"]].append(item.second)
    return members


# --------------------------------------------------------------------------
# Before placement
# --------------------------------------------------------------------------

def apply(context):
    sites = {kind: block_sites(context, kind) for kind in BLOCK_TYPES}
    members = cells_by_region(context)
    for region in REGIONS:
        name = region["name"]
        x0, y0, x1, y1 = region["rects"][0]
        context.createRectangularRegion(name, x0, y0, x1, y1)
        for x0, y0, x1, y1 in region["rects"][1:]:
            for bel in context.getBels():
                loc = context.getBelLocation(bel)
                if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                    context.addBelToRegion(name, bel)

        for kind, key in BLOCK_TYPES.items():
            cells = sorted((c for c in members[name] if c.type == kind), key=lambda c: c.name)
            free = region_sites(region, key, sites[kind])
            if len(cells) > len(free):
                raise RuntimeError(f"floorplan: {name} has {len(cells)} {kind} cells for {len(free)} sites")
            for cell, bel in zip(cells, free):
                cell.setAttr("BEL", bel)
        blocks = sum(1 for c in members[name] if c.type in BLOCK_TYPES)
        print(f"floorplan: {name:16} {blocks:3} blocks fixed")

    # The unit logic itself is left to the placer, drawn by its fixed
    # blocks. Constraining it to the rectangles stalls both placers'
    # legalisers, which search around a cell's solved location and reject
    # every site outside its region. The sequencer is the exception: it has
    # no fixed block to draw it, every input from another unit enters a
    # register, and left free its decision chain was spread over three
    # rectangles on two seeds of the upgrade image.
    for item in context.cells:
        if re.match(HELD, item.first) and item.second.type in HELD_TYPES:
            context.constrainCellToRegion(item.first, "sequencer")

    for item in context.cells:
        cell = item.second
        if cell.type != "TRELLIS_FF" or not re.match(RESET_COPIES, item.first):
            continue
        loads = {}
        total = 0
        for user in cell.ports["Q"].net.users:
            region = region_of(user.cell.name)
            total += 1
            if region is not None:
                loads[region["name"]] = loads.get(region["name"], 0) + 1
        if loads:
            name, count = max(loads.items(), key=lambda pair: pair[1])
            if 2 * count > total:
                context.constrainCellToRegion(cell.name, name)
                print(f"floorplan: {item.first} follows {count} of {total} loads to {name}")


# --------------------------------------------------------------------------
# After routing
# --------------------------------------------------------------------------

def report(context, path):
    capacity = {r["name"]: {"LUT": 0, "FF": 0, "EBR": 0, "MULT": 0} for r in REGIONS}
    sites = {kind: block_sites(context, kind) for kind in BLOCK_TYPES}
    for region in REGIONS:
        counts = capacity[region["name"]]
        counts["EBR"] = len(region_sites(region, "ebr", sites["DP16KD"]))
        counts["MULT"] = len(region_sites(region, "mult", sites["MULT18X18D"]))
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
            continue
        loc = context.getBelLocation(bel)
        for region in REGIONS:
            if inside(region["rects"], loc.x, loc.y):
                capacity[region["name"]]["LUT" if kind == "TRELLIS_COMB" else "FF"] += 1

    resource = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT"}
    used = {r["name"]: {"LUT": 0, "FF": 0, "EBR": 0, "MULT": 0} for r in REGIONS}
    occupied = {r["name"]: {"LUT": 0, "FF": 0} for r in REGIONS}
    outside = {r["name"]: 0 for r in REGIONS}
    for item in context.cells:
        cell = item.second
        key = resource.get(cell.type)
        if key is None or cell.bel is None:
            continue
        loc = context.getBelLocation(cell.bel)
        region = region_of(item.first)
        if region is not None:
            if key in ("LUT", "FF") and not inside(region["rects"], loc.x, loc.y):
                outside[region["name"]] += 1
            else:
                used[region["name"]][key] += 1
        if key in ("LUT", "FF"):
            for other in REGIONS:
                if inside(other["rects"], loc.x, loc.y):
                    occupied[other["name"]][key] += 1

    result = []
    for region in REGIONS:
        name = region["name"]
        result.append(dict(name=name, rects=region["rects"], ebr=region["ebr"], mult=region["mult"],
                           capacity=capacity[name], used=used[name], occupied=occupied[name],
                           outside=outside[name]))
    with open(path, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"floorplan: region report written to {path}")


if "ctx" in globals():
    target = os.environ.get("FLOORPLAN_REPORT")
    placed = False
    for item in ctx.cells:
        if item.second.type == "TRELLIS_COMB":
            placed = item.second.bel is not None
            break
    if placed:
        if not target:
            raise RuntimeError("floorplan: FLOORPLAN_REPORT is not set")
        report(ctx, target)
    else:
        apply(ctx)
