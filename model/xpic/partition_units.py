"""Bit-exact model of the partition's smoother, pilot residual, interpolator
and equalizer arithmetic.

Shifts are arithmetic (floor), as Python's >> on integers. A pilot state holds
eight 20-bit values in the order of the pilot estimate word: E00 re, E00 im,
E10 re, E10 im, E01 re, E01 im, E11 re, E11 im.
"""

PILOTS = 32
BINS = 256
STATE_VALUES = 8


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(word, index, bits):
    return wrap(word >> (index * bits), bits)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (index * bits)
    return word


def period_of(code):
    return (8, 16, 32, 32)[code & 3]


def estimate_values(pe_word):
    """Split a 128-bit pilot estimate word into its eight 16-bit values."""
    return [field(pe_word, index, 16) for index in range(STATE_VALUES)]


def smoother_update(state, valid, estimate, shift):
    """One pilot estimate into one pilot's state.

    state is the list of eight 20-bit values, valid its flag, estimate the
    eight 16-bit values of E' and shift the smoothing shift k (0 to 7).
    Returns (new_state, residual_re, residual_im); the residual uses the
    state before the update and is zero for an invalid state.
    """
    if not valid:
        return [value * 16 for value in estimate], 0, 0
    residual_re = 0
    residual_im = 0
    for element in range(4):
        s_re = state[2 * element] >> 8
        s_im = state[2 * element + 1] >> 8
        e_re = estimate[2 * element] >> 4
        e_im = estimate[2 * element + 1] >> 4
        residual_re += s_re * e_re + s_im * e_im
        residual_im += s_re * e_im - s_im * e_re
    new_state = [value + ((target * 16 - value) >> shift) for value, target in zip(state, estimate)]
    return new_state, residual_re, residual_im


class PilotResidual:
    """Residual accumulators of one partition, 32 bits each."""

    def __init__(self):
        self.rho_re = 0
        self.rho_im = 0

    def add(self, residual_re, residual_im):
        self.rho_re = wrap(self.rho_re + residual_re, 32)
        self.rho_im = wrap(self.rho_im + residual_im, 32)

    def close(self):
        """Return res_data for the closed symbol and clear the sums."""
        word = ((self.rho_im & 0xFFFFFFFF) << 32) | (self.rho_re & 0xFFFFFFFF)
        self.rho_re = 0
        self.rho_im = 0
        return word


def interpolate_value(states, valid, value_index, bin_index, period, offset):
    """Interpolated 12-bit estimate of one value at one local bin."""
    pilots = BINS // period
    log_period = period.bit_length() - 1

    def base(j):
        return (states[j][value_index] >> 4) if valid[j] else 0

    j = (bin_index - offset) // period
    j = max(0, min(pilots - 2, j))
    t = bin_index - (offset + j * period)
    low = base(j)
    high = base(j + 1)
    v = low + (((high - low) * t) >> log_period)
    return saturate(v >> 4, 12)


def interpolate_band(states, valid, period, offset):
    """Estimate words of one band: a list of 256 (hest0, hest1) pairs.

    states holds the 32 pilot states and valid their flags; a state that
    is not valid reads as zero.
    """
    words = []
    for bin_index in range(BINS):
        values = [interpolate_value(states, valid, index, bin_index, period, offset) for index in range(STATE_VALUES)]
        words.append((pack(values[0:4], 12), pack(values[4:8], 12)))
    return words


def derotate(r_re, r_im, cos, sin):
    """Derotation of one 16-bit sample by a Q1.14 correction, 18-bit result."""
    out_re = wrap((r_re * cos + r_im * sin) >> 14, 18)
    out_im = wrap((r_im * cos - r_re * sin) >> 14, 18)
    return out_re, out_im


def equalize_bin(rx_word, wt0_word, wt1_word, cos, sin, out_shift, wt_valid=True):
    """Output word of one bin from its buffer word and weight words."""
    if not wt_valid:
        return 0
    samples = [field(rx_word, index, 16) for index in range(4)]
    rotated = [derotate(samples[0], samples[1], cos, sin), derotate(samples[2], samples[3], cos, sin)]
    weights = [field(wt0_word, index, 12) for index in range(4)] + [field(wt1_word, index, 12) for index in range(4)]
    outputs = []
    for row in range(2):
        y_re = 0
        y_im = 0
        for column in range(2):
            w_re = weights[4 * row + 2 * column]
            w_im = weights[4 * row + 2 * column + 1]
            x_re, x_im = rotated[column]
            y_re += w_re * x_re - w_im * x_im
            y_im += w_re * x_im + w_im * x_re
        outputs.append(saturate(y_re >> out_shift, 16))
        outputs.append(saturate(y_im >> out_shift, 16))
    return pack(outputs, 16)


def weight_words(w):
    """Pack (w00, w01, w10, w11) of (re, im) pairs into the two weight words."""
    (w00, w01, w10, w11) = w
    return pack([w00[0], w00[1], w01[0], w01[1]], 12), pack([w10[0], w10[1], w11[0], w11[1]], 12)


def estimate_pairs(hest0_word, hest1_word):
    """Unpack estimate words into (h00, h10, h01, h11) of (re, im) pairs."""
    values = [field(hest0_word, index, 12) for index in range(4)] + [field(hest1_word, index, 12) for index in range(4)]
    return tuple((values[2 * index], values[2 * index + 1]) for index in range(4))
