#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from crd_model import blocks, decoder, itf8, rans, reads, vectors  # noqa: E402
from crd_model.blocks import SERIES  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FLAG_SLICE_CASE = 1
FLAG_TOP_CASE = 2

# beat flag of the top cases: a dropped beat that is sent only once every earlier beat of its stream is credited
FLAG_IDLE_DROP = 0x10


def check(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def positions_after(rng, start, count, low, high):
    out = []
    position = start
    for _ in range(count):
        position += rng.randint(low, high)
        out.append(position)
    return out


def framed_blocks(container_slice):
    framed = {}
    for series, content in reads.block_contents(container_slice).items():
        data = blocks.frame(content)
        change = container_slice.frame_override.get(series)
        framed[series] = change(data) if change else data
    return framed


def container_beats(container_slice, stream_of):
    out = []
    framed = framed_blocks(container_slice)
    for series in range(14):
        data = framed[series]
        out += vectors.block_beats(stream_of(series), data, crc_bad=not blocks.crc_good(data))
    return out


def expected_records(container_slice, window, status=0):
    out = []
    for index, read in enumerate(container_slice.reads):
        page = 0
        if read.reference_end > read.position and window.bad(read.position, read.reference_end):
            page = decoder.STATUS_PAGE
        status |= page
        out.append(decoder.Record(decoder.KIND_READ, page, read.length, read.position, read.flags,
                                  read.mapping_quality, read.compression_flags, index, read.bases, read.qualities))
    out.append(decoder.trailer(status, container_slice.number, len(container_slice.reads)))
    return out


class Case:
    top = False

    def __init__(self, name, seed, window_base, words):
        self.name = name
        self.rng = random.Random(seed)
        self.window_base = window_base
        self.origin = window_base * blocks.WORD_BASES
        self.reference = reads.make_reference(self.rng, window_base, words)
        self.containers = []
        self.expect = []

    def add(self, container_slice, error=None, slice_index=0):
        self.containers.append((slice_index, container_slice))
        self.expect.append(error)
        return container_slice

    def slice_errors(self, slice_index):
        return [error for (index, _), error in zip(self.containers, self.expect) if index == slice_index]


class SliceCase(Case):
    def __init__(self, name, seed, window_base, words):
        super().__init__(name, seed, window_base, words)
        self.drops = []
        self.bad_pages = set()
        self.reorder = None

    def beats(self):
        out = []
        for number, (_, container_slice) in enumerate(self.containers):
            beats = container_beats(container_slice, lambda series: series)
            for series, beat_number in [(s, b) for (n, s, b) in self.drops if n == number]:
                places = [k for k, beat in enumerate(beats) if beat[0] == series]
                beats[places[beat_number]][1] |= blocks.FLAG_DROP
            out += beats
        return self.reorder(out) if self.reorder else out

    def build(self, lanes):
        beats = self.beats()
        words = self.reference.words()
        records, errors = decoder.decode_slice_case(beats, self.window_base, words, self.bad_pages, lanes)
        return beats, {0: records}, {0: errors}, words, self.bad_pages

    def window(self):
        return decoder.Window(self.window_base, self.reference.words(), self.bad_pages)


class TopCase(Case):
    top = True

    def __init__(self, name, seed, window_base, words, sizes=(blocks.PAGE_WORDS,)):
        super().__init__(name, seed, window_base, words)
        self.bad_blocks = set()
        self.drops = []
        self.idle_drops = []
        self.reference_first = False
        # words loaded ahead of a container slice's header, by its number
        self.loaded_ahead = {}
        # reference blocks never cross a page
        self.reference_blocks = []
        start = 0
        while start < words:
            size = sizes[len(self.reference_blocks) % len(sizes)]
            end = min(start + size, (start // blocks.PAGE_WORDS + 1) * blocks.PAGE_WORDS, words)
            self.reference_blocks.append((start, end))
            start = end

    def reference_beats(self, number):
        start, end = self.reference_blocks[number]
        data = blocks.reference_block(self.reference.words()[start:end])
        if number in self.bad_blocks:
            data = data[:-4] + bytes(value ^ 0xFF for value in data[-4:])
        return vectors.block_beats(blocks.REFERENCE_STREAM, data, crc_bad=not blocks.crc_good(data))

    def beats(self):
        out = []
        loaded = 0
        for slice_index, container_slice in sorted(self.containers, key=lambda item: item[1].start):
            # load the words that the reads need ahead of the header
            ends = [read.reference_end for read in container_slice.reads]
            need = (max(ends) - 1) // blocks.WORD_BASES - self.window_base + 1 if ends else 0
            if self.reference_first:
                need = len(self.reference_blocks) * blocks.PAGE_WORDS
            need = max(need, self.loaded_ahead.get(container_slice.number, 0))
            while loaded < len(self.reference_blocks) and self.reference_blocks[loaded][0] < need:
                out += self.reference_beats(loaded)
                loaded += 1
            beats = container_beats(container_slice, lambda series, s=slice_index: s * 16 + series)
            for series, beat_number in [(s, b) for (c, s, b) in self.drops if c is container_slice]:
                places = [k for k, beat in enumerate(beats) if beat[0] == slice_index * 16 + series]
                beats[places[beat_number]][1] |= blocks.FLAG_DROP
            for series in [s for (c, s) in self.idle_drops if c is container_slice]:
                first = [k for k, beat in enumerate(beats) if beat[0] == slice_index * 16 + series][0]
                beats[first][1] |= blocks.FLAG_DROP | FLAG_IDLE_DROP
            out += beats
        while loaded < len(self.reference_blocks):
            out += self.reference_beats(loaded)
            loaded += 1
        return out

    def build(self, lanes):
        beats = self.beats()
        records, errors, words, _ = decoder.decode_top(beats, self.window_base, lanes)
        check(words == self.reference.words(), f"{self.name}: loaded reference differs")
        return beats, records, errors, words, None

    def window(self):
        bad_pages = {start // blocks.PAGE_WORDS for number, (start, _) in enumerate(self.reference_blocks)
                     if number in self.bad_blocks}
        return decoder.Window(self.window_base, self.reference.words(), bad_pages)


def run_of_slices(case, first_number, counts, position, profile=None):
    out = []
    for number, count in enumerate(counts, first_number):
        positions = positions_after(case.rng, position, count, 20, 90)
        container_slice = reads.make_container_slice(case.rng, case.reference, number, positions, [150] * count,
                                                     profile)
        position = container_slice.start + container_slice.span
        out.append(container_slice)
    return out


def rl_breach(container_slice, record):
    def change(_):
        return itf8.encode_all([0xFFFFFFFF if index == record else read.length
                                for index, read in enumerate(container_slice.reads)])
    container_slice.series_override["RL"] = change


def alphabet_257(content):
    # symbol 0, then a run from 1 whose count of 255 passes byte 255
    table = bytes([0x00, 16, 0x01, 0xFF]) + bytes([16] * 255) + bytes([0])
    body = table + rans.LOWER.to_bytes(4, "little") * 4 + bytes(8)
    return bytes([rans.ORDER_0]) + len(body).to_bytes(4, "little") + content[5:9] + body


# slice cases

def slice_workload():
    case = SliceCase("slice_workload", 101, 0x1000, 64)
    positions = positions_after(case.rng, case.origin + 40, 40, 20, 70)
    case.add(reads.make_container_slice(case.rng, case.reference, 7, positions, [150] * 40))
    return case


def slice_layout():
    case = SliceCase("slice_layout", 102, 0x0800, 48)
    good, quartered, after = run_of_slices(case, 20, [8, 8, 8], case.origin + 10)
    quartered.orders["QS"] = rans.ORDER_1_QUARTERED
    case.add(good)
    case.add(quartered, "layout")
    case.add(after)

    # symbols that no record takes
    add_leftovers(case, 400)
    return case


def mapping_qualities_on_slot(container_slice, slot):
    # mapping qualities drawn from 64 values with weights of 1 to 3, redrawn until an MQ decode lands exactly on
    # the start of the slot and that start is even
    weighted = [value for value in range(64) for _ in range(1 + value % 3)]
    check(container_slice.orders.get("MQ", reads.default_order("MQ")) == rans.ORDER_0, "MQ is not order 0")
    for attempt in range(2000):
        rng = random.Random(1000 * container_slice.number + attempt)
        values = [33 + rng.choice(weighted) for _ in container_slice.reads]
        content = rans.encode(bytes(values))
        block = rans.parse(content)
        symbols = sorted(block.tables[0].freqs)
        if len(symbols) <= slot:
            continue
        start = block.tables[0].starts[symbols[slot]]
        if start % 2 == 0 and start in {target for _, _, target in rans.target_steps(block, content)}:
            for read, value in zip(container_slice.reads, values):
                read.mapping_quality = value
            check(reads.block_contents(container_slice)[SERIES["MQ"]] == content, "MQ block differs")
            return
    raise SystemExit(f"gen_cases: no MQ draw of container slice {container_slice.number} meets slot {slot}")


def slice_wide():
    case = SliceCase("slice_wide", 103, 0x2400, 32)
    count = 72
    positions = positions_after(case.rng, case.origin + 16, count, 5, 25)
    places = [[spot] for spot in case.rng.sample(range(1, 151), count)]
    profile = reads.Profile(substitutions=(1, 1), insertion=0, deletion=0, clip=0)
    container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 3, positions, [150] * count,
                                                          profile, substitution_positions=places))
    check(rans.parse(reads.block_contents(container_slice)[SERIES["FP"]]).wide(), "slice_wide: FP is not wide")

    # an MQ decode on lane 1 lands on the even start of slot 27
    mapping_qualities_on_slot(container_slice, 27)
    return case


def slice_table():
    case = SliceCase("slice_table", 104, 0x0100, 64)
    count = 40
    lengths = case.rng.sample(range(60, 100), count)
    positions = positions_after(case.rng, case.origin + 20, count, 10, 60)
    first = reads.make_container_slice(case.rng, case.reference, 40, positions, lengths,
                                       reads.Profile(substitutions=(1, 3)))
    for name in ("BF", "RL", "AP", "MQ", "FP"):
        first.orders[name] = rans.ORDER_1_INTERLEAVED
    case.add(first, "table")
    case.add(run_of_slices(case, 41, [8], first.start + first.span)[0])

    # narrow tables at the end of a lane
    add_narrow_tables(case, 340)
    return case


def slice_corrupt():
    case = SliceCase("slice_corrupt", 105, 0x0300, 48)
    breach, alphabet, good = run_of_slices(case, 50, [8, 8, 8], case.origin + 10)
    rl_breach(breach, 3)
    alphabet.block_override[SERIES["MQ"]] = alphabet_257
    case.add(breach, "bound")
    case.add(alphabet, "bound")
    case.add(good)

    # spans at the window's edge
    add_window_edge(case, 330)
    return case


def flip_in_stream(case, container_slice, series):
    # pick a flip after which every record still decodes, so that only the CRC reports it
    stream_start = rans.parse(reads.block_contents(container_slice)[series]).stream_start
    candidates = [(stream_start + offset, bit) for offset in range(8, 40) for bit in range(8)]
    case.rng.shuffle(candidates)
    good = [read.qualities for read in container_slice.reads]
    for offset, bit in candidates:
        def change(data, offset=offset, bit=bit):
            changed = bytearray(data)
            changed[offset] ^= 1 << bit
            return bytes(changed)
        container_slice.frame_override[series] = change
        beats = container_beats(container_slice, lambda s: s)
        records, errors = decoder.decode_slice_case(beats, case.window_base, case.reference.words(), set(), 6)
        if errors == [None] and [record.qualities for record in records[:-1]] != good:
            return offset, bit
    check(False, "no bit flip decodes to the end")


def slice_crc():
    case = SliceCase("slice_crc", 106, 0x0040, 40)
    first, second = run_of_slices(case, 60, [10, 6], case.origin + 25)
    case.flip = flip_in_stream(case, first, SERIES["QS"])
    case.add(first)
    case.add(second)
    return case


def compressed_size_cut(container_slice, name, left):
    # the compressed size is cut past the middle of the byte stream, where the first renormalization that
    # fails finds left bytes (0, or 1 with two needed); the block's crc stays good
    content = reads.block_contents(container_slice)[SERIES[name]]
    table = rans.parse(content).stream_start - 9

    def cut(data, size):
        return data[:1] + size.to_bytes(4, "little") + data[5:]

    def decoded(size):
        changed = cut(content, size)
        return sum(1 for _ in rans.target_steps(rans.parse(changed), changed))

    size = int.from_bytes(content[1:5], "little")
    for cut_size in range(table + (size - table) // 2, size):
        # one byte less fails at the same step only if that step found one byte and needed two
        if (decoded(cut_size - 1) == decoded(cut_size)) == (left == 1):
            container_slice.block_override[SERIES[name]] = lambda data, cut_size=cut_size: cut(data, cut_size)
            return
    raise SystemExit(f"gen_cases: no cut of {name} in container slice {container_slice.number}")


def rare_scores(values):
    # three common scores, and a score of its own every 41st
    return bytes(33 + (30 + index % 3 if index % 41 else index // 41) for index in range(len(values)))


def slice_spacing():
    case = SliceCase("slice_spacing", 107, 0x0500, 40)
    first, second = run_of_slices(case, 70, [10, 6], case.origin + 25)
    stream_start = rans.parse(reads.block_contents(first)[SERIES["QS"]]).stream_start
    case.drops.append((0, SERIES["QS"], stream_start // blocks.BEAT_BYTES + 8))
    case.add(first, "bound")
    case.add(second)

    # QS compressed sizes cut, so that lane 0 breaches with no byte left, then with one left and two needed; the
    # second needs an order-0 QS with scores of frequency 4, whose decodes often take two bytes
    none_left, one_left = run_of_slices(case, 72, [6, 6], second.start + second.span)
    one_left.series_override["QS"] = rare_scores
    one_left.orders["QS"] = rans.ORDER_0
    for left, container_slice in enumerate([none_left, one_left]):
        compressed_size_cut(container_slice, "QS", left)
        case.add(container_slice, "bound")
    return case


def slice_burst():
    case = SliceCase("slice_burst", 108, 0x0600, 64)
    whole, paired = run_of_slices(case, 80, [12, 12], case.origin + 12, reads.Profile(substitutions=(3, 6)))
    case.add(whole)
    case.add(paired)
    pair = (SERIES["QS"], SERIES["FP"])

    # second container slice: QS and FP beats alternate at its end
    def reorder(beats):
        second = [k for k, beat in enumerate(beats) if beat[0] == 0 and beat[1] & blocks.FLAG_SOB][1]
        head, tail = beats[:second], beats[second:]
        qs = [beat for beat in tail if beat[0] == pair[0]]
        fp = [beat for beat in tail if beat[0] == pair[1]]
        mixed = []
        for index in range(max(len(qs), len(fp))):
            mixed += qs[index:index + 1] + fp[index:index + 1]
        return head + [beat for beat in tail if beat[0] not in pair] + mixed

    case.reorder = reorder
    return case


def slice_lengths():
    case = SliceCase("slice_lengths", 109, 0x0700, 48)
    lengths = [1, 2, 7, 8, 9, 15, 16, 17, 63, 64, 65, 127, 128, 129, 200, 255, 256, 256, 1, 150]
    positions = positions_after(case.rng, case.origin + 8, len(lengths), 0, 60)
    profile = reads.Profile(substitutions=(0, 3), insertion=0.3, deletion=0.3, clip=0.3)
    case.add(reads.make_container_slice(case.rng, case.reference, 90, positions, lengths, profile))

    # substitution matrices that are not their own inverse
    add_substitutions(case, 320)
    return case


def bad_sum(content):
    # one symbol of frequency 4,095
    body = bytes([0x00, 0x8F, 0xFF, 0x00]) + rans.LOWER.to_bytes(4, "little") * 4 + bytes(8)
    return bytes([rans.ORDER_0]) + len(body).to_bytes(4, "little") + content[5:9] + body


def crc_inverted(data):
    return data[:-4] + bytes(value ^ 0xFF for value in data[-4:])


def truncated(content):
    # the byte stream loses its end, so that the block ends right after it
    # without padding, and the sizes stay as they were
    cut = (len(content) + 4) % blocks.BEAT_BYTES or blocks.BEAT_BYTES
    check(cut < len(content) - rans.parse(content).stream_start, "slice_damage: stream too short to cut")
    return content[:-cut]


def raw_size_raised(content):
    raw = int.from_bytes(content[5:9], "little")
    return content[:5] + (raw + 1000).to_bytes(4, "little") + content[9:]


def raw_size_lowered(content):
    raw = int.from_bytes(content[5:9], "little")
    return content[:5] + (raw - 3).to_bytes(4, "little") + content[9:]


def read_past_span(container_slice, end, position):
    # the span ends at end, and the last read's AP delta moves it to position, past the span
    container_slice.span = end - container_slice.start
    positions = [container_slice.start] + [read.position for read in container_slice.reads]
    deltas = [after - before for before, after in zip(positions, positions[1:])]
    deltas[-1] = position - positions[-2]
    inside = max(read.reference_end for read in container_slice.reads[:-1])
    check(inside <= end < position, f"container slice {container_slice.number}: span end out of place")
    container_slice.series_override["AP"] = itf8.encode_all(deltas)


def slice_damage():
    case = SliceCase("slice_damage", 110, 0x0900, 512)
    count = 48
    lengths = [case.rng.randint(40, 256) for _ in range(count)]
    positions = positions_after(case.rng, case.origin + 30, count // 2, 0, 60)
    positions += positions_after(case.rng, positions[-1] + 20000, count - count // 2, 0, 60)
    far = reads.make_container_slice(case.rng, case.reference, 300, positions, lengths)
    for name in ("BF", "MQ"):
        far.orders[name] = rans.ORDER_1_INTERLEAVED
    case.add(far)
    position = far.start + far.span
    crc, table, short, raised, good = run_of_slices(case, 301, [8, 8, 48, 8, 8], position,
                                                    reads.Profile(substitutions=(1, 3)))
    crc.frame_override[SERIES["CF"]] = crc_inverted
    table.block_override[SERIES["MQ"]] = bad_sum
    short.block_override[SERIES["MQ"]] = truncated
    raised.block_override[SERIES["BS"]] = raw_size_raised
    case.add(crc)
    case.add(table, "layout")
    case.add(short, "bound")
    case.add(raised)
    case.add(good)
    ordered = run_of_slices(case, 306, [16], good.start + good.span, reads.Profile(substitutions=(1, 3)))[0]
    for name in ("BF", "MQ"):
        ordered.orders[name] = rans.ORDER_1_INTERLEAVED
    case.add(ordered)
    bs_short, bs_few = run_of_slices(case, 307, [24, 8], ordered.start + ordered.span,
                                     reads.Profile(substitutions=(2, 6)))
    bs_short.block_override[SERIES["BS"]] = truncated
    bs_few.block_override[SERIES["BS"]] = raw_size_lowered
    case.add(bs_short, "bound")
    case.add(bs_few, "bound")

    # an order-1 QS of 60 distinct scores fills 60 of lane 0's table rows
    spread = run_of_slices(case, 309, [8], bs_few.start + bs_few.span)[0]
    spread.series_override["QS"] = spread_scores
    case.add(spread)

    # a span whose end carries into the upper half of the position, and a last read beyond it
    past = run_of_slices(case, 310, [8], spread.start + spread.span)[0]
    carry = ((past.start >> 16) + 1) << 16
    read_past_span(past, carry + blocks.WORD_BASES, carry + 128 * blocks.WORD_BASES)
    case.add(past, "bound")
    return case


def uneven_matrix(rng, first=None):
    # a permutation for each reference base that is not its own inverse, so that reading a byte the wrong way
    # gives other bases
    matrix = bytearray()
    for reference_base in "ACGTN":
        if first is not None and reference_base == "A":
            matrix.append(first)
            continue
        others = [base for base in "ACGTN" if base != reference_base]
        permutation = rng.choice([p for p in itertools.permutations(range(4)) if p not in reads.INVOLUTIONS])
        matrix.append(blocks.substitution_byte(reference_base, [others[permutation[c]] for c in range(4)]))
    return bytes(matrix)


def extend_reference(case, words):
    # more random window words after the case's own, so that its earlier container slices keep their draws
    bases = case.reference.bases + "".join(case.rng.choice("ACGT") for _ in range(words * blocks.WORD_BASES))
    first = len(case.reference.bases) // blocks.WORD_BASES
    case.reference = reads.Reference(case.window_base, bases)
    return case.origin + first * blocks.WORD_BASES


def add_substitutions(case, first_number):
    # matrices whose bytes are not their own inverse, 0x72 for reference base A in the first container slice
    word = blocks.WORD_BASES
    origin = extend_reference(case, 48)
    profile = reads.Profile(substitutions=(4, 10), insertion=0, deletion=0, clip=0)

    # a run of N in each container slice, under the substitutions of one read
    bases = list(case.reference.bases)
    runs = [origin + (16 * number + 6) * word + 10 for number in range(3)]
    for run in runs:
        bases[run - case.origin:run - case.origin + 8] = "N" * 8
    case.reference = reads.Reference(case.window_base, "".join(bases))

    seen = set()
    for number, run in enumerate(runs):
        start = origin + 16 * number * word + 8
        positions = sorted(positions_after(case.rng, start, 11, 20, 60) + [run - 30])
        places = [list(range(31, 39)) if position == run - 30 else None for position in positions]
        matrix = uneven_matrix(case.rng, 0x72 if number == 0 else None)
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, first_number + number,
                                                              positions, [150] * len(positions), profile,
                                                              start=start, substitution_positions=places,
                                                              matrix=matrix))
        for read in container_slice.reads:
            seen |= {(case.reference.base(read.position + spot - 1), code)
                     for kind, spot, code in read.features if kind == "X"}
    check(seen == {(base, code) for base in "ACGTN" for code in range(4)},
          f"{case.name}: a reference base or BS code is not substituted")


def add_window_edge(case, first_number):
    # spans that end exactly at the last window word, from start offsets 0, 1 and 63, then one word more
    window = blocks.WINDOW_WORDS * blocks.WORD_BASES
    plan = [(0, window, None), (1, window - 1, None), (63, window - 63, None), (1, window, "window"),
            (63, window - 64, None)]
    for number, (offset, span, error) in enumerate(plan):
        start = case.origin + offset
        positions = positions_after(case.rng, start + 8 * number * blocks.WORD_BASES, 6, 20, 60)
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, first_number + number,
                                                              positions, [150] * 6, start=start), error)
        container_slice.span = span


def distinct_flags(count, reads_count):
    # one-byte BF values from 1 upwards, one a read, so that the order-1 map holds count bytes and context 0
    def values(_):
        return bytes(1 + index % count for index in range(reads_count))
    return values


def add_narrow_tables(case, first_number):
    # lane 1 holds series 1 to 12. BF in order 1 takes the first rows, each other series one row, so that DL
    # starts on row 61, 62 or 63 of the lane with bytes above 0xC0 in its narrow order-0 table. Then DL with a
    # wide table from row 61, and a lane that needs 65 rows
    position = extend_reference(case, 320) + 16
    profile = reads.Profile(substitutions=(0, 2), insertion=0, deletion=0.5, clip=0, deletion_length=(192, 250))
    plan = [(51, None), (52, None), (53, None), (51, "table"), (54, "table")]
    for number, (map_size, error) in enumerate(plan):
        count = 56
        positions = positions_after(case.rng, position, count, 10, 30)
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, first_number + number,
                                                              positions, [40] * count, profile), error)
        position = container_slice.start + container_slice.span
        container_slice.series_override["BF"] = distinct_flags(map_size - 1, count)
        container_slice.orders["BF"] = rans.ORDER_1_INTERLEAVED
        if number == 3:
            container_slice.series_override["DL"] = bytes(range(1, 71))
        contents = reads.block_contents(container_slice)
        row_base = len(rans.parse(contents[SERIES["BF"]]).symbol_map()) + 10
        deletions = rans.parse(contents[SERIES["DL"]])
        rows = 4 if deletions.wide() else max(deletions.symbol_map()) // 64 + 1
        check(row_base == map_size + 10 and row_base + rows > 64 and deletions.wide() == (number == 3),
              f"{case.name}: DL of container slice {container_slice.number} misses the lane end")


def extra_symbols(count, seed):
    # more symbols than the records take, drawn from the series' own values so that its table keeps its rows
    def more(values):
        rng = random.Random(seed)
        pool = sorted(set(values)) or list(b"ACGT")
        return bytes(values) + bytes(rng.choice(pool) for _ in range(count))
    return more


def leftover_clean(case, container_slice):
    # the records are those of the generator, and the trailer is clean
    beats = container_beats(container_slice, lambda series: series)
    records, errors = decoder.decode_slice_case(beats, case.window_base, case.reference.words(), set(), LANES)
    check(errors == [None] and records == expected_records(container_slice, case.window()),
          f"{case.name}: container slice {container_slice.number} does not decode cleanly")


def add_leftovers(case, first_number):
    # five container slices whose series encode more symbols than the records take, each followed by a clean one
    features = reads.Profile(substitutions=(1, 3), insertion=0, deletion=0.5, clip=0)
    plan = [({"BF": 40}, None),
            ({"QS": 40}, None),
            ({"CF": 1, "RL": 2, "AP": 3, "MQ": 8, "FN": 9, "FC": 17, "QS": 5}, None),
            ({"FP": 40, "BS": 41, "IN": 12, "SC": 100, "DL": 40}, features),
            ({"QS": 3000}, None)]
    position = extend_reference(case, 128) + 20
    for number, (extra, profile) in enumerate(plan):
        left, clean = run_of_slices(case, first_number + 2 * number, [5, 5], position, profile)
        position = clean.start + clean.span
        for name, count in extra.items():
            left.series_override[name] = extra_symbols(count, 100 * left.number + SERIES[name])

        leftover_clean(case, left)
        case.add(left)
        case.add(clean)

    # the last QS block is larger than the lane 0 region, so its drain takes words as credits return
    qs = reads.block_contents(left)[SERIES["QS"]]
    check(len(qs) > 128 * 8, f"{case.name}: QS block of {len(qs)} bytes fits its region")


# top cases

def top_slice(case, slice_index, number, count, start, end, error=None, length=150, profile=None, lengths=None):
    lengths = lengths or [length] * count
    positions = sorted(case.rng.sample(range(start, end - max(lengths) - 40), count))
    container_slice = reads.make_container_slice(case.rng, case.reference, number, positions, lengths, profile,
                                                 start=start)
    return case.add(container_slice, error, slice_index)


def top_workload():
    case = TopCase("top_workload", 201, 0x3000, 3840, sizes=(256, 96, 160))
    each = 480 * blocks.WORD_BASES
    for number in range(8):
        start = case.origin + number * each + 7
        top_slice(case, number % 4, 100 + number, 12, start, start + each - 7)
    return case


def top_latency():
    case = TopCase("top_latency", 202, 0x0010, 512)
    case.reference_first = True
    profile = reads.Profile(insertion=0, deletion=0, clip=0)
    for slice_index in range(4):
        first_word = 24 + 100 * slice_index + slice_index
        positions = [case.origin + (first_word + 3 * k) * blocks.WORD_BASES + case.rng.randint(0, 40)
                     for k in range(6)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 110 + slice_index,
                                                              positions, [150] * 6, profile), None, slice_index)
        banks = {word % blocks.BANKS for read in container_slice.reads
                 for word in range(read.position // 64 - case.window_base,
                                   (read.reference_end - 1) // 64 - case.window_base + 1)}
        check(banks == set(range(blocks.BANKS)), f"top_latency: slice {slice_index} misses a bank")
    return case


def top_latency_slice(slice_index):
    # one slice alone reads all eight banks from a loaded window, so the bank registers hold that slice's latency
    def make():
        case = TopCase(f"top_latency_slice{slice_index}", 211 + slice_index, 0x0010, 64)
        case.reference_first = True
        profile = reads.Profile(insertion=0, deletion=0, clip=0)
        # four 40-base reads, each across a word boundary, cover eight consecutive words
        positions = [case.origin + (8 + slice_index + 2 * k) * blocks.WORD_BASES + 44 for k in range(4)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 150 + slice_index, positions,
                                                              [40] * 4, profile), None, slice_index)
        banks = {word % blocks.BANKS for read in container_slice.reads
                 for word in range(read.position // 64 - case.window_base,
                                   (read.reference_end - 1) // 64 - case.window_base + 1)}
        check(banks == set(range(blocks.BANKS)), f"{case.name}: a bank is not read")
        return case
    make.__name__ = f"top_latency_slice{slice_index}"
    return make


def top_contention():
    case = TopCase("top_contention", 203, 0x0020, 256)
    case.reference_first = True
    # a deletion after nearly every base makes each read fetch about thirty words, each soon used up
    profile = reads.Profile(substitutions=(0, 2), insertion=0, deletion=1, clip=0, deletions=60,
                            deletion_length=(40, 63))
    positions = [case.origin + 9 * k * blocks.WORD_BASES for k in range(20)]
    for slice_index in range(4):
        case.add(reads.make_container_slice(case.rng, case.reference, 120 + slice_index, positions, [64] * 20,
                                            profile), None, slice_index)
    banks = {(position // blocks.WORD_BASES - case.window_base) % blocks.BANKS for position in positions}
    check(banks == set(range(blocks.BANKS)), "top_contention: a bank is not read")
    return case


def top_window():
    case = TopCase("top_window", 204, 0x1800, 2816, sizes=(128,))
    each = 700 * blocks.WORD_BASES
    wrap = case.origin + 2047 * blocks.WORD_BASES + 20
    for slice_index in range(4):
        start = case.origin + slice_index * each
        positions = case.rng.sample(range(start + 16, start + each - 300), 7)
        positions.append(wrap if slice_index == 2 else case.rng.randrange(start + 16, start + each - 300))
        case.add(reads.make_container_slice(case.rng, case.reference, 130 + slice_index, sorted(positions),
                                            [150] * 8, start=start), None, slice_index)
    boundary = case.origin + 2048 * blocks.WORD_BASES
    crossing = [read for read in case.containers[2][1].reads if read.position < boundary < read.reference_end]
    check(crossing, "top_window: no read crosses window word 2048")
    return case


def top_window_span():
    case = TopCase("top_window_span", 205, 0x0200, 1024)
    each = 110 * blocks.WORD_BASES
    for number, slice_index in enumerate([0, 1, 2, 3, 1, 0, 1, 2, 3]):
        start = case.origin + 16 + number * each
        container_slice = top_slice(case, slice_index, 140 + number, 6, start, start + each,
                                    "window" if number == 1 else None)
        if number == 1:
            container_slice.span = 200000
    return case


def top_bad_page():
    case = TopCase("top_bad_page", 206, 0x0400, 1280)
    case.bad_blocks.add(2)
    for slice_index in range(4):
        start = case.origin + (150 + 250 * slice_index) * blocks.WORD_BASES
        top_slice(case, slice_index, 160 + slice_index, 8, start, start + 400 * blocks.WORD_BASES)
    return case


# read lengths of one and two ITF8 bytes
ORDER_1_LENGTHS = (100, 120, 127, 128, 129, 140, 150, 200, 255, 256)


def padding_beat(data):
    # one more beat of padding before the crc, so that the last beat holds no content
    return blocks.frame(data[:-4] + bytes(blocks.BEAT_BYTES))


def drop_padding(case, container_slice, name):
    # the dropped last beat holds only padding and the crc, so only the spacing bit may change
    clean, _ = decoder.decode_slice_case(container_beats(container_slice, lambda series: series), case.window_base,
                                         case.reference.words(), set(), LANES)
    container_slice.frame_override[SERIES[name]] = padding_beat
    beats = container_beats(container_slice, lambda series: series)
    beats[[k for k, beat in enumerate(beats) if beat[0] == SERIES[name]][-1]][1] |= blocks.FLAG_DROP
    records, errors = decoder.decode_slice_case(beats, case.window_base, case.reference.words(), set(), LANES)
    check(errors == [None] and records[:-1] == clean[:-1] and records[-1].status == decoder.STATUS_SPACING,
          f"{case.name}: dropping the padding beat of {name} changes container slice {container_slice.number}")
    case.drops.append((container_slice, SERIES[name], -1))


def drop_idle_first(case, container_slice, name):
    # the container slice stops before it uses the block, so only the spacing bit may change
    beats = container_beats(container_slice, lambda series: series)
    clean, _ = decoder.decode_slice_case(beats, case.window_base, case.reference.words(), set(), LANES)
    beats[[k for k, beat in enumerate(beats) if beat[0] == SERIES[name]][0]][1] |= blocks.FLAG_DROP
    records, _ = decoder.decode_slice_case(beats, case.window_base, case.reference.words(), set(), LANES)
    check(records[:-1] == clean[:-1] and records[-1].status == clean[-1].status | decoder.STATUS_SPACING,
          f"{case.name}: dropping the first beat of {name} changes container slice {container_slice.number}")
    case.idle_drops.append((container_slice, SERIES[name]))


def top_corrupt():
    case = TopCase("top_corrupt", 207, 0x0080, 1536)
    each = 90 * blocks.WORD_BASES
    plan = [(0, 8, "bound"), (1, 10, "bound"), (2, 10, "bound"), (3, 10, "bound"),
            (0, 8, "bound"), (1, 17, None), (2, 17, None), (3, 17, None),
            (0, 8, "layout"), (0, 17, None)]
    made = []
    for number, (slice_index, count, error) in enumerate(plan):
        start = case.origin + 20 + number * each
        lengths = [case.rng.choice(ORDER_1_LENGTHS) for _ in range(count)] if number in (5, 6, 7, 9) else None
        made.append(top_slice(case, slice_index, 170 + number, count, start, start + each, error, lengths=lengths))

    # every slice: an RL breach at record 3, and the second-to-last QS beat dropped, past the records that stand
    for container_slice in made[:4]:
        rl_breach(container_slice, 3)
        case.drops.append((container_slice, SERIES["QS"], -2))
    made[4].block_override[SERIES["MQ"]] = alphabet_257
    made[8].orders["QS"] = rans.ORDER_1_QUARTERED

    # last container slice of every slice: order-1 BF, RL, AP and MQ, an order-0 QS of 64 weighted scores, and a
    # dropped padding beat
    for container_slice in made[5:8] + made[9:]:
        for name in ("BF", "RL", "AP", "MQ"):
            container_slice.orders[name] = rans.ORDER_1_INTERLEAVED
        container_slice.series_override["QS"] = weighted_scores(container_slice.number)
        container_slice.orders["QS"] = rans.ORDER_0
        drop_padding(case, container_slice, "BF")

    # slice 3 also drops the last beat of its last header, which holds only padding and the crc, and its qs
    # decodes meet the two targets below the start of slot 61
    case.drops.append((made[7], SERIES["HDR"], -1))
    made[7].series_override["QS"] = edge_scores(made[7], 61)

    # first beats dropped on idle streams, in container slices that stop at the MQ table: QS on slice 0, and DL
    # on slice 2 in one more container slice
    drop_idle_first(case, made[4], "QS")
    start = case.origin + 20 + len(plan) * each
    extra = top_slice(case, 2, 170 + len(plan), 8, start, start + each, "bound")
    extra.block_override[SERIES["MQ"]] = alphabet_257
    drop_idle_first(case, extra, "DL")
    return case


def size_cut(content):
    # compressed size halfway into the byte stream, with the block's crc still good
    table = rans.parse(content).stream_start - 9
    size = int.from_bytes(content[1:5], "little")
    return content[:1] + (table + (size - table) // 2).to_bytes(4, "little") + content[5:]


def five_byte_values(rng, count, distinct):
    # CF values of five ITF8 bytes each, whose bytes take exactly the given number of values
    middle = rng.sample(range(0x10, 0xF0), distinct - 2 * count)
    middle += middle[:3 * count - len(middle)]
    values = []
    for index in range(count):
        first, second, third = middle[3 * index:3 * index + 3]
        values.append(((index + 1) << 28) | (first << 20) | (second << 12) | (third << 4) | index)
    data = itf8.encode_all(values)
    check(len(set(data)) == distinct, "top_damage: CF bytes take the wrong number of values")
    return data


def spread_scores(values):
    return bytes(33 + (7 * index) % 60 for index in range(len(values)))


def weighted_scores(seed):
    # 64 scores, one per slot of the row, drawn with weights of 1 to 3, so that the slot starts fall on every
    # residue mod 4; the draw is seeded, because the series is written more than once
    cycle = [score for score in range(64) for _ in range(1 + score % 3)]

    def scores(values):
        rng = random.Random(seed)
        return bytes(33 + rng.choice(cycle) for _ in values)
    return scores


def edge_scores(container_slice, slot):
    # the first weighted draw whose qs decodes meet both targets just below the start of the slot
    for attempt in range(100):
        scores = weighted_scores(1000 * container_slice.number + attempt)
        container_slice.series_override["QS"] = scores
        content = reads.block_contents(container_slice)[SERIES["QS"]]
        block = rans.parse(content)
        table = block.tables[0]
        start = table.starts[sorted(table.freqs)[slot]]
        targets = {target for _, _, target in rans.target_steps(block, content)}
        if {start - 2, start - 1} <= targets:
            return scores
    raise SystemExit(f"gen_cases: no QS draw of container slice {container_slice.number} meets slot {slot}")


def crc_inverted_on(container_slice, names):
    for name in names:
        container_slice.frame_override[SERIES[name]] = crc_inverted


def top_damage():
    case = TopCase("top_damage", 208, 0x0900, 1024)
    case.bad_blocks.add(2)
    word = blocks.WORD_BASES
    plan = [(0, 8, None, 10, 110), (1, 8, "bound", 120, 220), (2, 18, "bound", 230, 330),
            (1, 8, "layout", 340, 400), (0, 8, None, 410, 500)]
    made = [top_slice(case, slice_index, 210 + number, count, case.origin + first * word,
                      case.origin + last * word, error)
            for number, (slice_index, count, error, first, last) in enumerate(plan)]
    case.flip = flip_in_stream(case, made[0], SERIES["QS"])
    stream_start = rans.parse(reads.block_contents(made[1])[SERIES["QS"]]).stream_start
    case.drops.append((made[1], SERIES["QS"], stream_start // blocks.BEAT_BYTES + 8))
    made[2].block_override[SERIES["QS"]] = size_cut
    case.drops.append((made[3], SERIES["RL"], -1))
    crc_inverted_on(made[4], ["BF", "CF", "RL", "AP", "MQ", "FN"])

    # short reads, each inside one word of the bad page, on every bank from every slice
    short = reads.Profile(insertion=0, deletion=0, clip=0)
    for slice_index, first, each in [(0, 512, 1), (1, 570, 1), (2, 630, 1), (3, 690, 3)]:
        spots = [first + 8 * step + bank for bank in range(blocks.BANKS)
                 for step in case.rng.sample(range(6 if each == 1 else 9), each)]
        positions = sorted(case.origin + spot * word + case.rng.randint(0, 20) for spot in spots)
        made.append(case.add(reads.make_container_slice(case.rng, case.reference, 220 + slice_index, positions,
                                                        [40] * len(positions), short), None, slice_index))
    made[-1].series_override["QS"] = spread_scores
    made[-1].orders["QS"] = rans.ORDER_0

    tail = top_slice(case, 1, 216, 9, case.origin + 770 * word, case.origin + 870 * word)
    crc_inverted_on(tail, ["FC", "FP", "BS", "IN", "SC", "DL"])
    tail.series_override["CF"] = five_byte_values(case.rng, len(tail.reads), 43)
    long_reads = top_slice(case, 2, 217, 7, case.origin + 880 * word, case.origin + 1010 * word, length=256)
    crc_inverted_on(long_reads, list(SERIES)[1:])
    return case


def renormalizations(block, data):
    # bytes each decoding step takes, and the readable bytes left before it, as the lane counts them
    states = list(block.states)
    last = [0] * 4
    position = block.stream_start
    for index, state in rans.steps(block.order, block.raw_size):
        table = block.tables.get(0 if block.order == rans.ORDER_0 else last[state])
        if table is None:
            return
        x = states[state]
        slot = x & 0xFFF
        symbol = table.lookup[slot]
        x = table.freqs[symbol] * (x >> 12) + slot - table.starts[symbol]
        left = block.stream_end - position
        taken = 0
        while x < rans.LOWER and taken < 2 and position < block.stream_end:
            x = (x << 8) | data[position]
            position += 1
            taken += 1
        yield index, taken, left
        if x < rans.LOWER and taken < 2:
            return
        states[state] = x
        last[state] = symbol


def two_after_idle_at_three(block, data):
    # the first step that takes two bytes while three are left, after a step that took none at three left
    idle = False
    for index, taken, left in renormalizations(block, data):
        if taken == 2 and idle:
            return index
        idle = (taken == 0 and left == 3) or (idle and taken == 0)
    return None


def two_after_idle_at_one(content, read_index):
    # the compressed size that ends the stream one byte past a two-byte step whose step before took none, with
    # the step in the given read (five CF bytes each) and no earlier step as in two_after_idle_at_three
    block = rans.parse(content)
    table = block.stream_start - 9
    previous = None
    position = 0
    for index, taken, _ in renormalizations(block, content):
        if taken == 2 and previous == 0 and index // 5 == read_index:
            size = table + position + 1
            cut = content[:1] + size.to_bytes(4, "little") + content[5:]
            if two_after_idle_at_three(rans.parse(cut), cut) is None:
                return size
        previous = taken
        position += taken
    return None


def five_byte_flags(container_slice, attempt):
    # CF values of five ITF8 bytes, nearly all 0x00 after the first, so that the few other bytes have
    # frequencies below 16 and their decodes can take two bytes
    rng = random.Random(1000 * container_slice.number + attempt)
    for read in container_slice.reads:
        fields = [rng.randrange(256) if rng.random() < 0.05 else 0 for _ in range(4)]
        read.compression_flags = ((1 << 28) | (fields[0] << 20) | (fields[1] << 12) | (fields[2] << 4)
                                  | (fields[3] & 0xF))
    return reads.block_contents(container_slice)[SERIES["CF"]]


def flags_two_after_idle(container_slice):
    # a lane that keeps its one-byte-left flag from an idle step at three bytes left breaches on a good stream
    for attempt in range(4000):
        content = five_byte_flags(container_slice, attempt)
        if two_after_idle_at_three(rans.parse(content), content) is not None:
            return
    raise SystemExit(f"gen_cases: no CF draw of container slice {container_slice.number} meets three bytes left")


def flags_cut_after_idle(container_slice, read_index):
    # a lane that drops its one-byte-left flag on an idle step at one byte left misses the breach of the cut
    for attempt in range(4000):
        content = five_byte_flags(container_slice, attempt)
        size = two_after_idle_at_one(content, read_index)
        if size is not None:
            container_slice.block_override[SERIES["CF"]] = \
                lambda content, size=size: content[:1] + size.to_bytes(4, "little") + content[5:]
            return
    raise SystemExit(f"gen_cases: no CF cut of container slice {container_slice.number} in read {read_index}")


def add_two_after_idle(case, first_number, first_word, words, breach_read):
    # every slice: 80 reads of 8 bases whose CF decodes take two bytes at three left right after a step that took
    # none, then 80 more whose CF compressed size is cut one byte past such a step in read breach_read
    word = blocks.WORD_BASES
    profile = reads.Profile(substitutions=(0, 1), insertion=0, deletion=0, clip=0)
    for place in range(8):
        cut = place >= 4
        start = case.origin + (first_word + words * place) * word
        container_slice = top_slice(case, place % 4, first_number + place, 80, start, start + words * word,
                                    "bound" if cut else None, length=8, profile=profile)
        if cut:
            flags_cut_after_idle(container_slice, breach_read)
        else:
            flags_two_after_idle(container_slice)


def top_leftover():
    # every slice: five reads whose series encode more symbols than the reads take, then a clean container slice
    case = TopCase("top_leftover", 216, 0x0C00, 448)
    word = blocks.WORD_BASES
    extras = [{"BF": 40}, {"QS": 40}, {"MQ": 40, "DL": 40}, {"FP": 45, "SC": 40}]
    for slice_index, extra in enumerate(extras):
        start = case.origin + (20 + 100 * slice_index) * word
        left = top_slice(case, slice_index, 260 + 2 * slice_index, 5, start, start + 50 * word)
        for name, count in extra.items():
            left.series_override[name] = extra_symbols(count, 100 * left.number + SERIES[name])
        leftover_clean(case, left)
        top_slice(case, slice_index, 261 + 2 * slice_index, 5, start + 50 * word, start + 100 * word)

    # CF decodes that take two bytes right after an idle step, at three bytes left and, in a cut stream, at one
    add_two_after_idle(case, 290, 420, 3, 60)
    return case


def top_insert_early():
    # every slice: twelve reads of 40 bases, and only the first read inserts bases, six of them. The series of lane 1
    # start together, so the round robin issues IN about every tenth cycle, and the rebuilder waits in the insertion
    # for the last IN symbols while they are still in the lane's pipeline
    case = TopCase("top_insert_early", 217, 0x0D00, 64, sizes=(16,))
    word = blocks.WORD_BASES
    first = reads.Profile(substitutions=(0, 0), insertion=1, insertion_length=(6, 6), deletion=0, clip=0)
    rest = reads.Profile(substitutions=(1, 3), insertion=0, deletion=0.3, clip=0)
    for slice_index in range(4):
        start = case.origin + (2 + 15 * slice_index) * word
        container_slice = top_slice(case, slice_index, 270 + slice_index, 12, start, start + 12 * word, length=40,
                                    profile=rest)
        lead = container_slice.reads[0]
        substitution = blocks.substitution_table(container_slice.matrix)
        container_slice.reads[0] = reads.make_read(case.rng, case.reference, lead.position, 40, substitution, first)
        container_slice.span = max(read.reference_end for read in container_slice.reads) - container_slice.start
        inserted = [value for code, _, value in container_slice.reads[0].features if code == "I"]
        check(inserted and len(inserted[0]) == 6 and reads.series_values(container_slice)["IN"] == inserted[0].encode()
              + b"\0", f"top_insert_early: IN of container slice {container_slice.number} is not the first read's")
    return case


def top_round_robin():
    # the reference is held back until every slice waits for it. The first block frees reads of bank 1 from slices 0
    # and 1, so that slice 1 is the last granted there, and the second frees one read of bank 1 from every slice
    case = TopCase("top_round_robin", 209, 0x0040, 64, sizes=(32,))
    profile = reads.Profile(substitutions=(0, 0), insertion=0, deletion=0, clip=0)
    word = blocks.WORD_BASES
    for slice_index, first, second in [(0, 9, 33), (1, 17, 41), (2, 13, 49), (3, 21, 57)]:
        positions = [case.origin + spot * word + case.rng.randint(0, 20) for spot in (first, second)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 230 + slice_index, positions,
                                                              [40, 40], profile), None, slice_index)
        banks = [(read.position // word - case.window_base) % blocks.BANKS for read in container_slice.reads]
        ends = [(read.reference_end - 1) // word - read.position // word for read in container_slice.reads]
        check(banks == [1 if slice_index < 2 else 5, 1] and ends == [0, 0],
              f"top_round_robin: slice {slice_index} reads other words")
    # bank 1 grants the second reads to slices 2, 3, 0 and 1, and the slices are alike, so their records leave in
    # that order
    case.egress_order = (2, 3, 0, 1)
    return case


def top_window_high(name, seed, window_base, groups):
    # every slice reads across window words 1, 16, 32, 40 and 63, one container slice for each group, with 40-base
    # reads that start 20 bases before the end of a word, so that each read takes two words. Four substitutions
    # two bases apart split the second word into several runs of the builder
    def make():
        case = TopCase(name, seed, window_base, 64, sizes=(16,))
        profile = reads.Profile(insertion=0, deletion=0, clip=0)
        word = blocks.WORD_BASES
        spots = [26, 28, 30, 32]
        for number, boundaries in enumerate(groups):
            for slice_index in range(4):
                positions = [case.origin + boundary * word - 20 + slice_index for boundary in boundaries]
                case.add(reads.make_container_slice(case.rng, case.reference, 240 + 4 * number + slice_index,
                                                    positions, [40] * len(positions), profile,
                                                    substitution_positions=[spots] * len(positions)),
                         None, slice_index)
        last = max(read.reference_end for _, container_slice in case.containers for read in container_slice.reads)
        check((last - 1) // word == window_base + 63, f"{name}: the last window word is not read")
        return case
    make.__name__ = name
    return make


def top_long_span():
    # each slice decodes one container slice whose reads run across nearly the whole window, started 250 words
    # after the one before, so the four cover 2,695 words together and the window has to move under them while
    # they decode
    case = TopCase("top_long_span", 215, 0x5000, 2720)
    word = blocks.WORD_BASES
    count = 10
    stride = 214
    for place, slice_index in enumerate([3, 0, 1, 2]):
        start = case.origin + 250 * place * word
        positions = [start + (16 + stride * k) * word + case.rng.randint(0, 40) for k in range(count)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 250 + place, positions,
                                                              [150] * count, start=start), None, slice_index)
        first = container_slice.start // word
        last = (container_slice.start + container_slice.span - 1) // word
        check(1900 <= last - first + 1 <= blocks.WINDOW_WORDS,
              f"top_long_span: container slice {container_slice.number} covers {last - first + 1} words")
    return case


def top_waiting_header():
    # slice 0 alone. Container slice A from word 5 is busy while B from word 40 and C from word 130 wait for the
    # slice; the receiver holds the egress after ten read records, so the window can run ahead only as far as the
    # waiting B allows. C's start lets the last reference block in once B has finished
    case = TopCase("top_waiting_header", 261, 0x0700, 2176)
    case.egress_hold_after = 10
    word = blocks.WORD_BASES
    for number, (first, count, stride, length) in enumerate([(5, 12, 16, 100), (40, 6, 10, 150), (130, 3, 6, 150)]):
        start = case.origin + first * word
        positions = [start + (stride * k + 1) * word + case.rng.randint(0, 20) for k in range(count)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 262 + number, positions,
                                                              [length] * count, start=start), None, 0)
        container_slice.orders["QS"] = rans.ORDER_0
    first_read = min(read.position for read in case.containers[1][1].reads) // word - case.window_base
    check(first_read + blocks.WINDOW_WORDS < len(case.reference.words()),
          "top_waiting_header: the reference ends before the rows of B's first read")
    return case


def top_page_generations():
    # slice 0 alone. X reads the failed page 0 once page 8 has started in its rows, then Y reads the good page 1
    # once a failed block of page 9 has been written. Each container slice's data blocks are held until the
    # reference ahead of its header has been sent
    sizes = (blocks.PAGE_WORDS,) * 8 + (16, 240, 16)
    case = TopCase("top_page_generations", 262, 0x0A00, 2320, sizes=sizes)
    case.bad_blocks.update({0, 10})
    case.data_after_reference = True
    word = blocks.WORD_BASES
    for number, (first, loaded) in enumerate([(100, 2064), (280, 2320)], 265):
        start = case.origin + first * word
        positions = [start + 15 * k * word + case.rng.randint(0, 3) for k in range(6)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, number, positions, [60] * 6,
                                                              start=start), None, 0)
        container_slice.orders["QS"] = rans.ORDER_0
        case.loaded_ahead[number] = loaded
        check(loaded <= first + blocks.WINDOW_WORDS, f"top_page_generations: {number} waits beyond the window")
    check([case.reference_blocks[number] for number in sorted(case.bad_blocks)] == [(0, 256), (2304, 2320)],
          "top_page_generations: the failed blocks moved")
    return case


def top_late_header():
    # slice 0 alone. A from word 5 reads up to about word 1,765 and stays busy while the egress is held. B from
    # word 40 and C from word 1,200 are each sent only once the container slice before has returned its trailer,
    # so no header but A's is known while the reference fills the window
    case = TopCase("top_late_header", 263, 0x0E00, 3000)
    case.egress_hold_after = 10
    case.after_trailers = True
    word = blocks.WORD_BASES
    for number, (first, count, stride) in enumerate([(5, 12, 160), (40, 6, 11), (1200, 3, 6)]):
        start = case.origin + first * word
        positions = [start + (stride * k + 1) * word + case.rng.randint(0, 20) for k in range(count)]
        container_slice = case.add(reads.make_container_slice(case.rng, case.reference, 280 + number, positions,
                                                              [100] * count, start=start), None, 0)
        container_slice.orders["QS"] = rans.ORDER_0
    first, late, last = (container_slice for _, container_slice in case.containers)
    words = len(case.reference.words())

    # A's reads fit below A's start plus the window, and C's start lets the whole reference in
    a_end = (first.start + first.span - 1) // word - case.window_base
    check(a_end < 5 + blocks.WINDOW_WORDS, "top_late_header: A reads beyond the window of its own start")
    check(last.start // word - case.window_base + blocks.WINDOW_WORDS >= words,
          "top_late_header: C's start holds back the end of the reference")

    # the reference runs on into the rows of B's first read
    b_first = min(read.position for read in late.reads) // word - case.window_base
    check(b_first + blocks.WINDOW_WORDS < words, "top_late_header: the reference ends before the rows of B's reads")
    return case


SLICE_CASES = [slice_workload, slice_layout, slice_wide, slice_table, slice_corrupt, slice_crc, slice_spacing,
               slice_burst, slice_lengths, slice_damage]
TOP_CASES = [top_workload, top_latency, top_contention, top_window, top_window_span, top_bad_page, top_corrupt,
             top_damage, top_round_robin, top_leftover, top_insert_early]
TOP_CASES += [top_latency_slice(slice_index) for slice_index in range(4)]
# windows across genome word 0x800000 and up to the top word 0xFFFFFF
TOP_CASES += [top_window_high("top_window_high", 241, 0x7FFFFF, [(1, 16, 32), (40, 63)]),
              top_window_high("top_window_top", 242, 0xFFFFC0, [(1, 16, 32, 40, 63)])]
TOP_CASES.append(top_long_span)
TOP_CASES += [top_waiting_header, top_page_generations, top_late_header]


def verify_clean(case, records):
    # container slices that decode cleanly must give back the generator's reads
    window = case.window()
    taken = {slice_index: 0 for slice_index in records}
    for (slice_index, container_slice), error in zip(case.containers, case.expect):
        count = container_slice.count() + 1
        got = records[slice_index][taken[slice_index]:taken[slice_index] + count]
        taken[slice_index] += count
        changed = container_slice.series_override or container_slice.block_override or container_slice.frame_override
        if error is None and not changed:
            carried = got[-1].status & (decoder.STATUS_CRC | decoder.STATUS_SPACING)
            check(got == expected_records(container_slice, window, carried),
                  f"{case.name}: container slice {container_slice.number} differs from the generator")
    check(all(taken[index] == len(records[index]) for index in records), f"{case.name}: records left over")


def egress_order_param(case):
    # bit 16: the reference held until the slices wait for it; bits 15:0 the slices in the order in which their
    # second read records leave, first in bits 3:0
    order = getattr(case, "egress_order", None)
    return 0 if order is None else 0x10000 | sum(slice_index << (4 * k) for k, slice_index in enumerate(order))


def hold_param(case):
    # bit 17: data blocks held until the reference ahead of their header is sent; bit 18: every beat of a
    # container slice, its header included, held until the earlier container slices of its slice have returned
    # their trailers; bits 31:24: read records after which the egress is held until the reference stops
    held = 0x20000 if getattr(case, "data_after_reference", False) else 0
    held |= 0x40000 if getattr(case, "after_trailers", False) else 0
    return held | getattr(case, "egress_hold_after", 0) << 24


# SLICE_LANES of the RTL package
LANES = 2


def write_all(names, out, lanes, quiet=False):
    for make in SLICE_CASES + TOP_CASES:
        if names and make.__name__ not in names:
            continue
        case = make()
        command = "model/gen_cases.py" + (f" --lanes {lanes}" if lanes != LANES else "") + f" {case.name}"
        beats, records, errors, words, bad_pages = case.build(lanes)
        if lanes == LANES:
            for slice_index, found in errors.items():
                wanted = case.slice_errors(slice_index)
                check(found == wanted, f"{case.name}: slice {slice_index} ends {found}, expected {wanted}")
            verify_clean(case, records)
        reads_per_slice = {index: sum(record.kind == decoder.KIND_READ for record in records[index])
                           for index in records}
        check(len(set(reads_per_slice.values())) == 1, f"{case.name}: slices differ in read records")
        params = [case.window_base, sum(1 << index for index in records), 0, 0, 0,
                  next(iter(reads_per_slice.values())), FLAG_TOP_CASE if case.top else FLAG_SLICE_CASE,
                  egress_order_param(case) | hold_param(case)]
        params += [reads_per_slice.get(index, 0) for index in range(4)]
        params += [sum(len(record.beats()) for record in records.get(index, [])) for index in range(4)]
        vectors.write_case(os.path.join(out, case.name), command, params, beats, records, words, bad_pages)
        if not quiet:
            print(f"{case.name}: {len(beats)} beats, {sum(params[12:16])} record beats, {len(words)} words, "
                  f"ends {[errors[index] for index in sorted(errors)]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--out")
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()
    # the committed cases are for the design's lane count
    if options.lanes != LANES and not options.out:
        parser.error(f"--lanes other than {LANES} needs --out")
    write_all(options.cases, options.out or CASES_DIR, options.lanes)


if __name__ == "__main__":
    main()
