import math
import random

import numpy

from model.cle_model import BASIS, FIT_BINS, fit, normal_sums, solve_cofactors


def float_wls(y, weights):
    basis = numpy.array(BASIS, dtype=float)
    w = numpy.array(weights, dtype=float)
    normal = basis.T @ (basis * w[:, None])
    right = basis.T @ (w * numpy.array(y, dtype=float))
    return 64 * numpy.linalg.solve(normal, right)


def loss_curve(rng, const, skin, dielectric, noise):
    return [round(const + skin * math.sqrt(f / 32) + dielectric * f / 32 + rng.gauss(0, noise))
            for f in FIT_BINS]


def test_basis():
    assert BASIS[31] == (64, 64, 64)
    assert [b[1] for b in BASIS[:4]] == [11, 16, 20, 23]
    assert all(b[1] == round(64 * math.sqrt(f / 32)) for f, b in zip(FIT_BINS, BASIS))


def test_each_iteration_against_float():
    rng = random.Random(21)
    for _ in range(200):
        y = loss_curve(rng, rng.uniform(-800, 800), rng.uniform(0, 6000),
                       rng.uniform(-1000, 4000), rng.choice([0, 50, 400]))
        for step in fit([0] + y):
            reference = float_wls(y, step.weights)
            for got, want in zip(step.coeffs, reference):
                if -32768 < want < 32767:
                    assert abs(got - want) < 1.0 + 1e-6 * abs(want)


def test_recovers_exact_curve():
    y = [(64 * -300 + b1 * 3000 + b2 * 1000) // 64 for _, b1, b2 in BASIS]
    coeffs = fit([0] + y)[-1].coeffs
    # y is floored to whole units, and the skin and dielectric columns are close to collinear
    assert abs(coeffs[0] + 300) <= 8 and abs(coeffs[1] - 3000) <= 8 and abs(coeffs[2] - 1000) <= 8


def test_reweighting_drops_an_outlier():
    y = [(b1 * 3000 + b2 * 1000) // 64 for _, b1, b2 in BASIS]
    y[5] += 3000
    steps = fit([0] + y)
    assert steps[0].weights == [8] * 32
    assert steps[1].weights[5] == 1
    assert abs(steps[-1].coeffs[1] - 3000) < abs(steps[0].coeffs[1] - 3000)


def test_width_bounds():
    # the widths of the normal sums for the worst weights and loss values
    s, t = normal_sums([-32768] * 32, [8] * 32)
    coeffs, terms = solve_cofactors(s, t)
    assert s[0][0] == 1 << 20
    assert max(abs(v) for row in s for v in row) <= 1 << 20
    assert all(abs(v) <= 1 << 29 for v in t)
    assert all(abs(c) < 1 << 41 for c in terms["cofactors"])
    assert 0 < terms["d"] < 1 << 57
    assert all(abs(64 * n) < 1 << 79 for n in terms["n"])
