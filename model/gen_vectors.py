#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import zcmp_model as model  # noqa: E402

SCRIPT = "model/gen_vectors.py"
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
SET_NAMES = ("directed", "forced", "random", "worst", "split", "ingest", "scene",
             "rate_split", "rate_421", "rate_worst", "rate_random", "rate_raw", "rate_ranges",
             "rate_plane_q3")
FORCED_SETS = ("forced", "rate_raw")
FAR_PLANE = model.PIXEL_MASK

PAIR_BITS = {"C": 26, "P": 82, "L": 97}
LEAF_QUADRANT_BITS = {"C": 26, "P": 106}


def require(condition, message):
    if not condition:
        raise ValueError(message)


# BLOCK BUILDERS
def gradients_for(size, dx, dy):
    if size == 2:
        return dx * model.FRACTION_SCALE, dy * model.FRACTION_SCALE
    return (model.rnd(dx * model.FRACTION_SCALE, size - 1),
            model.rnd(dy * model.FRACTION_SCALE, size - 1))


def plane_block(size, anchor, dx, dy, residual=None):
    gx, gy = gradients_for(size, dx, dy)
    corners = ((0, 0), (size - 1, 0), (0, size - 1))
    block = []
    for j in range(size):
        row = []
        for i in range(size):
            offset = residual(i, j) if residual else 0
            # A residual on a corner would move the gradients themselves.
            require(offset == 0 or (i, j) not in corners, "residual on a plane corner")
            row.append(model.predict(anchor, gx, gy, i, j) + offset)
        block.append(row)
    return block


def constant_block(size, value):
    return [[value] * size for _ in range(size)]


def compose(nw, ne, sw, se):
    return ([west + east for west, east in zip(nw, ne)]
            + [west + east for west, east in zip(sw, se)])


def place(tile, block, x0, y0):
    for j, row in enumerate(block):
        for i, value in enumerate(row):
            tile[y0 + j][x0 + i] = value
    return tile


def rounding_residual(size, dx, dy):
    # Put each pixel at the residual edge on the side where an off-by-one
    # rounding would push it out of [-2, 1], so a wrong rounding changes the form.
    gx, gy = gradients_for(size, dx, dy)

    def residual(i, j):
        if (i, j) in ((0, 0), (size - 1, 0), (0, size - 1)):
            return 0
        fraction = (gx * i + gy * j) % model.FRACTION_SCALE
        if fraction == 0:
            return 0
        return -2 if fraction < model.FRACTION_SCALE // 2 else 1
    return residual


# PAIRS, QUADRANTS AND TILES BY FORM
def make_pair(form, anchor, rng):
    if form == "C":
        return constant_block(2, anchor)
    dx = rng.choice([-1, 1]) * rng.randint(1, 900)
    dy = rng.choice([-1, 1]) * rng.randint(1, 900)
    if form == "P":
        corner = rng.randint(model.RESIDUAL_MIN, model.RESIDUAL_MAX)
    else:
        corner = rng.choice([-1, 1]) * rng.randint(3, 4000)
    return [[anchor, anchor + dx], [anchor + dy, anchor + dx + dy + corner]]


def make_quadrant(form, anchor, rng):
    if form == "C":
        return constant_block(4, anchor)
    if form == "P":
        dx = rng.randint(-3000, 3000)
        dy = rng.randint(-3000, 3000)

        def noise(i, j):
            if (i, j) in ((0, 0), (3, 0), (0, 3)):
                return 0
            return rng.randint(model.RESIDUAL_MIN, model.RESIDUAL_MAX)
        return plane_block(4, anchor, dx, dy, noise)

    # Pair anchors jump by irregular steps of thousands, so the quadrant
    # fits neither a constant nor a plane.
    steps = [0, 9000 + rng.randint(0, 999), 30000 + rng.randint(0, 999),
             17000 + rng.randint(0, 999)]
    pairs = [make_pair(pair_form, anchor + step, rng)
             for pair_form, step in zip(form, steps)]
    return compose(*pairs)


def tile_from_forms(quadrant_forms, rng, base=None):
    if base is None:
        base = rng.randint(100000, 6000000)
    steps = [0, 400000 + rng.randint(0, 9999), 1300000 + rng.randint(0, 9999),
             700000 + rng.randint(0, 9999)]
    quadrants = [make_quadrant(form, base + step, rng)
                 for form, step in zip(quadrant_forms, steps)]
    return compose(*quadrants)


def signature_of_forms(quadrant_forms):
    parts = [form if len(form) == 1 else "S(" + form + ")" for form in quadrant_forms]
    return "S(" + "".join(parts) + ")"


