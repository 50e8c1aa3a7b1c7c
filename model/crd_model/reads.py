import itertools
from dataclasses import dataclass, field

from . import blocks, itf8, rans
from .blocks import SERIES, SERIES_NAMES

QUALITY_LOW = 2
QUALITY_HIGH = 41
FLAG_CHOICES = (0, 16, 99, 147, 83, 163, 1024 + 99, 512 + 16)

INVOLUTIONS = [p for p in itertools.permutations(range(4)) if all(p[p[k]] == k for k in range(4))]


@dataclass
class Read:
    position: int
    length: int
    flags: int
    mapping_quality: int
    compression_flags: int
    features: list
    bases: str
    qualities: bytes
    reference_end: int


@dataclass
class Profile:
    substitutions: tuple = (0, 2)
    insertion: float = 0.1
    insertion_length: tuple = (1, 4)
    deletion: float = 0.1
    clip: float = 0.1
    deletions: int = 1
    deletion_length: tuple = (1, 6)


@dataclass
class ContainerSlice:
    number: int
    start: int
    span: int
    matrix: bytes
    reads: list
    orders: dict = field(default_factory=dict)
    series_override: dict = field(default_factory=dict)
    block_override: dict = field(default_factory=dict)
    frame_override: dict = field(default_factory=dict)

    def count(self):
        return len(self.reads)


class Reference:
    def __init__(self, window_base, bases):
        self.window_base = window_base
        self.origin = window_base * blocks.WORD_BASES
        self.bases = bases
        count = len(bases) // blocks.WORD_BASES
        self.window_words = [blocks.word_from_bases(bases[k * blocks.WORD_BASES:(k + 1) * blocks.WORD_BASES])
                             for k in range(count)]

    def base(self, position):
        return self.bases[position - self.origin]

    def words(self):
        return list(self.window_words)


