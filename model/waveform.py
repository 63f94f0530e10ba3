"""Serial-data waveform synthesis"""

import bisect
import math
import random

WORD_SAMPLES = 16
LOW_LEVEL = 40
HIGH_LEVEL = 215

PRBS_TAPS = {7: (7, 6), 9: (9, 5), 15: (15, 14), 23: (23, 18), 31: (31, 28)}


def prbs(order, seed, count):
    """Fibonacci PRBS bits for the usual ITU polynomial of the given order."""
    first, second = PRBS_TAPS[order]
    state = seed & ((1 << order) - 1) or 1
    bits = []
    for _ in range(count):
        bit = (state >> (first - 1) ^ state >> (second - 1)) & 1
        state = (state << 1 | bit) & ((1 << order) - 1)
        bits.append(bit)
    return bits


def bit_transitions(bits, unit_interval, start=0.0, ppm=0.0, jitter=0.0, rng=None,
                    wander=0.0, wander_period=1):
    """Return the first bit and the transition times, in samples, of an NRZ bit stream.

    unit_interval is the nominal UI in samples, ppm raises the bit rate, and jitter is the
    rms random jitter in UI. wander is the amplitude in UI of a sinusoidal phase modulation
    with a period of wander_period bits. Bit n starts at start + n * UI.
    """
    interval = unit_interval / (1.0 + ppm * 1e-6)
    times = []
    for n in range(1, len(bits)):
        if bits[n] != bits[n - 1]:
            offset = rng.gauss(0.0, jitter) * interval if jitter else 0.0
            offset += wander * math.sin(2.0 * math.pi * n / wander_period) * interval
            times.append(start + n * interval + offset)
    return bits[0], times


def run_transitions(first_bit, runs, unit_interval, start=0.0):
    """Transition times for consecutive runs of identical bits, the first run starting at start."""
    times, t = [], start
    for length in runs[:-1]:
        t += length * unit_interval
        times.append(t)
    return first_bit, times


def synthesize(first_bit, times, count, rise=1.25, noise=0.0, rng=None,
               low=LOW_LEVEL, high=HIGH_LEVEL):
    """Sample an NRZ line with Gaussian-filtered edges.

    rise is the 10 to 90 percent rise time in samples and noise the rms noise in LSB.
    Sample j is taken at time j. Samples are rounded and clipped to 0 to 255.
    """
    sigma = rise / 2.5631
    reach = 6.0 * sigma
    times = sorted(times)
    samples = []
    for j in range(count):
        first = bisect.bisect_left(times, j - reach)
        last = bisect.bisect_right(times, j + reach)
        level = float((first_bit + first) & 1)
        for n in range(first, last):
            step = 0.5 * (1.0 + math.erf((j - times[n]) / (sigma * math.sqrt(2.0))))
            rising = (first_bit + n) & 1 == 0
            level += step if rising else -step
        value = low + (high - low) * level
        if noise:
            value += rng.gauss(0.0, noise)
        samples.append(min(max(int(math.floor(value + 0.5)), 0), 255))
    return samples


def split_words(samples):
    return [samples[i:i + WORD_SAMPLES] for i in range(0, len(samples), WORD_SAMPLES)]


def count_crossings(times, valids):
    """Transitions that a lane can see as crossings: those whose crossing sample is not
    sample 0 of a word that follows a lost word or the start."""
    seen = 0
    total = len(valids) * WORD_SAMPLES
    for t in times:
        sample = math.floor(t) + 1
        if not 1 <= sample < total:
            continue
        word, offset = divmod(sample, WORD_SAMPLES)
        if not valids[word]:
            continue
        if offset == 0 and not valids[word - 1]:
            continue
        seen += 1
    return seen