def quadrant_bits(form):
    if len(form) == 1:
        return LEAF_QUADRANT_BITS[form]
    return 1 + sum(PAIR_BITS[pair] for pair in form)


def forms_for_length(length):
    options = ["C", "P"] + ["".join(c) for c in itertools.product("CPL", repeat=4)]
    by_size = {}
    for form in options:
        by_size.setdefault(quadrant_bits(form), form)
    for sizes in itertools.product(sorted(by_size), repeat=4):
        if 1 + sum(sizes) == length:
            return [by_size[size] for size in sizes]
    raise ValueError(f"no tile has a stream of {length} bits")


# DIRECTED SET
def directed_cases():
    rng = random.Random(0x2C01)
    cases = []

    def add(name, pixels, pattern, length=None, mode=None):
        cases.append((name, pixels, pattern, length, mode))

    def tile_with(block, x0, y0, background):
        tile = [list(row) for row in background]
        return place(tile, block, x0, y0)

    # constants
    add("constant_zero", constant_block(8, 0), "C", 26)
    add("constant_ones", constant_block(8, FAR_PLANE), "C", 26)
    add("constant_example", constant_block(8, 0x123456), "C", 26)

    # tile planes
    add("plane_example", [[1000 + 37 * x + 11 * y for x in range(8)] for y in range(8)],
        "P", 202)
    add("plane_fraction", plane_block(8, 5000, 263, 90), "P", 202)
    add("plane_negative", plane_block(8, 9000000, -1000, -3333), "P", 202)
    add("plane_negative_mixed", plane_block(8, 4000000, -50, 777), "P", 202)
    add("plane_rounding_positive", plane_block(8, 1000, 13, 8, rounding_residual(8, 13, 8)),
        "P", 202)
    add("plane_rounding_negative",
        plane_block(8, 8000000, -13, -13, rounding_residual(8, -13, -13)), "P", 202)
    add("plane_rounding_mixed", plane_block(8, 3000000, -13, 8, rounding_residual(8, -13, 8)),
        "P", 202)
    quadrants = [plane_block(4, 2000000 + 300000 * q, dx, dy, rounding_residual(4, dx, dy))
                 for q, (dx, dy) in enumerate([(-5, -5), (-5, 4), (7, -2), (4, 5)])]
    add("quadrant_rounding", compose(*quadrants), "S(PPPP)", 425)

    # residual range
    def edges(i, j):
        if (i, j) in ((0, 0), (7, 0), (0, 7)):
            return 0
        return -2 if (i + j) % 2 else 1
    add("residual_edges", plane_block(8, 600000, 120, -45, edges), "P", 202)
    add("residual_minus3",
        plane_block(8, 600000, 120, -45, lambda i, j: -3 if (i, j) == (5, 5) else 0),
        "S(PPPS(*))")
    add("residual_plus2",
        plane_block(8, 600000, 120, -45, lambda i, j: 2 if (i, j) == (2, 5) else 0),
        "S(PPS(*)P)")

    # tile splits with leaf quadrants
    add("split_constants", compose(*[constant_block(4, v) for v in (10, 20000, 7, 900000)]),
        "S(CCCC)", 105)
    add("split_constant_plane", compose(constant_block(4, 5000), plane_block(4, 80000, 30, 17),
                                        constant_block(4, 9000), plane_block(4, 120000, -3, 44)),
        "S(CPCP)", 265)
    add("split_planes_negative",
        compose(*[plane_block(4, 7000000 - 500000 * q, -100 - 7 * q, -211 + q) for q in range(4)]),
        "S(PPPP)", 425)

    # split quadrants
    for name, forms, length, mode in (
            ("fully_split_constant", ["CCCC"] * 4, 421, 0),
            ("quadrant_literals", ["LLLL", "C", "C", "C"], 468, 0),
            ("split_pair_planes", ["PPPP"] * 4, model.RAW_LENGTH, 1),
            ("split_pair_mix_a", ["CPLC", "PLCP", "LCPC", "CCPL"], 985, 0),
            ("split_pair_mix_b", ["CPLL", "P", "LLCP", "C"], None, None),
            ("split_pair_mix_c", ["PCPC", "LPLP", "C", "PPCC"], None, None)):
        add(name, tile_from_forms(forms, rng), signature_of_forms(forms), length, mode)

    # pair planes and difference limits
    background = tile_from_forms(["CCCC", "C", "C", "C"], rng, base=200000)
    for name, pair, form in (
            ("pair_plane_example", [[100, 110], [120, 131]], "P"),
            ("pair_plane_negative", [[5000, 4990], [4980, 4969]], "P"),
            ("pair_out_of_range", [[3000, 43000], [3000, 43000]], "L"),
            ("pair_dx_32767", [[1000, 33767], [1000, 33767]], "P"),
            ("pair_dx_32768", [[1000, 33768], [1000, 33768]], "L"),
            ("pair_dx_minus_32768", [[40000, 7232], [40000, 7232]], "P"),
            ("pair_dx_minus_32769", [[40000, 7231], [40000, 7231]], "L"),
            ("pair_dy_32767", [[1000, 1000], [33767, 33767]], "P"),
            ("pair_dy_minus_32769", [[40000, 40000], [7231, 7231]], "L")):
        add(name, tile_with(pair, 0, 0, background), "S(S(" + form + "CCC)CCC)")
    residual_pairs = [[[500, 600], [700, 800 + offset]] for offset in (-2, 1, -3, 2)]
    residual_quadrant = compose(*[[[value + 9000 * k for value in row] for row in pair]
                                  for k, pair in enumerate(residual_pairs)])
    add("pair_residual_edges", tile_with(residual_quadrant, 4, 0, background), "S(S(CCCC)S(PPLL)CC)")

    # gradient limits
    add("tile_gx_limit", plane_block(8, 1000, 229375, 3), "P", 202)
    add("tile_gx_minus_limit", plane_block(8, 0xFFF000, -229376, 5), "P", 202)
    add("tile_gx_beyond", plane_block(8, 1000, 229376, 3), "S(*", mode=1)
    add("tile_gx_minus_beyond", plane_block(8, 0xFFF000, -229377, 5), "S(*")
    add("tile_gy_limit", plane_block(8, 2000, 1, 229375), "P", 202)
    add("tile_gy_beyond", plane_block(8, 2000, 1, 229376), "S(*")
    quadrant_background = compose(constant_block(4, 0), constant_block(4, 3000000),
                                  constant_block(4, 5000000), constant_block(4, 1000000))
    add("quadrant_gx_limit", tile_with(plane_block(4, 100, 98303, 0), 0, 0, quadrant_background),
        "S(PCCC)")
    add("quadrant_gx_beyond", tile_with(plane_block(4, 100, 98304, 0), 0, 0, quadrant_background),
        "S(S(LLLL)CCC)")
    add("quadrant_gy_minus_limit",
        tile_with(plane_block(4, 0x800000, 0, -98304), 0, 0, quadrant_background), "S(PCCC)")
    add("quadrant_gy_minus_beyond",
        tile_with(plane_block(4, 0x800000, 0, -98305), 0, 0, quadrant_background), "S(S(*)CCC)")

    # stream lengths at word and raw thresholds
    for length in (255, 512, 768, 769, 1022, 1026):
        forms = forms_for_length(length)
        mode = 0 if length <= model.LENGTH_LIMIT else 1
        add(f"length_{length}", tile_from_forms(forms, rng), signature_of_forms(forms),
            length if mode == 0 else model.RAW_LENGTH, mode)

    # prediction outside the pixel range
    add("plane_above_range",
        [[min(FAR_PLANE, value) for value in row] for row in plane_block(8, 0xFFFFFD, 2, 2)],
        "P", 202)
    add("plane_below_zero",
        [[max(0, value) for value in row] for row in plane_block(8, 1, -1, -1)], "P", 202)

    # raw tiles
    add("raw_checker_extremes",
        [[FAR_PLANE if (x + y) % 2 else 0 for x in range(8)] for y in range(8)],
        "S(S(LLLL)S(LLLL)S(LLLL)S(LLLL))", model.RAW_LENGTH, 1)
    add("raw_ramp", [[(y << 20) | (x << 16) | ((x * 37 + y * 101) ** 2 & 0xFFFF)
                      for x in range(8)] for y in range(8)], "S(*", model.RAW_LENGTH, 1)
    add("raw_random", [[rng.getrandbits(24) for _ in range(8)] for _ in range(8)],
        "S(*", model.RAW_LENGTH, 1)
    return cases


