DN_LIMIT = 1 << 17
RECIP_MAX = (1 << 17) - 1
SHIFT_MIN = -12
SHIFT_MAX = 31


def _normalise_shift(values, limit):
    shift = 0
    while any(not -limit <= (value >> shift) < limit for value in values):
        shift += 1
    return shift


def _sat12(value):
    return max(-2048, min(2047, value))


def _round_shift(value, shift):
    shift = max(SHIFT_MIN, min(SHIFT_MAX, shift))
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def seed(index):
    """Seed table entry, the reciprocal at the middle of its interval."""
    return (1 << 33) // ((1 << 16) + (index << 9) + (1 << 8))


def recip(mantissa):
    """Reciprocal 2^33 / mantissa of a mantissa in [2^16, 2^17), one Newton step."""
    x0 = seed((mantissa >> 9) & 127)
    error = ((1 << 33) - mantissa * x0) >> 9
    x1 = x0 + ((x0 * error) >> 24)
    return min(x1, RECIP_MAX)


def weights(h, noise, wt_shift):
    """Return (w00, w01, w10, w11), each (re, im) in 12-bit signed.

    W = (H^H H + s2 I)^-1 H^H is evaluated as
    (conj(det H) adj(H) + s2 H^H) / (|det H|^2 + s2 (|H|^2 + s2)),
    with no multiply wider than 18 x 18 bits signed.

    h holds h00, h10, h01, h11 as (re, im) pairs of 12-bit signed
    integers, either as a tuple in that order or as a dict by name.
    noise is the 16-bit noise power s2, wt_shift the 5-bit output scale.
    """
    if isinstance(h, dict):
        h = (h["h00"], h["h10"], h["h01"], h["h11"])
    (h00r, h00i), (h10r, h10i), (h01r, h01i), (h11r, h11i) = h
    s2 = noise

    # determinant and power
    d_re = h00r * h11r - h00i * h11i - h01r * h10r + h01i * h10i
    d_im = h00r * h11i + h00i * h11r - h01r * h10i - h01i * h10r
    power = sum(x * x for x in (h00r, h00i, h10r, h10i, h01r, h01i, h11r, h11i))

    # normalise to 18-bit multiplier operands
    k = _normalise_shift((d_re, d_im), DN_LIMIT)
    dn_re = d_re >> k
    dn_im = d_im >> k
    q = power + s2
    kq = _normalise_shift((q,), DN_LIMIT)
    qn = q >> kq

    # denominator at exponent 2k
    e1 = dn_re * dn_re + dn_im * dn_im
    e2 = s2 * qn
    if kq >= 2 * k:
        denominator = e1 + (e2 << (kq - 2 * k))
    else:
        denominator = e1 + (e2 >> (2 * k - kq))

    # normalised reciprocal
    if denominator == 0:
        lead = 0
        reciprocal = 0
    else:
        lead = denominator.bit_length() - 1
        if lead >= 16:
            mantissa = denominator >> (lead - 16)
        else:
            mantissa = denominator << (16 - lead)
        reciprocal = recip(mantissa)

    # scaled conj(d) and s2 over the denominator
    u_re = dn_re * reciprocal
    u_im = -(dn_im * reciprocal)
    v = (s2 * reciprocal) >> k
    j = _normalise_shift((u_re, u_im, v), DN_LIMIT)
    un_re = u_re >> j
    un_im = u_im >> j
    vn = v >> j
    shift = 17 + lead + k - j - wt_shift

    # w = u adj(h) + v h^H
    terms = (
        (1, (h11r, h11i), (h00r, h00i)),
        (-1, (h01r, h01i), (h10r, h10i)),
        (-1, (h10r, h10i), (h01r, h01i)),
        (1, (h00r, h00i), (h11r, h11i)),
    )
    result = []
    for sign, (gr, gi), (cr, ci) in terms:
        acc_re = sign * (un_re * gr - un_im * gi) + vn * cr
        acc_im = sign * (un_re * gi + un_im * gr) - vn * ci
        result.append((_sat12(_round_shift(acc_re, shift)), _sat12(_round_shift(acc_im, shift))))
    return tuple(result)


def weights_float(h, noise, wt_shift):
    """Floating-point reference, scaled by 2^wt_shift, without saturation."""
    import numpy

    if isinstance(h, dict):
        h = (h["h00"], h["h10"], h["h01"], h["h11"])
    (h00, h10, h01, h11) = (complex(re, im) for re, im in h)
    matrix = numpy.array([[h00, h01], [h10, h11]])
    gram = matrix.conj().T @ matrix + noise * numpy.eye(2)
    if abs(numpy.linalg.det(gram)) == 0:
        return numpy.zeros((2, 2), dtype=complex)
    return numpy.linalg.solve(gram, matrix.conj().T) * (1 << wt_shift)
