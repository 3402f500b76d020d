# ==========================================================================
# test_configure.py   configure and save against the fake unit
# ==========================================================================

import os
import re
import time
import tomllib

import pytest

import config_files as cf
from fake_unit import Hook, LoseReply
from protocol import IN_RESET, OK
import protocol as p

NEW_UNIT = ("198.51.100.20", 7100)


def unit_words(unit, addresses):
    with unit.lock:
        return {a: unit.read_word(a)[1] for a in addresses}


def writes_in(unit, since=0):
    """(address, value) of every word written with status 0, in order."""
    out = []
    for entry in unit.executed()[since:]:
        if entry.command.writes and entry.status == OK:
            out += [(entry.command.address + i, w) for i, w in enumerate(entry.command.data)]
    return out


def check_loaded(unit, config, upgrade):
    words = cf.readable_words(config, upgrade)
    found = unit_words(unit, words)
    wrong = [a for a in words if found[a] != words[a]]
    assert not wrong, f"{len(wrong)} words differ, first 0x{wrong[0]:04X}: {found[wrong[0]]} want {words[wrong[0]]}"
    coefficients = cf.coefficient_words(config)
    wrong = [a for a in coefficients if unit.coefficients.get(a) != coefficients[a]]
    assert not wrong, f"{len(wrong)} coefficient words differ, first 0x{wrong[0]:04X}"


# ==========================================================================
# Load
# ==========================================================================

@pytest.mark.parametrize("build", [p.SHIPPING_BUILD, p.UPGRADE_BUILD], ids=["shipping", "upgrade"])
def test_configure_loads_every_word(units, cmdu, plant, tmp_path, build):
    unit = units(build=build)
    config = cf.sample(seed=3)
    for part in ("bank0_real", "bank0_imag"):
        config["compressor"]["beam1"]["v"][part] = config["compressor"]["beam1"]["v"][part][:20]
    if plant:
        unit.stuck[0x3123] = 0
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    check_loaded(unit, config, bool(build & 0x8000))
    report = result.json()
    assert report["mismatches"] == []
    assert report["status_only"] == 1536
    assert "network" not in report["skipped"]

    # Sequencer held first and enabled last, network words left alone
    written = writes_in(unit)
    first_table = next(i for i, (a, _) in enumerate(written) if a >= 0x1000)
    assert written[0] == (0x0102, 0)
    assert all(a != 0x0102 for a, _ in written[1:first_table])
    assert written[-1] == (0x0102, 1)
    assert not [a for a, _ in written if 0x0200 <= a < 0x0208]


def test_configure_readback_mismatch(unit, cmdu, plant, tmp_path):
    config = cf.sample(seed=4)
    if not plant:
        unit.stuck[0x01C1] = 0
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 6, result.describe()
    threshold = config["decision"]["threshold"]
    assert re.search(rf"0x01C1 wrote 0x0*{threshold:X} read 0x0+\b", result.err, re.I)
    assert result.json()["mismatches"] == [{"address": 0x01C1, "wrote": threshold, "read": 0}]


@pytest.mark.parametrize("case", ["neutral", "changed", "changed-skip"])
def test_configure_upgrade_section_on_the_shipping_build(unit, cmdu, plant, tmp_path, case):
    config = cf.sample(seed=6, neutral=case == "neutral")
    options = ["--skip-upgrade"] if case == "changed-skip" and not plant else []
    if plant and case != "changed-skip":
        config = cf.sample(seed=6, neutral=case != "neutral")
    result = cmdu("configure", "--hold", *options, cf.write(config, tmp_path / "unit.toml"))
    if case == "changed":
        assert result.code == 7, result.describe()
        assert not writes_in(unit)
        return
    assert result.code == 0, result.describe()
    assert "upgrade" in result.json()["skipped"]
    assert any(line.startswith("cmdu:") for line in result.err.splitlines())
    assert not [a for a, _ in writes_in(unit) if a in (0x01C3, 0x01C6, 0x01CD) or 0x01D8 <= a <= 0x01DD]


# ==========================================================================
# File errors, before anything is sent
# ==========================================================================

