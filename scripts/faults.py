#!/usr/bin/env python3
# ==========================================================================
# faults.py   Planted-fault table: draw, apply and check
# ==========================================================================
"""Usage:
  faults.py draw --seed S --count N      append N rows to the table
  faults.py draw-cdc --seed S            append one row for each crossing operator
  faults.py apply ID DIR                 copy the tree to DIR with fault ID
  faults.py run [--jobs J] [ID ...]      every row must be caught by its check

Under make, each check that runs beside the first takes a job slot of the
calling make, so that J only caps the checks and make -jN bounds the whole.
"""
import csv
import difflib
import hashlib
import os
import random
import re
import select
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
TABLE = os.path.join(ROOT, 'tests', 'faults', 'table.csv')
FIELDS = ['id', 'file', 'line', 'anchor', 'operator', 'check', 'status', 'note']
COPY = ['rtl', 'tb', 'constr', 'scripts', 'model', 'tests', 'cfg', 'formal', 'mk', 'doc', 'Makefile']

# --------------------------------------------------------------------------
# Operators
# --------------------------------------------------------------------------

def op_negate_if(text):
    m = re.search(r'\bif\s*\((.*)\)', text)
    if not m:
        return None
    return text[:m.start(1)] + '!(' + m.group(1) + ')' + text[m.end(1):]


def op_const_plus_one(text):
    code = text.split('//')[0]
    for m in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        value = int(m.group(1))
        return text[:m.start(1)] + str(value + 1) + text[m.end(1):]
    return None


def op_swap_add_sub(text):
    code = text.split('//')[0]
    for a, b in ((' + ', ' - '), (' - ', ' + ')):
        k = code.find(a)
        if k >= 0:
            return text[:k] + b + text[k + len(a):]
    return None


def op_flip_bit(text):
    code = text.split('//')[0]
    for a, b in (("1'b0", "1'b1"), ("1'b1", "1'b0")):
        k = code.find(a)
        if k >= 0:
            return text[:k] + b + text[k + len(a):]
    return None


def op_and_or(text):
    code = text.split('//')[0]
    for a, b in ((' && ', ' || '), (' || ', ' && '), (' & ', ' | '), (' | ', ' & ')):
        k = code.find(a)
        if k >= 0:
            return text[:k] + b + text[k + len(a):]
    return None


def op_compare(text):
    code = text.split('//')[0]
    for a, b in ((' <= ', ' < '), (' >= ', ' > '), (' == ', ' != '), (' != ', ' == '),
                 (' < ', ' <= '), (' > ', ' >= ')):
        k = code.find(a)
        if k >= 0:
            if a == ' <= ' and re.match(r'\s*\w[\w\[\]:]*\s*<=', code):
                continue
            return text[:k] + b + text[k + len(a):]
    return None


def op_lpf_iotype(text):
    for a, b in (('IO_TYPE=LVDS', 'IO_TYPE=LVCMOS25'), ('IO_TYPE=LVCMOS25', 'IO_TYPE=LVCMOS33'),
                 ('IO_TYPE=LVCMOS33', 'IO_TYPE=LVCMOS25')):
        if a in text:
            return text.replace(a, b, 1)
    return None


def op_lpf_site(text):
    m = re.search(r'SITE\s+"([A-Z]+)(\d+)"', text)
    if not m:
        return None
    return text[:m.start(2)] + str(int(m.group(2)) + 1) + text[m.end(2):]


def op_lpf_frequency(text):
    m = re.search(r'(\d+(?:\.\d+)?)\s*MHZ', text, re.I)
    if not m:
        return None
    return text[:m.start(1)] + ('%g' % (float(m.group(1)) / 2)) + text[m.end(1):]


# Crossing faults, planted in the synchronizer connections of a dual-clock
# module: the synchronizer clocked from the sending side, logic in front of
# its first flop, and a binary pointer in place of its Gray copy.
SWAP_CLOCKS = {'rd_clk': 'wr_clk', 'wr_clk': 'rd_clk', 'src_clk': 'dst_clk', 'dst_clk': 'src_clk'}


