"""Unit tests of the reference model."""

import itertools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import cutter_model as model

P = model.pack


# Requantizer

@pytest.mark.parametrize("acc, scale, shift, relu, expected", [
    (3, 1, 1, False, 2),          # 1.5, tie to even goes up
    (5, 1, 1, False, 2),          # 2.5, tie to even goes down
    (-3, 1, 1, False, -2),        # -1.5
    (-5, 1, 1, False, -2),        # -2.5
    (-1, 1, 1, False, 0),         # -0.5
    (7, 3, 2, False, 5),          # 5.25
    (11, 3, 2, False, 8),         # 8.25
    (13, 3, 3, False, 5),         # 4.875
    (123456, 1000, 20, False, 118),
    (100, 1, 0, False, 100),
    (1000, 1, 2, False, 127),
    (-1000, 1, 2, False, -128),
    (-129, 1, 0, False, -128),
    (-1000, 1, 2, True, 0),
    (-3, 1, 1, True, 0),
    (300, 1, 2, True, 75),
    (33554431, 65535, 63, False, 0),
    (-33554432, 65535, 63, False, 0),
])
def test_requantize(acc, scale, shift, relu, expected):
    assert model.requantize(acc, scale, shift, relu) == expected


# Folds, values worked by hand from the equations

@pytest.mark.parametrize("xyz, home, second, second_slot", [
    ((1, 0, 0), 193, 3, 15),
    ((0, 1, 0), 521, 19, 79),
    ((0, 0, 1), 9, 149, 599),
    ((128, 0, 0), 32, 41, 166),
    ((3, 5, 6), 308, 249, 998),
])
def test_fold_values(xyz, home, second, second_slot):
    c = P(*xyz)
    assert model.home_fold(c) == home
    assert model.home_slot(c) == home
    assert model.second_fold(c) == second
    assert model.second_slot(c) == second_slot


def test_bank_bits_and_slot_banks():
    for x, y, z in itertools.product(range(0, 256, 37), range(0, 256, 29), range(0, 256, 23)):
        c = P(x, y, z)
        assert model.home_slot(c) & 3 == (x ^ y ^ z) & 3
        assert model.second_slot(c) & 3 == (model.home_slot(c) & 3) ^ 2


def box(dims, origin=(0, 0, 0)):
    return [P(origin[0] + x, origin[1] + y, origin[2] + z)
            for x in range(dims[0]) for y in range(dims[1]) for z in range(dims[2])]


def test_home_fold_one_to_one():
    for dims in set(itertools.permutations((32, 32, 1))) | set(itertools.permutations((16, 16, 4))) | {(8, 8, 8)}:
        keys = box(dims, (32 * 3, 32 * 5, 32 * 6))
        assert len({model.home_fold(c) for c in keys}) == len(keys), dims


def test_second_fold_full_rank():
    for dims in set(itertools.permutations((8, 8, 4))) | set(itertools.permutations((16, 16, 1))):
        keys = box(dims)
        assert len({model.second_fold(c) for c in keys}) == len(keys), dims


def test_folds_together_rank_18():
    basis = []
    for bit in range(24):
        vector = model.home_fold(1 << bit) | (model.second_fold(1 << bit) << 10)
        for base in basis:
            vector = min(vector, vector ^ base)
        if vector:
            basis = sorted(basis + [vector], reverse=True)
    assert len(basis) == 18


# Table builder and lookup

def check_table(coords, table):
    assert len(table) == model.SLOTS
    assert sum(entry >> 33 for entry in table) == len(coords)
    for voxel, c in enumerate(coords):
        assert model.lookup(table, c) == voxel
        home = model.entry_fields(table[model.home_slot(c)])
        if home[1] != c:
            valid, held, _ = home
            assert valid and held != c
            assert model.entry_fields(table[model.second_slot(c)])[1:] == (c, voxel)


