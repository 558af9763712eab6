# Generates tests/cases/decide_vectors.hex, the lookup decision cases that the testbench replays.
import random
import sys
from pathlib import Path

from sabugal_model import (
    DIRTY_BIT, PLRU_BIT, STATUS_NO_WAY, TAG_MASK, VALID_BIT, WAYS,
    decide, join_block, plru_touch, secded_encode, way_data,
)

SEED = 20261
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "decide_vectors.hex"

random_source = random.Random(SEED)


# BLOCK BUILDING

def make_block(ways, nodes=(0,) * 7):
    """ways: eight (tag, valid, dirty) tuples, or None for an empty way."""
    words = []
    for way in range(WAYS):
        tag, valid, dirty = ways[way] or (0, 0, 0)
        node = nodes[way] if way < WAYS - 1 else 0
        words.append(secded_encode(way_data(tag, valid, dirty, node)))
    return join_block(words)


def flip(block, way, *bits):
    for bit in bits:
        block ^= 1 << (32 * way + bit)
    return block


def random_tag(exclude=()):
    while True:
        tag = random_source.getrandbits(23)
        if tag not in exclude:
            return tag


def random_nodes():
    return [random_source.getrandbits(1) for _ in range(7)]


def full_set(dirty_mask=0, tags=None):
    tags = tags or distinct_tags(WAYS)
    return [(tags[way], 1, dirty_mask >> way & 1) for way in range(WAYS)], tags


def distinct_tags(count, exclude=()):
    tags = []
    while len(tags) < count:
        tags.append(random_tag(set(tags) | set(exclude)))
    return tags


def double_error_bits():
    first, second = random_source.sample(range(32), 2)
    return first, second


# CASES

cases = []


def case(block, tag, write=False, retired=0):
    cases.append((block, tag & TAG_MASK, bool(write), retired & 0xFF))
    return decide(block, tag, write, retired)


def clean_hits():
    for way in range(WAYS):
        for write in (False, True):
            for dirty in (0, 1):
                ways, tags = full_set(dirty_mask=dirty << way)
                case(make_block(ways, random_nodes()), tags[way], write)

        # a read hit whose tree already points away needs no write
        ways, tags = full_set()
        nodes = plru_touch(random_nodes(), way)
        case(make_block(ways, nodes), tags[way])


def invalid_first():
    for way in range(WAYS):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        ways[way] = None
        case(make_block(ways, random_nodes()), random_tag(tags), random_source.getrandbits(1))

        # several invalid ways, the lowest at this boundary
        ways, tags = full_set()
        for other in range(way, WAYS):
            if other == way or random_source.getrandbits(1):
                ways[other] = None
        case(make_block(ways, random_nodes()), random_tag(tags))

    case(0, random_tag())
    case(0, random_tag(), True)


def tree_walk():
    for state in range(128):
        nodes = [state >> node & 1 for node in range(7)]
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        case(make_block(ways, nodes), random_tag(tags), state & 1)


def rotation():
    # each miss takes the previous written block, so the victims visit every way
    ways, tags = full_set()
    block = make_block(ways, [0] * 7)
    for _ in range(2 * WAYS):
        tag = random_tag(tags)
        tags.append(tag)
        decision = case(block, tag, random_source.getrandbits(1))
        block = decision.block


def dirty_victims():
    for way in range(WAYS):
        ways, tags = full_set(dirty_mask=0xFF)
        nodes = random_nodes()
        case(make_block(ways, nodes), random_tag(tags), random_source.getrandbits(1))

    # invalid but dirty ways are not written back
    ways, tags = full_set()
    ways[3] = (tags[3], 0, 1)
    case(make_block(ways), random_tag(tags))


def single_errors():
    for bit in range(32):
        way = bit % WAYS
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        block = flip(make_block(ways, random_nodes()), way, bit)
        if bit % 3 == 0:
            tag = tags[way]
        else:
            tag = random_tag(tags)
        case(block, tag, bit % 2)

    # the tag and valid bits of the hit way itself
    for bit in (0, 11, 22, VALID_BIT, DIRTY_BIT, PLRU_BIT):
        ways, tags = full_set()
        case(flip(make_block(ways, random_nodes()), 2, bit), tags[2])

    # one error in each of several ways
    ways, tags = full_set()
    block = make_block(ways, random_nodes())
    for way in (1, 4, 6):
        block = flip(block, way, random_source.randrange(32))
    case(block, random_tag(tags))


def double_errors():
    for way in range(WAYS):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        block = flip(make_block(ways, random_nodes()), way, *double_error_bits())
        case(block, random_tag(tags), random_source.getrandbits(1))

    # the valid bit is one of the two, so the way would look invalid
    ways, tags = full_set(dirty_mask=0xFF)
    case(flip(make_block(ways, random_nodes()), 3, VALID_BIT, 5), random_tag(tags), True)
    ways, tags = full_set()
    ways[5] = None
    case(flip(make_block(ways), 2, VALID_BIT, 30), random_tag(tags))

    # several failing ways
    for failing in (0b00000011, 0b10100100, 0b01111110):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        block = make_block(ways, random_nodes())
        for way in range(WAYS):
            if failing >> way & 1:
                block = flip(block, way, *double_error_bits())
        case(block, random_tag(tags))

    # a hit in a good way stands
    for good, bad in ((0, 1), (4, 0), (6, 7), (7, 2)):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        block = flip(make_block(ways, random_nodes()), bad, *double_error_bits())
        case(block, tags[good], good % 2)

    # failing ways next to a corrected one
    ways, tags = full_set()
    block = flip(make_block(ways, random_nodes()), 1, 7)
    block = flip(block, 5, 2, 19)
    case(block, tags[3])
    case(block, random_tag(tags))

    # every way fails
    ways, tags = full_set()
    block = make_block(ways)
    for way in range(WAYS):
        block = flip(block, way, way, way + 8)
    case(block, random_tag(tags))