def op_sync_clock(text):
    m = re.search(r'\.clk\s*\(\s*(\w+)\s*\)', text)
    if not m or m.group(1) not in SWAP_CLOCKS or not re.search(r'\.d\s*\(', text):
        return None
    return text[:m.start(1)] + SWAP_CLOCKS[m.group(1)] + text[m.end(1):]


def op_sync_logic(text):
    m = re.search(r'\.d\s*\(\s*(\w+)\s*\)\s*,\s*\.q\s*\(\s*(\w+)\s*\)', text)
    if not m:
        return None
    return text[:m.start(1)] + '%s & ~%s' % (m.group(1), m.group(2)) + text[m.end(1):]


def op_gray_to_binary(text):
    m = re.search(r'\.d\s*\(\s*(\w+)_gray\s*\)', text)
    if not m:
        return None
    return text[:m.start(1)] + m.group(1) + '_bin' + text[m.end(1) + len('_gray'):]


RTL_OPS = {
    'negate-if': op_negate_if,
    'const-plus-one': op_const_plus_one,
    'swap-add-sub': op_swap_add_sub,
    'flip-bit': op_flip_bit,
    'and-or': op_and_or,
    'compare': op_compare,
}
LPF_OPS = {
    'lpf-iotype': op_lpf_iotype,
    'lpf-site': op_lpf_site,
    'lpf-frequency': op_lpf_frequency,
}
CDC_OPS = {
    'sync-clock': op_sync_clock,
    'sync-logic': op_sync_logic,
    'gray-to-binary': op_gray_to_binary,
}
OPERATORS = dict(RTL_OPS, **LPF_OPS, **CDC_OPS)

# The crossing faults are drawn in the modules of one link side, which the
# crossing check synthesizes alone with the specification's list.
CDC_FILES = ['rtl/common/async_fifo.v', 'rtl/common/sync_bit.v', 'rtl/link/link_beam_rx.v',
             'rtl/link/link_clock_ctl.v', 'rtl/link/link_counter.v', 'rtl/link/link_side.v']
CDC_CHECK = 'make -s cdc-case'

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline='') as f:
        return list(csv.DictReader(f))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, 'w', newline='') as f:
        w = csv.DictWriter(f, fieldnames=FIELDS, lineterminator='\n')
        w.writeheader()
        for r in rows:
            w.writerow(r)


def check_for(path):
    """The check that must catch a fault in this file."""
    if path.startswith('constr/'):
        return 'make -s pins'
    unit = {
        'rtl/link/': 'link', 'rtl/common/': 'link',
        'rtl/dsp/frame_parser': 'front', 'rtl/dsp/pulse_compressor': 'front',
        'rtl/dsp/beam_front': 'front',
        'rtl/dsp/dwell_accumulator': 'accum', 'rtl/dsp/accum_': 'accum',
        'rtl/dsp/scan_sequencer': 'seq',
        'rtl/dsp/moment_converter': 'moments', 'rtl/dsp/mc_': 'moments',
        'rtl/dsp/window_engine': 'window', 'rtl/dsp/we_': 'window',
        'rtl/dsp/fuzzy_decision': 'window',
        'rtl/eth/': 'eth',
    }
    for prefix, folder in unit.items():
        if path.startswith(prefix):
            return 'make -s -C tb/unit/%s test' % folder
    if path.startswith('rtl/ctl/'):
        return 'make -s ctl-test'
    return 'make -s sim-top'


def candidates(files, ops):
    out = []
    for path in files:
        full = os.path.join(ROOT, path)
        with open(full) as f:
            lines = f.read().split('\n')
        for n, text in enumerate(lines, 1):
            s = text.strip()
            if not s or s.startswith('//') or s.startswith('#') or s.startswith('`'):
                continue
            for name, fn in ops.items():
                if fn(text) not in (None, text):
                    out.append((path, n, text, name))
    return out


def declared_before(path, line, text):
    """Every name on a changed line is declared above it, so the fault builds."""
    with open(os.path.join(ROOT, path)) as f:
        above = '\n'.join(f.read().split('\n')[:line - 1])
    code = re.sub(r"\d*'[bdho][0-9a-fA-F_xz]+|\.\w+", ' ', text.split('//')[0])
    names = set(re.findall(r'[A-Za-z_]\w*', code))
    return all(re.search(r'\b%s\b' % name, above) for name in names)