def test_table_plane_and_cube():
    for coords in (box((16, 8, 1), (40, 96, 20)), box((8, 8, 8), (64, 8, 128)), model.sustained_chunk()):
        table = model.build_table(coords)
        assert table is not None
        check_table(coords, table)


def test_table_with_evictions():
    coords = box((32, 16, 1), (7, 9, 11))
    slots, kicks = model.place(coords)
    assert slots is not None and kicks > 0
    check_table(coords, model.build_table(coords))


def test_table_two_voxels():
    coords = [P(4, 0, 0), P(5, 0, 0)]
    table = model.build_table(coords)
    check_table(coords, table)
    assert model.lookup(table, P(6, 0, 0)) is None


def test_table_does_not_place():
    # Three keys that share both slots, home 828 and second 670
    coords = [P(10, 20, 30), P(94, 95, 25), P(147, 55, 20)]
    assert {(model.home_slot(c), model.second_slot(c)) for c in coords} == {(828, 670)}
    assert model.build_table(coords[:2]) is not None
    assert model.build_table(coords) is None


def test_table_rejects_duplicates():
    with pytest.raises(ValueError):
        model.build_table([P(1, 2, 3), P(1, 2, 3)])


def test_lookup_ignores_invalid_and_other_keys():
    c = P(9, 9, 9)
    table = [0] * model.SLOTS
    table[model.home_slot(c)] = model.entry(0, c, 5)
    assert model.lookup(table, c) is None
    table[model.home_slot(c)] = model.entry(1, P(9, 9, 8), 5)
    assert model.lookup(table, c) is None
    table[model.second_slot(c)] = model.entry(1, c, 6)
    assert model.lookup(table, c) == 6


def test_neighbour_out_of_range_is_a_miss():
    assert model.neighbour(P(0, 5, 5), 0) is None
    assert model.neighbour(P(5, 255, 5), 26) is None
    assert model.neighbour(P(5, 5, 5), 13) == P(5, 5, 5)
    assert model.neighbour(P(5, 5, 5), 0) == P(4, 4, 4)

    # Voxel at x = 255 must not be reached from x = 0 through a wrap
    coords = [P(255, 10, 10), P(0, 10, 10)]
    table = model.build_table(coords)
    found = model.hits(table, [P(0, 10, 10)])[0]
    assert found[12] is False
    assert sum(found) == 1


# Convolution

def test_layer_small():
    coords = [P(5, 5, 5), P(6, 5, 5)]
    table = model.build_table(coords)
    features = [[0] * 32, [1] * 32]
    weights = [[[0] * 32 for _ in range(32)] for _ in range(27)]
    for i in range(32):
        for o in range(32):
            weights[14][i][o] = 2
    out = model.layer(table, features, weights, [3] * 32, [2] * 32, False, [P(5, 5, 5), P(6, 5, 5)])
    assert out[0] == [48] * 32
    assert out[1] == [0] * 32


def test_layer_accumulator_extreme():
    coords = box((3, 3, 3), (1, 1, 1))
    table = model.build_table(coords)
    features = [[-128] * 32 for _ in coords]
    weights = [[[-128] * 32 for _ in range(32)] for _ in range(27)]
    # 864 products of 2^14 give 14,155,776, which fits 26 bits signed
    shift = 17
    expected = model.requantize(864 << 14, 1, shift, False)
    out = model.layer(table, features, weights, [1] * 32, [shift] * 32, False, [P(2, 2, 2)])
    assert expected == 108
    assert out[0] == [expected] * 32


# Streams

def test_weight_packet_lengths():
    weights = [[[0] * 32 for _ in range(32)] for _ in range(27)]
    for columns, beats in ((4, 217), (3, 163)):
        packet = model.weight_packet(weights, [1] * 32, [0] * 32, 0, columns)
        assert len(packet) == 54 * columns + 1 == beats
        assert [tlast for _, tlast, _ in packet] == [0] * (beats - 1) + [1]
        assert {tdest for tdest, _, _ in packet} == {2}
    with pytest.raises(ValueError):
        model.weight_packet(weights, [1] * 32, [0] * 32, 0, 5)
    with pytest.raises(ValueError):
        model.weight_packet(weights, [1] * 32, [0] * 32, 8, 4)


