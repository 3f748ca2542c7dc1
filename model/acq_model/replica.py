"""Replica generators: L5 XA/XB registers and the L1C Weil code with expansion and BOC(1,1)."""

from .constants import CODE_LENGTH, WEIL_LENGTH, LAGS
from .legendre import server_pairs

ALL_ONES = 0x1FFF
XA_TAPS = (9, 10, 12, 13)
XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)
EXPANSION = (0, 1, 1, 0, 1, 0, 0)
REPLICA_LEVEL = 1024

# PRN 1 figures typed in from IS-GPS-705 and IS-GPS-800 (stages 1..13 as bits 0..12)
L5_I5_XB_INIT_PRN1 = int("0101011100100"[::-1], 2)
L5_Q5_XB_INIT_PRN1 = int("1001011001100"[::-1], 2)
L1C_DATA_PRN1 = (5097, 181)
L1C_PILOT_PRN1 = (5111, 412)


def shift_register(state, taps):
    """One shift: new stage 1 is the feedback of the taps, stage k+1 takes old stage k."""
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) & ALL_ONES) | feedback


class L5Code:
    """XA/XB pair with the chip counter that drives the short-cycle and epoch resets."""

    def __init__(self, xa, xb, xb_init, chip):
        """Load both registers at a chip index."""
        self.xa = xa & ALL_ONES
        self.xb = xb & ALL_ONES
        self.xb_init = xb_init & ALL_ONES
        self.chip = chip % CODE_LENGTH

    def next_bit(self):
        """Return the current chip bit and advance by one chip."""
        bit = ((self.xa >> 12) ^ (self.xb >> 12)) & 1
        self.xa = shift_register(self.xa, XA_TAPS)
        self.xb = shift_register(self.xb, XB_TAPS)
        if self.chip == 8189:
            self.xa = ALL_ONES
        if self.chip == CODE_LENGTH - 1:
            self.xa = ALL_ONES
            self.xb = self.xb_init
        self.chip = (self.chip + 1) % CODE_LENGTH
        return bit


def l5_state_at(xb_init, chip):
    """(XA, XB) states at a chip index, found by running the registers from chip 0."""
    code = L5Code(ALL_ONES, xb_init, xb_init, 0)
    for _ in range(chip % CODE_LENGTH):
        code.next_bit()
    return code.xa, code.xb


def l5_start_word(xb_init, chip):
    """L5_START register value for a dwell whose replica starts at this chip."""
    xa, xb = l5_state_at(xb_init, chip)
    return xa | (xb << 16)


def l5_code(xb_init):
    """All 10,230 chip bits of an L5 code, from the register model."""
    code = L5Code(ALL_ONES, xb_init, xb_init, 0)
    return [code.next_bit() for _ in range(CODE_LENGTH)]


def is_expansion(chip, insertion):
    """True for the seven expansion chips ins-1 .. ins+5 (insertion index 1-based)."""
    return insertion - 1 <= chip <= insertion + 5


def weil_index(chip, insertion):
    """Weil index t of a chip, or of the first non-expansion chip at or after it."""
    if chip < insertion - 1:
        return chip
    if chip <= insertion + 5:
        return (insertion - 1) % WEIL_LENGTH
    return (chip - 7) % WEIL_LENGTH


def l1c_pass_chips(image, weil, insertion, first_chip, count=256):
    """Chip bits of one pass, built the way the partition does it from the Legendre server's pair stream."""
    start = weil_index(first_chip, insertion)
    pairs = iter(server_pairs(image, start, weil))
    bits = []
    for k in range(count):
        chip = (first_chip + k) % CODE_LENGTH
        if is_expansion(chip, insertion):
            bits.append(EXPANSION[chip - insertion + 1])
        else:
            low, high = next(pairs)
            bits.append(low ^ high)
    return bits


def replica_samples(bits, boc):
    """512 replica samples from 256 chip bits: +1024 for bit 0, -1024 for bit 1, second sample negated under BOC."""
    samples = []
    for bit in bits:
        value = -REPLICA_LEVEL if bit else REPLICA_LEVEL
        samples.append(value)
        samples.append(-value if boc else value)
    assert len(samples) == LAGS
    return samples
