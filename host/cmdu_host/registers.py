# ==========================================================================
# registers.py   Register addresses, fields and state names
# ==========================================================================

# ==========================================================================
# Control and status
# ==========================================================================

ID            = 0x0000
VERSION       = 0x0001
SCRATCH       = 0x0002
SIZE          = 0x0003
SOFT_RESET    = 0x0004
CTL_RESET     = 0x0005
RESET_STATE   = 0x0006
BUILD_ID      = 0x0007
STATUS        = 0x0010
UPTIME        = 0x0012
BEAM_COUNTERS = 0x0020
LEFT_LOSSES   = 0x0030
RIGHT_LOSSES  = 0x0031
PLLB_LOSSES   = 0x0032
ACC_FAULTS    = 0x0034

ID_VALUE        = 0x434D4455
BUILD_UPGRADE   = 0x8000
BUILD_PREFIX    = 0x434D
SOFT_TRANSMIT   = 0x08
RESET_DSP       = 0x04
RESET_NAMES     = ("link_left", "link_right", "dsp", "transmit", "receive")

# ==========================================================================
# DSP blocks
# ==========================================================================

SEQ_SKEW      = 0x0100
SEQ_TIMEOUT   = 0x0101
SEQ_CTRL      = 0x0102
SEQ_STATUS    = 0x0103
SEQ_INTERVAL  = 0x0104
SEQ_RADIALS   = 0x0108
SEQ_DISCARDED = 0x010C
SEQ_TIMEOUTS  = 0x0110
SEQ_FAULTS    = 0x0111

COMP_BASE     = 0x0140
MC_BASE       = 0x0180

TX_SPIN_THR   = 0x01C0
FZ_THRESHOLD  = 0x01C1
FZ_BANK       = 0x01C2
FZ_ELEV_MASK0 = 0x01C3
TX_STATUS     = 0x01C4
FZ_STATUS     = 0x01C5
FZ_ELEV_MASK1 = 0x01C6
FZ_SHIFT      = 0x01C8
FZ_WEIGHT     = 0x01D0

COEFFICIENTS  = 0x1000
RANGE_TABLE   = 0x2000
MEMBERSHIP    = 0x3000

FZ_STATUS_UPGRADE = 0x100
INTERVAL_VALID    = 1 << 31
TAPS              = 48
GATES             = 1024
COMPRESSORS       = 8
BEAMS             = 4
FEATURES          = ("tdbz", "spin", "sdzdr", "sdphi", "cpa")
SDRHO             = 5


def comp_ctrl(compressor):
    return COMP_BASE + 4 * compressor


def coefficient(compressor, bank, tap, part):
    return COEFFICIENTS + 0x100 * compressor + 0x80 * bank + 2 * tap + part


def membership(bank, feature, index=0):
    return MEMBERSHIP + 0x800 * bank + 0x100 * feature + index


def weight(bank, weight_set, feature):
    return FZ_WEIGHT + 0x10 * bank + 8 * weight_set + feature


def elevation_mask(bank):
    return FZ_ELEV_MASK1 if bank else FZ_ELEV_MASK0


# ==========================================================================
# Ethernet and command port
# ==========================================================================

UNIT_MAC_HI = 0x0200
UNIT_MAC_LO = 0x0201
UNIT_IP     = 0x0202
CMD_PORT    = 0x0203
HOST_MAC_HI = 0x0204
HOST_MAC_LO = 0x0205
HOST_IP     = 0x0206
DATA_PORT   = 0x0207
NETWORK     = 0x0200
NETWORK_MASKS = (0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF)

FRAMES_SENT = 0x0210
COMMANDS    = 0x0214

# ==========================================================================
# Flash port and reboot
# ==========================================================================

FLASH_COMMAND = 0x0300
FLASH_ADDRESS = 0x0301
FLASH_LENGTH  = 0x0302
FLASH_STATE   = 0x0303
FLASH_CRC     = 0x0304
FLASH_ID      = 0x0305
FLASH_PROTECT = 0x0309
REBOOT        = 0x0310
BOOT_CONFIRM  = 0x0311
BOOT_STATE    = 0x0312
PAGE_BUFFER   = 0x0380

REBOOT_KEY = 0x5245424F

FLASH_BUSY          = 0x01
FLASH_REBOOT        = 0x02
FLASH_WEL_REFUSED   = 0x04
FLASH_NOT_ARMED     = 0x08
FLASH_NO_SIGNATURE  = 0x10

OP_READ, OP_PROGRAM, OP_ERASE, OP_STATUS, OP_CRC, OP_ID = 1, 2, 3, 4, 5, 6

BOOT_READING, BOOT_NONE, BOOT_TRIAL, BOOT_CONFIRMED, BOOT_FAILED, BOOT_FALLING, BOOT_REFUSED = range(7)
BOOT_NAMES = ("reading", "none", "trial", "confirmed", "failed", "falling back", "write refused")


def boot_name(state):
    return BOOT_NAMES[state] if state < len(BOOT_NAMES) else "unknown"


# ==========================================================================
# Reply status
# ==========================================================================

OK, BAD_ADDRESS, DOMAIN_IN_RESET, PROTECTED, MALFORMED = range(5)
STATUS_NAMES = ("ok", "bad address", "domain in reset", "protected", "malformed")


def status_name(status):
    return STATUS_NAMES[status] if status < len(STATUS_NAMES) else "unknown"
