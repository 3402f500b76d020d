# ==========================================================================
# registers.py   Register word addresses and control values
# ==========================================================================

ID             = 0x0000
VERSION        = 0x0001

SEQ_SKEW_ALLOW = 0x0100
SEQ_TIMEOUT    = 0x0101

COMP_CTRL_BASE = 0x0140
COEF_BASE      = 0x1000

MC_NOISE_H     = 0x0180
MC_NOISE_V     = 0x0181
MC_SIG_THR     = 0x0182
MC_CAL_DBZ     = 0x0183
MC_CAL_ZDR     = 0x0184
MC_PHI_OFFSET  = 0x0185
RC_BASE        = 0x2000

TX_SPIN_THR    = 0x01C0
FZ_THRESHOLD   = 0x01C1
FZ_BANK        = 0x01C2
FZ_ELEV_MASK   = 0x01C3
FZ_STATUS      = 0x01C5
FZ_ELEV_MASK_1 = 0x01C6
FZ_SHIFT_BASE  = 0x01C8
FZ_WEIGHT_BASE = 0x01D0
MEMBERSHIP     = 0x3000

ETH_UNIT_MAC_HI  = 0x0200
ETH_UNIT_MAC_LO  = 0x0201
ETH_UNIT_IP      = 0x0202
ETH_COMMAND_PORT = 0x0203
ETH_HOST_MAC_HI  = 0x0204
ETH_HOST_MAC_LO  = 0x0205
ETH_HOST_IP      = 0x0206
ETH_DATA_PORT    = 0x0207

DSP_HZ = 120_000_000


def comp_ctrl(comp):
    return COMP_CTRL_BASE + 4 * comp


def coef(comp, bank, tap, part):
    return COEF_BASE + 0x100 * comp + 0x80 * bank + 2 * tap + part


def membership(bank, feature, index):
    return MEMBERSHIP + 0x800 * bank + 0x100 * feature + index


def weight(bank, weight_set, feature):
    return FZ_WEIGHT_BASE + 0x10 * bank + 8 * weight_set + feature


def elev_mask(bank):
    return FZ_ELEV_MASK_1 if bank else FZ_ELEV_MASK


def cycles(ns):
    return int(round(ns * DSP_HZ / 1e9))


def mac_words(text):
    value = int(text.replace(":", ""), 16)
    return value >> 32, value & 0xFFFFFFFF


def ip_word(text):
    a, b, c, d = (int(x) for x in text.split("."))
    return (a << 24) | (b << 16) | (c << 8) | d


def writes(config):
    """Register writes that load a configuration, in loading order."""
    out = []
    shift = config["shift"]
    for comp in range(8):
        for tap in range(48):
            out.append((coef(comp, 0, tap, 0), int(config["coef_re"][comp][tap]) & 0x3FFFF))
            out.append((coef(comp, 0, tap, 1), int(config["coef_im"][comp][tap]) & 0x3FFFF))
        out.append((comp_ctrl(comp), shift << 8))

    for gate, value in enumerate(config["rc"]):
        out.append((RC_BASE + gate, int(value) & 0xFFFF))

    fuzzy = config["fuzzy"]
    for feature in range(6):
        for index in range(256):
            out.append((membership(0, feature, index), int(fuzzy["table"][feature][index])))
        out.append((FZ_SHIFT_BASE + feature, int(fuzzy["shift"][feature])))
    for weight_set in range(2):
        for feature in range(6):
            out.append((weight(0, weight_set, feature), int(fuzzy["weight"][weight_set][feature])))
    out.append((FZ_BANK, 0))
    out.append((FZ_THRESHOLD, int(fuzzy["threshold"])))
    out.append((TX_SPIN_THR, int(fuzzy["spin_thr"])))
    out.append((elev_mask(0), int(fuzzy["elev_mask"]) & 0xFFFFFFFF))

    regs = config["moments"]
    out += [(MC_NOISE_H, regs["noise_h"]), (MC_NOISE_V, regs["noise_v"]),
            (MC_SIG_THR, regs["sig_thr"]), (MC_CAL_DBZ, regs["cal_dbz"] & 0xFFFF),
            (MC_CAL_ZDR, regs["cal_zdr"] & 0xFFFF), (MC_PHI_OFFSET, regs["phi_offset"] & 0xFFFF)]
    out += [(SEQ_SKEW_ALLOW, cycles(config["skew_allow"])), (SEQ_TIMEOUT, cycles(config["timeout"]))]

    net = config["network"]
    unit_hi, unit_lo = mac_words(net["unit_mac"])
    host_hi, host_lo = mac_words(net["host_mac"])
    out += [(ETH_UNIT_MAC_HI, unit_hi), (ETH_UNIT_MAC_LO, unit_lo),
            (ETH_UNIT_IP, ip_word(net["unit_ip"])), (ETH_COMMAND_PORT, net["command_port"]),
            (ETH_HOST_MAC_HI, host_hi), (ETH_HOST_MAC_LO, host_lo),
            (ETH_HOST_IP, ip_word(net["host_ip"])), (ETH_DATA_PORT, net["data_port"])]
    return out
