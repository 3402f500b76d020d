# ==========================================================================
# status.py   Status reads and their decoding
# ==========================================================================

from . import flash, registers as reg
from .link import UnitRefused, note

# Bursts over listed words only, because a hole of a control-domain block
# gives status 1
CONTROL_BURSTS = ((0x0000, 8), (0x0010, 1), (0x0012, 1), (0x0020, 16), (0x0030, 3), (0x0034, 4),
                  (0x0210, 9))
DSP_BURSTS     = ((0x0100, 18), (0x0140, 32), (0x01C0, 6))
FLASH_BURSTS   = ((0x0303, 7), (0x0312, 1))

COUNTERS = ("frames_sent", "dropped", "bad_frames", "arp_replies", "commands", "replays", "stale",
            "command_dropped", "arp_dropped")


def read_bursts(engine, bursts, tolerated=()):
    """Words of the bursts, or None when a burst gets a tolerated status."""
    words = {}
    for first, count in bursts:
        status, data = engine.read_burst(first, count)
        if status in tolerated:
            return None
        if status != reg.OK:
            raise UnitRefused(status, "read", first)
        words.update(zip(range(first, first + count), data))
    return words


def version_text(value):
    return f"{value >> 16}.{value & 0xFFFF}"


def read_status(engine):
    """Every item of the status table, null where it could not be read."""
    words = read_bursts(engine, CONTROL_BURSTS)
    reset_state = words[reg.RESET_STATE] & 0x1F
    dsp = None
    if not reset_state & reg.RESET_DSP:
        dsp = read_bursts(engine, DSP_BURSTS, tolerated=(reg.DOMAIN_IN_RESET,))
    boot = read_bursts(engine, FLASH_BURSTS, tolerated=(reg.PROTECTED,))
    return decode(words, dsp, boot)


