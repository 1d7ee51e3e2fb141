import random

import numpy

from model.cle_model import TWIDDLE, bitrev6, fft_dif, fft_input, fft_output, twiddle_formula


def test_twiddle_table():
    assert TWIDDLE == twiddle_formula()


def test_bit_reverse():
    assert bitrev6(1) == 32
    assert bitrev6(6) == 24
    assert [bitrev6(bitrev6(f)) for f in range(64)] == list(range(64))


def test_against_numpy():
    rng = random.Random(5)
    for _ in range(200):
        amplitude = rng.choice([50, 2000, 32767])
        taps = {k: rng.randint(-amplitude, amplitude) for k in range(-8, 56)}
        spectrum = fft_output(fft_dif(fft_input(taps)))
        signal = numpy.zeros(64)
        for k, value in taps.items():
            signal[k % 64] = value
        reference = numpy.fft.fft(signal)
        # each output takes the floor of up to 63 butterflies, and the twiddles are rounded
        tolerance = 96 + sum(abs(v) for v in taps.values()) / 4096
        for f in range(64):
            assert abs(spectrum[f][0] - reference[f].real) <= tolerance
            assert abs(spectrum[f][1] - reference[f].imag) <= tolerance


def test_impulse_is_flat():
    taps = {k: 0 for k in range(-8, 56)}
    taps[0] = 1000
    spectrum = fft_output(fft_dif(fft_input(taps)))
    assert all(abs(re - 1000) <= 1 and abs(im) <= 1 for re, im in spectrum)
