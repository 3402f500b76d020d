#!/usr/bin/env python3
# ==========================================================================
# pinplan.py   Check the LPF against the device pin database
# ==========================================================================

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

# Board supplies, fixed by the board
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}

IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}
LVDS_BANKS = {2, 3, 6, 7}

# Interface groups: port pattern, allowed banks, I/O standard
GROUPS = [
    (r"clk25$",                   {0, 1},    "LVCMOS25"),
    (r"link_l_(clk|d)_p",         {6, 7},    "LVDS"),
    (r"link_r_(clk|d)_p",         {2, 3},    "LVDS"),
    (r"rgmii_",                   {0, 1},    "LVCMOS25"),
    (r"(mdc|mdio|phy_rst_n)$",    {0, 1},    "LVCMOS25"),
    (r"(flash_|prog_n_out)",      {8},       "LVCMOS33"),
]

# Pin functions that a port must sit on
ROLES = {
    "clk25":         (r"GPLL\dT_IN|PCLKT", "PLL input or true PCLK pin"),
    "rgmii_rxc":     (r"^PCLKT", "true PCLK pin"),
    "link_l_clk_p":  (r"^PCLKT", "true PCLK pin"),
    "link_r_clk_p":  (r"^PCLKT", "true PCLK pin"),
    "flash_csn":     (r"^SN/CSN$", "SN pin"),
    "flash_d[0]":    (r"^D0/MOSI", "D0/MOSI pin"),
    "flash_d[1]":    (r"^D1/MISO", "D1/MISO pin"),
    "flash_d[2]":    (r"^D2/", "D2 pin"),
    "flash_d[3]":    (r"^D3/", "D3 pin"),
}

# Forwarded clock and the data pairs that must share its bank
SAME_BANK = {"link_l_clk_p": "link_l_d_p", "link_r_clk_p": "link_r_d_p"}

CLOCKS = {
    ("PORT", "clk25"):        25.0,
    ("PORT", "link_l_clk_p"): 200.0,
    ("PORT", "link_r_clk_p"): 200.0,
    ("PORT", "rgmii_rxc"):    125.0,
    ("NET", "u_link_l.link_clk"): 100.0,
    ("NET", "u_link_r.link_clk"): 100.0,
    ("NET", "dsp_clk"):       120.0,
    ("NET", "ctl_clk"):       50.0,
    ("NET", "eth_tx_clk"):    125.0,
}


# ==========================================================================
# Inputs
# ==========================================================================

