#!/usr/bin/env python3
"""Closed-loop runs of the pilot estimator and phase loop model.

The partitions' smoother and residual are modelled here after the
specification's partition arithmetic, so that the loop sees its own output.
Prints the figures and fails when a run does not converge.
"""

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

from xpic import phase  # noqa: E402
from xpic.cordic import wrap  # noqa: E402

PERIOD_CODE = 0
OFFSET = 2
SMOOTH_SHIFT = 2
KP_SHIFT = 1
KI_SHIFT = 4
AMPLITUDE = 9000.0
PAIRS = phase.BAND // phase.PERIODS[PERIOD_CODE]
TURN = 1 << phase.PHASE_BITS


def to_radians(value, bits=phase.PHASE_BITS):
    return wrap(value, bits) * 2 * math.pi / (1 << bits)


def quantise(value):
    return (phase.sat16(round(value.real)) & 0xFFFF) | ((phase.sat16(round(value.imag)) & 0xFFFF) << 16)


def channel(partition, pair):
    """2x2 channel of a pilot, slowly varying across the band."""
    tilt = cmath.exp(1j * 0.004 * (partition * PAIRS + pair))
    return [[0.62 * tilt, 0.18j * tilt], [-0.12 * tilt, 0.55 * cmath.exp(0.4j) * tilt]]


class Partition:
    def __init__(self):
        self.state = [None] * PAIRS

    def residual(self, estimates):
        rho_re = 0
        rho_im = 0
        for pair, elements in estimates:
            scaled = [(re * 16, im * 16) for re, im in elements]
            state = self.state[pair]
            if state is None:
                self.state[pair] = scaled
                continue
            for (s_re, s_im), (e_re, e_im) in zip(state, elements):
                s_re >>= 8
                s_im >>= 8
                e_re >>= 4
                e_im >>= 4
                rho_re += s_re * e_re + s_im * e_im
                rho_im += s_re * e_im - s_im * e_re
            self.state[pair] = [(s_re + ((n_re - s_re) >> SMOOTH_SHIFT), s_im + ((n_im - s_im) >> SMOOTH_SHIFT))
                                for (s_re, s_im), (n_re, n_im) in zip(state, scaled)]
        return wrap(rho_re, 32), wrap(rho_im, 32)

    def phase_against(self, partition):
        """Common phase of the smoothed estimates relative to the true channel."""
        total = 0j
        for pair, state in enumerate(self.state):
            if state is None:
                continue
            truth = channel(partition, pair)
            flat = [truth[0][0], truth[1][0], truth[0][1], truth[1][1]]
            for (s_re, s_im), h in zip(state, flat):
                total += complex(s_re, s_im) * h.conjugate()
        return cmath.phase(total) if total else 0.0


def run(name, phases, noise, rng):
    """Runs the loop over the symbol phases, returns per-symbol records."""
    loop = phase.PhaseLoop()
    partitions = [Partition() for _ in range(4)]
    records = []
    history = []
    for n, angle in enumerate(phases):
        theta = loop.theta[0]
        cos, sin = phase.cos_sin(theta)
        residual_re = 0
        residual_im = 0
        for k, part in enumerate(partitions):
            estimates = []
            for pair in range(PAIRS):
                sign = phase.PILOT_SIGNS[pair]
                h = channel(k, pair)
                rotation = cmath.exp(1j * angle) * AMPLITUDE * sign
                words = []
                for column_sign in (1, -1):
                    samples = []
                    for pol in range(2):
                        value = rotation * (h[pol][0] + column_sign * h[pol][1])
                        value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                        samples.append(quantise(value))
                    words.append(samples[0] | (samples[1] << 32))
                elements = phase.raw_estimate(words[0], words[1], sign)
                estimates.append((pair, [phase.derotate(e, cos, sin) for e in elements]))
            rho = part.residual(estimates)
            residual_re += rho[0]
            residual_im += rho[1]
        result = loop.update(residual_re, residual_im, KP_SHIFT, KI_SHIFT)
        estimate_phase = sum(p.phase_against(k) for k, p in enumerate(partitions)) / 4
        history.append(estimate_phase)
        correction = to_radians(result['correction'])
        rotations = [math.remainder(angle - correction - history[max(0, n - lag)], 2 * math.pi)
                     for lag in range(4)]
        records.append({
            'n': n,
            'phase': angle,
            'error': to_radians(result['error'], 16),
            'correction': correction,
            'frequency': to_radians(result['frequency']),
            'rotation': max(rotations, key=abs),
            'psi': wrap(result['correction'], phase.PHASE_BITS),
        })
    return records


def report(name, records, rotation_limit, frequency_target=None, frequency_limit=None):
    print(f'{name}')
    print('  symbol  phase/rad  e_n/deg  c_n/rad  f/(rad/sym)  rotation/deg')
    for record in records:
        if record['n'] in (0, 1, 2, 3, 5, 10, 15, 20, 21, 25, 30, 40, 50, 60, 70, len(records) - 1):
            print(f"  {record['n']:6d}  {record['phase']:9.3f}  {math.degrees(record['error']):7.2f}"
                  f"  {record['correction']:7.3f}  {record['frequency']:11.4f}  {math.degrees(record['rotation']):12.3f}")
    tail = records[-20:]
    worst = max(abs(math.degrees(r['rotation'])) for r in tail)
    passed = worst <= rotation_limit
    line = f'  last 20 symbols: worst rotation {worst:.3f} deg (limit {rotation_limit})'
    if frequency_target is not None:
        frequency = tail[-1]['frequency']
        line += f', f {frequency:.4f} rad/sym (target {frequency_target})'
        passed = passed and abs(frequency - frequency_target) <= frequency_limit
    print(line + ('  PASS' if passed else '  FAIL'))
    return passed


def main():
    rng = random.Random(7)
    symbols = 80
    results = []

    records = run('constant', [0.7] * symbols, 0.0, rng)
    results.append(report('constant phase 0.7 rad', records, 0.2))

    records = run('step', [0.0 if n < 20 else 0.5 for n in range(symbols)], 0.0, rng)
    results.append(report('phase step of 0.5 rad at symbol 20', records, 0.2))

    records = run('ramp', [0.1 * n for n in range(symbols)], 0.0, rng)
    results.append(report('frequency offset 0.1 rad per symbol', records, 0.2, 0.1, 0.001))

    records = run('noise', [0.0] * 200, 600.0, rng)
    ok = report('noise only, 600 rms per component on 9000 pilots, 200 symbols', records, 3.0, 0.0, 0.01)
    bound = max(abs(r['correction']) for r in records)
    print(f'  largest |c_n| {bound:.4f} rad, largest |f| {max(abs(r["frequency"]) for r in records):.5f} rad/sym')
    results.append(ok and bound < 0.2)

    print('PASS' if all(results) else 'FAIL')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
