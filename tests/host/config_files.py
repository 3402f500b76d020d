# ==========================================================================
# config_files.py   Configuration files and their register words
# ==========================================================================

import copy
import random

FEATURES = ("tdbz", "spin", "sdzdr", "sdphi", "cpa")
NETWORK_DEFAULT = {"unit_mac": "02:00:00:00:00:0a", "unit_ip": "192.0.2.10", "command_port": 7000,
                   "host_mac": "02:00:00:00:00:01", "host_ip": "192.0.2.1", "data_port": 7001}


def compressor_index(beam, polarization):
    return 2 * beam + (1 if polarization == "v" else 0)


def sample(seed=5, taps=48, upgrade=True, neutral=True):
    """A configuration with every key of the file format, its values drawn
    inside their ranges."""
    rng = random.Random(seed)
    config = {
        "format": 1,
        "network": dict(NETWORK_DEFAULT),
        "sequencer": {"enable": True, "skew": 12000, "timeout": 240000},
        "converter": {
            "noise_h": rng.randrange(1 << 32), "noise_v": rng.randrange(1 << 32), "sig_thr": rng.randrange(1 << 32),
            "cal_dbz": rng.randrange(-32768, 32768), "cal_zdr": rng.randrange(-32768, 32768),
            "phi_offset": rng.randrange(65536),
            "range_correction": [rng.randrange(-32768, 32768) for _ in range(1024)],
        },
        "compressor": {},
        "decision": {"spin_threshold": rng.randrange(256), "threshold": rng.randrange(1, 256), "bank": 0,
                     "shift": {name: rng.randrange(32) for name in FEATURES}},
    }
    for beam in range(4):
        config["compressor"][f"beam{beam}"] = {}
        for polarization in "hv":
            entry = {"bank": rng.randrange(2), "shift": rng.randrange(32)}
            for bank in range(2):
                for part in ("real", "imag"):
                    entry[f"bank{bank}_{part}"] = [rng.randrange(-131072, 131072) for _ in range(taps)]
            config["compressor"][f"beam{beam}"][polarization] = entry
    for bank in range(2):
        config["decision"][f"bank{bank}"] = {
            "membership": {name: [rng.randrange(256) for _ in range(256)] for name in FEATURES},
            "weight": {name: rng.randrange(256) for name in FEATURES},
        }
    if upgrade:
        config["upgrade"] = neutral_upgrade(config) if neutral else upgrade_section(rng)
    return config


def neutral_upgrade(config):
    section = {"sdrho_shift": 0}
    for bank in range(2):
        weights = dict(config["decision"][f"bank{bank}"]["weight"])
        section[f"bank{bank}"] = {"elevation_mask": 0, "sdrho_membership": [0] * 256, "sdrho_weight": 0,
                                  "weight_set1": {**weights, "sdrho": 0}}
    return section


def upgrade_section(rng):
    section = {"sdrho_shift": rng.randrange(32)}
    for bank in range(2):
        section[f"bank{bank}"] = {
            "elevation_mask": rng.randrange(1 << 32),
            "sdrho_membership": [rng.randrange(256) for _ in range(256)],
            "sdrho_weight": rng.randrange(1, 256),
            "weight_set1": {name: rng.randrange(256) for name in FEATURES + ("sdrho",)},
        }
    return section


def changed(config, path, value):
    out = copy.deepcopy(config)
    node = out
    parts = path.split(".")
    for part in parts[:-1]:
        node = node[part]
    if value is None:
        del node[parts[-1]]
    else:
        node[parts[-1]] = value
    return out


# ==========================================================================
# TOML writer of the tests' own
# ==========================================================================

def _value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, int):
        return str(value)
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, list):
        return "[" + ", ".join(_value(v) for v in value) + "]"
    raise TypeError(type(value))


def to_toml(config):
    lines = []

    def table(name, node):
        scalars = [(k, v) for k, v in node.items() if not isinstance(v, dict)]
        tables = [(k, v) for k, v in node.items() if isinstance(v, dict)]
        if scalars and name:
            lines.append(f"\n[{name}]")
        for key, value in scalars:
            lines.append(f"{key} = {_value(value)}")
        for key, value in tables:
            table(f"{name}.{key}" if name else key, value)

    table("", config)
    return "\n".join(lines).lstrip("\n") + "\n"


