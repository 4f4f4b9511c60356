import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors  # noqa: E402
import zcmp_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def constant(value):
    return [[value] * 8 for _ in range(8)]


def round_trip(result, sequence=0):
    return model.decompress_tile(result.words, result.metadata(sequence))


# ROUNDING
@pytest.mark.parametrize("value, divisor, expected", [
    (5, 2, 3), (-5, 2, -3), (3, 2, 2), (-3, 2, -2), (1, 2, 1),
    (128, 256, 1), (-128, 256, -1), (127, 256, 0), (-127, 256, 0),
    (384, 256, 2), (-384, 256, -2), (-129, 256, -1), (263 * 256, 7, 9618),
    (-500 * 256, 7, -18286), (256, 3, 85), (-512, 3, -171),
])
def test_rounding(value, divisor, expected):
    assert model.rnd(value, divisor) == expected


def test_prediction_never_ties():
    # A gradient is a pixel difference times 256 over 7 or 3, so the fraction of
    # GX*i + GY*j never reaches one half. Every residue class of the differences
    # is covered, and the closest approach to a tie is recorded.
    closest = {}
    for size in (8, 4):
        divisor = size - 1
        distance = model.FRACTION_SCALE
        for dx in range(-2 * divisor, 2 * divisor + 1):
            for dy in range(-2 * divisor, 2 * divisor + 1):
                gx = model.rnd(256 * dx, divisor)
                gy = model.rnd(256 * dy, divisor)
                for j in range(size):
                    for i in range(size):
                        value = gx * i + gy * j
                        distance = min(distance, abs(value % 256 - 128))
                        assert model.rnd(value, 256) == (value + 128) >> 8
        closest[size] = distance
    assert closest == {8: 14, 4: 41}


# WORKED EXAMPLES
def test_constant_tile():
    result = model.compress_tile(constant(0x123456))
    assert result.tree.form == model.CONSTANT
    assert result.length == 26
    assert result.words == [0x123456 << 2]
    assert result.metadata(5) == 26 | 1 << 13 | 5 << 16 == 0x0005201A


def test_plane_tile():
    pixels = [[1000 + 37 * x + 11 * y for x in range(8)] for y in range(8)]
    result = model.compress_tile(pixels)
    tree = result.tree
    assert (tree.form, tree.gx, tree.gy) == (model.PLANE, 9472, 2816)
    assert tree.residuals == [0] * 64
    assert result.length == 202
    assert result.words == [0b10 | 1000 << 2 | 9472 << 26 | 2816 << 50]
    assert result.metadata(0) == 202 | 1 << 13


def test_plane_tile_fractional_negative():
    # p(7,0) - A = 263 and p(0,7) - A = -500, so GX = 9618 and GY = -18286.
    gx, gy = 9618, -18286
    expected = {(1, 0): 1038, (3, 0): 1113, (7, 0): 1263, (0, 1): 929,
                (1, 1): 966, (0, 7): 500}
    pixels = gen_vectors.plane_block(8, 1000, 263, -500)
    for (x, y), value in expected.items():
        assert pixels[y][x] == value
    result = model.compress_tile(pixels)
    assert (result.tree.form, result.tree.gx, result.tree.gy) == (model.PLANE, gx, gy)
    gy_field = gy & 0xFFFFFF
    assert gy_field == 0xFFB892
    assert result.words == [0b10 | 1000 << 2 | gx << 26 | gy_field << 50]


def test_pair_plane():
    node = model.evaluate_node([[100, 110], [120, 131]], 0, 0, 2)
    assert (node.form, node.gx, node.gy) == (model.PLANE, 2560, 5120)
    assert node.residuals == [0, 0, 0, 1]
    writer = model.BitWriter()
    model.write_node(writer, node)
    assert writer.length == node.bits == 82
    assert writer.value == 0b10 | 100 << 2 | 2560 << 26 | 5120 << 50 | 1 << 80


def test_pair_plane_negative():
    node = model.evaluate_node([[5000, 4990], [4980, 4969]], 0, 0, 2)
    assert (node.form, node.gx, node.gy) == (model.PLANE, -2560, -5120)
    assert node.residuals == [0, 0, 0, -1]


def test_pair_out_of_range():
    node = model.evaluate_node([[3000, 43000], [3000, 43000]], 0, 0, 2)
    assert node.form == model.LITERAL
    assert not node.plane_available
    writer = model.BitWriter()
    model.write_node(writer, node)
    assert writer.length == 97
    assert writer.value == 1 | 3000 << 1 | 43000 << 25 | 3000 << 49 | 43000 << 73


