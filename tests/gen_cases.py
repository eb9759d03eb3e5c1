"""Generates tests/cases/, the stimulus and expected streams of the top-level testbench.

Run from the repository root as `python3 tests/gen_cases.py`. Each case is built here as draw
packets and an index memory image, and model/iw_model.py gives the requests, wave beats,
records and counters that the bench expects. Every case is a set of $readmemh files named
after it (.meta, .draw, .mem, .req, .wave, .rec). A case whose setup checks the vertices
behind each record's slots also has a .tri file, and one whose rate is measured over whole
instances has a .inst file with the first record of every instance.
"""

import bisect
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import iw_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
SUFFIXES = (".meta", ".draw", ".mem", ".req", ".wave", ".rec", ".tri", ".inst")
LIST, STRIP, FAN = model.LIST, model.STRIP, model.FAN
WORD_MASK = (1 << 43) - 1
CHUNK_WORDS = 16
BATCH_LANES = 27
LIVE_RESET_DRAWS = 12
COUNTER_NAMES = ("PACKET_ERRORS", "DRAWS", "REQUESTS", "TRIANGLES", "WAVE_BEATS",
                 "LANES0", "LANES1", "BATCHES0", "BATCHES1")


# PACKETS

def packet_a(address, count, topology, size, restart, ignored=0):
    payload = address | count << 48 | topology << 80 | (size == 4) << 82 | restart << 83
    return 1 << 92 | payload | (ignored & 0xFF) << 84


def packet_b(base, instances, start, ignored=0):
    payload = base | instances << 32 | start << 48
    return 2 << 92 | payload | (ignored & 0xFFFFFFF) << 64


# CASE

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.memory = {}
        self.phases = []
        self.next_word = 0x1000
        self.triangles = False
        self.instances = False

    def phase(self, provoking_last=True):
        self.phases.append({"packets": [], "provoking_last": provoking_last})

    def packets(self, packets):
        self.phases[-1]["packets"].extend(packets)

    def place(self, indices, size, word=None):
        """Writes an index buffer and returns its byte address."""
        per_word = 32 // size
        words = (len(indices) + per_word - 1) // per_word
        if word is None:
            word = self.next_word
            self.next_word += words + self.random.randrange(1, 4)

        # Junk past the last index must be ignored
        padded = list(indices)
        while len(padded) % per_word:
            padded.append(self.random.choice([(1 << (8 * size)) - 1, self.random.getrandbits(8 * size)]))

        for w in range(words):
            value = 0
            for j, index in enumerate(padded[w * per_word:(w + 1) * per_word]):
                value |= index << (8 * size * j)
            self.memory[(word + w) & WORD_MASK] = value
        return (word << 5) & ((1 << 48) - 1)

    def draw(self, indices, topology, size=2, restart=0, base=0, instances=1, start=0,
             word=None, address=None):
        if address is None:
            address = self.place(indices, size, word)
        junk = self.random.getrandbits(28)
        self.packets([packet_a(address, len(indices), topology, size, restart, junk),
                      packet_b(base, instances, start, junk)])

    def random_draw(self, length=None, topology=None):
        rng = self.random
        topology = rng.choice([LIST, STRIP, FAN]) if topology is None else topology
        size = rng.choice([2, 4])
        restart = int(rng.random() < 0.4)
        if length is None:
            length = rng.choice([rng.randrange(3, 40), rng.randrange(40, 300),
                                 rng.randrange(300, 700)])
        indices = vertex_pattern(rng, topology, length, size, restart)
        base = rng.choice([0, rng.getrandbits(32), 0xFFFF_FFF0 - rng.randrange(64)])
        instances = rng.choice([1, 1, 1, 2, 3])
        start = rng.choice([0, rng.getrandbits(16), 0xFFFF])
        self.draw(indices, topology, size, restart, base, instances, start)


