# ==========================================================================
# config.py   Configuration file, write plan and read-back
# ==========================================================================

import collections
from dataclasses import dataclass
import ipaddress
import os
import re
import secrets
import time
import tomllib

from . import registers as reg
from .link import CheckFailed, FileError, NoReply, Refused, UnitRefused, note

FEATURES         = reg.FEATURES
UPGRADE_FEATURES = FEATURES + ("sdrho",)
POLARIZATIONS    = ("h", "v")
WRITE_ONLY       = "write-only"

U32        = (0, 0xFFFFFFFF)
S16        = (-32768, 32767)
BYTE       = (0, 255)
SHIFT      = (0, 31)
BIT        = (0, 1)
PORT       = (1, 65535)
COEFFICIENT = (-131072, 131071)
SKEW_RANGE = (6000, 0xFFFFFF)
TIMEOUT_LOW = 25601
CYCLES_24  = 0xFFFFFF

MAC_TEXT = re.compile(r"[0-9A-Fa-f]{2}(:[0-9A-Fa-f]{2}){5}")


# ==========================================================================
# Reader
# ==========================================================================

class _Checker:
    """Walks one table of the file, taking each key once, so that unknown
    and missing keys are both found."""

    def __init__(self, table, path):
        if not isinstance(table, dict):
            raise FileError(f"{path or 'file'} must be a table")
        self.table = dict(table)
        self.path = path

    def name(self, key):
        return f"{self.path}.{key}" if self.path else key

    def take(self, key):
        if key not in self.table:
            raise FileError(f"missing key {self.name(key)}")
        return self.table.pop(key)

    def integer(self, key, limits):
        value = self.take(key)
        if isinstance(value, bool) or not isinstance(value, int) or not limits[0] <= value <= limits[1]:
            raise FileError(f"{self.name(key)} = {value!r} is outside {limits[0]} to {limits[1]}")
        return value

    def array(self, key, limits, lengths):
        value = self.take(key)
        if not isinstance(value, list) or not lengths[0] <= len(value) <= lengths[1]:
            count = len(value) if isinstance(value, list) else "no"
            raise FileError(f"{self.name(key)} holds {count} values, not {lengths[0]} to {lengths[1]}")
        for index, item in enumerate(value):
            if isinstance(item, bool) or not isinstance(item, int) or not limits[0] <= item <= limits[1]:
                raise FileError(f"{self.name(key)}[{index}] = {item!r} is outside {limits[0]} to {limits[1]}")
        return list(value)

    def boolean(self, key):
        value = self.take(key)
        if not isinstance(value, bool):
            raise FileError(f"{self.name(key)} = {value!r} is not true or false")
        return value

    def sub(self, key):
        return _Checker(self.take(key), self.name(key))

    def done(self):
        if self.table:
            raise FileError(f"unknown key {self.name(sorted(self.table)[0])}")


def parse_mac(text, name, unicast):
    if not isinstance(text, str) or not MAC_TEXT.fullmatch(text):
        raise FileError(f"{name} = {text!r} is not a MAC address")
    value = int(text.replace(":", ""), 16)
    if unicast and (value >> 40 & 1 or value == 0):
        raise FileError(f"{name} = {text} is a group or zero address, which no host can reach alone")
    return value


def parse_ip(text, name, unicast):
    try:
        address = ipaddress.IPv4Address(text)
    except (ipaddress.AddressValueError, TypeError):
        raise FileError(f"{name} = {text!r} is not an IPv4 address") from None
    blocked = ("0.0.0.0/8", "127.0.0.0/8", "224.0.0.0/4", "240.0.0.0/4")
    if unicast and any(address in ipaddress.IPv4Network(block) for block in blocked):
        raise FileError(f"{name} = {text} is not a unicast address that a host can reach")
    return int(address)