def check_cases(cases):
    results = []
    for name, pixels, pattern, length, mode in cases:
        result = model.compress_tile(pixels)
        signature = result.tree.signature()
        require(fnmatch.fnmatchcase(signature, pattern),
                f"{name}: tree {signature} does not match {pattern}")
        require(length is None or result.length == length,
                f"{name}: length {result.length}, expected {length}")
        require(mode is None or result.mode == mode,
                f"{name}: mode {result.mode}, expected {mode}")
        results.append((name, result))
    return results


# FORCED SET
def forced_tiles():
    rng = random.Random(0x2C02)
    tiles = [
        ("forced_constant", constant_block(8, 0x00ABCD)),
        ("forced_plane", plane_block(8, 777777, -300, 450)),
        ("forced_split_leaves", tile_from_forms(["C", "P", "P", "C"], rng)),
        ("forced_fully_split_constant", tile_from_forms(["CCCC"] * 4, rng)),
        ("forced_quadrant_literals", tile_from_forms(["LLLL", "P", "C", "C"], rng)),
        ("forced_long", tile_from_forms(["LLLL"] * 4, rng)),
        ("forced_ones", constant_block(8, FAR_PLANE)),
        ("forced_random", [[rng.getrandbits(24) for _ in range(8)] for _ in range(8)]),
    ]
    results = []
    for name, pixels in tiles:
        result = model.compress_tile(pixels, force_raw=True)
        require(result.mode == model.MODE_RAW_FORCED, f"{name}: not forced raw")
        results.append((name, result))
    require(model.compress_tile(tiles[0][1]).mode == model.MODE_COMPRESSED,
            "forced_constant would not compress")
    require(model.compress_tile(tiles[5][1]).mode == model.MODE_RAW_LENGTH,
            "forced_long would fit 1024 bits")
    return results


