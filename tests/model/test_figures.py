# ==========================================================================
# test_figures.py   Detection, compressor power and upgrade bars on scenes
# ==========================================================================

import math

import numpy as np
import pytest

from model import compressor, fuzzy, link, scenes
from scene_runs import scene_run

CLUTTER_BAR = 0.90
WEATHER_BAR = 0.03
POWER_BAR_DB = 0.05

NAMES = scenes.scene_names()
WITH_CLUTTER = [n for n in NAMES if scenes.load(n).get("clutter")]
WITH_WEATHER = [n for n in NAMES if scenes.load(n).get("weather")]


def forms(names, misses=None):
    """Short forms for CI and full forms under the full marker."""
    misses = misses or {}
    cases = []
    for short in (True, False):
        for name in names:
            marks = list(misses.get((name, short), []))
            if not short:
                marks.append(pytest.mark.full)
            cases.append(pytest.param(name, short, marks=marks,
                                      id=f"{name}-{'short' if short else 'full'}"))
    return cases


# ==========================================================================
# Gate classes and counts
# ==========================================================================

def classify(truth):
    """1 clutter gate, 2 weather-only gate, 0 other, from the expected powers."""
    w = np.asarray(truth["weather_out"], dtype=np.float64)
    c = np.asarray(truth["clutter_out"], dtype=np.float64)
    n = float(truth["noise_out"])
    clutter = (c >= 10 ** 0.5 * w) & (c >= 10 * n) & (c > 0)
    weather = ((c == 0) | (c <= 0.01 * w)) & (w >= n)
    return np.where(clutter, 1, np.where(weather, 2, 0))


def ratio_db(a, b):
    return f"{10 * math.log10(a / b):6.1f} dB" if a > 0 and b > 0 else "  none   "


def detection(name, short):
    run = scene_run(name, short)
    truth = run["built"]["truth"]
    counts = {"clutter": 0, "clutter_flagged": 0, "weather": 0, "weather_flagged": 0}
    misses = []
    for done in run["shipped"].flag_maps:
        desc = done["desc"]
        if not desc["flags"] & 1:
            continue
        gate_truth = truth[(desc["beam"], desc["sweep"], desc["radial"])]
        kind = classify(gate_truth)
        flag = (np.asarray(done["flags"]) >> 15) & 1
        counts["clutter"] += int(np.sum(kind == 1))
        counts["clutter_flagged"] += int(np.sum((kind == 1) & (flag == 1)))
        counts["weather"] += int(np.sum(kind == 2))
        counts["weather_flagged"] += int(np.sum((kind == 2) & (flag == 1)))
        for label, gates in (("missed", np.flatnonzero((kind == 1) & (flag == 0))),
                             ("false", np.flatnonzero((kind == 2) & (flag == 1)))):
            for g in gates:
                w, c = gate_truth["weather_out"][g], gate_truth["clutter_out"][g]
                n = gate_truth["noise_out"]
                misses.append(f"{label:6s} beam {desc['beam']} sweep {desc['sweep']} "
                              f"radial {desc['radial']:3d} gate {g:4d}  CSR {ratio_db(c, w)}  "
                              f"CNR {ratio_db(c, n)}  SNR {ratio_db(w, n)}")
    return counts, misses


@pytest.mark.parametrize("name, short", forms(WITH_CLUTTER))
def test_clutter_gates_flagged(name, short):
    counts, misses = detection(name, short)
    for line in misses:
        if line.startswith("missed"):
            print(line)
    assert counts["clutter"] > 0, "scene has no clutter gate to judge"
    share = counts["clutter_flagged"] / counts["clutter"]
    assert share >= CLUTTER_BAR, \
        f"{name}: {100 * share:.2f}% of {counts['clutter']} clutter gates flagged"


# The read-out pair and end pass scenes above 3,000 Hz run faster than the
# requirements' PRF, for which the shipped decision set is derived, and more
# weather gates pass its shapes there.
def above_prf(figures):
    return [pytest.mark.xfail(reason=f"above the 3,000 Hz of the shipped set: {figures} of weather-only "
                                     "gates flagged")]


ABOVE_PRF = {("readout_pair_4687", True): above_prf("6.20%"), ("readout_pair_4687", False): above_prf("6.88%"),
             ("readout_pair_4386", True): above_prf("6.10%"), ("readout_pair_4386", False): above_prf("5.44%"),
             ("end_pass_4687", True): above_prf("5.95%"), ("end_pass_4687", False): above_prf("6.87%")}