BAD_FILES = {
    "unknown key": ("network.extra", 1),
    "missing key": ("sequencer.skew", None),
    "missing section": ("converter", None),
    "format": ("format", 2),
    "threshold 256": ("decision.threshold", 256),
    "cal_dbz -32769": ("converter.cal_dbz", -32769),
    "range correction short": ("converter.range_correction", [0] * 1023),
    "coefficient 131072": ("compressor.beam0.h.bank0_real", [131072]),
    "no taps": ("compressor.beam0.h.bank0_imag", []),
    "49 taps": ("compressor.beam0.h.bank1_real", [0] * 49),
    "shift 32": ("decision.shift.cpa", 32),
    "port 0": ("network.command_port", 0),
    "boolean enable": ("sequencer.enable", 1),
    # H-7: unit addresses no host can send to
    "unit ip broadcast": ("network.unit_ip", "255.255.255.255"),
    "unit ip zero": ("network.unit_ip", "0.0.0.0"),
    "unit ip loopback": ("network.unit_ip", "127.0.0.1"),
    "unit ip multicast": ("network.unit_ip", "224.0.0.1"),
    "unit ip reserved": ("network.unit_ip", "240.0.0.1"),
    "unit ip this network": ("network.unit_ip", "0.1.2.3"),
    "unit mac group": ("network.unit_mac", "01:00:5e:00:00:01"),
    "unit mac zero": ("network.unit_mac", "00:00:00:00:00:00"),
    "unit mac short": ("network.unit_mac", "02:00:00:00:0a"),
    # H-10: each limit and its neighbour
    "skew 5999": ("sequencer.skew", 5999),
    "timeout 1": ("sequencer.timeout", 1),
    "timeout 25600": ("sequencer.timeout", 25600),
    "timeout 16777216": ("sequencer.timeout", 16777216),
}


@pytest.mark.parametrize("name", sorted(BAD_FILES))
def test_configure_file_error(unit, cmdu, plant, tmp_path, name):
    path, value = BAD_FILES[name]
    config = cf.sample(seed=7) if plant else cf.changed(cf.sample(seed=7), path, value)
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "bad.toml"))
    assert result.code == 3, result.describe()
    assert not unit.executed()


def test_configure_not_toml(unit, cmdu, plant, tmp_path):
    path = tmp_path / "bad.toml"
    path.write_text(cf.to_toml(cf.sample()) if plant else "format = 1\n[network\nunit_ip = 3\n")
    result = cmdu("configure", "--hold", path)
    assert result.code == 3, result.describe()
    assert cmdu("configure", "--hold", tmp_path / "missing.toml").code == 3


@pytest.mark.parametrize("path,value", [("sequencer.skew", 6000), ("sequencer.timeout", 0),
                                        ("sequencer.timeout", 25601), ("sequencer.timeout", 16777215),
                                        ("sequencer.skew", 16777215)])
def test_configure_limit_neighbours_accepted(unit, cmdu, plant, tmp_path, path, value):
    refused = {6000: 5999, 0: 1, 25601: 25600, 16777215: 16777216}
    config = cf.changed(cf.sample(seed=8), path, refused[value] if plant else value)
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    assert unit_words(unit, [0x0100, 0x0101])[0x0100 if "skew" in path else 0x0101] == value


def test_configure_timeout_against_measured_interval(unit, cmdu, plant, tmp_path):
    unit.readonly[0x0106] = (1 << 31) | 30000
    unit.readonly[0x0107] = 40000
    config = cf.changed(cf.sample(seed=9), "sequencer.timeout", 30000 if not plant else 30001)
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "low.toml"))
    assert result.code == 7, result.describe()
    assert not writes_in(unit)
    config = cf.changed(config, "sequencer.timeout", 30001)
    assert cmdu("configure", "--hold", cf.write(config, tmp_path / "ok.toml")).code == 0


def test_configure_and_save_refuse_a_dsp_reset(unit, cmdu, plant, tmp_path):
    unit.soft_dsp = not plant
    result = cmdu("configure", "--hold", cf.write(cf.sample(), tmp_path / "unit.toml"))
    assert result.code == 7, result.describe()
    assert not writes_in(unit)
    result = cmdu("save", tmp_path / "saved.toml")
    assert result.code == 7, result.describe()
    assert not (tmp_path / "saved.toml").exists()


# ==========================================================================
# H-9, H-11 and H-12
# ==========================================================================

