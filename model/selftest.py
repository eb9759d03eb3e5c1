import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from iw_model import (FAN, LIST, LIVE_BATCHES_RESET, SLOTS, STRIP, bits, chunk_sizes, packets_to_draws, run,
                      write_live_batches)

checks = {"passed": 0, "failed": 0}


def check(name, condition):
    if condition:
        checks["passed"] += 1
    else:
        checks["failed"] += 1
        print(f"FAIL {name}")


# STIMULUS

def draw(address, count, topology, size=1, restart=0, base=0, instances=1, start=0):
    return {"index_address": address, "index_count": count, "topology": topology,
            "index_size": size, "restart_enable": restart, "base_vertex": base,
            "instance_count": instances, "start_instance": start}


def buffer_memory(buffers):
    words = {}
    for address, size, indices in buffers:
        per_word = 32 // size
        for position, index in enumerate(indices):
            word = (address >> 5) + position // per_word
            words[word] = words.get(word, 0) | index << (8 * size * (position % per_word))
    return lambda word_address: words.get(word_address, 0)


def slot_fields(record):
    return [bits(record, 0, 10), bits(record, 10, 10), bits(record, 20, 10)]


# INDEPENDENT TRIANGLE COUNT

def expected_triangles(draws, memory):
    total = 0
    for d in draws:
        size = 4 if d["index_size"] else 2
        per_word = 32 // size
        restart = (1 << (8 * size)) - 1 if d["restart_enable"] else None
        indices = [bits(memory((d["index_address"] >> 5) + p // per_word), 8 * size * (p % per_word), 8 * size)
                   for p in range(d["index_count"])]
        lengths = [0]
        for index in indices:
            if index == restart:
                lengths.append(0)
            else:
                lengths[-1] += 1
        if d["topology"] == LIST:
            per_instance = sum(n // 3 for n in lengths)
        else:
            per_instance = sum(max(n - 2, 0) for n in lengths)
        total += per_instance * d["instance_count"]
    return total


# INVARIANTS

def check_invariants(name, draws, memory, result, batch_lanes):
    check(f"{name}: triangle count", len(result.records) == expected_triangles(draws, memory))
    check(f"{name}: API order", all(a[0] <= b[0] for a, b in zip(result.triangles, result.triangles[1:])))

    for pipe in (0, 1):
        batches = result.batches[pipe]
        check(f"{name}: pipe {pipe} lane counts", all(0 < len(b["vertices"]) <= batch_lanes for b in batches))
        check(f"{name}: pipe {pipe} no vertex twice",
              all(len(set(b["vertices"])) == len(b["vertices"]) for b in batches))

        # Records and batches of a pipe advance together, each record inside exactly one batch.
        pipe_records = [(r, t) for r, t in zip(result.records, result.triangles) if bits(r, 30, 1) == pipe]
        position = 0
        used = set()
        consistent = True
        previous = None
        for record, (chunk, vertices) in pipe_records:
            while position < len(batches):
                batch = batches[position]
                offsets = [(slot - batch["slot"]) % SLOTS for slot in slot_fields(record)]
                if all(o < len(batch["vertices"]) and batch["vertices"][o] == v for o, v in zip(offsets, vertices)):
                    break
                position += 1
            if position == len(batches):
                consistent = False
                break
            if position not in used and previous and previous[0] == chunk:
                # A cut inside a chunk is taken only when the triangle's misses do not fit.
                earlier = batches[position - 1]["vertices"]
                misses = set(vertices) - set(earlier)
                consistent &= len(earlier) + len(misses) > batch_lanes
            used.add(position)
            previous = (chunk, position)
        check(f"{name}: pipe {pipe} record slots hold the triangle", consistent)
        check(f"{name}: pipe {pipe} every batch used", used == set(range(len(batches))))

        slot = 0
        for batch in batches:
            consistent &= batch["slot"] == slot
            slot = (slot + 4 * ((len(batch["vertices"]) + 3) // 4)) % SLOTS
        check(f"{name}: pipe {pipe} slot sequence", consistent)

        lanes = [bits(b, 32 * m, 32) for b in result.wave_beats(pipe) for m in range(bits(b, 266, 3) + 1)]
        check(f"{name}: pipe {pipe} waves carry the batches", lanes == [v for b in batches for v in b["vertices"]])

    counters = result.counters
    check(f"{name}: counters", counters["TRIANGLES"] == len(result.records)
          and counters["REQUESTS"] == len(result.requests)
          and counters["LANES0"] + counters["LANES1"] == sum(len(b["vertices"]) for p in (0, 1) for b in result.batches[p])
          and counters["BATCHES0"] == len(result.batches[0])
          and counters["BATCHES1"] == len(result.batches[1]))


def random_case(generator, number):
    draws = []
    buffers = []
    address = 0x1000
    for _ in range(generator.randint(1, 4)):
        size = generator.choice((2, 4))
        count = generator.choice((1, 2, 3, 5, 40, 127, 128, 129, 255, 256, 257, 300, 600))
        span = generator.choice((4, 20, 200, 5000))
        restart_value = (1 << (8 * size)) - 1
        indices = [restart_value if generator.random() < 0.03 else generator.randrange(span) for _ in range(count)]
        d = draw(address, count, generator.randrange(3), size // 4, generator.randrange(2),
                 generator.randrange(1 << 32), generator.randint(1, 3), generator.randrange(1 << 16))
        draws.append(d)
        buffers.append((address, size, indices))
        address += 32 * (count * size // 32 + 2)
    memory = buffer_memory(buffers)
    batch_lanes = generator.randint(24, 32)
    result = run(draws, memory, generator.randrange(2), batch_lanes)
    check_invariants(f"random {number}", draws, memory, result, batch_lanes)


# HAND-WORKED CASES

def case_list_without_reuse():
    # 40 triangles of new vertices in one chunk: batches of 30 lanes, each on a word boundary.
    memory = buffer_memory([(0, 4, list(range(120)))])
    result = run([draw(0, 120, LIST)], memory)
    check("DR-1 batch sizes", [len(b["vertices"]) for b in result.batches[0]] == [30, 30, 30, 30])
    check("DR-1 batch slots", [b["slot"] for b in result.batches[0]] == [0, 32, 64, 96])
    check("DR-1 eleventh triangle", slot_fields(result.records[10]) == [32, 33, 34])


def case_empty_chunk():
    # Index 256 of a 32-bit list is alone in chunk 2 and completes no triangle.
    memory = buffer_memory([(0, 4, list(range(257)))])
    result = run([draw(0, 257, LIST)], memory)
    check("DR-4 requests", [bank for _, bank in result.requests] == [0] * 16 + [1] * 16 + [0])
    check("DR-4 chunk 2 empty", all(chunk < 2 for chunk, _ in result.triangles))
    check("DR-4 triangles", len(result.records) == 85)


def case_shared_tail():
    check("DR-13 chunk sizes", [chunk_sizes(w) for w in (1, 16, 17, 18, 32, 33, 488, 500, 512)]
          == [[1], [16], [8, 9], [9, 9], [16, 16], [16, 16, 1], [16] * 30 + [8], [16] * 30 + [10, 10], [16] * 32])

    # The 257th index no longer makes an empty chunk.
    memory = buffer_memory([(0, 2, list(range(257)))])
    result = run([draw(0, 257, LIST, size=0)], memory)
    check("DR-13 requests of 257 indices", [bank for _, bank in result.requests] == [0] * 8 + [1] * 9)
    check("DR-13 triangles of 257 indices", len(result.records) == 85 and result.triangles[-1][0] == 1)

    # Fan of DR-13: every instance starts on pipe 0 and each pipe gets 250 words of it.
    memory = buffer_memory([(0, 2, [40 + k for k in range(8000)])])
    result = run([draw(0, 8000, FAN, size=0, instances=2)], memory)
    banks = [bank for _, bank in result.requests]
    check("DR-13 fan words per pipe", [banks[:500].count(p) for p in (0, 1)] == [250, 250] and banks[500:] == banks[:500])
    check("DR-13 fan triangles per pipe",
          [sum(bits(r, 30, 1) == p for r in result.records) for p in (0, 1)] == [2 * 3998, 2 * 4000])

    # An odd count moves the next instance to the other pipe, an even one does not.
    memory = buffer_memory([(0, 2, list(range(300))), (1024, 4, list(range(257)))])
    result = run([draw(0, 300, STRIP, size=0, instances=2), draw(1024, 257, LIST, instances=2)], memory)
    banks = [bank for _, bank in result.requests]
    check("DR-13 pipes across instances and draws",
          banks == ([0] * 9 + [1] * 10) * 2 + [0] * 16 + [1] * 16 + [0] + [1] * 16 + [0] * 16 + [1])


def case_restart_across_chunk():
    indices = list(range(600))
    indices[10] = 0xFFFF
    memory = buffer_memory([(0, 2, indices)])
    result = run([draw(0, 600, LIST, size=0, restart=1)], memory)
    first_of_chunk_1 = next(t for t in result.triangles if t[0] == 1)
    check("DR-8 first triangle of chunk 1", first_of_chunk_1[1] == (254, 255, 256))
    check("DR-8 its pipe", any(bits(r, 30, 1) == 1 for r in result.records))

    # The shared tail puts the edge of a 300-index draw at index 144.
    indices = list(range(300))
    indices[10] = 0xFFFF
    memory = buffer_memory([(0, 2, indices)])
    result = run([draw(0, 300, LIST, size=0, restart=1)], memory)
    first_of_chunk_1 = next(t for t in result.triangles if t[0] == 1)
    check("DR-8 first triangle after the shared edge", first_of_chunk_1[1] == (143, 144, 145))

    indices = list(range(300))
    indices[11] = 0xFFFF
    memory = buffer_memory([(0, 2, indices)])
    result = run([draw(0, 300, STRIP, size=0, restart=1)], memory)
    first = next(n for n, t in enumerate(result.triangles) if t[0] == 1)
    check("DR-8 strip across the shared edge", result.triangles[first][1] == (142, 143, 144)
          and [bits(r, 33, 1) for r in result.records[first:first + 2]] == [(142 - 12) % 2, (143 - 12) % 2])
    record = result.records[result.triangles.index((1, (254, 255, 256)))]
    check("DR-8 strip parity across the chunk", bits(record, 33, 1) == (254 - 12) % 2)


def case_strip_records():
    memory = buffer_memory([(0, 2, [7, 8, 9, 7, 10])])
    result = run([draw(0, 5, STRIP, size=0, base=0xFFFF_FFFE, start=0xFFFF)], memory, provoking_last=False)
    check("strip batch", result.batches[0] == [{"slot": 0, "instance": 0xFFFF,
                                                "vertices": [5, 6, 7, 8]}])
    check("strip records", [slot_fields(r) + [bits(r, 31, 2), bits(r, 33, 1)] for r in result.records]
          == [[0, 1, 2, 0, 0], [1, 2, 0, 0, 1], [2, 0, 3, 0, 0]])
    beats = result.wave_beats(0)
    check("strip wave", len(beats) == 1 and bits(beats[0], 256, 13) == 3 << 10 and bits(beats[0], 269, 3) == 0b110)

    memory = buffer_memory([(0, 2, [1, 2, 3, 4])])
    result = run([draw(0, 4, FAN, size=0, instances=2)], memory, provoking_last=False)
    check("fan records", [slot_fields(r) + [bits(r, 30, 1), bits(r, 31, 2)] for r in result.records]
          == [[0, 1, 2, 0, 1], [0, 2, 3, 0, 1], [0, 1, 2, 1, 1], [0, 2, 3, 1, 1]])


def case_packets():
    def packet_a(address, count, topology):
        return 1 << 92 | topology << 80 | count << 48 | address

    def packet_b(instances):
        return 2 << 92 | instances << 32

    packets = [packet_b(1), packet_a(0, 3, 0), packet_a(32, 3, 0), 7 << 92, packet_b(1),
               packet_a(4, 3, 0), packet_b(1), packet_a(0, 3, 3), packet_b(1),
               packet_a(0, 0, 0), packet_b(1), packet_a(64, 6, 1), packet_b(0)]
    draws, errors = packets_to_draws(packets)
    check("packet checks", errors == 5 and [d["index_address"] for d in draws] == [32])


def case_live_batches():
    held = LIVE_BATCHES_RESET
    values = []
    for data in (0, 1, 2, 36, 37, 63, 0xFFFF_FF10, 0x40):
        held = write_live_batches(held, data)
        values.append(held)
    check("LIVE_BATCHES writes", values == [36, 36, 2, 36, 36, 36, 16, 16])


def main():
    case_live_batches()
    case_list_without_reuse()
    case_empty_chunk()
    case_shared_tail()
    case_restart_across_chunk()
    case_strip_records()
    case_packets()
    generator = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    for number in range(150):
        random_case(generator, number)
    print(f"{checks['passed']} passed, {checks['failed']} failed")
    return 1 if checks["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
