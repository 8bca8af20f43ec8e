#!/usr/bin/env python3
# Correlator unit vectors
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import correlator  # noqa: E402

SIZE_CODES = {512: 0, 1024: 1, 2048: 2}
LANE_COUNTS = (2, 4, 8)


def quantize(value):
    re = max(-32768, min(32767, int(round(value.real))))
    im = max(-32768, min(32767, int(round(value.imag))))
    return re, im


def noise(generator, sigma):
    return complex(generator.gauss(0.0, sigma), generator.gauss(0.0, sigma)) / math.sqrt(2.0)


def channel(size, generator, delay):
    phase = cmath.exp(2j * math.pi * generator.random())
    echo = 0.5 * cmath.exp(2j * math.pi * generator.random())
    return [phase * (1.0 + echo * cmath.exp(-2j * math.pi * k * delay / size)) for k in range(size)]


# beacon with carrier offset and a window that starts early by some samples
def beacon_bins(size, generator, offset, window, amplitude, sigma, delay):
    reference = correlator.reference(size)
    gains = channel(size, generator, delay)
    bins = []
    for k in range(size):
        value = amplitude * reference[(k - offset) % size] * gains[k]
        value *= cmath.exp(2j * math.pi * k * window / size)
        bins.append(quantize(value + noise(generator, sigma)))
    return bins


def qpsk_bins(size, generator, amplitude, sigma):
    bins = []
    for _ in range(size):
        value = amplitude * complex(generator.choice((-1, 1)), generator.choice((-1, 1))) / math.sqrt(2.0)
        bins.append(quantize(value + noise(generator, sigma)))
    return bins


# data symbol s of a spectrum mode, received with a carrier offset
def data_bins(size, generator, symbol, offset, subbands, amplitude, sigma, delay):
    gains = channel(size, generator, delay)
    transmitted = [0j] * size
    for t in range(size):
        if correlator.subband(t, size) not in subbands:
            continue
        if correlator.is_pilot(t, symbol):
            transmitted[t] = amplitude * correlator.pilot_sign(t)
        else:
            transmitted[t] = amplitude * complex(generator.choice((-1, 1)), generator.choice((-1, 1))) / math.sqrt(2.0)
    bins = []
    for k in range(size):
        value = transmitted[(k - offset) % size] * gains[k]
        bins.append(quantize(value + noise(generator, sigma)))
    return bins


def bank_images(bins):
    banks = ([0] * 1024, [0] * 1024)
    for index, (re, im) in enumerate(bins):
        word = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
        banks[correlator.parity(index)][index >> 1] = word
    return banks


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")


