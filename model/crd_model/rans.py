TOTAL = 4096
LOWER = 1 << 23

ORDER_0 = 0x00
ORDER_1_QUARTERED = 0x01
ORDER_1_INTERLEAVED = 0x81

ROW_SLOTS = 64


class TableError(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


class Frequencies:
    def __init__(self, freqs):
        self.freqs = dict(sorted(freqs.items()))
        self.starts = {}
        lookup = []
        total = 0
        for symbol, freq in self.freqs.items():
            self.starts[symbol] = total
            lookup += [symbol] * freq
            total += freq
        self.lookup = (lookup + [None] * TOTAL)[:TOTAL]
        self.total = total


def normalize(counts):
    total = sum(counts.values())
    freqs = {symbol: max(1, count * TOTAL // total) for symbol, count in counts.items()}
    order = sorted(freqs, key=lambda symbol: (-counts[symbol], symbol))
    difference = TOTAL - sum(freqs.values())
    while difference:
        for symbol in order:
            if difference > 0:
                freqs[symbol] += 1
                difference -= 1
            elif freqs[symbol] > 1:
                freqs[symbol] -= 1
                difference += 1
            if not difference:
                break
    return freqs


# frequency tables

def _write_listing(out, present, write_entry):
    run = 0
    for symbol in range(256):
        if symbol not in present:
            continue
        if run:
            run -= 1
        else:
            out.append(symbol)
            if symbol and (symbol - 1) in present:
                end = symbol + 1
                while end < 256 and end in present:
                    end += 1
                run = end - (symbol + 1)
                out.append(run)
        write_entry(symbol)
    out.append(0)


def _write_freq(out, freq):
    if freq < 128:
        out.append(freq)
    else:
        out.append(0x80 | (freq >> 8))
        out.append(freq & 0xFF)


def write_order0_table(freqs):
    out = bytearray()
    _write_listing(out, freqs, lambda symbol: _write_freq(out, freqs[symbol]))
    return bytes(out)


def write_order1_table(tables):
    out = bytearray()
    _write_listing(out, tables, lambda context: out.extend(write_order0_table(tables[context])))
    return bytes(out)


class _Reader:
    def __init__(self, data, position, end):
        self.data = data
        self.position = position
        self.end = end

    def byte(self):
        if self.position >= self.end:
            raise TableError("layout", "frequency table runs past the block")
        value = self.data[self.position]
        self.position += 1
        return value

    def peek(self):
        if self.position >= self.end:
            raise TableError("layout", "frequency table runs past the block")
        return self.data[self.position]


def _read_listing(reader, read_entry, what):
    run = 0
    previous = -1
    symbol = reader.byte()
    while True:
        if symbol <= previous:
            raise TableError("layout", f"{what} listed out of order")
        read_entry(symbol)
        previous = symbol
        if not run and reader.peek() == symbol + 1:
            symbol = reader.byte()
            run = reader.byte()
        elif run:
            run -= 1
            symbol += 1
            if symbol > 255:
                raise TableError("bound", f"{what} run passes byte 255")
        else:
            symbol = reader.byte()
        if symbol == 0:
            return


def _read_freq(reader):
    freq = reader.byte()
    if freq >= 128:
        freq = ((freq & 0x7F) << 8) | reader.byte()
    return freq


def _read_order0_table(reader):
    freqs = {}

    def entry(symbol):
        freqs[symbol] = _read_freq(reader)

    _read_listing(reader, entry, "symbol")
    total = sum(freqs.values())
    if total != TOTAL:
        raise TableError("layout", f"frequencies sum to {total}")
    return Frequencies(freqs)


def _read_order1_table(reader):
    tables = {}

    def entry(context):
        tables[context] = _read_order0_table(reader)

    _read_listing(reader, entry, "context")
    return tables


# block parsing

class Block:
    def __init__(self, order, compressed_size, raw_size, tables, states, stream_start, stream_end):
        self.order = order
        self.compressed_size = compressed_size
        self.raw_size = raw_size
        self.tables = tables
        self.states = states
        self.stream_start = stream_start
        self.stream_end = stream_end

    def symbol_map(self):
        if self.order == ORDER_0:
            return sorted(self.tables[0].freqs)
        symbols = set(self.tables)
        for table in self.tables.values():
            symbols.update(table.freqs)
        return sorted(symbols)

    def wide(self):
        return self.order == ORDER_0 and len(self.tables[0].freqs) > ROW_SLOTS

    def rows(self):
        if self.order == ORDER_0:
            return 4 if self.wide() else 1
        return len(self.symbol_map())


def parse(data, available=None, accept_quartered=False, profile=True):
    if available is None:
        available = len(data)
    available = min(available, len(data))
    if available < 9:
        raise TableError("layout", "block shorter than its header")
    order = data[0]
    accepted = (ORDER_0, ORDER_1_INTERLEAVED) + ((ORDER_1_QUARTERED,) if accept_quartered else ())
    if order not in accepted:
        raise TableError("layout", f"order code {order:#04x}")
    compressed_size = int.from_bytes(data[1:5], "little")
    raw_size = int.from_bytes(data[5:9], "little")
    end = min(9 + compressed_size, available)
    reader = _Reader(data, 9, end)
    if order == ORDER_0:
        tables = {0: _read_order0_table(reader)}
    else:
        tables = _read_order1_table(reader)
    block = Block(order, compressed_size, raw_size, tables, None, 0, end)
    if profile and order != ORDER_0 and len(block.symbol_map()) > ROW_SLOTS:
        raise TableError("bound", f"order-1 symbol map of {len(block.symbol_map())} entries")
    if reader.position + 16 > end:
        raise TableError("layout", "initial states run past the block")
    block.states = [int.from_bytes(data[reader.position + 4 * k:reader.position + 4 * k + 4], "little")
                    for k in range(4)]
    block.stream_start = reader.position + 16
    return block


# decoding steps: (position, state) in the order the states take them

def steps(order, count):
    if order != ORDER_1_QUARTERED:
        for position in range(count):
            yield position, position % 4
        return
    quarter = count // 4
    for index in range(quarter):
        for state in range(4):
            yield state * quarter + index, state
    for position in range(4 * quarter, count):
        yield position, 3


def contexts(order, data):
    # in both order-1 layouts the context is the last symbol of the same state
    last = [0] * 4
    for position, state in steps(order, len(data)):
        yield position, state, 0 if order == ORDER_0 else last[state]
        last[state] = data[position]


def symbol_steps(block, data):
    for index, symbol, _ in target_steps(block, data):
        yield index, symbol


def target_steps(block, data):
    # the series ends at a step whose context has no table or that needs a
    # byte past the stream end; at most two bytes enter even if the state
    # stays below 2^23, as in the lane
    states = list(block.states)
    last = [0] * 4
    position = block.stream_start
    for index, state in steps(block.order, block.raw_size):
        table = block.tables.get(0 if block.order == ORDER_0 else last[state])
        if table is None:
            return
        x = states[state]
        slot = x & 0xFFF
        symbol = table.lookup[slot]
        x = table.freqs[symbol] * (x >> 12) + slot - table.starts[symbol]
        for _ in range(2):
            if x >= LOWER:
                break
            if position >= block.stream_end:
                return
            x = (x << 8) | data[position]
            position += 1
        states[state] = x
        last[state] = symbol
        yield index, symbol, slot


def decode_symbols(block, data):
    out = [None] * block.raw_size
    count = 0
    for position, symbol in symbol_steps(block, data):
        out[position] = symbol
        count += 1
    return out, count == block.raw_size


def decode(data):
    block = parse(data, accept_quartered=True, profile=False)
    symbols, complete = decode_symbols(block, data)
    if not complete:
        raise ValueError("rANS stream ends early")
    return bytes(symbols)


# encoding

def _context_counts(order, data):
    counts = {}
    for position, _, context in contexts(order, data):
        table = counts.setdefault(context, {})
        table[data[position]] = table.get(data[position], 0) + 1
    return counts


def encode(data, order=ORDER_0):
    data = bytes(data)
    counts = _context_counts(order, data) if data else {0: {0: 1}}
    freqs = {context: normalize(table) for context, table in counts.items()}
    tables = {context: Frequencies(table) for context, table in freqs.items()}
    if order == ORDER_0:
        table_bytes = write_order0_table(freqs[0])
    else:
        table_bytes = write_order1_table(freqs)

    states = [LOWER] * 4
    reverse = bytearray()
    for position, state, context in reversed(list(contexts(order, data))):
        table = tables[context]
        symbol = data[position]
        freq = table.freqs[symbol]
        x = states[state]
        limit = ((LOWER >> 12) << 8) * freq
        while x >= limit:
            reverse.append(x & 0xFF)
            x >>= 8
        states[state] = ((x // freq) << 12) + (x % freq) + table.starts[symbol]
    body = table_bytes + b"".join(x.to_bytes(4, "little") for x in states) + bytes(reversed(reverse))
    return bytes([order]) + len(body).to_bytes(4, "little") + len(data).to_bytes(4, "little") + body