def test_weight_row_layout():
    weights = [[[0] * 32 for _ in range(32)] for _ in range(27)]
    weights[5][7][6] = -3
    scales = list(range(1000, 1032))
    shifts = list(range(32))

    rows = model.weight_rows(weights, scales, shifts, 1, 4)
    assert rows[41][14] == 0xFD
    assert sum(map(sum, rows[:216])) == 0xFD
    assert rows[216] == [0xEC, 0x03, 4, 0, 0xED, 0x03, 5, 0, 0xEE, 0x03, 6, 0, 0xEF, 0x03, 7, 0]

    rows = model.weight_rows(weights, scales, shifts, 2, 3)
    assert rows[31][5] == 0xFD
    assert rows[162][:12] == [0xEE, 0x03, 6, 0, 0xEF, 0x03, 7, 0, 0xF0, 0x03, 8, 0]
    assert rows[162][12:] == [0, 0, 0, 0]

    # Group 10 at three columns has channels 30 and 31 only
    rows = model.weight_rows(weights, scales, shifts, 10, 3)
    assert rows[162][8:] == [0] * 8


def test_feature_hash_clear_packets():
    features = [[i - 16 for i in range(32)], [100] * 32]
    packet = model.feature_packet(features, first=510)
    assert len(packet) == 5
    assert packet[0] == (0, 0, 510)
    assert packet[1][2] & 0xFF == 0xF0 and packet[1][2] >> 120 == 0xFF
    assert packet[2][2] & 0xFF == 0x00 and packet[2][2] >> 120 == 15
    assert packet[-1][:2] == (0, 1)

    coords = box((4, 4, 2), (10, 10, 10))
    table = model.build_table(coords)
    packet = model.hash_packet(table)
    assert len(packet) == len(coords)
    assert packet[-1][1] == 1 and sum(tlast for _, tlast, _ in packet) == 1
    for tdest, _, tdata in packet:
        assert tdest == 1
        assert table[tdata & 0x3FF] == tdata >> 16 and (tdata >> 10) & 0x3F == 0

    assert model.clear_packet() == [(3, 1, 0)]


def test_site_and_output_beats():
    sites = [P(x, 1, 2) for x in range(20)]
    assert model.tiles(20) == [16, 4]
    beats = model.site_beats(sites, [16, 4])
    assert [i for i, (tlast, _) in enumerate(beats) if tlast] == [15, 19]
    assert beats[3] == (0, 0x020103)
    with pytest.raises(ValueError):
        model.site_beats(sites, [17, 3])

    out = [[(s * 32 + o) % 256 - 128 for o in range(32)] for s in range(3)]
    beats = model.output_beats(out, [2, 1], 8, 4)
    assert len(beats) == 24
    assert [tlast for tlast, _ in beats[:3]] == [0, 1, 1]
    assert beats[0][1] == 0x83828180
    assert beats[4][1] == (0xA7A6A5A4)

    beats = model.output_beats(out, [3], 11, 3)
    assert len(beats) == 33
    assert beats[0][1] == 0x828180
    assert beats[30][1] == 0x009F9E


# Array columns

def test_columns_from_package(tmp_path):
    assert model.COLUMNS == model.package_columns() and model.COLUMNS in (3, 4)
    assert model.GROUPS_MAX == {3: 11, 4: 8}[model.COLUMNS]
    package = tmp_path / "cutter_pkg.sv"
    package.write_text("package cutter_pkg;\n  // columns\n  localparam int ARRAY_COLUMNS = 3;\nendpackage\n")
    assert model.package_columns(package) == 3
    package.write_text("package cutter_pkg;\n  localparam int ARRAY_COLUMNS = 5;\nendpackage\n")
    with pytest.raises(ValueError):
        model.package_columns(package)
    package.write_text("package cutter_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        model.package_columns(package)
