# Correlator reference model
import cmath
import math

SIZES = {0: 512, 1: 1024, 2: 2048, 3: 2048}
OFFSET_LIMIT = 64
OFFSETS = 2 * OFFSET_LIMIT + 1
SEED = 0xACE1
BEACON_THRESHOLD = 80
BAND_THRESHOLD = 48
PILOT_WORDS = 1024
PRODUCT_SHIFT = {512: 5, 1024: 4, 2048: 3}
TOTAL_SHIFT = 5
FOUND_SHIFT = 11
SEARCH_LATENCY = 26
MODE_FULL = 0
MODE_HYBRID = 1
MODE_NARROW = 2
MODE_NONE = 7


def parity(value):
    return bin(value).count("1") & 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# quarter-wave table of round(31 cos(2 pi n / 64)), n = 0..16
def quarter_cosine():
    return [int(math.floor(31.0 * math.cos(2.0 * math.pi * n / 64.0) + 0.5)) for n in range(17)]


QUARTER = quarter_cosine()


def coefficient(step):
    quadrant = (step >> 4) & 3
    residue = step & 15
    table = QUARTER
    if quadrant == 0:
        return table[residue], table[16 - residue]
    if quadrant == 1:
        return -table[16 - residue], table[residue]
    if quadrant == 2:
        return -table[residue], -table[16 - residue]
    return table[16 - residue], -table[residue]


def lfsr_advance(state):
    for _ in range(6):
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
    return state


def lfsr_steps(size):
    state = SEED
    steps = [0]
    for _ in range(1, size):
        state = lfsr_advance(state)
        steps.append(state & 63)
    steps[0] = (-sum(steps[1:])) & 63
    return steps


def closing_step(size):
    return lfsr_steps(size)[0]


# phase step of bin k over bin k - 1 in 1/64 turns, counted from bin N - 64
def reference_steps(size):
    steps = lfsr_steps(size)
    return [steps[(k + OFFSET_LIMIT) % size] for k in range(size)]


def reference_phases(size):
    steps = lfsr_steps(size)
    phases = [0] * size
    phase = 0
    for position in range(size):
        if position:
            phase = (phase + steps[position]) & 63
        phases[(position - OFFSET_LIMIT) % size] = phase
    return phases


def reference(size):
    return [cmath.exp(2j * math.pi * phase / 64.0) for phase in reference_phases(size)]


def narrow(value):
    return saturate(value, 12)


def differential(bins, size):
    shift = PRODUCT_SHIFT[size]
    narrowed = [(narrow(re), narrow(im)) for re, im in bins]
    products = []
    for k in range(size):
        re, im = narrowed[k]
        previous_re, previous_im = narrowed[(k - 1) % size]
        product_re = re * previous_re + im * previous_im
        product_im = im * previous_re - re * previous_im
        products.append((saturate(product_re >> shift, 12), saturate(product_im >> shift, 12)))
    return products


def magnitude(re, im):
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return high + (low >> 1)


def correlate(bins, size):
    products = differential(bins, size)
    coefficients = [coefficient(step) for step in reference_steps(size)]
    sums = {}
    for offset in range(OFFSET_LIMIT, -OFFSET_LIMIT - 1, -1):
        total_re = 0
        total_im = 0
        for k in range(size):
            product_re, product_im = products[(k + offset) % size]
            coefficient_re, coefficient_im = coefficients[k]
            total_re += product_re * coefficient_re + product_im * coefficient_im
            total_im += product_im * coefficient_re - product_re * coefficient_im
        sums[offset] = (total_re, total_im)
    return sums


def search_cycles(size, lanes):
    passes = (OFFSETS + lanes - 1) // lanes
    return lanes + passes * size + SEARCH_LATENCY + lanes


def search(bins, size, lanes, threshold=BEACON_THRESHOLD):
    sums = correlate(bins, size)
    peak = 0
    peak_offset = OFFSET_LIMIT
    total = 0
    metrics = {}
    for offset in range(OFFSET_LIMIT, -OFFSET_LIMIT - 1, -1):
        metric = magnitude(sums[offset][0] >> TOTAL_SHIFT, sums[offset][1] >> TOTAL_SHIFT)
        metrics[offset] = metric
        total += metric
        if metric > peak:
            peak = metric
            peak_offset = offset
    others = total - peak
    found = (peak << FOUND_SHIFT) > threshold * others
    return dict(found=int(found), offset=peak_offset, metric=peak,
                cycles=search_cycles(size, lanes), peak=peak, others=others,
                metrics=metrics, sums=sums)


def pilot_sign(t):
    return -1 if parity(t & 0x6B5) else 1


def is_pilot(t, symbol):
    return (t & 3) == 2 * (symbol & 1)


def pilot_value(k, s):
    if not is_pilot(k, s):
        return 0
    return pilot_sign(k)


def signed_carrier(t, size):
    return t if t < size // 2 else t - size


def subband(t, size):
    return (signed_carrier(t, size) + size // 2) // (size // 8)


def pilot_power(re, im):
    return narrow(re) ** 2 + narrow(im) ** 2


def accumulate(ram, bins, size, s, offset):
    for k, (re, im) in enumerate(bins):
        t = (k - offset) % size
        if is_pilot(t, s):
            address = t >> 1
            ram[address] = min(ram[address] + pilot_power(re, im), 0xFFFFFFFF)
    return ram


def subband_powers(ram, size):
    powers = [0] * 8
    for address in range(size // 2):
        powers[subband(2 * address, size)] += ram[address]
    return powers


def occupancy(ram, size, threshold=BAND_THRESHOLD):
    powers = subband_powers(ram, size)
    strongest = max(powers)
    return [int((power << 8) > threshold * strongest) for power in powers]


def classify(occupied):
    lower = sum(occupied[b] << b for b in range(4))
    upper = sum(occupied[4 + b] << b for b in range(4))
    sideband = (int(upper != 0) << 1) | int(lower != 0)
    if lower == 0 and upper == 0:
        return MODE_NONE, sideband
    for mode, lower_pattern, upper_pattern in ((MODE_FULL, 0xF, 0xF), (MODE_HYBRID, 0x7, 0xE),
                                               (MODE_NARROW, 0x1, 0x8)):
        if lower in (0, lower_pattern) and upper in (0, upper_pattern):
            return mode, sideband
    return MODE_NONE, sideband


def decide(ram, size, threshold=BAND_THRESHOLD):
    return classify(occupancy(ram, size, threshold))


# occupied subbands of a spectrum mode, for the transmitter
def mode_subbands(mode, sideband):
    lower = {MODE_FULL: [0, 1, 2, 3], MODE_HYBRID: [0, 1, 2], MODE_NARROW: [0]}[mode]
    upper = {MODE_FULL: [4, 5, 6, 7], MODE_HYBRID: [5, 6, 7], MODE_NARROW: [7]}[mode]
    return (lower if sideband & 1 else []) + (upper if sideband & 2 else [])
