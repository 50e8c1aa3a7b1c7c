from dataclasses import dataclass

from . import blocks, itf8, rans

STATUS_CRC = 0x01
STATUS_SPACING = 0x02
STATUS_BOUND = 0x04
STATUS_LAYOUT = 0x08
STATUS_TABLE = 0x10
STATUS_WINDOW = 0x20
STATUS_PAGE = 0x40

KIND_READ = 1
KIND_ERROR = 2
KIND_TRAILER = 3

TABLE_ROWS = 64
MAX_LENGTH = 256
MAX_DELTA = 1 << 24
FEATURE_CODES = b"XIDS"

ERROR_STATUS = {"bound": STATUS_BOUND, "layout": STATUS_LAYOUT, "table": STATUS_TABLE, "window": STATUS_WINDOW}


class Breach(Exception):
    pass


class ModelError(Exception):
    pass


@dataclass
class Record:
    kind: int
    status: int = 0
    length: int = 0
    position: int = 0
    flags: int = 0
    mapping_quality: int = 0
    compression_flags: int = 0
    index: int = 0
    bases: str = ""
    qualities: bytes = b""

    def header(self):
        return ((self.kind << 120) | (self.status << 112) | ((self.length & 0xFFFF) << 96)
                | ((self.position & 0xFFFFFFFF) << 64) | ((self.flags & 0xFFFF) << 48)
                | ((self.mapping_quality & 0xFF) << 40) | ((self.compression_flags & 0xFF) << 32)
                | (self.index & 0xFFFFFFFF))

    def beats(self):
        out = [self.header()]
        if self.kind == KIND_READ:
            for start in range(0, self.length, 8):
                chunk = bytearray(16)
                bases = self.bases[start:start + 8].encode()
                qualities = self.qualities[start:start + 8]
                chunk[0:len(bases)] = bases
                chunk[8:8 + len(qualities)] = qualities
                out.append(int.from_bytes(chunk, "little"))
        return out


def trailer(status, number, count):
    return Record(KIND_TRAILER, status, 0, number, 0, 0, 0, count)


@dataclass
class ReceivedBlock:
    data: bytes
    crc_bad: bool
    dropped: int


def gather_blocks(beats, crc_from_flags):
    # a dropped beat still carries its block marks
    open_blocks = {}
    done = {}
    for stream, flags, data in beats:
        if flags & blocks.FLAG_SOB:
            open_blocks[stream] = {"kept": bytearray(), "all": bytearray(), "dropped": 0}
        current = open_blocks.get(stream)
        if current is None:
            continue
        current["all"] += data
        if flags & blocks.FLAG_DROP:
            current["dropped"] += 1
        else:
            current["kept"] += data
        if flags & blocks.FLAG_EOB:
            if crc_from_flags:
                crc_bad = bool(flags & blocks.FLAG_CRC_BAD)
            else:
                crc_bad = not blocks.crc_good(current["all"])
            done.setdefault(stream, []).append(
                ReceivedBlock(bytes(current["kept"]), crc_bad, current["dropped"]))
            del open_blocks[stream]
    return done


