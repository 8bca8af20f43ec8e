#!/usr/bin/env python3
# LDPC model convergence against input LLR scale

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate  # noqa: E402
from generate import ldpc  # noqa: E402


def main():
    trials = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    generator = random.Random(7)
    print('sigma gain decoded/trials mean_iterations (max 20, early stop on)')
    for sigma in (0.7, 0.9, 1.0):
        for gain in (2, 4, 8, 16):
            decoded = 0
            iterations = 0
            for _ in range(trials):
                codeword = generate.sic_codeword(generator)
                result = ldpc.decode(generate.channel(codeword, sigma, gain, generator), 20, 1)
                decoded += result['bits'] == codeword
                iterations += result['iterations']
            print('%.1f %2d %d/%d %.1f' % (sigma, gain, decoded, trials, iterations / trials), flush=True)


if __name__ == '__main__':
    main()
