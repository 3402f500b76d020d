#!/usr/bin/env python3
# ==========================================================================
# release.py   Release identities from cfg/release.txt
# ==========================================================================

"""release.py --fields         major, minor, VERSION and both BUILD_IDs, for make
release.py --check TABLE     fails when an earlier release of TABLE has the same identity"""

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE_FILE = os.path.join(ROOT, "cfg", "release.txt")

PRODUCT = 0x434D0000
UPGRADE_BIT = 0x8000

TABLE_FIELDS = ["release", "commit", "version", "shipping_build_id", "upgrade_build_id",
                "shipping_usercode", "upgrade_usercode", "source"]
IDENTITY_FIELDS = TABLE_FIELDS[2:7]


class ReleaseError(Exception):
    pass


def read_release(path=RELEASE_FILE):
    try:
        with open(path) as handle:
            lines = [line.split("#", 1)[0].strip() for line in handle]
    except OSError as error:
        raise ReleaseError(f"cannot read {path}: {error.strerror}")
    lines = [line for line in lines if line]
    if len(lines) != 1 or not re.fullmatch(r"\d+\.\d+", lines[0]):
        raise ReleaseError(f"{path} must hold one release number such as 1.4, found {lines}")
    major, minor = (int(part) for part in lines[0].split("."))

    # BUILD_ID keeps 7 bits of the major and 8 of the minor number
    if not 0 < major < 0x80 or not 0 <= minor < 0x100:
        raise ReleaseError(f"release {major}.{minor} does not fit BUILD_ID (major 1 to 127, minor 0 to 255)")
    return major, minor


def version(major, minor):
    return major << 16 | minor


def build_id(major, minor, upgrade=False):
    return PRODUCT | (UPGRADE_BIT if upgrade else 0) | major << 8 | minor


MAJOR, MINOR = read_release()
VERSION = version(MAJOR, MINOR)
SHIPPING_BUILD = build_id(MAJOR, MINOR)
UPGRADE_BUILD = build_id(MAJOR, MINOR, upgrade=True)


# ==========================================================================
# Earlier releases
# ==========================================================================

# A dash marks an identity that the release did not have
def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise ReleaseError(f"cannot read {path}: {error.strerror}")
    if not rows or list(rows[0].keys()) != TABLE_FIELDS:
        raise ReleaseError(f"{path} must have the columns {','.join(TABLE_FIELDS)}")
    releases = []
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            raise ReleaseError(f"{path} line {number}: wrong number of fields")
        identity = {}
        for field in IDENTITY_FIELDS:
            text = row[field].strip()
            if text == "-":
                continue
            if not re.fullmatch(r"0x[0-9A-Fa-f]{8}", text):
                raise ReleaseError(f"{path} line {number}: {field} '{text}' is neither 0x and eight hex digits nor -")
            identity[field] = int(text, 16)
        if "version" not in identity:
            raise ReleaseError(f"{path} line {number}: release {row['release']} has no VERSION")
        releases.append((row["release"], identity))
    return releases


def clashes(releases, major, minor):
    own_version = version(major, minor)
    found = []
    for name, identity in releases:
        if name == f"{major}.{minor}":
            found.append(f"release {name} has been made already")
        if identity["version"] == own_version:
            found.append(f"VERSION 0x{own_version:08X} is that of release {name}")
        earlier = {value for field, value in identity.items() if field != "version"}
        for label, upgrade in (("shipping", False), ("upgrade", True)):
            value = build_id(major, minor, upgrade)
            if value in earlier:
                found.append(f"{label} BUILD_ID 0x{value:08X} is an identity of release {name}")
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Release identities from cfg/release.txt")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--fields", action="store_true", help="print major, minor, VERSION and both BUILD_IDs")
    group.add_argument("--check", metavar="TABLE", help="table of earlier releases (runs/releases.csv)")
    parser.add_argument("--release-file", default=RELEASE_FILE)
    args = parser.parse_args(argv)

    try:
        major, minor = read_release(args.release_file)
        if args.fields:
            print(major, minor, f"0x{version(major, minor):08X}", f"0x{build_id(major, minor):08X}",
                  f"0x{build_id(major, minor, upgrade=True):08X}")
            return 0
        releases = read_table(args.check)
    except ReleaseError as error:
        print(f"release: FAIL {error}", file=sys.stderr if args.fields else sys.stdout)
        return 1

    found = clashes(releases, major, minor)
    for line in found:
        print(f"release: FAIL {line}")
    if found:
        print("release: step cfg/release.txt before a release run")
        return 1
    print(f"release: {major}.{minor}, VERSION 0x{version(major, minor):08X}, BUILD_ID "
          f"0x{build_id(major, minor):08X} and 0x{build_id(major, minor, upgrade=True):08X}, "
          f"new against {len(releases)} earlier releases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
