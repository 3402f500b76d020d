# ==========================================================================
# unit_config.py   Shipped configuration file of the host utility
# ==========================================================================

import argparse
import os
import sys

from . import decision, registers, scenes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HOST = os.path.join(ROOT, "host")
if HOST not in sys.path:
    sys.path.insert(0, HOST)

from cmdu_host import config as unit_file  # noqa: E402

FEATURE_COUNT = len(unit_file.FEATURES)
OUTPUTS = {"shipped": os.path.join(ROOT, "cfg", "unit.toml"),
           "upgrade": os.path.join(ROOT, "cfg", "upgrade.toml")}
TITLES = {"shipped": "Shipped configuration of the unit",
          "upgrade": "Configuration with the upgrade decision set"}


def default_scene():
    """Scene with every generator default: filter, shift, converter
    registers, range correction and the shipped decision set."""
    return scenes.Scene({"name": "defaults", "seed": 0, "full": {}})


def configuration(decision_name):
    scene = default_scene()
    config = scene.config
    taps = [(list(map(int, real)), list(map(int, imaginary)))
            for real, imaginary in zip(config["coef_re"], config["coef_im"])]
    moments = config["moments"]
    params = scenes.load_params() if decision_name == "shipped" else decision.load_upgrade_set()

    out = {"format": 1,
           "network": {"unit_mac": int(config["network"]["unit_mac"].replace(":", ""), 16),
                       "unit_ip": registers.ip_word(config["network"]["unit_ip"]),
                       "command_port": config["network"]["command_port"],
                       "host_mac": int(config["network"]["host_mac"].replace(":", ""), 16),
                       "host_ip": registers.ip_word(config["network"]["host_ip"]),
                       "data_port": config["network"]["data_port"]},
           "sequencer": {"enable": True, "skew": registers.cycles(config["skew_allow"]),
                         "timeout": registers.cycles(config["timeout"])},
           "converter": {key: int(moments[key]) for key in ("noise_h", "noise_v", "sig_thr", "cal_dbz",
                                                            "cal_zdr", "phi_offset")}}
    out["converter"]["range_correction"] = [int(value) for value in config["rc"]]

    # The matched filter goes into both banks, so that a bank switch
    # without a new filter changes nothing
    out["compressor"] = [{"bank": 0, "shift": int(config["shift"]), "coefficients": [pair, pair]}
                         for pair in taps]

    weights = [int(w) for w in params["weight"][0][:FEATURE_COUNT]]
    tables = [[int(v) for v in table] for table in params["table"][:FEATURE_COUNT]]
    out["decision"] = {"spin_threshold": int(params["spin_thr"]), "threshold": int(params["threshold"]),
                       "bank": 0, "shift": [int(s) for s in params["shift"][:FEATURE_COUNT]]}
    for bank in range(2):
        out["decision"][f"bank{bank}"] = {"membership": [list(t) for t in tables], "weight": list(weights)}

    if decision_name == "shipped":
        out["upgrade"] = unit_file.neutral_upgrade(out)
    else:
        sdrho = unit_file.UPGRADE_FEATURES.index("sdrho")
        out["upgrade"] = {"sdrho_shift": int(params["shift"][sdrho])}
        for bank in range(2):
            out["upgrade"][f"bank{bank}"] = {
                "elevation_mask": int(params["elev_mask"]) & 0xFFFFFFFF,
                "sdrho_membership": [int(v) for v in params["table"][sdrho]],
                "sdrho_weight": int(params["weight"][0][sdrho]),
                "weight_set1": [int(w) for w in params["weight"][1][:sdrho + 1]]}
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.unit_config")
    parser.add_argument("--decision", choices=sorted(OUTPUTS), default="shipped")
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    path = args.out or OUTPUTS[args.decision]
    command = "python3 -m model.unit_config" + ("" if args.decision == "shipped" else " --decision upgrade")
    comments = ["=" * 74, f"{os.path.basename(path)}   {TITLES[args.decision]}", "=" * 74,
                f"Written by {command} from the model's shipped values."]
    unit_file.write_file(path, configuration(args.decision), comments)
    print(f"unit_config: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
