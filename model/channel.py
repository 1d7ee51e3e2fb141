import cmath
import math

from model.cle_model import PERIOD, clamp, prbs_period

OVERSAMPLE = 16
SPAN_UI = 256
FIRST_TAP = -8
LAST_TAP = 80
FRACTION = 1024
REFERENCE_SEED = [1] * 13


def fft(values, inverse=False):
    n = len(values)
    x = list(values)
    j = 0
    for i in range(1, n):
        bit = n >> 1
        while j & bit:
            j ^= bit
            bit >>= 1
        j |= bit
        if i < j:
            x[i], x[j] = x[j], x[i]
    sign = 1 if inverse else -1
    size = 2
    while size <= n:
        step = cmath.exp(sign * 2j * math.pi / size)
        for start in range(0, n, size):
            w = 1
            for k in range(size // 2):
                a = x[start + k]
                b = x[start + k + size // 2] * w
                x[start + k] = a + b
                x[start + k + size // 2] = a - b
                w *= step
        size *= 2
    if inverse:
        x = [v / n for v in x]
    return x


def minimum_phase(log_magnitude):
    n = len(log_magnitude)
    cepstrum = fft(log_magnitude, inverse=True)
    folded = [0j] * n
    folded[0] = cepstrum[0]
    folded[n // 2] = cepstrum[n // 2]
    for k in range(1, n // 2):
        folded[k] = 2 * cepstrum[k]
    return [cmath.exp(v) for v in fft(folded)]


def lossy_pulse(skin_db, dielectric_db):
    """UI-spaced pulse response of an NRZ pulse through a minimum-phase skin and
    dielectric loss, sampled at its peak, as taps FIRST_TAP..LAST_TAP."""
    n = OVERSAMPLE * SPAN_UI
    log_magnitude = []
    for k in range(n):
        f = min(k, n - k) * 2 * OVERSAMPLE / n
        loss_db = skin_db * math.sqrt(f) + dielectric_db * f
        log_magnitude.append(-loss_db / 20 * math.log(10))
    impulse = [v.real for v in fft(minimum_phase(log_magnitude), inverse=True)]
    pulse = [sum(impulse[(t - s) % n] for s in range(OVERSAMPLE)) for t in range(n)]
    peak = max(range(n // 2), key=lambda t: pulse[t])
    return [pulse[(peak + OVERSAMPLE * m) % n] for m in range(FIRST_TAP, LAST_TAP + 1)]


def explicit_pulse(first, taps):
    values = [0.0] * (LAST_TAP - FIRST_TAP + 1)
    for index, tap in enumerate(taps):
        values[first + index - FIRST_TAP] = float(tap)
    return values


class Noise:
    """xorshift64* words summed twelve at a time, so the noise is near Gaussian
    and exactly reproducible."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & 0xFFFFFFFFFFFFFFFF

    def word(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & 0xFFFFFFFFFFFFFFFF
        x ^= x >> 27
        self.state = x
        return ((x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF) >> 48

    def sample(self, sigma_fraction):
        total = sum(self.word() for _ in range(12)) - 12 * 32768
        return (total * sigma_fraction) >> 16


def build_period(signal):
    kind = signal.get("kind", "channel")
    phase = signal.get("phase", 0)
    offset = round(signal.get("offset", 0) * FRACTION)
    sigma = round(signal.get("noise", 0) * FRACTION)
    noise = Noise(signal.get("seed", 1))

    if kind == "constant":
        return [clamp(signal["value"], -64, 63)] * PERIOD

    if kind == "channel":
        pulse = lossy_pulse(signal["skin_db"], signal["dielectric_db"])
    elif kind == "taps":
        pulse = explicit_pulse(signal["first"], signal["taps"])
    elif kind == "noise":
        pulse = [0.0] * (LAST_TAP - FIRST_TAP + 1)
    else:
        raise ValueError(f"unknown signal kind {kind}")

    if "peak" in signal:
        total = sum(abs(p) for p in pulse)
        scale = signal["peak"] / total if total else 0
    else:
        scale = signal.get("scale", 1.0)
    taps = [round(p * scale * FRACTION) for p in pulse]

    pattern = [1 if b else -1 for b in prbs_period(REFERENCE_SEED)]
    period = []
    for n in range(PERIOD):
        position = n + phase
        value = offset
        for index, tap in enumerate(taps):
            if tap:
                value += tap * pattern[(position - FIRST_TAP - index) % PERIOD]
        if sigma:
            value += noise.sample(sigma)
        period.append(clamp((value + FRACTION // 2) // FRACTION, -64, 63))
    return period


def pulse_taps(signal):
    """The scaled pulse in ADC codes, for reports."""
    kind = signal.get("kind", "channel")
    if kind == "channel":
        pulse = lossy_pulse(signal["skin_db"], signal["dielectric_db"])
    elif kind == "taps":
        pulse = explicit_pulse(signal["first"], signal["taps"])
    else:
        return []
    total = sum(abs(p) for p in pulse)
    scale = signal["peak"] / total if "peak" in signal else signal.get("scale", 1.0)
    return [p * scale for p in pulse]
