import zlib

BEAT_BYTES = 16
HEADER_BYTES = 64
HEADER_BEATS = 5
WORD_BASES = 64
PAGE_WORDS = 256
WINDOW_WORDS = 2048
BANKS = 8
REFERENCE_STREAM = 63

SERIES_NAMES = ("HDR", "BF", "CF", "RL", "AP", "MQ", "FN", "FC", "FP", "BS", "IN", "SC", "DL", "QS")
SERIES = {name: number for number, name in enumerate(SERIES_NAMES)}

BASE_CODES = {"A": 1, "C": 2, "G": 4, "T": 8, "N": 15}
CODE_BASES = {code: base for base, code in BASE_CODES.items()}

FLAG_SOB = 0x01
FLAG_EOB = 0x02
FLAG_CRC_BAD = 0x04
FLAG_DROP = 0x08
FLAG_END = 0x80


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def frame(content):
    beats = (len(content) + 4 + BEAT_BYTES - 1) // BEAT_BYTES
    padded = bytes(content) + bytes(beats * BEAT_BYTES - 4 - len(content))
    return padded + crc32(padded).to_bytes(4, "little")


def split_beats(block):
    return [block[k:k + BEAT_BYTES] for k in range(0, len(block), BEAT_BYTES)]


def crc_good(block):
    return len(block) >= 4 and crc32(block[:-4]) == int.from_bytes(block[-4:], "little")


def lane_of_series(series, lanes):
    if series == SERIES["QS"]:
        return 0
    return 1 + series % (lanes - 1)


# container slice header

def substitution_byte(reference_base, order):
    # order names the base of codes 0 to 3; each base's field holds its code
    others = [base for base in "ACGTN" if base != reference_base]
    value = 0
    for field, base in enumerate(others):
        value |= order.index(base) << (6 - 2 * field)
    return value


def substitution_table(matrix):
    # code c selects the first base whose field holds c, or the last base if none does
    table = {}
    for index, reference_base in enumerate("ACGTN"):
        others = [base for base in "ACGTN" if base != reference_base]
        fields = [(matrix[index] >> (6 - 2 * field)) & 3 for field in range(4)]
        for code in range(4):
            table[reference_base, code] = others[fields.index(code) if code in fields else 3]
    return table


def header_content(number, record_count, start, span, matrix):
    content = bytearray(HEADER_BYTES)
    content[0:4] = (number & 0xFFFFFFFF).to_bytes(4, "little")
    content[4:8] = (record_count & 0xFFFFFFFF).to_bytes(4, "little")
    content[8:12] = (start & 0xFFFFFFFF).to_bytes(4, "little")
    content[12:16] = (span & 0xFFFFFFFF).to_bytes(4, "little")
    content[16:21] = bytes(matrix)
    return bytes(content)


# reference words

def word_from_bases(bases):
    value = 0
    for index, base in enumerate(bases):
        value |= BASE_CODES[base] << (4 * index)
    return value


def bases_of_word(word):
    return "".join(CODE_BASES.get((word >> (4 * index)) & 0xF, "N") for index in range(WORD_BASES))


def reference_block(words):
    content = b"".join(word.to_bytes(32, "little") for word in words)
    return frame(content)
