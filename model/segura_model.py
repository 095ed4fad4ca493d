"""Bit-exact reference model of the Segura-TQ transform-split search lane."""

import math
from collections import namedtuple

MODE_WHOLE = 0
MODE_QUARTER_HEIGHT = 1
MODE_QUARTER_WIDTH = 2
MODES = (MODE_WHOLE, MODE_QUARTER_HEIGHT, MODE_QUARTER_WIDTH)
MODE_NAMES = ("whole", "quarter-height", "quarter-width")

DCT2 = 0
DST7 = 1
DCT8 = 2
KERNEL_NAMES = ("DCT2", "DST7", "DCT8")
KERNEL_SIZES = {DCT2: (16, 32), DST7: (4, 8, 16, 32), DCT8: (4, 8)}

SIZES = (16, 32)
QP_MAX = 79
U32_MAX = (1 << 32) - 1
LEVEL_MAX = 32767

QSCALE = (
    16302, 15024, 13777, 12634, 11626, 10624, 9742, 8958,
    8192, 7512, 6889, 6305, 5793, 5303, 4878, 4467,
    4091, 3756, 3444, 3161, 2894, 2654, 2435, 2235,
    2048, 1878, 1722, 1579, 1449, 1329, 1218, 1117,
    1024, 939, 861, 790, 724, 664, 609, 558,
    512, 470, 430, 395, 362, 332, 304, 279,
    256, 235, 215, 197, 181, 166, 152, 140,
    128, 116, 108, 99, 91, 83, 76, 69,
    64, 59, 54, 49, 45, 41, 38, 35,
    32, 30, 27, 25, 23, 21, 19, 18,
)

DEQUANT_SCALE = (32768, 35734, 38968, 42495, 46341, 50535, 55109, 60097)


# Kernels

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def basis(kind, size, k, n):
    if kind == DCT2:
        scale = math.sqrt(0.5) if k == 0 else 1.0
        return math.sqrt(2.0 / size) * scale * math.cos(math.pi * (2 * n + 1) * k / (2 * size))
    if kind == DST7:
        return math.sqrt(4.0 / (2 * size + 1)) * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1))
    if kind == DCT8:
        return math.sqrt(4.0 / (2 * size + 1)) * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * size + 2))
    raise ValueError("unknown kernel type %r" % kind)


def build_kernel(kind, size):
    gain = 32.0 * math.sqrt(size)
    return tuple(
        tuple(round_half_away(gain * basis(kind, size, k, n)) for n in range(size))
        for k in range(size)
    )


KERNELS = {
    (kind, size): build_kernel(kind, size)
    for kind, sizes in KERNEL_SIZES.items()
    for size in sizes
}


def kernel(kind, size):
    return KERNELS[(kind, size)]


# Rounding and clipping

