import argparse
import math
import sys
from dataclasses import dataclass, field

PERIOD = 8191
WORD = 48
SEED_BITS = 13
FIRST_CANDIDATE = 4
WINDOW_WORDS = 16
RESEED_STEP = 20
LAGS = [i - 8 for i in range(64)] + [4096]
FFT_POINTS = 64
LOSS_BINS = 33
FIT_ITERATIONS = 4

ERR_NONE = 0
ERR_LOCK_TIMEOUT = 1
ERR_LOCK_LOST = 2
ERR_NO_CURSOR = 4


def asr(value, shift):
    return value >> shift


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def slice_bit(sample):
    return 1 if sample >= 0 else 0


# prbs13

def prbs_next(r1, r2, r12, r13):
    return r1 ^ r2 ^ r12 ^ r13


def prbs_extend(seed, length):
    bits = list(seed[:SEED_BITS])
    while len(bits) < length:
        n = len(bits)
        bits.append(prbs_next(bits[n - 1], bits[n - 2], bits[n - 12], bits[n - 13]))
    return bits


def prbs_period(seed):
    return prbs_extend(seed, PERIOD)


def prbs_advance(state, steps):
    return prbs_extend(state, steps + SEED_BITS)[steps:steps + SEED_BITS]


# word streams

class Stream:
    def valid(self, word):
        raise NotImplementedError

    def samples(self, word):
        raise NotImplementedError


class ListStream(Stream):
    """Words given explicitly; words past the list are invalid."""

    def __init__(self, words, valid=None):
        self.words = [list(w) for w in words]
        self.flags = list(valid) if valid is not None else [True] * len(self.words)

    def valid(self, word):
        return 0 <= word < len(self.words) and self.flags[word]

    def samples(self, word):
        if 0 <= word < len(self.words):
            return self.words[word]
        return [0] * WORD


@dataclass
class Settings:
    lock_thresh: int = 96
    lol_thresh: int = 192
    lock_timeout: int = 4096
    avg_periods: int = 255
    rate_hi: int = 1

    @property
    def periods(self):
        return self.avg_periods + 1


# lock search

@dataclass
class LockResult:
    locked: bool
    seed_word: int = 0
    seed: list = field(default_factory=list)
    first_word: int = 0
    window_count: int = 0
    candidates: int = 0
    history: list = field(default_factory=list)


def window_mismatches(stream, seed_word, replica, first, count):
    mismatches = 0
    for word in range(first, first + count):
        if not stream.valid(word):
            continue
        base = WORD * (word - seed_word)
        for i, sample in enumerate(stream.samples(word)):
            if slice_bit(sample) != replica[base + i]:
                mismatches += 1
    return mismatches


def lock_search(stream, settings):
    result = LockResult(locked=False)
    word = FIRST_CANDIDATE
    while word <= settings.lock_timeout:
        if not stream.valid(word):
            word += 1
            continue
        result.candidates += 1
        seed = [slice_bit(s) for s in stream.samples(word)[:SEED_BITS]]
        if not any(seed):
            result.history.append((word, seed, None))
            word += 1
            continue
        replica = prbs_extend(seed, WORD * (WINDOW_WORDS + 1))
        count = window_mismatches(stream, word, replica, word + 1, WINDOW_WORDS)
        result.history.append((word, seed, count))
        if count < settings.lock_thresh:
            result.locked = True
            result.seed_word = word
            result.seed = seed
            result.first_word = word + RESEED_STEP
            result.window_count = count
            return result
        word += RESEED_STEP
    return result


# averaging