# RANDOM SET
def random_plane(rng):
    anchor = rng.randint(0, model.PIXEL_MASK)
    scale = rng.choice([40, 4000, 40000])
    dx = rng.randint(-scale, scale)
    dy = rng.randint(-scale, scale)
    outlier = rng.random() < 0.5

    def noise(i, j):
        if (i, j) in ((0, 0), (7, 0), (0, 7)):
            return 0
        if outlier and rng.random() < 0.05:
            return rng.choice([-1, 1]) * rng.randint(3, 60)
        return rng.randint(-2, 1) if rng.random() < 0.6 else 0
    pixels = plane_block(8, anchor, dx, dy, noise)
    return [[min(model.PIXEL_MASK, max(0, value)) for value in row] for row in pixels]


def random_constant(rng):
    return constant_block(8, rng.getrandbits(24))


def random_pixels(rng):
    if rng.random() < 0.5:
        return [[rng.getrandbits(24) for _ in range(8)] for _ in range(8)]
    centre = rng.randint(10, model.PIXEL_MASK - 10)
    spread = rng.choice([2, 3, 6])
    return [[centre + rng.randint(-spread, spread) for _ in range(8)] for _ in range(8)]


def piecewise_planes(rng):
    regions = rng.randint(2, 3)
    edges = []
    for _ in range(regions - 1):
        angle_x = rng.uniform(-1, 1)
        angle_y = rng.uniform(-1, 1)
        offset = rng.uniform(-3, 3)
        edges.append((angle_x, angle_y, offset))
    surfaces = []
    for _ in range(regions):
        if rng.random() < 0.3:
            surfaces.append((rng.getrandbits(24), 0, 0))
        else:
            surfaces.append((rng.randint(1000000, 15000000),
                             rng.uniform(-3000, 3000), rng.uniform(-3000, 3000)))

    pixels = []
    for y in range(8):
        row = []
        for x in range(8):
            region = 0
            for index, (angle_x, angle_y, offset) in enumerate(edges):
                if angle_x * (x - 3.5) + angle_y * (y - 3.5) + offset > 0:
                    region = index + 1
            base, slope_x, slope_y = surfaces[region]
            value = base + int(round(slope_x * x + slope_y * y))
            row.append(min(model.PIXEL_MASK, max(0, value)))
        pixels.append(row)
    return pixels


def random_tiles():
    rng = random.Random(0x2C03)
    makers = [piecewise_planes, random_plane, piecewise_planes, random_constant,
              random_plane, piecewise_planes, random_pixels, piecewise_planes]
    results = []
    for index in range(64):
        maker = makers[index % len(makers)]
        results.append((f"random_{index}_{maker.__name__}",
                        model.compress_tile(maker(rng))))
    counts = form_counts(result for _, result in results)
    for level, forms in (("tile", "CPS"), ("quadrant", "CPS"), ("pair", "CPL")):
        for form in forms:
            require(counts[level][form] > 0, f"random set has no {level} {form}")
    require(counts["mode"][0] and counts["mode"][1], "random set lacks a mode")
    return results


