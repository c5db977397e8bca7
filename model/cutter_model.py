"""Bit-exact reference model of Cutter-SCE and the host's load, site and output formats."""

import pathlib
import re
from operator import mul

CHANNELS = 32
VOXELS = 512
SLOTS = 1024
TILE = 16
OFFSETS = 27
ACC_BITS = 26

# Displacements are bounded per inserted key. A chunk whose walk runs past the
# bound is reported as not placing, and the host moves or splits it.
MAX_KICKS = 512

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "cutter_pkg.sv"


def package_columns(path=PACKAGE):
    """ARRAY_COLUMNS as the RTL's package sets it."""
    found = re.findall(r"^\s*localparam\s+int\s+ARRAY_COLUMNS\s*=\s*(\d+)\s*;", pathlib.Path(path).read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: no single ARRAY_COLUMNS setting")
    columns = int(found[0])
    if columns not in (3, 4):
        raise ValueError(f"{path}: ARRAY_COLUMNS is {columns}, the usable range is 3 to 4")
    return columns


# The array's column count comes from the RTL package, so the model and the cases follow one build
COLUMNS = package_columns()
GROUPS_MAX = -(-CHANNELS // COLUMNS)

# Hash folds, one tuple of (axis, bit) taps per output bit, low bit first
HOME_FOLD = (
    (("x", 0), ("y", 0), ("z", 0)),
    (("x", 1), ("y", 1), ("z", 1)),
    (("x", 5), ("y", 1), ("z", 2), ("z", 3), ("z", 4), ("z", 6)),
    (("x", 3), ("x", 6), ("y", 0), ("y", 2), ("y", 4), ("y", 6), ("z", 0), ("z", 7)),
    (("x", 3), ("y", 2), ("y", 5), ("z", 4), ("z", 6)),
    (("x", 1), ("x", 3), ("x", 7), ("y", 4)),
    (("x", 0), ("x", 6), ("y", 1), ("y", 2), ("y", 4), ("z", 5)),
    (("x", 0), ("y", 1), ("y", 3), ("y", 6), ("y", 7), ("z", 1), ("z", 3), ("z", 7)),
    (("x", 2), ("x", 5), ("z", 2), ("z", 5)),
    (("x", 4), ("y", 0), ("y", 3), ("z", 2), ("z", 5), ("z", 6)),
)

SECOND_FOLD = (
    (("x", 0), ("x", 7), ("y", 0), ("y", 6), ("z", 0), ("z", 1), ("z", 6), ("z", 7)),
    (("x", 0), ("x", 3), ("x", 4), ("y", 0), ("y", 1), ("y", 5), ("y", 6), ("z", 7)),
    (("x", 1), ("x", 5), ("x", 6), ("y", 2), ("y", 5), ("z", 0), ("z", 1), ("z", 2), ("z", 4), ("z", 5),
     ("z", 6)),
    (("x", 1), ("x", 4), ("x", 7), ("y", 3), ("y", 4), ("y", 5), ("y", 7), ("z", 3), ("z", 4), ("z", 5),
     ("z", 7)),
    (("x", 2), ("x", 4), ("x", 5), ("y", 0), ("y", 2), ("y", 6), ("y", 7), ("z", 0), ("z", 2)),
    (("x", 3), ("x", 7), ("y", 2), ("y", 7), ("z", 1), ("z", 2), ("z", 3), ("z", 6)),
    (("x", 2), ("y", 1), ("y", 2), ("y", 4), ("y", 5)),
    (("x", 6), ("y", 3), ("y", 4), ("z", 0), ("z", 1), ("z", 3)),
)


def _axis_tables(fold):
    tables = {}
    for axis in "xyz":
        table = []
        for value in range(256):
            result = 0
            for bit, taps in enumerate(fold):
                parity = 0
                for tap_axis, tap_bit in taps:
                    if tap_axis == axis:
                        parity ^= (value >> tap_bit) & 1
                result |= parity << bit
            table.append(result)
        tables[axis] = tuple(table)
    return tables


# The folds are linear, so each is the XOR of one lookup per axis
_HOME = _axis_tables(HOME_FOLD)
_SECOND = _axis_tables(SECOND_FOLD)


# Coordinates

def pack(x, y, z):
    for value in (x, y, z):
        if not 0 <= value <= 255:
            raise ValueError(f"coordinate {value} outside 0..255")
    return (z << 16) | (y << 8) | x


def unpack(c):
    return c & 0xFF, (c >> 8) & 0xFF, (c >> 16) & 0xFF


def offset_delta(k):
    return k % 3 - 1, (k // 3) % 3 - 1, k // 9 - 1


def neighbour(c, k):
    """Packed coordinate of site c moved by offset k, or None when it leaves 0..255."""
    x, y, z = unpack(c)
    dx, dy, dz = offset_delta(k)
    x, y, z = x + dx, y + dy, z + dz
    if 0 <= x <= 255 and 0 <= y <= 255 and 0 <= z <= 255:
        return pack(x, y, z)
    return None


# Hash

def home_fold(c):
    x, y, z = unpack(c)
    return _HOME["x"][x] ^ _HOME["y"][y] ^ _HOME["z"][z]


def second_fold(c):
    x, y, z = unpack(c)
    return _SECOND["x"][x] ^ _SECOND["y"][y] ^ _SECOND["z"][z]


def home_slot(c):
    return home_fold(c)


def second_slot(c):
    return (second_fold(c) << 2) | ((home_fold(c) & 3) ^ 2)


def entry(valid, c, voxel):
    return ((valid & 1) << 33) | ((c & 0xFFFFFF) << 9) | (voxel & 0x1FF)


def entry_fields(value):
    """(valid, c, voxel) of a 34-bit hash entry."""
    return (value >> 33) & 1, (value >> 9) & 0xFFFFFF, value & 0x1FF


def place(coords, max_kicks=MAX_KICKS):
    """Cuckoo insertion in voxel order.

    Returns (slots, kicks): slots[s] is the voxel held in slot s or None, and
    kicks is the largest number of displacements that one insertion needed.
    slots is None when some key does not place within max_kicks.
    """
    if len(coords) > VOXELS:
        raise ValueError(f"{len(coords)} voxels, at most {VOXELS}")
    if len(set(coords)) != len(coords):
        raise ValueError("duplicate coordinate in chunk")

    home = [home_slot(c) for c in coords]
    second = [second_slot(c) for c in coords]
    slots = [None] * SLOTS
    most = 0

    for voxel in range(len(coords)):
        if slots[home[voxel]] is None:
            slots[home[voxel]] = voxel
            continue
        if slots[second[voxel]] is None:
            slots[second[voxel]] = voxel
            continue

        # Take the home slot and move each displaced key to its other slot
        moving = voxel
        slot = home[voxel]
        for kick in range(1, max_kicks + 1):
            moving, slots[slot] = slots[slot], moving
            slot = second[moving] if slot == home[moving] else home[moving]
            if slots[slot] is None:
                slots[slot] = moving
                most = max(most, kick)
                break
        else:
            return None, max_kicks

    return slots, most


def build_table(coords):
    """Hash table of 1,024 entries (0 = empty) for coords[v] = packed coordinate of voxel v, or None."""
    slots, _ = place(coords)
    if slots is None:
        return None
    return [0 if voxel is None else entry(1, coords[voxel], voxel) for voxel in slots]


def lookup(table, c):
    """Voxel index of key c from its home and second slot, or None."""
    for slot in (home_slot(c), second_slot(c)):
        valid, key, voxel = entry_fields(table[slot])
        if valid and key == c:
            return voxel
    return None


# Arithmetic

def requantize(acc, scale, shift, relu):
    if not 0 <= scale <= 0xFFFF:
        raise ValueError("scale is unsigned 16-bit")
    if not 0 <= shift <= 63:
        raise ValueError("shift is 0..63")

    product = acc * scale
    quotient = product >> shift
    if shift:
        remainder = product - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1

    quotient = max(-128, min(127, quotient))
    if relu:
        quotient = max(0, quotient)
    return quotient



def layer(table, features, weights, scales, shifts, relu, sites):
    # weights[k][i][o] regrouped as columns[k][o][i] for the inner sums
    columns = [[[weights[k][i][o] for i in range(CHANNELS)] for o in range(CHANNELS)] for k in range(OFFSETS)]

    out = []
    for site in sites:
        acc = [0] * CHANNELS
        for k in range(OFFSETS):
            key = neighbour(site, k)
            if key is None:
                continue
            voxel = lookup(table, key)
            if voxel is None:
                continue
            vector = features[voxel]
            for o in range(CHANNELS):
                acc[o] += sum(map(mul, vector, columns[k][o]))

        for value in acc:
            assert -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1))
        out.append([requantize(acc[o], scales[o], shifts[o], relu) for o in range(CHANNELS)])
    return out


def hits(table, sites):
    """hits[s][k] is True when offset k of site s finds a voxel."""
    result = []
    for site in sites:
        row = []
        for k in range(OFFSETS):
            key = neighbour(site, k)
            row.append(key is not None and lookup(table, key) is not None)
        result.append(row)
    return result


# Streams

def _bytes_to_int(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def _close(beats):
    if beats:
        beats[-1] = (beats[-1][0], 1) + beats[-1][2:]
    return beats


def feature_packet(features, first=0):
    """Load beats (tdest, tlast, tdata) that write features[m] to voxel (first + m) mod 512."""
    beats = [(0, 0, first % VOXELS)]
    for vector in features:
        beats.append((0, 0, _bytes_to_int(vector[:16])))
        beats.append((0, 0, _bytes_to_int(vector[16:32])))
    return _close(beats)


def hash_packet(table):
    beats = []
    for slot, value in enumerate(table):
        if value >> 33 & 1:
            beats.append((1, 0, (value << 16) | slot))
    return _close(beats)


def clear_packet():
    return [(3, 1, 0)]


def weight_rows(weights, scales, shifts, group, columns=COLUMNS):
    """The 54 * columns + 1 rows of one weight bank, as lists of 16 bytes."""
    if columns not in (3, 4):
        raise ValueError("ARRAY_COLUMNS is 3 or 4")
    if not 0 <= group < -(-CHANNELS // columns):
        raise ValueError(f"group {group} outside 0..{-(-CHANNELS // columns) - 1}")

    rows = [[0] * 16 for _ in range(54 * columns + 1)]
    for j in range(columns):
        o = columns * group + j
        if o >= CHANNELS:
            continue
        for k in range(OFFSETS):
            for i in range(CHANNELS):
                n = columns * i + j
                rows[2 * columns * k + n // 16][n % 16] = weights[k][i][o] & 0xFF

        settings = rows[54 * columns]
        settings[4 * j] = scales[o] & 0xFF
        settings[4 * j + 1] = (scales[o] >> 8) & 0xFF
        settings[4 * j + 2] = shifts[o] & 0x3F
    return rows


def weight_packet(weights, scales, shifts, group, columns=COLUMNS):
    rows = weight_rows(weights, scales, shifts, group, columns)
    return _close([(2, 0, _bytes_to_int(row)) for row in rows])


def tiles(count, size=TILE):
    """Tile sizes for count sites cut into tiles of size."""
    sizes = [size] * (count // size)
    if count % size:
        sizes.append(count % size)
    return sizes


def _check_tiles(count, tile_sizes):
    if sum(tile_sizes) != count or any(not 1 <= size <= TILE for size in tile_sizes):
        raise ValueError(f"tile sizes {tile_sizes} do not cut {count} sites into tiles of 1..{TILE}")


def site_beats(sites, tile_sizes):
    """Site beats (tlast, tdata) of one pass."""
    _check_tiles(len(sites), tile_sizes)
    ends = set()
    total = 0
    for size in tile_sizes:
        total += size
        ends.add(total - 1)
    return [(int(index in ends), site & 0xFFFFFF) for index, site in enumerate(sites)]


def output_beats(out, tile_sizes, groups, columns=COLUMNS):
    _check_tiles(len(out), tile_sizes)
    lasts = [tlast for tlast, _ in site_beats([0] * len(out), tile_sizes)]
    beats = []
    for group in range(groups):
        for site, values in enumerate(out):
            data = 0
            for j in range(columns):
                o = columns * group + j
                if o < CHANNELS:
                    data |= (values[o] & 0xFF) << (8 * j)
            beats.append((lasts[site], data))
    return beats


# Sustained test chunk

def sustained_chunk(origin=(40, 96, 20)):
    """The 128 sites of the sustained test, in site order, one row of 16 per tile.

    A 16 x 8 patch in x and y that rises by one voxel in z between columns 7
    and 8. In the edge rows 0 and 7 the step is filled (column 8 holds both
    heights) and column 15 is absent. It has 1,024 hits, 8.0 per site.
    """
    x0, y0, z0 = origin
    coords = []
    for y in range(8):
        edge = y in (0, 7)
        for x in range(16):
            if edge and x == 15:
                continue
            if edge and x == 8:
                coords.append(pack(x0 + x, y0 + y, z0))
            coords.append(pack(x0 + x, y0 + y, z0 + (x >= 8)))
    return coords