def test_configure_same_values(unit, cmdu, plant, tmp_path):
    config = cf.sample(seed=10)
    path = cf.write(config, tmp_path / "unit.toml")
    assert cmdu("configure", "--hold", path).code == 0

    # An open radial: no table write is allowed without --hold, and none is due
    unit.readonly[0x0103] = 0x3
    if plant:
        unit.membership[0x3000] ^= 1
    before = len(unit.executed())
    result = cmdu("configure", "--keep-coefficients", path)
    assert result.code == 0, result.describe()
    assert not writes_in(unit, before)
    assert result.json()["written"] == 0

    # One membership word changed: refused without --hold, alone with it
    config["decision"]["bank1"]["membership"]["spin"][7] ^= 0x5A
    path = cf.write(config, tmp_path / "changed.toml")
    before = len(unit.executed())
    result = cmdu("configure", "--keep-coefficients", path)
    assert result.code == 7, result.describe()
    assert not writes_in(unit, before)
    result = cmdu("configure", "--keep-coefficients", "--hold", path)
    assert result.code == 0, result.describe()
    assert {a for a, _ in writes_in(unit, before)} == {0x0102, 0x3000 + 0x800 + 0x100 + 7}


def test_keep_coefficients_after_power_up(unit, cmdu, plant, tmp_path):
    config = cf.sample(seed=11)
    source = cf.write(config, tmp_path / "unit.toml")
    assert cmdu("configure", "--hold", source).code == 0
    assert cmdu("save", tmp_path / "saved.toml").code == 0
    assert cmdu("save", "--coefficients", source, tmp_path / "full.toml").code == 0

    # A power cycle clears every table, the coefficients with them
    unit.power_cut()
    unit.power_on()
    time.sleep(0.1)
    if plant:
        unit.range_correction[5] = 1
    before = len(unit.executed())
    result = cmdu("configure", "--keep-coefficients", "--hold", tmp_path / "saved.toml")
    assert result.code == 7, result.describe()
    assert not writes_in(unit, before)
    assert cmdu("configure", "--hold", tmp_path / "saved.toml").code == 3

    # The arrays taken from the file that loaded them make a complete file
    assert cmdu("configure", "--hold", tmp_path / "full.toml").code == 0
    check_loaded(unit, config, False)


@pytest.mark.parametrize("resets", [1, 2])
def test_configure_dsp_reset(unit, cmdu, plant, tmp_path, resets):
    config = cf.sample(seed=12)
    # Looked at once a command has run, so a write refused in the reset does
    # not pulse it again
    membership = lambda c: c.writes and 0x3000 <= c.address < 0x4000 and not unit.dsp_in_reset()  # noqa: E731
    unit.faults = [Hook(membership, lambda fake, command: fake.pulse_dsp_reset(0.05), remaining=resets)]
    if plant:
        unit.faults = []
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    if resets == 2:
        assert result.code == 5, result.describe()
        assert "reset" in result.err
        return
    assert result.code == 0, result.describe()
    check_loaded(unit, config, False)

    # After the reset: CTRL 0 again before any other DSP write
    log = unit.executed()
    first_refused = next(i for i, e in enumerate(log) if e.status == IN_RESET)
    after = [(e.command.address, e.command.data) for e in log[first_refused + 1:]
             if e.command.writes and e.status == OK and e.command.address < 0x4000
             and not 0x0200 <= e.command.address < 0x0400]
    assert after[0] == (0x0102, [0])


# ==========================================================================
# Save
# ==========================================================================

@pytest.mark.parametrize("build", [p.SHIPPING_BUILD, p.UPGRADE_BUILD], ids=["shipping", "upgrade"])
def test_save_round_trip(units, cmdu, plant, tmp_path, build):
    unit = units(build=build)
    config = cf.sample(seed=13, neutral=False)
    if build == p.SHIPPING_BUILD:
        del config["upgrade"]
    source = cf.write(config, tmp_path / "unit.toml")
    assert cmdu("configure", "--hold", source).code == 0
    if plant:
        unit.range_correction[1000] ^= 1
    folder = tmp_path / "out"
    folder.mkdir()
    result = cmdu("save", folder / "saved.toml")
    assert result.code == 0, result.describe()
    assert os.listdir(folder) == ["saved.toml"]
    text = (folder / "saved.toml").read_text()
    head = [line for line in text.splitlines()[:6] if line.startswith("#")]
    assert any(re.search(f"{build:08X}", line, re.I) for line in head), head
    assert any(re.search(f"{p.VERSION_VALUE:08X}|{re.escape(p.VERSION_TEXT)}", line, re.I) for line in head), head
    saved = tomllib.loads(text)
    for beam in saved["compressor"].values():
        for entry in beam.values():
            assert entry.pop("coefficients") == "write-only"
    stripped = cf.changed(config, "compressor", None)
    stripped["compressor"] = {b: {q: {k: v for k, v in e.items() if k in ("bank", "shift")}
                                  for q, e in beam.items()} for b, beam in config["compressor"].items()}
    assert saved == stripped

    # With the coefficients of the file that loaded the unit
    result = cmdu("save", "--coefficients", source, folder / "full.toml")
    assert result.code == 0, result.describe()
    assert tomllib.loads((folder / "full.toml").read_text()) == config


