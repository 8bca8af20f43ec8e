# FFT reference model
import math

SIZES = {0: 512, 1: 1024, 2: 2048, 3: 2048}


def bitreverse(n, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (n & 1)
        n >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def twiddle_table():
    table = []
    for index in range(513):
        value = int(math.floor(32768.0 * math.cos(2.0 * math.pi * index / 2048.0) + 0.5))
        table.append(min(value, 32767))
    return table


TABLE = twiddle_table()


def twiddle(exponent):
    if exponent <= 512:
        return TABLE[exponent], -TABLE[512 - exponent]
    return -TABLE[1024 - exponent], -TABLE[exponent - 512]


def saturate(value):
    return max(-32768, min(32767, value))


def butterfly(upper, lower, weight):
    upper_re, upper_im = upper
    lower_re, lower_im = lower
    weight_re, weight_im = weight
    rotated_re = weight_re * lower_re - weight_im * lower_im
    rotated_im = weight_re * lower_im + weight_im * lower_re
    sum_re = saturate((upper_re * 32768 + rotated_re + 32768) >> 16)
    sum_im = saturate((upper_im * 32768 + rotated_im + 32768) >> 16)
    difference_re = saturate((upper_re * 32768 - rotated_re + 32768) >> 16)
    difference_im = saturate((upper_im * 32768 - rotated_im + 32768) >> 16)
    return (sum_re, sum_im), (difference_re, difference_im)


def butterfly_order(stages):
    # yield (stage, upper index, lower index, twiddle exponent) in the order of the RTL
    for stage in range(stages):
        half = 1 << stage
        for count in range(1 << (stages - 1)):
            low = count & (half - 1)
            upper = ((count >> stage) << (stage + 1)) | low
            yield stage, upper, upper + half, low << (10 - stage)


def transform_in_place(memory, size):
    stages = size.bit_length() - 1
    for stage, upper, lower, exponent in butterfly_order(stages):
        memory[upper], memory[lower] = butterfly(memory[upper], memory[lower], twiddle(exponent))
    return memory


def fft(values, size):
    stages = size.bit_length() - 1
    memory = [None] * size
    for n in range(size):
        memory[bitreverse(n, stages)] = (int(values[n][0]), int(values[n][1]))
    return transform_in_place(memory, size)


def pair_words(memory):
    banks = ([0] * 1024, [0] * 1024)
    for index, (re, im) in enumerate(memory):
        banks[parity(index)][index >> 1] = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
    return banks
