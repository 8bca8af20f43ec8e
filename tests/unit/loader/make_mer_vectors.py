#!/usr/bin/env python3
# MER unit vectors
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import mer as mer_model  # noqa: E402


def qpsk(generator, count, amplitude, noise):
    values = []
    for _ in range(count):
        re = generator.choice((-1, 1)) * amplitude + generator.gauss(0.0, noise)
        im = generator.choice((-1, 1)) * amplitude + generator.gauss(0.0, noise)
        values.append((max(-32768, min(32767, int(round(re)))), max(-32768, min(32767, int(round(im))))))
    return values


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20261222)
    cases = [("empty", [], 35)]
    cases.append(("no_error", [(generator.choice((-1000, 1000)), generator.choice((-1000, 1000))) for _ in range(1536)], 35))
    for snr in (3, 10, 20, 30, 45):
        cases.append((f"qpsk_{snr}dB", qpsk(generator, 1536, 2000, 2000 / 10 ** (snr / 20.0)), 36))
    cases.append(("full_scale", [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767, -32767))) for _ in range(1536)], 40))
    cases.append(("count_limit", qpsk(generator, 4200, 1500, 100), 35))
    cases.append(("small_values", qpsk(generator, 768, 3, 1.0), 37))
    cases.append(("noise_only", [(int(generator.gauss(0, 800)), int(generator.gauss(0, 800))) for _ in range(1536)], 35))
    cases.append(("single_value", [(1200, -300)], 35))
    with open(os.path.join(directory, "cases.txt"), "w") as manifest:
        for index, (name, values, spacing) in enumerate(cases):
            with open(os.path.join(directory, f"case{index}.hex"), "w") as handle:
                for re, im in values:
                    handle.write(f"{re & 0xFFFF:04x} {im & 0xFFFF:04x}\n")
            expected = mer_model.mer(values)
            exact = mer_model.mer_exact_db(values)
            exact_text = "none" if exact is None else f"{exact:.2f} dB"
            print(f"vector {index} {name}: {len(values)} values, MER {expected} ({expected / 4:.2f} dB), exact {exact_text}")
            manifest.write(f"{len(values)} {spacing} {expected} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
