from dataclasses import dataclass, field

# SIZES AND LIMITS
# Pixels are indexed pixels[y][x] and hold unsigned 24-bit D24 values.
TILE_SIZE = 8
PIXEL_BITS = 24
PIXEL_MASK = (1 << PIXEL_BITS) - 1
GRADIENT_BITS = 24
GRADIENT_MIN = -(1 << 23)
GRADIENT_MAX = (1 << 23) - 1
FRACTION_SCALE = 256
RESIDUAL_BITS = 2
RESIDUAL_MIN = -2
RESIDUAL_MAX = 1
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
LENGTH_LIMIT = 1024
RAW_LENGTH = TILE_SIZE * TILE_SIZE * PIXEL_BITS

# NODE FORMS
CONSTANT = 0
PLANE = 1
SPLIT = 2
LITERAL = SPLIT  # a 2x2 node that splits is sent as four literal pixels

# TILE MODES
MODE_COMPRESSED = 0
MODE_RAW_LENGTH = 1
MODE_RAW_FORCED = 2

# Child origins as (dx, dy) in units of half the node size: NW, NE, SW, SE.
CHILD_ORDER = ((0, 0), (1, 0), (0, 1), (1, 1))

# Literal order inside a 2x2 node as (i, j).
LITERAL_ORDER = ((0, 0), (1, 0), (0, 1), (1, 1))

LEAF_HEADER_BITS = 1 + 1 + PIXEL_BITS
PLANE_COEFFICIENT_BITS = 2 * GRADIENT_BITS


# ROUNDING AND PREDICTION
def rnd(value, divisor):
    magnitude = (2 * abs(value) + divisor) // (2 * divisor)
    return -magnitude if value < 0 else magnitude


def node_gradients(pixels, x0, y0, size):
    anchor = pixels[y0][x0]
    east = pixels[y0][x0 + size - 1] - anchor
    south = pixels[y0 + size - 1][x0] - anchor
    if size == 2:
        return east * FRACTION_SCALE, south * FRACTION_SCALE
    return (rnd(east * FRACTION_SCALE, size - 1),
            rnd(south * FRACTION_SCALE, size - 1))


def gradient_in_range(gradient):
    return GRADIENT_MIN <= gradient <= GRADIENT_MAX


def predict(anchor, gx, gy, i, j):
    return anchor + rnd(gx * i + gy * j, FRACTION_SCALE)


# QUADTREE
@dataclass
class Node:
    size: int
    x: int
    y: int
    form: int
    anchor: int
    gx: int = 0
    gy: int = 0
    plane_available: bool = False
    residuals: list = field(default_factory=list)  # raster order, j * size + i
    children: list = field(default_factory=list)   # NW, NE, SW, SE
    literals: list = field(default_factory=list)   # LITERAL_ORDER

    @property
    def bits(self):
        if self.form == CONSTANT:
            return LEAF_HEADER_BITS
        if self.form == PLANE:
            return (LEAF_HEADER_BITS + PLANE_COEFFICIENT_BITS
                    + RESIDUAL_BITS * self.size * self.size)
        if self.size == 2:
            return 1 + 4 * PIXEL_BITS
        return 1 + sum(child.bits for child in self.children)

    def signature(self):
        if self.form == CONSTANT:
            return "C"
        if self.form == PLANE:
            return "P"
        if self.size == 2:
            return "L"
        return "S(" + "".join(child.signature() for child in self.children) + ")"

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


def evaluate_node(pixels, x0, y0, size):
    anchor = pixels[y0][x0]
    block = [(i, j, pixels[y0 + j][x0 + i])
             for j in range(size) for i in range(size)]

    if all(value == anchor for _, _, value in block):
        return Node(size, x0, y0, CONSTANT, anchor)

    gx, gy = node_gradients(pixels, x0, y0, size)
    available = gradient_in_range(gx) and gradient_in_range(gy)
    if available:
        residuals = [value - predict(anchor, gx, gy, i, j)
                     for i, j, value in block]
        if all(RESIDUAL_MIN <= r <= RESIDUAL_MAX for r in residuals):
            return Node(size, x0, y0, PLANE, anchor, gx, gy, True, residuals)

    if size == 2:
        literals = [pixels[y0 + j][x0 + i] for i, j in LITERAL_ORDER]
        return Node(size, x0, y0, LITERAL, anchor, gx, gy, available,
                    literals=literals)

    half = size // 2
    children = [evaluate_node(pixels, x0 + dx * half, y0 + dy * half, half)
                for dx, dy in CHILD_ORDER]
    return Node(size, x0, y0, SPLIT, anchor, gx, gy, available,
                children=children)