def retired_ways():
    # never hit, never victim
    for way in range(WAYS):
        ways, tags = full_set()
        ways[way] = (tags[way], 1, 0)
        case(make_block(ways, random_nodes()), tags[way], False, 1 << way)

        ways, tags = full_set()
        ways[way] = None
        case(make_block(ways, random_nodes()), random_tag(tags), False, 1 << way)

    for retired in (0b00001111, 0b11110000, 0b01010101, 0b01111111, 0b11111110):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        for _ in range(3):
            case(make_block(ways, random_nodes()), random_tag(tags), random_source.getrandbits(1), retired)

    # a dirty copy of the requested line in a retired way
    for way in range(WAYS):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8) | 1 << way)
        case(make_block(ways, random_nodes()), tags[way], way % 2, 1 << way)

    # with a dirty victim as well, so both write-backs precede the refetch
    ways, tags = full_set(dirty_mask=0xFF)
    case(make_block(ways, [1, 1, 1, 1, 1, 1, 1]), tags[0], False, 0b00000001)
    ways, tags = full_set(dirty_mask=0xFF)
    case(make_block(ways, [0] * 7), tags[0], True, 0b00000001)

    # two retired copies, of which the lowest is used
    ways, tags = full_set(dirty_mask=0b00101000)
    ways[5] = (tags[3], 1, 1)
    case(make_block(ways, random_nodes()), tags[3], False, 0b00101000)

    # the copy is clean, so only the refetch goes out
    ways, tags = full_set(dirty_mask=0xFF & ~(1 << 6))
    case(make_block(ways, random_nodes()), tags[6], False, 0b01000000)

    # retired ways that decode uncorrectable are ignored
    for way in (0, 3, 7):
        ways, tags = full_set()
        block = flip(make_block(ways, random_nodes()), way, *double_error_bits())
        case(block, tags[(way + 1) % WAYS], False, 1 << way)
        case(block, random_tag(tags), False, 1 << way)


def no_way():
    ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
    case(make_block(ways, random_nodes()), random_tag(tags), False, 0xFF)
    case(make_block(ways, random_nodes()), tags[4], True, 0xFF)
    case(0, random_tag(), False, 0xFF)

    # a copy in a retired way is emptied even when every way is retired, and written back when dirty
    ways, tags = full_set(dirty_mask=0xFF)
    case(make_block(ways), tags[2], False, 0xFF)
    ways, tags = full_set(dirty_mask=0)
    case(make_block(ways, random_nodes()), tags[5], True, 0xFF)

    # every way that is not retired fails
    for retired in (0b11111110, 0b00111111, 0b00000000):
        ways, tags = full_set(dirty_mask=random_source.getrandbits(8))
        block = make_block(ways, random_nodes())
        for way in range(WAYS):
            if not retired >> way & 1:
                block = flip(block, way, *double_error_bits())
        case(block, random_tag(tags), False, retired)

    # a corrected way does not allocate around the retirement
    ways, tags = full_set()
    case(flip(make_block(ways), 6, 9), random_tag(tags), False, 0xFF)


def random_cases(count):
    for _ in range(count):
        tags = distinct_tags(WAYS)
        ways = []
        for way in range(WAYS):
            valid = random_source.random() < 0.85
            ways.append((tags[way], valid, random_source.getrandbits(1)) if valid else None)
        block = make_block(ways, random_nodes())

        errors = random_source.random()
        if errors < 0.2:
            block = flip(block, random_source.randrange(WAYS), random_source.randrange(32))
        elif errors < 0.3:
            block = flip(block, random_source.randrange(WAYS), *double_error_bits())
        elif errors < 0.35:
            block = flip(block, random_source.randrange(WAYS), random_source.randrange(32))
            block = flip(block, random_source.randrange(WAYS), *double_error_bits())

        retired = 0
        if random_source.random() < 0.25:
            retired = random_source.getrandbits(8) & random_source.getrandbits(8)

        if random_source.random() < 0.6:
            tag = tags[random_source.randrange(WAYS)]
        else:
            tag = random_tag(tags)
        case(block, tag, random_source.getrandbits(1), retired)


# OUTPUT

def pack(block, tag, write, retired):
    decision = decide(block, tag, write, retired)
    victim = not decision.hit and decision.status != STATUS_NO_WAY

    word = block
    word |= tag << 256
    word |= int(write) << 279
    word |= retired << 280
    word |= int(decision.hit) << 288
    word |= (decision.way if decision.status != STATUS_NO_WAY else 0) << 289
    word |= decision.status << 292
    word |= (decision.fill_op if victim else 0) << 294
    word |= int(decision.retired_writeback) << 296
    word |= decision.retired_writeback_way << 297
    word |= int(decision.victim_writeback) << 300
    word |= decision.victim_tag << 301
    word |= int(decision.write) << 324
    word |= decision.retire_mask << 325
    word |= decision.uncorrectable_mask << 333
    word |= int(decision.corrected) << 341
    return word, decision.block if decision.write else 0


def generate():
    clean_hits()
    invalid_first()
    tree_walk()
    rotation()
    dirty_victims()
    single_errors()
    double_errors()
    retired_ways()
    no_way()
    random_cases(200)
    return cases


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    lines = []
    for block, tag, write, retired in generate():
        inputs, written = pack(block, tag, write, retired)
        lines.append(f"{inputs:0128x}")
        lines.append(f"{written:0128x}")
    lines.append(f"{0xFF << 504:0128x}")
    output.write_text("\n".join(lines) + "\n")
    print(f"{len(cases)} cases written to {output}")


if __name__ == "__main__":
    main()
