#!/usr/bin/env python3
"""Writes the testbench's expected data into tests/cases/NAME.hex.

Usage: python3 model/cases.py [--out DIR] [NAME ...]
"""

import argparse
import itertools
import os
import random
import sys
import time
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402

CASE_MAGIC = 0x5453455F43415345
# Files are padded to 6,144 words, the size of the testbench's case memory, so that $readmemh fills it whole.
CASE_WORDS = 6144
ALL_ONES = model.MASK64

# SEARCH SEEDS
# Every search draws from its own fixed generator, so a rerun writes the same files.
BASE_SEARCH_SEED = 0x75E0
NULL_ENTRIES = 6
BASE_SEARCH_STEPS = 20000
SEARCH_SEEDS = {
    "workload": 0x1001,
    "capture": 0x1002,
    "early": 0x1003,
    "short1": 0x1004,
    "short2": 0x1005,
    "short3": 0x1006,
    "replay": 0x1007,
    "backpressure": 0x1008,
    "traffic": 0x1009,
    "noise1": 0x100A,
    "noise2": 0x100B,
    "noise3": 0x100C,
    "noise4": 0x100D,
    "noise6": 0x100E,
}
SEARCH_LIMIT = 4000

# RARE TABLE OCTAVES
# Ordinary frames reach octave 13 of the inverse-CDF table at most. For each entry 8k + seg of octaves 14 to 25,
# the pair below gives the first seed, counting up from OCTAVE_SEED_START, whose node reaches that entry, as
# (seed - OCTAVE_SEED_START, node). A search of that size needs compiled code, so the pairs are kept here and
# checked against the model whenever the cases are written.
OCTAVE_SEED_START = 0x4F43544156450000
OCTAVE_FIRST_ENTRY = 112
OCTAVE_SEEDS = [
    (0x000202,  985), (0x000582,  651), (0x00005c,  184), (0x00000a,  155), (0x00009d,   70), (0x000041,  842),
    (0x000129,  743), (0x000077,  129), (0x000343,  186), (0x000522,   33), (0x000263,  321), (0x0000f7,  651),
    (0x00062e,  578), (0x000143,  860), (0x0000a7,  658), (0x00053b,  217), (0x000d6e,    5), (0x000209,  848),
    (0x0002b5, 1023), (0x000071,  104), (0x0003ac,  699), (0x0009f1,  941), (0x000250,   37), (0x00037e,  318),
    (0x000c66,  237), (0x0007bb,  109), (0x000377,  800), (0x00030c,  476), (0x0005c2,  449), (0x000625,  738),
    (0x000697,  255), (0x0001f8,  854), (0x000493,  506), (0x000054,  555), (0x000b31,   21), (0x001977,  204),
    (0x00049e,  866), (0x00035c,  623), (0x0006cf,  178), (0x00191b,  641), (0x00066c,  154), (0x001e2f,  679),
    (0x0035e4,  602), (0x000ad1,  142), (0x000d67,  144), (0x001e5b,  742), (0x00009f,  507), (0x001144,  971),
    (0x002c64,  225), (0x001200,   20), (0x0065db,  981), (0x000e6b,  949), (0x005f8c,   69), (0x0018cd,  817),
    (0x000b5b,  835), (0x00d3b6, 1003), (0x00859e,  587), (0x00c932,  547), (0x001806,  707), (0x001b3a,  595),
    (0x00092b,  479), (0x005f5a,  290), (0x003f43,  311), (0x00b4dd,  751), (0x00f4b2,  927), (0x00e84c,  840),
    (0x004133,  379), (0x00a79a,  150), (0x004495,  979), (0x0054c5,  153), (0x002b34,  591), (0x013947,  737),
    (0x007914, 1018), (0x06a16d,  111), (0x00d66f,  133), (0x02200e,  617), (0x000a02,  480), (0x003365,  770),
    (0x01bf78,  450), (0x0004b7,  597), (0x032665,   21), (0x0215c9,  937), (0x063402,  610), (0x024d1b,  226),
    (0x08c1bc,  933), (0x091a2e,  332), (0x0386c3,  348), (0x00b188,  913), (0x0035cb,  454), (0x030dc7,  314),
    (0x0285b3,  241), (0x00e2a7,  803), (0x0c171f,  311), (0x218f74,  769), (0x028c81,  868), (0x01ba9f,  799),
]
OCTAVE_SCALE = 640

