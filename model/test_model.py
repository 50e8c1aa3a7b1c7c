import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from crd_model import blocks, decoder, itf8, rans, reads  # noqa: E402
from crd_model.blocks import SERIES  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def decode_slices(containers, window_base, words, lanes=6, bad_pages=()):
    beats = []
    for container_slice in containers:
        beats += gen_cases.container_beats(container_slice, lambda series: series)
    return decoder.decode_slice_case(beats, window_base, words, set(bad_pages), lanes)


def sample_slice(seed, count=12, profile=None, lengths=None, window_base=0x100):
    rng = random.Random(seed)
    reference = reads.make_reference(rng, window_base, 48)
    positions = gen_cases.positions_after(rng, reference.origin + 20, count, 10, 80)
    lengths = lengths or [150] * count
    container_slice = reads.make_container_slice(rng, reference, seed, positions, lengths, profile)
    return container_slice, reference


class Itf8Test(unittest.TestCase):
    def test_known_encodings(self):
        known = {
            0: "00", 0x7F: "7f", 0x80: "8080", 0x3FFF: "bfff", 0x4000: "c04000", 0x1FFFFF: "dfffff",
            0x200000: "e0200000", 0xFFFFFFF: "efffffff", 0x10000000: "f10000000" + "0",
            0xFFFFFFFF: "ffffffff0f",
        }
        for value, text in known.items():
            self.assertEqual(itf8.encode(value).hex(), text, hex(value))
            self.assertEqual(itf8.decode(bytes.fromhex(text)), (value, len(text) // 2))

    def test_round_trip_edges(self):
        edges = [0, 1, 127, 128, 255, 256, 0x3FFF, 0x4000, 0x1FFFFF, 0x200000, 0xFFFFFFF, 0x10000000,
                 1 << 24, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]
        for value in edges:
            encoded = itf8.encode(value)
            self.assertEqual(len(encoded), itf8.length(encoded[0]))
            self.assertEqual(itf8.decode(encoded + b"\xaa"), (value, len(encoded)))

    def test_fifth_byte_low_bits_only(self):
        self.assertEqual(itf8.decode(bytes.fromhex("f0000000f5")), (5, 5))
        self.assertEqual(itf8.decode(bytes.fromhex("f123456789")), (0x12345679, 5))

    def test_short_input_raises(self):
        with self.assertRaises(IndexError):
            itf8.decode(itf8.encode(0x4000)[:2])


class RansTest(unittest.TestCase):
    ORDERS = (rans.ORDER_0, rans.ORDER_1_INTERLEAVED, rans.ORDER_1_QUARTERED)

    def test_round_trip_random(self):
        rng = random.Random(5)
        for order in self.ORDERS:
            for size in (0, 1, 2, 3, 4, 5, 7, 8, 9, 63, 64, 65, 1000, 4099):
                for alphabet in (1, 4, 40, 256):
                    data = bytes(rng.randrange(alphabet) for _ in range(size))
                    with self.subTest(order=order, size=size, alphabet=alphabet):
                        self.assertEqual(rans.decode(rans.encode(data, order)), data)

    def test_frequencies_sum_to_4096(self):
        rng = random.Random(6)
        for _ in range(50):
            counts = {symbol: rng.randint(1, 5000) for symbol in rng.sample(range(256), rng.randint(1, 256))}
            freqs = rans.normalize(counts)
            self.assertEqual(sum(freqs.values()), rans.TOTAL)
            self.assertTrue(all(freq >= 1 for freq in freqs.values()))

    def test_order0_table_bytes(self):
        table = rans.write_order0_table({0x41: 2048, 0x42: 1024, 0x43: 1024})
        self.assertEqual(table.hex(), "41880042018400840000")

    def test_single_symbol_block(self):
        block = rans.encode(b"AAAA")
        expected = "00" + "14000000" + "04000000" + "41900000" + "00008000" * 4
        self.assertEqual(block.hex(), expected)

    def test_order1_interleaved_contexts(self):
        data = b"ABCDABCDABCDEFGH"
        parsed = rans.parse(rans.encode(data, rans.ORDER_1_INTERLEAVED))
        self.assertEqual(sorted(parsed.tables), [0, 0x41, 0x42, 0x43, 0x44])
        self.assertEqual(sorted(parsed.tables[0x41].freqs), [0x41, 0x45])
        self.assertEqual(parsed.tables[0].freqs, {0x41: 1024, 0x42: 1024, 0x43: 1024, 0x44: 1024})

    def test_quartered_is_rejected_by_the_unpacker(self):
        block = rans.encode(b"quality" * 20, rans.ORDER_1_QUARTERED)
        with self.assertRaises(rans.TableError) as caught:
            rans.parse(block)
        self.assertEqual(caught.exception.kind, "layout")

    def test_alphabet_over_256(self):
        content = gen_cases.alphabet_257(rans.encode(b"x" * 10))
        with self.assertRaises(rans.TableError) as caught:
            rans.parse(content)
        self.assertEqual(caught.exception.kind, "bound")

    def test_wide_order0_rows(self):
        parsed = rans.parse(rans.encode(bytes(range(100)) * 3))
        self.assertTrue(parsed.wide())
        self.assertEqual(parsed.rows(), 4)

    def test_narrow_order0_high_bytes_take_one_row(self):
        parsed = rans.parse(rans.encode(b"DISX\xff" * 8))
        self.assertFalse(parsed.wide())
        self.assertEqual(parsed.rows(), 1)

    def test_order1_map_over_64(self):
        data = bytes(range(70)) * 4
        with self.assertRaises(rans.TableError) as caught:
            rans.parse(rans.encode(data, rans.ORDER_1_INTERLEAVED))
        self.assertEqual(caught.exception.kind, "bound")

    def test_short_stream_stops_decoding(self):
        rng = random.Random(7)
        data = bytes(rng.randrange(40) for _ in range(500))
        block = rans.encode(data)
        parsed = rans.parse(block, len(block) - 20)
        symbols, complete = rans.decode_symbols(parsed, block)
        delivered = bytes(symbol for symbol in symbols if symbol is not None)
        self.assertFalse(complete)
        self.assertGreater(len(delivered), 300)
        self.assertEqual(delivered, data[:len(delivered)])


class BlockTest(unittest.TestCase):
    def test_crc_known_vector(self):
        self.assertEqual(blocks.crc32(b"123456789"), 0xCBF43926)

    def test_frame(self):
        header = blocks.header_content(1, 2, 3, 4, bytes(5))
        framed = blocks.frame(header)
        self.assertEqual(len(framed), blocks.HEADER_BEATS * blocks.BEAT_BYTES)
        self.assertTrue(blocks.crc_good(framed))
        self.assertEqual(framed[64:76], bytes(12))
        self.assertEqual(len(blocks.frame(bytes(12))), 16)
        self.assertEqual(len(blocks.frame(bytes(13))), 32)

    def test_reference_block(self):
        words = [blocks.word_from_bases("ACGTN" * 12 + "AAAA")] * 3
        framed = blocks.reference_block(words)
        self.assertEqual(len(framed), 7 * blocks.BEAT_BYTES)
        self.assertEqual(framed[-16:-4], bytes(12))
        self.assertTrue(blocks.crc_good(framed))
        self.assertEqual(blocks.bases_of_word(words[0]), "ACGTN" * 12 + "AAAA")
        self.assertEqual(words[0] & 0xFFFFF, 0xF8421)

    def test_substitution_matrix(self):
        table = blocks.substitution_table(bytes([0x1B] * 5))
        self.assertEqual([table["A", code] for code in range(4)], list("CGTN"))
        self.assertEqual([table["N", code] for code in range(4)], list("ACGT"))
        swapped = blocks.substitution_byte("C", list("GANT"))
        self.assertEqual(swapped, 0b01001110)

    def test_substitution_matrix_not_its_own_inverse(self):
        # for A, 0x72 holds C=01, G=11, T=00 and N=10, so code c selects the base whose field holds c
        table = blocks.substitution_table(bytes([0x72, 0x1B, 0x1B, 0x1B, 0x1B]))
        self.assertEqual([table["A", code] for code in range(4)], list("TCNG"))
        self.assertEqual(blocks.substitution_byte("A", list("TCNG")), 0x72)
        rng = random.Random(7)
        for _ in range(20):
            matrix = gen_cases.uneven_matrix(rng)
            table = blocks.substitution_table(matrix)
            for index, reference_base in enumerate("ACGTN"):
                order = [table[reference_base, code] for code in range(4)]
                self.assertEqual(blocks.substitution_byte(reference_base, order), matrix[index])

    def test_lanes(self):
        self.assertEqual([blocks.lane_of_series(series, 6) for series in range(14)],
                         [1, 2, 3, 4, 5, 1, 2, 3, 4, 5, 1, 2, 3, 0])


class DecoderTest(unittest.TestCase):
    def test_against_generator(self):
        profiles = [reads.Profile(), reads.Profile(substitutions=(0, 6), insertion=0.5, deletion=0.5, clip=0.5)]
        for seed in range(6):
            for profile in profiles:
                rng = random.Random(seed)
                lengths = [rng.choice((45, 64, 65, 150, 255, 256)) for _ in range(10)]
                container_slice, reference = sample_slice(seed, 10, profile, lengths)
                records, errors = decode_slices([container_slice], reference.window_base, reference.words())
                window = decoder.Window(reference.window_base, reference.words())
                with self.subTest(seed=seed):
                    self.assertEqual(errors, [None])
                    self.assertEqual(records, gen_cases.expected_records(container_slice, window))

    def test_short_reads(self):
        profile = reads.Profile(substitutions=(0, 1), insertion=0, deletion=0, clip=0)
        container_slice, reference = sample_slice(20, 6, profile, [1, 2, 7, 8, 9, 17])
        records, errors = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertEqual(errors, [None])
        self.assertEqual([len(record.beats()) for record in records], [2, 2, 2, 2, 3, 4, 1])

    def test_record_beats(self):
        record = decoder.Record(decoder.KIND_READ, 0, 9, 0x1234, 99, 60, 3, 5, "ACGTNACGT", b"!!!!!!!!#")
        beats = record.beats()
        self.assertEqual(beats[0], (1 << 120) | (9 << 96) | (0x1234 << 64) | (99 << 48) | (60 << 40) | (3 << 32) | 5)
        self.assertEqual(beats[1].to_bytes(16, "little"), b"ACGTNACG!!!!!!!!")
        self.assertEqual(beats[2].to_bytes(16, "little"), b"T" + bytes(7) + b"#" + bytes(7))

    def test_breach_is_record_exact(self):
        container_slice, reference = sample_slice(30, 8)
        gen_cases.rl_breach(container_slice, 5)
        records, errors = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertEqual(errors, ["bound"])
        self.assertEqual([record.kind for record in records], [1] * 5 + [2] * 3 + [3])
        self.assertEqual(records[-1].status, decoder.STATUS_BOUND)
        self.assertEqual(records[-1].index, 8)

    def test_soft_clip_inside_the_read(self):
        profile = reads.Profile(insertion=1.0, deletion=0, clip=0)
        container_slice, reference = sample_slice(33, 6, profile)
        read = container_slice.reads[2]
        read.features = [("S", position, value) if code == "I" else (code, position, value)
                         for code, position, value in read.features]
        records, errors = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertEqual(errors, ["bound"])
        self.assertEqual([record.kind for record in records], [1, 1, 2, 2, 2, 2, 3])

    def test_header_errors_take_the_whole_container_slice(self):
        container_slice, reference = sample_slice(31, 8)
        good, _ = sample_slice(32, 4)
        container_slice.orders["QS"] = rans.ORDER_1_QUARTERED
        records, errors = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertEqual(errors, ["layout"])
        self.assertEqual([record.kind for record in records], [2] * 8 + [3])

        container_slice.orders.clear()
        container_slice.span = 200000
        records, errors = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertEqual(errors, ["window"])
        self.assertEqual(records[-1].status, decoder.STATUS_WINDOW)

    def test_window_holds_exactly_2048_words(self):
        _, reference = sample_slice(34, 4)
        window = blocks.WINDOW_WORDS * blocks.WORD_BASES
        for offset, span, fits in [(0, window, True), (1, window - 1, True), (63, window - 63, True),
                                   (1, window, False), (0, window + 1, False)]:
            state = decoder.ContainerSliceState(blocks.header_content(0, 0, reference.origin + offset, span, bytes(5)),
                                                decoder.Window(reference.window_base, reference.words()))
            with self.subTest(offset=offset, span=span):
                self.assertEqual(state.window_fits(), fits)

    def test_table_rows_depend_on_lanes(self):
        case = gen_cases.slice_table()
        beats = case.beats()
        words = case.reference.words()
        self.assertEqual(decoder.decode_slice_case(beats, case.window_base, words, set(), 6)[1], ["table"] + [None] * 6)
        self.assertEqual(decoder.decode_slice_case(beats, case.window_base, words, set(), 7)[1], [None] * 7)

    def test_flipped_bit_changes_decode_and_crc(self):
        container_slice, reference = sample_slice(40, 10)
        clean, _ = decode_slices([container_slice], reference.window_base, reference.words())
        framed = gen_cases.framed_blocks(container_slice)[SERIES["QS"]]
        stream_start = rans.parse(reads.block_contents(container_slice)[SERIES["QS"]]).stream_start
        changed = bytearray(framed)
        changed[stream_start + 3] ^= 0x10
        self.assertFalse(blocks.crc_good(changed))
        container_slice.frame_override[SERIES["QS"]] = lambda data: bytes(changed)
        damaged, _ = decode_slices([container_slice], reference.window_base, reference.words())
        self.assertNotEqual(damaged[:-1], clean[:-1])
        self.assertEqual(damaged[-1].status & decoder.STATUS_CRC, decoder.STATUS_CRC)

    def test_bad_page_marks_reads(self):
        container_slice, reference = sample_slice(41, 6)
        first_page = (container_slice.reads[0].position // 64 - reference.window_base) // blocks.PAGE_WORDS
        records, _ = decode_slices([container_slice], reference.window_base, reference.words(),
                                   bad_pages={first_page})
        self.assertEqual(records[0].status, decoder.STATUS_PAGE)
        self.assertEqual(records[-1].status, decoder.STATUS_PAGE)

    def test_damaged_input_still_closes_every_container_slice(self):
        case = gen_cases.slice_corrupt()
        clean = case.beats()
        words = case.reference.words()
        rng = random.Random(9)
        for trial in range(150):
            beats = [[stream, flags, bytes(data)] for stream, flags, data in clean]
            for _ in range(rng.randint(1, 4)):
                beat = beats[rng.randrange(len(beats))]
                data = bytearray(beat[2])
                data[rng.randrange(16)] ^= 1 << rng.randrange(8)
                beat[2] = bytes(data)
            if rng.random() < 0.3:
                beats[rng.randrange(len(beats))][1] |= blocks.FLAG_DROP
            with self.subTest(trial=trial):
                try:
                    records, errors = decoder.decode_slice_case(beats, case.window_base, words, set(), 6)
                except decoder.ModelError:
                    continue
                trailers = [number for number, record in enumerate(records) if record.kind == decoder.KIND_TRAILER]
                self.assertEqual(len(trailers), len(case.containers))
                first = 0
                for end in trailers:
                    self.assertEqual([record.index for record in records[first:end]], list(range(end - first)))
                    self.assertEqual(records[end].index, end - first)
                    first = end + 1

    def test_dropped_beat_sets_spacing(self):
        case = gen_cases.slice_spacing()
        records, errors = decoder.decode_slice_case(case.beats(), case.window_base, case.reference.words(), set(), 6)
        trailers = [record for record in records if record.kind == decoder.KIND_TRAILER]
        self.assertEqual(trailers[0].status & decoder.STATUS_SPACING, decoder.STATUS_SPACING)
        self.assertEqual(trailers[1].status, 0)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


class CasesTest(unittest.TestCase):
    CASES = os.path.join(HERE, "..", "tests", "cases")

    def test_files_agree_with_params(self):
        for name in sorted(os.listdir(self.CASES)):
            folder = os.path.join(self.CASES, name)
            if not os.path.isdir(folder):
                continue
            with self.subTest(case=name):
                banner, params = read_hex(os.path.join(folder, "params.hex"))
                self.assertTrue(banner.startswith("// generated by model/gen_cases.py"))
                _, beats = read_hex(os.path.join(folder, "beats.hex"))
                _, records = read_hex(os.path.join(folder, "records.hex"))
                _, words = read_hex(os.path.join(folder, "reference.hex"))
                self.assertEqual([len(beats) - 1, len(records) - 1, len(words)], params[2:5])
                self.assertEqual(beats[-1] >> 144 & 0xFF, blocks.FLAG_END)
                self.assertEqual(records[-1] >> 144 & 0xFF, blocks.FLAG_END)

                # block CRCs against flag bit 2
                open_blocks = {}
                for line in beats[:-1]:
                    stream, flags, data = line >> 152, line >> 144 & 0xFF, line & ((1 << 128) - 1)
                    if flags & blocks.FLAG_SOB:
                        open_blocks[stream] = b""
                    open_blocks[stream] += data.to_bytes(16, "little")
                    if flags & blocks.FLAG_EOB:
                        self.assertEqual(not blocks.crc_good(open_blocks.pop(stream)),
                                         bool(flags & blocks.FLAG_CRC_BAD))
                self.assertEqual(open_blocks, {})

                # read records and record beats per slice
                reads_seen = [0] * 4
                beats_seen = [0] * 4
                first = True
                for line in records[:-1]:
                    slice_index, flags = line >> 152, line >> 144 & 0xFF
                    beats_seen[slice_index] += 1
                    if first and (line >> 120 & 0xFF) == decoder.KIND_READ:
                        reads_seen[slice_index] += 1
                    first = bool(flags & 1)
                self.assertEqual(reads_seen, params[8:12])
                self.assertEqual(beats_seen, params[12:16])
                self.assertEqual(params[1], sum(1 << index for index in range(4) if beats_seen[index]))
                self.assertTrue(all(count in (0, params[5]) for count in reads_seen))

    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_all([], folder, gen_cases.LANES, quiet=True)
            committed = os.path.join(HERE, "..", "tests", "cases")
            for name in sorted(os.listdir(folder)):
                for file_name in sorted(os.listdir(os.path.join(folder, name))):
                    with self.subTest(case=name, file=file_name):
                        self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                    os.path.join(committed, name, file_name), shallow=False))


if __name__ == "__main__":
    unittest.main()
