#!/usr/bin/env python3
# FFT unit vectors
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import fft as fft_model  # noqa: E402

import numpy  # noqa: E402


def write_bank(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


def reference_error(values, result, size):
    exact = numpy.fft.fft(numpy.array([complex(re, im) for re, im in values])) / size
    return max(abs(complex(*result[k]) - exact[k]) for k in range(size))


def count_saturations(values, size):
    plain = fft_model.saturate
    count = [0]

    def counting(value):
        if value != plain(value):
            count[0] += 1
        return plain(value)

    fft_model.saturate = counting
    try:
        fft_model.fft(values, size)
    finally:
        fft_model.saturate = plain
    return count[0]


def build_case(directory, index, size_code, name, values):
    size = fft_model.SIZES[size_code]
    stages = size.bit_length() - 1
    memory = [(0, 0)] * size
    for n in range(size):
        memory[fft_model.bitreverse(n, stages)] = values[n]
    before = fft_model.pair_words(memory)
    result = fft_model.fft(values, size)
    after = fft_model.pair_words(result)
    prefix = os.path.join(directory, f"case{index}")
    write_bank(prefix + "_in_even.hex", before[0])
    write_bank(prefix + "_in_odd.hex", before[1])
    write_bank(prefix + "_out_even.hex", after[0])
    write_bank(prefix + "_out_odd.hex", after[1])
    return result


def hazard_count(size):
    order = list(fft_model.butterfly_order(size.bit_length() - 1))
    count = 0
    for index, (_, upper, lower, _) in enumerate(order):
        for _, earlier_upper, earlier_lower, _ in order[max(0, index - 3):index]:
            if {upper, lower} & {earlier_upper, earlier_lower}:
                count += 1
    return count


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20261220)
    manifest = []
    failures = 0

    # check every read against the three writes still in flight
    for size in (512, 1024, 2048):
        hazards = hazard_count(size)
        print(f"schedule N={size}: {hazards} reads meet a pending write")
        failures += 1 if hazards else 0
    for size_code, size in ((0, 512), (1, 1024), (2, 2048)):
        # random data at full scale, which also exercises saturation
        values = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(size)]
        manifest.append((size_code, 1, f"random_full_{size}", values))

        # random data at capture level
        values = [(generator.randint(-4096, 4095), generator.randint(-4096, 4095)) for _ in range(size)]
        manifest.append((size_code, 1, f"random_12bit_{size}", values))

        # single tone off a power of two
        tone = generator.randrange(size)
        phase = generator.random() * 2.0 * math.pi
        values = []
        for n in range(size):
            angle = 2.0 * math.pi * tone * n / size + phase
            values.append((int(round(12000 * math.cos(angle))), int(round(12000 * math.sin(angle)))))
        manifest.append((size_code, 1, f"tone_{tone}_{size}", values))

    # same input with bin output off
    manifest.append((2, 0, "random_12bit_2048_no_bins", manifest[7][3]))

    # full-scale pattern whose modulus drives butterflies into saturation
    for size_code, size in ((0, 512), (1, 1024), (2, 2048)):
        values = [(32767 if (2 * n) % 7 < 4 else -32768, -32768 if (2 * n) % 9 < 4 else 32767) for n in range(size)]
        manifest.append((size_code, 1, f"saturating_{size}", values))

    with open(os.path.join(directory, "cases.txt"), "w") as handle:
        for index, (size_code, pilot, name, values) in enumerate(manifest):
            result = build_case(directory, index, size_code, name, values)
            size = fft_model.SIZES[size_code]
            error = reference_error(values, result, size)
            saturations = count_saturations(values, size)
            print(f"vector {index} {name}: model error against floating point {error:.2f} LSB, {saturations} saturated results")
            if name.startswith("saturating") and saturations == 0:
                print(f"vector {index} {name}: saturation not reached")
                failures += 1
            if not name.startswith(("random_full", "saturating")) and error > 2.0 + 0.5 * (size.bit_length() - 1):
                print(f"vector {index} {name}: model error too large")
                failures += 1
            handle.write(f"{size_code} {pilot} {name}\n")
    print(f"wrote {len(manifest)} cases to {directory}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