def check_document(document):
    """Checked configuration from a parsed TOML document."""
    root = _Checker(document, "")
    if root.integer("format", (1, 1)) != 1:
        raise FileError("format must be 1")
    config = {"format": 1}

    network = root.sub("network")
    config["network"] = {
        "unit_mac": parse_mac(network.take("unit_mac"), "network.unit_mac", True),
        "unit_ip": parse_ip(network.take("unit_ip"), "network.unit_ip", True),
        "command_port": network.integer("command_port", PORT),
        "host_mac": parse_mac(network.take("host_mac"), "network.host_mac", False),
        "host_ip": parse_ip(network.take("host_ip"), "network.host_ip", False),
        "data_port": network.integer("data_port", PORT),
    }
    network.done()

    sequencer = root.sub("sequencer")
    config["sequencer"] = {"enable": sequencer.boolean("enable"),
                           "skew": sequencer.integer("skew", SKEW_RANGE),
                           "timeout": sequencer.integer("timeout", (0, CYCLES_24))}
    if 0 < config["sequencer"]["timeout"] < TIMEOUT_LOW:
        raise FileError(f"sequencer.timeout = {config['sequencer']['timeout']} is not 0 and does not exceed "
                        f"the shortest pulse interval ({TIMEOUT_LOW - 1} cycles)")
    sequencer.done()

    converter = root.sub("converter")
    config["converter"] = {key: converter.integer(key, U32) for key in ("noise_h", "noise_v", "sig_thr")}
    config["converter"].update({key: converter.integer(key, S16) for key in ("cal_dbz", "cal_zdr")})
    config["converter"]["phi_offset"] = converter.integer("phi_offset", (0, 0xFFFF))
    config["converter"]["range_correction"] = converter.array("range_correction", S16, (reg.GATES, reg.GATES))
    converter.done()

    compressors = root.sub("compressor")
    config["compressor"] = []
    for beam in range(reg.BEAMS):
        beam_table = compressors.sub(f"beam{beam}")
        for polarization in POLARIZATIONS:
            config["compressor"].append(check_compressor(beam_table.sub(polarization)))
        beam_table.done()
    compressors.done()

    decision = root.sub("decision")
    config["decision"] = {"spin_threshold": decision.integer("spin_threshold", BYTE),
                          "threshold": decision.integer("threshold", BYTE),
                          "bank": decision.integer("bank", BIT)}
    shifts = decision.sub("shift")
    config["decision"]["shift"] = [shifts.integer(name, SHIFT) for name in FEATURES]
    shifts.done()
    for bank in range(2):
        table = decision.sub(f"bank{bank}")
        members = table.sub("membership")
        weights = table.sub("weight")
        config["decision"][f"bank{bank}"] = {
            "membership": [members.array(name, BYTE, (256, 256)) for name in FEATURES],
            "weight": [weights.integer(name, BYTE) for name in FEATURES]}
        members.done()
        weights.done()
        table.done()
    decision.done()

    config["upgrade"] = check_upgrade(root.sub("upgrade")) if "upgrade" in root.table else None
    root.done()
    return config


def check_compressor(table):
    entry = {"bank": table.integer("bank", BIT), "shift": table.integer("shift", SHIFT)}
    if "coefficients" in table.table:
        if table.take("coefficients") != WRITE_ONLY:
            raise FileError(f"{table.name('coefficients')} must be \"{WRITE_ONLY}\"")
        entry["coefficients"] = None
    else:
        entry["coefficients"] = []
        for bank in range(2):
            real = table.array(f"bank{bank}_real", COEFFICIENT, (1, reg.TAPS))
            imaginary = table.array(f"bank{bank}_imag", COEFFICIENT, (1, reg.TAPS))
            if len(real) != len(imaginary):
                raise FileError(f"{table.name(f'bank{bank}_real')} and _imag differ in length")
            entry["coefficients"].append((real, imaginary))
    table.done()
    return entry


