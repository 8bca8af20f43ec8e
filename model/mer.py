# MER estimator model
import math

LIMIT = 4095


def log_table():
    return [int(math.floor(64.0 * math.log2(1.0 + (2 * f + 1) / 128.0) + 0.5)) for f in range(64)]


TABLE = log_table()


def log2_fixed(value):
    top = value.bit_length() - 1
    if top >= 6:
        fraction = (value >> (top - 6)) & 63
    else:
        fraction = (value << (6 - top)) & 63
    return 64 * top + TABLE[fraction]


def accumulate(values):
    signal = 0
    energy = 0
    count = 0
    for re, im in values:
        if count == LIMIT:
            break
        signal += abs(re) + abs(im)
        energy += re * re + im * im
        count += 1
    return signal, energy, count


def mer_from_sums(signal, energy, count):
    if count == 0 or signal == 0:
        return 0
    difference = 2 * count * energy - signal * signal
    if difference == 0:
        return 255
    delta = log2_fixed(signal * signal) - log2_fixed(difference)
    return max(0, min(255, (771 * delta + 2048) >> 12))


def mer(values):
    return mer_from_sums(*accumulate(values))


def mer_exact_db(values):
    signal, energy, count = accumulate(values)
    difference = 2 * count * energy - signal * signal
    if count == 0 or signal == 0 or difference <= 0:
        return None
    return 10.0 * math.log10(signal * signal / difference)
