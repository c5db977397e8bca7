#!/usr/bin/env python3
"""Placement, bank balance and probe-ahead estimate for the hash folds (python3 model/placement_study.py)."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cutter_model as model

SIZES = (128, 256, 512)
TRIALS = 150
RETRIES = 4
SEED = 20240611


# Shapes

def plane_dims(count):
    return {128: (16, 8), 256: (16, 16), 512: (32, 16)}[count]


def orient(u, v, w, normal):
    """Coordinates (x, y, z) with in-plane axes u, v and the normal axis w."""
    if normal == "z":
        return u, v, w
    if normal == "y":
        return u, w, v
    return w, u, v


def plane(rng, count, normal, slope=(0, 0), level_first=False):
    a, b = plane_dims(count)
    if rng.random() < 0.5:
        a, b = b, a
    rise = int(slope[0] * (a - 1) + slope[1] * (b - 1))
    u0 = rng.randrange(256 - a + 1)
    v0 = rng.randrange(256 - b + 1)
    w0 = rng.randrange(256 - rise)
    if level_first:
        cells = [(u, v) for u in range(a) for v in range(b)]
    else:
        cells = [(u, v) for v in range(b) for u in range(a)]
    coords = []
    for u, v in cells:
        w = w0 + int(slope[0] * u + slope[1] * v)
        coords.append(model.pack(*orient(u0 + u, v0 + v, w, normal)))
    return coords


def pole(rng, count, axis):
    length = count // 4
    along = rng.randrange(256 - length + 1)
    p, q = rng.randrange(255), rng.randrange(255)
    coords = []
    for t in range(length):
        for j in range(2):
            for i in range(2):
                coords.append(model.pack(*orient(p + i, q + j, along + t, axis)))
    return coords


def cube(rng, count, aligned):
    if aligned:
        x0, y0, z0 = (8 * rng.randrange(32) for _ in range(3))
    else:
        x0, y0, z0 = (rng.randrange(249) for _ in range(3))
    cells = [model.pack(x0 + x, y0 + y, z0 + z) for z in range(8) for y in range(8) for x in range(8)]
    if count < len(cells):
        keep = sorted(rng.sample(range(len(cells)), count))
        cells = [cells[index] for index in keep]
    return cells


def scatter(rng, count, span):
    x0, y0, z0 = (rng.randrange(256 - span + 1) for _ in range(3))
    chosen = rng.sample(range(span ** 3), count)
    return [model.pack(x0 + c % span, y0 + c // span % span, z0 + c // span ** 2) for c in chosen]


SHAPES = [
    ("plane, normal z", lambda rng, n: plane(rng, n, "z")),
    ("plane, normal y", lambda rng, n: plane(rng, n, "y")),
    ("plane, normal x", lambda rng, n: plane(rng, n, "x")),
    ("slope 1/4", lambda rng, n: plane(rng, n, rng.choice("xyz"), (0.25, 0))),
    ("slope 1/2 and 1/4", lambda rng, n: plane(rng, n, rng.choice("xyz"), (0.5, 0.25))),
    ("slope 1 (45 degrees)", lambda rng, n: plane(rng, n, rng.choice("xyz"), (1, 0))),
    ("slope 1 and 1/2", lambda rng, n: plane(rng, n, rng.choice("xyz"), (1, 0.5))),
    ("pole 2x2, along x", lambda rng, n: pole(rng, n, "x")),
    ("pole 2x2, along y", lambda rng, n: pole(rng, n, "y")),
    ("pole 2x2, along z", lambda rng, n: pole(rng, n, "z")),
    ("8x8x8 cube, aligned", lambda rng, n: cube(rng, n, True)),
    ("8x8x8 cube, any position", lambda rng, n: cube(rng, n, False)),
    ("random in 16^3 box", lambda rng, n: scatter(rng, n, 16)),
    ("random in 256^3", lambda rng, n: scatter(rng, n, 256)),
]


# Site orders that only the bank balance depends on
ORDERS = [
    ("slope 1, level axis first", lambda rng, n: plane(rng, n, rng.choice("xyz"), (1, 0), True)),
    ("slope 1 and 1/2, 1/2 first", lambda rng, n: plane(rng, n, rng.choice("xyz"), (1, 0.5), True)),
]


# Placement

def placeable(coords):
    """True when some assignment of keys to their two slots exists (no component with more keys than slots)."""
    parent = list(range(model.SLOTS))
    keys = [0] * model.SLOTS
    slots = [1] * model.SLOTS

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for c in coords:
        a, b = root(model.home_slot(c)), root(model.second_slot(c))
        if a != b:
            parent[b] = a
            keys[a] += keys[b]
            slots[a] += slots[b]
        keys[a] += 1
        if keys[a] > slots[a]:
            return False
    return True


def shifted(coords, rng):
    """The chunk moved by a random translation that keeps it inside 0..255."""
    points = [model.unpack(c) for c in coords]
    moves = []
    for axis in range(3):
        low = min(p[axis] for p in points)
        high = max(p[axis] for p in points)
        moves.append(rng.randrange(-low, 256 - high))
    return [model.pack(*(p[axis] + moves[axis] for axis in range(3))) for p in points]


def placement_table(rng):
    rows = []
    most_kicks = 0
    lost = 0
    for name, make in SHAPES:
        shares = []
        retried = 0
        for count in SIZES:
            placed = 0
            for _ in range(TRIALS):
                coords = make(rng, count)
                slots, kicks = model.place(coords)
                if slots is not None:
                    placed += 1
                    most_kicks = max(most_kicks, kicks)
                elif placeable(coords):
                    lost += 1
                if count == 512:
                    # The host may move a chunk that does not place before it splits it
                    tries = 1
                    while slots is None and tries < RETRIES:
                        slots, _ = model.place(shifted(coords, rng))
                        tries += 1
                    retried += slots is not None
            shares.append(100.0 * placed / TRIALS)
        shares.append(100.0 * retried / TRIALS)
        rows.append((name, shares))
    return rows, most_kicks, lost


# Bank balance

def probe_cycles(sites, k, table=None):
    """Probe cycles of one offset of one tile at one read per bank and cycle.

    Returns the cycles of the home reads alone, of home and second reads for
    every key, and of home reads followed by only those second reads whose
    home slot holds another key (table needed for the last, else None).
    """
    home = [0, 0, 0, 0]
    needed = [0, 0, 0, 0]
    for site in sites:
        key = model.neighbour(site, k)
        if key is None:
            continue
        slot = model.home_slot(key)
        home[slot & 3] += 1
        if table is not None:
            valid, held, _ = model.entry_fields(table[slot])
            if valid and held != key:
                needed[(slot & 3) ^ 2] += 1
    both = max(home[0] + home[2], home[1] + home[3])
    return max(home), both, (max(home) + max(needed)) if table is not None else None


def balance_table(rng):
    rows = []
    for name, make in SHAPES + ORDERS:
        home_cycles = []
        both_cycles = []
        for _ in range(20):
            coords = make(rng, 512)
            for start in range(0, len(coords), model.TILE):
                tile = coords[start:start + model.TILE]
                for k in range(model.OFFSETS):
                    home, both, _ = probe_cycles(tile, k)
                    home_cycles.append(home)
                    both_cycles.append(both)
        count = len(home_cycles)
        rows.append((name,
                     sum(home_cycles) / count, 100.0 * home_cycles.count(4) / count, max(home_cycles),
                     sum(both_cycles) / count, 100.0 * both_cycles.count(8) / count, max(both_cycles)))
    return rows


# Layer estimate

# Cycles from an offset's first probe read to its earliest array start: the
# first hit is known at stage 4, then eight weight rows are copied into the
# shadow registers. The key itself reaches the array at stage 9, earlier.
ARRAY_LEAD = 12

# Last tile's sums through the adders and 64 requantizer cycles
DRAIN = 75

# Start to the first tile's 16 sites in the tile buffer
FIRST_TILE = 21


def estimate(hit_counts, probe_costs, groups, skip=True, buffers=2):
    """Cycles of one layer from per-tile, per-offset hits and probe cycles."""
    array_end = FIRST_TILE
    probe_free = FIRST_TILE
    for _ in range(groups):
        for tile_hits, tile_costs in zip(hit_counts, probe_costs):
            for k in range(model.OFFSETS):
                start = probe_free
                probe_free = start + tile_costs[k]
                busy = 4 * tile_hits[k] if skip else max(4 * tile_hits[k], 8)
                if busy:
                    array_start = max(array_end, start + ARRAY_LEAD)
                    array_end = array_start + busy
                    # The hit list holds one offset, so the probe waits for the array to take it
                    probe_free = max(probe_free, array_start)
            if buffers == 1:
                probe_free += model.TILE + 2
    return array_end + DRAIN


def chunk_profile(coords):
    """Per tile: hits per offset, and probe cycles per offset for both probe policies."""
    table = model.build_table(coords)
    assert table is not None
    found = model.hits(table, coords)
    profile = []
    start = 0
    for size in model.tiles(len(coords)):
        sites = coords[start:start + size]
        per_offset = [sum(row[k] for row in found[start:start + size]) for k in range(model.OFFSETS)]
        costs = [probe_cycles(sites, k, table) for k in range(model.OFFSETS)]
        profile.append((per_offset, [max(1, c[1]) for c in costs], [max(1, c[2]) for c in costs]))
        start += size
    return profile


def flat_patch(slope=0.0):
    return [model.pack(40 + x, 96 + y, 20 + int(slope * x)) for y in range(8) for x in range(16)]


def main():
    rng = random.Random(SEED)

    placement, most_kicks, lost = placement_table(rng)
    print(f"Share of chunks that place, {TRIALS} random positions per cell (seed {SEED})")
    print(f"{'shape':28s} " + " ".join(f"{count:>7d}" for count in SIZES) + f" {'512, ' + str(RETRIES) + ' tries':>12s}")
    for name, shares in placement:
        print(f"{name:28s} " + " ".join(f"{share:6.1f}%" for share in shares[:-1]) + f" {shares[-1]:11.1f}%")
    print(f"most kicks in one insertion: {most_kicks} (bound {model.MAX_KICKS}); "
          f"chunks that could place but did not: {lost}")
    print()

    balance = balance_table(rng)
    print("Probe cycles per tile of 16 keys and offset, 512-voxel chunks in generation order, 20 chunks per shape")
    print(f"{'shape':28s} {'home mean':>9s} {'at 4':>6s} {'max':>4s} {'both mean':>9s} {'at 8':>6s} {'max':>4s}")
    for name, home_mean, home_ideal, home_max, both_mean, both_ideal, both_max in balance:
        print(f"{name:28s} {home_mean:9.2f} {home_ideal:5.1f}% {home_max:4d} "
              f"{both_mean:9.2f} {both_ideal:5.1f}% {both_max:4d}")
    print()

    profile = chunk_profile(model.sustained_chunk())
    print("Sustained test chunk (model.sustained_chunk), tiles of 16 in site order")
    print(f"{'tile':>4s} {'hits':>5s} {'offsets hit':>11s} {'empty':>5s} {'probe, both':>11s} {'probe, needed':>13s}")
    for index, (per_offset, both, needed) in enumerate(profile):
        print(f"{index:4d} {sum(per_offset):5d} {sum(1 for n in per_offset if n):11d} {per_offset.count(0):5d} "
              f"{sum(both):11d} {sum(needed):13d}")
    print(f"total hits {sum(sum(tile[0]) for tile in profile)}, "
          f"empty offsets per pass {sum(tile[0].count(0) for tile in profile)}")
    print()

    print("Hits per offset (rows) and tile (columns)")
    for k in range(model.OFFSETS):
        dx, dy, dz = model.offset_delta(k)
        print(f"{k:2d} ({dx:+d},{dy:+d},{dz:+d}) " + " ".join(f"{tile[0][k]:3d}" for tile in profile))
    print()

    groups = 8
    print(f"Layer estimate in cycles, G = {groups}, array lead {ARRAY_LEAD}, drain {DRAIN}, first tile at {FIRST_TILE}")
    print(f"{'chunk':40s} {'hits':>5s} {'both slots':>10s} {'when needed':>11s}")
    cases = (("sustained chunk", model.sustained_chunk(), True, 2),
             ("sustained chunk, one tile buffer", model.sustained_chunk(), True, 1),
             ("sustained chunk, no offset skip", model.sustained_chunk(), False, 2),
             ("flat 16x8 patch", flat_patch(), True, 2),
             ("16x8 patch, slope 1/4 in x", flat_patch(0.25), True, 2))
    for label, coords, skip, buffers in cases:
        profile = chunk_profile(coords)
        hit_counts = [tile[0] for tile in profile]
        total = sum(map(sum, hit_counts))
        both = estimate(hit_counts, [tile[1] for tile in profile], groups, skip, buffers)
        needed = estimate(hit_counts, [tile[2] for tile in profile], groups, skip, buffers)
        print(f"{label:40s} {total:5d} {both:10d} {needed:11d}")


if __name__ == "__main__":
    main()
