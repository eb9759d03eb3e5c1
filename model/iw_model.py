from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
WORD_ADDRESS_MASK = (1 << 43) - 1
SLOTS = 1024
CHUNK_WORDS = 16
LANES_PER_BEAT = 8
LIST, STRIP, FAN = 0, 1, 2


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# DRAW INTAKE

def packets_to_draws(packets):
    draws = []
    errors = 0
    held = None

    for packet in packets:
        kind = bits(packet, 92, 4)
        payload = bits(packet, 0, 92)

        if held is None:
            if kind == 1:
                held = payload
            else:
                errors += 1
            continue
        if kind == 1:
            held = payload
            errors += 1
            continue
        if kind != 2:
            errors += 1
            continue

        draw = {
            "index_address": bits(held, 0, 48),
            "index_count": bits(held, 48, 32),
            "topology": bits(held, 80, 2),
            "index_size": bits(held, 82, 1),
            "restart_enable": bits(held, 83, 1),
            "base_vertex": bits(payload, 0, 32),
            "instance_count": bits(payload, 32, 16),
            "start_instance": bits(payload, 48, 16),
        }
        held = None

        # The format check goes first, so a malformed draw of zero indices is still an error.
        if draw["index_address"] % 32 or draw["topology"] == 3:
            errors += 1
        elif draw["index_count"] and draw["instance_count"]:
            draws.append(draw)

    return draws, errors


# REGISTERS

LIVE_BATCHES_RESET = 36


def write_live_batches(held, data):
    limit = bits(data, 0, 6)
    return limit if 2 <= limit <= 36 else held


# RESULT

@dataclass
class Result:
    requests: list = field(default_factory=list)             # (word_address, bank)
    batches: dict = field(default_factory=lambda: {0: [], 1: []})
    records: list = field(default_factory=list)              # API order
    triangles: list = field(default_factory=list)            # (chunk, (a, b, c)) beside each record
    counters: dict = field(default_factory=dict)

    def wave_beats(self, pipe):
        beats = []
        for batch in self.batches[pipe]:
            vertices = batch["vertices"]
            for first in range(0, len(vertices), LANES_PER_BEAT):
                lanes = vertices[first:first + LANES_PER_BEAT]
                beat = sum(vertex << (32 * m) for m, vertex in enumerate(lanes))
                beat |= ((batch["slot"] + first) % SLOTS) << 256
                beat |= (len(lanes) - 1) << 266
                beat |= pipe << 269
                beat |= int(first == 0) << 270
                beat |= int(first + LANES_PER_BEAT >= len(vertices)) << 271
                beat |= batch["instance"] << 272
                beats.append(beat)
        return beats


# REUSE PIPE

class Pipe:
    def __init__(self, number, batch_lanes, result):
        self.number = number
        self.batch_lanes = batch_lanes
        self.result = result
        self.next_slot = 0
        self.lanes = 0

    def close(self, lane_of, instance):
        if not lane_of:
            return
        batch = {"slot": self.next_slot, "instance": instance, "vertices": list(lane_of)}
        self.result.batches[self.number].append(batch)
        self.lanes += len(lane_of)
        self.next_slot = (self.next_slot + 4 * ((len(lane_of) + 3) // 4)) % SLOTS

    def chunk(self, number, instance, triangles):
        lane_of = {}

        for vertices, flip, provoking in triangles:
            distinct = list(dict.fromkeys(vertices))
            misses = [vertex for vertex in distinct if vertex not in lane_of]
            if len(lane_of) + len(misses) > self.batch_lanes:
                self.close(lane_of, instance)
                lane_of = {}
                misses = distinct
            for vertex in misses:
                lane_of[vertex] = len(lane_of)

            slot_a, slot_b, slot_c = ((self.next_slot + lane_of[vertex]) % SLOTS for vertex in vertices)
            record = slot_a | slot_b << 10 | slot_c << 20
            record |= self.number << 30 | provoking << 31 | flip << 33
            self.result.records.append(record)
            self.result.triangles.append((number, vertices))

        self.close(lane_of, instance)


# DRAW PROCESSING

def chunk_sizes(words):
    count = (words + CHUNK_WORDS - 1) // CHUNK_WORDS
    sizes = [CHUNK_WORDS] * (count - 1) + [words - CHUNK_WORDS * (count - 1)]

    # An even count would give the short chunk to the same pipe in every instance, so the last two share the tail.
    if count % 2 == 0:
        tail = sizes[-2] + sizes[-1]
        sizes[-2:] = [tail // 2, tail - tail // 2]
    return sizes


def completed_triangle(topology, sequence):
    n = len(sequence)
    if topology == LIST and n % 3 == 0:
        return tuple(sequence[-3:]), 0
    if topology == STRIP and n >= 3:
        return tuple(sequence[-3:]), (n - 3) % 2
    if topology == FAN and n >= 3:
        return (sequence[0], sequence[-2], sequence[-1]), 0
    return None


def run(draws, memory, provoking_last=True, batch_lanes=32, packet_errors=0):
    result = Result()
    pipes = [Pipe(0, batch_lanes, result), Pipe(1, batch_lanes, result)]
    chunk_number = 0
    queued = 0

    for draw in draws:
        if draw["index_address"] % 32 or draw["topology"] == 3:
            raise ValueError("draw would be dropped by the intake checks")
        if not (draw["index_count"] and draw["instance_count"]):
            continue
        queued += 1

        topology = draw["topology"]
        size = 4 if draw["index_size"] else 2
        per_word = 32 // size
        restart = (1 << (8 * size)) - 1 if draw["restart_enable"] else None
        words = (draw["index_count"] * size + 31) // 32
        first_word = draw["index_address"] >> 5
        if provoking_last:
            provoking = 2
        else:
            provoking = 1 if topology == FAN else 0

        for i in range(draw["instance_count"]):
            instance = (draw["start_instance"] + i) & 0xFFFF
            sequence = []

            chunk_start = 0
            for chunk_words in chunk_sizes(words):
                pipe = chunk_number % 2
                triangles = []

                for word in range(chunk_start, chunk_start + chunk_words):
                    address = (first_word + word) & WORD_ADDRESS_MASK
                    result.requests.append((address, pipe))
                    data = memory(address)

                    for j in range(per_word):
                        if word * per_word + j >= draw["index_count"]:
                            break
                        index = bits(data, 8 * size * j, 8 * size)
                        if index == restart:
                            sequence = []
                            continue
                        sequence.append((index + draw["base_vertex"]) & MASK32)
                        triangle = completed_triangle(topology, sequence)
                        if triangle:
                            triangles.append((triangle[0], triangle[1], provoking))

                pipes[pipe].chunk(chunk_number, instance, triangles)
                chunk_number += 1
                chunk_start += chunk_words

    # REGISTER COUNTERS
    counters = {
        "PACKET_ERRORS": packet_errors,
        "DRAWS": queued,
        "REQUESTS": len(result.requests),
        "TRIANGLES": len(result.records),
        "WAVE_BEATS": len(result.wave_beats(0)) + len(result.wave_beats(1)),
        "LANES0": pipes[0].lanes,
        "LANES1": pipes[1].lanes,
        "BATCHES0": len(result.batches[0]),
        "BATCHES1": len(result.batches[1]),
    }
    result.counters = {name: value & MASK32 for name, value in counters.items()}
    return result