def vertex_pattern(rng, topology, length, size, restart):
    """Index streams with the reuse of real meshes, and restarts when enabled."""
    limit = (1 << (8 * size)) - 2
    origin = rng.randrange(0, max(1, min(limit, 60000) - 4 * length))
    style = rng.choice(["sequential", "grid", "window"]) if topology == LIST else "sequential"
    indices = []

    if style == "grid":
        columns = rng.randrange(4, 24)
        cell = 0
        while len(indices) < length:
            row, column = divmod(cell, columns - 1)
            corner = origin + row * columns + column
            indices += [corner, corner + 1, corner + columns, corner + 1, corner + columns + 1,
                        corner + columns]
            cell += 1
        indices = indices[:length]
    elif style == "window":
        for k in range(length):
            indices.append(origin + k // 2 + rng.randrange(16))
    else:
        for k in range(length):
            indices.append(origin + k if rng.random() > 0.05 else origin + rng.randrange(length))

    indices = [min(index, limit) for index in indices]
    all_ones = (1 << (8 * size)) - 1
    for k in range(length):
        if restart and rng.random() < 0.03:
            indices[k] = all_ones
        elif not restart and rng.random() < 0.01:
            indices[k] = all_ones
    return indices


# CHUNK EDGES

def chunk_edges(count, size):
    """Index positions at which the second and later chunks of an instance start, by the model's cut."""
    per_word = 32 // size
    words = (count + per_word - 1) // per_word
    edges = []
    word = 0
    for chunk_words in model.chunk_sizes(words)[:-1]:
        word += chunk_words
        edges.append(word * per_word)
    return edges


def on_grid(edge, size):
    return edge % (CHUNK_WORDS * 32 // size) == 0


# EXPECTED STREAMS

def expected(case):
    """Runs the model on every phase's prefix, since a phase's streams extend the last one's."""
    memory = case.memory

    def read(address):
        if address not in memory:
            raise KeyError(f"{case.name}: word {address:x} read outside the image")
        return memory[address]

    packets = []
    records = []
    ends = []
    result = None
    for phase in case.phases:
        packets += phase["packets"]
        draws, errors = model.packets_to_draws(packets)
        result = model.run(draws, read, phase["provoking_last"], BATCH_LANES, errors)
        records += result.records[len(records):]
        ends.append([len(packets), len(result.requests), len(result.wave_beats(0)),
                     len(result.wave_beats(1)), len(result.records)]
                    + [result.counters[name] for name in COUNTER_NAMES])
    return packets, result, records, ends


def write_lines(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] or ["0" * digits]
    path.write_text("\n".join(lines) + "\n")


def chunk_instances(packets):
    """The instance of every chunk, in chunk order."""
    draws, _ = model.packets_to_draws(packets)
    instance_of = []
    for draw in draws:
        size = 4 if draw["index_size"] else 2
        chunks = len(model.chunk_sizes((draw["index_count"] * size + 31) // 32))
        for i in range(draw["instance_count"]):
            instance_of.append([(draw["start_instance"] + i) & 0xFFFF] * chunks)
    return instance_of


def record_triangles(packets, result):
    """The instance and the three vertices of every record, in API order."""
    instance_of = [instance for chunks in chunk_instances(packets) for instance in chunks]
    return [instance_of[chunk] << 96 | c << 64 | b << 32 | a
            for chunk, (a, b, c) in result.triangles]


def instance_starts(packets, result):
    """For every instance, the number of records before its first one."""
    chunk_numbers = [chunk for chunk, _ in result.triangles]
    starts = []
    first_chunk = 0
    for chunks in chunk_instances(packets):
        starts.append(bisect.bisect_left(chunk_numbers, first_chunk))
        first_chunk += len(chunks)
    return starts


def write(case):
    """The .meta file holds seven header words (packets, memory words, requests, beats of pipe 0
    and of pipe 1, records, phases) and then, for each phase, its five ends and nine counters."""
    packets, result, records, ends = expected(case)
    beats = result.wave_beats(0) + result.wave_beats(1)
    header = [len(packets), len(case.memory), len(result.requests), len(result.wave_beats(0)),
              len(result.wave_beats(1)), len(records), len(case.phases)]
    meta = header + [value for end in ends for value in end]

    stem = CASES / case.name
    write_lines(stem.with_suffix(".meta"), meta, 8)
    write_lines(stem.with_suffix(".draw"), packets, 24)
    write_lines(stem.with_suffix(".mem"),
                [address << 256 | data for address, data in sorted(case.memory.items())], 75)
    write_lines(stem.with_suffix(".req"), [bank << 43 | address for address, bank in result.requests],
                11)
    write_lines(stem.with_suffix(".wave"), beats, 72)
    write_lines(stem.with_suffix(".rec"), records, 9)
    if case.triangles:
        write_lines(stem.with_suffix(".tri"), record_triangles(packets, result), 28)
    if case.instances:
        starts = instance_starts(packets, result)
        write_lines(stem.with_suffix(".inst"), [len(starts)] + starts, 8)
    print(f"{case.name}: {len(packets)} packets, {len(case.memory)} words, "
          f"{len(result.requests)} requests, {len(beats)} beats, {len(records)} records, "
          f"{len(case.phases)} phases")
    return result


# CUT COVERAGE

def cut_positions(result):
    """Each cut for lack of lanes as (group position, misses, free lanes) of its triangle.

    A cut on the last triangle of a chunk, where the batch closes twice in one group, is also
    noted as ("end", group position)."""
    chunks = {}
    for chunk, vertices in result.triangles:
        chunks.setdefault(chunk, []).append(vertices)

    found = set()
    for triangles in chunks.values():
        lanes = set()
        for t, vertices in enumerate(triangles):
            distinct = set(vertices)
            misses = len(distinct - lanes)
            if len(lanes) + misses > BATCH_LANES:
                found.add((3 * t % 4, misses, BATCH_LANES - len(lanes)))
                if t == len(triangles) - 1:
                    found.add(("end", 3 * t % 4))
                lanes = set()
            lanes |= distinct
    return found


def cut_draws(case):
    """Single-chunk draws, kept while they add a cut position not seen before."""
    wanted = {(p, m, f) for p in range(4) for m in (1, 2, 3) for f in range(m)}
    wanted |= {("end", p) for p in range(4)}
    seen = set()
    rng = case.random
    for attempt in range(2000):
        if seen == wanted:
            break
        topology = rng.choice([LIST, LIST, STRIP, FAN])
        reuse = rng.random() * 0.6
        vertex = rng.randrange(1000)
        indices = []
        length = rng.randrange(120, 256)
        while len(indices) < length:
            if indices and rng.random() < reuse:
                indices.append(rng.choice(indices[-12:]))
            else:
                vertex += 1
                indices.append(vertex)
        trial = Case("trial", attempt)
        trial.memory = dict(case.memory)
        trial.phase()
        trial.draw(indices, topology, 2, word=case.next_word)
        _, result, _, _ = expected(trial)
        new = cut_positions(result) - seen
        if new:
            seen |= new
            case.draw(indices, topology, 2)
    missing = wanted - seen
    if missing:
        raise SystemExit(f"cut positions not reached: {sorted(missing)}")


# RESTART ACROSS CHUNK BOUNDARIES

def boundary_draws(case, size, length, befores, afters):
    """A list, a strip and a fan on one buffer whose chunk boundaries see restarts nearby.

    Boundary k has a run of befores[k] vertices just before it (after a restart) and a
    restart afters[k] indices after it. Five vertices end the buffer, and the rest of it is
    restarts, which keeps the triangle count low."""
    all_ones = (1 << (8 * size)) - 1
    indices = [all_ones] * length
    vertex = case.random.randrange(5000)
    for boundary, before, after in zip(chunk_edges(length, size), befores, afters):
        for position in range(boundary - before, boundary + after):
            indices[position] = vertex
            vertex += 1
    indices[-5:] = [vertex + k for k in range(5)]
    address = case.place(indices, size)
    for topology in (LIST, STRIP, FAN):
        case.draw(indices, topology, size, restart=1, base=case.random.getrandbits(32),
                  address=address)


def all_ones_draws(case, size):
    """A list, a strip and a fan on one buffer whose all-ones indices are vertices, with restart off.

    The all-ones index is the fan's hub, the last index before the first chunk boundary, the
    one before last ahead of the second, and sits in the middle of the last word ahead of the
    third, where a list's phase depends on it."""
    per_chunk = CHUNK_WORDS * 32 // size
    per_word = 32 // size
    all_ones = (1 << (8 * size)) - 1
    origin = case.random.randrange(1000, 20000)
    length = 4 * per_chunk + 5
    edges = chunk_edges(length, size)
    indices = [origin + k for k in range(length)]
    for position in (0, edges[0] - 1, edges[1] - 2, edges[2] - per_word // 2 - 1):
        indices[position] = all_ones
    address = case.place(indices, size)
    for topology in (LIST, STRIP, FAN):
        case.draw(indices, topology, size, restart=0, base=case.random.getrandbits(32),
                  address=address)


def moved_edge_draws(case, size, length):
    """Lists, strips and fans of two chunks that share one instance's words, with restarts at
    the two indices on either side of the boundary between them, alone and in pairs."""
    edge = chunk_edges(length, size)[-1]
    if on_grid(edge, size):
        raise SystemExit(f"{length} indices of {size} bytes leave the boundary on the 16-word grid")
    origin = case.random.randrange(1000, 20000)
    all_ones = (1 << (8 * size)) - 1
    for restarts in ([-2], [-1], [0], [1], [-2, -1], [-1, 0]):
        indices = [origin + k for k in range(length)]
        for offset in restarts:
            indices[edge + offset] = all_ones
        address = case.place(indices, size)
        for topology in (LIST, STRIP, FAN):
            case.draw(indices, topology, size, restart=1, base=case.random.getrandbits(32),
                      address=address)


def reuse_lists(case, count, length):
    """Lists whose indices repeat recent ones at random, in both sizes.

    Batches then close every few groups, faster than the launcher sends them, and cut at every
    lane count, so the match stall meets full close registers."""
    rng = case.random
    for _ in range(count):
        reuse = rng.uniform(0.15, 0.45)
        vertex = rng.randrange(1000)
        indices = []
        while len(indices) < length:
            if indices and rng.random() < reuse:
                indices.append(rng.choice(indices[-12:]))
            else:
                vertex += 1
                indices.append(vertex)
        case.draw(indices, LIST, rng.choice([2, 4]))


# CASES

def build_workload():
    case = Case("workload", 11)
    case.phase()
    for _ in range(14):
        case.random_draw()
    return case


def build_strip():
    case = Case("strip", 12)
    case.phase()
    indices = [200 + k for k in range(8000)]
    case.draw(indices, STRIP, 4, base=0x100, instances=2, start=7)
    return case


def build_fan():
    case = Case("fan", 13)
    case.phase()
    indices = [40 + k for k in range(8000)]
    case.draw(indices, FAN, 2, base=0x20000, instances=2, start=3)
    return case


def build_list():
    case = Case("list", 14)
    case.phase()
    indices = [3000 + k for k in range(3072)]
    case.draw(indices, LIST, 4, instances=4, start=1)
    return case


def build_latency():
    case = Case("latency", 15)
    for indices, topology, size in (([5, 6, 7], LIST, 2), ([9, 10, 11, 12], LIST, 4),
                                    (list(range(100, 140)), STRIP, 4),
                                    (list(range(60, 80)), FAN, 2)):
        case.phase()
        case.draw(indices, topology, size, base=0x1000)
    return case


def build_chunks():
    case = Case("chunks", 16)
    case.phase(provoking_last=True)

    # Empty chunks, and a 16-bit list whose shared tail leaves none
    case.draw([10 + k for k in range(257)], LIST, 2)
    case.draw([30 + k for k in range(257)], LIST, 4)
    case.draw([1, 2], LIST, 2)
    case.draw([3, 4], STRIP, 4, instances=2)
    strip = [500 + k for k in range(256)] + [0xFFFF] * 256 + [900 + k for k in range(40)]
    case.draw(strip, STRIP, 2, restart=1)
    case.draw([20 + k for k in range(129)], LIST, 4)

    # Restart near the chunk boundaries, every distance in 32-bit draws with an odd chunk count,
    # a few in 16-bit ones whose last boundary is moved by the shared tail
    befores = [0, 1, 2, 3, 4, 5, 6, 7, 8]
    afters = [3, 0, 1, 2, 3, 0, 1, 2, 3]
    boundary_draws(case, 4, 10 * 128 + 5, befores, afters)
    boundary_draws(case, 2, 3 * 256 + 5, [1, 5, 2], [2, 0, 1])

    # Restarts at and next to the moved boundary of short even-count draws
    moved_edge_draws(case, 2, 300)
    moved_edge_draws(case, 4, 140)

    # All-ones vertices with restart off, where the chunk context carries them
    all_ones_draws(case, 2)
    all_ones_draws(case, 4)

    # Restart early in a long 16-bit list, so the later chunks start mid-sequence
    indices = [2000 + k for k in range(300)]
    indices[10] = 0xFFFF
    case.draw(indices, LIST, 2, restart=1)

    # Cuts at every position of a group
    cut_draws(case)

    # Cuts while the close registers are full
    reuse_lists(case, 16, 600)

    # Addresses, vertices and instances that wrap
    case.draw([k for k in range(40)], STRIP, 4, base=0xFFFF_FFF0, instances=3, start=0xFFFE,
              word=WORD_MASK - 1)
    return case


def build_instanced():
    case = Case("instanced", 17)
    case.phase()
    case.draw([30, 31, 32, 33], STRIP, 2, base=0x5000, instances=200, start=0xFFA0)

    # Dispatch stopped, so the closed batches fill every batch descriptor
    case.phase()
    case.draw([30, 31, 32, 33], STRIP, 2, base=0x9000, instances=300, start=0x0040)
    return case


def build_stall():
    case = Case("stall", 18)
    case.phase()
    case.draw([100 + k for k in range(300)], STRIP, 4)
    for _ in range(4):
        case.random_draw(length=200)
    case.draw([6000 + k for k in range(400)], FAN, 2)
    for _ in range(3):
        case.random_draw(length=150)

    # Two setup slots, then one, for the chunk protocol's counterexamples
    case.phase()
    case.draw([20 + k for k in range(100)], STRIP, 2)
    case.draw([40 + k for k in range(12)], LIST, 2)
    case.phase()
    case.draw([70 + k for k in range(300)], STRIP, 2)
    restarts = [0xFFFF] * 256 + [900 + k for k in range(344)]
    case.draw(restarts, LIST, 2, restart=1)
    case.draw([1900 + k for k in range(600)], LIST, 2, restart=1)
    case.draw([5, 6, 7] * 85 + [5], STRIP, 2)
    return case


def build_errors():
    case = Case("errors", 19)
    case.phase()
    rng = case.random
    good = [400 + k for k in range(60)]

    case.packets([packet_b(0, 1, 0)])
    case.packets([0xF << 92, 0])
    case.draw(good, STRIP, 2)
    address = case.place(good, 2)
    case.packets([packet_a(address, 30, LIST, 2, 0), packet_a(address, 60, FAN, 2, 0),
                  packet_b(7, 1, 0)])
    case.packets([packet_a(address, 60, STRIP, 2, 0), 3 << 92, 0x5 << 92, packet_b(0, 2, 9)])
    case.packets([packet_a(address + 4, 60, STRIP, 2, 0), packet_b(0, 1, 0)])
    case.packets([packet_a(address + 16, 0, LIST, 2, 0), packet_b(0, 1, 0)])
    case.packets([packet_a(address, 60, 3, 2, 0), packet_b(0, 1, 0)])
    case.packets([packet_a(address, 0, LIST, 2, 0), packet_b(0, 1, 0)])
    case.packets([packet_a(address, 60, LIST, 2, 0), packet_b(0, 0, 0)])
    case.random_draw(length=120)
    case.packets([packet_b(0, 1, 0), packet_b(0, 1, 0)])
    case.random_draw(length=200)
    case.packets([packet_a(address, 45, FAN, 2, 1)])
    for _ in range(3):
        case.packets([rng.getrandbits(92) | rng.choice([0, 4, 7, 0xE]) << 92])
    case.packets([packet_b(0x10, 1, 4)])
    case.draw(good, LIST, 2)
    return case


def build_registers():
    case = Case("registers", 20)
    case.phase(provoking_last=False)
    case.draw([700 + k for k in range(300)], STRIP, 2)
    case.draw([800 + k for k in range(200)], FAN, 4)
    for _ in range(2):
        case.random_draw(length=150)
    case.phase(provoking_last=False)
    case.random_draw(length=200)
    case.packets([0x7 << 92])
    case.phase(provoking_last=True)
    case.draw([50 + k for k in range(100)], FAN, 2)
    case.random_draw(length=200)

    # Draws held in the queue while L2 takes no request
    case.phase()
    for k in range(6):
        case.draw([1200 + 40 * k + j for j in range(12 + 3 * k)], LIST, 2)

    # Three setup slots
    case.phase()
    case.draw([1500 + k for k in range(300)], STRIP, 2)
    case.draw([1900 + k for k in range(60)], LIST, 4)
    case.draw([2100 + k for k in range(100)], FAN, 2)

    # Credits held back and CREDIT_STALLS cleared while it counts
    case.phase()
    case.draw([2400 + k for k in range(600)], STRIP, 2)

    # Records gone and a wave still waiting
    case.phase()
    case.draw([3100 + k for k in range(30)], LIST, 4)
    return case


def build_core_reset():
    first = Case("core_reset_a", 21)
    first.phase(provoking_last=False)
    first.draw([100 + k for k in range(600)], STRIP, 4)

    # Short draws keep the command processor offering when the reset lands
    for _ in range(30):
        first.random_draw(length=first.random.randrange(20, 60))
    first.draw([3000 + k for k in range(450)], LIST, 2)
    first.draw([500 + k for k in range(400)], FAN, 2)

    # CONTROL keeps provoking first through the reset
    second = Case("core_reset_b", 22)
    second.phase(provoking_last=False)
    second.draw([7 + k for k in range(300)], STRIP, 2)
    for _ in range(3):
        second.random_draw(length=150)
    return [first, second]


def build_register_reset():
    case = Case("reg_reset", 23)
    case.phase(provoking_last=False)
    case.draw([100 + k for k in range(600)], STRIP, 4)
    for _ in range(5):
        case.random_draw(length=150)
    return case


def build_chunk_context():
    """Sequences that enter chunk 3 with a count since the last restart whose phase alone is
    ambiguous (0 against 6 or a running count, 1 against 7), for strips and fans of both sizes.

    The 832 16-bit and 416 32-bit indices have four chunks, so chunk 3 starts at the boundary
    that the shared tail moves (index 672 or 336). The 1,032 16-bit indices have five chunks,
    and chunk 3 starts on the 16-word grid at index 768. The restart draws have restarts
    everywhere else, except a short run in chunk 1, so they make few triangles."""
    case = Case("chunk_context", 24)
    case.phase()
    rng = case.random
    for size, length, counts in ((2, 832, (0, 1, 2, 6, 7)), (4, 416, (0, 1, 2, 6, 7)),
                                 (2, 1032, (0, 6))):
        edges = chunk_edges(length, size)
        boundary = edges[2]
        chunks = len(edges) + 1
        if (chunks % 2 == 0) == on_grid(boundary, size) or boundary % 6:
            raise SystemExit(f"chunk_context: {length} indices of {size} bytes put chunk 3 at {boundary}")
        all_ones = (1 << (8 * size)) - 1

        # No restart, so the phase at chunk 3 is 0 with the sequence running
        origin = rng.randrange(100, 20000)
        indices = [origin + k for k in range(length)]
        address = case.place(indices, size)
        for topology in (STRIP, FAN):
            case.draw(indices, topology, size, restart=0, base=rng.getrandbits(32),
                      address=address)

        # A restart just before the boundary, so that a few indices follow it
        for count in counts:
            vertex = rng.randrange(100, 20000)
            indices = [all_ones] * length
            for position in list(range(edges[0] + 3, edges[0] + 12)) + list(
                    range(boundary - count, length)):
                indices[position] = vertex
                vertex += 1
            address = case.place(indices, size)
            for topology in (STRIP, FAN):
                case.draw(indices, topology, size, restart=1, base=rng.getrandbits(32),
                          address=address)
    return case


def build_odd_counts():
    """A fan of three chunks (16, 16 and 6 words) drawn three times, so instance 1 starts on
    pipe 1, then a one-chunk strip."""
    case = Case("odd_counts", 29)
    case.phase()
    case.draw([80 + k for k in range(600)], FAN, 2, base=0x4000, instances=3, start=0x20)
    case.draw([1700 + k for k in range(40)], STRIP, 2, base=0x4000)
    return case


def build_steering():
    """A strip of two shared-tail chunks (9 and 10 words) drawn twice. The bench plays the fan
    case after it with the same bursts of one chunk's responses."""
    case = Case("steering", 30)
    case.phase()
    case.draw([2300 + k for k in range(300)], STRIP, 2, base=0x800, instances=2, start=0x11)
    return case


def build_fan_instances():
    """The fan of the fan case drawn five times, for a rate over whole instances."""
    case = Case("fan_instances", 31)
    case.instances = True
    case.phase()
    indices = [40 + k for k in range(8000)]
    case.draw(indices, FAN, 2, base=0x20000, instances=5, start=3)
    return case


def build_short_strip():
    """The 16-bit strip of 272 indices drawn 100 times back to back. The model cuts each instance
    into chunks of 8 and 9 words, so every instance starts on pipe 0, and pipe 1 paces the block
    at 108 groups for 270 triangles an instance."""
    case = Case("short_strip", 32)
    case.phase()
    length = 272
    edges = chunk_edges(length, 2)
    if edges != [128]:
        raise SystemExit(f"short_strip: {length} indices of 2 bytes are cut at {edges}")

    indices = [900 + k for k in range(length)]
    case.draw(indices, STRIP, 2, base=0x6000, instances=100, start=0x40)

    # Packing starts again with every chunk, so a chunk of t triangles takes ceil(3 t / 4) groups
    _, result, _, _ = expected(case)
    triangles = [0, 0]
    for chunk, _ in result.triangles:
        if chunk < 2:
            triangles[chunk] += 1
    groups = [(3 * count + 3) // 4 for count in triangles]
    if (triangles, groups) != ([126, 144], [95, 108]):
        raise SystemExit(f"short_strip: {triangles} triangles in {groups} groups an instance")
    return case


def build_slot_schedule():
    """A 16-bit list of 12 indices drawn 280 times. Each instance is one chunk of one word and one
    batch of 12 lanes, three full slot-map words and no partial word, so the slot map carries
    three writes and three reads an instance and no close register is used."""
    case = Case("slot_schedule", 33)
    case.phase()
    instances = 280
    indices = [600 + k for k in range(12)]
    case.draw(indices, LIST, 2, base=0x9000, instances=instances, start=0x200)

    _, result, _, _ = expected(case)
    for pipe in (0, 1):
        lanes = [len(batch["vertices"]) for batch in result.batches[pipe]]
        if lanes != [12] * (instances // 2):
            raise SystemExit(f"slot_schedule: pipe {pipe} has batches of {sorted(set(lanes))} lanes")
    return case


def build_dispatch_capacity():
    """A one-chunk strip on pipe 0, then one-triangle instances that each take a chunk."""
    case = Case("dispatch_capacity", 25)
    case.triangles = True
    case.phase()
    case.draw([300 + k for k in range(256)], STRIP, 2)
    case.draw([40, 41, 42], LIST, 2, base=0x7000, instances=200, start=0x100)
    return case


def build_slot_reuse():
    """One-triangle instances, 280 batches of four slots on each pipe, so a pipe that launched
    them all would wrap its 1,024 slots past batches whose records setup still holds."""
    case = Case("slot_reuse", 26)
    case.triangles = True
    case.phase()
    case.draw([70, 71, 72], LIST, 2, base=0x3000, instances=560, start=0xFF00)
    return case


def build_draw_reset():
    """Packet A of a draw before a core reset, its packet B after it, then two new draws."""
    first = Case("draw_reset_a", 27)
    first.phase()
    first.draw([10 + k for k in range(40)], STRIP, 2)
    lost = [600 + k for k in range(60)]
    first.packets([packet_a(first.place(lost, 2), len(lost), FAN, 2, 0)])

    second = Case("draw_reset_b", 28)
    second.phase()
    second.packets([packet_b(0x40, 1, 5)])
    second.draw([900 + k for k in range(90)], STRIP, 4, base=0x200, instances=2, start=3)
    second.draw([1200 + k for k in range(30)], LIST, 2)
    return [first, second]


def build_setup_slots_reset():
    """A 16-bit strip of 400 indices, played before a core reset and after each of several."""
    case = Case("setup_slots_reset", 34)
    case.phase()
    case.draw([1300 + k for k in range(400)], STRIP, 2, base=0x2000)
    return case


def mixed_draws(case, count):
    """Draws of 200 to 800 indices in every topology and size, with one or two instances."""
    rng = case.random
    for k in range(count):
        topology = (LIST, STRIP, FAN)[k % 3]
        size = rng.choice([2, 4])
        restart = int(rng.random() < 0.3)
        length = rng.randrange(200, 801)
        indices = vertex_pattern(rng, topology, length, size, restart)
        case.draw(indices, topology, size, restart, base=rng.getrandbits(32),
                  instances=rng.choice([1, 2]), start=rng.getrandbits(16))


def build_live_batches_reset():
    """Four draws before a core reset, then the draws offered from its release."""
    first = Case("live_batches_reset_a", 35)
    first.triangles = True
    first.phase()
    mixed_draws(first, 4)

    second = Case("live_batches_reset_b", 36)
    second.triangles = True
    second.phase()
    mixed_draws(second, LIVE_RESET_DRAWS)
    return [first, second]


def build_control_reset():
    """Short draws of every topology with the provoking vertex first, before and after a core
    reset."""
    case = Case("control_reset", 37)
    case.phase(provoking_last=False)
    case.draw([200 + k for k in range(90)], STRIP, 2)
    case.draw([400 + k for k in range(60)], FAN, 4, base=0x100)
    case.draw([600 + k for k in range(75)], LIST, 2, instances=2, start=9)
    return case


def build_requests_taken():
    """One strip of two chunks, whose requests L2 first holds back."""
    case = Case("requests_taken", 38)
    case.phase()
    case.draw([2500 + k for k in range(260)], STRIP, 2)
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for old in CASES.iterdir():
        if old.suffix in SUFFIXES:
            old.unlink()

    cases = [build_workload(), build_strip(), build_fan(), build_list(), build_latency(),
             build_chunks(), build_instanced(), build_stall(), build_errors(), build_registers(),
             *build_core_reset(), build_register_reset(), build_chunk_context(),
             build_dispatch_capacity(), build_slot_reuse(), *build_draw_reset(), build_odd_counts(),
             build_steering(), build_fan_instances(), build_short_strip(), build_slot_schedule(),
             build_setup_slots_reset(), *build_live_batches_reset(), build_control_reset(),
             build_requests_taken()]
    for case in cases:
        write(case)
    total = sum(path.stat().st_size for path in CASES.iterdir())
    print(f"{len(cases)} cases, {total // 1024} KB")


if __name__ == "__main__":
    main()