def decode(words, dsp, boot):
    def bit(value, number):
        return bool(value >> number & 1)

    def dsp_item(function):
        return None if dsp is None else function(dsp)

    build_id = words[reg.BUILD_ID]
    status = words[reg.STATUS]
    reset_state = words[reg.RESET_STATE] & 0x1F
    upgrade = bool(build_id & reg.BUILD_UPGRADE)
    out = {"build_id": build_id, "build": "upgrade" if upgrade else "shipping",
           "version": version_text(words[reg.VERSION]), "uptime_ms": words[reg.UPTIME],
           "pll_a_locked": bit(status, 0), "pll_b_locked": bit(status, 1),
           "pll_b_losses": words[reg.PLLB_LOSSES],
           "in_reset": [name for index, name in enumerate(reg.RESET_NAMES) if bit(reset_state, index)]}
    out["sides"] = {side: {"clock_lost": bit(status, 2 + index), "losses": words[reg.LEFT_LOSSES + index]}
                    for index, side in enumerate(("left", "right"))}

    out["beams"] = []
    for beam in range(reg.BEAMS):
        side = beam // 2
        if bit(reset_state, side):
            state = "in reset"
        elif bit(status, 2 + side):
            state = "clock lost"
        else:
            state = "locked" if bit(status, 4 + beam) else "unlocked"
        base = reg.BEAM_COUNTERS + 4 * beam
        interval = dsp_item(lambda d: d[reg.SEQ_INTERVAL + beam])
        out["beams"].append({
            "state": state, "frames": words[base], "crc_errors": words[base + 1] & 0xFFFF,
            "lock_losses": words[base + 2] & 0xFFFF, "cut": words[base + 3] & 0xFFFF,
            "acc_faults": words[reg.ACC_FAULTS + beam] & 0xFFFF,
            "lane_fault": dsp_item(lambda d: bit(d[reg.SEQ_STATUS], 16 + beam)),
            "radials_valid": dsp_item(lambda d: d[reg.SEQ_RADIALS + beam] & 0xFFFF),
            "radials_invalid": dsp_item(lambda d: d[reg.SEQ_RADIALS + beam] >> 16),
            "discarded": dsp_item(lambda d: d[reg.SEQ_DISCARDED + beam] & 0xFFFF),
            "interval": None if interval is None or not interval & reg.INTERVAL_VALID else interval & 0xFFFFFF,
            "bank": dsp_item(lambda d: int(bit(d[reg.FZ_STATUS], beam))),
            "weight_set": dsp_item(lambda d: int(bit(d[reg.FZ_STATUS], 4 + beam))) if upgrade else None})

    out["sequencer"] = {"enabled": dsp_item(lambda d: bit(d[reg.SEQ_CTRL], 0)),
                        "timeouts": dsp_item(lambda d: d[reg.SEQ_TIMEOUTS] & 0xFFFF)}
    for name, shift in (("closes_lost", 0), ("entries_dropped", 8), ("sent_invalid", 16)):
        out["sequencer"][name] = dsp_item(lambda d: d[reg.SEQ_FAULTS] >> shift & 0xFF)

    out["compressors"] = [{"bank": dsp_item(lambda d: d[reg.comp_ctrl(c) + 1] & 1),
                           "shift": dsp_item(lambda d: d[reg.comp_ctrl(c) + 1] >> 8 & 0x1F),
                           "high_water": dsp_item(lambda d: d[reg.comp_ctrl(c) + 1] >> 16 & 0x3FF),
                           "saturated": dsp_item(lambda d: d[reg.comp_ctrl(c) + 2])}
                          for c in range(reg.COMPRESSORS)]
    out["decision"] = {"upgrade_build": dsp_item(lambda d: bool(d[reg.FZ_STATUS] & reg.FZ_STATUS_UPGRADE)),
                       "bank_select": dsp_item(lambda d: d[reg.FZ_BANK] & 1),
                       "words_lost": dsp_item(lambda d: d[reg.TX_STATUS] & 0xFFFF),
                       "passes_pending": dsp_item(lambda d: d[reg.TX_STATUS] >> 16 & 0xF)}
    out["ethernet"] = {name: words[reg.FRAMES_SENT + index] for index, name in enumerate(COUNTERS)}

    if boot is None:
        out["flash"] = {key: None for key in ("id", "protect", "part", "faults", "busy", "reboot_pending")}
        out["boot"] = {"state": None, "name": None, "ticks_left": None}
    else:
        flash_id, protect = boot[reg.FLASH_ID] & 0xFFFFFF, boot[reg.FLASH_PROTECT] & 0xFFFFFF
        part, faults = flash.factory_check(flash_id, protect)
        state = boot[reg.BOOT_STATE]
        out["flash"] = {"id": flash_id, "protect": protect, "part": part.name if part else None,
                        "faults": faults, "busy": bit(boot[reg.FLASH_STATE], 0),
                        "reboot_pending": bit(boot[reg.FLASH_STATE], 1)}
        out["boot"] = {"state": state & 0xF, "name": reg.boot_name(state & 0xF), "ticks_left": state >> 8}

    if out["decision"]["upgrade_build"] is not None and out["decision"]["upgrade_build"] != upgrade:
        note(f"FZ_STATUS bit 8 reads {int(out['decision']['upgrade_build'])} but BUILD_ID bit 15 reads "
             f"{int(upgrade)}")
    return out


HEXADECIMAL = {"build_id": 8, "flash.id": 6, "flash.protect": 6}


def text_lines(value, prefix=""):
    """`key value` lines in the order of the status table."""
    if isinstance(value, dict):
        return [line for key, item in value.items() for line in text_lines(item, f"{prefix}{key}.")]
    if isinstance(value, list) and value and isinstance(value[0], dict):
        return [line for index, item in enumerate(value) for line in text_lines(item, f"{prefix}{index}.")]
    key = prefix[:-1]
    if value is None:
        shown = "null"
    elif key in HEXADECIMAL:
        shown = f"0x{value:0{HEXADECIMAL[key]}X}"
    elif isinstance(value, bool):
        shown = "true" if value else "false"
    elif isinstance(value, list):
        shown = "; ".join(value) if value else "none"
    else:
        shown = str(value)
    return [f"{key} {shown}"]