def check_upgrade(table):
    upgrade = {"sdrho_shift": table.integer("sdrho_shift", SHIFT)}
    for bank in range(2):
        part = table.sub(f"bank{bank}")
        second = part.sub("weight_set1")
        upgrade[f"bank{bank}"] = {
            "elevation_mask": part.integer("elevation_mask", U32),
            "sdrho_membership": part.array("sdrho_membership", BYTE, (256, 256)),
            "sdrho_weight": part.integer("sdrho_weight", BYTE),
            "weight_set1": [second.integer(name, BYTE) for name in UPGRADE_FEATURES]}
        second.done()
        part.done()
    table.done()
    return upgrade


def read_file(path):
    try:
        with open(path, "rb") as handle:
            document = tomllib.load(handle)
    except OSError as error:
        raise FileError(f"{path}: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise FileError(f"{path}: not TOML: {error}") from None
    try:
        return check_document(document)
    except FileError as error:
        raise FileError(f"{path}: {error}") from None


def neutral_upgrade(config):
    """Upgrade words that make the upgrade build decide as the shipped one."""
    return {"sdrho_shift": 0, **{f"bank{bank}": {
        "elevation_mask": 0, "sdrho_membership": [0] * 256, "sdrho_weight": 0,
        "weight_set1": config["decision"][f"bank{bank}"]["weight"] + [0]} for bank in range(2)}}


def is_neutral(config):
    upgrade = config["upgrade"]
    return all(upgrade[f"bank{bank}"]["sdrho_weight"] == 0
               and upgrade[f"bank{bank}"]["weight_set1"] == config["decision"][f"bank{bank}"]["weight"] + [0]
               for bank in range(2))


def has_write_only(config):
    return any(entry["coefficients"] is None for entry in config["compressor"])


# ==========================================================================
# Write plan
# ==========================================================================

@dataclass
class Word:
    address: int
    value: int
    mask: int
    kind: str = "register"

    @property
    def field(self):
        return self.value & self.mask


def _words(start, values, mask, kind="register"):
    return [Word(start + offset, value & mask, mask, kind) for offset, value in enumerate(values)]


def coefficient_words(entry, compressor):
    words = []
    for bank in range(2):
        real, imaginary = entry["coefficients"][bank]
        for tap in range(reg.TAPS):
            words.append(Word(reg.coefficient(compressor, bank, tap, 0),
                              (real[tap] if tap < len(real) else 0) & 0x3FFFF, 0x3FFFF, "coefficient"))
            words.append(Word(reg.coefficient(compressor, bank, tap, 1),
                              (imaginary[tap] if tap < len(imaginary) else 0) & 0x3FFFF, 0x3FFFF, "coefficient"))
    return words


def plan(config, upgrade_build, keep_coefficients):
    """Words of steps 2 to 5 and the network step, in writing order."""
    converter = config["converter"]
    steps = {2: _words(reg.MC_BASE, [converter[key] for key in ("noise_h", "noise_v", "sig_thr")], 0xFFFFFFFF)
             + _words(reg.MC_BASE + 3, [converter[key] for key in ("cal_dbz", "cal_zdr", "phi_offset")], 0xFFFF)
             + _words(reg.RANGE_TABLE, converter["range_correction"], 0xFFFF, "table")}

    steps[3] = []
    for compressor, entry in enumerate(config["compressor"]):
        if not keep_coefficients:
            steps[3] += coefficient_words(entry, compressor)
        steps[3].append(Word(reg.comp_ctrl(compressor), entry["bank"] | entry["shift"] << 8, 0x1F01))

    decision = config["decision"]
    upgrade = config["upgrade"] if config["upgrade"] is not None else neutral_upgrade(config)
    shifts = decision["shift"] + ([upgrade["sdrho_shift"]] if upgrade_build else [])
    steps[4] = _words(reg.FZ_SHIFT, shifts, 0x1F)
    for bank in range(2):
        tables = decision[f"bank{bank}"]["membership"]
        if upgrade_build:
            tables = tables + [upgrade[f"bank{bank}"]["sdrho_membership"]]
        for feature, table in enumerate(tables):
            steps[4] += _words(reg.membership(bank, feature), table, 0xFF, "table")
    for bank in range(2):
        weights = decision[f"bank{bank}"]["weight"]
        if upgrade_build:
            weights = weights + [upgrade[f"bank{bank}"]["sdrho_weight"]]
        steps[4] += _words(reg.weight(bank, 0, 0), weights, 0xFF, "table")
        if upgrade_build:
            steps[4] += _words(reg.weight(bank, 1, 0), upgrade[f"bank{bank}"]["weight_set1"], 0xFF, "table")
    if upgrade_build:
        steps[4] += [Word(reg.elevation_mask(bank), upgrade[f"bank{bank}"]["elevation_mask"], 0xFFFFFFFF)
                     for bank in range(2)]
    steps[4] += [Word(reg.FZ_THRESHOLD, decision["threshold"], 0xFF),
                 Word(reg.TX_SPIN_THR, decision["spin_threshold"], 0xFF),
                 Word(reg.FZ_BANK, decision["bank"], 0x1)]

    sequencer = config["sequencer"]
    steps[5] = [Word(reg.SEQ_SKEW, sequencer["skew"], CYCLES_24), Word(reg.SEQ_TIMEOUT, sequencer["timeout"], CYCLES_24),
                Word(reg.SEQ_CTRL, int(sequencer["enable"]), 0x1)]
    steps["network"] = network_words(config["network"])
    return steps


def network_words(network):
    values = [network["unit_mac"] >> 32, network["unit_mac"] & 0xFFFFFFFF, network["unit_ip"],
              network["command_port"], network["host_mac"] >> 32, network["host_mac"] & 0xFFFFFFFF,
              network["host_ip"], network["data_port"]]
    return [Word(reg.NETWORK + index, value, mask, "network")
            for index, (value, mask) in enumerate(zip(values, reg.NETWORK_MASKS))]


def runs(addresses, gap=1):
    """(first, count) runs of sorted addresses, joining gaps below `gap`."""
    out = []
    for address in sorted(set(addresses)):
        if out and address - (out[-1][0] + out[-1][1]) < gap:
            out[-1][1] = address - out[-1][0] + 1
        else:
            out.append([address, 1])
    return out


def read_words(engine, addresses):
    """Values of the given addresses, read in bursts. DSP holes read as
    zero, so short gaps there are read through."""
    values = {}
    dsp = [a for a in addresses if 0x0100 <= a < 0x0200 or a >= 0x1000]
    other = [a for a in addresses if a not in set(dsp)]
    for group, gap in ((dsp, 8), (other, 1)):
        for first, count in runs(group, gap):
            for offset, value in enumerate(engine.read(first, count)):
                values[first + offset] = value
    return values


def write_words(engine, words):
    """Writes the words, consecutive ones in one burst."""
    by_address = {word.address: word.value for word in words}
    for first, count in runs(by_address):
        engine.write(first, [by_address[first + offset] for offset in range(count)])


# ==========================================================================
# Configuration from the unit's words
# ==========================================================================

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def from_words(values, upgrade_build, coefficients=None):
    """Configuration read from a unit, with coefficient arrays from another
    configuration or none."""
    def word(address):
        return values[address]

    unit_mac = word(reg.UNIT_MAC_HI) << 32 | word(reg.UNIT_MAC_LO)
    host_mac = word(reg.HOST_MAC_HI) << 32 | word(reg.HOST_MAC_LO)
    config = {"format": 1,
              "network": {"unit_mac": unit_mac & 0xFFFFFFFFFFFF, "unit_ip": word(reg.UNIT_IP),
                          "command_port": word(reg.CMD_PORT) & 0xFFFF, "host_mac": host_mac & 0xFFFFFFFFFFFF,
                          "host_ip": word(reg.HOST_IP), "data_port": word(reg.DATA_PORT) & 0xFFFF},
              "sequencer": {"enable": bool(word(reg.SEQ_CTRL) & 1), "skew": word(reg.SEQ_SKEW) & CYCLES_24,
                            "timeout": word(reg.SEQ_TIMEOUT) & CYCLES_24},
              "converter": {"noise_h": word(reg.MC_BASE), "noise_v": word(reg.MC_BASE + 1),
                            "sig_thr": word(reg.MC_BASE + 2), "cal_dbz": signed16(word(reg.MC_BASE + 3)),
                            "cal_zdr": signed16(word(reg.MC_BASE + 4)),
                            "phi_offset": word(reg.MC_BASE + 5) & 0xFFFF,
                            "range_correction": [signed16(word(reg.RANGE_TABLE + gate))
                                                 for gate in range(reg.GATES)]}}
    config["compressor"] = []
    for compressor in range(reg.COMPRESSORS):
        ctrl = word(reg.comp_ctrl(compressor))
        config["compressor"].append({"bank": ctrl & 1, "shift": ctrl >> 8 & 0x1F,
                                     "coefficients": coefficients[compressor] if coefficients else None})
    config["decision"] = {"spin_threshold": word(reg.TX_SPIN_THR) & 0xFF,
                          "threshold": word(reg.FZ_THRESHOLD) & 0xFF, "bank": word(reg.FZ_BANK) & 1,
                          "shift": [word(reg.FZ_SHIFT + f) & 0x1F for f in range(len(FEATURES))]}
    for bank in range(2):
        config["decision"][f"bank{bank}"] = {
            "membership": [[word(reg.membership(bank, f, i)) & 0xFF for i in range(256)]
                           for f in range(len(FEATURES))],
            "weight": [word(reg.weight(bank, 0, f)) & 0xFF for f in range(len(FEATURES))]}
    config["upgrade"] = None
    if upgrade_build:
        config["upgrade"] = {"sdrho_shift": word(reg.FZ_SHIFT + reg.SDRHO) & 0x1F}
        for bank in range(2):
            config["upgrade"][f"bank{bank}"] = {
                "elevation_mask": word(reg.elevation_mask(bank)),
                "sdrho_membership": [word(reg.membership(bank, reg.SDRHO, i)) & 0xFF for i in range(256)],
                "sdrho_weight": word(reg.weight(bank, 0, reg.SDRHO)) & 0xFF,
                "weight_set1": [word(reg.weight(bank, 1, f)) & 0xFF for f in range(len(UPGRADE_FEATURES))]}
    return config


# ==========================================================================
# Writer
# ==========================================================================

def mac_text(value):
    return ":".join(f"{value >> shift & 0xFF:02x}" for shift in range(40, -8, -8))


def ip_text(value):
    return str(ipaddress.IPv4Address(value))


def _array(key, values):
    lines = [f"{key} = ["]
    for start in range(0, len(values), 16):
        lines.append("    " + ", ".join(str(value) for value in values[start:start + 16]) + ",")
    lines.append("]")
    return lines


class Hex(int):
    pass


def _scalar(value):
    if isinstance(value, Hex):
        return f"0x{value:08X}"
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return f"\"{value}\""
    return str(value)


def _table(name, items):
    lines = ["", f"[{name}]"]
    for key, value in items:
        lines += _array(key, value) if isinstance(value, list) else [f"{key} = {_scalar(value)}"]
    return lines


def to_text(config, comments):
    lines = [f"# {line}" if line else "#" for line in comments]
    lines.append("format = 1")
    network = config["network"]
    lines += _table("network", [("unit_mac", mac_text(network["unit_mac"])), ("unit_ip", ip_text(network["unit_ip"])),
                                ("command_port", network["command_port"]),
                                ("host_mac", mac_text(network["host_mac"])), ("host_ip", ip_text(network["host_ip"])),
                                ("data_port", network["data_port"])])
    lines += _table("sequencer", list(config["sequencer"].items()))
    lines += _table("converter", list(config["converter"].items()))
    for compressor, entry in enumerate(config["compressor"]):
        items = [("bank", entry["bank"]), ("shift", entry["shift"])]
        if entry["coefficients"] is None:
            items.append(("coefficients", WRITE_ONLY))
        else:
            for bank, (real, imaginary) in enumerate(entry["coefficients"]):
                items += [(f"bank{bank}_real", list(real)), (f"bank{bank}_imag", list(imaginary))]
        lines += _table(f"compressor.beam{compressor // 2}.{POLARIZATIONS[compressor % 2]}", items)

    decision = config["decision"]
    lines += _table("decision", [(key, decision[key]) for key in ("spin_threshold", "threshold", "bank")])
    lines += _table("decision.shift", list(zip(FEATURES, decision["shift"])))
    for bank in range(2):
        lines += _table(f"decision.bank{bank}.membership", list(zip(FEATURES, decision[f"bank{bank}"]["membership"])))
        lines += _table(f"decision.bank{bank}.weight", list(zip(FEATURES, decision[f"bank{bank}"]["weight"])))

    upgrade = config["upgrade"]
    if upgrade is not None:
        lines += _table("upgrade", [("sdrho_shift", upgrade["sdrho_shift"])])
        for bank in range(2):
            part = upgrade[f"bank{bank}"]
            lines += _table(f"upgrade.bank{bank}", [("elevation_mask", Hex(part["elevation_mask"])),
                                                    ("sdrho_membership", part["sdrho_membership"]),
                                                    ("sdrho_weight", part["sdrho_weight"])])
            lines += _table(f"upgrade.bank{bank}.weight_set1", list(zip(UPGRADE_FEATURES, part["weight_set1"])))
    return "\n".join(lines) + "\n"


def write_file(path, config, comments):
    """Writes beside the target, reads the file back with the reader and
    compares, then renames it into place."""
    text = to_text(config, comments)
    folder = os.path.dirname(os.path.abspath(path))
    temporary = os.path.join(folder, f".{os.path.basename(path)}.{os.getpid()}.part")
    try:
        with open(temporary, "w") as handle:
            handle.write(text)
        try:
            again = read_file(temporary)
        except FileError as error:
            raise FileError(f"{path}: the values read do not make a valid file: "
                            f"{str(error).split(': ', 1)[-1]}") from None
        if again != config:
            raise FileError(f"{path}: the written file does not read back as the values read")
        os.replace(temporary, path)
    except OSError as error:
        raise FileError(f"{path}: {error.strerror}") from None
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)
    return text