@pytest.mark.parametrize("difference, form", [
    (32767, model.PLANE), (32768, model.LITERAL),
    (-32768, model.PLANE), (-32769, model.LITERAL),
])
def test_pair_difference_limits(difference, form):
    anchor = 40000
    east = model.evaluate_node([[anchor, anchor + difference]] * 2, 0, 0, 2)
    south = model.evaluate_node([[anchor, anchor], [anchor + difference] * 2], 0, 0, 2)
    assert east.form == form and south.form == form


@pytest.mark.parametrize("size, difference, available", [
    (8, 229375, True), (8, 229376, False), (8, -229376, True), (8, -229377, False),
    (4, 98303, True), (4, 98304, False), (4, -98304, True), (4, -98305, False),
])
def test_gradient_limits(size, difference, available):
    block = [[0] * size for _ in range(size)]
    block[0] = [0x800000] * size
    block[0][size - 1] += difference
    gx, _ = model.node_gradients(block, 0, 0, size)
    assert model.gradient_in_range(gx) == available


def pair_origin(quadrant, pair):
    return (4 * (quadrant % 2) + 2 * (pair % 2), 4 * (quadrant // 2) + 2 * (pair // 2))


def test_fully_split_constant_tile():
    values = [[1000 * (4 * q + k + 1) ** 2 for k in range(4)] for q in range(4)]
    pixels = [[0] * 8 for _ in range(8)]
    for q in range(4):
        for k in range(4):
            x0, y0 = pair_origin(q, k)
            for j in range(2):
                for i in range(2):
                    pixels[y0 + j][x0 + i] = values[q][k]
    result = model.compress_tile(pixels)
    assert result.tree.signature() == "S(" + "S(CCCC)" * 4 + ")"

    expected = 1
    for q in range(4):
        start = 1 + 105 * q
        expected |= 1 << start
        for k in range(4):
            expected |= values[q][k] << (start + 1 + 26 * k + 2)
    assert result.length == 421
    assert result.mode == model.MODE_COMPRESSED
    assert result.stream == expected
    assert len(result.words) == 2
    assert model.issue_cycles(result) == 12


def test_quadrant_of_literal_pairs():
    pixels = [[20000 + 3000 * x * y + 400 * x + 50 * y for x in range(8)] for y in range(8)]
    for q, value in ((1, 7), (2, 8), (3, 9)):
        x0, y0 = 4 * (q % 2), 4 * (q // 2)
        for y in range(y0, y0 + 4):
            for x in range(x0, x0 + 4):
                pixels[y][x] = value
    result = model.compress_tile(pixels)
    assert result.tree.signature() == "S(S(LLLL)CCC)"
    assert result.tree.children[0].bits == 389

    expected = 1 | 1 << 1
    position = 2
    for k in range(4):
        x0, y0 = pair_origin(0, k)
        expected |= 1 << position
        position += 1
        for i, j in model.LITERAL_ORDER:
            expected |= pixels[y0 + j][x0 + i] << position
            position += 24
    assert position == 390
    for value in (7, 8, 9):
        expected |= value << (position + 2)
        position += 26
    assert result.length == position == 468
    assert result.stream == expected


def test_split_order_and_leaf_quadrants():
    values = (10, 20000, 7, 900000)
    pixels = [[values[(x >= 4) + 2 * (y >= 4)] for x in range(8)] for y in range(8)]
    result = model.compress_tile(pixels)
    expected = 1
    for q, value in enumerate(values):
        expected |= value << (1 + 26 * q + 2)
    assert result.length == 105
    assert result.stream == expected
    assert model.issue_cycles(result) == 11


def test_residual_raster_order():
    def residual(i, j):
        if (i, j) in ((0, 0), (7, 0), (0, 7)):
            return 0
        return (-2, -1, 0, 1)[(3 * i + j) % 4]
    pixels = gen_vectors.plane_block(8, 600000, 0, 0, residual)
    result = model.compress_tile(pixels)
    assert result.tree.form == model.PLANE
    for j in range(8):
        for i in range(8):
            field = (result.stream >> (74 + 2 * (8 * j + i))) & 0b11
            assert field == residual(i, j) & 0b11


def test_prediction_outside_pixel_range():
    above = [[min(model.PIXEL_MASK, value) for value in row]
             for row in gen_vectors.plane_block(8, 0xFFFFFD, 2, 2)]
    below = [[max(0, value) for value in row]
             for row in gen_vectors.plane_block(8, 1, -1, -1)]
    for pixels, edge in ((above, -2), (below, 1)):
        result = model.compress_tile(pixels)
        assert result.tree.form == model.PLANE
        assert result.tree.residuals[63] == edge
        assert round_trip(result) == pixels


@pytest.mark.parametrize("position, offset, form", [
    ((5, 5), -2, model.PLANE), ((5, 5), 1, model.PLANE),
    ((5, 5), -3, model.SPLIT), ((2, 5), 2, model.SPLIT),
])
def test_tile_residual_range(position, offset, form):
    pixels = gen_vectors.plane_block(8, 600000, 0, 0, lambda i, j: offset * ((i, j) == position))
    assert model.compress_tile(pixels).tree.form == form


# LENGTH THRESHOLD AND RAW TILES
def reachable_lengths():
    pairs = (26, 82, 97)
    quadrants = {26, 106} | {1 + sum(c) for c in itertools.combinations_with_replacement(pairs, 4)}
    split = {1 + sum(c) for c in itertools.combinations_with_replacement(sorted(quadrants), 4)}
    return {26, 202} | split


def test_threshold_lengths():
    lengths = reachable_lengths()
    assert not {1023, 1024, 1025} & lengths
    assert max(length for length in lengths if length <= 1024) == 1022
    assert min(length for length in lengths if length > 1024) == 1026

    assert model.tile_mode(1024, False) == model.MODE_COMPRESSED
    assert model.tile_mode(1025, False) == model.MODE_RAW_LENGTH
    assert model.tile_mode(26, True) == model.MODE_RAW_FORCED
    assert model.tile_mode(1557, True) == model.MODE_RAW_FORCED

    rng = random.Random(1)
    below = model.compress_tile(gen_vectors.tile_from_forms(gen_vectors.forms_for_length(1022), rng))
    above = model.compress_tile(gen_vectors.tile_from_forms(gen_vectors.forms_for_length(1026), rng))
    assert (below.length, below.mode, len(below.words)) == (1022, 0, 4)
    assert (above.tree_length, above.length, above.mode, len(above.words)) == (1026, 1536, 1, 6)
    assert above.metadata(3) == 1536 | 1 << 11 | 6 << 13 | 3 << 16


def test_raw_layout():
    rng = random.Random(2)
    pixels = [[rng.getrandbits(24) for _ in range(8)] for _ in range(8)]
    result = model.compress_tile(pixels)
    assert result.mode == model.MODE_RAW_LENGTH
    rows = 0
    for y, row in enumerate(pixels):
        rows |= model.pack_row(row) << (192 * y)
    assert result.stream == rows
    assert result.words == [(rows >> (256 * k)) & model.WORD_MASK for k in range(6)]
    assert model.unpack_row(model.pack_row(pixels[3])) == pixels[3]


def test_force_raw():
    pixels = constant(0x00ABCD)
    forced = model.compress_tile(pixels, force_raw=True)
    assert (forced.mode, forced.length, forced.tree_length) == (2, 1536, 26)
    stream = sum(0x00ABCD << (24 * n) for n in range(64))
    assert forced.words == [(stream >> (256 * k)) & model.WORD_MASK for k in range(6)]
    assert forced.metadata(1) == 1536 | 2 << 11 | 6 << 13 | 1 << 16
    long_tile = gen_vectors.tile_from_forms(["LLLL"] * 4, random.Random(3))
    assert model.compress_tile(long_tile).mode == model.MODE_RAW_LENGTH
    assert model.compress_tile(long_tile, force_raw=True).mode == model.MODE_RAW_FORCED


def test_metadata_fields():
    word = model.metadata_word(421, 0, 2, 257)
    assert word == 421 | 2 << 13 | 1 << 16
    assert model.metadata_fields(word) == {"length": 421, "mode": 0, "words": 2,
                                           "sequence": 1, "reserved": 0}


def test_pixel_range_is_checked():
    with pytest.raises(ValueError):
        model.compress_tile(constant(1 << 24))
    with pytest.raises(ValueError):
        model.compress_tile(constant(-1))


# SIZES AND ROUND TRIP
def test_sizes_table():
    sizes = {}
    for pixels in itertools.chain.from_iterable(
            (result.pixels for _, result in results)
            for results in gen_vectors.build_sets().values()):
        tree = model.evaluate_node(pixels, 0, 0, 8)
        writer = model.BitWriter()
        model.write_node(writer, tree)
        assert writer.length == tree.bits
        for node in tree.walk():
            if node.form != model.SPLIT or node.size == 2:
                sizes.setdefault((node.size, node.form), set()).add(node.bits)
    assert sizes == {(8, 0): {26}, (8, 1): {202}, (4, 0): {26}, (4, 1): {106},
                     (2, 0): {26}, (2, 1): {82}, (2, 2): {97}}


def random_tile(rng):
    maker = rng.choice([gen_vectors.random_plane, gen_vectors.random_constant,
                        gen_vectors.random_pixels, gen_vectors.piecewise_planes])
    return maker(rng)


def test_round_trip_random_tiles():
    rng = random.Random(4)
    modes = set()
    for index in range(400):
        pixels = random_tile(rng)
        result = model.compress_tile(pixels)
        modes.add(result.mode)
        assert round_trip(result, index) == pixels
        assert result.stream >> result.length == 0
        assert len(result.words) == -(-result.length // 256)
        forced = model.compress_tile(pixels, force_raw=True)
        assert round_trip(forced, index) == pixels
    assert modes == {0, 1}


def test_round_trip_vector_sets():
    for results in gen_vectors.build_sets().values():
        for sequence, (_, result) in enumerate(results):
            assert round_trip(result, sequence) == result.pixels


def test_decoder_rejects_bad_streams():
    result = model.compress_tile(constant(5))
    with pytest.raises(ValueError):
        model.decompress_tile([result.words[0] | 1 << 200], result.metadata(0))
    with pytest.raises(ValueError):
        model.decompress_tile(result.words, result.metadata(0) + 1)
    with pytest.raises(ValueError):
        model.decompress_tile(result.words + [0], result.metadata(0) + (1 << 13))


# INGEST FRAMING
def beats(count, start=0, last_at=None):
    last_at = count if last_at is None else last_at
    return [(start + n, n + 1 == last_at) for n in range(count)]


def test_framing():
    good = beats(8)
    assert model.frame_beats(good).tiles == [list(range(8))]

    short = model.frame_beats(beats(5) + beats(8, 100))
    assert (short.tiles, short.dropped) == ([list(range(100, 108))], 1)

    first = model.frame_beats(beats(1) + beats(8, 10))
    assert (len(first.tiles), first.dropped) == (1, 1)

    long_tile = model.frame_beats(beats(11) + beats(8, 200))
    assert (long_tile.tiles, long_tile.dropped) == ([list(range(200, 208))], 1)

    missing = model.frame_beats(beats(8, last_at=0) + beats(20, 50) + beats(8, 300))
    assert (missing.tiles, missing.dropped) == ([list(range(300, 308))], 1)

    reset = model.frame_beats(beats(3, last_at=0) + [model.RESET] + beats(5, 3) + beats(8, 400))
    assert (reset.tiles, reset.dropped) == ([list(range(400, 408))], 1)

    reset_in_discard = model.frame_beats(beats(9, last_at=0) + [model.RESET] + beats(8, 500))
    assert (reset_in_discard.tiles, reset_in_discard.dropped) == ([list(range(500, 508))], 1)

    pending = model.frame_beats(beats(8) + beats(3, last_at=0))
    assert (pending.pending, pending.discarding) == (3, False)


# SCHEDULE AND SCENE
def test_issue_cycles():
    rng = random.Random(5)
    for forms, cycles in ((["C"], 8), (["P"], 8), (["C", "P", "P", "C"], 11),
                          (["C", "P", "CCCL", "C"], 11),
                          (["C", "P", "C", "CCCL"], 12), (["LLLL"] * 4, 12)):
        if len(forms) == 1:
            pixels = constant(9) if forms == ["C"] else gen_vectors.plane_block(8, 5000, 10, 20)
        else:
            pixels = gen_vectors.tile_from_forms(forms, rng)
        assert model.issue_cycles(model.compress_tile(pixels)) == cycles


def test_scene_statistics():
    classes, interval = gen_vectors.scene_statistics(gen_vectors.scene_tiles())
    assert classes == {"leaf": 24, "split_leaf_quadrants": 0, "split_quadrants": 30, "raw": 10}
    assert interval == Fraction(41, 4)


# RATE SETS
def test_packer_steps():
    rng = random.Random(7)
    leaf = model.compress_tile(constant(5))
    assert gen_vectors.packer_steps(leaf.tree) == [26]
    split = model.compress_tile(gen_vectors.tile_from_forms(["CCCC"] * 4, rng))
    assert gen_vectors.packer_steps(split.tree) == [54, 52] + [53, 52] * 3
    mixed = model.compress_tile(gen_vectors.tile_from_forms(["C", "PLCC", "P", "LLLL"], rng))
    steps = gen_vectors.packer_steps(mixed.tree)
    assert steps == [27, 1 + 82 + 97, 52, 106, 1 + 2 * 97, 2 * 97]
    assert sum(steps) == mixed.length


def test_tile_of_533_bits():
    rng = random.Random(8)
    result = model.compress_tile(gen_vectors.tile_from_forms(["CCCC"] * 3 + ["CCPP"], rng))
    steps = gen_vectors.packer_steps(result.tree)
    assert result.length == 533 and len(result.words) == 3
    assert len(steps) == 8 and sum(steps[:-1]) == 369 and steps[-1] == 164
    assert gen_vectors.last_step_crosses_word(result)
    assert not gen_vectors.last_step_crosses_word(
        model.compress_tile(gen_vectors.tile_from_forms(["CCCC"] * 4, rng)))


def test_rate_sets():
    split = gen_vectors.rate_split_tiles()
    assert len(split) >= 36
    assert all(gen_vectors.fully_split(result) and result.mode == 0 for _, result in split)
    assert sum(result.length == 533 for _, result in split) == 16 + (len(split) - 16) // 2
    assert all(result.length == 533 for _, result in split[:16])

    stream = gen_vectors.rate_421_tiles()
    assert len(stream) >= 32 and all(result.length == 421 for _, result in stream)

    worst = gen_vectors.rate_worst_tiles()
    assert all(gen_vectors.fully_split(result) for _, result in worst)
    assert [result.mode for _, result in worst[:4]] == [1, 0, 1, 0]
    assert {result.length for _, result in worst} == {421, 989, model.RAW_LENGTH}

    assert len(gen_vectors.rate_random_tiles()) >= 64

    raw = gen_vectors.rate_raw_tiles()
    assert len(raw) >= 40 and all(result.mode == model.MODE_RAW_FORCED for _, result in raw)
    assert sum(model.compress_tile(result.pixels).mode == 0 for _, result in raw) > len(raw) // 2


# VECTOR FILES
def test_vectors_are_current(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    for output in (first, second):
        gen_vectors.write_sets(gen_vectors.build_sets(), output)
    names = sorted(path.name for path in first.iterdir())
    assert len(names) == 5 * len(gen_vectors.SET_NAMES)
    assert names == sorted(path.name for path in second.iterdir())
    assert names == sorted(path.name for path in CASES.glob("*.memh"))
    for name in names:
        generated = (first / name).read_bytes()
        assert generated == (second / name).read_bytes()
        assert generated == (CASES / name).read_bytes(), f"{name} is stale"


def data_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_vectors.py")
    assert not any(line.startswith("//") for line in lines[1:])
    return lines[1:]


@pytest.mark.parametrize("name", gen_vectors.SET_NAMES)
def test_vector_files(name):
    tiles = data_lines(CASES / f"{name}.tiles.memh")
    words = data_lines(CASES / f"{name}.words.memh")
    last = data_lines(CASES / f"{name}.last.memh")
    meta = data_lines(CASES / f"{name}.meta.memh")
    size = data_lines(CASES / f"{name}.size.memh")
    count = len(meta)
    assert [int(value, 16) for value in size] == [count, len(words)]
    assert len(tiles) == 8 * count
    assert len(last) == len(words)
    assert all(len(line) == 48 for line in tiles)
    assert all(len(line) == 64 for line in words)
    assert all(len(line) == 8 for line in meta)

    position = 0
    for sequence, line in enumerate(meta):
        fields = model.metadata_fields(int(line, 16))
        assert fields["sequence"] == sequence % 256
        assert fields["mode"] in ((2,) if name in gen_vectors.FORCED_SETS else (0, 1))
        span = fields["words"]
        assert last[position:position + span] == ["0"] * (span - 1) + ["1"]
        tile_words = [int(word, 16) for word in words[position:position + span]]
        pixels = [model.unpack_row(int(row, 16)) for row in tiles[8 * sequence:8 * sequence + 8]]
        assert model.decompress_tile(tile_words, int(line, 16)) == pixels
        expected = model.compress_tile(pixels, force_raw=name in gen_vectors.FORCED_SETS)
        assert expected.words == tile_words
        position += span
    assert position == len(words)
