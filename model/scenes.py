# ==========================================================================
# scenes.py   Radar scene generator with known truth
# ==========================================================================

import json
import math
import os

import numpy as np

from . import link, waveform
from .compressor import TAPS
from .sequencer import BEAMS

GATES = link.GATES
GATE_KM = 0.048
FIRST_GATE_KM = 0.5
WAVELENGTH_M = 0.032
FRAME_LATENCY_NS = 20_000

# Truth classes. Powers are expected compressor outputs, range sidelobes
# included, so a gate next to strong clutter can be a mixed gate.
CLUTTER_CSR_DB = 5.0
CLUTTER_CNR_DB = 10.0
WEATHER_CSR_DB = -20.0
WEATHER_SNR_DB = 0.0

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases", "scenes")
SHIPPED = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "cfg", "shipped.json")

NETWORK = {"unit_mac": "02:00:00:00:00:0a", "unit_ip": "192.0.2.10", "command_port": 7000,
           "host_mac": "02:00:00:00:00:01", "host_ip": "192.0.2.1", "data_port": 7001}


def scene_names():
    return sorted(f[:-5] for f in os.listdir(CASES) if f.endswith(".json"))


def load(name):
    path = name if name.endswith(".json") else os.path.join(CASES, name + ".json")
    with open(path) as f:
        return json.load(f)


def load_params(path=SHIPPED):
    with open(path) as f:
        return json.load(f)


def ranges_km():
    return FIRST_GATE_KM + GATE_KM * np.arange(GATES)


# --------------------------------------------------------------------------
# Fields
# --------------------------------------------------------------------------

def weather_fields(spec, azimuth, beam):
    """Weather moments along one radial: dBZ, ZDR, PhiDP, rhoHV, v, width."""
    r = ranges_km()
    z_lin = np.zeros(GATES)
    for cell in spec["cells"]:
        da = (azimuth - cell["azimuth_deg"] + 180) % 360 - 180
        z_lin += 10 ** (cell["dbz"] / 10) * np.exp(
            -0.5 * ((r - cell["range_km"]) / cell["range_width_km"]) ** 2
            - 0.5 * (da / cell["azimuth_width_deg"]) ** 2)
    dbz = 10 * np.log10(np.maximum(z_lin, 1e-30)) - spec.get("beam_loss_db", 0.5) * beam
    zdr = np.clip(0.1 + 0.045 * (dbz - 15), 0.0, 3.5)
    kdp = np.where(dbz > 35, 0.1 * 10 ** (0.08 * (dbz - 35)), 0.0)
    phidp = spec.get("phidp_system_deg", 60.0) + 2 * np.cumsum(kdp) * GATE_KM
    rhohv = np.clip(0.995 - 0.002 * np.maximum(0, dbz - 35), 0.96, 0.995)
    wind = spec["wind"]
    velocity = wind["v_max"] * np.sin(2 * math.pi * r / wind["range_period_km"]
                                      + math.radians(azimuth) * wind["azimuth_cycles"])
    width = wind["width_min"] + (wind["width_max"] - wind["width_min"]) * 0.5 * (
        1 + np.sin(2 * math.pi * r / 37.0 + math.radians(azimuth) * 2))
    return {"dbz": dbz, "zdr": zdr, "phidp": phidp, "rhohv": rhohv,
            "velocity": velocity, "width": width}


def clutter_map(patch, index, seed):
    """Per-gate clutter properties of a patch, fixed in space: arrays over
    whole degrees of azimuth and gates."""
    rng = np.random.default_rng([seed, 7919, index])
    az0, az1 = patch["azimuth_deg"]
    g0 = int(round((patch["range_km"][0] - FIRST_GATE_KM) / GATE_KM))
    g1 = int(round((patch["range_km"][1] - FIRST_GATE_KM) / GATE_KM))
    shape = (az1 - az0 + 1, g1 - g0 + 1)
    mean, spread = patch["cnr_db"]
    cnr = np.minimum(rng.normal(mean, spread, shape), patch.get("cnr_max_db", 55.0))
    present = rng.random(shape) < patch["occupancy"]
    speed = rng.uniform(*patch.get("velocity_ms", (0, 0)), shape)
    speed *= np.where(rng.random(shape) < 0.5, -1, 1)
    return {"az0": az0, "g0": g0, "present": present, "cnr": cnr, "velocity": speed,
            "width": rng.uniform(*patch["width_ms"], shape),
            "zdr": rng.uniform(*patch["zdr_db"], shape),
            "phidp": rng.uniform(0, 360, shape),
            "rhohv": rng.uniform(*patch["rhohv"], shape),
            "beams": patch["beams"]}


