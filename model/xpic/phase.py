"""Pilot estimate and common phase error loop of the spine, bit-exact to the RTL.

Phases are 24-bit two's complement with 2**24 equal to a full turn. Complex
values are (re, im) tuples of Python integers.
"""

from xpic.cordic import rotate, vector, wrap

PHASE_BITS = 24
PERIODS = (8, 16, 32, 32)
BAND = 256


def pilot_signs(count=BAND // 8):
    """Known pilot signs p_j of pairs 0 to count - 1, the same in every band."""
    state = 0x7F
    signs = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        signs.append(1 - 2 * bit)
    return signs


PILOT_SIGNS = pilot_signs()


def sat16(value):
    return max(-32768, min(32767, value))


def split_word(word):
    """{V.Q, V.I, H.Q, H.I} to ((H.I, H.Q), (V.I, V.Q))."""
    fields = [wrap(word >> (16 * k), 16) for k in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pilot_role(local, period_code, offset):
    """('a' or 'b', pair index) for a pilot bin of a band, else None."""
    period = PERIODS[period_code]
    phase = local % period
    if phase == offset:
        return 'a', local // period
    if phase == offset + 1:
        return 'b', local // period
    return None


def raw_estimate(word_a, word_b, sign):
    """Pair estimate [E00, E10, E01, E11] before derotation (Erc, r received, c sent)."""
    received_a = split_word(word_a)
    received_b = split_word(word_b)
    column0 = []
    column1 = []
    for pol in range(2):
        plus = []
        minus = []
        for part in range(2):
            sample_a = received_a[pol][part]
            sample_b = received_b[pol][part]
            plus.append(sat16((sign * (sample_a + sample_b)) >> 1))
            minus.append(sat16((sign * (sample_a - sample_b)) >> 1))
        column0.append(tuple(plus))
        column1.append(tuple(minus))
    return [column0[0], column0[1], column1[0], column1[1]]


def derotate(element, cos, sin):
    """Complex element times exp(-j theta), theta given by Q1.14 cos and sin."""
    re, im = element
    return (sat16((re * cos + im * sin) >> 14), sat16((im * cos - re * sin) >> 14))


def pack_estimate(elements):
    """128-bit pe_data word, E00 in [31:0], each element {im, re}."""
    word = 0
    for k, (re, im) in enumerate(elements):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * k)
    return word


def estimate_stream(symbols, period_code, offset, thetas):
    """Estimator output per partition for a list of symbols.

    symbols is a list of bin word lists (a short symbol has fewer than 1024
    words), thetas the (cos, sin) of each symbol. Returns, per partition, the
    ordered events ('pe', index, data) and ('close',). The bands that a short
    symbol leaves open close in the hardware at the next symbol's start, which
    keeps the same order within each partition.
    """
    events = [[] for _ in range(4)]
    for words, (cos, sin) in zip(symbols, thetas):
        held = None
        for index, word in enumerate(words):
            partition = index // BAND
            local = index % BAND
            role = pilot_role(local, period_code, offset)
            if role is not None and role[0] == 'a':
                held = (role[1], word)
            elif role is not None and held is not None:
                pair = role[1]
                elements = raw_estimate(held[1], word, PILOT_SIGNS[pair])
                derotated = [derotate(element, cos, sin) for element in elements]
                events[partition].append(('pe', pair, pack_estimate(derotated)))
                held = None
            else:
                held = None
            if local == BAND - 1:
                events[partition].append(('close',))
        for partition in range(len(words) // BAND, 4):
            if len(words) < BAND * (partition + 1):
                events[partition].append(('close',))
    return events


def normalise(re, im):
    """Scale a residual sum into [-2**14, 2**14), None when it is zero."""
    if re == 0 and im == 0:
        return None
    shift = 0
    while not (-16384 <= re >> shift < 16384 and -16384 <= im >> shift < 16384):
        shift += 1
    return re >> shift, im >> shift


def error_angle(re, im):
    """e_n in 16-bit phase units, 0 for an empty residual sum."""
    scaled = normalise(re, im)
    if scaled is None:
        return 0
    return vector(*scaled)


def cos_sin(phase):
    """Q1.14 cosine and sine of a 24-bit phase, from its top 16 bits."""
    return rotate(phase >> 8)


class PhaseLoop:
    """Proportional and integral loop with a two-symbol prediction for the estimator.

    theta holds the 24-bit predictions of the next two symbols to be updated.
    """

    def __init__(self):
        self.psi = 0
        self.frequency = 0
        self.theta = [0, 0]
        self.count = 0

    def update(self, residual_re, residual_im, kp_shift, ki_shift):
        error = error_angle(residual_re, residual_im)
        theta = self.theta[0]
        prediction = wrap(self.psi + self.frequency, PHASE_BITS)
        deviation = wrap((error << 8) + theta - prediction, PHASE_BITS)
        self.frequency = wrap(self.frequency + (deviation >> ki_shift), PHASE_BITS)
        self.psi = wrap(prediction + (deviation >> kp_shift), PHASE_BITS)
        theta_ahead = wrap(self.psi + 2 * self.frequency, PHASE_BITS)
        self.theta = [self.theta[1], theta_ahead]

        half = self.count & 1
        self.count += 1
        cos, sin = cos_sin(self.psi)
        return {
            'half': half,
            'error': error,
            'theta': theta,
            'correction': self.psi,
            'frequency': self.frequency,
            'cos': cos,
            'sin': sin,
            'theta_ahead': theta_ahead,
            'theta_cos_sin': cos_sin(theta_ahead),
            'status': ((self.frequency >> 8) & 0xFFFF) << 16 | ((self.psi >> 8) & 0xFFFF),
        }


def initial_theta_cos_sin():
    """cos and sin used by the estimator for symbols 0 and 1."""
    return cos_sin(0)
