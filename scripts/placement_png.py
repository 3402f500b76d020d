#!/usr/bin/env python3
# ==========================================================================
# placement_png.py   Placement picture from a routed nextpnr design
# ==========================================================================

import argparse
import importlib.util
import json
import re
import struct
import sys
import zlib

# Unit groups by cell name prefix, first match wins
GROUPS = [
    ("link",        r"u_link_[lr]\.",                     (230, 159, 0)),
    ("front",       r"front\[\d\]\.|u_front",             (86, 180, 233)),
    ("sequencer",   r"u_sequencer\.",                     (240, 228, 66)),
    ("accumulator", r"u_accumulator\.",                   (0, 158, 115)),
    ("converter",   r"u_converter\.",                     (0, 114, 178)),
    ("window",      r"u_window\.",                        (213, 94, 0)),
    ("fuzzy",       r"u_fuzzy\.",                         (204, 121, 167)),
    ("ethernet",    r"u_eth\.",                           (170, 170, 255)),
    ("control",     r"u_(reg_bus|health|flash|clocks|mdio|dsp_resets)\.", (200, 200, 200)),
]
OTHER = (110, 110, 110)
EMPTY = (24, 24, 32)
OUTLINE = (255, 40, 40)
SCALE = 4
LEGEND_WIDTH = 30
TEXT_SCALE = 2

# 3 x 5 glyphs for the legend, rows top to bottom
GLYPHS = {
    "a": "010101111101101", "b": "110101110101110", "c": "011100100100011",
    "d": "110101101101110", "e": "111100110100111", "f": "111100110100100",
    "g": "011100101101011", "h": "101101111101101", "i": "111010010010111",
    "j": "001001001101010", "k": "101101110101101", "l": "100100100100111",
    "m": "101111111101101", "n": "110101101101101", "o": "010101101101010",
    "p": "110101110100100", "q": "010101101110011", "r": "110101110101101",
    "s": "011100010001110", "t": "111010010010010", "u": "101101101101111",
    "v": "101101101101010", "w": "101101111111101", "x": "101101010101101",
    "y": "101101010010010", "z": "111001010100111", " ": "000000000000000",
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def fill(pixels, width, height, x0, y0, x1, y1, color):
    for py in range(max(0, y0), min(height, y1)):
        for px in range(max(0, x0), min(width, x1)):
            offset = 3 * (py * width + px)
            pixels[offset:offset + 3] = bytes(color)


def text(pixels, width, height, x, y, words, color):
    for char in words.lower():
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                gx, gy = x + (index % 3) * TEXT_SCALE, y + (index // 3) * TEXT_SCALE
                fill(pixels, width, height, gx, gy, gx + TEXT_SCALE, gy + TEXT_SCALE, color)
        x += 4 * TEXT_SCALE


def outline(pixels, width, height, rects):
    for x0, y0, x1, y1 in rects:
        left, top, right, bottom = x0 * SCALE - 1, y0 * SCALE - 1, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        fill(pixels, width, height, left, top, right + 1, top + 1, OUTLINE)
        fill(pixels, width, height, left, bottom, right + 1, bottom + 1, OUTLINE)
        fill(pixels, width, height, left, top, left + 1, bottom + 1, OUTLINE)
        fill(pixels, width, height, right, top, right + 1, bottom + 1, OUTLINE)


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed design")
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=126, help="device columns")
    parser.add_argument("--height", type=int, default=95, help="device rows")
    parser.add_argument("--regions", help="floorplan file whose region outlines are drawn")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("placement_png: no single top module in the design")

    tiles = {}
    counts = {name: 0 for name, _, _ in GROUPS}
    counts["other"] = 0
    placed = 0
    for name, cell in tops[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_png: cannot read bel {bel}")
        x, y = int(match.group(1)), int(match.group(2))
        for group, pattern, color in GROUPS:
            if re.match(pattern, name):
                break
        else:
            group, color = "other", OTHER
        counts[group] += 1
        tiles.setdefault((x, y), {}).setdefault(color, 0)
        tiles[(x, y)][color] += 1
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell in the design")

    chip_width, height = args.width * SCALE, args.height * SCALE
    width = chip_width + LEGEND_WIDTH * TEXT_SCALE * 2
    pixels = bytearray(EMPTY * (width * height))
    for (x, y), colors in tiles.items():
        color = max(colors.items(), key=lambda item: item[1])[0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < chip_width and py < height:
                    offset = 3 * (py * width + px)
                    pixels[offset:offset + 3] = bytes(color)
    if args.regions:
        for region in load_regions(args.regions):
            outline(pixels, width, height, region["rects"])

    legend_x = chip_width + 8
    for row, (group, _, color) in enumerate(GROUPS + [("other", "", OTHER)]):
        y = 8 + row * 8 * TEXT_SCALE
        fill(pixels, width, height, legend_x, y, legend_x + 5 * TEXT_SCALE, y + 5 * TEXT_SCALE, color)
        text(pixels, width, height, legend_x + 8 * TEXT_SCALE, y, group, (230, 230, 230))
    write_png(args.png, width, height, pixels)

    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {args.png}")
    for group, _, color in GROUPS + [("other", "", OTHER)]:
        print(f"  {group:<12} rgb{color}  {counts[group]:>7} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