# BITSTREAM
class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, data, width):
        self.value |= (data & ((1 << width) - 1)) << self.length
        self.length += width


class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def take(self, width):
        if self.position + width > self.length:
            raise ValueError("stream ends inside a field")
        data = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return data

    def take_signed(self, width):
        data = self.take(width)
        if data >> (width - 1):
            data -= 1 << width
        return data


def write_node(writer, node):
    if node.form == SPLIT:
        writer.put(1, 1)
        if node.size == 2:
            for literal in node.literals:
                writer.put(literal, PIXEL_BITS)
        else:
            for child in node.children:
                write_node(writer, child)
        return

    writer.put(0, 1)
    writer.put(node.form, 1)
    writer.put(node.anchor, PIXEL_BITS)
    if node.form == PLANE:
        writer.put(node.gx, GRADIENT_BITS)
        writer.put(node.gy, GRADIENT_BITS)
        for residual in node.residuals:
            writer.put(residual, RESIDUAL_BITS)


def raw_stream(pixels):
    stream = 0
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            stream |= pixels[y][x] << (PIXEL_BITS * (TILE_SIZE * y + x))
    return stream


def word_count(length):
    return -(-length // WORD_BITS)


def stream_words(stream, length):
    return [(stream >> (WORD_BITS * k)) & WORD_MASK
            for k in range(word_count(length))]


def join_words(words):
    stream = 0
    for k, word in enumerate(words):
        stream |= word << (WORD_BITS * k)
    return stream


# METADATA
def metadata_word(length, mode, words, sequence):
    return (length
            | mode << 11
            | words << 13
            | (sequence % 256) << 16)


def metadata_fields(word):
    return {
        "length": word & 0x7FF,
        "mode": (word >> 11) & 0x3,
        "words": (word >> 13) & 0x7,
        "sequence": (word >> 16) & 0xFF,
        "reserved": word >> 24,
    }


# TILE COMPRESSION
@dataclass
class TileResult:
    pixels: list
    tree: Node
    tree_length: int  # length of the quadtree stream, even when sent raw
    stream: int
    length: int       # L as sent, 1536 when raw
    mode: int
    words: list

    @property
    def raw(self):
        return self.mode != MODE_COMPRESSED

    def metadata(self, sequence):
        return metadata_word(self.length, self.mode, len(self.words), sequence)


def check_tile(pixels):
    if len(pixels) != TILE_SIZE or any(len(row) != TILE_SIZE for row in pixels):
        raise ValueError("a tile is 8 rows of 8 pixels")
    for row in pixels:
        for value in row:
            if not 0 <= value <= PIXEL_MASK:
                raise ValueError(f"pixel {value} is not a 24-bit unsigned value")


def tile_mode(tree_length, force_raw):
    if force_raw:
        return MODE_RAW_FORCED
    if tree_length > LENGTH_LIMIT:
        return MODE_RAW_LENGTH
    return MODE_COMPRESSED


def compress_tile(pixels, force_raw=False):
    check_tile(pixels)
    pixels = [list(row) for row in pixels]
    tree = evaluate_node(pixels, 0, 0, TILE_SIZE)
    writer = BitWriter()
    write_node(writer, tree)

    mode = tile_mode(writer.length, force_raw)
    if mode == MODE_COMPRESSED:
        stream, length = writer.value, writer.length
    else:
        stream, length = raw_stream(pixels), RAW_LENGTH

    return TileResult(pixels, tree, writer.length, stream, length, mode,
                      stream_words(stream, length))


# DECODER
def decode_node(reader, pixels, x0, y0, size):
    if reader.take(1):
        if size == 2:
            for i, j in LITERAL_ORDER:
                pixels[y0 + j][x0 + i] = reader.take(PIXEL_BITS)
        else:
            half = size // 2
            for dx, dy in CHILD_ORDER:
                decode_node(reader, pixels, x0 + dx * half, y0 + dy * half, half)
        return

    form = reader.take(1)
    anchor = reader.take(PIXEL_BITS)
    if form == CONSTANT:
        for j in range(size):
            for i in range(size):
                pixels[y0 + j][x0 + i] = anchor
        return

    gx = reader.take_signed(GRADIENT_BITS)
    gy = reader.take_signed(GRADIENT_BITS)
    for j in range(size):
        for i in range(size):
            value = predict(anchor, gx, gy, i, j) + reader.take_signed(RESIDUAL_BITS)
            if not 0 <= value <= PIXEL_MASK:
                raise ValueError(f"plane pixel ({x0 + i},{y0 + j}) leaves 24 bits")
            pixels[y0 + j][x0 + i] = value


def decompress_tile(words, metadata):
    fields = metadata_fields(metadata)
    length, mode = fields["length"], fields["mode"]
    if fields["words"] != len(words) or fields["reserved"]:
        raise ValueError("metadata does not match the words")
    if len(words) != word_count(length):
        raise ValueError("word count does not match the length")
    stream = join_words(words)
    if stream >> length:
        raise ValueError("padding is not zero")
    pixels = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]

    if mode in (MODE_RAW_LENGTH, MODE_RAW_FORCED):
        if length != RAW_LENGTH:
            raise ValueError("raw tile with a length other than 1536")
        for y in range(TILE_SIZE):
            for x in range(TILE_SIZE):
                offset = PIXEL_BITS * (TILE_SIZE * y + x)
                pixels[y][x] = (stream >> offset) & PIXEL_MASK
        return pixels

    if mode != MODE_COMPRESSED or length > LENGTH_LIMIT:
        raise ValueError("bad mode or length")
    reader = BitReader(stream, length)
    decode_node(reader, pixels, 0, 0, TILE_SIZE)
    if reader.position != length:
        raise ValueError("stream is longer than its tree")
    return pixels