def load_pins():
    path = os.path.join(TRELLIS_DB, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    site = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = meta.get(key)
        if info is None:
            raise SystemExit(f"pinplan: ball {ball} has no PIO metadata")
        pins[ball] = {"row": key[0], "col": key[1], "pio": key[2],
                      "bank": info["bank"], "function": info.get("function", ""),
                      "dqs": info.get("dqs", "")}
        site[key] = ball
    return pins, site


def spec_ports(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^12\.3 Top-level ports\n-+\n(.*?)(?=^\S[^\n]*\n[=-]+\n|\Z)",
                      text, re.S | re.M)
    if not match:
        raise SystemExit("pinplan: section 12.3 not found in the specification")
    ports = {}
    table = match.group(1)
    rows = re.findall(r"^(\w+)(\[(\d+):(\d+)\])?\s+(in|out|inout)\s", table, re.M)
    if not rows:
        raise SystemExit("pinplan: no port rows in section 12.3")
    for name, _, msb, lsb, direction in rows:
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def rtl_ports(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    # an optional parameter list #( ... ) stands between the name and the ports
    header = re.search(r"module\s+cmdu_top\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"pinplan: module cmdu_top not found in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)(?=,\s*(?:input|output|inout)|\s*$)",
            header.group(1), re.S):
        short = {"input": "in", "output": "out", "inout": "inout"}[direction]
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = short
            else:
                ports[name] = short
    return ports


def plan_rows(path):
    """Port table of the interface document: the board's pin plan."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index("2.2 Port table")
    except ValueError:
        raise SystemExit("pinplan: section 2.2 Port table not found in " + path)
    rules = [k for k in range(start, len(lines)) if re.match(r"^=+( +=+)+$", lines[k])][:3]
    if len(rules) < 3:
        raise SystemExit("pinplan: port table of section 2.2 not found in " + path)
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    columns = [lines[rules[0] + 1][a:b].strip() for a, b in spans]
    rows, port = {}, None
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[a:b if k < len(spans) - 1 else None].strip() for k, (a, b) in enumerate(spans)]
        cell = dict(zip(columns, cells))
        if cell["Port"]:
            port = cell["Port"]
            rows[port] = {"ball": cell["Ball"], "bank": int(cell["Bank"]), "standard": cell["Standard"],
                          "settings": cell["Settings"].split()}
        elif port:
            rows[port]["settings"] += cell["Settings"].split()
    for row in rows.values():
        row["settings"] = sorted(row["settings"])
    if not rows:
        raise SystemExit("pinplan: no port rows parsed from " + path)
    return rows


def check_plan(plan, locate, iobuf):
    errors = []
    for port in sorted(set(plan) | set(locate)):
        if port not in plan:
            errors.append(f"{port}: in the LPF but not in the interface pin table")
            continue
        if port not in locate:
            errors.append(f"{port}: in the interface pin table but not located in the LPF")
            continue
        want = plan[port]
        if locate[port] != want["ball"]:
            errors.append(f"{port}: ball {locate[port]} in the LPF, {want['ball']} in the pin plan")
        attrs = dict(iobuf.get(port, {}))
        standard = attrs.pop("IO_TYPE", None)
        if standard != want["standard"]:
            errors.append(f"{port}: {standard} in the LPF, {want['standard']} in the pin plan")
        settings = sorted(f"{k}={v}" for k, v in attrs.items())
        if settings != want["settings"]:
            errors.append(f"{port}: settings {' '.join(settings)} in the LPF, "
                          f"{' '.join(want['settings'])} in the pin plan")
    return errors


def parse_lpf(path):
    locate, iobuf, freq, errors = {}, {}, {}, []
    with open(path) as handle:
        text = handle.read()
    statements = []
    buffer = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(#|//).*", "", line).strip()
        if not line:
            continue
        buffer += " " + line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            statements.append((number, statement.split()))
    if buffer.strip():
        errors.append("unterminated statement at end of file")
    for number, words in statements:
        verb = words[0]
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            port = words[2].strip('"')
            if port in locate:
                errors.append(f"line {number}: {port} located twice")
            locate[port] = words[4].strip('"')
        elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
            port = words[2].strip('"')
            attrs = dict(w.split("=", 1) for w in words[3:] if "=" in w)
            if len(attrs) != len(words) - 3:
                errors.append(f"line {number}: malformed IOBUF attributes")
            iobuf.setdefault(port, {}).update(attrs)
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            if words[4].upper() != "MHZ":
                errors.append(f"line {number}: frequency unit must be MHz")
                continue
            freq[(words[1], words[2].strip('"'))] = float(words[3])
        elif verb == "SYSCONFIG":
            continue
        else:
            errors.append(f"line {number}: statement not understood: {' '.join(words)}")
    return locate, iobuf, freq, errors


# ==========================================================================
# Checks
# ==========================================================================

def check(ports, locate, iobuf, freq, pins, site):
    errors = []

    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
    for port in set(locate) | set(iobuf):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top-level port")

    used = {}
    bank_vccio = {}
    for port, ball in sorted(locate.items()):
        if port not in ports:
            continue
        pin = pins.get(ball)
        if pin is None:
            errors.append(f"{port}: ball {ball} is not a user I/O of {PACKAGE}")
            continue
        iotype = iobuf.get(port, {}).get("IO_TYPE", "")
        balls = [ball]
        if iotype in DIFFERENTIAL:
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port}: differential input on complement pin {ball}")
            else:
                other = {"A": "B", "C": "D"}[pin["pio"]]
                complement = site.get((pin["row"], pin["col"], other))
                if complement is None:
                    errors.append(f"{port}: complement of {ball} is not bonded out")
                else:
                    balls.append(complement)
            if pin["bank"] not in LVDS_BANKS:
                errors.append(f"{port}: {iotype} in bank {pin['bank']}, needs one of {sorted(LVDS_BANKS)}")
        for item in balls:
            if item in used:
                errors.append(f"{port}: ball {item} already used by {used[item]}")
            used[item] = port
        if iotype not in IO_VCCIO:
            errors.append(f"{port}: I/O standard {iotype or 'missing'} not in the plan")
            continue
        bank_vccio.setdefault(pin["bank"], {})[port] = IO_VCCIO[iotype]

        for pattern, banks, standard in GROUPS:
            if re.match(pattern, port):
                if pin["bank"] not in banks:
                    errors.append(f"{port}: bank {pin['bank']}, plan allows {sorted(banks)}")
                if iotype != standard:
                    errors.append(f"{port}: {iotype}, plan needs {standard}")
                break
        else:
            errors.append(f"{port}: not in any interface group of the plan")

        role = ROLES.get(port)
        if role and not re.search(role[0], pin["function"]):
            errors.append(f"{port}: ball {ball} ({pin['function'] or 'plain I/O'}) is not a {role[1]}")
        if port == "prog_n_out" and iobuf.get(port, {}).get("OPENDRAIN") != "ON":
            errors.append("prog_n_out: must be open drain")

    for bank, members in sorted(bank_vccio.items()):
        levels = set(members.values())
        if len(levels) > 1:
            errors.append(f"bank {bank}: mixed VCCIO {sorted(levels)} ({', '.join(sorted(members))})")
        supply = BANK_VCCIO.get(bank)
        if supply is None:
            errors.append(f"bank {bank}: no board supply in the plan")
        elif levels != {supply}:
            errors.append(f"bank {bank}: board supplies {supply} V, ports need {sorted(levels)}")

    for clock, data in SAME_BANK.items():
        if clock not in locate or locate[clock] not in pins:
            continue
        clock_bank = pins[locate[clock]]["bank"]
        for port, ball in locate.items():
            if port.startswith(data + "[") and ball in pins and pins[ball]["bank"] != clock_bank:
                errors.append(f"{port}: bank {pins[ball]['bank']}, forwarded clock {clock} is in bank {clock_bank}")

    for key, value in CLOCKS.items():
        if key not in freq:
            errors.append(f"FREQUENCY {key[0]} {key[1]}: missing")
        elif abs(freq[key] - value) > 1e-6:
            errors.append(f"FREQUENCY {key[0]} {key[1]}: {freq[key]} MHz, plan needs {value} MHz")
    for key in freq:
        if key not in CLOCKS:
            errors.append(f"FREQUENCY {key[0]} {key[1]}: not a clock of the plan")
        elif key[0] == "PORT" and key[1] not in ports:
            errors.append(f"FREQUENCY PORT {key[1]}: not a top-level port")

    return errors


# ==========================================================================
# Report
# ==========================================================================

def table_rows(ports, locate, iobuf, pins, site):
    rows = []
    for port in sorted(ports, key=lambda p: (pins[locate[p]]["bank"], p)):
        ball = locate[port]
        pin = pins[ball]
        attrs = iobuf[port]
        iotype = attrs["IO_TYPE"]
        complement = ""
        if iotype in DIFFERENTIAL:
            other = {"A": "B", "C": "D"}[pin["pio"]]
            complement = site[(pin["row"], pin["col"], other)]
        extra = " ".join(f"{k}={v}" for k, v in attrs.items() if k != "IO_TYPE")
        rows.append((port, ports[port], ball, complement or "-", str(pin["bank"]),
                     f"{IO_VCCIO[iotype]:.1f} V", iotype, pin["function"] or "-", extra or "-"))
    return rows


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check the pin and bank plan")
    parser.add_argument("lpf")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--top", help="cmdu_top.v, whose ports must match the specification")
    parser.add_argument("--rst", help="write the pin table fragment here")
    parser.add_argument("--plan", help="interface document whose port table the LPF must match")
    args = parser.parse_args()

    pins, site = load_pins()
    ports = spec_ports(args.spec)
    errors = []
    if args.top:
        rtl = rtl_ports(args.top)
        for port in sorted(set(ports) ^ set(rtl)):
            errors.append(f"{port}: in {'the specification' if port in ports else args.top} only")
        for port in sorted(set(ports) & set(rtl)):
            if ports[port] != rtl[port]:
                errors.append(f"{port}: direction {rtl[port]} in RTL, {ports[port]} in the specification")

    locate, iobuf, freq, lpf_errors = parse_lpf(args.lpf)
    errors += lpf_errors
    errors += check(ports, locate, iobuf, freq, pins, site)
    if args.plan:
        errors += check_plan(plan_rows(args.plan), locate, iobuf)

    if errors:
        for error in errors:
            print(f"pinplan: FAIL {error}")
        print(f"pinplan: {len(errors)} errors in {args.lpf}")
        return 1

    header = ("Port", "Dir", "Ball", "Compl.", "Bank", "VCCIO", "Standard", "Pin function", "Settings")
    rows = table_rows(ports, locate, iobuf, pins, site)
    table = rst_table(header, rows)
    print(table)
    banks = sorted({int(r[4]) for r in rows})
    print("pinplan: " + ", ".join(f"bank {b} {BANK_VCCIO[b]:.1f} V" for b in banks))
    print(f"pinplan: {len(rows)} ports, {len(freq)} clocks, PASS")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. generated by scripts/pinplan.py from constr/cmdu.lpf\n\n")
            handle.write(table + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
