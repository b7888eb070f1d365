"""CORDIC vectoring and rotation of the phase loop, bit-exact to the RTL.

Angles are 16-bit two's complement with 2**16 equal to a full turn.
"""

ITERATIONS = 14

# round(atan(2**-i) * 65536 / (2 * pi))
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# round(16384 / gain) with gain = prod(sqrt(1 + 2**(-2 * i)))
ROTATE_START = 9949


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def vector(x, y):
    """Angle of (x, y) for x and y in [-2**14, 2**14)."""
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 16384
        else:
            x, y, z = -y, x, -16384

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]

    return wrap(z, 16)


def rotate(angle):
    """Cosine and sine of a 16-bit angle, Q1.14."""
    angle &= 0xFFFF
    flip = 16384 <= angle < 49152
    if flip:
        angle ^= 0x8000
    z = wrap(angle, 16)

    x = ROTATE_START
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]

    if flip:
        x = -x
        y = -y
    return x, y