def clutter_fields(maps, azimuth, beam):
    cnr = np.full(GATES, -np.inf)
    fields = {k: np.zeros(GATES) for k in ("velocity", "width", "zdr", "phidp", "rhohv")}
    for m in maps:
        if beam not in m["beams"]:
            continue
        row = int(round(azimuth)) - m["az0"]
        if row < 0 or row >= m["present"].shape[0]:
            continue
        span = slice(m["g0"], m["g0"] + m["present"].shape[1])
        here = m["present"][row]
        cnr[span] = np.where(here, m["cnr"][row], cnr[span])
        for k in fields:
            fields[k][span] = np.where(here, m[k][row], fields[k][span])
    fields["cnr"] = cnr
    return fields


# --------------------------------------------------------------------------
# Time series
# --------------------------------------------------------------------------

def doppler_series(rng, velocity, width, pulses, prf, count=1):
    """Unit-power complex series per gate with a Gaussian spectrum, from
    shaped white noise over four times the dwell."""
    length = max(64, 4 * pulses)
    freq = np.fft.fftfreq(length, 1.0 / prf)
    f_mean = 2 * velocity[:, None] / WAVELENGTH_M
    f_width = np.maximum(2 * width[:, None] / WAVELENGTH_M, 1e-3)
    shape = np.zeros((len(velocity), length))
    for alias in (-1, 0, 1):
        shape += np.exp(-0.5 * ((freq[None, :] + alias * prf - f_mean) / f_width) ** 2)
    shape /= shape.sum(axis=1, keepdims=True)
    out = []
    for _ in range(count):
        white = (rng.normal(size=shape.shape) + 1j * rng.normal(size=shape.shape)) / math.sqrt(2)
        series = np.fft.ifft(np.sqrt(shape) * white, axis=1) * length
        out.append(series[:, :pulses].T)
    return out


def dual_pol(rng, power, zdr_db, phidp_deg, rhohv, velocity, width, pulses, prf):
    """H and V scatterer amplitudes [pulses, gates] with the given moments."""
    z1, z2 = doppler_series(rng, velocity, width, pulses, prf, 2)
    amp_h = np.sqrt(power)
    amp_v = amp_h / np.sqrt(10 ** (zdr_db / 10))
    rho = np.clip(rhohv, 0, 1)
    h = amp_h * z1
    v = amp_v * (rho * z1 + np.sqrt(1 - rho ** 2) * z2) * np.exp(-1j * np.radians(phidp_deg))
    return h, v


# --------------------------------------------------------------------------
# Scene
# --------------------------------------------------------------------------

