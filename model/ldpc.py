# LDPC code and layered decoder reference

import itertools

Z = 256
BLOCK_ROWS = 8
BLOCK_COLUMNS = 16
LAYERS_PER_ROW = Z // 8
CODEWORD_BITS = Z * BLOCK_COLUMNS
INFO_BITS = Z * (BLOCK_COLUMNS - BLOCK_ROWS)
SENT_INFO_BITS = 1024
CRC_POLYNOMIAL = 0x1021
CRC_INIT = 0xFFFF
LLR_LIMIT = 127
MAGNITUDE_LIMIT = 63

BASE = [
    [34, 0, -1, -1, -1, -1, -1, -1, 149, 134, -1, 129, 96, -1, -1, -1],
    [-1, 0, 0, -1, -1, -1, -1, -1, -1, 229, 223, -1, 211, 171, -1, -1],
    [-1, -1, 0, 0, -1, -1, -1, -1, -1, -1, 101, 218, -1, 10, 74, -1],
    [-1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, 14, 80, -1, 163, 241],
    [0, -1, -1, -1, 0, 0, -1, -1, 96, -1, -1, -1, 72, 145, -1, 83],
    [-1, -1, -1, -1, -1, 0, 0, -1, 191, 180, -1, -1, -1, 76, 55, -1],
    [-1, -1, -1, -1, -1, -1, 0, 0, -1, 172, 106, -1, -1, -1, 182, 96],
    [34, -1, -1, -1, -1, -1, -1, 0, 95, -1, 29, 240, -1, -1, -1, 205],
]


def row_entries(block_row):
    return [(column, shift) for column, shift in enumerate(BASE[block_row]) if shift >= 0]


# encoding

def check_row_bits(block_row, codeword):
    # parity of each of the 256 rows of one block row
    result = [0] * Z
    for column, shift in row_entries(block_row):
        block = codeword[column * Z:(column + 1) * Z]
        for row in range(Z):
            result[row] ^= block[(row + shift) % Z]
    return result


def circulant_times(shift, block):
    return [block[(row + shift) % Z] for row in range(Z)]


def xor_blocks(first, second):
    return [a ^ b for a, b in zip(first, second)]


def encode(info_bits):
    info_bits = list(info_bits) + [0] * (INFO_BITS - len(info_bits))
    assert len(info_bits) == INFO_BITS
    codeword = [0] * (Z * BLOCK_ROWS) + info_bits

    # sum the information part of every block row
    row_sums = []
    for block_row in range(BLOCK_ROWS):
        total = [0] * Z
        for column, shift in row_entries(block_row):
            if column >= BLOCK_ROWS:
                block = codeword[column * Z:(column + 1) * Z]
                total = xor_blocks(total, circulant_times(shift, block))
        row_sums.append(total)

    # first parity block from the sum over all block rows
    parity0 = [0] * Z
    for block in row_sums:
        parity0 = xor_blocks(parity0, block)
    parity = [parity0]

    # remaining parity blocks down the staircase
    for block_row in range(BLOCK_ROWS - 1):
        running = xor_blocks(row_sums[block_row], parity[block_row] if block_row > 0 else [0] * Z)
        if BASE[block_row][0] >= 0:
            running = xor_blocks(running, circulant_times(BASE[block_row][0], parity0))
        parity.append(running)
    for column in range(BLOCK_ROWS):
        codeword[column * Z:(column + 1) * Z] = parity[column]
    return codeword


def syndrome_ok(codeword):
    return all(not any(check_row_bits(block_row, codeword)) for block_row in range(BLOCK_ROWS))


# CRC and bit order

def transmitted_index(j):
    column = j >> 8
    word = (j >> 3) & 31
    lane = j & 7
    return column * Z + word + 32 * lane


