# Frame generator for the testbench
import math

import numpy as np

import correlator
import ldpc

ADC_FULL_SCALE = 2047
ADC_PEAK = 2040
TARGET_RMS = 400.0
PILOT_AMPLITUDE = math.sqrt(2.0)
QPSK_AMPLITUDE = 1.0
SIC_BITS = 3072


def sic_symbols(size):
    return 2048 // size


# payload with its CRC, the codeword, and its bits in transmitted order
def sic_codeword(rng):
    payload = [int(bit) for bit in rng.integers(0, 2, ldpc.SENT_INFO_BITS - 16)]
    codeword = ldpc.encode(ldpc.sic_info_bits(payload))
    assert ldpc.syndrome_ok(codeword) and ldpc.crc_ok(codeword)
    transmitted = [codeword[ldpc.transmitted_index(j)] for j in range(SIC_BITS)]
    return dict(payload=payload, codeword=codeword, transmitted=transmitted, sic_word=ldpc.sic_word(codeword))


def qpsk(bit_re, bit_im):
    re = QPSK_AMPLITUDE if bit_re == 0 else -QPSK_AMPLITUDE
    im = QPSK_AMPLITUDE if bit_im == 0 else -QPSK_AMPLITUDE
    return complex(re, im) / math.sqrt(2.0)


def pilot(t):
    return PILOT_AMPLITUDE * correlator.pilot_sign(t)


def beacon_bins(size):
    return np.array(correlator.reference(size), dtype=complex)


# data symbol s in transmitted bin order; bits feed the QPSK bins in increasing t
def data_bins(size, s, bits, subbands=None):
    bins = np.zeros(size, dtype=complex)
    used = 0
    for t in range(size):
        if subbands is not None and correlator.subband(t, size) not in subbands:
            continue
        if correlator.is_pilot(t, s):
            bins[t] = pilot(t)
        else:
            bins[t] = qpsk(bits[used], bits[used + 1])
            used += 2
    return bins, used


def shift_bins(bins, offset):
    return np.roll(bins, offset)


def time_symbol(bins, cp_len):
    size = len(bins)
    useful = np.fft.ifft(bins) * math.sqrt(size)
    return np.concatenate([useful[size - cp_len:], useful])


def to_adc(stream, scale):
    re = np.rint(stream.real * scale).astype(int)
    im = np.rint(stream.imag * scale).astype(int)
    peak = max(int(np.max(np.abs(re))), int(np.max(np.abs(im))))
    assert peak <= ADC_FULL_SCALE, "ADC clipping at scale %.2f" % scale
    return [(int(a), int(b)) for a, b in zip(re, im)]


def adc_scale(stream):
    rms = math.sqrt(float(np.mean(np.abs(stream) ** 2)))
    peak = max(float(np.max(np.abs(stream.real))), float(np.max(np.abs(stream.imag))))
    return min(TARGET_RMS / rms, ADC_PEAK / peak)


# two paths, carrier phase, fractional frequency offset and noise, in that order
def channel(stream, rng, size, echo_delay=0, echo_gain=0.0, phase=0.0, frequency=0.0, snr_db=None):
    out = np.array(stream, dtype=complex)
    if echo_delay:
        echo = np.zeros_like(out)
        echo[echo_delay:] = out[:-echo_delay]
        out = out + echo_gain * echo
    n = np.arange(len(out))
    out = out * np.exp(1j * (phase + 2.0 * math.pi * frequency * n / size))
    if snr_db is not None:
        sigma = math.sqrt(10.0 ** (-snr_db / 10.0) / 2.0)
        out = out + sigma * (rng.standard_normal(len(out)) + 1j * rng.standard_normal(len(out)))
    return out


def random_bits(rng, count):
    return [int(bit) for bit in rng.integers(0, 2, count)]


# frame: previous data symbols, beacon, SIC symbols, data symbols with the spectrum mode
def frame(rng, size, cp_len, offset, mode, sideband, before=3, after=3, lead=0,
          echo_delay=0, echo_gain=0.0, phase=0.0, frequency=0.0, snr_db=None):
    subbands = correlator.mode_subbands(mode, sideband)
    sic = sic_codeword(rng)
    symbols = []
    kinds = []
    for index in range(before):
        bins, _ = data_bins(size, index + 1, random_bits(rng, 2 * size), subbands)
        symbols.append(bins)
        kinds.append("data")
    symbols.append(beacon_bins(size))
    kinds.append("beacon")
    position = 0
    for s in range(1, sic_symbols(size) + 1):
        bins, used = data_bins(size, s, sic["transmitted"][position:] + [0, 0])
        position += used
        symbols.append(bins)
        kinds.append("sic")
    assert position == SIC_BITS
    for index in range(after):
        s = sic_symbols(size) + 1 + index
        bins, _ = data_bins(size, s, random_bits(rng, 2 * size), subbands)
        symbols.append(bins)
        kinds.append("data")
    pieces = [np.zeros(lead, dtype=complex)]
    for bins in symbols:
        pieces.append(time_symbol(shift_bins(bins, offset), cp_len))
    clean = np.concatenate(pieces)
    received = channel(clean, rng, size, echo_delay, echo_gain, phase, frequency, snr_db)
    samples = to_adc(received, adc_scale(received))
    return dict(samples=samples, sic=sic, kinds=kinds, lead=lead, size=size, cp_len=cp_len,
                offset=offset, mode=mode, sideband=sideband)


# one symbol with its prefix, started a few samples early to make a window error
def single_symbol(rng, size, cp_len, bins, offset, window_error=0, echo_delay=0, echo_gain=0.0,
                  phase=0.0, frequency=0.0, snr_db=None):
    assert 0 <= window_error <= cp_len
    timed = time_symbol(shift_bins(bins, offset), cp_len)
    received = channel(timed, rng, size, echo_delay, echo_gain, phase, frequency, snr_db)
    start = cp_len - window_error
    samples = to_adc(received, adc_scale(received))
    return samples[start:start + size]


def noise_only(rng, count, level=TARGET_RMS):
    noise = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / math.sqrt(2.0)
    return to_adc(noise, level)

