# ==========================================================================
# cli.py   Options, command dispatch, output and exit codes
# ==========================================================================

import argparse
import json
import os
import sys
import time
import traceback

from . import config, receive, registers as reg, status
from .link import (CheckFailed, Engine, FileError, HostError, Loss, NoReply, Refused, UnitRefused, UsageError, note,
                   parse_address)
from .upgrade import Upgrade

DEFAULT_UNIT = "192.0.2.10:7000"
TIMES = {"timeout": 0.25, "poll": 0.01, "reset_timeout": 1, "move_timeout": 60, "erase_timeout": 3,
         "program_timeout": 0.1, "crc_timeout": 10, "reload_timeout": 200, "confirm_timeout": 10}


# ==========================================================================
# Option parsing
# ==========================================================================

def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a number") from None


def seconds(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not a time in seconds") from None
    if not value > 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive time")
    return value


def parser():
    top = argparse.ArgumentParser(prog="cmdu", description="Host utility of the clutter mitigation decision unit")
    top.add_argument("--unit", default=DEFAULT_UNIT, metavar="ADDRESS[:PORT]")
    top.add_argument("--bind", default="0.0.0.0:0", metavar="ADDRESS[:PORT]")
    top.add_argument("--timeout", type=seconds, metavar="SECONDS")
    top.add_argument("--retries", type=number, default=4, metavar="N")
    top.add_argument("--poll", type=seconds, metavar="SECONDS")
    top.add_argument("--time-scale", type=seconds, default=1.0, metavar="FACTOR")
    top.add_argument("--json", action="store_true")
    top.add_argument("--verbose", action="store_true")
    commands = top.add_subparsers(dest="command", required=True, metavar="COMMAND")

    commands.add_parser("status", help="the unit's state")
    read = commands.add_parser("read", help="one register word")
    read.add_argument("address", type=number)
    write = commands.add_parser("write", help="one word, or up to 64 consecutive words")
    write.add_argument("address", type=number)
    write.add_argument("values", type=number, nargs="+", metavar="VALUE")
    write.add_argument("--verify", action="store_true")
    dump = commands.add_parser("dump", help="consecutive words")
    dump.add_argument("address", type=number)
    dump.add_argument("count", type=number)
    commands.add_parser("reset-transmit", help="transmit soft reset, set and cleared")

    load = commands.add_parser("configure", help="load a configuration file")
    load.add_argument("file")
    load.add_argument("--hold", action="store_true")
    load.add_argument("--skip-network", action="store_true")
    load.add_argument("--skip-upgrade", action="store_true")
    load.add_argument("--keep-coefficients", action="store_true")
    load.add_argument("--reset-timeout", type=seconds, metavar="SECONDS")
    load.add_argument("--move-timeout", type=seconds, metavar="SECONDS")

    save = commands.add_parser("save", help="write the unit's configuration to a file")
    save.add_argument("file")
    save.add_argument("--coefficients", metavar="SOURCE")

    upgrade = commands.add_parser("upgrade", help="load a field upgrade through the trial boot")
    upgrade.add_argument("image")
    upgrade.add_argument("--force", action="store_true")
    upgrade.add_argument("--dry-run", action="store_true")
    upgrade.add_argument("--attempts", type=number, default=2, metavar="N")
    for name in ("erase", "program", "crc", "reload", "confirm"):
        upgrade.add_argument(f"--{name}-timeout", type=seconds, metavar="SECONDS")

    sweeps = commands.add_parser("receive", help="moment and flag packets into sweep files")
    sweeps.add_argument("--out", required=True, metavar="DIRECTORY")
    sweeps.add_argument("--listen", default="0.0.0.0:7001", metavar="ADDRESS[:PORT]")
    sweeps.add_argument("--pcap", metavar="FILE")
    sweeps.add_argument("--count", type=number, metavar="N")
    sweeps.add_argument("--duration", type=seconds, metavar="SECONDS")
    sweeps.add_argument("--strict", action="store_true")
    return top


def scale_times(args):
    """Times left at their defaults, multiplied by --time-scale."""
    for name, default in TIMES.items():
        if hasattr(args, name) and getattr(args, name) is None:
            setattr(args, name, default * args.time_scale)


# ==========================================================================
# Commands
# ==========================================================================

def emit(args, text, data):
    if args.json:
        print(json.dumps(data))
    elif text:
        print(text)


def engine_for(args):
    unit = parse_address(args.unit, 7000)
    bind = parse_address(args.bind, 0)
    if args.retries < 0:
        raise UsageError("--retries must not be negative")
    return Engine(unit, bind, args.timeout, args.retries, args.verbose)


def checked_start(engine):
    identity = engine.start()
    if identity != reg.ID_VALUE:
        raise Refused(f"ID reads 0x{identity:08X}, not a CMDU unit")


def run_status(args, engine):
    checked_start(engine)
    result = status.read_status(engine)
    emit(args, "\n".join(status.text_lines(result)), result)


def run_read(args, engine):
    check_address(args.address, 1)
    engine.start()
    value = engine.read_word(args.address)
    emit(args, f"0x{args.address:04X} 0x{value:08X}", {"address": args.address, "value": value})


def check_address(address, count):
    if not 0 <= address <= 0xFFFF or address + count - 1 > 0xFFFF:
        raise UsageError(f"0x{address:X} and {count} words pass 0xFFFF")


def run_write(args, engine):
    if len(args.values) > 64:
        raise UsageError("write takes at most 64 values")
    check_address(args.address, len(args.values))
    for value in args.values:
        if not 0 <= value <= 0xFFFFFFFF:
            raise UsageError(f"0x{value:X} is not a 32-bit word")
    words = dict(zip(range(args.address, args.address + len(args.values)), args.values))
    if reg.REBOOT in words:
        raise UsageError("write does not send REBOOT, which only the upgrade's reload wait sends")
    if words.get(reg.SOFT_RESET, 0) & reg.SOFT_TRANSMIT:
        raise UsageError("write does not set SOFT_RESET bit 3, use cmdu reset-transmit")
    engine.start()
    engine.write(args.address, args.values)
    if args.verify:
        back = engine.read(args.address, len(args.values))
        wrong = [(args.address + i, w, b) for i, (w, b) in enumerate(zip(args.values, back)) if w != b]
        for address, wrote, read in wrong[:20]:
            note(f"0x{address:04X} wrote 0x{wrote:08X} read 0x{read:08X}")
        if wrong:
            raise CheckFailed(f"{len(wrong)} words read back differ")
    emit(args, "", {"address": args.address, "words": args.values, "verified": args.verify})


def run_dump(args, engine):
    if not 1 <= args.count <= 65536:
        raise UsageError("COUNT must be 1 to 65,536")
    check_address(args.address, args.count)
    engine.start()
    words = []
    try:
        for start in range(args.address, args.address + args.count, 64):
            words += engine.read(start, min(64, args.address + args.count - start))
    finally:
        if not args.json or len(words) == args.count:
            emit(args, "\n".join(f"0x{args.address + i:04X} 0x{w:08X}" for i, w in enumerate(words)),
                 {"address": args.address, "words": words})


def run_reset_transmit(args, engine):
    checked_start(engine)
    value = engine.read_word(reg.SOFT_RESET)

    # Sent once: with its reply lost the reset holds every replay back, so
    # a retransmission could never be answered
    try:
        status = engine.write_burst(reg.SOFT_RESET, [value | reg.SOFT_TRANSMIT], attempts=1)
    except NoReply:
        note("no reply to the write that sets the transmit reset, clearing it")
    else:
        if status != reg.OK:
            raise UnitRefused(status, "write", reg.SOFT_RESET)

    # The clearing write's reply can be abandoned while the reset lasts,
    # and a retransmission after it gets the stored reply
    engine.write(reg.SOFT_RESET, value & ~reg.SOFT_TRANSMIT)
    if engine.read_word(reg.SOFT_RESET) & reg.SOFT_TRANSMIT:
        raise CheckFailed("SOFT_RESET bit 3 reads set after the clearing write")
    emit(args, "", {"soft_reset": value})


def run_configure(args, engine):
    loaded = config.read_file(args.file)
    if config.has_write_only(loaded) and not args.keep_coefficients:
        raise FileError(f"{args.file}: holds coefficients = \"{config.WRITE_ONLY}\", which loads only with "
                        f"--keep-coefficients")
    checked_start(engine)
    load = config.Load(engine, loaded, args)
    try:
        load.run()
    finally:
        configure_report(args, load.report)


def configure_report(args, report):
    mismatches = report["mismatches"]
    for item in mismatches[:20]:
        note(f"0x{item['address']:04X} wrote 0x{item['wrote']:08X} read 0x{item['read']:08X}")
    if len(mismatches) > 20:
        note(f"{len(mismatches)} mismatches in all")
    text = "\n".join(f"{key} {value}" for key, value in (
        ("written", report["written"]), ("compared", report["compared"]), ("status_only", report["status_only"]),
        ("skipped", ", ".join(report["skipped"]) or "none"), ("unit", report["unit"])))
    emit(args, text, report)


def run_save(args, engine):
    checked_start(engine)
    result = config.save(engine, args.file, args.coefficients)
    emit(args, f"file {result['file']}\nwords {result['words']}", result)


def run_upgrade(args, engine):
    if args.attempts < 1:
        raise UsageError("--attempts must be at least 1")
    try:
        with open(args.image, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise FileError(f"{args.image}: {error.strerror}") from None
    procedure = Upgrade(engine, data, args)
    try:
        result = procedure.run()
    except HostError as error:
        result = procedure.result
        result["outcome"] = {7: "refused", 8: "fallback"}.get(error.exit_status, "failed")
        result["reason"] = str(error)
        upgrade_line(args, result)
        raise
    upgrade_line(args, result)


def upgrade_line(args, result):
    build = "unknown" if result["build_id"] is None else f"0x{result['build_id']:08X}"
    state = "unknown" if result["boot_state"] is None else f"{result['boot_state']} ({result['boot_name']})"
    emit(args, f"upgrade: {result['outcome']}, BUILD_ID {build}, boot state {state}", result)


def run_receive(args):
    if args.count is not None and args.count < 1:
        raise UsageError("--count must be at least 1")
    unit_ip = parse_address(args.unit, 7000)[0]
    listen = parse_address(args.listen, 7001)
    if args.pcap is not None and not os.path.isfile(args.pcap):
        raise FileError(f"{args.pcap}: no such file")
    try:
        os.makedirs(args.out, exist_ok=True)
    except OSError as error:
        raise FileError(f"{args.out}: {error.strerror}") from None

    def report(sweep):
        if args.json:
            print(json.dumps(sweep), flush=True)
            return
        print(f"sweep {sweep['index']} (number {sweep['sweep']}): {sweep['radials']} radials, "
              f"{sweep['incomplete']} incomplete, {sweep['invalid']} invalid, {sweep['missing']} missing, "
              f"{sweep['wire_lost']} lost on the wire, {sweep['unit_dropped']} dropped in the unit, "
              f"{'complete' if sweep['complete'] else 'incomplete'}, {sweep['file']}", flush=True)

    reader = receive.CaptureReader(args.pcap, listen[1]) if args.pcap else receive.SocketReader(listen)
    if reader.granted is not None and reader.granted < receive.RECEIVE_BUFFER:
        note(f"receive buffer of {reader.granted} bytes granted, {receive.RECEIVE_BUFFER} asked for; "
             f"raise net.core.rmem_max")
    reassembly = receive.Reassembly(unit_ip, args.out, report)
    reader.start()
    start = None if args.pcap else time.time_ns()
    last = time.time_ns()
    try:
        while True:
            item = reader.next(0.1)
            if item is None:
                break
            if isinstance(item, Exception):
                raise item
            if item is not False:
                last, source, payload = item
                start = last if start is None else start
                if args.duration is not None and last - start >= args.duration * 1e9:
                    break
                reassembly.take(last, source, payload)
                if args.count is not None and reassembly.accepted >= args.count:
                    break
            elif args.duration is not None and not args.pcap and time.time_ns() - start >= args.duration * 1e9:
                break
    except KeyboardInterrupt:
        pass
    finally:
        reader.stop()
    reassembly.end(last)

    counts = reassembly.counts
    if args.json:
        print(json.dumps({"summary": counts}))
    else:
        print("receive: " + ", ".join(f"{value} {key.replace('_', ' ')}" for key, value in counts.items()))
    if reassembly.accepted == 0:
        raise Loss(f"no data packet accepted from {unit_ip} to port {listen[1]}")
    if args.strict:
        faults = [f"{counts[key]} {key.replace('_', ' ')}" for key in ("wire_lost", "unit_dropped", "late")
                  if counts[key]]
        incomplete = sum(1 for sweep in reassembly.written if not sweep["complete"])
        if incomplete:
            faults.append(f"{incomplete} incomplete sweeps")
        if faults:
            raise Loss("loss found: " + ", ".join(faults))


COMMANDS = {"status": run_status, "read": run_read, "write": run_write, "dump": run_dump,
            "reset-transmit": run_reset_transmit, "configure": run_configure, "save": run_save,
            "upgrade": run_upgrade}


def main(argv=None):
    args = parser().parse_args(argv)
    scale_times(args)
    engine = None
    try:
        if args.command == "receive":
            run_receive(args)
            return 0
        engine = engine_for(args)
        COMMANDS[args.command](args, engine)
        return 0
    except HostError as error:
        note(str(error))
        return error.exit_status
    except KeyboardInterrupt:
        note("stopped")
        return 130
    except BrokenPipeError:
        os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
        return 1
    except Exception:
        traceback.print_exc()
        return 1
    finally:
        if engine is not None:
            engine.close()
