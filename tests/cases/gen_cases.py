#!/usr/bin/env python3
# generates every case folder below tests/cases from fixed seeds
import bisect
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import ccu_model  # noqa: E402

WORKLOAD_BASE = 0x00010000
WORKLOAD_VERTICES = 4096
WORKLOAD_PAIRS = 24000
WORKLOAD_ISOLATED = 50
WORKLOAD_SMALL_SIZES = [2, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 6, 7, 8, 9, 10, 12, 14, 16]
WORKLOAD_EXPONENT = 0.75
WORKLOAD_HIST_SEED = 0x5EED1234


def add_pair(pairs, a, b):
    if a == b:
        return False
    key = (min(a, b), max(a, b))
    if key in pairs:
        return False
    pairs.add(key)
    return True


def power_law_component(rng, vertices, budget, pairs):
    # weights follow rank^-0.75, so degrees fall off with an exponent near 2.3
    weights = [(rank + 10) ** -WORKLOAD_EXPONENT for rank in range(len(vertices))]
    cumulative = []
    total = 0.0
    for weight in weights:
        total += weight
        cumulative.append(total)

    # spanning tree by weighted attachment keeps the component connected
    for index in range(1, len(vertices)):
        pick = bisect.bisect_right(cumulative, rng.random() * cumulative[index - 1])
        add_pair(pairs, vertices[index], vertices[min(pick, index - 1)])
        budget -= 1

    # remaining pairs drawn with probability proportional to both weights
    while budget > 0:
        a = bisect.bisect_right(cumulative, rng.random() * total)
        b = bisect.bisect_right(cumulative, rng.random() * total)
        if add_pair(pairs, vertices[a], vertices[b]):
            budget -= 1


def small_component(rng, vertices, pairs):
    added = 0
    for index in range(1, len(vertices)):
        added += add_pair(pairs, vertices[index], vertices[rng.randrange(index)])
    if len(vertices) >= 5:
        added += add_pair(pairs, *rng.sample(vertices, 2))
    return added


def workload():
    rng = random.Random(48000)
    order = list(range(WORKLOAD_VERTICES))
    rng.shuffle(order)

    pairs = set()
    taken = WORKLOAD_ISOLATED
    for size in WORKLOAD_SMALL_SIZES:
        small_component(rng, order[taken:taken + size], pairs)
        taken += size
    power_law_component(rng, order[taken:], WORKLOAD_PAIRS - len(pairs), pairs)

    neighbours = [[] for _ in range(WORKLOAD_VERTICES)]
    for a, b in sorted(pairs):
        neighbours[a].append(b)
        neighbours[b].append(a)

    pass1 = []
    pass2 = []
    for source in range(WORKLOAD_VERTICES):
        rng.shuffle(neighbours[source])
        edges = [(WORKLOAD_BASE + source, WORKLOAD_BASE + target) for target in neighbours[source]]
        pass1.extend(edges[:2])
        pass2.extend(edges)

    config = ccu_model.Config(WORKLOAD_BASE, WORKLOAD_VERTICES, 0, 0, WORKLOAD_HIST_SEED)
    return config, pass1, pass2


CASES = {
    "workload": workload,
}


def main():
    for name, build in CASES.items():
        config, pass1, pass2 = build()
        result = ccu_model.write_case(os.path.join(HERE, name), config, pass1, pass2)
        print(f"{name}: {config.pass1_beats} + {config.pass2_beats} beats, "
              f"LINKS {result.links} FILTERED {result.filtered} OUT_OF_TILE {result.out_of_tile} "
              f"DOMINANT {result.dominant:08x} COLLISIONS {result.collisions}")


if __name__ == "__main__":
    main()
