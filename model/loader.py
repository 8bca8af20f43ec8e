# SIC loader model
SIZES = {0: 512, 1: 1024, 2: 2048, 3: 2048}
PILOT_MASK = 0x6B5
SHORTENED_FIRST = 384
WORDS = 512


def parity(value):
    return bin(value).count("1") & 1


def new_state():
    return {"count": 0, "shift": 0}


def pilot_positions(size, pilot_symbol):
    return range(2 * pilot_symbol, size, 4)


def received(bins, size, offset, t):
    return bins[(t + offset) % size]


def pilot_estimate(bins, size, offset, t):
    re, im = received(bins, size, offset, t)
    if parity(t & PILOT_MASK):
        return -re, -im
    return re, im


def level_shift(bins, size, pilot_symbol, offset):
    level = 0
    for t in pilot_positions(size, pilot_symbol):
        re, im = received(bins, size, offset, t)
        level += abs(re) + abs(im)
    if level == 0:
        return 0
    stages = size.bit_length() - 1
    return max(0, min(31, 2 * (level.bit_length() - 1) - 2 * stages + 2))


def round_shift(value, shift):
    return (2 * (value << 8) + (1 << shift)) >> (shift + 1)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def correct(bins, size, pilot_symbol, offset, t, shift):
    distance = (t - 2 * pilot_symbol) % 4
    before = pilot_estimate(bins, size, offset, (t - distance) % size)
    after = pilot_estimate(bins, size, offset, (t - distance + 4) % size)
    estimate_re = ((4 - distance) * before[0] + distance * after[0] + 2) >> 2
    estimate_im = ((4 - distance) * before[1] + distance * after[1] + 2) >> 2
    value_re, value_im = received(bins, size, offset, t)
    product_re = value_re * estimate_re + value_im * estimate_im
    product_im = value_im * estimate_re - value_re * estimate_im
    power = estimate_re * estimate_re + estimate_im * estimate_im
    weighted = (saturate(round_shift(product_re, shift), 32767),
                saturate(round_shift(product_im, shift), 32767))
    equalized = (equalize(product_re, power), equalize(product_im, power))
    return weighted, equalized


def equalize(product, power):
    if power == 0:
        return 0
    magnitude = abs(product)
    if magnitude >= 8 * power:
        result = 32767
    else:
        result = min(32767, (((magnitude << 13) // power) + 1) >> 1)
    return -result if product < 0 else result


def demap(value):
    return saturate((value + 32) >> 6, 127)


def data_bins(size, pilot_symbol):
    return [t for t in range(size) if t % 4 != 2 * pilot_symbol]


def load(bins, size, symbol, offset, first, last, state):
    pilot_symbol = symbol & 1
    if offset > 127:
        offset -= 256
    if first:
        state["count"] = 0
        state["shift"] = level_shift(bins, size, pilot_symbol, offset)
    words = []
    values = []
    word = 0
    for t in data_bins(size, pilot_symbol):
        weighted, equalized = correct(bins, size, pilot_symbol, offset, t, state["shift"])
        values.append(equalized)
        lane = state["count"] & 3
        word |= (demap(weighted[0]) & 0xFF) << (16 * lane)
        word |= (demap(weighted[1]) & 0xFF) << (16 * lane + 8)
        if lane == 3:
            words.append((state["count"] >> 2, word))
            word = 0
        state["count"] += 1
    if last:
        for address in range(SHORTENED_FIRST, WORDS):
            words.append((address, 0x7F7F7F7F7F7F7F7F))
    return {"words": words, "values": values}
