#!/usr/bin/env python3
import argparse
import importlib.util
import pathlib
import random
import sys

MATRIX = [
    [8, 8, 8, 8, 8, 8, 8, 8],
    [10, 9, 6, 2, -2, -6, -9, -10],
    [10, 4, -4, -10, -10, -4, 4, 10],
    [9, -2, -10, -6, 6, 10, 2, -9],
    [8, -8, -8, 8, 8, -8, -8, 8],
    [6, -10, 2, 9, -9, -2, 10, -6],
    [4, -10, 10, -4, -4, 10, -10, 4],
    [2, -6, 9, -10, 10, -9, 6, -2],
]

STEP = [
    [8192, 7512, 6889, 6317, 5793, 5312, 4871, 4467],
    [9489, 8702, 7980, 7317, 6710, 6153, 5642, 5174],
    [9039, 8289, 7602, 6970, 6392, 5862, 5375, 4929],
    [10992, 10080, 9244, 8476, 7773, 7128, 6536, 5994],
    [10471, 9602, 8806, 8074, 7405, 6790, 6226, 5710],
    [9975, 9147, 8388, 7692, 7054, 6468, 5931, 5439],
]

SCALE = [256, 279, 304, 332, 362, 395, 431, 470]

TAG_FIELDS = [  # name, width, from the most significant end of pass_tag_t
    ("chain", 1), ("block", 3), ("mode", 3), ("usable", 1), ("bank", 1), ("slot", 1),
    ("area", 2), ("last_pass", 1), ("band_first", 1), ("band_last", 1), ("beat", 4),
]


# SPECIFICATION ARITHMETIC

def clip(value, low, high):
    return max(low, min(high, value))


def row_class(index):
    if index in (0, 4):
        return 0
    return 1 if index % 2 else 2


def step_row(u, k):
    pair = sorted((row_class(u), row_class(k)))
    return {(0, 0): 0, (0, 1): 1, (0, 2): 2, (1, 1): 3, (1, 2): 4, (2, 2): 5}[tuple(pair)]


def forward_transform(residual):
    h = [[(sum(MATRIX[k][x] * residual[y][x] for x in range(8)) + 2) >> 2 for k in range(8)]
         for y in range(8)]
    return [[(sum(MATRIX[u][y] * h[y][k] for y in range(8)) + 16) >> 5 for k in range(8)]
            for u in range(8)]


