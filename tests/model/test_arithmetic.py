from model.cle_model import (PERIOD, asr, clamp, prbs_advance, prbs_extend, prbs_period,
                             trunc_div)


def test_shift_rounds_down():
    assert asr(-1, 13) == -1
    assert asr(-8192, 13) == -1
    assert asr(-8193, 13) == -2
    assert asr(8191, 13) == 0


def test_trunc_rounds_to_zero():
    assert trunc_div(7, 2) == 3
    assert trunc_div(-7, 2) == -3
    assert trunc_div(7, -2) == -3
    assert trunc_div(-7, -2) == 3
    assert clamp(40000, -32768, 32767) == 32767


def test_prbs13_period():
    bits = prbs_period([1] * 13)
    assert len(bits) == PERIOD
    assert sum(bits) == 4096
    longer = prbs_extend([1] * 13, 2 * PERIOD)
    assert longer[PERIOD:] == bits
    assert all(longer[n:n + 13] != longer[:13] for n in range(1, PERIOD))


def test_recurrence():
    bits = prbs_extend([1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1], 200)
    for n in range(13, 200):
        assert bits[n] == bits[n - 1] ^ bits[n - 2] ^ bits[n - 12] ^ bits[n - 13]


def test_advance():
    seed = [0, 1] * 6 + [1]
    bits = prbs_period(seed)
    assert prbs_advance(seed, 4095) == [bits[(4095 + n) % PERIOD] for n in range(13)]
