import random

from model.cle_model import PERIOD, WORD, ListStream, prbs_period


def random_stream(periods, seed, invalid_every=0):
    """A stream whose averaging words start at word 0: random samples, some words invalid."""
    rng = random.Random(seed)
    period = [rng.randint(-64, 63) for _ in range(PERIOD)]
    words = -(-PERIOD * periods // WORD)
    samples = [[period[(WORD * j + i) % PERIOD] + rng.randint(-2, 2) for i in range(WORD)]
               for j in range(words)]
    samples = [[max(-64, min(63, s)) for s in word] for word in samples]
    valid = [not (invalid_every and j % invalid_every == 3) for j in range(words)]
    return ListStream(samples, valid)


def pattern_words(seed, count, amplitude=20, start=0):
    """Clean PAM2 words carrying the PRBS13 that starts from seed at word 0, sample 0."""
    bits = prbs_period(seed)
    return [[amplitude if bits[(WORD * (start + d) + i) % PERIOD] else -amplitude
             for i in range(WORD)] for d in range(count)]
