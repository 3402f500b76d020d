# ==========================================================================
# test_release.py   Release identity and its consumers
# ==========================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
sys.path.insert(0, str(ROOT / "tb" / "top"))

import release  # noqa: E402

TABLE = ROOT / "runs" / "releases.csv"
INTERFACE = ROOT / "doc" / "interface.rst"

SHIPPING = release.SHIPPING_BUILD
UPGRADE = release.UPGRADE_BUILD


# Without the settings of a calling make, such as its job server
CLEAN_ENV = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


def run(command, cwd=ROOT, check=True):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=300, env=CLEAN_ENV)
    if check:
        assert result.returncode == 0, f"{' '.join(map(str, command))}\n{result.stdout}{result.stderr}"
    return result


# Value of a make variable as a makefile of the project sets it
def make_value(name, directory=ROOT):
    result = run(["make", "-s", "--no-print-directory", "-C", str(directory),
                  "--eval", f"show-value: ; $(info $({name}))@:", "show-value"])
    return result.stdout.strip()


def release_script(*args):
    return run([sys.executable, str(SCRIPTS / "release.py"), *map(str, args)], check=False)


# ==========================================================================
# Committed identity
# ==========================================================================

def test_identity_follows_the_release_number():
    major, minor = release.read_release()
    assert release.VERSION == major << 16 | minor
    assert SHIPPING == 0x434D0000 | major << 8 | minor
    assert UPGRADE == SHIPPING | 0x8000
    fields = release_script("--fields").stdout.split()
    assert fields == [str(major), str(minor), f"0x{release.VERSION:08X}", f"0x{SHIPPING:08X}", f"0x{UPGRADE:08X}"]


@pytest.mark.parametrize("text", ["", "1.4\n1.5\n", "1\n", "v1.4\n", "0.4\n", "128.0\n", "1.256\n"])
def test_release_file_refuses_bad_numbers(tmp_path, text):
    path = tmp_path / "release.txt"
    path.write_text("# release\n" + text)
    result = release_script("--fields", "--release-file", path)
    assert result.returncode == 1
    assert "release: FAIL" in result.stderr


# ==========================================================================
# Consumers
# ==========================================================================

# Identity literals in code: a BUILD_ID of any release, or a VERSION word
# on a line that names a version or release
BUILD_ID_WORD = re.compile(r"434D_?([08][0-9A-F]{3})", re.IGNORECASE)
VERSION_LINE = re.compile(r"(version|release).*(0x|'h)0001_?00[0-9A-F]{2}", re.IGNORECASE)
CODE = ("rtl", "tb", "tests", "scripts", "model", "mk", "cfg", "constr", "formal", ".ci", "Makefile")
SUFFIXES = {".v", ".vh", ".vlt", ".py", ".cpp", ".h", ".mk", ".sh", ".json", ".csv", ".txt", ".lpf", ""}


def code_files():
    listed = run(["git", "ls-files", "--cached", "--others", "--exclude-standard", *CODE]).stdout.split()
    assert listed, "git ls-files found no code"
    return [ROOT / name for name in listed
            if Path(name).suffix in SUFFIXES and (ROOT / name).is_file()]


def identity_literals(text):
    found = []
    for number, line in enumerate(text.splitlines(), start=1):
        words = [int(word[1:], 16) for word in BUILD_ID_WORD.findall(line)]
        if any(word & 0x7F00 for word in words) or VERSION_LINE.search(line):
            found.append((number, line.strip()))
    return found


def test_no_consumer_keeps_its_own_identity():
    found = [f"{path.relative_to(ROOT)}:{number}: {line}" for path in code_files()
             for number, line in identity_literals(path.read_text(errors="replace"))]
    assert not found, "identity literals outside cfg/release.txt:\n" + "\n".join(found)


def test_literal_scan_finds_a_planted_copy():
    planted = (f"    static const uint32_t VERSION_VALUE = 0x{release.VERSION:08X};\n"
               f"    static const uint32_t SHIPPING_BUILD = 0x{SHIPPING:08X};\n"
               f"    localparam [31:0] ID = 32'h{0x434D4455:08X}, BASE = 32'h{release.PRODUCT:08X};\n"
               f"    parameter [31:0] VERSION = 32'h{release.VERSION >> 16:04X}_{release.VERSION & 0xFFFF:04X},\n")
    assert [number for number, _ in identity_literals(planted)] == [1, 2, 4]


def test_make_and_pack_rules_take_the_identity():
    assert make_value("BUILD_ID") == f"0x{SHIPPING:08X}"
    assert make_value("UP_BUILD_ID") == f"0x{UPGRADE:08X}"
    major, minor = release.read_release()
    defines = f"-DRELEASE_MAJOR={major} -DRELEASE_MINOR={minor}"
    assert defines in make_value("YOSYS_READ")
    assert defines in make_value("rules_lint")
    assert defines in make_value("IVERILOG")
    for stage, code in (("pack", SHIPPING), ("upgrade_pack", UPGRADE)):
        assert f"--usercode $$((0x{code:08X}))" in make_value(f"rules_{stage}")


