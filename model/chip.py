# Chained reference model of the chip
import capture
import correlator
import fft
import ldpc
import loader
import mer

SIZES = {0: 512, 1: 1024, 2: 2048}
PILOT_WORDS = 1024
LLR_WORDS = 512


def settings(symbol_cfg=0x402, freq=0, acq_cfg=0x04400C00, corr_cfg=None, ldpc_cfg=0x114):
    if corr_cfg is None:
        corr_cfg = correlator.BEACON_THRESHOLD | (correlator.BAND_THRESHOLD << 8)
    return dict(size=SIZES[symbol_cfg & 3], cp_len=(symbol_cfg >> 2) & 0x3FF, freq=freq & 0xFFFF,
                acq_limit=acq_cfg & 0xFFFF, cp_threshold=(acq_cfg >> 16) & 0xFF,
                beacon_limit=(acq_cfg >> 24) & 0xF, beacon_threshold=corr_cfg & 0xFF,
                band_threshold=(corr_cfg >> 8) & 0xFF, max_iter=ldpc_cfg & 0x3F,
                early_stop=(ldpc_cfg >> 8) & 1)


def signed_freq(freq):
    return freq - 0x10000 if freq & 0x8000 else freq


# step commands

def raw_capture(samples, config):
    return capture.raw_capture(samples, config["size"], signed_freq(config["freq"]))


def transform(values, config):
    return fft.fft(values, config["size"])


def search(bins, config, lanes):
    return correlator.search(bins, config["size"], lanes, config["beacon_threshold"])


def beacon_register(result):
    return (result["found"] << 8) | (result["offset"] & 0xFF)


def search_cycles(config):
    return {lanes: correlator.search_cycles(config["size"], lanes) for lanes in range(2, 9)}


# SIC loads into the LLR RAM image, then the LLRs in codeword order

def sic_load(symbol_bins, config, offset, first_symbol=1):
    state = loader.new_state()
    words = [0] * LLR_WORDS
    values = []
    for index, bins in enumerate(symbol_bins):
        result = loader.load(bins, config["size"], first_symbol + index, offset & 0xFF, index == 0,
                             index == len(symbol_bins) - 1, state)
        for address, word in result["words"]:
            words[address] = word
        values.extend(result["values"])
    return words, values


def llrs_from_words(words):
    llrs = [0] * ldpc.CODEWORD_BITS
    for address, word in enumerate(words):
        column = address >> 5
        position = address & 31
        for lane in range(8):
            value = (word >> (8 * lane)) & 0xFF
            if value & 0x80:
                value -= 256
            llrs[column * ldpc.Z + position + 32 * lane] = value
    return llrs


def decode(words, max_iter, early_stop):
    return ldpc.decode(llrs_from_words(words), max_iter, early_stop)


def ldpc_register(result):
    return (result["iterations"] & 0x3F) | (int(result["parity_ok"]) << 8) | (int(result["crc_ok"]) << 9)


def mer_register(values):
    return mer.mer(values) | 0x100


# whole seek as the sequencer runs it

def result_word(locked, found=0, parity_ok=0, crc_ok=0, offset=0, mode=0, sideband=0, iterations=0, mer_value=0):
    word = 1 << 31
    word |= locked << 30
    word |= found << 29
    word |= parity_ok << 28
    word |= crc_ok << 27
    word |= (offset & 0xFF) << 19
    word |= (mode & 7) << 16
    word |= (sideband & 3) << 14
    word |= (iterations & 0x3F) << 8
    word |= mer_value & 0xFF
    return word


def seek(samples, config, lanes=4):
    size = config["size"]
    cp_len = config["cp_len"]
    freq = signed_freq(config["freq"])
    acquisition = capture.cp_acquire(samples, size, cp_len, config["cp_threshold"], config["acq_limit"], freq)
    out = dict(acquisition=acquisition, locked=int(acquisition["locked"]))
    if not acquisition["locked"]:
        out["result_word"] = result_word(0)
        return out
    out["capture_result"] = (acquisition["peak_index"] & 0xFFF) | ((acquisition["cp_metric"] & 0xFFFF) << 16)
    out["cfo"] = acquisition["cfo"] & 0xFFFF
    symbols = capture.symbol_samples(samples, size, cp_len, freq, acquisition)

    # beacon search, one symbol after another
    found = None
    index = 0
    for index in range(min(config["beacon_limit"], len(symbols))):
        bins = fft.fft(symbols[index], size)
        result = correlator.search(bins, size, lanes, config["beacon_threshold"])
        if result["found"]:
            found = result
            break
    if found is None:
        out["result_word"] = result_word(1)
        return out
    out["beacon"] = found
    out["beacon_symbol"] = index
    offset = found["offset"]

    # SIC symbols, then two symbols of pilot power
    count = 2048 // size
    sic_bins = [fft.fft(symbols[index + 1 + k], size) for k in range(count)]
    words, values = sic_load(sic_bins, config, offset)
    decoded = decode(words, config["max_iter"], config["early_stop"])
    ram = [0] * PILOT_WORDS
    for k in range(2):
        s = count + 1 + k
        bins = fft.fft(symbols[index + count + 1 + k], size)
        correlator.accumulate(ram, bins, size, s, offset)
    mode, sideband = correlator.decide(ram, size, config["band_threshold"])
    mer_value = mer.mer(values)
    out.update(decoded=decoded, mode=mode, sideband=sideband, mer=mer_value, values=values, pilot_ram=ram)
    out["result_word"] = result_word(1, 1, int(decoded["parity_ok"]), int(decoded["crc_ok"]), offset, mode,
                                     sideband, decoded["iterations"], mer_value)
    return out
