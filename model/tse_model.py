"""Bit-exact reference model of the Khujand-TSE tile and spine."""

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icdf_table  # noqa: E402

# CODE AND DATAPATH SIZES
N = 1024
Z = 32
LAYERS = 4
COLUMNS = 32
LLR_LIMIT = 15
VALUE_LIMIT = 63
MESSAGE_MAX = 31
NOISE_LANES = 4

# CYCLE COUNTS
LAYER_CYCLES = 42
ITERATION_CYCLES = LAYERS * LAYER_CYCLES
HISTORY_READ_START = 32
HISTORY_READ_CYCLES = 64
CAPTURE_CYCLES = 101
TABLE_CYCLES = 3
REPLAY_HEADER = 105
LIMIT_OUTCOME = 99

# RECORDS AND BUFFERS
RECORD_WORDS = 20
REPLAY_WORDS = 4
SLOTS = 25
TABLE_ENTRIES = 256
COUNT_LIMIT = (1 << 23) - 1
KIND_CAPTURE = 0
KIND_REPLAY = 1
LOG_MARKER = 0x54534531
TILES = 8

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# NOISE

_ROTATIONS = (13, 15, 26, 6, 17, 29, 16, 24)


def threefry_2x32(key, counter0, counter1):
    """Threefry-2x32 with 13 rounds: the 64-bit key on the counter pair, returned as (x0, x1)."""
    k0 = key & MASK32
    k1 = (key >> 32) & MASK32
    k2 = k0 ^ k1 ^ 0x1BD11BDA
    x0 = (counter0 + k0) & MASK32
    x1 = (counter1 + k1) & MASK32
    for r in range(13):
        x0 = (x0 + x1) & MASK32
        rotation = _ROTATIONS[r & 7]
        x1 = ((x1 << rotation) | (x1 >> (32 - rotation))) & MASK32
        x1 ^= x0
        if r == 3:
            x0 = (x0 + k1) & MASK32
            x1 = (x1 + k2 + 1) & MASK32
        elif r == 7:
            x0 = (x0 + k2) & MASK32
            x1 = (x1 + k0 + 2) & MASK32
        elif r == 11:
            x0 = (x0 + k0) & MASK32
            x1 = (x1 + k1 + 3) & MASK32
    return x0, x1


def threefry(seed, n):
    """Uniform bits h = {x1, x0} of node n under the frame seed."""
    x0, x1 = threefry_2x32(seed, n, 0)
    return (x1 << 32) | x0


def table_index(h):
    """Inverse-CDF table index (8k + seg) and interpolation fraction g of a 64-bit h."""
    top = (h >> 31) & MASK32
    octave = 31 if top == 0 else min(31, 32 - top.bit_length())
    fraction = (h >> (51 - octave)) & 0x7FF
    return 8 * octave + (fraction >> 8), fraction & 0xFF


def magnitude(h):
    """Gaussian magnitude of h in units of 2^-10."""
    index, fraction = table_index(h)
    return icdf_table.magnitude(index, fraction)


def quantize(negative, mag, scale):
    """5-bit channel LLR from the sign, the magnitude and the 16-bit scale."""
    product = scale * mag
    y = 6 * (1 << 18) + (-product if negative else product)
    return max(-LLR_LIMIT, min(LLR_LIMIT, (y + (1 << 17)) >> 18))


_noise_cache = {}


def noise(seed):
    """Per-node (negative, magnitude) pairs of a seed, kept for reuse across scales."""
    samples = _noise_cache.get(seed)
    if samples is None:
        samples = []
        for n in range(N):
            h = threefry(seed, n)
            samples.append((h >> 63, magnitude(h)))
        if len(_noise_cache) >= 256:
            _noise_cache.clear()
        _noise_cache[seed] = samples
    return samples


def llrs(seed, scale, lanes=NOISE_LANES):
    """The 1,024 channel LLRs of a frame, assembled from the lanes' outputs."""
    frame = [None] * N
    for cycle, outputs in enumerate(lane_outputs(seed, scale, lanes)):
        for lane, value in enumerate(outputs):
            if value is not None:
                frame[cycle * lanes + lane] = value
    return frame


