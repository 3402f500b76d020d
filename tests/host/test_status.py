# ==========================================================================
# test_status.py   status against the registers of the fake unit
# ==========================================================================

import re
import time

from fake_unit import Timing
import protocol as p


def load_health(unit):
    """Register values with something to show in every item."""
    unit.reset_bits = 0x01
    unit.status_bits = 0b1000_0101
    unit.ctl.update({0x0030: 7, 0x0031: 0, 0x0032: 3, 0x0210: 1000, 0x0211: 2, 0x0212: 5, 0x0213: 6,
                     0x0215: 8, 0x0216: 9, 0x0217: 10, 0x0218: 11})
    for beam in range(4):
        unit.ctl[0x0020 + 4 * beam] = 100000 + beam
        unit.ctl[0x0021 + 4 * beam] = 10 + beam
        unit.ctl[0x0022 + 4 * beam] = 20 + beam
        unit.ctl[0x0023 + 4 * beam] = 30 + beam
        unit.ctl[0x0034 + beam] = beam
        unit.readonly[0x0108 + beam] = ((40 + beam) << 16) | (500 + beam)
        unit.readonly[0x010C + beam] = 60 + beam
    unit.readonly[0x0103] = 1 << 17
    unit.readonly[0x0104] = (1 << 31) | 25600
    unit.readonly[0x0105] = 25600
    unit.readonly[0x0110] = 4
    unit.readonly[0x0111] = (3 << 16) | (2 << 8) | 1
    unit.readonly[0x01C4] = (0b0101 << 16) | 17
    unit.readonly[0x01C5] = 0b0110
    unit.dsp[0x01C2] = 1
    for c in range(8):
        unit.dsp[0x0140 + 4 * c] = (c & 1) | ((c + 3) << 8)
        unit.readonly[0x0141 + 4 * c] = (c & 1) | ((c + 3) << 8) | ((100 + c) << 16)
        unit.readonly[0x0142 + 4 * c] = 1000 * c


def expected(unit):
    beams = []
    for b in range(4):
        side_bit = 0 if b < 2 else 1
        if unit.reset_bits >> side_bit & 1:
            state = "in reset"
        elif unit.status_bits >> (2 + side_bit) & 1:
            state = "clock lost"
        else:
            state = "locked" if unit.status_bits >> (4 + b) & 1 else "unlocked"
        interval = unit.readonly.get(0x0104 + b, 0)
        beams.append({
            "state": state, "frames": 100000 + b, "crc_errors": 10 + b, "lock_losses": 20 + b, "cut": 30 + b,
            "acc_faults": b, "lane_fault": b == 1, "radials_valid": 500 + b, "radials_invalid": 40 + b,
            "discarded": 60 + b, "interval": interval & 0xFFFFFF if interval >> 31 else None,
            "bank": 0b0110 >> b & 1, "weight_set": None,
        })
    return {
        "build_id": p.SHIPPING_BUILD, "build": "shipping", "version": p.VERSION_TEXT, "pll_a_locked": True,
        "pll_b_locked": False, "pll_b_losses": 3, "in_reset": ["link_left"],
        "sides": {"left": {"clock_lost": True, "losses": 7}, "right": {"clock_lost": False, "losses": 0}},
        "beams": beams,
        "sequencer": {"enabled": True, "timeouts": 4, "closes_lost": 1, "entries_dropped": 2, "sent_invalid": 3},
        "compressors": [{"bank": c & 1, "shift": c + 3, "high_water": 100 + c, "saturated": 1000 * c}
                        for c in range(8)],
        "decision": {"upgrade_build": False, "bank_select": 1, "words_lost": 17, "passes_pending": 0b0101},
        "ethernet": {"frames_sent": 1000, "dropped": 2, "bad_frames": 5, "arp_replies": 6, "replays": 8,
                     "stale": 9, "command_dropped": 10, "arp_dropped": 11},
        "flash": {"id": 0xEF7018, "protect": 0x600094, "faults": [], "busy": False, "reboot_pending": False},
        "boot": {"state": 1, "name": "none", "ticks_left": 0},
    }