def write(config, path):
    with open(path, "w") as handle:
        handle.write(to_toml(config))
    return path


# ==========================================================================
# Register words of a configuration
# ==========================================================================

def twos(value, bits):
    return value & ((1 << bits) - 1)


def ip_word(text):
    a, b, c, d = (int(x) for x in text.split("."))
    return (a << 24) | (b << 16) | (c << 8) | d


def mac_words(text):
    value = int(text.replace(":", ""), 16)
    return value >> 32, value & 0xFFFFFFFF


def network_words(config):
    net = config["network"]
    unit_hi, unit_lo = mac_words(net["unit_mac"])
    host_hi, host_lo = mac_words(net["host_mac"])
    return {0x0200: unit_hi, 0x0201: unit_lo, 0x0202: ip_word(net["unit_ip"]), 0x0203: net["command_port"],
            0x0204: host_hi, 0x0205: host_lo, 0x0206: ip_word(net["host_ip"]), 0x0207: net["data_port"]}


def readable_words(config, upgrade):
    """Every word that the file sets and that reads back, by address, in the
    width of its field, as the unit holds it after the load."""
    words = {0x0100: config["sequencer"]["skew"], 0x0101: config["sequencer"]["timeout"],
             0x0102: int(config["sequencer"]["enable"])}
    converter = config["converter"]
    for offset, key in enumerate(("noise_h", "noise_v", "sig_thr")):
        words[0x0180 + offset] = converter[key]
    words[0x0183] = twos(converter["cal_dbz"], 16)
    words[0x0184] = twos(converter["cal_zdr"], 16)
    words[0x0185] = converter["phi_offset"]
    for gate, value in enumerate(converter["range_correction"]):
        words[0x2000 + gate] = twos(value, 16)
    decision = config["decision"]
    words[0x01C0] = decision["spin_threshold"]
    words[0x01C1] = decision["threshold"]
    words[0x01C2] = decision["bank"]
    for f, name in enumerate(FEATURES):
        words[0x01C8 + f] = decision["shift"][name]
        for bank in range(2):
            for i, value in enumerate(decision[f"bank{bank}"]["membership"][name]):
                words[0x3000 + 0x800 * bank + 0x100 * f + i] = value
            words[0x01D0 + 0x10 * bank + f] = decision[f"bank{bank}"]["weight"][name]
    for beam in range(4):
        for polarization in "hv":
            entry = config["compressor"][f"beam{beam}"][polarization]
            words[0x0140 + 4 * compressor_index(beam, polarization)] = entry["bank"] | (entry["shift"] << 8)
    if upgrade and "upgrade" in config:
        section = config["upgrade"]
        words[0x01CD] = section["sdrho_shift"]
        words[0x01C3] = section["bank0"]["elevation_mask"]
        words[0x01C6] = section["bank1"]["elevation_mask"]
        for bank in range(2):
            part = section[f"bank{bank}"]
            for i, value in enumerate(part["sdrho_membership"]):
                words[0x3000 + 0x800 * bank + 0x500 + i] = value
            words[0x01D5 + 0x10 * bank] = part["sdrho_weight"]
            for f, name in enumerate(FEATURES + ("sdrho",)):
                words[0x01D8 + 0x10 * bank + f] = part["weight_set1"][name]
    return words


def coefficient_words(config):
    """Every coefficient word, taps that the file leaves out as zero."""
    words = {}
    for beam in range(4):
        for polarization in "hv":
            c = compressor_index(beam, polarization)
            entry = config["compressor"][f"beam{beam}"][polarization]
            for bank in range(2):
                for part_index, part in enumerate(("real", "imag")):
                    taps = entry[f"bank{bank}_{part}"]
                    for k in range(48):
                        value = taps[k] if k < len(taps) else 0
                        words[0x1000 + 0x100 * c + 0x80 * bank + 2 * k + part_index] = twos(value, 18)
    return words
