import random

from model.cle_model import (ERR_LOCK_LOST, ERR_LOCK_TIMEOUT, ERR_NONE, ListStream, Settings,
                             lock_search, prbs_period, run_estimate)

from helpers import pattern_words

SEED = [1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0]


def noise_words(count, seed):
    rng = random.Random(seed)
    return [[rng.choice([-9, 9]) for _ in range(48)] for _ in range(count)]


def test_clean_stream_locks_at_word_4():
    words = pattern_words(SEED, 40)
    lock = lock_search(ListStream(words), Settings())
    assert lock.locked and lock.seed_word == 4 and lock.first_word == 24
    assert lock.window_count == 0 and lock.candidates == 1
    assert lock.seed == prbs_period(SEED)[4 * 48:4 * 48 + 13]


def test_all_zero_seed_is_rejected():
    words = pattern_words(SEED, 40)
    words[4][:13] = [-5] * 13
    lock = lock_search(ListStream(words), Settings())
    assert lock.history[0] == (4, [0] * 13, None)
    assert lock.seed_word == 5 and lock.first_word == 25 and lock.candidates == 2


def test_invalid_words_are_no_candidates():
    words = pattern_words(SEED, 40)
    words[4][:13] = [-5] * 13
    valid = [d not in (5, 6) for d in range(40)]
    lock = lock_search(ListStream(words, valid), Settings())
    assert lock.seed_word == 7 and lock.candidates == 2


def test_one_wrong_seed_bit_fails_its_window():
    words = pattern_words(SEED, 60)
    words[4][7] = -words[4][7]
    lock = lock_search(ListStream(words), Settings())
    assert lock.history[0][2] >= 96
    assert lock.seed_word == 24 and lock.first_word == 44 and lock.candidates == 2


def test_threshold_is_strict():
    for flips, locked_at in ((95, 4), (96, 24)):
        words = pattern_words(SEED, 60)
        for n in range(flips):
            word, sample = 5 + n % 16, 40 - n // 16
            words[word][sample] = -words[word][sample]
        lock = lock_search(ListStream(words), Settings())
        assert lock.seed_word == locked_at
        if locked_at == 4:
            assert lock.window_count == 95


def test_invalid_words_leave_the_window():
    words = pattern_words(SEED, 40)
    for d in (7, 12, 20):
        words[d] = [-v for v in words[d]]
    valid = [d not in (7, 12, 20) for d in range(40)]
    lock = lock_search(ListStream(words, valid), Settings())
    assert lock.seed_word == 4 and lock.window_count == 0


def test_timeout():
    words = noise_words(200, seed=3)
    lock = lock_search(ListStream(words), Settings(lock_timeout=100))
    assert not lock.locked
    assert [h[0] for h in lock.history] == [4, 24, 44, 64, 84]
    estimate = run_estimate(ListStream(words), Settings(lock_timeout=100))
    assert estimate.error == ERR_LOCK_TIMEOUT


def test_last_candidate_is_lock_timeout():
    words = noise_words(84, seed=4) + pattern_words(SEED, 40, start=84)
    lock = lock_search(ListStream(words), Settings(lock_timeout=84))
    assert lock.locked and lock.seed_word == 84 and lock.candidates == 5
    lock = lock_search(ListStream(words), Settings(lock_timeout=83))
    assert not lock.locked and lock.candidates == 4


def test_no_candidate_before_word_4():
    lock = lock_search(ListStream(pattern_words(SEED, 40)), Settings(lock_timeout=3))
    assert not lock.locked and lock.candidates == 0


def lol_stream(flips, window, valid_word=True):
    words = pattern_words(SEED, 24 + 171 + 5)
    flipped_word = 24 + 16 * window + 2
    for n in range(flips):
        word, sample = flipped_word + n // 48, n % 48
        words[word][sample] = -words[word][sample]
    valid = [True] * len(words)
    if not valid_word:
        valid[flipped_word] = False
    return ListStream(words, valid)


def test_loss_of_lock():
    settings = Settings(avg_periods=0)
    assert run_estimate(lol_stream(192, 3), settings).error == ERR_NONE
    estimate = run_estimate(lol_stream(193, 3), settings)
    assert estimate.error == ERR_LOCK_LOST and estimate.lol_window == 3
    assert estimate.lol_counts == [0, 0, 0, 193]
    invalid = lol_stream(48, 3, valid_word=False)
    assert run_estimate(invalid, Settings(avg_periods=0, lol_thresh=0)).error == ERR_NONE


def test_loss_of_lock_windows_are_complete():
    # one period is 171 words, so windows 0 to 9 are checked and words 160 to 170 are not
    settings = Settings(avg_periods=0, lol_thresh=10)
    words = pattern_words(SEED, 24 + 171 + 5)
    for d in range(24 + 160, 24 + 171):
        words[d] = [-v for v in words[d]]
    estimate = run_estimate(ListStream(words), settings)
    assert estimate.error == ERR_NONE and len(estimate.lol_counts) == 10
