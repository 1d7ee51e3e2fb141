from model.cle_model import LAGS, PERIOD, WORD, fits_signed, prbs_advance, prbs_extend

ROWS = 171
WRAP_COLUMNS = PERIOD - WORD * (ROWS - 1)
SLICES = 6
SLICE_BINS = 8
REFERENCE_INDEX = 64


def bin_rows(bins):
    padded = list(bins) + [0] * (WORD * ROWS - PERIOD)
    return [padded[WORD * r:WORD * r + WORD] for r in range(ROWS)]


def engine_correlate(bins, seed, engines):
    """R_i computed pass by pass, as E lag engines with their own replica
    generators compute them. seed is the replica state at the start of word a0."""
    assert 2 <= engines <= 8
    rows = bin_rows(bins)
    passes = -(-len(LAGS) // engines)
    results = [None] * len(LAGS)
    states = [None] * engines
    lags_taken = [[] for _ in range(engines)]

    for q in range(passes):
        active = []
        for e in range(engines):
            i = q * engines + e
            if i >= len(LAGS):
                continue
            if q == 0:
                states[e] = prbs_advance(seed, 8 - e)
            elif i == REFERENCE_INDEX:
                states[e] = prbs_advance(seed, PERIOD - LAGS[REFERENCE_INDEX])
            else:
                assert LAGS[i] == LAGS[i - engines] + engines
            active.append((e, i))
            lags_taken[e].append(LAGS[i])

        totals = {e: 0 for e, _ in active}
        for r, row in enumerate(rows):
            for e, i in active:
                replica = prbs_extend(states[e], WORD)
                for g in range(SLICES):
                    partial = 0
                    for col in range(SLICE_BINS * g, SLICE_BINS * g + SLICE_BINS):
                        partial += row[col] if replica[col] else -row[col]
                    assert fits_signed(partial, 19)
                    totals[e] += partial
                assert fits_signed(totals[e], 32)
                step = WORD if r < ROWS - 1 else WRAP_COLUMNS - engines
                states[e] = prbs_advance(states[e], step)

        for e, i in active:
            assert results[i] is None
            results[i] = totals[e]

    assert all(r is not None for r in results)
    return results, lags_taken