def test_testbench_builds_take_the_identity():
    cflags = f"-DRELEASE_VERSION=0x{release.VERSION:08X} -DRELEASE_BUILD_ID=0x{SHIPPING:08X}"
    major, minor = release.read_release()
    flags = make_value("VERILATOR_FLAGS", ROOT / "tb" / "top")
    assert cflags in flags and f"-DRELEASE_MAJOR={major} -DRELEASE_MINOR={minor}" in flags
    assert cflags in make_value("GATE_FLAGS")

    header = (ROOT / "tb" / "top" / "boot.h").read_text()
    assert re.search(r"VERSION_VALUE\s*=\s*RELEASE_VERSION;", header)
    assert re.search(r"SHIPPING_BUILD\s*=\s*RELEASE_BUILD_ID,", header)

    import boot_cases
    assert (boot_cases.SHIPPING_BUILD, boot_cases.UPGRADE_BUILD) == (SHIPPING, UPGRADE)


def test_rtl_takes_the_identity(tmp_path):
    sources = ["rtl/ctl/reg_bus.v", "rtl/ctl/cfg_bridge.v", "rtl/common/reset_sync.v", "rtl/common/sync_bit.v",
               "tests/cases/release/reg_bus_identity.v"]
    binary = tmp_path / "identity.vvp"
    run(["iverilog", "-g2005", *make_value("RELEASE_DEFINES").split(), "-s", "reg_bus_identity",
         "-o", str(binary), *sources])
    lines = run(["vvp", "-n", str(binary)]).stdout.splitlines()
    assert f"shipping VERSION {release.VERSION:08x} BUILD_ID {SHIPPING:08x}" in lines
    assert f"upgrade VERSION {release.VERSION:08x} BUILD_ID {UPGRADE:08x}" in lines


# ==========================================================================
# Documents
# ==========================================================================

# Reset column of the register table of interface section 6.2
def register_reset(name):
    rows = [line.split() for line in INTERFACE.read_text().splitlines()
            if re.match(rf"0x[0-9A-F]{{4}}\s+{name}\s", line)]
    assert len(rows) == 1, f"{name} is not a single row of the register table"
    return int(rows[0][3], 16)


def test_interface_reset_values_are_the_identity():
    assert register_reset("VERSION") == release.VERSION
    assert register_reset("BUILD_ID") == SHIPPING


def test_documents_name_no_other_build_id():
    for path in sorted((ROOT / "doc").glob("*.rst")):
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            for word in BUILD_ID_WORD.findall(line):
                value = 0x434D0000 | int(word, 16)
                if value & 0x7F00:
                    assert value in (SHIPPING, UPGRADE), f"{path.name}:{number}: 0x{value:08X}"


# ==========================================================================
# Earlier releases
# ==========================================================================

def test_committed_identity_is_new():
    result = release_script("--check", TABLE)
    assert result.returncode == 0, result.stdout
    made = {row for row, _ in release.read_table(TABLE)}
    records = {re.fullmatch(r"release-(\d+\.\d+)\.md", path.name).group(1)
               for path in (ROOT / "runs").glob("release-*.md")}
    assert records <= made, f"release records without a row in {TABLE.name}: {sorted(records - made)}"


@pytest.mark.parametrize("number, message", [
    ("1.3", "release 1.3 has been made already"),
    ("1.2", f"VERSION 0x{release.version(1, 2):08X} is that of release 1.2"),
])
def test_check_fails_on_an_earlier_identity(tmp_path, number, message):
    path = tmp_path / "release.txt"
    path.write_text(number + "\n")
    result = release_script("--check", TABLE, "--release-file", path)
    assert result.returncode == 1
    assert f"release: FAIL {message}" in result.stdout


def test_check_fails_on_a_shared_build_id(tmp_path):
    table = tmp_path / "releases.csv"
    table.write_text(TABLE.read_text() + f"9.9,0000000,0x00090009,0x{SHIPPING:08X},-,-,-,planted\n")
    result = release_script("--check", table)
    assert result.returncode == 1
    assert f"shipping BUILD_ID 0x{SHIPPING:08X} is an identity of release 9.9" in result.stdout


@pytest.mark.parametrize("row", ["9.9,0000000,0x9,-,-,-,-,short\n", "9.9,0000000,0x00090009,-,-,-,-\n",
                                 "9.9,0000000,-,-,-,-,-,no version\n"])
def test_check_fails_on_an_unreadable_table(tmp_path, row):
    table = tmp_path / "releases.csv"
    table.write_text(TABLE.read_text() + row)
    result = release_script("--check", table)
    assert result.returncode == 1
    assert "release: FAIL" in result.stdout
    assert release_script("--check", tmp_path / "missing.csv").returncode == 1


def test_release_target_checks_the_identity_first():
    commands = [line for line in run(["make", "-n", "--no-print-directory", "release"]).stdout.splitlines()
                if line.strip()]
    assert "scripts/release.py --check runs/releases.csv" in commands[0]
    assert any("scripts/tools.sh release" in line for line in commands[1:])