def test_save_refuses_a_write_only_source(unit, cmdu, plant, tmp_path):
    assert cmdu("save", tmp_path / "saved.toml").code == 0
    source = tmp_path / ("saved.toml" if not plant else "unit.toml")
    if plant:
        cf.write(cf.sample(), source)
    result = cmdu("save", "--coefficients", source, tmp_path / "again.toml")
    assert result.code == 3, result.describe()


# ==========================================================================
# Network words (H-5 to H-8)
# ==========================================================================

def moved(config, address=NEW_UNIT, mac=None):
    config = cf.changed(config, "network.unit_ip", address[0])
    config = cf.changed(config, "network.command_port", address[1])
    return cf.changed(config, "network.unit_mac", mac) if mac else config


def check_moved(unit, result, config):
    assert unit.address == (config["network"]["unit_ip"], config["network"]["command_port"])
    words = unit_words(unit, range(0x0200, 0x0208))
    assert words == cf.network_words(config)
    assert result.json()["unit"] == f"{unit.address[0]}:{unit.address[1]}"


def test_network_move(unit, cmdu, plant, tmp_path):
    config = moved(cf.sample(seed=14))
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    check_moved(unit, result, config if not plant else cf.sample(seed=14))

    # The word written to SCRATCH at the old address came back at the new one
    scratch = [e for e in unit.executed() if e.command.writes and e.command.covers(p.SCRATCH)]
    assert len(scratch) == 1
    burst = [e for e in unit.executed() if e.command.writes and e.command.covers(0x0200)]
    assert len(burst) == 1 and burst[0].command.count == 8


def test_network_reply_lost(unit, cmdu, plant, tmp_path):
    config = moved(cf.sample(seed=15))
    burst = lambda c: c.writes and c.covers(0x0200)  # noqa: E731
    unit.faults = [LoseReply(burst, remaining=1 if not plant else 0)]
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    check_moved(unit, result, config)
    log = unit.executed()
    index = next(i for i, e in enumerate(log) if burst(e.command))
    assert log[index + 1].command.session != log[index].command.session


def test_network_address_in_use(units, cmdu, plant, tmp_path):
    unit = units()
    other = units(address=NEW_UNIT) if not plant else None
    config = moved(cf.sample(seed=16))
    result = cmdu("configure", "--hold", cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 7, result.describe()
    assert not writes_in(unit)
    assert other is None or not writes_in(other)
    assert unit.address == ("192.0.2.10", 7000)


def test_network_mac_only(units, cmdu, plant, tmp_path):
    unit = units()
    unit.mac_deaf = 4.0
    config = cf.changed(cf.sample(seed=17), "network.unit_mac", "02:00:00:00:00:0b")
    started = time.monotonic()
    result = cmdu("configure", "--hold", *(["--move-timeout", "2"] if plant else []),
                  cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    assert time.monotonic() - started >= 4.0
    assert unit_words(unit, [0x0200, 0x0201]) == {0x0200: 0x0200, 0x0201: 0x0B}


def test_skip_network(unit, cmdu, plant, tmp_path):
    config = moved(cf.sample(seed=18))
    result = cmdu("configure", "--hold", *([] if plant else ["--skip-network"]),
                  cf.write(config, tmp_path / "unit.toml"))
    assert result.code == 0, result.describe()
    assert unit.address == ("192.0.2.10", 7000)
    assert "network" in result.json()["skipped"]
    assert not [a for a, _ in writes_in(unit) if 0x0200 <= a < 0x0208 or a == p.SCRATCH]
