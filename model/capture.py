# Capture front end reference model

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
SCALE_STEPS = [(2, 1), (5, -1), (9, 1), (10, 1)]
RING = 4096
NORMAL_LIMIT = 1 << 17
SAMPLE_CYCLES = 128


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def log2_size(n):
    return {512: 9, 1024: 10, 2048: 11}[n]


def bitreverse(n, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (n & 1)
        n >>= 1
    return result


def backoff(cp_len):
    return min(cp_len >> 3, 8)


def cordic(x, y, z, vectoring):
    # Fold into the convergence range
    if vectoring:
        z = 0
        if x < 0:
            x, y, z = ~x, ~y, -(1 << 19)
    elif ((z >> 18) & 1) != ((z >> 19) & 1):
        x, y, z = ~x, ~y, wrap(z + (1 << 19), 20)

    # Micro-rotations
    for i in range(16):
        x_shift = x >> i
        y_shift = y >> i
        if vectoring:
            if y < 0:
                x, y, z = x - y_shift, y + x_shift, z - ATAN[i]
            else:
                x, y, z = x + y_shift, y - x_shift, z + ATAN[i]
        elif z < 0:
            x, y, z = x - y_shift, y + x_shift, z + ATAN[i]
        else:
            x, y, z = x + y_shift, y - x_shift, z - ATAN[i]
        z = wrap(z, 20)
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)

    # Compensate gain
    if not vectoring:
        for shift, sign in SCALE_STEPS:
            x = x + sign * (x >> shift)
            y = y + sign * (y >> shift)
    return x, y, z


def rotate_sample(re, im, phase):
    angle = wrap(phase >> 4, 20)
    x, y, _ = cordic(re << 6, im << 6, angle, False)
    out_re = (x + 8) >> 4
    out_im = (y + 8) >> 4
    assert -(1 << 15) <= out_re < (1 << 15) and -(1 << 15) <= out_im < (1 << 15)
    return out_re, out_im


def rotate(samples, freq, cfo=0, cfo_from=None):
    phase = 0
    out = []
    for n, (re, im) in enumerate(samples):
        out.append(rotate_sample(re, im, phase))
        step = wrap(freq, 16) * 256
        if cfo_from is not None and n >= cfo_from:
            step += cfo
        phase = (phase + step) % (1 << 24)
    return out


def quantize(value):
    return (value[0] >> 6, value[1] >> 6)


def magnitude(value):
    return value if value >= 0 else -value - 1


def cp_metric(p_re, p_im, energy):
    large = max(magnitude(p_re), magnitude(p_im))
    small = min(magnitude(p_re), magnitude(p_im))
    metric = large + (small >> 1)
    if energy == 0:
        return metric, 0
    ratio = (metric << 9) // energy
    assert ratio < 1024
    return metric, ratio


def frequency_estimate(p_re, p_im, size):
    while not (-NORMAL_LIMIT <= p_re < NORMAL_LIMIT and -NORMAL_LIMIT <= p_im < NORMAL_LIMIT):
        p_re >>= 1
        p_im >>= 1
    _, _, angle = cordic(p_re, p_im, 0, True)
    shift = log2_size(size) - 4
    return (angle + (1 << (shift - 1))) >> shift


def cp_acquire(samples, N, L, threshold, limit=None, freq=0):
    rotated = rotate(samples, freq)
    p_re = p_im = energy = 0
    search_start = None
    peak = None
    trace = []
    for n in range(len(samples)):
        if limit is not None and n * SAMPLE_CYCLES >= limit * 1024:
            break
        a = quantize(rotated[n])
        b = quantize(rotated[n - N]) if n >= N else (0, 0)
        c = quantize(rotated[n - L]) if n >= L else (0, 0)
        d = quantize(rotated[n - L - N]) if n >= N + L else (0, 0)

        # Update moving sums
        p_re += a[0] * b[0] + a[1] * b[1] - c[0] * d[0] - c[1] * d[1]
        p_im += a[1] * b[0] - a[0] * b[1] - c[1] * d[0] + c[0] * d[1]
        energy += (a[0] ** 2 + a[1] ** 2 + b[0] ** 2 + b[1] ** 2
                   - c[0] ** 2 - c[1] ** 2 - d[0] ** 2 - d[1] ** 2)
        assert -(1 << 29) <= p_re < (1 << 29) and -(1 << 29) <= p_im < (1 << 29)
        assert 0 <= energy < (1 << 30)
        metric, ratio = cp_metric(p_re, p_im, energy)
        trace.append((metric, ratio))

        # Threshold and peak
        if n < N + L - 1:
            continue
        if search_start is None:
            if ratio > threshold:
                search_start = n
                peak = (n, metric, ratio, p_re, p_im)
        elif metric > peak[1]:
            peak = (n, metric, ratio, p_re, p_im)
        if search_start is not None and n == search_start + N + L - 1:
            cfo = frequency_estimate(peak[3], peak[4], N)
            return dict(locked=True, peak=peak[0], peak_index=peak[0] % RING,
                        cp_metric=peak[2], cfo=cfo, lock_end=n,
                        search_start=search_start, rotated=rotated[:n + 1], trace=trace)
    return dict(locked=False, peak=None, peak_index=0, cp_metric=0, cfo=0,
                lock_end=None, search_start=search_start, rotated=rotated, trace=trace)


def symbol_starts(acq, N, L, count_limit):
    start_offset = 1 + L - backoff(L)
    n = acq['lock_end'] + 1
    while (n - acq['peak'] - start_offset) % (N + L) != 0:
        n += 1
    starts = []
    while n + N <= count_limit:
        starts.append(n)
        n += N + L
    return starts


def symbol_samples(samples, N, L, freq, acq):
    rotated = rotate(samples, freq, acq['cfo'], acq['lock_end'] + 1)
    return [rotated[s:s + N] for s in symbol_starts(acq, N, L, len(samples))]


def raw_capture(samples, N, freq):
    return rotate(samples[:N], freq)


def pair_index(n, N):
    return bitreverse(n, log2_size(N))


def bank_of(ring_index):
    low = ring_index & 0x7FF
    parity = bin(low).count('1') & 1
    return ((ring_index >> 11) << 1) | parity, low >> 1


def word(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def pair_words(words):
    samples = []
    ends = []
    in_phase = None
    for index, (iq, value) in enumerate(words):
        if iq == 0:
            in_phase = value
        elif in_phase is not None:
            samples.append((in_phase, value))
            ends.append(index)
            in_phase = None
    return samples, ends
