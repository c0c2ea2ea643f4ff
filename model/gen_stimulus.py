"""PR4 read-back stimulus"""

import math
import random

import numpy

TRACKS = 8
SAMPLES_PER_SYMBOL = 1.25
ROLL_OFF = 0.25
PULSE_SPAN = 14
SPREAD_WIDTH = 0.8
SPREAD_SPAN = 3
LEVEL = 15.0
NOISE = 1.25


def pulse(t):
    # Raised cosine, with the removable points at |t| = 1 / (2 * ROLL_OFF) filled in
    t = numpy.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    edge = numpy.abs(denominator) < 1e-9
    safe = numpy.where(edge, 1.0, denominator)
    value = numpy.sinc(t) * numpy.cos(math.pi * ROLL_OFF * t) / safe
    limit = math.pi / 4 * numpy.sinc(1.0 / (2.0 * ROLL_OFF))
    return numpy.where(edge, limit, value)


def spread():
    weights = [1.0 / (1.0 + (2.0 * j / SPREAD_WIDTH) ** 2)
               for j in range(-SPREAD_SPAN, SPREAD_SPAN + 1)]
    total = sum(weights)
    return numpy.array([w / total for w in weights])


def gaussian(rng, count):
    # Box-Muller on random(), whose sequence Python keeps stable across versions
    values = numpy.empty(count)
    for i in range(0, count, 2):
        radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
        angle = 2.0 * math.pi * rng.random()
        values[i] = radius * math.cos(angle)
        if i + 1 < count:
            values[i + 1] = radius * math.sin(angle)
    return values


def track_samples(seed, track, count, phase, freq_offset):
    # Separate generators per track and purpose keep every prefix independent of count
    bits = random.Random(f"{seed}:{track}:bits")
    noise = random.Random(f"{seed}:{track}:noise")

    # Symbol instant of every sample
    times = numpy.arange(count) / (SAMPLES_PER_SYMBOL * (1.0 + freq_offset)) + phase
    first = int(math.floor(times[0])) - PULSE_SPAN - SPREAD_SPAN - 2
    last = int(math.floor(times[-1])) + PULSE_SPAN + SPREAD_SPAN + 2

    # NRZ data through 1 - D^2 and the extra spread
    nrz = numpy.array([1.0 if bits.getrandbits(1) else -1.0
                       for _ in range(last - first + 1)])
    pr4 = nrz.copy()
    pr4[2:] -= nrz[:-2]
    pr4[:2] = 0.0
    symbols = numpy.convolve(pr4, spread(), mode="same")

    # Band-limited reconstruction at the sample instants
    signal = numpy.zeros(count)
    base = numpy.floor(times).astype(int)
    for k in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = base + k
        signal += symbols[index - first] * pulse(times - index)

    noisy = LEVEL * signal + NOISE * gaussian(noise, count)
    return numpy.clip(numpy.rint(noisy), -128, 127).astype(int)


def group_parameters(seed):
    rng = random.Random(f"{seed}:group")
    sign = 1.0 if rng.random() < 0.5 else -1.0
    freq_offset = sign * rng.uniform(0.001, 0.002)
    common = rng.uniform(0.0, 1.0)
    skew = rng.uniform(-0.02, 0.02)
    phases = [common + skew * (2 * t - 7) + rng.uniform(-0.01, 0.01)
              for t in range(TRACKS)]
    return freq_offset, phases


def group_words(seed, count):
    """Converter words of one group, track t in byte t"""
    freq_offset, phases = group_parameters(seed)
    words = numpy.zeros(count, dtype=numpy.uint64)
    for track in range(TRACKS):
        samples = track_samples(seed, track, count, phases[track], freq_offset)
        words |= (samples & 0xFF).astype(numpy.uint64) << numpy.uint64(8 * track)
    return [int(word) for word in words]


if __name__ == "__main__":
    import sys
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    freq_offset, phases = group_parameters(seed)
    print(f"seed {seed}: frequency offset {freq_offset * 100:+.3f} %")
    print("track phases (symbol): " + " ".join(f"{p:.3f}" for p in phases))
    for word in group_words(seed, 8):
        print(f"{word:016X}")