# FFT order: bins k and k + N/2 together, then an idle cycle
def fft_stream(bins, size):
    cycles = []
    for count in range(size // 2):
        upper = count + size // 2
        cycles.append((3, count, bins[count], upper, bins[upper]))
        cycles.append((0, 0, (0, 0), 0, (0, 0)))
    return cycles


# bursts of two bins on one carrier, which forces the read-modify-write hazard
def hazard_stream(bins, size, symbol, offset, count):
    cycles = []
    pilots = [k for k in range(size) if correlator.is_pilot((k - offset) % size, symbol)]
    for k in pilots[:count]:
        cycles.append((3, k, bins[k], k, bins[k]))
        cycles.extend([(0, 0, (0, 0), 0, (0, 0))] * 15)
    return cycles


def stream_accumulate(ram, cycles, size, symbol, offset):
    for valid, index0, value0, index1, value1 in cycles:
        entries = []
        if valid & 1:
            entries.append((index0, value0))
        if valid & 2:
            entries.append((index1, value1))
        for index, (re, im) in entries:
            t = (index - offset) % size
            if correlator.is_pilot(t, symbol):
                ram[t >> 1] = min(ram[t >> 1] + correlator.pilot_power(re, im), 0xFFFFFFFF)
    return ram


def write_stream(path, cycles):
    with open(path, "w") as handle:
        for valid, index0, value0, index1, value1 in cycles:
            word0 = ((value0[0] & 0xFFFF) << 16) | (value0[1] & 0xFFFF)
            word1 = ((value1[0] & 0xFFFF) << 16) | (value1[1] & 0xFFFF)
            handle.write(f"{valid:x} {index0:03x} {word0:08x} {index1:03x} {word1:08x}\n")


class Script:
    def __init__(self, directory):
        self.directory = directory
        self.lines = {lanes: [] for lanes in LANE_COUNTS}
        self.files = 0

    def path(self, stem):
        self.files += 1
        return os.path.join(self.directory, f"{self.files:03d}_{stem}")

    def add(self, text, lanes=None):
        for count in LANE_COUNTS:
            if lanes is None or lanes == count:
                self.lines[count].append(text)

    def search(self, name, size, bins, threshold=correlator.BEACON_THRESHOLD):
        even, odd = bank_images(bins)
        even_path = self.path(name + "_even.hex")
        odd_path = self.path(name + "_odd.hex")
        write_words(even_path, even)
        write_words(odd_path, odd)
        result = correlator.search(bins, size, 4, threshold)
        for lanes in LANE_COUNTS:
            cycles = correlator.search_cycles(size, lanes)
            self.add(f"search {name} {SIZE_CODES[size]} {threshold} {even_path} {odd_path} "
                     f"{result['found']} {result['offset'] & 0xFF} {result['metric']} {cycles}", lanes)
        ratio = result["peak"] * 128.0 / max(result["others"], 1)
        print(f"  {name}: found {result['found']} offset {result['offset']} metric {result['metric']} "
              f"peak to mean {ratio:.2f}")
        return result


def overlap(script, name, size, bins, stream_size, symbol, stream_path, length):
    even, odd = bank_images(bins)
    even_path = script.path(name + "_even.hex")
    odd_path = script.path(name + "_odd.hex")
    write_words(even_path, even)
    write_words(odd_path, odd)
    result = correlator.search(bins, size, 4)
    for lanes in LANE_COUNTS:
        cycles = correlator.search_cycles(size, lanes)
        script.add(f"overlap {name} {SIZE_CODES[size]} {correlator.BEACON_THRESHOLD} {even_path} {odd_path} "
                   f"{result['found']} {result['offset'] & 0xFF} {result['metric']} {cycles} "
                   f"{SIZE_CODES[stream_size]} {symbol & 1} {stream_path} {length}", lanes)
    print(f"  {name}: found {result['found']} offset {result['offset']} while pilots stream")
    return result


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    generator = random.Random(20261220)
    script = Script(directory)

    print("searches")
    script.search("beacon_512_m64_w0", 512, beacon_bins(512, generator, -64, 0, 100.0, 50.0, 3))
    script.search("beacon_512_0_w1", 512, beacon_bins(512, generator, 0, 1, 100.0, 50.0, 3))
    script.search("beacon_512_p64_w10", 512, beacon_bins(512, generator, 64, 10, 100.0, 50.0, 3))
    script.search("beacon_1024_m23_w10", 1024, beacon_bins(1024, generator, -23, 10, 70.0, 50.0, 7))
    script.search("beacon_2048_p64_w1", 2048, beacon_bins(2048, generator, 64, 1, 50.0, 50.0, 11))
    script.search("noise_512", 512, [quantize(noise(generator, 100.0)) for _ in range(512)])
    script.search("noise_2048", 2048, [quantize(noise(generator, 60.0)) for _ in range(2048)])
    script.search("qpsk_512", 512, qpsk_bins(512, generator, 100.0, 30.0))
    script.search("zero_512", 512, [(0, 0)] * 512)
    loud = beacon_bins(512, generator, 5, 2, 6000.0, 100.0, 3)
    script.search("beacon_512_p5_loud", 512, loud)
    script.search("beacon_512_p5_strict", 512, loud, 255)

    print("pilot accumulation")
    cases = ((512, 64, correlator.mode_subbands(correlator.MODE_FULL, 3), 4),
             (1024, -64, correlator.mode_subbands(correlator.MODE_HYBRID, 3), 2),
             (2048, 64, correlator.mode_subbands(correlator.MODE_NARROW, 2), 1))
    for size, offset, subbands, symbol in cases:
        name = f"beacon_{size}_{offset}_for_pilots"
        script.search(name, size, beacon_bins(size, generator, offset, 4, 80.0, 30.0, 3))
        ram = [0] * correlator.PILOT_WORDS
        script.add("clear")
        for step in range(2):
            bins = data_bins(size, generator, symbol + step, offset, subbands, 120.0, 20.0, 3)
            cycles = fft_stream(bins, size)
            stream_accumulate(ram, cycles, size, symbol + step, offset)
            stream_path = script.path(f"stream_{size}_{step}.txt")
            write_stream(stream_path, cycles)
            script.add(f"stream {SIZE_CODES[size]} {(symbol + step) & 1} {stream_path} {len(cycles)}")
        ram_path = script.path(f"ram_{size}.hex")
        write_words(ram_path, ram)
        script.add(f"check {ram_path}")
        mode, sideband = correlator.decide(ram, size)
        print(f"  {size} offset {offset}: subbands {subbands} decide mode {mode} sideband {sideband}")
        script.add(f"decide {SIZE_CODES[size]} {correlator.BAND_THRESHOLD} {mode} {sideband}")

    print("hazard bursts")
    bins = data_bins(512, generator, 1, -7, list(range(8)), 1500.0, 60.0, 3)
    script.search("beacon_512_m7_for_hazard", 512, beacon_bins(512, generator, -7, 0, 100.0, 40.0, 3))
    cycles = hazard_stream(bins, 512, 1, -7, 40)
    start = [0] * correlator.PILOT_WORDS
    start[7] = 0xFFFF0000
    ram_path = script.path("ram_hazard_start.hex")
    write_words(ram_path, start)
    script.add(f"load {ram_path}")
    ram = stream_accumulate(list(start), cycles, 512, 1, -7)
    stream_path = script.path("stream_hazard.txt")
    write_stream(stream_path, cycles)
    script.add(f"stream 0 1 {stream_path} {len(cycles)}")
    ram_path = script.path("ram_hazard.hex")
    write_words(ram_path, ram)
    script.add(f"check {ram_path}")

    print("saturation")
    bins = [(-32768, -32768)] * 512
    cycles = fft_stream(bins, 512) * 3
    ram = stream_accumulate([0xFFF00000] * correlator.PILOT_WORDS, cycles, 512, 0, -7)
    start_path = script.path("ram_saturate_start.hex")
    write_words(start_path, [0xFFF00000] * correlator.PILOT_WORDS)
    script.add(f"load {start_path}")
    stream_path = script.path("stream_saturate.txt")
    write_stream(stream_path, cycles)
    script.add(f"stream 0 0 {stream_path} {len(cycles)}")
    ram_path = script.path("ram_saturate.hex")
    write_words(ram_path, ram)
    script.add(f"check {ram_path}")

    print("decisions")
    patterns = []
    for mode in (correlator.MODE_FULL, correlator.MODE_HYBRID, correlator.MODE_NARROW):
        for sideband in (1, 2, 3):
            patterns.append(correlator.mode_subbands(mode, sideband))
    patterns.extend([[0, 2, 5], [1, 2, 3, 4, 5, 6], [3, 4], [0, 1, 2, 3, 4]])
    sizes = (512, 1024, 2048)
    for number, subbands in enumerate(patterns):
        size = sizes[number % 3]
        ram = [0] * correlator.PILOT_WORDS
        first = 2 + 2 * generator.randrange(4)
        for step in range(2):
            bins = data_bins(size, generator, first + step, 0, subbands, 120.0, 20.0, 3)
            correlator.accumulate(ram, bins, size, first + step, 0)
        mode, sideband = correlator.decide(ram, size)
        ram_path = script.path(f"ram_decide_{number}.hex")
        write_words(ram_path, ram)
        script.add(f"load {ram_path}")
        script.add(f"decide {SIZE_CODES[size]} {correlator.BAND_THRESHOLD} {mode} {sideband}")
        print(f"  {size} subbands {subbands}: mode {mode} sideband {sideband}")

    print("search and pilots at once")
    script.search("beacon_512_m33_before_overlap", 512, beacon_bins(512, generator, -33, 2, 100.0, 40.0, 3))
    ram = [0] * correlator.PILOT_WORDS
    script.add("clear")
    bins = data_bins(512, generator, 6, -33, list(range(8)), 120.0, 20.0, 3)
    cycles = fft_stream(bins, 512)
    stream_accumulate(ram, cycles, 512, 6, -33)
    stream_path = script.path("stream_overlap.txt")
    write_stream(stream_path, cycles)
    overlap(script, "beacon_2048_p17_overlap", 2048, beacon_bins(2048, generator, 17, 3, 50.0, 50.0, 5), 512, 6,
            stream_path, len(cycles))
    ram_path = script.path("ram_overlap.hex")
    write_words(ram_path, ram)
    script.add(f"check {ram_path}")

    print("reset in mid-decision")
    script.add("reset_decide")
    mode, sideband = correlator.decide(ram, 512)
    script.add(f"decide 0 {correlator.BAND_THRESHOLD} {mode} {sideband}")

    print("empty RAM")
    script.add("clear")
    script.add(f"decide 2 {correlator.BAND_THRESHOLD} {correlator.MODE_NONE} 0")

    print("reset in mid-search")
    script.add("reset_search")
    script.search("beacon_512_p64_after_reset", 512, beacon_bins(512, generator, 64, 10, 100.0, 50.0, 3))

    # pilots on every cycle, faster than the queue drains, for the overflow assertion
    flood = [(3, 4 * count, (100, 100), 4 * count + 256, (100, 100)) for count in range(32)]
    flood_path = os.path.join(directory, "stream_flood.txt")
    write_stream(flood_path, flood)
    with open(os.path.join(directory, "script_flood.txt"), "w") as handle:
        handle.write(f"stream 0 0 {flood_path} {len(flood)}\nend\n")

    for lanes in LANE_COUNTS:
        with open(os.path.join(directory, f"script_{lanes}.txt"), "w") as handle:
            handle.write("\n".join(script.lines[lanes]) + "\nend\n")
    print(f"wrote {script.files} files and {len(script.lines[4])} steps a lane count")


if __name__ == "__main__":
    main()