# ==========================================================================
# Load and save
# ==========================================================================

def blank_config(upgrade_build):
    """Zero configuration, for the list of words that a file sets."""
    values = collections.defaultdict(int)
    return from_words(values, upgrade_build, [[([0], [0])] * 2] * reg.COMPRESSORS)


def readable(steps):
    return [word for step in (2, 3, 4, 5) for word in steps[step] if word.kind != "coefficient"]


def unit_build(engine):
    words = engine.read(reg.ID, 8)
    if words[reg.ID] != reg.ID_VALUE:
        raise Refused(f"ID reads 0x{words[reg.ID]:08X}, not a CMDU unit")
    if words[reg.RESET_STATE] & reg.RESET_DSP:
        raise Refused("the DSP domain is in reset (RESET_STATE bit 2)")
    return words


class Load:
    """configure: refusals, the load in its order, the read-back and the
    network step."""

    def __init__(self, engine, config, options):
        self.engine = engine
        self.config = config
        self.options = options
        self.report = {"written": 0, "compared": 0, "status_only": 0, "skipped": [], "mismatches": [], "unit": None}

    def run(self):
        words = unit_build(self.engine)
        self.upgrade_build = bool(words[reg.BUILD_ID] & reg.BUILD_UPGRADE)
        config = self.config
        if config["upgrade"] is not None and not self.upgrade_build:
            if not is_neutral(config) and not self.options.skip_upgrade:
                raise Refused("the [upgrade] section is not neutral and the unit runs the shipping build "
                              "(--skip-upgrade skips it)")
            note("the [upgrade] section is skipped on the shipping build")
            self.report["skipped"].append("upgrade")
        if self.options.keep_coefficients:
            self.report["skipped"].append("coefficients")
        if self.options.skip_network:
            self.report["skipped"].append("network")

        self.steps = plan(config, self.upgrade_build, self.options.keep_coefficients)
        extra = [reg.SEQ_STATUS] + [reg.SEQ_INTERVAL + beam for beam in range(reg.BEAMS)]
        current = self.read_current(extra)
        self.refusals(current)
        if not self.options.skip_network:
            self.check_new_address(current)

        try:
            self.load(current)
        except UnitRefused as error:
            if error.status != reg.DOMAIN_IN_RESET:
                raise
            note(f"{error}: the DSP domain was reset during the load, loading again")
            try:
                self.wait_dsp()
                self.load(self.read_current([]))
            except UnitRefused as again:
                if again.status == reg.DOMAIN_IN_RESET:
                    note("a second DSP reset stopped the load, the DSP registers may hold their reset values")
                raise
        if self.report["mismatches"]:
            raise CheckFailed(f"{len(self.report['mismatches'])} words read back differ from the file")
        if not self.options.skip_network:
            self.network(current)
        self.report["unit"] = f"{self.engine.unit[0]}:{self.engine.unit[1]}"
        return self.report

    def read_current(self, extra):
        addresses = [word.address for word in readable(self.steps)] + [w.address for w in self.steps["network"]]
        return read_words(self.engine, addresses + extra)

    def refusals(self, current):
        timeout = self.config["sequencer"]["timeout"]
        intervals = [current[reg.SEQ_INTERVAL + beam] for beam in range(reg.BEAMS)]
        longest = max((value & CYCLES_24 for value in intervals if value & reg.INTERVAL_VALID), default=0)
        if timeout and timeout <= longest:
            raise Refused(f"sequencer.timeout {timeout} is not above the pulse interval {longest} that the unit "
                          f"has measured")
        if self.options.keep_coefficients:
            tables = [reg.RANGE_TABLE + gate for gate in range(reg.GATES)]
            tables += [word.address for word in self.steps[4] if word.address >= reg.MEMBERSHIP]
            if not any(current[address] for address in tables):
                raise Refused("--keep-coefficients on a unit whose range correction and membership tables read "
                              "zero, so its coefficients are zero too")
        tables = [word for step in (2, 3, 4) for word in self.steps[step]
                  if word.kind == "coefficient" or (word.kind == "table" and self.differs(word, current))]
        if tables and current[reg.SEQ_STATUS] & 0xF and not self.options.hold:
            raise Refused("a table write to a unit with an open radial (sequencer STATUS bits 3:0) needs --hold")

    @staticmethod
    def differs(word, current):
        return current.get(word.address, 0) & word.mask != word.field

    def check_new_address(self, current):
        network = self.steps["network"]
        if all(not self.differs(word, current) for word in network):
            return
        new = (ip_text(self.config["network"]["unit_ip"]), self.config["network"]["command_port"])
        old = (ip_text(current[reg.UNIT_IP]), current[reg.CMD_PORT] & 0xFFFF)
        if new != old and self.engine.probe(new):
            raise Refused(f"another unit answers at {new[0]}:{new[1]}, the file's unit address")

    def wait_dsp(self):
        end = time.monotonic() + self.options.reset_timeout
        while self.engine.read_word(reg.RESET_STATE) & reg.RESET_DSP:
            if time.monotonic() > end:
                raise UnitRefused(reg.DOMAIN_IN_RESET, "read", reg.RESET_STATE)
            time.sleep(self.options.poll)

    def load(self, current):
        if self.options.hold:
            self.engine.write(reg.SEQ_CTRL, 0)
            self.report["written"] += 1
            current[reg.SEQ_CTRL] = 0
        for step in (2, 3, 4, 5):
            words = [word for word in self.steps[step] if word.kind == "coefficient" or self.differs(word, current)]
            write_words(self.engine, words)
            self.report["written"] += len(words)
            self.report["status_only"] += sum(1 for word in words if word.kind == "coefficient")

        expected = readable(self.steps)
        back = read_words(self.engine, [word.address for word in expected])
        self.report["compared"] += len(expected)
        self.report["mismatches"] = [{"address": word.address, "wrote": word.field, "read": back[word.address]}
                                     for word in expected if back[word.address] & word.mask != word.field]

    # The burst's reply comes from the old address. After an unanswered
    # burst the unit would answer the burst's own sequence number with its
    # stored reply, so the read-back opens a new session.
    def network(self, current):
        network = self.steps["network"]
        self.report["compared"] += len(network)
        if all(not self.differs(word, current) for word in network):
            return
        scratch = secrets.randbits(32)
        self.engine.write(reg.SCRATCH, scratch)
        try:
            self.engine.write(reg.NETWORK, [word.value for word in network])
            answered = True
        except NoReply:
            answered = False
        self.report["written"] += len(network) + 1
        old = self.engine.unit
        moved = self.differs(network[2], current) or self.differs(network[3], current)
        if moved:
            self.engine.unit = (ip_text(self.config["network"]["unit_ip"]), self.config["network"]["command_port"])
        if not answered:
            self.engine.new_session()
        mac_changed = self.differs(network[0], current) or self.differs(network[1], current)
        end = time.monotonic() + (self.options.move_timeout if mac_changed else 0)
        while True:
            try:
                back = self.engine.read(reg.NETWORK, len(network))
                echoed = self.engine.read_word(reg.SCRATCH)
                break
            except NoReply:
                if time.monotonic() < end:
                    continue
                where = "still answers, so the burst never arrived" if self.engine.probe(old) \
                    else "does not answer either"
                raise NoReply(f"no reply at the new address {self.engine.target()}; the old address "
                              f"{old[0]}:{old[1]} {where}") from None
        wrong = [{"address": word.address, "wrote": word.field, "read": value}
                 for word, value in zip(network, back) if value & word.mask != word.field]
        if echoed != scratch:
            wrong.append({"address": reg.SCRATCH, "wrote": scratch, "read": echoed})
        self.report["compared"] += 1
        if wrong:
            self.report["mismatches"] = wrong
            raise CheckFailed(f"the read-back at {self.engine.target()} differs, it may come from another unit")


def save(engine, path, coefficients_path=None):
    words = unit_build(engine)
    upgrade_build = bool(words[reg.BUILD_ID] & reg.BUILD_UPGRADE)
    coefficients = None
    if coefficients_path is not None:
        source = read_file(coefficients_path)
        if has_write_only(source):
            raise FileError(f"{coefficients_path}: holds coefficients = \"{WRITE_ONLY}\", not the arrays")
        coefficients = [entry["coefficients"] for entry in source["compressor"]]
    steps = plan(blank_config(upgrade_build), upgrade_build, True)
    addresses = [word.address for word in readable(steps)] + [word.address for word in steps["network"]]
    values = read_words(engine, addresses)
    config = from_words(values, upgrade_build, coefficients)
    version = words[reg.VERSION]
    comments = [f"Saved by cmdu from the unit at {engine.target()}",
                f"BUILD_ID 0x{words[reg.BUILD_ID]:08X}, VERSION {version >> 16}.{version & 0xFFFF}"]
    write_file(path, config, comments)
    return {"file": path, "words": len(addresses)}