def rs(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clip16(value):
    return min(32767, max(-32768, value))


def log2(value):
    return value.bit_length() - 1


# Configuration copy

class Config:
    def __init__(self, quant_offset=85, escape=16, cbf=0x01030401,
                 rate_table=(1, 4, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20)):
        if len(rate_table) != 16:
            raise ValueError("rate table needs 16 entries")
        self.quant_offset = quant_offset & 0x1FF
        self.escape = escape & 0xFF
        self.cbf = cbf & U32_MAX
        self.rate_table = tuple(entry & 0xFF for entry in rate_table)

    @classmethod
    def from_registers(cls, quant_offset, escape, cbf, rate_words):
        table = [(rate_words[i // 4] >> (8 * (i % 4))) & 0xFF for i in range(16)]
        return cls(quant_offset, escape, cbf, table)

    def rate_words(self):
        return [sum(self.rate_table[4 * i + j] << (8 * j) for j in range(4)) for i in range(4)]

    def registers(self):
        return [self.quant_offset, self.escape, self.cbf] + self.rate_words()

    def coded_flag_cost(self, previous, coded):
        byte = 2 * previous + coded
        return (self.cbf >> (8 * byte)) & 0xFF

    def __repr__(self):
        return "Config(quant_offset=%d, escape=%d, cbf=0x%08x, rate_table=%r)" % (
            self.quant_offset, self.escape, self.cbf, self.rate_table)


RESET_CONFIG = Config()


# Geometry

Block = namedtuple("Block", "strip top left width height horizontal vertical")


def split_kernel(strip):
    return DCT8 if strip < 2 else DST7


def candidate_blocks(mode, size):
    quarter = size // 4
    if mode == MODE_WHOLE:
        return [Block(0, 0, 0, size, size, DCT2, DCT2)]
    if mode == MODE_QUARTER_HEIGHT:
        return [Block(s, s * quarter, 0, size, quarter, DST7, split_kernel(s)) for s in range(4)]
    if mode == MODE_QUARTER_WIDTH:
        return [Block(s, 0, s * quarter, quarter, size, split_kernel(s), DST7) for s in range(4)]
    raise ValueError("unknown mode %r" % mode)


def block_scale(block):
    return (log2(block.width) + log2(block.height)) // 2


def extract(samples, block):
    return [list(samples[block.top + y][block.left:block.left + block.width]) for y in range(block.height)]


def transpose(matrix):
    return [list(column) for column in zip(*matrix)]


# One pass of matrix products over lines. A forward pass computes
# out[k] = sum_n C[k][n] * in[n], an inverse pass out[n] = sum_k C[k][n] * in[k].

def forward_pass(lines, coefficients, shift):
    outputs = []
    clipped = 0
    for line in lines:
        out = []
        for row in coefficients:
            value = rs(sum(c * v for c, v in zip(row, line)), shift)
            limited = clip16(value)
            clipped += limited != value
            out.append(limited)
        outputs.append(out)
    return outputs, clipped


def inverse_pass(lines, coefficients, shift):
    return forward_pass(lines, transpose(coefficients), shift)


# Forward and inverse 2-D transforms

def forward_transform(residual, block):
    kh = kernel(block.horizontal, block.width)
    kv = kernel(block.vertical, block.height)

    rows, clipped_rows = forward_pass(residual, kh, log2(block.width))

    columns, clipped_columns = forward_pass(transpose(rows), kv, log2(block.height) + 5)

    return transpose(columns), rows, (clipped_rows, clipped_columns)


def inverse_transform(coefficients, block):
    kh = kernel(block.horizontal, block.width)
    kv = kernel(block.vertical, block.height)

    columns, clipped_columns = inverse_pass(transpose(coefficients), kv, 5)
    intermediate = transpose(columns)

    samples, clipped_rows = inverse_pass(intermediate, kh, 10)

    return samples, intermediate, (clipped_columns, clipped_rows)


# Quantizer and dequantizer

def quantize_value(value, qp, scale, quant_offset):
    qshift = 19 - scale
    add = quant_offset << (qshift - 9)
    magnitude = min(LEVEL_MAX, (abs(value) * QSCALE[qp] + add) >> qshift)
    return magnitude if value >= 0 else -magnitude


def quantize(coefficients, qp, scale, quant_offset):
    return [[quantize_value(v, qp, scale, quant_offset) for v in row] for row in coefficients]


def dequantize_value(level, qp, scale):
    return rs(level * DEQUANT_SCALE[qp & 7], 10 + scale - (qp >> 3))


def dequantize(levels, qp, scale):
    rows = []
    clipped = 0
    for row in levels:
        out = []
        for level in row:
            value = dequantize_value(level, qp, scale)
            limited = clip16(value)
            clipped += limited != value
            out.append(limited)
        rows.append(out)
    return rows, clipped


# Rate

def level_rate(level, config):
    magnitude = abs(level)
    rate = config.rate_table[min(magnitude, 15)]
    if magnitude >= 16:
        rate += config.escape * (magnitude - 15).bit_length()
    return rate


def block_rate(levels, previous_coded, config):
    coded = int(any(level for row in levels for level in row))
    rate = config.coded_flag_cost(previous_coded, coded)
    rate += sum(level_rate(level, config) for row in levels for level in row)
    return rate, coded


# Distortion and cost

def sse_exact(residual, reconstruction):
    return sum((r - x) ** 2
               for residual_row, recon_row in zip(residual, reconstruction)
               for x, r in zip(residual_row, recon_row))


def sse(residual, reconstruction):
    return min(U32_MAX, sse_exact(residual, reconstruction))


def cost(distortion, rate, lam):
    return min(U32_MAX, distortion + ((lam * rate) >> 8))


def choose(costs):
    best = 0
    for mode in range(1, len(costs)):
        if costs[mode] < costs[best]:
            best = mode
    return best


# One block and one candidate

def code_block(residual, block, qp, previous_coded, config):
    scale = block_scale(block)
    samples = extract(residual, block)

    coefficients, intermediate, forward_clips = forward_transform(samples, block)

    levels = quantize(coefficients, qp, scale, config.quant_offset)
    rate, coded = block_rate(levels, previous_coded, config)

    dequantized, dequant_clips = dequantize(levels, qp, scale)
    reconstruction, inverse_intermediate, inverse_clips = inverse_transform(dequantized, block)

    return {
        "block": block,
        "scale": scale,
        "intermediate": intermediate,
        "coefficients": coefficients,
        "levels": levels,
        "rate": rate,
        "coded": coded,
        "dequantized": dequantized,
        "inverse_intermediate": inverse_intermediate,
        "reconstruction": reconstruction,
        "clips": {
            "forward1": forward_clips[0],
            "forward2": forward_clips[1],
            "dequant": dequant_clips,
            "inverse1": inverse_clips[0],
            "inverse2": inverse_clips[1],
        },
    }


def place(target, values, block):
    for y, row in enumerate(values):
        target[block.top + y][block.left:block.left + block.width] = row


def cost_candidate(residual, mode, size, qp, lam, config):
    levels = [[0] * size for _ in range(size)]
    reconstruction = [[0] * size for _ in range(size)]
    blocks = []
    previous_coded = 0
    rate = 0

    for block in candidate_blocks(mode, size):
        coded_block = code_block(residual, block, qp, previous_coded, config)
        place(levels, coded_block["levels"], block)
        place(reconstruction, coded_block["reconstruction"], block)
        rate += coded_block["rate"]
        previous_coded = coded_block["coded"]
        blocks.append(coded_block)

    distortion = sse(residual, reconstruction)
    clips = {stage: sum(b["clips"][stage] for b in blocks) for stage in blocks[0]["clips"]}
    return {
        "mode": mode,
        "D": distortion,
        "R": rate,
        "J": cost(distortion, rate, lam),
        "D_exact": sse_exact(residual, reconstruction),
        "levels": levels,
        "reconstruction": reconstruction,
        "blocks": blocks,
        "clips": clips,
    }


def check_unit(residual, size, qp, lam):
    if size not in SIZES:
        raise ValueError("size must be 16 or 32")
    if not 0 <= qp <= QP_MAX:
        raise ValueError("QP must be 0..79")
    if not 0 <= lam <= 0xFFFF:
        raise ValueError("lambda is 16-bit unsigned")
    if len(residual) != size or any(len(row) != size for row in residual):
        raise ValueError("residual must be %dx%d" % (size, size))
    if any(not -1024 <= x <= 1023 for row in residual for x in row):
        raise ValueError("residual samples are 11-bit signed")


def cost_unit(residual, size, qp, lam, config=RESET_CONFIG):
    check_unit(residual, size, qp, lam)
    candidates = [cost_candidate(residual, mode, size, qp, lam, config) for mode in MODES]
    mode = choose([c["J"] for c in candidates])
    return {
        "size": size,
        "qp": qp,
        "lambda": lam,
        "config": config,
        "candidates": candidates,
        "D": [c["D"] for c in candidates],
        "R": [c["R"] for c in candidates],
        "J": [c["J"] for c in candidates],
        "mode": mode,
        "best": candidates[mode],
    }


# Bus words

def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def unpack_lanes(word, count=4):
    values = []
    for lane in range(count):
        value = (word >> (16 * lane)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def raster_words(samples):
    return [pack_lanes(row[x:x + 4]) for row in samples for x in range(0, len(row), 4)]


# Feed bus

SIZE_CODES = {16: 0, 32: 1}
HEADER_FIELDS_MASK = (0x3 << 40) | (0x7F << 32) | 0xFFFFFFFF
SAMPLE_MASK = 0x07FF07FF07FF07FF
WORD_MASK = (1 << 64) - 1


def header_beat(unit_id, lam, qp, size, size_code=None, ignored_bits=0):
    if size_code is None:
        size_code = SIZE_CODES[size]
    word = unit_id & 0xFFFF
    word |= (lam & 0xFFFF) << 16
    word |= (qp & 0x7F) << 32
    word |= (size_code & 0x3) << 40
    return word | (ignored_bits & ~HEADER_FIELDS_MASK & WORD_MASK)


def decode_header(word):
    return {
        "unit_id": word & 0xFFFF,
        "lambda": (word >> 16) & 0xFFFF,
        "qp": (word >> 32) & 0x7F,
        "size_code": (word >> 40) & 0x3,
    }


# Bits [15:11] of each lane are ignored by the lane, so a caller can fill
# them with junk in place of the sign extension to check that.
def data_beats(residual, ignored_bits=None):
    beats = raster_words(residual)
    if ignored_bits is not None:
        beats = [(word & SAMPLE_MASK) | (junk & ~SAMPLE_MASK & WORD_MASK)
                 for word, junk in zip(beats, ignored_bits)]
    return beats


def decode_data_beat(word):
    samples = []
    for lane in range(4):
        value = (word >> (16 * lane)) & 0x7FF
        samples.append(value - 0x800 if value & 0x400 else value)
    return samples


def unit_beats(unit_id, residual, size, qp, lam, header_junk=0, data_junk=None):
    header = header_beat(unit_id, lam, qp, size, ignored_bits=header_junk)
    return [header] + data_beats(residual, data_junk)


# Result stream

def result_header(unit_id, mode, size, j_cost):
    return (unit_id & 0xFFFF) | (mode << 16) | (SIZE_CODES[size] << 18) | ((j_cost & U32_MAX) << 32)


def result_packet(unit_id, outcome):
    best = outcome["best"]
    packet = [result_header(unit_id, outcome["mode"], outcome["size"], best["J"])]
    packet += raster_words(best["levels"])
    packet += raster_words(best["reconstruction"])
    return packet


# Level and reconstruction buffers

def level_buffer_words(candidate):
    words = []
    for coded_block in candidate["blocks"]:
        block = coded_block["block"]
        levels = coded_block["levels"]
        for k in range(block.width):
            for m in range(0, block.height, 4):
                words.append(pack_lanes([levels[m + lane][k] for lane in range(4)]))
    return words


def level_buffer_address(block, m, k):
    base = block.strip * (block.width * block.height // 4)
    return base + k * (block.height // 4) + m // 4, m % 4


def recon_buffer_words(candidate):
    return raster_words(candidate["reconstruction"])
