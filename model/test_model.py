#!/usr/bin/env python3
"""Self-check of the Segura-TQ reference model."""

import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import segura_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def zeros(size):
    return [[0] * size for _ in range(size)]


def random_residual(rng, size, amplitude):
    return [[rng.randint(-amplitude, amplitude - 1) for _ in range(size)] for _ in range(size)]


def textbook_dst7(size, gain):
    scale = math.sqrt(4.0 / (2 * size + 1))
    return [[model.round_half_away(gain * scale * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * size + 1)))
             for n in range(size)] for k in range(size)]


# Kernel values

def check_kernels():
    for (kind, size), table in model.KERNELS.items():
        name = "%s%d" % (model.KERNEL_NAMES[kind], size)
        check(all(-128 <= v <= 127 for row in table for v in row), name + " leaves signed 8 bits")
        check(len(table) == size and all(len(row) == size for row in table), name + " shape")

        # A product within 1e-6 of a half would round differently on
        # another machine's libm, so every value must be clear of it.
        gain = 32.0 * math.sqrt(size)
        margin = min(abs(abs(gain * model.basis(kind, size, k, n)) % 1.0 - 0.5)
                     for k in range(size) for n in range(size))
        check(margin > 1e-6, name + " has a value within 1e-6 of a rounding boundary")

        norm = 1024 * size
        for a in range(size):
            for b in range(size):
                dot = sum(x * y for x, y in zip(table[a], table[b]))
                target = norm if a == b else 0
                check(abs(dot - target) <= norm // 32,
                      "%s rows %d and %d are far from orthogonal (%d)" % (name, a, b, dot))

    dct4 = model.build_kernel(model.DCT2, 4)
    check(dct4 == ((32, 32, 32, 32), (42, 17, -17, -42), (32, -32, -32, 32), (17, -42, 42, -17)),
          "4-point DCT-II is not 32, 42/17: %r" % (dct4,))

    dct8 = model.build_kernel(model.DCT2, 8)
    check(dct8[1] == (44, 38, 25, 9, -9, -25, -38, -44), "8-point DCT-II row 1 is %r" % (dct8[1],))

    dct16 = model.kernel(model.DCT2, 16)
    dct32 = model.kernel(model.DCT2, 32)
    nested = all(dct16[k][n] == dct32[2 * k][n] for k in range(16) for n in range(16))
    check(nested, "DCT-II 16 is not the even rows of DCT-II 32")
    print("DCT2_16[k][n] == DCT2_32[2k][n] for n < 16: %s" % ("holds" if nested else "does not hold"))

    check(textbook_dst7(4, 128.0)[0] == [29, 55, 74, 84], "textbook DST-VII 4 at gain 128 is not 29, 55, 74, 84")
    for size in model.KERNEL_SIZES[model.DST7]:
        textbook = textbook_dst7(size, 32.0 * math.sqrt(size))
        ours = model.kernel(model.DST7, size)
        check(all(ours[k][n] == textbook[k][n] for k in range(size) for n in range(size)),
              "DST7%d differs from the textbook DST-VII" % size)
    print("DST7 rows follow sin(pi*(2k+1)*(n+1)/(2N+1)), the textbook orientation")

    for size in model.KERNEL_SIZES[model.DCT8]:
        table = model.kernel(model.DCT8, size)
        check(all(table[k][n] == table[n][k] for k in range(size) for n in range(size)),
              "DCT8%d is not symmetric" % size)


# Geometry and scale