def crc16(bits):
    crc = CRC_INIT
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def sic_info_bits(payload):
    # place 1,008 payload bits and their CRC in transmission order
    assert len(payload) == SENT_INFO_BITS - 16
    crc = crc16(payload)
    sent = list(payload) + [(crc >> (15 - k)) & 1 for k in range(16)]
    info = [0] * INFO_BITS
    for k, bit in enumerate(sent):
        info[transmitted_index(Z * BLOCK_ROWS + k) - Z * BLOCK_ROWS] = bit
    return info


def crc_ok(codeword):
    sent = [codeword[transmitted_index(Z * BLOCK_ROWS + k)] for k in range(SENT_INFO_BITS)]
    return crc16(sent) == 0


def sic_word(codeword):
    return sum(codeword[Z * BLOCK_ROWS + k] << k for k in range(32))


# LLR RAM layout

def llr_words(llrs):
    words = []
    for column in range(BLOCK_COLUMNS):
        for word in range(32):
            value = 0
            for lane in range(8):
                value |= (llrs[column * Z + word + 32 * lane] & 0xFF) << (8 * lane)
            words.append(value)
    return words


# layered normalised min-sum

def saturate(value):
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def scale(magnitude):
    return magnitude - (magnitude >> 2)


def message_value(message, position):
    first, second, index, signs = message
    magnitude = second if position == index else first
    return -magnitude if (signs >> position) & 1 else magnitude


def layer_order():
    for block_row in range(BLOCK_ROWS):
        for layer in range(LAYERS_PER_ROW):
            yield block_row, layer


def decode(llrs, max_iter, early_stop):
    posterior = [saturate(value) for value in llrs]
    assert len(posterior) == CODEWORD_BITS
    messages = {}
    iterations_limit = max(1, max_iter)
    iterations = 0
    while True:
        iterations += 1
        clean = True
        for block_row, layer in layer_order():
            entries = row_entries(block_row)
            for lane in range(8):
                row = layer + 32 * lane
                old = messages.get((block_row, row), (0, 0, 0, 0))
                indices = [column * Z + (row + shift) % Z for column, shift in entries]
                read = [posterior[index] for index in indices]
                q = [saturate(value - message_value(old, position)) for position, value in enumerate(read)]

                # row minima and signs
                first, second, index = min(abs(q[0]), MAGNITUDE_LIMIT), MAGNITUDE_LIMIT, 0
                for position in range(1, len(q)):
                    magnitude = min(abs(q[position]), MAGNITUDE_LIMIT)
                    if magnitude < first:
                        first, second, index = magnitude, first, position
                    elif magnitude < second:
                        second = magnitude
                signs = 0
                parity = 0
                for position, value in enumerate(q):
                    if value < 0:
                        signs |= 1 << position
                        parity ^= 1
                if parity:
                    signs ^= (1 << len(q)) - 1
                new = (scale(first), scale(second), index, signs)
                messages[(block_row, row)] = new

                # check of the hard decisions as read
                if sum(1 for value in read if value < 0) & 1:
                    clean = False

                # posterior update and flip watch
                for position, value in enumerate(q):
                    updated = saturate(value + message_value(new, position))
                    if (updated < 0) != (read[position] < 0):
                        clean = False
                    posterior[indices[position]] = updated
        if early_stop and clean:
            break
        if iterations >= iterations_limit:
            break
    bits = [1 if value < 0 else 0 for value in posterior]
    return dict(bits=bits, posterior=posterior, iterations=iterations, parity_ok=clean,
                crc_ok=crc_ok(bits), sic_word=sic_word(bits))


def short_cycles():
    # closed walks over 4 and 6 circulants whose shifts cancel
    found = []
    for length in (2, 3):
        for rows in itertools.permutations(range(BLOCK_ROWS), length):
            if rows[0] != min(rows):
                continue
            for columns in itertools.permutations(range(BLOCK_COLUMNS), length):
                total = 0
                for step in range(length):
                    row = rows[step]
                    here, there = columns[step], columns[(step + 1) % length]
                    if BASE[row][here] < 0 or BASE[row][there] < 0:
                        break
                    total += BASE[row][here] - BASE[row][there]
                else:
                    if total % Z == 0:
                        found.append((2 * length, rows, columns))
    return found