class Scene:
    def __init__(self, spec, short=False, params=None):
        self.spec = spec
        self.short = short
        self.form = spec["short" if short else "full"]
        self.seed = spec["seed"] + (1 if short else 0)
        self.params = params if params is not None else load_params()
        self.prf = spec.get("prf", 3000)
        self.prt_ns = int(round(1e9 / self.prf))
        self._waveform()
        self._registers()
        self.maps = [clutter_map(p, i, spec["seed"]) for i, p in enumerate(spec.get("clutter", []))]

    # ------------------------------------------------------------------

    def _waveform(self):
        wave = self.spec.get("waveform", {})
        self.pulse = waveform.chirp(TAPS, wave.get("bandwidth", 0.8), wave.get("taper", 0.25))
        self.taps = waveform.matched_taps(self.pulse)
        self.coef_re, self.coef_im = waveform.quantize_taps(self.taps)
        self.noise_in = self.spec.get("noise_lsb2", 256.0)
        self.shift = waveform.shift_for_noise(self.noise_in, self.coef_re, self.coef_im)
        self.noise_out = waveform.output_noise(self.noise_in, self.coef_re, self.coef_im, self.shift)

        # range response of the compressor to one gate's scatterer
        response = np.array([sum(self.taps[k] * self.pulse[k + d] for k in range(TAPS)
                                 if 0 <= k + d < TAPS) for d in range(-(TAPS - 1), TAPS)])
        self.response_power = np.abs(response / 2.0 ** self.shift) ** 2
        self.response_energy = float(self.response_power.sum())

    def _registers(self):
        r = ranges_km()
        self.rc = np.round(2000 * np.log10(r)).astype(np.int64)
        sensitivity = self.spec.get("sensitivity_dbz_1km", -15.0)
        self.cal_db = sensitivity - 10 * math.log10(self.noise_out)
        noise = int(round(self.noise_out + 1 / 6))
        fuzzy = {k: self.params[k] for k in ("shift", "table", "weight", "threshold",
                                             "spin_thr", "elev_mask")}
        self.config = {
            "coef_re": [self.coef_re] * 8, "coef_im": [self.coef_im] * 8,
            "taps": [self.taps] * 8, "shift": self.shift,
            "moments": {"noise_h": noise, "noise_v": noise,
                        "sig_thr": int(round(noise * 10 ** (self.spec.get("sig_thr_db", 0) / 10))),
                        "cal_dbz": int(round(100 * self.cal_db)), "cal_zdr": 0,
                        "phi_offset": 0},
            "rc": self.rc, "fuzzy": fuzzy, "upgrade": False,
            "skew_allow": 100_000, "timeout": 10_000_000,
            "network": dict(NETWORK),
        }

    # ------------------------------------------------------------------

    def radial_plan(self):
        """(sweep, radial, azimuth, N, flags) of every radial in scan order."""
        plan = []
        dwell = self.form.get("dwell", [[0, self.form.get("n", 16)]])
        sweeps = self.form.get("sweeps", 1)
        count = self.form["radials"]
        for s in range(sweeps):
            for r in range(count):
                n = [d[1] for d in dwell if d[0] <= r][-1]
                flags = (link.FLAG_SWEEP_START if r == 0 else 0) | \
                    (link.FLAG_SWEEP_END if r == count - 1 else 0)
                azimuth = self.form["first_azimuth_deg"] + r * self.spec.get("azimuth_step_deg", 1.0)
                plan.append({"sweep": self.spec.get("first_sweep", 1) + s, "radial": r,
                             "sweep_index": s, "azimuth": azimuth, "n": n, "flags": flags})
        return plan

    def elevation(self, sweep_index, beam):
        base = self.spec.get("elevation_deg", 0.5) + 4 * sweep_index
        return base + beam * self.spec.get("beam_spacing_deg", 1.0)

    def elev_index(self, sweep_index, beam):
        return (4 * sweep_index + beam) & 31

    def echo(self, rng, plan, beam, pulses):
        """Quantized H and V samples [pulses, gates, 2] and the truth powers."""
        azimuth = plan["azimuth"]
        r_h = np.zeros((pulses, GATES), dtype=np.complex128)
        r_v = np.zeros((pulses, GATES), dtype=np.complex128)
        weather_power = np.zeros(GATES)
        clutter_power = np.zeros(GATES)
        truth = {}

        if self.spec.get("weather"):
            w = weather_fields(self.spec["weather"], azimuth, beam)
            out_power = 10 ** ((w["dbz"] - self.cal_db - self.rc / 100) / 10)
            weather_power = out_power / self.response_energy
            h, v = dual_pol(rng, weather_power, w["zdr"], w["phidp"], w["rhohv"],
                            w["velocity"], w["width"], pulses, self.prf)
            r_h += h
            r_v += v
            truth.update({"w_" + k: val for k, val in w.items()})

        if self.maps:
            c = clutter_fields(self.maps, azimuth, beam)
            present = np.isfinite(c["cnr"])
            out_power = np.where(present, self.noise_out * 10 ** (np.where(present, c["cnr"], 0) / 10), 0)
            clutter_power = out_power / self.response_energy
            if present.any():
                h, v = dual_pol(rng, clutter_power, c["zdr"], c["phidp"], c["rhohv"],
                                c["velocity"], c["width"], pulses, self.prf)
                r_h += h
                r_v += v

        samples = []
        for scatter in (r_h, r_v):
            x = np.fft.ifft(np.fft.fft(scatter, 2 * GATES, axis=1)
                            * np.fft.fft(self.pulse, 2 * GATES)[None, :], axis=1)[:, :GATES]
            x += (rng.normal(size=x.shape) + 1j * rng.normal(size=x.shape)) * math.sqrt(self.noise_in / 2)
            i = np.floor(x.real + 0.5)
            q = np.floor(x.imag + 0.5)
            samples.append(np.stack([i, q], axis=-1))
        raw = np.stack(samples)
        clipped = int(np.sum((raw < -32768) | (raw > 32767)))
        raw = np.clip(raw, -32768, 32767).astype(np.int64)

        spread = lambda p: np.convolve(p, self.response_power[::-1], mode="same")
        truth["weather_out"] = spread(weather_power)
        truth["clutter_out"] = spread(clutter_power)
        truth["noise_out"] = self.noise_out
        truth["clipped"] = clipped
        return raw[0], raw[1], truth

    # ------------------------------------------------------------------

    def build(self):
        """Link frames per beam, outages and truth per (beam, sweep, radial)."""
        rng = np.random.default_rng(self.seed)
        plan = self.radial_plan()
        events = self.form.get("link", [])
        skew = self.spec.get("skew_ns", [0, 20_000, 50_000, 10_000])
        omit = set()
        for e in events:
            if e["kind"] == "omit":
                first, last = e["pulse"] if isinstance(e["pulse"], list) else (e["pulse"], e["pulse"])
                omit |= {(e["radial"], p, b) for p in range(first, last + 1) for b in e["beams"]}
        delay = {(e["radial"], e["pulse"], e["beam"]): int(e["delay_us"] * 1000)
                 for e in events if e["kind"] == "delay"}

        starts = [[] for _ in range(BEAMS)]
        frames = [[] for _ in range(BEAMS)]
        truth = {}
        frame_index = {}
        lost = set()
        slot = 0
        for number, radial in enumerate(plan):
            if radial["flags"] & link.FLAG_SWEEP_START and number:
                slot += self.spec.get("sweep_gap_pulses", 3)
            n = radial["n"]
            times = (slot + np.arange(n)) * self.prt_ns
            slot += n
            for b in range(BEAMS):
                h, v, t = self.echo(rng, radial, b, n)
                truth[(b, radial["sweep"], radial["radial"])] = t
                headers = []
                for p in range(n):
                    headers.append({"sweep": radial["sweep"], "radial": radial["radial"],
                                    "beam": b, "flags": radial["flags"], "pulse": p, "n": n,
                                    "gates": GATES,
                                    "azimuth": int(round(radial["azimuth"] * 65536 / 360)) & 0xFFFF,
                                    "elevation": int(round(self.elevation(radial["sweep_index"], b)
                                                           * 65536 / 360)) & 0xFFFF,
                                    "elev_index": self.elev_index(radial["sweep_index"], b),
                                    "time": int(times[p]) // 10})
                built = link.make_frames(headers, h, v)
                for p in range(n):
                    if (radial["radial"], p, b) in omit and radial["sweep_index"] == 0:
                        continue
                    start = int(times[p]) + FRAME_LATENCY_NS + skew[b]
                    start += delay.get((radial["radial"], p, b), 0) if radial["sweep_index"] == 0 else 0
                    frame_index[(b, number, p)] = start
                    starts[b].append(start)
                    frames[b].append(built[p])
                if not any((b, number, p) in frame_index for p in range(n)):
                    lost.add((b, radial["sweep"], radial["radial"]))

        beams = []
        for b in range(BEAMS):
            order = np.argsort(starts[b], kind="stable")
            beams.append({"starts": np.asarray(starts[b], dtype=np.int64)[order],
                          "frames": np.asarray(frames[b], dtype=np.uint32)[order]})

        outages, side_stops = [], []
        for e in events:
            if e["kind"] not in ("drop", "reset"):
                continue
            number = [i for i, r in enumerate(plan) if r["radial"] == e["radial"]][0]
            anchor_beam = e["beam"] if e["kind"] == "drop" else 2 * e["side"]
            t0 = frame_index[(anchor_beam, number, e["pulse"])] + int(e["offset_us"] * 1000)
            t1 = t0 + int(e["duration_us"] * 1000)
            if e["kind"] == "drop":
                outages.append((e["beam"], t0, t1, "drop"))
            else:
                for b in (2 * e["side"], 2 * e["side"] + 1):
                    outages.append((b, t0, t1, "reset"))
                side_stops.append(("LR"[e["side"]], t0, t1 - t0))
        check_outages(beams, outages)
        return {"beams": beams, "outages": outages, "side_stops": side_stops,
                "truth": truth, "plan": plan, "lost": lost}


def check_outages(beams, outages, margin=2000):
    """Outage edges must be clear of frame edges and header words, where the
    receiver's outcome would depend on the exact word."""
    for beam, t0, t1, _ in outages:
        starts = beams[beam]["starts"]
        ends = starts + link.FRAME_WORDS * link.WORD_NS
        for t in (t0, t1):
            near = np.any(np.abs(starts - t) < margin) or np.any(np.abs(ends - t) < margin)
            if near:
                raise ValueError(f"outage edge at {t} ns on beam {beam} is too close to a frame edge")


# --------------------------------------------------------------------------
# Truth classes
# --------------------------------------------------------------------------

def classes(truth):
    """Per gate: 1 clutter gate, 2 weather-only gate, 0 neither."""
    w = truth["weather_out"]
    c = truth["clutter_out"]
    n = truth["noise_out"]
    with np.errstate(divide="ignore"):
        csr = 10 * np.log10(np.maximum(c, 1e-300) / np.maximum(w, 1e-300))
        cnr = 10 * np.log10(np.maximum(c, 1e-300) / n)
        snr = 10 * np.log10(np.maximum(w, 1e-300) / n)
    clutter = (csr >= CLUTTER_CSR_DB) & (cnr >= CLUTTER_CNR_DB)
    weather = ((c == 0) | (csr <= WEATHER_CSR_DB)) & (snr >= WEATHER_SNR_DB)
    return np.where(clutter, 1, np.where(weather, 2, 0))