def quantize(coefficients, qp, weights):
    q, e = qp % 8, qp // 8
    s = 15 + e
    levels = [[0] * 8 for _ in range(8)]
    for u in range(8):
        for k in range(8):
            f = coefficients[u][k]
            r = 4096 // max(weights[8 * u + k], 1)
            m1 = (abs(f) * r) >> 8
            m2 = m1 * STEP[step_row(u, k)][q]
            magnitude = min((m2 + (2 ** s) // 3) >> s, 2047)
            levels[u][k] = -magnitude if f < 0 else magnitude
    return levels


def dequantize(levels, qp, weights):
    q, e = qp % 8, qp // 8
    result = [[0] * 8 for _ in range(8)]
    for u in range(8):
        for k in range(8):
            level = levels[u][k]
            w = max(weights[8 * u + k], 1)
            magnitude = min((((abs(level) * w * SCALE[q]) << e) + 512) >> 10, 16383)
            result[u][k] = -magnitude if level < 0 else magnitude
    return result


def inverse_transform(coefficients):
    v = [[clip((sum(MATRIX[u][y] * coefficients[u][k] for u in range(8)) + 4) >> 3, -32768, 32767)
          for k in range(8)] for y in range(8)]
    return [[clip((sum(MATRIX[k][x] * v[y][k] for k in range(8)) + 128) >> 8, -256, 255)
             for x in range(8)] for y in range(8)]


# BLOCKS

def constant(value):
    return [[value] * 8 for _ in range(8)]


def patterns(peak):
    return [
        constant(peak),
        constant(-peak),
        [[peak if (x + y) % 2 == 0 else -peak for x in range(8)] for y in range(8)],
        [[peak if y % 2 == 0 else -peak for x in range(8)] for y in range(8)],
        [[peak if x % 2 == 0 else -peak for x in range(8)] for y in range(8)],
        [[peak if x < 4 else -peak for x in range(8)] for y in range(8)],
        [[peak if (x // 2 + y // 2) % 2 else -peak for x in range(8)] for y in range(8)],
        constant(0),
    ]


def random_block(generator, peak):
    return [[generator.randint(-peak, peak) for _ in range(8)] for _ in range(8)]


def extreme_block(generator, peak):
    return [[generator.choice((-peak, peak)) for _ in range(8)] for _ in range(8)]


def sparse_block(generator, peak):
    block = constant(0)
    for _ in range(generator.randint(1, 4)):
        block[generator.randrange(8)][generator.randrange(8)] = generator.randint(-peak, peak)
    return block


def residual_blocks(generator):
    blocks = patterns(255)
    blocks += [[[clip(8 * (x - y) + 16 * x, -255, 255) for x in range(8)] for y in range(8)]]
    blocks += [random_block(generator, 255) for _ in range(16)]
    blocks += [extreme_block(generator, 255) for _ in range(8)]
    blocks += [random_block(generator, 20) for _ in range(8)]
    return blocks


def config_sets(generator):
    mixed = [(0, 1, 16, 255)[p % 4] for p in range(64)]
    sets = [
        (0, [16] * 64), (63, [16] * 64), (0, [1] * 64), (63, [255] * 64),
        (0, [0] * 64), (63, [0] * 64), (0, mixed), (63, mixed[::-1]),
        (7, [255] * 64), (8, [1] * 64), (31, mixed), (32, [16] * 64), (56, [1] * 64),
    ]
    for _ in range(12):
        sets.append((generator.randrange(64), [generator.randrange(256) for _ in range(64)]))
    return sets


# STREAMS

def pack_tag(fields):
    value = 0
    for name, width in TAG_FIELDS:
        value = (value << width) | (fields[name] & ((1 << width) - 1))
    return value


def random_tag(generator, bank):
    fields = {name: generator.randrange(1 << width) for name, width in TAG_FIELDS}
    fields["bank"] = bank
    return fields


def raster_beat(block, beat):
    return [block[beat >> 1][4 * (beat & 1) + lane] for lane in range(4)]


def column_beat(block, beat):
    return [block[4 * (beat & 1) + lane][beat >> 1] for lane in range(4)]


def beat_word(valid, fields, beat, lanes):
    tag = pack_tag(dict(fields, beat=beat)) if valid else 0
    word = (int(valid) << 20) | tag
    for value in lanes:
        word = (word << 16) | (value & 0xFFFF)
    return word


class Stream:
    """Cycle-by-cycle input beats and expected output beats, aligned to the input cycle."""

    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.events = []
        self.passes = 0

    def gap(self):
        choice = self.generator.random()
        if choice < 0.65:
            return 0
        return self.generator.choice((1, 2, 3, 5, 8, 15, 16, 17, 24, 40))

    def add_pass(self, bank, source, source_order, result, result_order):
        for _ in range(self.gap() if self.passes else 2):
            self.lines.append((beat_word(False, None, 0, [0] * 4), beat_word(False, None, 0, [0] * 4)))
        fields = random_tag(self.generator, bank)
        for beat in range(16):
            self.lines.append((beat_word(True, fields, beat, source_order(source, beat)),
                               beat_word(True, fields, beat, result_order(result, beat))))
        self.passes += 1

    def load(self, bank, qp, weights):
        self.events.append((len(self.lines), bank, qp, weights))

    def write(self, directory, name):
        with open(directory / f"{name}.vec", "w") as handle:
            for source, expected in self.lines:
                handle.write(f"{source:022x} {expected:022x}\n")
        with open(directory / f"{name}.cfg", "w") as handle:
            for cycle, bank, qp, weights in self.events:
                handle.write(f"{cycle} {bank} {qp} " + " ".join(str(w) for w in weights) + "\n")


def banked_stream(generator, blocks, function, source_order, result_order):
    """Passes on alternating or repeated banks, each bank reloaded just before a pass that uses it."""
    stream = Stream(generator)
    sets = config_sets(generator)
    bank_config = [None, None]
    pairs = []
    for index, block in enumerate(blocks):
        bank = index % 2 if generator.random() < 0.7 else generator.randrange(2)
        if bank_config[bank] is None or generator.random() < 0.5:
            bank_config[bank] = sets[index] if index < len(sets) else generator.choice(sets)
            stream.load(bank, *bank_config[bank])
        qp, weights = bank_config[bank]
        result = function(block, qp, weights)
        stream.add_pass(bank, block, source_order, result, result_order)
        pairs.append((block, qp, weights, result))
    return stream, pairs


def model_check(pairs_by_stage):
    path = pathlib.Path(__file__).resolve().parents[2] / "model" / "imd_model.py"
    if not path.exists():
        print("xform_vectors: model/imd_model.py not found, cross-check skipped")
        return True
    spec = importlib.util.spec_from_file_location("imd_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    mismatches = 0
    for stage, pairs in pairs_by_stage.items():
        function = getattr(model, stage)
        for arguments, result in pairs:
            if function(*arguments) != result:
                mismatches += 1
                print(f"xform_vectors: {stage} differs from the model for {arguments}")
    total = sum(len(pairs) for pairs in pairs_by_stage.values())
    print(f"xform_vectors: {total} blocks cross-checked against the model, {mismatches} differ")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)

    # FORWARD TRANSFORM
    residuals = residual_blocks(generator)
    forward = Stream(generator)
    coefficient_blocks = []
    for block in residuals:
        result = forward_transform(block)
        forward.add_pass(0, block, raster_beat, result, column_beat)
        coefficient_blocks.append(result)
    forward.add_pass(0, constant(255), raster_beat, forward_transform(constant(255)), column_beat)

    # QUANTIZER
    quantizer_input = coefficient_blocks + patterns(8160) + [constant(1), constant(-1)]
    quantizer_input += [random_block(generator, 8160) for _ in range(12)]
    quantizer_input += [extreme_block(generator, 8160) for _ in range(4)]
    quantizer_input += [sparse_block(generator, 8160) for _ in range(4)]
    quantizer, quantizer_pairs = banked_stream(generator, quantizer_input, quantize, column_beat,
                                               column_beat)

    # DEQUANTIZER
    dequantizer_input = [pair[3] for pair in quantizer_pairs] + patterns(2047)
    dequantizer_input += [random_block(generator, 2047) for _ in range(12)]
    dequantizer_input += [random_block(generator, 3) for _ in range(4)]
    dequantizer, dequantizer_pairs = banked_stream(generator, dequantizer_input, dequantize,
                                                   column_beat, column_beat)

    # INVERSE TRANSFORM
    inverse_input = [pair[3] for pair in dequantizer_pairs] + patterns(16383)
    inverse_input += [random_block(generator, 16383) for _ in range(12)]
    inverse_input += [extreme_block(generator, 16383) for _ in range(4)]
    inverse_input += [sparse_block(generator, 16383) for _ in range(8)]
    inverse_input += [random_block(generator, 300) for _ in range(8)]
    inverse = Stream(generator)
    inverse_pairs = []
    for block in inverse_input:
        result = inverse_transform(block)
        inverse.add_pass(0, block, column_beat, result, raster_beat)
        inverse_pairs.append((block, result))

    for stream, name in ((forward, "forward"), (quantizer, "quantize"), (dequantizer, "dequantize"),
                         (inverse, "inverse")):
        stream.write(arguments.directory, name)
        print(f"xform_vectors: {name}: {stream.passes} passes, {len(stream.lines)} cycles, "
              f"{len(stream.events)} bank loads")

    agreed = model_check({
        "forward_transform": [((r,), f) for r, f in zip(residuals, coefficient_blocks)],
        "quantize": [((f, qp, w), l) for f, qp, w, l in quantizer_pairs],
        "dequantize": [((l, qp, w), g) for l, qp, w, g in dequantizer_pairs],
        "inverse_transform": [((g,), e) for g, e in inverse_pairs],
    })
    return 0 if agreed else 1


if __name__ == "__main__":
    sys.exit(main())
