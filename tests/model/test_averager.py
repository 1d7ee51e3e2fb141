import pytest

from model.averager import RowAverager, averaging_input
from model.cle_model import average

from helpers import random_stream


def build(periods, seed, invalid_every=0):
    stream = random_stream(periods, seed, invalid_every)
    averager = RowAverager(periods, garbage_seed=seed)
    bins = averager.run(averaging_input(stream, 0, periods))
    return bins, average(stream, 0, periods), averager


def test_wrap_word_every_offset():
    bins, direct, averager = build(48, seed=11)
    assert sorted(averager.wrap_offsets) == list(range(48))
    for offset in range(48):
        assert offset in averager.wrap_offsets
    mismatched = [b for b in range(len(direct)) if bins[b] != direct[b]]
    assert mismatched == []


@pytest.mark.parametrize("periods", [1, 2, 3, 5, 17])
def test_rows_match_direct_binning(periods):
    bins, direct, averager = build(periods, seed=periods, invalid_every=5)
    assert bins == direct
    assert averager.reads == averager.writes


def test_wrap_row_takes_two_words_in_a_row():
    _, _, averager = build(3, seed=4)
    updates = averager.wrap_updates
    assert any(b - a == 1 for a, b in zip(updates, updates[1:]))
