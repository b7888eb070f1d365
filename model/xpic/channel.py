import cmath
import math
import random

from xpic import phase

BINS = 1024
BAND = 256

PILOT_LEVEL = 16000
DATA_LEVEL = 11314


def clip16(value):
    return max(-32768, min(32767, value))


def pack(h_pol, v_pol):
    """{V.Q, V.I, H.Q, H.I} from two complex samples."""
    fields = (h_pol.real, h_pol.imag, v_pol.real, v_pol.imag)
    word = 0
    for k, value in enumerate(fields):
        word |= (clip16(round(value)) & 0xFFFF) << (16 * k)
    return word


class Channel:
    """Two-path 2x2 channel, H[r][c] from sent polarization c to received r."""

    def __init__(self, seed, cross=0.3, echo=0.15, delay=3.0):
        generator = random.Random(seed)
        self.direct = [[0j, 0j], [0j, 0j]]
        self.echo = [[0j, 0j], [0j, 0j]]
        for row in range(2):
            for column in range(2):
                gain = 1.0 if row == column else cross
                angle = generator.uniform(-math.pi, math.pi)
                self.direct[row][column] = gain * cmath.exp(1j * angle)
                angle = generator.uniform(-math.pi, math.pi)
                self.echo[row][column] = echo * gain * cmath.exp(1j * angle)
        self.delay = delay

    def response(self, index):
        turn = cmath.exp(-2j * math.pi * index * self.delay / BINS)
        return [[self.direct[r][c] + self.echo[r][c] * turn for c in range(2)] for r in range(2)]


class Identity:
    def response(self, index):
        return [[1.0, 0.0], [0.0, 1.0]]


def pilot_pattern(period_code, offset):
    """Per local bin: None, or (pair, sign of the V polarization)."""
    period = phase.PERIODS[period_code]
    roles = []
    for local in range(BAND):
        position = local % period
        if position == offset:
            roles.append((local // period, 1))
        elif position == offset + 1:
            roles.append((local // period, -1))
        else:
            roles.append(None)
    return roles


def qpsk(generator):
    return complex(generator.choice((-1, 1)), generator.choice((-1, 1))) * DATA_LEVEL


def transmit(generator, period_code, offset, count=BINS):
    """Sent (H, V) values and pilot flags of one symbol."""
    roles = pilot_pattern(period_code, offset)
    sent = []
    flags = []
    for index in range(count):
        role = roles[index % BAND]
        if role is None:
            sent.append((qpsk(generator), qpsk(generator)))
            flags.append(0)
        else:
            pair, v_sign = role
            level = phase.PILOT_SIGNS[pair] * PILOT_LEVEL
            sent.append((complex(level), complex(level * v_sign)))
            flags.append(1)
    return sent, flags


def receive(channel, sent, angle, noise, generator):
    """Received words of one symbol at common phase angle (radians) and noise rms per component."""
    rotation = cmath.exp(1j * angle)
    words = []
    for index, (h_sent, v_sent) in enumerate(sent):
        matrix = channel.response(index)
        samples = []
        for row in range(2):
            value = (matrix[row][0] * h_sent + matrix[row][1] * v_sent) * rotation
            if noise:
                value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
            samples.append(value)
        words.append(pack(samples[0], samples[1]))
    return words


def noise_words(count, noise, generator):
    words = []
    for _ in range(count):
        h_pol = complex(generator.gauss(0, noise), generator.gauss(0, noise))
        v_pol = complex(generator.gauss(0, noise), generator.gauss(0, noise))
        words.append(pack(h_pol, v_pol))
    return words