def averaging_words(periods):
    return -(-PERIOD * periods // WORD)


def average(stream, first_word, periods):
    bins = [0] * PERIOD
    limit = PERIOD * periods
    for j in range(averaging_words(periods)):
        if not stream.valid(first_word + j):
            continue
        base = WORD * j
        for i, sample in enumerate(stream.samples(first_word + j)):
            u = base + i
            if u < limit:
                bins[u % PERIOD] += sample
    for value in bins:
        assert fits_signed(value, 16)
    return bins


def averaging_replica(lock):
    """x[u] for u = 0..8190 as bits, from the replica at the start of word a0."""
    period = prbs_period(lock.seed)
    offset = WORD * (lock.first_word - lock.seed_word)
    return [period[(offset + u) % PERIOD] for u in range(PERIOD)]


def loss_of_lock(stream, lock, x_bits, settings):
    """Index of the first window over the threshold, or None, with every window's count."""
    words = averaging_words(settings.periods)
    counts = []
    for m in range(words // WINDOW_WORDS):
        mismatches = 0
        for j in range(WINDOW_WORDS * m, WINDOW_WORDS * m + WINDOW_WORDS):
            word = lock.first_word + j
            if not stream.valid(word):
                continue
            base = WORD * j
            for i, sample in enumerate(stream.samples(word)):
                if slice_bit(sample) != x_bits[(base + i) % PERIOD]:
                    mismatches += 1
        counts.append(mismatches)
        if mismatches > settings.lol_thresh:
            return m, counts
    return None, counts


# correlation

def correlate(bins, x_bits):
    sign = [1 if bit else -1 for bit in x_bits]
    results = []
    for k in LAGS:
        total = 0
        for b in range(PERIOD):
            total += bins[b] * sign[(b - k) % PERIOD]
        assert fits_signed(total, 32) and abs(total) < (1 << 27)
        results.append(total)
    return results


def remove_offset(results):
    taps = {}
    for k in range(-8, 56):
        value = asr(results[k + 8] - results[64], 13)
        assert fits_signed(value, 16)
        taps[k] = value
    return taps


# fft

def twiddle_formula():
    return [(round(16384 * math.cos(2 * math.pi * t / 64)),
             round(-16384 * math.sin(2 * math.pi * t / 64))) for t in range(32)]


TWIDDLE = [
    (16384, 0), (16305, -1606), (16069, -3196), (15679, -4756),
    (15137, -6270), (14449, -7723), (13623, -9102), (12665, -10394),
    (11585, -11585), (10394, -12665), (9102, -13623), (7723, -14449),
    (6270, -15137), (4756, -15679), (3196, -16069), (1606, -16305),
    (0, -16384), (-1606, -16305), (-3196, -16069), (-4756, -15679),
    (-6270, -15137), (-7723, -14449), (-9102, -13623), (-10394, -12665),
    (-11585, -11585), (-12665, -10394), (-13623, -9102), (-14449, -7723),
    (-15137, -6270), (-15679, -4756), (-16069, -3196), (-16305, -1606),
]


def cmul(d, w):
    dr, di = d
    wr, wi = w
    return (asr(dr * wr - di * wi, 14), asr(dr * wi + di * wr, 14))


def bitrev6(value):
    return int(format(value, "06b")[::-1], 2)


def fft_input(taps):
    memory = [(0, 0)] * FFT_POINTS
    for k, value in taps.items():
        memory[k % FFT_POINTS] = (value, 0)
    return memory


def fft_dif(memory):
    x = list(memory)
    for stage in range(6):
        half = 32 >> stage
        for group in range(0, FFT_POINTS, 2 * half):
            for j in range(half):
                a = x[group + j]
                b = x[group + j + half]
                x[group + j] = (a[0] + b[0], a[1] + b[1])
                x[group + j + half] = cmul((a[0] - b[0], a[1] - b[1]), TWIDDLE[j << stage])
                for part in x[group + j] + x[group + j + half]:
                    assert abs(part) < (1 << 23)
    return x


def fft_output(memory):
    return [memory[bitrev6(f)] for f in range(FFT_POINTS)]


def power(spectrum):
    return [spectrum[f][0] ** 2 + spectrum[f][1] ** 2 for f in range(LOSS_BINS)]


# loss in db

LOG_TABLE = [round(256 * math.log2(1 + m / 256)) for m in range(256)]


def log2_fixed(p):
    if p == 0:
        return 0
    e = p.bit_length() - 1
    m = ((p << 8) >> e) - 256
    return 256 * e + LOG_TABLE[m]


def loss_table(powers):
    reference = log2_fixed(powers[0])
    return [clamp(asr((reference - log2_fixed(p)) * 771, 8), -32768, 32767) for p in powers]


# fit

def round_sqrt(n):
    root = math.isqrt(n)
    return root + 1 if n - root * root > root else root


FIT_BINS = list(range(1, 33))
BASIS = [(64, round_sqrt(128 * f), 2 * f) for f in FIT_BINS]


def fit_value(basis, coeffs):
    return asr(basis[0] * coeffs[0] + basis[1] * coeffs[1] + basis[2] * coeffs[2], 6)


def fit_weight(residual):
    size = abs(residual)
    if size < 256:
        return 8
    if size < 512:
        return 4
    if size < 1024:
        return 2
    return 1


def fit_weights(y, coeffs):
    if coeffs is None:
        return [8] * len(FIT_BINS)
    return [fit_weight(y_f - fit_value(b, coeffs)) for y_f, b in zip(y, BASIS)]


def normal_sums(y, weights):
    s = [[sum(w * b[i] * b[j] for w, b in zip(weights, BASIS)) for j in range(3)] for i in range(3)]
    t = [sum(w * b[i] * y_f for w, b, y_f in zip(weights, BASIS, y)) for i in range(3)]
    return s, t


def solve_cofactors(s, t):
    c00 = s[1][1] * s[2][2] - s[1][2] * s[1][2]
    c01 = s[0][2] * s[1][2] - s[0][1] * s[2][2]
    c02 = s[0][1] * s[1][2] - s[1][1] * s[0][2]
    c11 = s[0][0] * s[2][2] - s[0][2] * s[0][2]
    c12 = s[0][1] * s[0][2] - s[0][0] * s[1][2]
    c22 = s[0][0] * s[1][1] - s[0][1] * s[0][1]
    d = s[0][0] * c00 + s[0][1] * c01 + s[0][2] * c02
    n = [c00 * t[0] + c01 * t[1] + c02 * t[2],
         c01 * t[0] + c11 * t[1] + c12 * t[2],
         c02 * t[0] + c12 * t[1] + c22 * t[2]]
    coeffs = [clamp(trunc_div(64 * n_i, d), -32768, 32767) for n_i in n]
    terms = {"cofactors": [c00, c01, c02, c11, c12, c22], "d": d, "n": n}
    return coeffs, terms


@dataclass
class FitStep:
    weights: list
    s: list
    t: list
    terms: dict
    coeffs: list


def fit(loss):
    y = [loss[f] for f in FIT_BINS]
    coeffs = None
    steps = []
    for _ in range(FIT_ITERATIONS):
        weights = fit_weights(y, coeffs)
        s, t = normal_sums(y, weights)
        coeffs, terms = solve_cofactors(s, t)
        steps.append(FitStep(weights, s, t, terms, coeffs))
    return steps


# select

def ctle_threshold(t, rate_hi):
    return 768 + 256 * t if rate_hi else 512 + 192 * t


def ctle_code(nyquist, rate_hi):
    return sum(1 for t in range(31) if nyquist >= ctle_threshold(t, rate_hi))


# seed range by release, from 1.1 that of the equalizer's 13-bit tap register
SEED_RANGES = {"1.0": (-8192, 8191), "1.1": (-4096, 4095), "1.4": (-4096, 4095),
               "1.5": (-4096, 4095)}
RELEASE = "1.0"
CLAMP_FLAGS_FROM = "1.4"


def seed_range(release):
    if release not in SEED_RANGES:
        raise ValueError(f"unknown release {release}, known: {', '.join(SEED_RANGES)}")
    return SEED_RANGES[release]


def release_order(release):
    return tuple(int(part) for part in release.split("."))


def later_release(first, second):
    return max(first, second, key=release_order)


def has_clamp_flags(release):
    seed_range(release)
    return release_order(release) >= release_order(CLAMP_FLAGS_FROM)


def seed_quotients(taps):
    return [trunc_div(4096 * taps[j], taps[0]) for j in (1, 2, 3)]


def dfe_seeds(taps, release=RELEASE):
    low, high = seed_range(release)
    return [clamp(quotient, low, high) for quotient in seed_quotients(taps)]


def clamp_flags(taps, release=RELEASE):
    """Bit j - 1 is set where dfe_j was clamped, that is where its quotient is 4,096 or more in
    magnitude. A quotient of -4,096 is clamped too, to the value that it has. Releases before 1.4
    read 0."""
    if not has_clamp_flags(release):
        return 0
    low, high = seed_range(release)
    flags = 0
    for j, quotient in enumerate(seed_quotients(taps)):
        if abs(quotient) > high:
            flags |= 1 << j
    return flags


def preset_word(code, rate_hi, nyquist, dfe):
    word = code & 0x1F
    word |= (rate_hi & 1) << 5
    word |= (nyquist & 0xFFFF) << 6
    word |= (dfe[0] & 0x3FFF) << 22
    word |= (dfe[1] & 0x3FFF) << 36
    word |= (dfe[2] & 0x3FFF) << 50
    return word


@dataclass
class Selection:
    nyquist: int
    code: int
    dfe: list
    preset: int
    flags: int = 0


def select(coeffs, taps, rate_hi, release=RELEASE):
    nyquist = clamp(coeffs[1] + coeffs[2], -32768, 32767)
    code = ctle_code(nyquist, rate_hi)
    if taps[0] <= 0:
        return Selection(nyquist, code, None, None)
    dfe = dfe_seeds(taps, release)
    return Selection(nyquist, code, dfe, preset_word(code, rate_hi, nyquist, dfe),
                     clamp_flags(taps, release))


# estimate

@dataclass
class Estimate:
    release: str = RELEASE
    error: int = ERR_NONE
    lock: LockResult = None
    words: int = 0
    lol_window: int = None
    lol_counts: list = None
    bins: list = None
    x_bits: list = None
    results: list = None
    taps: dict = None
    spectrum: list = None
    powers: list = None
    loss: list = None
    fit_steps: list = None
    selection: Selection = None


def run_estimate(stream, settings, release=RELEASE):
    estimate = Estimate(release=release)
    estimate.lock = lock_search(stream, settings)
    if not estimate.lock.locked:
        estimate.error = ERR_LOCK_TIMEOUT
        return estimate

    estimate.words = averaging_words(settings.periods)
    estimate.x_bits = averaging_replica(estimate.lock)
    estimate.lol_window, estimate.lol_counts = loss_of_lock(stream, estimate.lock,
                                                            estimate.x_bits, settings)
    if estimate.lol_window is not None:
        estimate.error = ERR_LOCK_LOST
        return estimate
    estimate.bins = average(stream, estimate.lock.first_word, settings.periods)

    estimate.results = correlate(estimate.bins, estimate.x_bits)
    estimate.taps = remove_offset(estimate.results)

    estimate.spectrum = fft_output(fft_dif(fft_input(estimate.taps)))
    estimate.powers = power(estimate.spectrum)
    estimate.loss = loss_table(estimate.powers)

    estimate.fit_steps = fit(estimate.loss)
    estimate.selection = select(estimate.fit_steps[-1].coeffs, estimate.taps, settings.rate_hi,
                                release)
    if estimate.selection.dfe is None:
        estimate.error = ERR_NO_CURSOR
    return estimate


def slicer_errors(stream, lock, x_bits):
    """Mismatches of the sliced samples against x over the first averaged period."""
    errors = compared = 0
    for u in range(PERIOD):
        word = lock.first_word + u // WORD
        if stream.valid(word):
            compared += 1
            errors += slice_bit(stream.samples(word)[u % WORD]) != x_bits[u]
    return errors, compared


# debug print

def describe(name, stream, estimate, settings, out=sys.stdout):
    lock = estimate.lock
    print(f"case {name}: error {estimate.error}", file=out)
    print(f"settings: P {settings.periods}, lock_thresh {settings.lock_thresh}, "
          f"lol_thresh {settings.lol_thresh}, lock_timeout {settings.lock_timeout}, "
          f"rate_hi {settings.rate_hi}", file=out)
    for word, seed, count in lock.history:
        text = "all zero, rejected" if count is None else f"window count {count}"
        print(f"  candidate word {word}: seed {''.join(map(str, seed))} {text}", file=out)
    if not lock.locked:
        print(f"no lock after {lock.candidates} candidates", file=out)
        return
    print(f"seed word {lock.seed_word}, seed {''.join(map(str, lock.seed))}, "
          f"a0 {lock.first_word}, NW {estimate.words}", file=out)
    errors, compared = slicer_errors(stream, lock, estimate.x_bits)
    print(f"slicer errors over the first period {errors} of {compared} "
          f"({100 * errors / max(compared, 1):.2f}%)", file=out)
    worst = max(estimate.lol_counts) if estimate.lol_counts else 0
    print(f"loss-of-lock windows {len(estimate.lol_counts)}, worst count {worst}", file=out)
    if estimate.error == ERR_LOCK_LOST:
        print(f"lock lost in window {estimate.lol_window} (averaging words "
              f"{16 * estimate.lol_window} to {16 * estimate.lol_window + 15})", file=out)
        return
    print("R_i:", file=out)
    for row in range(0, 65, 8):
        print("  " + " ".join(f"{r:11d}" for r in estimate.results[row:row + 8]), file=out)
    print("h[k], k = -8..55:", file=out)
    values = [estimate.taps[k] for k in range(-8, 56)]
    for row in range(0, 64, 16):
        print("  " + " ".join(f"{v:6d}" for v in values[row:row + 16]), file=out)
    print("f  power  loss (1/256 dB)  dB", file=out)
    for f in range(LOSS_BINS):
        loss = estimate.loss[f]
        print(f"  {f:2d} {estimate.powers[f]:16d} {loss:7d} {loss / 256:8.2f}", file=out)
    for n, step in enumerate(estimate.fit_steps):
        a = step.coeffs
        print(f"fit {n}: weights {''.join(str(w) for w in step.weights)} "
              f"D {step.terms['d']} a0 {a[0]} a1 {a[1]} a2 {a[2]} "
              f"({a[0] / 256:.2f}, {a[1] / 256:.2f}, {a[2] / 256:.2f} dB)", file=out)
    selection = estimate.selection
    print(f"nyquist {selection.nyquist} ({selection.nyquist / 256:.2f} dB), "
          f"ctle {selection.code}", file=out)
    if selection.dfe is None:
        print("no main cursor", file=out)
    else:
        dfe = selection.dfe
        print(f"dfe {dfe[0]} {dfe[1]} {dfe[2]}, preset {selection.preset:016x}", file=out)
        if has_clamp_flags(estimate.release):
            print(f"clamp flags {selection.flags:03b} (dfe3 to dfe1)", file=out)


def main(argv=None):
    from model import case_files

    parser = argparse.ArgumentParser(prog="python3 -m model.cle_model")
    parser.add_argument("case", help="case name in tests/cases, or a path without the suffix")
    parser.add_argument("--bins", help="write the 8,191 averaged bins to this file")
    parser.add_argument("--release", choices=sorted(SEED_RANGES), default=RELEASE,
                        help="release whose DFE seed range and clamp flags apply")
    args = parser.parse_args(argv)

    stream, settings = case_files.load_case(args.case)
    estimate = run_estimate(stream, settings, args.release)
    describe(args.case, stream, estimate, settings)
    if args.bins and estimate.bins is not None:
        with open(args.bins, "w") as handle:
            handle.writelines(f"{b & 0xFFFF:04x}\n" for b in estimate.bins)
    return 0


if __name__ == "__main__":
    sys.exit(main())
