#!/usr/bin/env python3
# ==========================================================================
# flash_protect.py   Factory protection of the named flash part
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "host"))

# The factory rule lives once, in the host utility
from cmdu_host.flash import (FIELDS, PARTS, PROTECT_MASKS, describe_range,  # noqa: E402,F401
                             protected_range, protection_faults)


def byte(text):
    value = int(text, 0)
    if not 0 <= value <= 0xFF:
        raise argparse.ArgumentTypeError(f"{text} is not a byte")
    return value


def jedec(text):
    value = int(text, 0)
    if not 0 <= value <= 0xFFFFFF:
        raise argparse.ArgumentTypeError(f"{text} is not a 24-bit JEDEC ID")
    return value


def main():
    parser = argparse.ArgumentParser(description="Factory status of the flash part, or a check of read-back values")
    parser.add_argument("jedec_id", nargs="?", type=jedec, help="JEDEC ID whose factory values are printed")
    parser.add_argument("--check", nargs=4, metavar=("ID", "SR1", "SR2", "SR3"),
                        help="read-back JEDEC ID and status registers to check")
    args = parser.parse_args()
    if (args.jedec_id is None) == (args.check is None):
        parser.error("give either a JEDEC ID or --check ID SR1 SR2 SR3")

    if args.check is None:
        part = PARTS.get(args.jedec_id)
        if part is None:
            print(f"flash_protect: FAIL JEDEC ID 0x{args.jedec_id:06X} is not a known part")
            return 1
        print(f"part     {part.name} (JEDEC ID 0x{part.jedec_id:06X})")
        print(f"SR1      0x{part.sr1:02X}")
        print(f"SR2      0x{part.sr2:02X}")
        print(f"SR3      0x{part.sr3:02X}")
        print(f"compared 0x{PROTECT_MASKS[0]:02X} 0x{PROTECT_MASKS[1]:02X} 0x{PROTECT_MASKS[2]:02X}")
        print(f"protects {describe_range(protected_range(part.sr1, part.sr2, part.sr3, part.size))}")
        return 0

    try:
        identity = jedec(args.check[0])
        status = tuple(byte(text) for text in args.check[1:])
    except (ValueError, argparse.ArgumentTypeError) as error:
        print(f"flash_protect: FAIL unreadable value: {error}")
        return 1

    part = PARTS.get(identity)
    if part is None:
        print(f"flash_protect: FAIL JEDEC ID 0x{identity:06X} is not a known part, the upgrade must not start")
        return 1
    print(f"flash_protect: {part.name}, SR1 0x{status[0]:02X} SR2 0x{status[1]:02X} SR3 0x{status[2]:02X}, "
          f"protects {describe_range(protected_range(*status, size=part.size))}")
    faults = protection_faults(part, status)
    for fault in faults:
        print(f"flash_protect: FAIL {fault}")
    if faults:
        return 1
    print("flash_protect: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