# SINGLE-STEP FRAMES
# Two frames at one iteration whose records change when one channel LLR moves by one step, found by a search
# outside this file. Lane 0's sample of node 216 of the first scales to exactly 4.5 x 2^18, a rounding tie of the
# quantizer, so that an error of a few units in its product can move the LLR. Lane 3's node 871 of the second has
# its leading one at bit 53 of its uniform bits (octave 9).
TIE_SEED = 0x5BC8FBBCBDE5C099
TIE_SCALE = 768
TIE_NODE = 216
OCTAVE9_SEED = 0x1D7F427515392480
OCTAVE9_SCALE = 700
OCTAVE9_NODE = 871


# BASE MATRIX

def four_cycles(valid, shift):
    total = 0
    for a, b in itertools.combinations(range(model.LAYERS), 2):
        counts = {}
        for j in range(model.COLUMNS):
            if valid[a][j] and valid[b][j]:
                difference = (shift[a][j] - shift[b][j]) % model.Z
                counts[difference] = counts.get(difference, 0) + 1
        total += sum(n * (n - 1) // 2 for n in counts.values())
    return total


def choose_base():
    """Base matrix with a few null entries and pseudo-random shifts, locally minimised in 4-cycles."""
    rng = random.Random(BASE_SEARCH_SEED)
    valid = [[True] * model.COLUMNS for _ in range(model.LAYERS)]
    nulls = set()
    while len(nulls) < NULL_ENTRIES:
        layer = rng.randrange(model.LAYERS)
        column = rng.randrange(model.COLUMNS)
        if sum(valid[l][column] for l in range(model.LAYERS)) > 1:
            nulls.add((layer, column))
            valid[layer][column] = False
    shift = [[rng.randrange(model.Z) for _ in range(model.COLUMNS)] for _ in range(model.LAYERS)]

    best = four_cycles(valid, shift)
    for _ in range(BASE_SEARCH_STEPS):
        layer = rng.randrange(model.LAYERS)
        column = rng.randrange(model.COLUMNS)
        old = shift[layer][column]
        shift[layer][column] = rng.randrange(model.Z)
        count = four_cycles(valid, shift)
        if count <= best:
            best = count
        else:
            shift[layer][column] = old

    base = [model.base_entry(valid[l][j], shift[l][j]) for l in range(model.LAYERS) for j in range(model.COLUMNS)]
    for j in range(model.COLUMNS):
        assert any(valid[l][j] for l in range(model.LAYERS))
    return base, best


# CASE DESCRIPTION

@dataclass
class Case:
    name: str
    limit: int
    early_stop: int
    offset: int = 1
    replay_scales: list = field(default_factory=list)
    batches: list = field(default_factory=list)         # (seed base, scale, frames)
    replays: list = field(default_factory=list)         # (seed, signature)
    notes: list = field(default_factory=list)
    code: object = None                                 # base matrix of the case, if not the common one

    @property
    def settings(self):
        return (self.limit, self.offset, self.early_stop)


@dataclass
class Expected:
    decoded: int = 0
    captured: int = 0
    collisions: int = 0
    batch_cycles: list = field(default_factory=list)
    replay_cycles: list = field(default_factory=list)
    records: list = field(default_factory=list)
    replay_masks: list = field(default_factory=list)


def frame_seed(base, frame):
    return (base + frame) & model.MASK64


def expect(case, code):
    """Run a case through the model: batches one after another, then the replay jobs."""
    settings = case.settings
    result = Expected()
    captures = []
    assignment = model.sequential_assignment([frames for _, _, frames in case.batches])

    for number, (seed_base, scale, frames) in enumerate(case.batches):
        cycles = set()
        for frame in range(frames):
            seed = frame_seed(seed_base, frame)
            frame_result = model.decode_frame(seed, scale, code, *settings)
            cycles.add(model.frame_cycles(frame_result.iterations))
            if frame_result.captured:
                result.captured += 1
                record = model.capture_record(seed, scale, case.limit, frame_result)
                result.records.append(record)
                tile = assignment[number][frame]
                captures.append((tile, model.record_field(record[0], 0, 32), scale))
            else:
                result.decoded += 1
        result.batch_cycles.append(cycles.pop() if len(cycles) == 1 else 0)

    result.collisions = expected_collisions(captures)

    for seed, sig in case.replays:
        record, _ = model.replay(seed, sig, case.replay_scales, code, *settings)
        result.records.append(record)
        result.replay_cycles.append(record[3])
        result.replay_masks.append(record[2] & 0xFFFF)
    return result


def expected_collisions(captures):
    """COLLISIONS summed over the tiles, or all ones when it depends on the tile a frame ran on."""
    unknown = any(tile is None for tile, _, _ in captures)
    tags = {}
    for _, sig, _ in captures:
        tags.setdefault(sig & 0xFF, set()).add(sig >> 8)
    conflict = any(len(group) > 1 for group in tags.values())
    if unknown and conflict:
        return ALL_ONES
    tables = [model.OccurrenceTable() for _ in range(model.TILES)]
    for tile, sig, scale in captures:
        tables[tile or 0].update(sig, scale)
    return sum(table.collisions for table in tables)


def case_words(case, code, expected):
    words = [0] * CASE_WORDS
    words[0] = CASE_MAGIC
    words[1] = case.limit
    words[2] = case.early_stop
    words[3] = case.offset
    words[4] = len(case.replay_scales) if case.replay_scales else 1
    words[5] = len(case.batches)
    words[6] = len(case.replays)
    words[7] = len(expected.records)
    for s, scale in enumerate(case.replay_scales):
        words[8 + s] = scale
    words[24] = expected.decoded
    words[25] = expected.captured
    words[26] = model.CAPTURE_CYCLES if expected.captured else 0
    words[27] = model.TABLE_CYCLES if expected.captured else 0
    words[28] = model.frame_cycles(case.limit)
    words[29] = expected.collisions
    for index, entry in enumerate(code.base):
        words[64 + index] = entry
    for b, (seed_base, scale, frames) in enumerate(case.batches):
        words[256 + 4 * b: 260 + 4 * b] = [seed_base, scale, frames, expected.batch_cycles[b]]
    for r, (seed, sig) in enumerate(case.replays):
        words[512 + 2 * r] = seed
        words[513 + 2 * r] = sig
        words[576 + r] = expected.replay_cycles[r]
    for q, record in enumerate(expected.records):
        words[640 + 20 * q: 640 + 20 * q + len(record)] = record
    assert len(case.batches) <= 64 and len(case.replays) <= 32 and len(expected.records) <= 256
    assert len(words) == CASE_WORDS
    return words


def write_case(path, words):
    with open(path, "w") as out:
        out.write("".join(f"{word & model.MASK64:016x}\n" for word in words))


# SEARCHES

class Searcher:
    def __init__(self, code, name):
        self.code = code
        self.rng = random.Random(SEARCH_SEEDS[name])

    def seed(self):
        return self.rng.getrandbits(64)

    def frame(self, seed, scale, settings):
        return model.decode_frame(seed, scale, self.code, *settings)

    def all_captured(self, seed_base, scale, frames, settings):
        results = []
        for frame in range(frames):
            result = self.frame(frame_seed(seed_base, frame), scale, settings)
            if not result.captured:
                return None
            results.append(result)
        return results


def distinct_indexes(results):
    tags = {}
    for result in results:
        sig = result.signature
        tags.setdefault(sig & 0xFF, set()).add(sig >> 8)
    return all(len(group) == 1 for group in tags.values())


def batch_all_captured(code, name, limit, early_stop, scale, frames, want_distinct):
    """A seed base whose frames are all captured, preferring signatures that can never collide."""
    case = Case(name, limit, early_stop)
    search = Searcher(code, name)
    for attempt in range(SEARCH_LIMIT):
        seed_base = search.seed()
        results = search.all_captured(seed_base, scale, frames, case.settings)
        if results is None:
            continue
        if want_distinct and not distinct_indexes(results):
            continue
        case.batches.append((seed_base, scale, frames))
        case.notes.append(f"seed base found after {attempt + 1} draws")
        return case
    raise RuntimeError(f"{name}: no seed base found")


def make_workload(code):
    return batch_all_captured(code, "workload", 10, 0, 800, 32, True)


def make_backpressure(code):
    return batch_all_captured(code, "backpressure", 1, 0, 900, 224, False)


def make_traffic(code):
    return batch_all_captured(code, "traffic", 2, 0, 900, 16, True)


def make_capture(code):
    case = Case("capture", 4, 1)
    search = Searcher(code, "capture")
    scale = 900
    seen = {}
    for _ in range(SEARCH_LIMIT):
        seed = search.seed()
        result = search.frame(seed, scale, case.settings)
        if not result.captured:
            continue
        sig = result.signature
        earlier = seen.get(sig & 0xFF)
        if earlier is not None and earlier[1] >> 8 != sig >> 8:
            seed_a, sig_a = earlier
            seed_b, sig_b = seed, sig
            break
        seen.setdefault(sig & 0xFF, (seed, sig))
    else:
        raise RuntimeError("capture: no signature pair found")
    for seed in [seed_a] * 8 + [seed_b] * 8 + [seed_a] * 8:
        case.batches.append((seed, scale, 1))
    case.notes.append(f"A {seed_a:#018x} signature {sig_a:#010x}, B {seed_b:#018x} signature {sig_b:#010x}, "
                      f"{len(seen)} low bytes seen")
    return case


def make_early(code):
    case = Case("early", 10, 1)
    search = Searcher(code, "early")
    targets = [(1, 400), (3, 650), (7, 720), (10, 740)]
    for iterations, scale in targets:
        for attempt in range(SEARCH_LIMIT):
            seed = search.seed()
            result = search.frame(seed, scale, case.settings)
            if result.stopped_early and result.iterations == iterations:
                case.batches.append((seed, scale, 1))
                case.notes.append(f"stop at {iterations} after {attempt + 1} draws")
                break
        else:
            case.notes.append(f"no frame stopping at {iterations} in {SEARCH_LIMIT} draws")
    return case


def captured_pair(search, scale, settings):
    while True:
        seed_base = search.seed()
        results = search.all_captured(seed_base, scale, 2, settings)
        if results is not None:
            return seed_base, results


def oldest_change(result):
    """Oscillation bits that need the oldest change t1 = d(i-3) ^ d(i-2)."""
    i = result.iterations
    history = result.decisions
    return result.oscillation & (history[i - 3] ^ history[i - 2]) if i >= 3 else 0


def make_short(code, name, limit):
    """Two captured frames replayed at the capture scale and one lower scale.

    The lower scale is the first, going down from the capture scale, at which one job matches and the other
    does not, so the mask and the smallest scale differ between the jobs. From two iterations on, both
    oscillation maps must be marked, and at three a node must be marked through d(0) to d(1)."""
    case = Case(name, limit, 0)
    search = Searcher(code, name)
    scale = 900
    for attempt in range(SEARCH_LIMIT):
        seed_base, results = captured_pair(search, scale, case.settings)
        if limit >= 2 and not all(result.oscillation for result in results):
            continue
        if limit >= 3 and not any(oldest_change(result) for result in results):
            continue
        for lower in range(scale - 2, scale - 200, -2):
            matches = []
            for frame, result in enumerate(results):
                again = search.frame(frame_seed(seed_base, frame), lower, case.settings)
                matches.append(again.captured and again.signature == result.signature)
            if matches[0] != matches[1]:
                break
        else:
            continue
        case.batches.append((seed_base, scale, 2))
        case.replay_scales = [scale, lower]
        case.replays = [(frame_seed(seed_base, f), results[f].signature) for f in range(2)]
        case.notes.append(f"pair found after {attempt + 1} draws")
        return case
    raise RuntimeError(f"{name}: no pair found")


def make_replay(code):
    """Two captured frames replayed over 16 unsorted scales around the capture scale.

    Both jobs must see matching and non-matching scales, one of them a smallest match below the capture scale,
    and some scale must decode early, so the job's frames differ in length."""
    case = Case("replay", 10, 1)
    search = Searcher(code, "replay")
    scale = 760
    offsets = list(range(-32, 32, 4))
    random.Random(SEARCH_SEEDS["replay"] + 1).shuffle(offsets)
    scales = [scale + offset for offset in offsets]
    settings = case.settings
    for attempt in range(SEARCH_LIMIT):
        seed_base, results = captured_pair(search, scale, settings)
        masks = []
        smallest = []
        shorter = False
        for frame, result in enumerate(results):
            record, runs = model.replay(frame_seed(seed_base, frame), result.signature, scales, code, *settings)
            masks.append(record[2] & 0xFFFF)
            smallest.append(model.record_field(record[0], 32, 16))
            shorter = shorter or any(run.iterations < case.limit for run in runs)
        mixed = all(1 < bin(mask).count("1") < 15 for mask in masks)
        if mixed and shorter and min(smallest) < scale:
            case.batches.append((seed_base, scale, 2))
            case.replay_scales = scales
            case.replays = [(frame_seed(seed_base, f), results[f].signature) for f in range(2)]
            case.notes.append(f"pair found after {attempt + 1} draws")
            return case
    raise RuntimeError("replay: no pair found")


def octave_replays(case, code, first, count, scale=OCTAVE_SCALE):
    """Replay jobs of the octave seeds for table entries first to first + count - 1, one scale each."""
    for entry in range(first, first + count):
        offset, node = OCTAVE_SEEDS[entry - OCTAVE_FIRST_ENTRY]
        seed = OCTAVE_SEED_START + offset
        assert model.table_index(model.threefry(seed, node))[0] == entry, f"octave seed of entry {entry}"
        result = model.decode_frame(seed, scale, code, *case.settings)
        case.replays.append((seed, result.signature if result.captured else 0))
    case.replay_scales = [scale]
    case.notes.append(f"octave seeds of table entries {first} to {first + count - 1}")


def clamped_edges(result, code):
    """Edges whose P - R_old, from iteration 2 on, lies above +63 and below -63 before the clamp."""
    above = 0
    below = 0
    for index in range(model.LAYERS, len(result.layer_posteriors)):
        layer = index % model.LAYERS
        posteriors = result.layer_posteriors[index - 1]
        states = result.states[index - model.LAYERS]
        columns = code.columns[layer]
        for check in range(model.Z):
            state = states[check]
            for position, v in enumerate(code.variables[layer][check]):
                magnitude = state.min2 if columns[position] == state.index else state.min1
                message = -magnitude if state.parity ^ state.signs[position] else magnitude
                value = posteriors[v] - message
                above += value > model.VALUE_LIMIT
                below += value < -model.VALUE_LIMIT
    return above, below


def clamped_frame(search, code, scale, settings, want_above):
    """A seed whose frame takes the clamp of P - R_old in the wanted direction."""
    for attempt in range(SEARCH_LIMIT):
        seed = search.seed()
        result = model.decode(model.llrs(seed, scale), code, *settings, trace=True)
        above, below = clamped_edges(result, code)
        if (above if want_above else below):
            return seed, attempt + 1, above, below
    raise RuntimeError("no frame reaches the clamp")


def make_noise1(code):
    """Octave seeds at one iteration, a batch whose seeds carry into the high word, and a batch at a scale
    large enough to clamp the channel LLRs at both ends."""
    case = Case("noise1", 1, 0)
    search = Searcher(code, "noise1")
    scale = 900
    while True:
        seed_base = (search.seed() & ~model.MASK32) | 0xFFFFFFFE
        if search.all_captured(seed_base, scale, 4, case.settings) is not None:
            break
    case.batches.append((seed_base, scale, 4))
    case.batches.append((search.seed(), 0x3000, 2))
    octave_replays(case, code, 112, 32)
    return case


def make_noise2(code):
    """Octave seeds, and a frame whose posteriors collapse through -63 at OFFSET 3 (a decoded frame drifts to
    the all-ones word once the offset takes more than the clamp leaves)."""
    case = Case("noise2", 6, 0, offset=3)
    seed, attempts, above, below = clamped_frame(Searcher(code, "noise2"), code, 300, case.settings, False)
    case.batches.append((seed, 300, 1))
    case.notes.append(f"clamp below -63 on {below} edges, above on {above}, after {attempts} draws")
    octave_replays(case, code, 144, 32)
    return case


def make_noise3(code):
    """Octave seeds at a scale that the decoder fails at, and a frame in which a posterior at +63 meets a negative
    old message."""
    case = Case("noise3", 5, 0, offset=0)
    seed, attempts, above, below = clamped_frame(Searcher(code, "noise3"), code, 660, case.settings, True)
    case.batches.append((seed, 660, 1))
    case.notes.append(f"clamp above +63 on {above} edges, below on {below}, after {attempts} draws")
    octave_replays(case, code, 176, 32, 900)
    return case


def make_noise4(code):
    """Early stop on a codeword that is not all zeros. Every layer holds two valid columns, so each check joins
    two nodes, and OFFSET 0 makes both take the sign of their sum: frames stop at iteration 2 with pairs of ones,
    whose checks read a partial parity of one between their columns."""
    rng = random.Random(SEARCH_SEEDS["noise4"] + 1)
    base = [model.base_entry(j in (2 * l, 2 * l + 1), rng.randrange(model.Z))
            for l in range(model.LAYERS) for j in range(model.COLUMNS)]
    pairs = model.Code(base)
    members = 0
    for check in pairs.checks:
        for v in check:
            members |= 1 << v
    case = Case("noise4", 10, 1, offset=0, code=pairs)
    search = Searcher(pairs, "noise4")
    scale = 1400
    while len(case.batches) < model.TILES:
        seed = search.seed()
        result = search.frame(seed, scale, case.settings)
        if result.stopped_early and result.decisions[-1] & members:
            case.batches.append((seed, scale, 1))
    return case


def record_moves(seed, scale, code, settings, node, step):
    """Whether the capture record changes when the LLR of one node moves by step."""
    channel = model.llrs(seed, scale)
    moved = list(channel)
    moved[node] += step
    first = model.decode(channel, code, *settings)
    second = model.decode(moved, code, *settings)
    return first.captured and (first.unsatisfied, first.oscillation) != (second.unsatisfied, second.oscillation)


def make_noise5(code):
    """The two single-step frames on known tiles: the tie on tile 0 as the first job after reset, the octave-9
    node on tile 4 as the last of the next four."""
    case = Case("noise5", 1, 0)
    _, magnitude = model.noise(TIE_SEED)[TIE_NODE]
    assert TIE_NODE % model.NOISE_LANES == 0 and TIE_SCALE * magnitude == 9 << 17, "rounding tie of lane 0"
    assert record_moves(TIE_SEED, TIE_SCALE, code, case.settings, TIE_NODE, -1)
    uniform = model.threefry(OCTAVE9_SEED, OCTAVE9_NODE)
    assert OCTAVE9_NODE % model.NOISE_LANES == 3 and (uniform >> 53) & 0x3FF == 1, "octave 9 on lane 3"
    assert model.llrs(OCTAVE9_SEED, OCTAVE9_SCALE)[OCTAVE9_NODE] < 0
    assert record_moves(OCTAVE9_SEED, OCTAVE9_SCALE, code, case.settings, OCTAVE9_NODE, -1)
    case.batches.append((TIE_SEED, TIE_SCALE, 1))
    case.batches.append(((OCTAVE9_SEED - 3) & model.MASK64, OCTAVE9_SCALE, 4))
    return case


def straddling_checks(result, code):
    """Checks c of layer 2 whose least |Q| in iteration 1 is below 32 while that of check c + 16 mod 32 is not."""
    posteriors = result.layer_posteriors[1]
    minima = [min(abs(posteriors[v]) for v in code.variables[2][c]) for c in range(model.Z)]
    return [c for c in range(model.Z) if minima[c] < 32 <= minima[c ^ 16]]


def make_noise6(code):
    """Frames whose nodes would drift under a wrong stored minimum. Layers 0 and 1 each hold one of two columns, so
    their checks join one node and always return +31, which lifts every node of both columns to +16 or more. Layer 2
    joins the two columns in pairs and layer 3 is empty. At OFFSET 15 a layer-2 check whose minimum is 16 to 31
    stores a message of 1 to 16, where a stored 31 would pull its other node down by up to 30 in every iteration.
    Each frame decodes and has such a check c while check c + 16 has a minimum of 32 or more."""
    rng = random.Random(SEARCH_SEEDS["noise6"])
    first, second = rng.sample(range(model.COLUMNS), 2)
    base = [0] * (model.LAYERS * model.COLUMNS)
    base[first] = model.base_entry(True, rng.randrange(model.Z))
    base[model.COLUMNS + second] = model.base_entry(True, rng.randrange(model.Z))
    for column in (first, second):
        base[2 * model.COLUMNS + column] = model.base_entry(True, rng.randrange(model.Z))
    drift = model.Code(base)
    case = Case("noise6", 5, 0, offset=15, code=drift)
    search = Searcher(drift, "noise6")
    scale = 1500
    while len(case.batches) < model.TILES:
        seed = search.seed()
        result = model.decode(model.llrs(seed, scale), drift, *case.settings, trace=True)
        checks = straddling_checks(result, drift)
        if result.decoded and checks:
            case.batches.append((seed, scale, 1))
            case.notes.append(f"frame {seed:#018x}: layer-2 checks {checks} below 32 against c + 16")
    return case


MAKERS = {
    "workload": make_workload,
    "capture": make_capture,
    "early": make_early,
    "short1": lambda code: make_short(code, "short1", 1),
    "short2": lambda code: make_short(code, "short2", 2),
    "short3": lambda code: make_short(code, "short3", 3),
    "replay": make_replay,
    "backpressure": make_backpressure,
    "traffic": make_traffic,
    "noise1": make_noise1,
    "noise2": make_noise2,
    "noise3": make_noise3,
    "noise4": make_noise4,
    "noise5": make_noise5,
    "noise6": make_noise6,
}


# REPORT

def summary(case, expected):
    lines = [f"{case.name}: ITER_LIMIT {case.limit}, EARLY_STOP {case.early_stop}, OFFSET {case.offset}"]
    for seed_base, scale, frames in case.batches:
        lines.append(f"  batch seed {seed_base:#018x} scale {scale} frames {frames}")
    if case.replay_scales:
        lines.append(f"  replay scales {case.replay_scales}")
    for (seed, sig), mask, cycles in zip(case.replays, expected.replay_masks, expected.replay_cycles):
        lines.append(f"  replay seed {seed:#018x} signature {sig:#010x} mask {mask:#06x} cycles {cycles}")
    collisions = "depends on tile" if expected.collisions == ALL_ONES else expected.collisions
    lines.append(f"  decoded {expected.decoded} captured {expected.captured} records {len(expected.records)} "
                 f"collisions {collisions} batch frame cycles {expected.batch_cycles}")
    lines.extend(f"  {note}" for note in case.notes)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(MAKERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    base, cycles = choose_base()
    code = model.Code(base)
    print(f"base matrix: {NULL_ENTRIES} null entries, {cycles} 4-cycles, {time.time() - start:.1f} s")
    for layer in range(model.LAYERS):
        row = " ".join("--" if not code.valid(layer, j) else f"{code.shift(layer, j):2d}" for j in range(model.COLUMNS))
        print(f"  layer {layer}: {row}")

    for name in args.names:
        start = time.time()
        case = MAKERS[name](code)
        case_code = case.code or code
        expected = expect(case, case_code)
        write_case(os.path.join(args.out, f"{name}.hex"), case_words(case, case_code, expected))
        print(summary(case, expected))
        print(f"  generated in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