def check_geometry():
    for size in model.SIZES:
        for mode in model.MODES:
            covered = zeros(size)
            for block in model.candidate_blocks(mode, size):
                for y in range(block.height):
                    for x in range(block.width):
                        covered[block.top + y][block.left + x] += 1
            check(all(v == 1 for row in covered for v in row), "mode %d size %d does not tile the unit" % (mode, size))

    scales = {(b.width, b.height): model.block_scale(b)
              for size in model.SIZES for mode in model.MODES for b in model.candidate_blocks(mode, size)}
    check(scales == {(32, 32): 5, (16, 16): 4, (32, 8): 4, (8, 32): 4, (16, 4): 3, (4, 16): 3},
          "L per block shape is %r" % scales)

    strips = model.candidate_blocks(model.MODE_QUARTER_HEIGHT, 16)
    check([(b.horizontal, b.vertical) for b in strips] ==
          [(model.DST7, model.DCT8)] * 2 + [(model.DST7, model.DST7)] * 2, "quarter-height kernels")
    strips = model.candidate_blocks(model.MODE_QUARTER_WIDTH, 32)
    check([(b.horizontal, b.vertical) for b in strips] ==
          [(model.DCT8, model.DST7)] * 2 + [(model.DST7, model.DST7)] * 2, "quarter-width kernels")


# Zero residual