def make_reference(rng, window_base, words):
    bases = [rng.choice("ACGT") for _ in range(words * blocks.WORD_BASES)]
    # a few short runs of N
    for _ in range(max(1, words // 64)):
        start = rng.randrange(len(bases) - 8)
        for k in range(rng.randint(1, 6)):
            bases[start + k] = "N"
    return Reference(window_base, "".join(bases))


def random_matrix(rng):
    matrix = bytearray()
    for reference_base in "ACGTN":
        others = [base for base in "ACGTN" if base != reference_base]
        permutation = rng.choice(INVOLUTIONS)
        matrix.append(blocks.substitution_byte(reference_base, [others[permutation[c]] for c in range(4)]))
    return bytes(matrix)


def make_qualities(rng, length):
    level = rng.randint(30, 39)
    value = level
    out = bytearray()
    for index in range(length):
        target = level - 12 * max(0, index - length * 3 // 4) // max(1, length // 4)
        value += rng.choice((-2, -1, -1, 0, 0, 0, 0, 1, 1, 2))
        if value < target - 3:
            value += 1
        elif value > target + 3:
            value -= 1
        value = min(QUALITY_HIGH, max(QUALITY_LOW, value))
        emitted = value
        roll = rng.random()
        if roll < 0.02:
            emitted = QUALITY_LOW
        elif roll < 0.05:
            emitted = rng.randint(QUALITY_LOW, QUALITY_HIGH)
        out.append(emitted + 33)
    return bytes(out)


def _random_bases(rng, count):
    return "".join(rng.choice("ACGT") for _ in range(count))


def make_read(rng, reference, position, length, substitution, profile, substitution_positions=None):
    clip_start = rng.randint(1, 8) if rng.random() < profile.clip and length > 40 else 0
    clip_end = rng.randint(1, 8) if rng.random() < profile.clip and length > 40 else 0
    first = clip_start + 1
    last = length - clip_end
    events = {}
    inner = list(range(first + 4, last - 4))
    if inner and rng.random() < profile.insertion:
        events[rng.choice(inner)] = ("I", rng.randint(*profile.insertion_length))
    for _ in range(profile.deletions):
        if inner and rng.random() < profile.deletion:
            spot = rng.choice(inner)
            if spot not in events:
                events[spot] = ("D", rng.randint(*profile.deletion_length))
    if substitution_positions is None:
        count = rng.randint(*profile.substitutions)
        substitution_positions = rng.sample(range(first, last + 1), min(count, last - first + 1))
    substitutions = set(substitution_positions) - set(events)

    features = []
    bases = []
    reference_position = position
    if clip_start:
        clipped = _random_bases(rng, clip_start)
        features.append(("S", 1, clipped))
        bases.append(clipped)
    read_position = first
    while read_position <= last:
        event = events.pop(read_position, None)
        if event and event[0] == "D":
            features.append(("D", read_position, event[1]))
            reference_position += event[1]
            continue
        if event and event[0] == "I":
            inserted = _random_bases(rng, min(event[1], last - read_position + 1))
            features.append(("I", read_position, inserted))
            bases.append(inserted)
            read_position += len(inserted)
            continue
        reference_base = reference.base(reference_position)
        if read_position in substitutions:
            code = rng.randrange(4)
            features.append(("X", read_position, code))
            bases.append(substitution[reference_base, code])
        else:
            bases.append(reference_base)
        reference_position += 1
        read_position += 1
    if clip_end:
        clipped = _random_bases(rng, clip_end)
        features.append(("S", last + 1, clipped))
        bases.append(clipped)
    sequence = "".join(bases)
    assert len(sequence) == length
    flags = rng.choice(FLAG_CHOICES)
    mapping_quality = 60 if rng.random() < 0.7 else rng.randint(0, 59)
    return Read(position, length, flags, mapping_quality, 3, features, sequence,
                make_qualities(rng, length), reference_position)


def make_container_slice(rng, reference, number, positions, lengths, profile=None, start=None,
                         substitution_positions=None, matrix=None):
    profile = profile or Profile()
    matrix = matrix or random_matrix(rng)
    substitution = blocks.substitution_table(matrix)
    reads = []
    for index, (position, length) in enumerate(zip(positions, lengths)):
        forced = None if substitution_positions is None else substitution_positions[index]
        reads.append(make_read(rng, reference, position, length, substitution, profile, forced))
    start = min(positions) if start is None else start
    span = max(read.reference_end for read in reads) - start if reads else 0
    return ContainerSlice(number, start, span, matrix, reads)


# series and blocks

def series_values(container_slice):
    out = {name: bytearray() for name in SERIES_NAMES[1:]}
    previous = container_slice.start
    for read in container_slice.reads:
        out["BF"] += itf8.encode(read.flags)
        out["CF"] += itf8.encode(read.compression_flags)
        out["RL"] += itf8.encode(read.length)
        out["AP"] += itf8.encode(read.position - previous)
        previous = read.position
        out["MQ"] += itf8.encode(read.mapping_quality)
        out["FN"] += itf8.encode(len(read.features))
        feature_position = 0
        for code, position, value in read.features:
            out["FC"].append(ord(code))
            out["FP"] += itf8.encode(position - feature_position)
            feature_position = position
            if code == "X":
                out["BS"].append(value)
            elif code == "I":
                out["IN"] += value.encode() + b"\0"
            elif code == "S":
                out["SC"] += value.encode() + b"\0"
            else:
                out["DL"] += itf8.encode(value)
        out["QS"] += read.qualities
    for name, replacement in container_slice.series_override.items():
        out[name] = bytearray(replacement(out[name]) if callable(replacement) else replacement)
    return {name: bytes(values) for name, values in out.items()}


def default_order(name):
    return rans.ORDER_1_INTERLEAVED if name == "QS" else rans.ORDER_0


def block_contents(container_slice):
    values = series_values(container_slice)
    contents = {0: blocks.header_content(container_slice.number, container_slice.count(), container_slice.start,
                                         container_slice.span, container_slice.matrix)}
    for name, data in values.items():
        order = container_slice.orders.get(name, default_order(name))
        contents[SERIES[name]] = rans.encode(data, order)
    for series, replacement in container_slice.block_override.items():
        contents[series] = replacement(contents[series]) if callable(replacement) else replacement
    return contents