def load_cycles(lanes=NOISE_LANES):
    return -(-N // lanes)


def lane_outputs(seed, scale, lanes=NOISE_LANES):
    """Lane view of the load: entry t holds lane k's LLR for node tL + k (None past node 1,023)."""
    samples = noise(seed)
    cycles = []
    for t in range(load_cycles(lanes)):
        outputs = []
        for k in range(lanes):
            n = t * lanes + k
            if n < N:
                negative, mag = samples[n]
                outputs.append(quantize(negative, mag, scale))
            else:
                outputs.append(None)
        cycles.append(outputs)
    return cycles


# BASE MATRIX

def base_entry(valid, shift):
    return (0x20 if valid else 0) | (shift & 31)


class Code:
    """Base matrix BASE[32l + j] ([5] valid, [4:0] shift) with its edge index tables."""

    def __init__(self, base):
        if len(base) != LAYERS * COLUMNS:
            raise ValueError("base matrix needs 128 entries")
        self.base = [word & 0x3F for word in base]
        self.columns = []
        self.variables = []
        for layer in range(LAYERS):
            valid = [(j, self.base[32 * layer + j] & 31) for j in range(COLUMNS) if self.base[32 * layer + j] & 0x20]
            self.columns.append([j for j, _ in valid])
            self.variables.append([[32 * j + ((c + shift) & 31) for j, shift in valid] for c in range(Z)])
        self.checks = [self.variables[layer][c] for layer in range(LAYERS) for c in range(Z)]

    def valid(self, layer, column):
        return bool(self.base[32 * layer + column] & 0x20)

    def shift(self, layer, column):
        return self.base[32 * layer + column] & 31

    def unsatisfied(self, bits):
        """128-bit map of checks (32l + c) whose decisions xor to 1, from a list of 1,024 bits."""
        result = 0
        for check, members in enumerate(self.checks):
            parity = 0
            for v in members:
                parity ^= bits[v]
            if parity:
                result |= 1 << check
        return result


# DECODER

@dataclass
class CheckState:
    """Stored check-node state of one check: minima after the offset, index and signs."""
    min1: int
    min2: int
    index: int
    signs: list
    parity: int


@dataclass
class FrameResult:
    iterations: int
    decoded: bool
    captured: bool
    stopped_early: bool
    decisions: list                     # d(0) .. d(i) as 1,024-bit ints
    posteriors: list                    # P after each iteration, P[0] the channel LLRs
    unsatisfied: int = 0                # 128-bit map of d(i)
    oscillation: int = 0                # 1,024-bit map
    layer_posteriors: list = field(default_factory=list)
    states: list = field(default_factory=list)
    satisfied_at_start: list = field(default_factory=list)  # S of iteration k satisfies every check
    changed: list = field(default_factory=list)             # layers 0 to 2 of iteration k changed a decision

    @property
    def signature(self):
        return signature_of_maps(self.oscillation, self.unsatisfied)


def bits_to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return value


def decide(posteriors):
    return [1 if p < 0 else 0 for p in posteriors]


def decode(channel, code, limit, offset, early_stop, trace=False):
    """Layered offset min-sum on one frame. With trace, the posteriors after every layer and the check states are kept."""
    if not 1 <= limit <= 63:
        raise ValueError("ITER_LIMIT must be 1 to 63")
    if not isinstance(code, Code):
        code = Code(code)
    offset &= 15
    P = list(channel)
    bits = decide(P)
    history = [bits_to_int(bits)]
    posteriors = [list(P)]
    layer_posteriors = []
    states = []
    state = [[None] * Z for _ in range(LAYERS)]
    iterations = 0
    stopped = False
    satisfied_at_start = []
    changes = []

    for iteration in range(1, limit + 1):
        start_satisfied = code.unsatisfied(bits) == 0
        changed = False
        for layer in range(LAYERS):
            columns = code.columns[layer]
            layer_state = state[layer]
            for c in range(Z):
                members = code.variables[layer][c]
                old = layer_state[c] if iteration > 1 else None

                # variable-to-check values
                if old is None:
                    q = [P[v] for v in members]
                else:
                    min1 = old.min1
                    min2 = old.min2
                    index = old.index
                    parity = old.parity
                    signs = old.signs
                    q = []
                    for position, v in enumerate(members):
                        mag = min2 if columns[position] == index else min1
                        value = P[v] - (-mag if parity ^ signs[position] else mag)
                        if value > VALUE_LIMIT:
                            value = VALUE_LIMIT
                        elif value < -VALUE_LIMIT:
                            value = -VALUE_LIMIT
                        q.append(value)

                # minima in column order
                m1 = VALUE_LIMIT
                m2 = VALUE_LIMIT
                index = 0
                parity = 0
                signs = []
                for position, value in enumerate(q):
                    if value < 0:
                        mag = -value
                        signs.append(1)
                        parity ^= 1
                    else:
                        mag = value
                        signs.append(0)
                    if mag < m1:
                        m2 = m1
                        m1 = mag
                        index = columns[position]
                    elif mag < m2:
                        m2 = mag
                min1 = min(m1 - offset if m1 > offset else 0, MESSAGE_MAX)
                min2 = min(m2 - offset if m2 > offset else 0, MESSAGE_MAX)
                layer_state[c] = CheckState(min1, min2, index, signs, parity)

                # posterior write-back
                for position, v in enumerate(members):
                    mag = min2 if columns[position] == index else min1
                    value = q[position] + (-mag if parity ^ signs[position] else mag)
                    if value > VALUE_LIMIT:
                        value = VALUE_LIMIT
                    elif value < -VALUE_LIMIT:
                        value = -VALUE_LIMIT
                    if layer < 3 and (value < 0) != (P[v] < 0):
                        changed = True
                    P[v] = value
            if trace:
                layer_posteriors.append(list(P))
                states.append([CheckState(s.min1, s.min2, s.index, list(s.signs), s.parity) for s in layer_state])

        iterations = iteration
        satisfied_at_start.append(start_satisfied)
        changes.append(changed)
        bits = decide(P)
        history.append(bits_to_int(bits))
        posteriors.append(list(P))
        if early_stop and start_satisfied and not changed:
            stopped = True
            break

    unsatisfied = code.unsatisfied(bits)
    decoded = stopped or unsatisfied == 0
    return FrameResult(iterations, decoded, not decoded, stopped, history, posteriors, unsatisfied,
                       oscillation_map(history, iterations), layer_posteriors, states, satisfied_at_start, changes)


def oscillation_map(history, i):
    """Nodes whose decision changed at least twice among d(max(0, i - 3)) to d(i)."""
    t3 = history[i - 1] ^ history[i]
    t2 = history[i - 2] ^ history[i - 1] if i >= 2 else 0
    t1 = history[i - 3] ^ history[i - 2] if i >= 3 else 0
    return (t1 & t2) | (t1 & t3) | (t2 & t3)


# SIGNATURE

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32(data):
    """CRC-32 of IEEE 802.3, reflected, initial value and final xor all ones."""
    crc = MASK32
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ MASK32


def words_to_bytes(words):
    return b"".join((word & MASK64).to_bytes(8, "little") for word in words)


def map_words(value, count):
    return [(value >> (64 * m)) & MASK64 for m in range(count)]


def signature_bytes(record):
    """The 144 bytes covered by the signature: oscillation words 4 to 19, then check words 2 and 3."""
    return words_to_bytes(record[4:20] + record[2:4])


def signature(record):
    return crc32(signature_bytes(record))


def signature_of_maps(oscillation, unsatisfied):
    return crc32(words_to_bytes(map_words(oscillation, 16) + map_words(unsatisfied, 2)))


# RECORDS

def header(sig, scale, limit, kind, tile=0):
    return (sig & MASK32) | ((scale & 0xFFFF) << 32) | ((limit & 63) << 48) | ((kind & 3) << 54) | ((tile & 7) << 56)


def capture_record(seed, scale, limit, result, tile=0):
    """The 20-word capture record of a captured frame."""
    body = map_words(result.unsatisfied, 2) + map_words(result.oscillation, 16)
    sig = crc32(words_to_bytes(body[2:] + body[:2]))
    return [header(sig, scale, limit, KIND_CAPTURE, tile), seed & MASK64] + body


def replay_record(sig, seed, smallest, limit, mask, scales_run, cycles, tile=0):
    return [header(sig, smallest, limit, KIND_REPLAY, tile), seed & MASK64,
            (mask & 0xFFFF) | ((scales_run & 31) << 16), cycles & MASK32]


def record_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# OCCURRENCE TABLE

class OccurrenceTable:
    """256 entries: [63] valid, [62:39] signature[31:8], [38:16] count, [15:0] scale of the first capture."""

    def __init__(self):
        self.entries = [0] * TABLE_ENTRIES
        self.collisions = 0

    def update(self, sig, scale):
        """Apply one capture. Returns 'fill', 'hit' or 'collision'."""
        index = sig & 0xFF
        tag = (sig >> 8) & 0xFFFFFF
        entry = self.entries[index]
        if not entry >> 63:
            self.entries[index] = (1 << 63) | (tag << 39) | (1 << 16) | (scale & 0xFFFF)
            return "fill"
        if (entry >> 39) & 0xFFFFFF == tag:
            count = (entry >> 16) & COUNT_LIMIT
            if count < COUNT_LIMIT:
                count += 1
            self.entries[index] = (entry & ~(COUNT_LIMIT << 16)) | (count << 16)
            return "hit"
        self.collisions = (self.collisions + 1) & MASK32
        return "collision"


# CYCLE COUNTS

def frame_cycles(iterations, lanes=NOISE_LANES):
    return load_cycles(lanes) + ITERATION_CYCLES * iterations


def replay_cycles(frame_cycle_list):
    return sum(frame_cycle_list) + REPLAY_HEADER


# TILE JOBS

def decode_frame(seed, scale, code, limit, offset, early_stop, lanes=NOISE_LANES):
    return decode(llrs(seed, scale, lanes), code, limit, offset, early_stop)


def replay(seed, sig, scales, code, limit, offset, early_stop, lanes=NOISE_LANES, tile=0):
    """Replay job: the seed at every scale of the list. Returns the result record and the per-scale frame results."""
    if not 1 <= len(scales) <= 16:
        raise ValueError("REPLAY_LEN must be 1 to 16")
    if not isinstance(code, Code):
        code = Code(code)
    mask = 0
    smallest = None
    cycles = []
    results = []
    for position, scale in enumerate(scales):
        result = decode_frame(seed, scale, code, limit, offset, early_stop, lanes)
        results.append(result)
        cycles.append(frame_cycles(result.iterations, lanes))
        if result.captured and result.signature == sig:
            mask |= 1 << position
            if smallest is None or scale < smallest:
                smallest = scale
    record = replay_record(sig, seed, smallest or 0, limit, mask, len(scales), replay_cycles(cycles), tile)
    return record, results


# LOG PORT

def log_beats(record, tile):
    """128-bit beats of one record on the log port: the header beat, then the data beats with the tile filled in."""
    words = list(record)
    kind = record_field(words[0], 54, 2)
    words[0] = (words[0] & ~(7 << 56)) | ((tile & 7) << 56)
    data = len(words) // 2
    beats = [(LOG_MARKER << 96) | (data << 88) | (kind << 80) | ((tile & 7) << 72)]
    for b in range(data):
        beats.append((words[2 * b] & MASK64) | ((words[2 * b + 1] & MASK64) << 64))
    return beats


# DISPATCH

class Dispatcher:
    """Round-robin over the tiles that can take a job, starting after the tile last served."""

    def __init__(self, tiles=TILES):
        self.tiles = tiles
        self.last = tiles - 1

    def choose(self, ready):
        for step in range(1, self.tiles + 1):
            tile = (self.last + step) % self.tiles
            if ready[tile]:
                self.last = tile
                return tile
        return None


def sequential_assignment(batch_sizes, tiles=TILES):
    """Tile of every frame for batches run one after another from a core reset, None where it depends on timing.

    A batch starts with every tile idle, so its first eight frames go to consecutive tiles. Later frames of a
    batch go wherever a queue frees first, which the model does not predict, and the round-robin pointer is
    unknown from then on."""
    dispatcher = Dispatcher(tiles)
    known = True
    assignment = []
    for size in batch_sizes:
        batch = []
        for frame in range(size):
            batch.append(dispatcher.choose([True] * tiles) if known and frame < tiles else None)
        known = known and size <= tiles
        assignment.append(batch)
    return assignment


# TILE TIMELINE

@dataclass
class JobTiming:
    kind: int
    load_start: int
    frame_ends: list
    history_read: tuple = None
    header_write: int = None
    table_read: int = None
    table_write: int = None


class TileTimeline:
    """Cycle timing of one tile's jobs with the capture-buffer slots, for a given record drain.

    drain(ready_cycle, words) gives the cycle in which a record whose header is written in ready_cycle has its last
    word sent. The default keeps every record, as with the log port held off."""

    def __init__(self, lanes=NOISE_LANES, drain=None):
        self.lanes = lanes
        self.drain = drain or (lambda ready, words: None)
        self.free_at = []                   # cycle each occupied slot frees, None while it holds a record
        self.time = 0
        self.jobs = []
        self.stalled = False

    def _slots_in_use(self, cycle):
        return sum(1 for free in self.free_at if free is None or free > cycle)

    def _reserve(self, earliest):
        """Earliest cycle from earliest at which a slot can be reserved, None if never."""
        cycle = earliest
        if self._slots_in_use(cycle) < SLOTS:
            return cycle
        pending = sorted(free for free in self.free_at if free is not None and free > cycle)
        in_use = self._slots_in_use(cycle)
        for free in pending:
            in_use -= 1
            if in_use < SLOTS:
                return free
        return None

    def run_decode(self, iterations, captured, available=0, stopped=True):
        start = self._reserve(max(self.time, available))
        if start is None:
            self.stalled = True
            return None
        slot = len(self.free_at)
        self.free_at.append(None)
        end = start + frame_cycles(iterations, self.lanes)
        timing = JobTiming(KIND_CAPTURE, start, [end])
        if captured:
            timing.history_read = (end + HISTORY_READ_START, end + HISTORY_READ_START + HISTORY_READ_CYCLES - 1)
            timing.header_write = end + CAPTURE_CYCLES
            timing.table_read = end + CAPTURE_CYCLES
            timing.table_write = end + CAPTURE_CYCLES + TABLE_CYCLES - 1
            self.free_at[slot] = self.drain(timing.header_write, RECORD_WORDS)
        elif stopped:
            # The finishing frame still counts at its end cycle, so the slot is free from the cycle after.
            self.free_at[slot] = end + 1
        else:
            # A frame decoded at its limit is known only once its unsatisfied-check map is complete.
            self.free_at[slot] = end + LIMIT_OUTCOME + 1
        self.time = end
        self.jobs.append(timing)
        return timing

    def run_replay(self, iteration_list, available=0):
        start = self._reserve(max(self.time, available))
        if start is None:
            self.stalled = True
            return None
        slot = len(self.free_at)
        self.free_at.append(None)
        ends = []
        cycle = start
        for iterations in iteration_list:
            cycle += frame_cycles(iterations, self.lanes)
            ends.append(cycle)
        timing = JobTiming(KIND_REPLAY, start, ends, header_write=cycle + REPLAY_HEADER)
        self.free_at[slot] = self.drain(timing.header_write, REPLAY_WORDS)
        self.time = cycle
        self.jobs.append(timing)
        return timing


# FRAME DUMP

def read_case(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Dump one frame as the model runs it, with a case file's settings.")
    parser.add_argument("case", help="tests/cases/NAME.hex")
    parser.add_argument("seed", type=lambda text: int(text, 0))
    parser.add_argument("scale", type=lambda text: int(text, 0))
    parser.add_argument("--lanes", type=int, default=NOISE_LANES)
    parser.add_argument("--layers", action="store_true", help="posteriors after every layer")
    args = parser.parse_args(argv)

    words = read_case(args.case)
    limit, early_stop, offset = words[1], words[2], words[3]
    code = Code(words[64:192])
    channel = llrs(args.seed, args.scale, args.lanes)
    result = decode(channel, code, limit, offset, early_stop, trace=args.layers)

    print(f"seed {args.seed:#018x} scale {args.scale} ITER_LIMIT {limit} EARLY_STOP {early_stop} OFFSET {offset}")
    print("llr " + " ".join(str(value) for value in channel))
    for k, decisions in enumerate(result.decisions):
        print(f"d({k}) {decisions:0256x}")
    for index, posteriors in enumerate(result.layer_posteriors):
        print(f"P iteration {index // LAYERS + 1} layer {index % LAYERS} " + " ".join(str(p) for p in posteriors))
    outcome = "stopped" if result.stopped_early else ("decoded" if result.decoded else "captured")
    print(f"{outcome} after {result.iterations} iterations, FRAME_CYCLES {frame_cycles(result.iterations, args.lanes)}")
    if result.captured:
        for w, word in enumerate(capture_record(args.seed, args.scale, limit, result)):
            print(f"record {w:2d} {word:016x}")


if __name__ == "__main__":
    main(sys.argv[1:])