def one_bit_instance(path, line):
    """The synchronizer on this line is one bit wide, so moving its clock
    leaves a single-bit crossing unsynchronized."""
    with open(os.path.join(ROOT, path)) as f:
        lines = f.read().split('\n')
    header = ' '.join(lines[max(0, line - 3):line])
    widths = re.findall(r'\.WIDTH\s*\(\s*(\w+)\s*\)', header)
    return bool(widths) and widths[-1] == '1'


def draw(seed, count, files, ops, rows, check=None):
    rng = random.Random(seed)
    pool = candidates(files, ops)
    if check:
        pool = [c for c in pool if declared_before(c[0], c[1], OPERATORS[c[3]](c[2]))
                and (c[3] != 'sync-clock' or one_bit_instance(c[0], c[1]))]
    taken = {(r['file'], r['anchor'], r['operator']) for r in rows}
    pool = [c for c in pool if (c[0], c[2].strip(), c[3]) not in taken]
    picks = []
    while pool and len(picks) < count:
        c = pool.pop(rng.randrange(len(pool)))
        picks.append(c)
    next_id = 1 + max([int(r['id']) for r in rows] or [0])
    for k, (path, n, text, name) in enumerate(picks):
        rows.append({'id': str(next_id + k), 'file': path, 'line': str(n),
                     'anchor': text.strip(), 'operator': name,
                     'check': check or check_for(path), 'status': 'active', 'note': ''})
    return rows

# --------------------------------------------------------------------------
# Apply and run
# --------------------------------------------------------------------------

def locate(lines, row):
    """The fault follows its line: exact anchor first, then the closest line."""
    anchor = row['anchor']
    exact = [i for i, t in enumerate(lines) if t.strip() == anchor]
    if exact:
        want = int(row['line']) - 1
        return min(exact, key=lambda i: abs(i - want))
    best = difflib.get_close_matches(anchor, [t.strip() for t in lines], n=1, cutoff=0.75)
    if not best:
        return None
    return [t.strip() for t in lines].index(best[0])


