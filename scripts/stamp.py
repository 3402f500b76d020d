#!/usr/bin/env python3
# ==========================================================================
# stamp.py   Content key of a stage
# ==========================================================================

# The stamp is rewritten only when the key changes, so make redoes a stage
# on a change of content and never on a change of date alone. A stage that
# names its output has it recorded under the key once the output is
# complete. An output without such a record, or changed since, is removed
# and the stamp rewritten, because another flow sharing the build folder
# may have written it under the same stamp.

import argparse
import hashlib
import os
import re
import subprocess
import sys

PATH_WORD = re.compile(r"(?<![\w./+-])[\w.+-]+(?:/[\w.+-]+)+")


def file_digest(name):
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Files of the checkout named in a stage's rules: scripts, constraints and
# sources. Results under build/ are inputs only where listed.
def named_files(text):
    names = []
    for word in PATH_WORD.findall(text):
        if word.startswith("build/") or word in names:
            continue
        if os.path.isfile(word):
            names.append(word)
    return names


def stage_key(args):
    digest = hashlib.sha256()
    for command in args.tool:
        try:
            result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=60)
        except subprocess.TimeoutExpired:
            sys.exit(f"stamp: '{command}' timed out")
        if result.returncode != 0:
            sys.exit(f"stamp: '{command}' failed with status {result.returncode}")
        digest.update(b"tool\0" + command.encode() + b"\0" + result.stdout.encode() + result.stderr.encode())
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")

    files = list(args.files)
    if args.rules:
        if not os.path.isfile(args.rules):
            sys.exit(f"stamp: rules {args.rules} do not exist")
        with open(args.rules) as handle:
            rules = handle.read()
        if args.rules_to:
            os.replace(args.rules, args.rules_to)
        digest.update(b"rules\0" + rules.encode() + b"\0")
        files += [name for name in named_files(rules) if name not in files]
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp: input {name} does not exist")
        digest.update(b"file\0" + name.encode() + b"\0" + file_digest(name).encode())
    return digest.hexdigest()


def read(name):
    if not os.path.exists(name):
        return None
    with open(name) as handle:
        return handle.read()


def record_name(stamp):
    return os.path.splitext(stamp)[0] + ".built"


# True when the output is the one recorded under the key, by default the
# stamp's own
def recorded(stamp, output, key=None):
    if key is None:
        key = (read(stamp) or "").strip()
    return os.path.isfile(output) and read(record_name(stamp)) == f"{key} {file_digest(output)}\n"


def write_stamp(stamp, key):
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a stamp holding the content key of a stage")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--tool", action="append", default=[], help="command whose version output is hashed")
    parser.add_argument("--text", action="append", default=[], help="setting hashed as text")
    parser.add_argument("--rules", help="text of the stage's rules, hashed with every checkout file it names")
    parser.add_argument("--rules-to", help="where the rules text is kept once read")
    parser.add_argument("--output", help="output of the stage, made again unless recorded under the key")
    parser.add_argument("--record", metavar="OUTPUT", help="record the complete output under the stamp's key")
    args = parser.parse_intermixed_args()

    if args.record:
        key = read(args.stamp)
        if key is None or not os.path.isfile(args.record):
            sys.exit(f"stamp: cannot record {args.record} under {args.stamp}")
        with open(record_name(args.stamp), "w") as handle:
            handle.write(f"{key.strip()} {file_digest(args.record)}\n")
        return 0

    key = stage_key(args)
    changed = read(args.stamp) != key + "\n"
    if changed:
        write_stamp(args.stamp, key)
    if args.output and os.path.exists(args.output):
        if not recorded(args.stamp, args.output, key):
            os.remove(args.output)
            write_stamp(args.stamp, key)
            print(f"stamp: {args.output} was not made under this key and is made again")
            return 0

        # Another flow changed the stamp alone. The output is this key's, so
        # the stamp takes the output's date and make keeps the output.
        if changed:
            date = os.stat(args.output).st_mtime_ns
            os.utime(args.stamp, ns=(date, date))
            return 0
    if changed:
        print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