# WORST AND INGEST SETS
def worst_tiles():
    rng = random.Random(0x2C04)
    results = []
    for index in range(36):
        if index % 2 == 0:
            pixels = tile_from_forms(["CCCC"] * 4, rng)
            result = model.compress_tile(pixels)
            require(result.length == 421 and result.mode == model.MODE_COMPRESSED,
                    f"worst_{index}: {result.tree.signature()}")
        else:
            pixels = tile_from_forms(["LLLL"] * 4, rng)
            result = model.compress_tile(pixels)
            require(result.tree.signature() == "S(" + "S(LLLL)" * 4 + ")"
                    and result.mode == model.MODE_RAW_LENGTH,
                    f"worst_{index}: {result.tree.signature()}")
        results.append((f"worst_{index}", result))
    return results


def split_tiles():
    # Every quadrant splits and the tile stays compressed, so the packer takes
    # its longest walk on every tile with no raw tile to rest on.
    rng = random.Random(0x2C06)
    pair_forms = ["".join(forms) for forms in itertools.product("CPL", repeat=4)]
    results = []
    for index in range(36):
        while True:
            quadrant_forms = [rng.choice(pair_forms) for _ in range(4)]
            if 1 + sum(quadrant_bits(form) for form in quadrant_forms) <= 1022:
                break
        pixels = tile_from_forms(quadrant_forms, rng)
        result = model.compress_tile(pixels)
        require(result.tree.signature() == signature_of_forms(quadrant_forms)
                and result.mode == model.MODE_COMPRESSED,
                f"split_{index}: {result.tree.signature()}")
        results.append((f"split_{index}", result))
    return results


def ingest_tiles():
    rng = random.Random(0x2C05)
    results = []
    for index in range(36):
        if index % 3 == 0:
            pixels = constant_block(8, rng.getrandbits(24))
        else:
            pixels = plane_block(8, rng.randint(3000000, 12000000),
                                 rng.randint(-20000, 20000), rng.randint(-20000, 20000))
        result = model.compress_tile(pixels)
        require(result.tree.form != model.SPLIT, f"ingest_{index} splits")
        results.append((f"ingest_{index}", result))
    return results


# RATE SETS
def packer_steps(tree):
    # Step sizes in bits as the specification's packer takes them: the tile
    # leaf, a quadrant leaf, or a quadrant's split bit with two 2x2 nodes.
    # The tile's split bit rides with the first quadrant step.
    if tree.form != model.SPLIT:
        return [tree.bits]
    steps = []
    for quadrant in tree.children:
        if quadrant.form != model.SPLIT:
            steps.append(quadrant.bits)
        else:
            pairs = [pair.bits for pair in quadrant.children]
            steps += [1 + pairs[0] + pairs[1], pairs[2] + pairs[3]]
    steps[0] += 1
    return steps


def last_step_crosses_word(result):
    steps = packer_steps(result.tree)
    start = sum(steps[:-1])
    return start // model.WORD_BITS != (start + steps[-1] - 1) // model.WORD_BITS


def fully_split(result):
    tree = result.tree
    return tree.form == model.SPLIT and all(q.form == model.SPLIT for q in tree.children)


def compressed_split_forms(rng):
    pair_forms = ["".join(forms) for forms in itertools.product("CPL", repeat=4)]
    while True:
        quadrant_forms = [rng.choice(pair_forms) for _ in range(4)]
        if 1 + sum(quadrant_bits(form) for form in quadrant_forms) <= 1022:
            return quadrant_forms


def tile_of_forms(name, quadrant_forms, rng, length=None, mode=model.MODE_COMPRESSED):
    result = model.compress_tile(tile_from_forms(quadrant_forms, rng))
    require(result.tree.signature() == signature_of_forms(quadrant_forms),
            f"{name}: tree {result.tree.signature()}")
    require(result.mode == mode, f"{name}: mode {result.mode}, expected {mode}")
    require(length is None or result.length == length,
            f"{name}: length {result.length}, expected {length}")
    return name, result


def rate_split_tiles():
    # The 533-bit tile, whose last packer step (the two plane 2x2 nodes of Q3)
    # crosses from word 1 into word 2, fills the first 16 tiles and every even
    # tile after them, so it follows both itself and other split tiles.
    rng = random.Random(0x2C11)
    results = []
    for index in range(48):
        if index < 16 or index % 2 == 0:
            name, result = tile_of_forms(f"rate_split_{index}_533",
                                         ["CCCC", "CCCC", "CCCC", "CCPP"], rng, 533)
            require(packer_steps(result.tree)[-1] == 164 and last_step_crosses_word(result),
                    f"{name}: last step does not cross a word")
        else:
            # Every other one of the rest also crosses a word on its last step
            while True:
                name, result = tile_of_forms(f"rate_split_{index}", compressed_split_forms(rng), rng)
                if index % 4 == 1 or last_step_crosses_word(result):
                    break
        results.append((name, result))
    require(all(fully_split(result) for _, result in results), "rate_split has a leaf quadrant")
    return results