def copy_tree(dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    os.makedirs(dest)
    for name in COPY:
        src = os.path.join(ROOT, name)
        if os.path.isdir(src):
            shutil.copytree(src, os.path.join(dest, name), symlinks=True,
                            ignore=shutil.ignore_patterns('__pycache__'))
        elif os.path.exists(src):
            shutil.copy2(src, os.path.join(dest, name))


def apply(row, dest):
    copy_tree(dest)
    target = os.path.join(dest, row['file'])
    with open(target) as f:
        lines = f.read().split('\n')
    k = locate(lines, row)
    if k is None:
        raise SystemExit('fault %s: line not found in %s' % (row['id'], row['file']))
    changed = OPERATORS[row['operator']](lines[k])
    if changed is None or changed == lines[k]:
        raise SystemExit('fault %s: operator %s does not apply to its line' % (row['id'], row['operator']))
    lines[k] = changed
    with open(target, 'w') as f:
        f.write('\n'.join(lines))
    return k + 1, changed


class JobSlots:
    """Job slots of the calling make, taken from its named jobserver pipe.
    The slot that runs this script is used first. Outside make, or under a
    make without a named pipe, the checks are limited by --jobs alone."""

    def __init__(self, makeflags=None):
        if makeflags is None:
            makeflags = os.environ.get('MAKEFLAGS', '')
        m = re.search(r'--jobserver-auth=fifo:(\S+)', makeflags)
        self.fd = None
        if m and os.path.exists(m.group(1)):
            self.fd = os.open(m.group(1), os.O_RDWR | os.O_NONBLOCK)
        self.own_free = True
        self.lock = threading.Lock()

    def take(self):
        while True:
            with self.lock:
                if self.own_free:
                    self.own_free = False
                    return None
            if self.fd is None:
                return b''
            try:
                token = os.read(self.fd, 1)
                if token:
                    return token
            except BlockingIOError:
                pass
            select.select([self.fd], [], [], 0.5)

    def give(self, token):
        if token is None:
            with self.lock:
                self.own_free = True
        elif token:
            os.write(self.fd, token)

    def run(self, work, *args):
        token = self.take()
        try:
            return work(*args)
        finally:
            self.give(token)


def run_check(command, dest):
    try:
        p = subprocess.run(command, shell=True, cwd=dest, timeout=1200,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        return p.returncode, p.stdout.decode(errors='replace').strip().split('\n')[-3:]
    except subprocess.TimeoutExpired:
        return -1, ['time-out']


def run_control(command, base):
    """The check must pass on an unchanged copy, or a fault it 'catches' means nothing."""
    dest = os.path.join(base, 'control-%s' % hashlib.sha1(command.encode()).hexdigest()[:8])
    copy_tree(dest)
    code, tail = run_check(command, dest)
    return command, code == 0, tail


def run_one(row, base):
    dest = os.path.join(base, 'fault-%s' % row['id'])
    line, changed = apply(row, dest)
    t0 = time.time()
    code, tail = run_check(row['check'], dest)
    caught = code not in (0, -1)
    return row, line, changed, caught, time.time() - t0, tail


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    rows = read_table()
    if argv[1] == 'draw':
        seed = int(argv[argv.index('--seed') + 1])
        count = int(argv[argv.index('--count') + 1])
        rtl = sorted(os.path.relpath(os.path.join(d, f), ROOT)
                     for d, _, fs in os.walk(os.path.join(ROOT, 'rtl'))
                     for f in fs if f.endswith('.v'))
        rows = draw(seed, count - 1, rtl, RTL_OPS, rows)
        rows = draw(seed + 1, 1, ['constr/cmdu.lpf'], LPF_OPS, rows)
        write_table(rows)
        print('%d rows' % len(rows))
        return 0
    if argv[1] == 'draw-cdc':
        seed = int(argv[argv.index('--seed') + 1])
        for k, name in enumerate(sorted(CDC_OPS)):
            rows = draw(seed + k, 1, CDC_FILES, {name: CDC_OPS[name]}, rows, CDC_CHECK)
        write_table(rows)
        print('%d rows' % len(rows))
        return 0
    if argv[1] == 'apply':
        row = [r for r in rows if r['id'] == argv[2]][0]
        print(apply(row, argv[3]))
        return 0
    if argv[1] == 'run':
        args = argv[2:]
        jobs = 4
        if '--jobs' in args:
            k = args.index('--jobs')
            jobs = int(args[k + 1])
            del args[k:k + 2]
        ids = args
        active = [r for r in rows if r['status'] == 'active' and (not ids or r['id'] in ids)]
        if not active:
            print('FAIL: no active fault rows')
            return 1
        base = os.environ.get('FAULT_DIR', os.path.join(ROOT, 'build', 'faults'))
        checks = sorted({r['check'] for r in active})

        # Controls and faults side by side
        slots = JobSlots()
        with ThreadPoolExecutor(jobs) as ex:
            control_runs = [ex.submit(slots.run, run_control, c, base) for c in checks]
            fault_runs = [ex.submit(slots.run, run_one, r, base) for r in active]
            controls = [f.result() for f in control_runs]
            results = [f.result() for f in fault_runs]
        broken = [c for c in controls if not c[1]]
        for command, ok, tail in controls:
            print('control %-6s %s' % ('passes' if ok else 'FAILS', command))
            if not ok:
                print('    ' + '\n    '.join(tail))
        if broken:
            print('FAIL: a check fails on the unchanged design, so it cannot judge a fault')
            return 1
        missed = 0
        for row, line, changed, caught, secs, tail in results:
            verdict = 'caught' if caught else 'MISSED'
            missed += not caught
            print('fault %-3s %-7s %-15s %s:%d  %.0f s  (%s)' % (
                row['id'], verdict, row['operator'], row['file'], line, secs, row['check']))
            if not caught:
                print('    ' + '\n    '.join(tail))
        for r in rows:
            if r['status'] != 'active':
                print('fault %-3s %s: %s' % (r['id'], r['status'], r['note']))
        print('%d passed, %d failed' % (len(results) - missed, missed))
        return 1 if missed else 0
    print(__doc__)
    return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv))