class Window:
    def __init__(self, window_base, words, bad_pages=()):
        self.window_base = window_base
        self.words = list(words)
        self.bad_pages = set(bad_pages)

    def base(self, position):
        word = position // blocks.WORD_BASES - self.window_base
        if not 0 <= word < len(self.words):
            raise ModelError(f"reference word {word} is not in the case")
        code = (self.words[word] >> (4 * (position % blocks.WORD_BASES))) & 0xF
        return blocks.CODE_BASES.get(code, "N")

    def bad(self, first_position, end_position):
        first = first_position // blocks.WORD_BASES - self.window_base
        last = (end_position - 1) // blocks.WORD_BASES - self.window_base
        return any(word // blocks.PAGE_WORDS in self.bad_pages for word in range(first, last + 1))


class SeriesReader:
    def __init__(self, symbols):
        self.symbols = symbols

    def byte(self):
        step = next(self.symbols, None)
        if step is None:
            raise Breach("series runs out")
        return step[1]

    def integer(self):
        first = self.byte()
        data = bytes([first] + [self.byte() for _ in range(itf8.length(first) - 1)])
        return itf8.decode(data)[0]

    def run(self):
        out = bytearray()
        while True:
            value = self.byte()
            if value == 0:
                return bytes(out)
            out.append(value)


class ContainerSliceState:
    def __init__(self, header, window):
        self.number = int.from_bytes(header[0:4], "little")
        self.count = int.from_bytes(header[4:8], "little")
        self.start = int.from_bytes(header[8:12], "little")
        self.span = int.from_bytes(header[12:16], "little")
        self.substitution = blocks.substitution_table(header[16:21])
        self.window = window
        self.position = self.start

    def window_fits(self):
        first = self.start // blocks.WORD_BASES - self.window.window_base
        if first < 0:
            return False
        if self.span == 0:
            return True
        last = (self.start + self.span - 1) // blocks.WORD_BASES - self.window.window_base
        return last - first + 1 <= blocks.WINDOW_WORDS


def _build_read(state, series, index):
    def bounded(value, low, high):
        if not low <= value <= high:
            raise Breach(f"value {value} out of bounds")
        return value

    flags = series["BF"].integer()
    compression_flags = series["CF"].integer()
    length = bounded(series["RL"].integer(), 1, MAX_LENGTH)
    delta = bounded(series["AP"].integer(), 0, MAX_DELTA)
    state.position = (state.position + delta) & 0xFFFFFFFF
    mapping_quality = series["MQ"].integer()
    feature_count = bounded(series["FN"].integer(), 0, MAX_LENGTH)

    window = state.window
    bases = []
    read_position = 1
    reference_position = state.position
    feature_position = 0
    for _ in range(feature_count):
        code = series["FC"].byte()
        if code not in FEATURE_CODES:
            raise Breach(f"feature code {code}")
        feature_position += bounded(series["FP"].integer(), 0, MAX_LENGTH)
        bounded(feature_position, max(1, read_position), length)
        while read_position < feature_position:
            bases.append(reference_position)
            reference_position += 1
            read_position += 1
        if code == ord("X"):
            substitution_code = bounded(series["BS"].byte(), 0, 3)
            bases.append((reference_position, substitution_code))
            reference_position += 1
            read_position += 1
        elif code == ord("D"):
            reference_position += bounded(series["DL"].integer(), 0, MAX_LENGTH)
        else:
            inserted = series["IN" if code == ord("I") else "SC"].run()
            end = read_position + len(inserted) - 1
            bounded(end, 0, length)
            if code == ord("S") and read_position != 1 and end != length:
                raise Breach("soft clip inside the read")
            bases.extend(chr(value) for value in inserted)
            read_position += len(inserted)
    while read_position <= length:
        bases.append(reference_position)
        reference_position += 1
        read_position += 1
    qualities = bytes(series["QS"].byte() for _ in range(length))

    # reference range of the read within the container slice span
    used = reference_position > state.position
    if used and not (state.start <= state.position and reference_position <= state.start + state.span):
        raise Breach("read leaves the container slice span")

    sequence = []
    for item in bases:
        if isinstance(item, str):
            sequence.append(item)
        elif isinstance(item, tuple):
            sequence.append(state.substitution[window.base(item[0]), item[1]])
        else:
            sequence.append(window.base(item))
    status = STATUS_PAGE if used and window.bad(state.position, reference_position) else 0
    return Record(KIND_READ, status, length, state.position, flags, mapping_quality, compression_flags, index,
                  "".join(sequence), qualities)


def decode_container_slice(header_block, series_blocks, window, lanes):
    every_block = [header_block] + [series_blocks.get(series) for series in range(1, 14)]
    status = 0
    if any(block is not None and block.crc_bad for block in every_block):
        status |= STATUS_CRC
    if any(block is not None and block.dropped for block in every_block):
        status |= STATUS_SPACING

    header = (header_block.data[:blocks.HEADER_BYTES] if header_block else b"").ljust(blocks.HEADER_BYTES, b"\0")
    state = ContainerSliceState(header, window)

    error = None
    if not state.window_fits():
        error = "window"
    parsed = {}
    rows = [0] * lanes
    for series in range(1, 14):
        if error:
            break
        block = series_blocks.get(series)
        data = block.data if block else b""
        try:
            parsed[series] = rans.parse(data, len(data) - 4)
        except rans.TableError as problem:
            error = problem.kind
            break
        lane = blocks.lane_of_series(series, lanes)
        rows[lane] += parsed[series].rows()
        if rows[lane] > TABLE_ROWS:
            error = "table"

    records = []
    if not error:
        readers = {}
        # the lanes decode only as far as the records take symbols
        for series, block in parsed.items():
            symbols = rans.symbol_steps(block, series_blocks[series].data)
            readers[blocks.SERIES_NAMES[series]] = SeriesReader(symbols)
        for index in range(state.count):
            try:
                record = _build_read(state, readers, index)
            except Breach:
                error = "bound"
                break
            status |= record.status
            records.append(record)
    if error:
        status |= ERROR_STATUS[error]
        records += [Record(KIND_ERROR, ERROR_STATUS[error], index=index) for index in range(len(records), state.count)]
    records.append(trailer(status, state.number, state.count))
    return records, error


def decode_slice(blocks_by_series, window, lanes):
    records = []
    errors = []
    for number, header_block in enumerate(blocks_by_series.get(0, [])):
        series_blocks = {series: blocks_by_series[series][number] for series in range(1, 14)
                         if number < len(blocks_by_series.get(series, []))}
        container_records, error = decode_container_slice(header_block, series_blocks, window, lanes)
        records += container_records
        errors.append(error)
    return records, errors


def load_reference(reference_blocks):
    words = []
    bad_pages = set()
    for block in reference_blocks:
        data = block.data[:-blocks.BEAT_BYTES]
        first = len(words)
        words += [int.from_bytes(data[k:k + 32], "little") for k in range(0, len(data) - 31, 32)]
        if block.crc_bad:
            bad_pages.add(first // blocks.PAGE_WORDS)
    return words, bad_pages


def decode_top(beats, window_base, lanes):
    gathered = gather_blocks(beats, crc_from_flags=False)
    words, bad_pages = load_reference(gathered.get(blocks.REFERENCE_STREAM, []))
    window = Window(window_base, words, bad_pages)
    out = {}
    errors = {}
    for slice_index in range(4):
        by_series = {series: gathered.get(slice_index * 16 + series, []) for series in range(14)}
        if by_series[0]:
            out[slice_index], errors[slice_index] = decode_slice(by_series, window, lanes)
    return out, errors, words, bad_pages


def decode_slice_case(beats, window_base, words, bad_pages, lanes):
    gathered = gather_blocks(beats, crc_from_flags=True)
    window = Window(window_base, words, bad_pages)
    return decode_slice({series: gathered.get(series, []) for series in range(14)}, window, lanes)