# ROW PACKING
def pack_row(row):
    data = 0
    for column, value in enumerate(row):
        data |= value << (PIXEL_BITS * column)
    return data


def unpack_row(data):
    return [(data >> (PIXEL_BITS * column)) & PIXEL_MASK
            for column in range(TILE_SIZE)]


# INGEST FRAMING
RESET = None  # beat list marker for a core reset between two beats


@dataclass
class Framing:
    tiles: list      # committed tiles, each a list of eight row words
    dropped: int     # DROPPED_TILES increments
    pending: int     # beats held toward a tile not yet ended
    discarding: bool


def frame_beats(beats):
    tiles = []
    dropped = 0
    rows = []
    discarding = False

    for beat in beats:
        if beat is RESET:
            rows = []
            discarding = False
            continue

        data, last = beat
        if discarding:
            discarding = not last
            continue

        rows.append(data)
        if len(rows) == TILE_SIZE and last:
            tiles.append(rows)
            rows = []
        elif last:
            dropped += 1
            rows = []
        elif len(rows) == TILE_SIZE:
            dropped += 1
            rows = []
            discarding = True

    return Framing(tiles, dropped, len(rows), discarding)


# ISSUE SCHEDULE
def issue_cycles(result):
    # Cycles a tile holds the evaluator at 16 lanes, with ingest as the floor.
    tree = result.tree
    if tree.form != SPLIT:
        return 8
    # The next tile replaces G3 when Q3 is a leaf, whatever Q0 to Q2 were.
    if tree.children[3].form != SPLIT:
        return 11
    return 12


def tile_class(result):
    if result.raw and result.mode == MODE_RAW_LENGTH:
        return "raw"
    tree = result.tree
    if tree.form != SPLIT:
        return "leaf"
    if all(quadrant.form != SPLIT for quadrant in tree.children):
        return "split_leaf_quadrants"
    return "split_quadrants"
