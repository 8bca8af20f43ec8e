#!/usr/bin/env python3
# SIC loader model through the LDPC model
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model import ldpc  # noqa: E402
from model import loader as loader_model  # noqa: E402
from make_vectors import channel_symbol, make_channel  # noqa: E402


def run(size, offset, snr_db, seed):
    generator = random.Random(seed)
    payload = [generator.randint(0, 1) for _ in range(1008)]
    codeword = ldpc.encode(ldpc.sic_info_bits(payload))
    transmitted = [codeword[ldpc.transmitted_index(j)] for j in range(3072)]
    channel = make_channel(size, generator.uniform(-math.pi, math.pi), 2, 3, 0.4)
    state = loader_model.new_state()
    words = {}
    position = 0
    symbols = 2048 // size
    for symbol in range(1, symbols + 1):
        bins, used = channel_symbol(generator, size, symbol, transmitted[position:], offset, channel, 100, snr_db)
        position += used
        result = loader_model.load(bins, size, symbol, offset & 0xFF, symbol == 1, symbol == symbols, state)
        for address, word in result["words"]:
            words[address] = word

    # unpack the LLR RAM into codeword order
    llrs = [0] * 4096
    for address in range(512):
        for lane in range(8):
            value = (words[address] >> (8 * lane)) & 0xFF
            llrs[(address >> 5) * 256 + (address & 31) + 32 * lane] = value - 256 if value > 127 else value
    decoded = ldpc.decode(llrs, 20, True)
    return decoded["crc_ok"], decoded["parity_ok"], decoded["iterations"], decoded["bits"] == codeword


def main():
    failures = 0
    cases = ((2048, 17, 12.0, 1), (1024, -40, 10.0, 2), (512, 64, 8.0, 3))
    for size, offset, snr_db, seed in cases:
        crc, parity, iterations, exact = run(size, offset, snr_db, seed)
        print(f"decode check N={size}, offset {offset}, SNR {snr_db} dB: CRC {crc}, parity {parity}, "
              f"{iterations} iterations, codeword {'recovered' if exact else 'wrong'}")
        if not (crc and exact):
            failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
