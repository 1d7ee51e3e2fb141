import pytest

from model.cle_model import LAGS, average, correlate, prbs_period
from model.correlator import engine_correlate

from helpers import random_stream

SEEDS = {1: [1, 0, 1, 1, 0, 0, 0, 1, 1, 0, 1, 0, 1],
         2: [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1],
         3: [1, 1, 1, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0]}


@pytest.fixture(scope="module", params=[1, 2, 3])
def periodic_input(request):
    periods = request.param
    bins = average(random_stream(periods, seed=100 + periods, invalid_every=7), 0, periods)
    seed = SEEDS[periods]
    return bins, seed, correlate(bins, prbs_period(seed))


@pytest.mark.parametrize("engines", range(2, 9))
def test_engines_match_direct(periodic_input, engines):
    bins, seed, direct = periodic_input
    results, lags_taken = engine_correlate(bins, seed, engines)
    assert results == direct
    order = []
    for q in range(len(lags_taken[0])):
        order += [taken[q] for taken in lags_taken if q < len(taken)]
    assert order == LAGS
