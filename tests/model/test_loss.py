import math
import random

from model.cle_model import LOG_TABLE, log2_fixed, loss_table

# the mantissa keeps 8 bits, so up to log2(1 + 1/256) is cut, and the table rounds
LIMIT = 256 * math.log2(1 + 1 / 256) + 0.5


def test_table():
    assert len(LOG_TABLE) == 256
    assert LOG_TABLE[0] == 0 and LOG_TABLE[255] == 255
    assert LOG_TABLE == sorted(LOG_TABLE)


def test_log2_against_math():
    rng = random.Random(9)
    values = list(range(1, 5000)) + [rng.randrange(1, 1 << 47) for _ in range(20000)]
    values += [(1 << e) + d for e in range(1, 46) for d in (-1, 0, 1)]
    for p in values:
        assert abs(log2_fixed(p) - 256 * math.log2(p)) <= LIMIT, p
    assert log2_fixed(0) == 0


def test_loss_units_and_clamp():
    powers = [1 << 40, 1 << 40, 1 << 30, 0] + [1 << 20] * 29
    loss = loss_table(powers)
    assert loss[0] == 0 and loss[1] == 0
    assert loss[2] == (10 * 256 * 771) >> 8
    assert abs(loss[2] / 256 - 10 * 10 * math.log10(2)) < 0.05
    assert loss[3] == (40 * 256 * 771) >> 8
    assert loss_table([1, 1 << 46] + [1] * 31)[1] < 0
    assert max(loss) <= 32767
