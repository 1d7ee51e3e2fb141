import os

from model.cle_model import (ERR_LOCK_LOST, ERR_LOCK_TIMEOUT, ERR_NO_CURSOR, PERIOD, WORD,
                             Settings, Stream, clamp, has_clamp_flags)

CASE_DIR = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
SETUP_WORDS = 16
EXPECT_WORDS = 112
FLAGS_LINE = 111


def expect_words(release):
    return EXPECT_WORDS + 1 if has_clamp_flags(release) else EXPECT_WORDS


class CaseStream(Stream):
    """The periodic stream of a case, with its adc_valid gaps and its inversion."""

    def __init__(self, period, gap_mod=0, gap_phase=0, invert_from=0):
        assert len(period) == PERIOD
        self.period = list(period)
        self.gap_mod = gap_mod
        self.gap_phase = gap_phase
        self.invert_from = invert_from

    def valid(self, word):
        return not (word >= 0 and self.gap_mod != 0 and word % self.gap_mod == self.gap_phase)

    def samples(self, word):
        start = WORD * word
        values = [self.period[(start + i) % PERIOD] for i in range(WORD)]
        if self.invert_from != 0 and word >= self.invert_from:
            values = [clamp(-v, -64, 63) for v in values]
        return values


# hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def period_lines(period):
    return [f"{s & 0x7F:02x}" for s in period]


def setup_values(settings, gap_mod, gap_phase, invert_from):
    values = [settings.avg_periods, settings.lock_thresh, settings.lol_thresh,
              settings.lock_timeout, settings.rate_hi, gap_mod, gap_phase, invert_from]
    values += [0] * (SETUP_WORDS - len(values))
    for v in values:
        assert 0 <= v <= 0xFFFF
    return values


def setup_lines(values):
    return [f"{v:04x}" for v in values]


def case_paths(name):
    base = name if os.sep in name else os.path.join(CASE_DIR, name)
    return base + ".period.hex", base + ".setup.hex", base + ".expect.hex"


def stream_from_files(period_values, setup):
    period = [signed(v, 7) for v in period_values]
    settings = Settings(avg_periods=setup[0], lock_thresh=setup[1], lol_thresh=setup[2],
                        lock_timeout=setup[3], rate_hi=setup[4])
    stream = CaseStream(period, gap_mod=setup[5], gap_phase=setup[6], invert_from=setup[7])
    return stream, settings


def load_case(name):
    period_path, setup_path, _ = case_paths(name)
    return stream_from_files(read_hex(period_path), read_hex(setup_path))


# expected results

def expect_values(estimate):
    words = [0] * expect_words(estimate.release)
    words[0] = estimate.error
    lock = estimate.lock
    words[109] = lock.candidates
    if lock.locked:
        words[105] = lock.seed_word
        words[106] = lock.first_word
        words[107] = estimate.words
        words[108] = lock.window_count
    if estimate.error in (ERR_LOCK_TIMEOUT, ERR_LOCK_LOST):
        return words

    for i, r in enumerate(estimate.results):
        words[1 + i] = r
    for f, value in enumerate(estimate.loss):
        words[66 + f] = value
    for i, a in enumerate(estimate.fit_steps[-1].coeffs):
        words[99 + i] = a
    words[102] = estimate.taps[0]
    words[110] = estimate.taps[1]
    if estimate.error != ERR_NO_CURSOR:
        preset = estimate.selection.preset
        words[103] = preset & 0xFFFFFFFF
        words[104] = preset >> 32
        if has_clamp_flags(estimate.release):
            words[FLAGS_LINE] = estimate.selection.flags
    return words


def expect_lines(values):
    return [f"{v & 0xFFFFFFFF:08x}" for v in values]