@pytest.mark.parametrize("name, short", forms(WITH_WEATHER, ABOVE_PRF))
def test_weather_gates_not_flagged(name, short):
    counts, misses = detection(name, short)
    for line in misses:
        if line.startswith("false"):
            print(line)
    assert counts["weather"] > 0, "scene has no weather-only gate to judge"
    share = counts["weather_flagged"] / counts["weather"]
    assert share <= WEATHER_BAR, \
        f"{name}: {100 * share:.2f}% of {counts['weather']} weather-only gates flagged"


# ==========================================================================
# Compressor output power against a double-precision filter
# ==========================================================================

def double_filter(x, taps, shift):
    """y[g] = sum_k taps[k] x[g+k] with zeros past the last gate, in float64."""
    reversed_taps = np.asarray(taps, dtype=np.complex128)[::-1]
    return np.array([np.convolve(pulse, reversed_taps)[47:47 + len(pulse)] for pulse in x]) / 2.0 ** shift


@pytest.mark.parametrize("name, short", forms(NAMES))
def test_compressor_power_per_radial(name, short):
    run = scene_run(name, short)
    config = run["scene"].config
    rows = []
    for b, beam in enumerate(run["built"]["beams"]):
        frames = np.asarray(beam["frames"])
        keys = [(int(f[1]) >> 16, int(f[1]) & 0xFFFF) for f in frames]
        h, v = link.unpack_samples(frames[:, 1 + 8:-1].astype(np.int64))
        for key in sorted(set(keys)):
            rows_of_radial = [j for j, k in enumerate(keys) if k == key]
            for pol, samples in enumerate((h, v)):
                x = samples[rows_of_radial]
                comp = 2 * b + pol
                yi, yq, _ = compressor.compress(x[..., 0], x[..., 1], config["coef_re"][comp],
                                                config["coef_im"][comp], config["shift"])
                fixed = float(np.sum(yi.astype(np.float64) ** 2 + yq.astype(np.float64) ** 2))
                y = double_filter(x[..., 0] + 1j * x[..., 1], config["taps"][comp], config["shift"])
                double = float(np.sum(np.abs(y) ** 2))
                rows.append((10 * math.log10(fixed / double), b, key, "HV"[pol]))
    assert len(rows) == 2 * (4 * len(run["built"]["plan"]) - len(run["built"]["lost"]))
    worst = max(rows, key=lambda r: abs(r[0]))
    print(f"{name}: worst {worst[0]:+.4f} dB on beam {worst[1]} sweep {worst[2][0]} "
          f"radial {worst[2][1]} {worst[3]} of {len(rows)}")
    bad = [r for r in rows if not abs(r[0]) <= POWER_BAR_DB]
    assert not bad, f"{len(bad)} radials beyond {POWER_BAR_DB} dB, worst {worst}"


# ==========================================================================
# Field upgrade with the shipped decision
# ==========================================================================

@pytest.mark.parametrize("name, short", forms(NAMES))
def test_upgrade_reproduces_flag_map(name, short):
    run = scene_run(name, short)
    shipped, upgraded = run["shipped"].flag_maps, run["upgraded"].flag_maps
    assert len(shipped) == len(upgraded) > 0
    for old, new in zip(shipped, upgraded):
        assert old["desc"] == new["desc"]
        assert np.array_equal(old["flags"], new["flags"]), old["desc"]
    if name in WITH_WEATHER:
        assert any(np.any(m["features"]["SDRHO"]) for m in upgraded), "SDRHO never computed"


def test_upgrade_check_sees_a_rhohv_weight():
    run = scene_run("stationary_clutter")
    params = dict(run["scene"].config["fuzzy"])
    weights = [int(w) for w in params["weight"][0]]
    weights[5] = 255
    params["weight"] = [weights, weights]
    params["table"] = [list(t) for t in params["table"]]
    params["table"][5] = [255] * 256
    changed = 0
    for old, new in zip(run["shipped"].flag_maps, run["upgraded"].flag_maps):
        words = fuzzy.flags(new["features"], params, new["desc"]["elev_index"], upgrade=True)
        changed += int(np.sum((words >> 15) != (old["flags"] >> 15)))
    assert changed > 0


def test_figures_report_skips_radials_past_a_lost_sweep_end():
    # The close past a lost sweep end has no truth; the figures tool must
    # leave it out as invalid and still count the scene
    from model import figures
    row = figures.scene_figures("sweep_end_lost", True, False)
    assert row["clutter"] > 0 and row["weather"] > 0