def subset_differences(want, got, prefix=""):
    out = []
    if isinstance(want, dict):
        if not isinstance(got, dict):
            return [f"{prefix or 'status'}: {got!r} is not an object"]
        for key, value in want.items():
            if key not in got:
                out.append(f"{prefix}{key} missing")
            else:
                out += subset_differences(value, got[key], f"{prefix}{key}.")
    elif isinstance(want, list) and want and isinstance(want[0], dict):
        if not isinstance(got, list) or len(got) != len(want):
            return [f"{prefix.rstrip('.')}: {got!r}"]
        for index, (w, g) in enumerate(zip(want, got)):
            out += subset_differences(w, g, f"{prefix}{index}.")
    elif want != got:
        out.append(f"{prefix.rstrip('.')}: {got!r}, want {want!r}")
    return out


def test_status_items(unit, cmdu, plant):
    load_health(unit)
    want = expected(unit)
    if plant:
        want["beams"][2]["state"] = "locked"
    result = cmdu("status")
    assert result.code == 0, result.describe()
    status = result.json()
    assert not subset_differences(want, status), subset_differences(want, status)
    assert status["flash"]["part"].startswith("W25Q128JV")
    assert status["ethernet"]["commands"] >= 1
    assert 0 <= status["uptime_ms"] < 60000


def test_status_text_form(unit, cmdu, plant):
    load_health(unit)
    result = cmdu("status", json=False)
    assert result.code == 0, result.describe()
    lines = result.out.splitlines()
    keys = [line.split(" ", 1)[0] for line in lines]
    for pattern in (rf"build_id 0x{p.SHIPPING_BUILD:08x}", r"beams\.2\.state unlocked", r"beams\.1\.lane_fault true",
                    r"flash\.protect 0x0*600094", r"flash\.id 0x0*ef7018", r"beams\.2\.interval null",
                    r"beams\.0\.interval 25600"):
        if plant and pattern.startswith("beams\\.2"):
            pattern = r"beams\.2\.state locked"
        assert any(re.fullmatch(pattern, line.strip(), re.I) for line in lines), pattern
    assert keys.index("build_id") < keys.index("beams.0.state") < keys.index("flash.id") < keys.index("boot.state")


def test_status_dsp_in_reset(unit, cmdu, plant):
    unit.soft_dsp = not plant
    result = cmdu("status")
    assert result.code == 0, result.describe()
    status = result.json()
    assert status["in_reset"] == ["dsp"]
    assert status["sequencer"]["enabled"] is None
    assert all(c["bank"] is None for c in status["compressors"])
    assert status["decision"]["bank_select"] is None
    assert status["beams"][0]["radials_valid"] is None
    assert status["beams"][0]["frames"] == 0


def test_status_flash_port_starting(units, cmdu, plant):
    unit = units(timing=Timing(power_on=30.0, record_read=30.0, identify_end=30.0))
    if plant:
        unit.port_ready_at = 0
    result = cmdu("status")
    assert result.code == 0, result.describe()
    status = result.json()
    assert status["flash"]["id"] is None and status["boot"]["state"] is None
    assert status["build_id"] == p.SHIPPING_BUILD


def test_status_of_a_unit_that_is_not_cmdu(unit, cmdu, plant):
    unit.ctl[p.ID] = p.ID_VALUE if plant else 0x12345678
    result = cmdu("status")
    assert result.code == 7, result.describe()


def test_status_notes_a_build_bit_that_disagrees(unit, cmdu, plant):
    unit.readonly[0x01C5] = 0x100 if not plant else 0
    result = cmdu("status")
    assert result.code == 0, result.describe()
    notes = [line for line in result.err.splitlines() if line.startswith("cmdu:")]
    assert notes, "no note of the build bit"
    assert result.json()["decision"]["upgrade_build"] is True


def test_status_waits_out_nothing_and_judges_nothing(unit, cmdu, plant):
    unit.status_bits = 0x00
    unit.readonly[0x0103] = 0xF << 16
    started = time.monotonic()
    result = cmdu("status")
    assert result.code == (1 if plant else 0), result.describe()
    assert time.monotonic() - started < 10
