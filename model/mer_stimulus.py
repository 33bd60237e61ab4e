import math

import numpy as np

FULL_SCALE = 4095
PULSE_SIGMA = 0.45
TIA_HEADROOM = 600


class Return:
    """one coded return, placed by the sample of chip 0's centre counted from T(0)"""

    def __init__(self, position, amplitude, code, widening=None, label=""):
        self.position = position
        self.amplitude = amplitude
        self.code = code
        self.widening = widening
        self.label = label


def chip_offsets(code):
    return [chip for chip in range(16) if (code >> (15 - chip)) & 1]


def widening_for(amplitude, clip_amplitude):
    if amplitude <= clip_amplitude:
        return 0.0
    return 0.9 * math.log2(amplitude / clip_amplitude)


def chip_pulse(times, widening):
    shape = np.ones_like(times)
    early = times < 0
    late = times > widening
    shape[early] = np.exp(-0.5 * (times[early] / PULSE_SIGMA) ** 2)
    shape[late] = np.exp(-0.5 * ((times[late] - widening) / PULSE_SIGMA) ** 2)
    return shape


def pulse_signal(samples, returns, clip_amplitude):
    signal = np.zeros(samples)
    for item in returns:
        widening = item.widening
        if widening is None:
            widening = widening_for(item.amplitude, clip_amplitude)
        for chip in chip_offsets(item.code):
            centre = item.position + chip
            first = max(0, int(math.floor(centre)) - 4)
            last = min(samples, int(math.ceil(centre + widening)) + 5)
            if first >= last:
                continue
            times = np.arange(first, last) - centre
            signal[first:last] += item.amplitude * chip_pulse(times, widening)
    return signal


def coupling_tail(signal, decay_shift):
    """undershoot of a one-pole high pass, at first the pulse area over 2**(decay_shift+1) samples"""
    ratio = 1.0 - 2.0 ** -(decay_shift + 1)
    low = 0.0
    tail = np.empty_like(signal)
    for index, value in enumerate(signal):
        tail[index] = low
        low = ratio * low + (1.0 - ratio) * value
    return tail


def synthesize(cycles, baseline, returns, noise_sigma, seed, decay_shift,
               quiet_until=0, quiet_after=None, steps=None):
    """baseline is a number or one value per sample, and steps are raw offsets added after the coupling"""
    samples = 2 * cycles
    level = np.broadcast_to(np.asarray(baseline, dtype=float), (samples,)).copy()
    clip_amplitude = FULL_SCALE - float(np.max(level))
    pulses = pulse_signal(samples, returns, clip_amplitude)
    value = level + np.minimum(pulses, FULL_SCALE - level + TIA_HEADROOM)
    if decay_shift is not None:
        value -= coupling_tail(np.minimum(pulses, FULL_SCALE - level), decay_shift)
    if steps is not None:
        value = value + steps
    if noise_sigma:
        noise = np.random.RandomState(seed).normal(0.0, noise_sigma, samples)
        active = np.zeros(samples, dtype=bool)
        end = samples if quiet_after is None else 2 * quiet_after
        active[2 * quiet_until:end] = True
        value = value + np.where(active, noise, 0.0)
    raw = np.clip(np.floor(value + 0.5), 0, FULL_SCALE).astype(np.int64)
    return raw.reshape(cycles, 2)
