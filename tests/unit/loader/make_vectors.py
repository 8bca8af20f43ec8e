#!/usr/bin/env python3
# SIC loader and MER unit vectors
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import loader as loader_model  # noqa: E402
from model import mer as mer_model  # noqa: E402

PILOT_MASK = 0x6B5


def parity(value):
    return bin(value).count("1") & 1


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def bank_images(bins):
    banks = ([0] * 1024, [0] * 1024)
    for index, (re, im) in enumerate(bins):
        banks[parity(index)][index >> 1] = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
    return banks


def channel_symbol(generator, size, symbol, bits, offset, channel, amplitude, snr_db):
    pilot = 2 * (symbol & 1)
    transmitted = [0j] * size
    position = 0
    for t in range(size):
        if t % 4 == pilot:
            transmitted[t] = -amplitude * math.sqrt(2.0) if parity(t & PILOT_MASK) else amplitude * math.sqrt(2.0)
        else:
            transmitted[t] = complex(amplitude * (1 - 2 * bits[position]), amplitude * (1 - 2 * bits[position + 1]))
            position += 2
    noise = amplitude / (10.0 ** (snr_db / 20.0))
    bins = [(0, 0)] * size
    for t in range(size):
        k = (t + offset) % size
        value = channel(k) * transmitted[t] + complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
        re = max(-32768, min(32767, int(round(value.real))))
        im = max(-32768, min(32767, int(round(value.imag))))
        bins[k] = (re, im)
    return bins, position


def make_channel(size, phase, timing, delay, echo):
    def channel(k):
        direct = cmath.exp(1j * (phase - 2.0 * math.pi * k * timing / size))
        return direct * (1.0 + echo * cmath.exp(-2j * math.pi * k * delay / size))
    return channel


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20261221)
    cases = [
        # size code, offset, timing error, echo delay, echo gain, amplitude, SNR (dB)
        (2, 17, 3, 5, 0.4, 400, 30.0),
        (1, -40, -2, 3, 0.5, 900, 12.0),
        (0, 64, 4, 2, 0.3, 150, 20.0),
        (0, -64, -3, 4, 0.6, 2500, 8.0),
        (2, 0, 0, 0, 0.0, 60, 40.0),
        (1, 25, 2, 3, 0.5, 9000, 25.0),
        (0, 3, 1, 2, 0.2, 6, 30.0),
        (0, 0, 0, 0, 0.0, 0, 30.0),
    ]
    manifest = []
    failures = 0
    for case_index, (size_code, offset, timing, delay, echo, amplitude, snr) in enumerate(cases):
        size = loader_model.SIZES[size_code]
        symbols = 2048 // size
        bits = [generator.randint(0, 1) for _ in range(3072)]
        phase = generator.uniform(-math.pi, math.pi)
        channel = make_channel(size, phase, timing, delay, echo)
        state = loader_model.new_state()
        values = []
        llrs = {}
        used = 0
        for symbol in range(1, symbols + 1):
            bins, count = channel_symbol(generator, size, symbol, bits[used:], offset, channel, amplitude, snr)
            used += count
            first = symbol == 1
            last = symbol == symbols
            result = loader_model.load(bins, size, symbol, offset & 0xFF, first, last, state)
            values += result["values"]
            for address, word in result["words"]:
                llrs[address] = word
            prefix = os.path.join(directory, f"case{case_index}_symbol{symbol}")
            even, odd = bank_images(bins)
            write_lines(prefix + "_even.hex", [f"{word:08x}" for word in even])
            write_lines(prefix + "_odd.hex", [f"{word:08x}" for word in odd])
            write_lines(prefix + "_llr.hex", [f"{address:03x} {word:016x}" for address, word in result["words"]])
            write_lines(prefix + "_values.hex", [f"{re & 0xFFFF:04x} {im & 0xFFFF:04x}" for re, im in result["values"]])
            manifest.append([case_index, symbol, size_code, int(first), int(last), symbol & 1, offset & 0xFF,
                             len(result["words"]), len(result["values"]), int(last), 0])
        expected_mer = mer_model.mer(values)
        manifest[-1][-1] = expected_mer

        # count hard-decision errors against the sent bits
        errors = 0
        magnitudes = []
        for j in range(3072):
            column, word_index, lane = j >> 8, (j >> 3) & 31, j & 7
            llr = (llrs[column * 32 + word_index] >> (8 * lane)) & 0xFF
            llr = llr - 256 if llr > 127 else llr
            magnitudes.append(abs(llr))
            if (llr < 0) != (bits[j] == 1) or llr == 0:
                errors += 1
        exact = mer_model.mer_exact_db(values)
        print(f"vector case {case_index}: N={size}, offset {offset}, timing {timing}, echo {echo} at {delay}, "
              f"SNR {snr} dB, shift {state['shift']}, mean |LLR| {sum(magnitudes) / len(magnitudes):.1f}, "
              f"bit errors {errors}/3072, MER {expected_mer / 4:.2f} dB (exact {exact if exact is None else round(exact, 2)} dB)")
        if snr >= 20.0 and amplitude >= 50 and errors != 0:
            print(f"vector case {case_index}: bit errors at high SNR")
            failures += 1
        if any(llrs.get(address) != 0x7F7F7F7F7F7F7F7F for address in range(384, 512)):
            print(f"vector case {case_index}: shortened words missing")
            failures += 1
    write_lines(os.path.join(directory, "symbols.txt"), [" ".join(str(field) for field in line) for line in manifest])
    print(f"wrote {len(manifest)} symbols in {len(cases)} cases to {directory}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