def check_zero_residual():
    config = model.RESET_CONFIG
    lam = 300
    for size in model.SIZES:
        outcome = model.cost_unit(zeros(size), size, 37, lam, config)
        whole_rate = config.coded_flag_cost(0, 0) + size * size * config.rate_table[0]
        split_rate = 4 * (config.coded_flag_cost(0, 0) + size * size // 4 * config.rate_table[0])
        expected_rates = [whole_rate, split_rate, split_rate]
        check(outcome["R"] == expected_rates, "zero %d: R %r, expected %r" % (size, outcome["R"], expected_rates))
        check(outcome["D"] == [0, 0, 0], "zero %d: D %r" % (size, outcome["D"]))
        check(outcome["J"] == [(lam * r) >> 8 for r in expected_rates], "zero %d: J %r" % (size, outcome["J"]))
        for candidate in outcome["candidates"]:
            check(not any(v for row in candidate["levels"] for v in row), "zero %d: nonzero level" % size)
            check(not any(v for row in candidate["reconstruction"] for v in row), "zero %d: nonzero recon" % size)
        check(outcome["mode"] == 0, "zero %d: mode %d" % (size, outcome["mode"]))

        flat = model.cost_unit(zeros(size), size, 37, lam, model.Config(0, 0, 0, [0] * 16))
        check(flat["J"] == [0, 0, 0] and flat["mode"] == 0, "zero %d with free rate: J %r" % (size, flat["J"]))


# Round trip at QP 0

# The 8-bit kernels are orthogonal only to about 1%, so a full-scale
# residual comes back with errors of a few tens (about 36 dB). A small
# residual must come back within 1.
def check_round_trip(rng):
    config = model.Config(quant_offset=256)
    for size in model.SIZES:
        for amplitude, worst_allowed in ((16, 1), (1024, 40)):
            residual = random_residual(rng, size, amplitude)
            energy = sum(x * x for row in residual for x in row)
            distortion_allowed = size * size if amplitude == 16 else energy // 1000
            outcome = model.cost_unit(residual, size, 0, 0, config)
            for candidate in outcome["candidates"]:
                label = "QP 0 round trip %d mode %d amplitude %d" % (size, candidate["mode"], amplitude)
                worst = max(abs(r - x) for rr, xr in zip(candidate["reconstruction"], residual)
                            for r, x in zip(rr, xr))
                check(worst <= worst_allowed, "%s: error %d" % (label, worst))
                check(candidate["D"] <= distortion_allowed, "%s: D %d against energy %d" % (label, candidate["D"], energy))


# Transforms written out index by index

def literal_block(residual, block, qp, config):
    kh = model.kernel(block.horizontal, block.width)
    kv = model.kernel(block.vertical, block.height)
    w, h = block.width, block.height
    x = [[residual[block.top + y][block.left + n] for n in range(w)] for y in range(h)]
    t = [[model.clip16(model.rs(sum(kh[k][n] * x[y][n] for n in range(w)), model.log2(w)))
          for k in range(w)] for y in range(h)]
    big_x = [[model.clip16(model.rs(sum(kv[m][y] * t[y][k] for y in range(h)), model.log2(h) + 5))
              for k in range(w)] for m in range(h)]
    scale = (model.log2(w) + model.log2(h)) // 2
    qshift = 19 - scale
    levels = [[0] * w for _ in range(h)]
    for m in range(h):
        for k in range(w):
            magnitude = min(32767, (abs(big_x[m][k]) * model.QSCALE[qp] + (config.quant_offset << (qshift - 9))) >> qshift)
            levels[m][k] = magnitude if big_x[m][k] > 0 else -magnitude
    dshift = 10 + scale - (qp >> 3)
    coef = [[model.clip16(model.rs(levels[m][k] * model.DEQUANT_SCALE[qp & 7], dshift)) for k in range(w)] for m in range(h)]
    u = [[model.clip16(model.rs(sum(kv[m][y] * coef[m][k] for m in range(h)), 5)) for k in range(w)] for y in range(h)]
    r = [[model.clip16(model.rs(sum(kh[k][n] * u[y][k] for k in range(w)), 10)) for n in range(w)] for y in range(h)]
    return t, big_x, levels, u, r


def check_literal(rng):
    config = model.RESET_CONFIG
    for size, mode, qp in ((16, model.MODE_QUARTER_WIDTH, 27), (16, model.MODE_QUARTER_HEIGHT, 3), (32, model.MODE_WHOLE, 41)):
        residual = random_residual(rng, size, 700)
        candidate = model.cost_candidate(residual, mode, size, qp, 100, config)
        for coded_block in candidate["blocks"]:
            t, big_x, levels, u, r = literal_block(residual, coded_block["block"], qp, config)
            label = "literal transform, size %d mode %d strip %d" % (size, mode, coded_block["block"].strip)
            check(coded_block["intermediate"] == t, label + ": forward pass 1")
            check(coded_block["coefficients"] == big_x, label + ": coefficients")
            check(coded_block["levels"] == levels, label + ": levels")
            check(coded_block["inverse_intermediate"] == u, label + ": inverse pass 1")
            check(coded_block["reconstruction"] == r, label + ": reconstruction")
            block = coded_block["block"]
            check(all(candidate["levels"][block.top + m][block.left + k] == levels[m][k]
                      for m in range(block.height) for k in range(block.width)), label + ": level placement")


# Quantizer, dequantizer and rate

def check_quantizer():
    check(model.quantize_value(0, 79, 3, 511) == 0, "zero coefficient gives a nonzero level")
    check(model.quantize_value(-32768, 0, 5, 511) == -32604, "largest level is %d" % model.quantize_value(-32768, 0, 5, 511))
    check(model.quantize_value(1000, 30, 4, 85) == -model.quantize_value(-1000, 30, 4, 85), "quantizer is not odd")

    qshift = 19 - 4
    step = (1 << qshift) // model.QSCALE[40]
    check(model.quantize_value(step - 1, 40, 4, 0) == 0, "dead zone at offset 0")
    check(model.quantize_value(step + 1, 40, 4, 0) == 1, "one step at offset 0")

    check(model.dequantize_value(1, 0, 5) == 1, "dequantized level 1 at QP 0 is %d" % model.dequantize_value(1, 0, 5))
    check(model.dequantize_value(36, 79, 5) == 33805, "dequantized 36 at QP 79 is %d" % model.dequantize_value(36, 79, 5))
    levels, clipped = model.dequantize([[36, -36]], 79, 5)
    check(levels == [[32767, -32768]] and clipped == 2, "dequantizer clip gives %r" % levels)


def check_rate():
    config = model.Config(85, 7, 0x44332211, list(range(100, 116)))
    check(model.level_rate(0, config) == 100, "rate of 0")
    check(model.level_rate(-15, config) == 115, "rate of 15")
    check(model.level_rate(16, config) == 115 + 7, "rate of 16")
    check(model.level_rate(-17, config) == 115 + 14, "rate of 17")
    check(model.level_rate(32767, config) == 115 + 7 * 15, "rate of 32767")
    check([config.coded_flag_cost(p, c) for p in (0, 1) for c in (0, 1)] == [0x11, 0x22, 0x33, 0x44], "CF byte order")

    words = config.rate_words()
    check(model.Config.from_registers(85, 7, 0x44332211, words).rate_table == config.rate_table, "rate table words")
    check(model.RESET_CONFIG.rate_words()[0] == 0x08060401, "RATE_TABLE0 reset is 0x%08x" % model.RESET_CONFIG.rate_words()[0])

    # strip 0 coded, strip 1 empty, strip 2 coded, strip 3 coded
    size = 16
    residual = zeros(size)
    for strip in (0, 2, 3):
        for y in range(4):
            for x in range(size):
                residual[4 * strip + y][x] = 300
    candidate = model.cost_candidate(residual, model.MODE_QUARTER_HEIGHT, size, 20, 0, config)
    coded = [b["coded"] for b in candidate["blocks"]]
    check(coded == [1, 0, 1, 1], "coded flags %r" % coded)
    chain = [0x22, 0x33, 0x22, 0x44]
    expected = sum(chain[s] + sum(model.level_rate(v, config) for row in b["levels"] for v in row)
                   for s, b in enumerate(candidate["blocks"]))
    check(candidate["R"] == expected, "coded-flag chain rate %d, expected %d" % (candidate["R"], expected))


# Saturation, clipping and ties

def check_saturation():
    size = 32
    residual = [[-1024] * size for _ in range(size)]
    wild = [[32767] * size for _ in range(size)]
    check(model.sse(residual, wild) == model.U32_MAX, "SSE does not saturate")
    check(model.sse_exact(residual, wild) == 33791 ** 2 * 1024, "exact SSE")

    check(model.cost(model.U32_MAX - 10, 0x7FFFFF, 0xFFFF) == model.U32_MAX, "J does not saturate")
    check(model.cost(model.U32_MAX - 1, 1, 256) == model.U32_MAX, "J at the limit")
    check(model.cost(model.U32_MAX - 2, 1, 256) == model.U32_MAX - 1, "J below the limit")
    check(model.cost(100, 3, 85) == 100 + (255 >> 8), "J floor")

    # Legal inputs cannot reach either saturation. Every reconstructed
    # coefficient is within one step (939 at QP 79) of the true one, so the
    # SSE stays under 1024 * 939^2 plus the kernel error, well below 2^31.
    # The largest rate is 1024 levels at the top rate.
    max_distortion = 1 << 31
    max_rate = 1024 * (255 + 255 * 15) + 4 * 255
    check(max_distortion + ((0xFFFF * max_rate) >> 8) < model.U32_MAX, "saturation bound")


def check_clipping():
    residual = [[-1024] * 32 for _ in range(32)]
    outcome = model.cost_unit(residual, 32, 79, 0, model.RESET_CONFIG)
    whole = outcome["candidates"][0]
    check(whole["blocks"][0]["coefficients"][0][0] == -32768, "full-scale DC is %d" % whole["blocks"][0]["coefficients"][0][0])
    check(whole["clips"]["dequant"] == 1, "dequantizer clip not reached: %r" % whole["clips"])

    kernel = model.kernel(model.DCT2, 16)
    residual = [[-1024 if kernel[3][y] * kernel[9][x] < 0 else 1023 for x in range(16)] for y in range(16)]
    outcome = model.cost_unit(residual, 16, 79, 0, model.Config(quant_offset=256))
    check(outcome["candidates"][0]["clips"]["inverse1"] > 0,
          "inverse pass-1 clip not reached: %r" % outcome["candidates"][0]["clips"])

    # The forward passes cannot clip an 11-bit residual: every kernel row
    # has an L1 norm of at most 32N, so a pass-1 output stays within -32768..32752.
    for (kind, size), table in model.KERNELS.items():
        shift = model.log2(size)
        for row in table:
            positive = sum(c for c in row if c > 0)
            negative = -sum(c for c in row if c < 0)
            high = model.rs(1023 * positive + 1024 * negative, shift)
            low = model.rs(-1024 * positive - 1023 * negative, shift)
            check(-32768 <= low and high <= 32767, "%s%d pass 1 can clip" % (model.KERNEL_NAMES[kind], size))


def check_ties():
    check(model.choose([5, 5, 5]) == 0, "three-way tie")
    check(model.choose([7, 5, 5]) == 1, "tie of the splits")
    check(model.choose([5, 7, 5]) == 0, "whole ties quarter-width")
    check(model.choose([7, 7, 5]) == 2, "quarter-width best")
    check(model.choose([7, 6, 7]) == 1, "quarter-height best")


# Bus formats

def check_formats(rng):
    header = model.header_beat(0xBEEF, 0x1234, 79, 32, ignored_bits=(1 << 63) | (1 << 39))
    fields = model.decode_header(header)
    check(fields == {"unit_id": 0xBEEF, "lambda": 0x1234, "qp": 79, "size_code": 1}, "header fields %r" % fields)
    check(header == 0x800001CF1234BEEF, "header word 0x%016x" % header)

    size = 16
    residual = random_residual(rng, size, 1024)
    junk = [rng.getrandbits(64) for _ in range(size * size // 4)]
    for beats in (model.data_beats(residual), model.data_beats(residual, junk)):
        check(len(beats) == 64, "16x16 data beats")
        samples = [s for beat in beats for s in model.decode_data_beat(beat)]
        check(samples == [x for row in residual for x in row], "data beat round trip")
    check(model.data_beats([[-1, 2, -1024, 1023]] * 4)[0] == 0x03FFFC000002FFFF, "sample lanes")

    outcome = model.cost_unit(residual, size, 22, 900, model.RESET_CONFIG)
    packet = model.result_packet(0x0042, outcome)
    check(len(packet) == 129, "16x16 packet is %d beats" % len(packet))
    check(packet[0] & 0xFFFF == 0x0042 and (packet[0] >> 16) & 3 == outcome["mode"], "result header")
    check((packet[0] >> 18) & 0x1FFF == 0 and packet[0] >> 32 == outcome["best"]["J"], "result header J and size")
    best = outcome["best"]
    check(model.unpack_lanes(packet[1 + 5]) == best["levels"][1][4:8], "level beat 5")
    check(model.unpack_lanes(packet[65 + 63]) == best["reconstruction"][15][12:16], "last recon beat")

    residual = random_residual(rng, 32, 500)
    outcome = model.cost_unit(residual, 32, 45, 70, model.RESET_CONFIG)
    packet = model.result_packet(7, outcome)
    check(len(packet) == 513 and (packet[0] >> 18) & 1 == 1, "32x32 packet")


def check_level_buffer(rng):
    for size in model.SIZES:
        residual = random_residual(rng, size, 1024)
        outcome = model.cost_unit(residual, size, 4, 0, model.RESET_CONFIG)
        for candidate in outcome["candidates"]:
            words = model.level_buffer_words(candidate)
            check(len(words) == size * size // 4, "level buffer length")
            for coded_block in candidate["blocks"]:
                block = coded_block["block"]
                for m in range(block.height):
                    for k in range(block.width):
                        address, lane = model.level_buffer_address(block, m, k)
                        value = model.unpack_lanes(words[address])[lane]
                        if value != coded_block["levels"][m][k]:
                            check(False, "level (%d, %d) of %r" % (m, k, block))
                            return
            recon = model.recon_buffer_words(candidate)
            check(model.unpack_lanes(recon[(3 * size + 8) // 4]) == candidate["reconstruction"][3][8:12], "recon word")


def main():
    start = time.time()
    rng = random.Random(2024)

    check_kernels()
    check_geometry()
    check_zero_residual()
    check_round_trip(rng)
    check_literal(rng)
    check_quantizer()
    check_rate()
    check_saturation()
    check_clipping()
    check_ties()
    check_formats(rng)
    check_level_buffer(rng)

    elapsed = time.time() - start
    if failures:
        print("%d checks failed (%.1f s)" % (len(failures), elapsed))
        return 1
    print("model self-check passed (%.1f s)" % elapsed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