def rate_421_tiles():
    rng = random.Random(0x2C12)
    return [tile_of_forms(f"rate_421_{index}", ["CCCC"] * 4, rng, 421) for index in range(40)]


def rate_worst_tiles():
    # Raw all-literal tiles between the spec's all-constant worst case and the
    # longest compressed tile of literal 2x2 nodes (two literal quadrants, 989 bits).
    rng = random.Random(0x2C13)
    literal_pairs = sorted(set(itertools.permutations(["LLLL", "LLLL", "CCCC", "CCCC"])))
    results = []
    for index in range(48):
        name = f"rate_worst_{index}"
        if index % 2 == 0:
            results.append(tile_of_forms(name, ["LLLL"] * 4, rng, model.RAW_LENGTH,
                                         model.MODE_RAW_LENGTH))
        elif index % 4 == 1:
            results.append(tile_of_forms(name, ["CCCC"] * 4, rng, 421))
        else:
            forms = list(literal_pairs[(index // 4) % len(literal_pairs)])
            results.append(tile_of_forms(name, forms, rng, 989))
    return results


def split_tile(rng):
    return tile_from_forms(compressed_split_forms(rng) if rng.random() < 0.7
                           else [rng.choice(["C", "P", "LLLL", "CPLC"]) for _ in range(4)], rng)


def rate_random_tiles():
    rng = random.Random(0x2C14)
    makers = [piecewise_planes, random_plane, split_tile, random_constant,
              piecewise_planes, random_pixels, split_tile, random_plane]
    results = []
    for index in range(128):
        maker = makers[index % len(makers)]
        results.append((f"rate_random_{index}_{maker.__name__}",
                        model.compress_tile(maker(rng))))
    counts = form_counts(result for _, result in results)
    for level, forms in (("tile", "CPS"), ("quadrant", "CPS"), ("pair", "CPL")):
        for form in forms:
            require(counts[level][form] > 0, f"rate_random has no {level} {form}")
    require(counts["mode"][0] and counts["mode"][1], "rate_random lacks a mode")
    require(sum(fully_split(result) for _, result in results) >= 16,
            "rate_random has too few fully split tiles")
    return results


def rate_raw_tiles():
    rng = random.Random(0x2C15)
    makers = [
        lambda: constant_block(8, rng.getrandbits(24)),
        lambda: plane_block(8, rng.randint(3000000, 12000000),
                            rng.randint(-20000, 20000), rng.randint(-20000, 20000)),
        lambda: tile_from_forms(["CCCC"] * 4, rng),
        lambda: tile_from_forms(["LLLL"] * 4, rng),
        lambda: tile_from_forms(["C", "P", "P", "C"], rng),
        lambda: [[rng.getrandbits(24) for _ in range(8)] for _ in range(8)],
    ]
    results = []
    for index in range(96):
        result = model.compress_tile(makers[index % len(makers)](), force_raw=True)
        require(result.mode == model.MODE_RAW_FORCED, f"rate_raw_{index}: not forced raw")
        results.append((f"rate_raw_{index}", result))
    return results


def rate_range_tiles():
    # Gradient limits at every quadrant and every 2x2 position, so that each lane group and both
    # record sets of the issue stage meet them. Three 2x2 differences lie from -557056 to
    # -524289, each exactly 2^19 below a difference that is in range.
    centre = 0x800000
    quadrant_limits = (98303, 98304, -98304, -98305)
    pair_limits = (32767, 32768, -32768, -32769, -524289, -540000, -557056)

    def background(base):
        return [[base + 40000 * (2 * (y // 4) + x // 4) for x in range(8)] for y in range(8)]

    quadrant_cases = []
    for q in range(4):
        for axis in "xy":
            for corner in quadrant_limits:
                dx, dy = (corner, 0) if axis == "x" else (0, corner)
                tile = place(background(3000000 + 1000 * q), plane_block(4, centre, dx, dy),
                             4 * (q % 2), 4 * (q // 2))
                form = "P" if -3 * 2 ** 15 <= corner < 3 * 2 ** 15 else "S(*)"
                quadrant_cases.append((f"rate_ranges_q{q}_{axis}_{corner}", tile,
                                       "S(" + "".join(form if k == q else "C" for k in range(4)) + ")"))

    pair_cases = []
    for axis in "xy":
        for difference in pair_limits:
            form = "P" if -2 ** 15 <= difference < 2 ** 15 else "L"
            for turn in range(4):
                quadrants = []
                signature = "S("
                for q in range(4):
                    special = (turn + q) % 4
                    anchor = centre + 1000 * q
                    pairs = []
                    for k in range(4):
                        if k != special:
                            pairs.append(constant_block(2, anchor + 9000 * (k + 1)))
                        elif axis == "x":
                            pairs.append([[anchor, anchor + difference], [anchor, anchor + difference]])
                        else:
                            pairs.append([[anchor, anchor], [anchor + difference, anchor + difference]])
                    quadrants.append(compose(*pairs))
                    signature += "S(" + "".join(form if k == special else "C" for k in range(4)) + ")"
                pair_cases.append((f"rate_ranges_pair_{axis}_{difference}_{turn}", compose(*quadrants),
                                   signature + ")"))

    # The quadrant cases come twice, one tile apart, so each meets both record sets.
    cases = (quadrant_cases + [("rate_ranges_constant", constant_block(8, centre), "C")]
             + quadrant_cases + pair_cases)
    results = []
    for name, pixels, pattern in cases:
        result = model.compress_tile(pixels)
        require(fnmatch.fnmatchcase(result.tree.signature(), pattern),
                f"{name}: tree {result.tree.signature()} does not match {pattern}")
        require(result.mode == model.MODE_COMPRESSED, f"{name}: mode {result.mode}")
        results.append((name, result))
    return results


def rate_plane_q3_tiles():
    # Q3 is a plane leaf with new gradients in every tile. In even tiles Q0 to Q2 split into
    # 2x2 nodes, so that Q3 is the only plane quadrant, and in odd tiles each of them is a
    # constant leaf, a plane leaf or split.
    rng = random.Random(0x2C16)
    pair_forms = ["".join(forms) for forms in itertools.product("CPL", repeat=4)]
    results = []
    for index in range(96):
        while True:
            if index % 2 == 0:
                forms = [rng.choice(pair_forms) for _ in range(3)]
            else:
                forms = [rng.choice(["C", "P", rng.choice(pair_forms)]) for _ in range(3)]
            if 1 + sum(quadrant_bits(form) for form in forms) + quadrant_bits("P") <= 1022:
                break
        results.append(tile_of_forms(f"rate_plane_q3_{index}", forms + ["P"], rng))
    return results


# DEPTH SCENE
def inside(polygon, x, y):
    # Convex polygon in either winding.
    sign = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        cross = (x2 - x1) * (y - y1) - (y2 - y1) * (x - x1)
        if cross == 0:
            continue
        if sign == 0:
            sign = 1 if cross > 0 else -1
        elif (cross > 0) != (sign > 0):
            return False
    return True


def scene_depth():
    # Window-space depth is affine in screen position for a planar surface,
    # so each surface is a depth plane clipped to a screen polygon.
    size = 64
    surfaces = [
        # floor, up to a horizon that climbs slightly to the east
        ([(0, 40), (64, 37), (64, 64), (0, 64)],
         Fraction(16600000), Fraction(260), Fraction(-21000), 0, 40),
        # building facade, receding to the east
        ([(3, 9), (30, 14), (30, 47), (3, 45)],
         Fraction(15200000), Fraction(2100), Fraction(-90), 3, 9),
        # roof, steep enough to leave the gradient range
        ([(3, 2), (30, 7), (30, 14), (3, 9)],
         Fraction(15000000), Fraction(1800), Fraction(41000), 3, 2),
        # near panel
        ([(36, 12), (61, 20), (42, 52)],
         Fraction(9000000), Fraction(-15000), Fraction(2500), 36, 12),
        # vehicle body, two faces
        ([(10, 50), (26, 48), (26, 60), (10, 61)],
         Fraction(11500000), Fraction(700), Fraction(-400), 10, 50),
        ([(26, 48), (33, 50), (33, 59), (26, 60)],
         Fraction(11511200), Fraction(9000), Fraction(-400), 26, 48),
    ]
    depth = [[FAR_PLANE] * size for _ in range(size)]
    for polygon, base, slope_x, slope_y, x0, y0 in surfaces:
        for y in range(size):
            for x in range(size):
                centre_x = Fraction(2 * x + 1, 2)
                centre_y = Fraction(2 * y + 1, 2)
                if not inside(polygon, centre_x, centre_y):
                    continue
                value = base + slope_x * (centre_x - x0) + slope_y * (centre_y - y0)
                value = min(FAR_PLANE, max(0, int(value + Fraction(1, 2))))
                depth[y][x] = min(depth[y][x], value)
    return depth


def scene_tiles():
    depth = scene_depth()
    results = []
    for tile_y in range(8):
        for tile_x in range(8):
            pixels = [depth[8 * tile_y + y][8 * tile_x:8 * tile_x + 8] for y in range(8)]
            results.append((f"scene_{tile_x}_{tile_y}", model.compress_tile(pixels)))
    return results


def scene_statistics(results):
    classes = {"leaf": 0, "split_leaf_quadrants": 0, "split_quadrants": 0, "raw": 0}
    cycles = 0
    for _, result in results:
        classes[model.tile_class(result)] += 1
        cycles += model.issue_cycles(result)
    return classes, Fraction(cycles, len(results))


# OUTPUT
def form_counts(results):
    counts = {"tile": dict.fromkeys("CPS", 0), "quadrant": dict.fromkeys("CPS", 0),
              "pair": dict.fromkeys("CPL", 0), "mode": dict.fromkeys((0, 1, 2), 0)}
    letters = {model.CONSTANT: "C", model.PLANE: "P", model.SPLIT: "S"}
    for result in results:
        counts["mode"][result.mode] += 1
        for node in result.tree.walk():
            letter = letters[node.form]
            if node.size == 8:
                counts["tile"][letter] += 1
            elif node.size == 4:
                counts["quadrant"][letter] += 1
            else:
                counts["pair"]["L" if letter == "S" else letter] += 1
    return counts


def build_sets():
    directed = check_cases(directed_cases())
    return {
        "directed": directed,
        "forced": forced_tiles(),
        "random": random_tiles(),
        "worst": worst_tiles(),
        "split": split_tiles(),
        "ingest": ingest_tiles(),
        "scene": scene_tiles(),
        "rate_split": rate_split_tiles(),
        "rate_421": rate_421_tiles(),
        "rate_worst": rate_worst_tiles(),
        "rate_random": rate_random_tiles(),
        "rate_raw": rate_raw_tiles(),
        "rate_ranges": rate_range_tiles(),
        "rate_plane_q3": rate_plane_q3_tiles(),
    }


def set_files(name, results):
    header = f"// Generated by {SCRIPT} (set {name}). Do not edit.\n"
    tiles, words, last, meta = [header], [header], [header], [header]
    word_total = 0
    for sequence, (_, result) in enumerate(results):
        for row in result.pixels:
            tiles.append(f"{model.pack_row(row):048x}\n")
        for index, word in enumerate(result.words):
            words.append(f"{word:064x}\n")
            last.append("1\n" if index == len(result.words) - 1 else "0\n")
        word_total += len(result.words)
        meta.append(f"{result.metadata(sequence):08x}\n")
    size = [header, f"{len(results):08x}\n", f"{word_total:08x}\n"]
    return {
        f"{name}.tiles.memh": "".join(tiles),
        f"{name}.words.memh": "".join(words),
        f"{name}.last.memh": "".join(last),
        f"{name}.meta.memh": "".join(meta),
        f"{name}.size.memh": "".join(size),
    }


def write_sets(sets, output):
    output.mkdir(parents=True, exist_ok=True)
    for name, results in sets.items():
        for filename, text in set_files(name, results).items():
            with open(output / filename, "w", newline="\n") as handle:
                handle.write(text)


def summary(sets):
    lines = [f"{'set':13} {'tiles':>5} {'words':>5}  tile C/P/S   quadrant C/P/S  "
             "pair C/P/L     mode 0/1/2"]
    for name, results in sets.items():
        counts = form_counts(result for _, result in results)
        words = sum(len(result.words) for _, result in results)

        def triple(level):
            return "/".join(str(value) for value in counts[level].values())
        lines.append(f"{name:13} {len(results):5} {words:5}  {triple('tile'):12} "
                     f"{triple('quadrant'):15} {triple('pair'):14} {triple('mode')}")
    classes, interval = scene_statistics(sets["scene"])
    shares = ", ".join(f"{key} {value}" for key, value in classes.items())
    lines.append(f"scene classes: {shares}")
    lines.append(f"scene tile interval: {float(interval):.3f} cycles ({interval})")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the ZCMP test vectors.")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--list", action="store_true", help="print tile names per set")
    arguments = parser.parse_args()

    sets = build_sets()
    write_sets(sets, arguments.output)
    print(summary(sets))
    if arguments.list:
        for name, results in sets.items():
            for index, (tile_name, result) in enumerate(results):
                print(f"{name} {index:3} {tile_name:32} L={result.length:4} "
                      f"mode={result.mode} {result.tree.signature()}")


if __name__ == "__main__":
    main()
