# ==========================================================================
# receive_check.py   Sweep files of a testbench capture against the model
# ==========================================================================

"""python3 tests/host/receive_check.py [--plant] CASE_FOLDER [CASE_FOLDER ...]

Each folder is a top-level testbench case run with --pcap: it holds
exchange/ (expect.txt and meta.json from the model) and unit.pcap. The
utility's receive writes the sweep files into sweeps/ beside them, and every
gate of every radial must equal the model's packet, decoded here from the
interface document and converted as the sweep file's table gives. With
--plant bit 0 of the dBZ word of gate 5 of the first moment packet is
flipped in the model's packets, and a folder passes only when the
comparison then reports that gate."""

import json
import os
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

import sweeps  # noqa: E402
import utility  # noqa: E402


def check(folder, plant=False):
    started = time.monotonic()
    exchange = os.path.join(folder, "exchange")
    capture = os.path.join(folder, "unit.pcap")
    for path in (os.path.join(exchange, "expect.txt"), os.path.join(exchange, "meta.json"), capture):
        if not os.path.isfile(path):
            return False, f"{path} is missing", 0.0
    with open(os.path.join(exchange, "meta.json")) as handle:
        meta = json.load(handle)
    unit_ip, data_port = meta["unit"]["ip"], meta["host"]["data_port"]
    output = os.path.join(folder, "sweeps")
    if os.path.isdir(output):
        shutil.rmtree(output)

    try:
        result = utility.run(["--unit", f"{unit_ip}:{meta['unit']['command_port']}", "--json", "receive",
                              "--pcap", capture, "--out", output, "--listen", f"0.0.0.0:{data_port}"], timeout=3600)
    except utility.Missing as error:
        return False, str(error), time.monotonic() - started
    with open(os.path.join(folder, "receive.txt"), "w") as log:
        log.write(result.describe() + "\n")
    if result.code != 0:
        return False, f"receive exit {result.code}: {result.err.strip()[-300:]}", result.wall

    # The capture itself: every data payload must decode, and as many as the
    # model expects must be there
    expected = sweeps.read_expected(os.path.join(exchange, "expect.txt"))
    planted = None
    if plant:
        first = next(packet for packet in expected if packet.type == sweeps.MOMENT)
        first.words[5 * 5] ^= 1
        planted = f"sweep {first.sweep} beam {first.beam} radial {first.radial}: dbz differs at 1 gates, " \
                  f"first gate {first.first_gate + 5}"
    captured = sweeps.read_pcap_payloads(capture, data_port)
    decoded = [sweeps.decode_packet(payload) for _, _, payload in captured]
    if None in decoded or len(decoded) != len(expected):
        return False, f"capture holds {len(decoded)} data payloads ({decoded.count(None)} bad), " \
                      f"the model {len(expected)}", result.wall

    try:
        files = sweeps.read_sweep_folder(output)
        lines = result.json_lines()
    except ValueError as error:
        return False, str(error), result.wall
    if not files:
        return False, "no sweep file written", result.wall
    problems, radials, gates = sweeps.compare(expected, files)
    summary = next((line["summary"] for line in lines if "summary" in line), None)
    if summary is None:
        problems.append("no summary line in the JSON output")
    elif summary.get("moment", 0) + summary.get("flag", 0) != len(expected) or summary.get("wire_lost") \
            or summary.get("unit_dropped"):
        problems.append(f"summary {summary}")
    detail = (f"{len(files)} sweep files, {radials} radials, {gates} gates of {len(expected)} packets compared, "
              f"receive {result.wall:.1f} s")
    if plant:
        caught = any(line.startswith(planted) for line in problems)
        return caught, detail + ("; planted gate caught" if caught else "; planted gate NOT caught"), result.wall
    if problems:
        return False, detail + "\n    " + "\n    ".join(problems), result.wall
    return True, detail, result.wall


def main(argv=None):
    folders = list(argv if argv is not None else sys.argv[1:])
    plant = "--plant" in folders
    folders = [folder for folder in folders if folder != "--plant"]
    if not folders:
        print("usage: receive_check.py [--plant] CASE_FOLDER [CASE_FOLDER ...]")
        return 2
    failed = 0
    for folder in folders:
        passed, detail, _ = check(os.path.abspath(folder), plant)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {os.path.basename(os.path.normpath(folder)):20s} {detail}", flush=True)
    print(f"{len(folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
