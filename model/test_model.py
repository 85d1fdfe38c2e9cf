import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import imd_model as model

FLAT = [16] * 64


def random_macroblock(rng, low=0, high=255):
    return {
        "y": [[rng.randint(low, high) for x in range(16)] for y in range(16)],
        "cb": [[rng.randint(low, high) for x in range(8)] for y in range(8)],
        "cr": [[rng.randint(low, high) for x in range(8)] for y in range(8)],
    }


def flat_macroblock(value):
    return {
        "y": [[value] * 16 for y in range(16)],
        "cb": [[value] * 8 for y in range(8)],
        "cr": [[value] * 8 for y in range(8)],
    }


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    assert not current, "output ends inside a packet"
    return packets


def header_fields(word):
    return {
        "sequence": word & 0xFF,
        "type": (word >> 8) & 0xF,
        "structure": (word >> 12) & 1,
        "block": (word >> 13) & 3,
        "mode": (word >> 15) & 7,
        "error": (word >> 18) & 1,
        "bank": (word >> 19) & 1,
        "index": (word >> 20) & 0xFFFF,
        "cost": word >> 36,
    }


def run_engine(packets):
    engine = model.Engine()
    for packet in packets:
        engine.feed_packet(packet)
    return engine, split_packets(engine.take_output())


def data_headers(packets):
    return [header_fields(p[0][0]) for p in packets if header_fields(p[0][0])["type"] in (1, 2, 3)]


# TABLES

def test_tables():
    for k in range(8):
        assert sum(v * v for v in model.MATRIX[k]) == model.ROW_NORM[k]
        for j in range(k):
            assert sum(a * b for a, b in zip(model.MATRIX[k], model.MATRIX[j])) == 0

    norms = (512, 442, 464)
    for (first, second), row in model.CLASS_PAIR.items():
        for q in range(8):
            base = model.QUANT_SCALE[0][q]
            assert base == round(8192 * 2 ** (-q / 8))
            assert model.QUANT_SCALE[row][q] == round(base * 262144 / (norms[first] * norms[second]))
    for q in range(8):
        assert model.DEQUANT_SCALE[q] == round(256 * 2 ** (q / 8))

    assert sorted(model.ZIGZAG) == list(range(64))
    assert sorted(model.FIELD_SCAN) == list(range(64))


# PREDICTION

def test_prediction():
    top = list(range(100, 116))
    left = list(range(50, 58))
    corner = 77

    assert model.predict_luma(2, top, left, corner, False, False, False) == [[128] * 8] * 8
    assert model.predict_luma(0, top, left, corner, True, True, True) == [top[:8]] * 8
    assert model.predict_luma(1, top, left, corner, True, True, True) == [[v] * 8 for v in left]

    tf, lf, cf = model.filter_edges(top, left, corner, True)
    assert tf[0] == (corner + 2 * 100 + 101 + 2) >> 2
    assert tf[15] == (114 + 3 * 115 + 2) >> 2
    assert lf[0] == (corner + 2 * 50 + 51 + 2) >> 2
    assert lf[7] == (56 + 3 * 57 + 2) >> 2
    assert lf[8:] == [lf[7]] * 8
    assert cf == (100 + 2 * corner + 50 + 2) >> 2

    tf, lf, cf = model.filter_edges(top, left, corner, False)
    assert tf[0] == (3 * 100 + 101 + 2) >> 2
    assert lf[0] == (3 * 50 + 51 + 2) >> 2

    down_right = model.predict_luma(4, top, left, corner, True, True, True)
    assert all(down_right[i][i] == cf for i in range(8))

    # A missing top right repeats T[7].
    cut = top[:8] + [top[7]] * 8
    assert (model.predict_luma(3, top, left, corner, True, True, False)
            == model.predict_luma(3, cut, left, corner, True, True, True))
    assert (model.predict_luma(3, top, left, corner, True, True, True)
            != model.predict_luma(3, cut, left, corner, True, True, True))

    flat = model.predict_chroma(3, [90] * 8, [90] * 8, 90, True, True)
    assert flat == [[90] * 8] * 8
    ramp = model.predict_chroma(3, [10 * i for i in range(8)], [0] * 8, 0, True, True)
    assert ramp[0][0] < ramp[0][7]
    assert model.predict_chroma(2, top[:8], left, corner, True, True) == [top[:8]] * 8


# TRANSFORM AND QUANTIZATION

def test_constant_residual():
    for value in (-255, -1, 0, 1, 37, 255):
        coefficients = model.forward_transform([[value] * 8 for y in range(8)])
        assert coefficients[0][0] == 32 * value
        assert all(coefficients[u][k] == 0 for u in range(8) for k in range(8) if u or k)

    levels = model.quantize(model.forward_transform([[10] * 8] * 8), 0, FLAT)
    assert levels[0][0] == 80
    recon = model.dequantize(levels, 0, FLAT)
    assert recon[0][0] == 320
    assert model.inverse_transform(recon) == [[10] * 8] * 8


def test_round_trip():
    rng = random.Random(7)
    for trial in range(50):
        residual = [[rng.randint(-255, 255) for x in range(8)] for y in range(8)]
        levels = model.quantize(model.forward_transform(residual), 0, FLAT)
        error = model.inverse_transform(model.dequantize(levels, 0, FLAT))
        assert max(abs(error[y][x] - residual[y][x]) for y in range(8) for x in range(8)) <= 2

    residual = [[rng.randint(-40, 40) for x in range(8)] for y in range(8)]
    previous = -1
    for qp in (0, 16, 32, 48, 63):
        levels = model.quantize(model.forward_transform(residual), qp, FLAT)
        error = model.inverse_transform(model.dequantize(levels, qp, FLAT))
        distortion = model.ssd(residual, error)
        assert distortion >= previous or distortion == 0
        previous = distortion


def test_level_limits():
    extreme = [[255 if (x + y) % 2 else -255 for x in range(8)] for y in range(8)]
    coefficients = model.forward_transform(extreme)
    assert max(abs(v) for row in coefficients for v in row) <= 8160
    levels = model.quantize(coefficients, 0, [1] * 64)
    assert max(abs(v) for row in levels for v in row) == 2047
    recon = model.dequantize(levels, 63, [255] * 64)
    assert max(abs(v) for row in recon for v in row) == 16383
    assert model.quantize(coefficients, 10, [0] * 64) == model.quantize(coefficients, 10, [1] * 64)
    error = model.inverse_transform(recon)
    assert all(-256 <= v <= 255 for row in error for v in row)


# RATE

def single_level(p, value):
    levels = [[0] * 8 for u in range(8)]
    levels[p >> 3][p & 7] = value
    return levels


def test_rate_known():
    empty = [[0] * 8 for u in range(8)]
    assert model.rate(empty, False) == 1
    assert model.rate(empty, True) == 1
    assert model.rate(single_level(0, 1), False) == 4
    assert model.rate(single_level(0, -1), True) == 4

    # -1 at zigzag index 2 coded first (run 1, context 0), then +3 at index 0
    # (run 0, context 1), end of block in context 3.
    levels = single_level(0, 3)
    levels[1][0] = -1
    assert model.rate(levels, False) == 4 + 10 + 3

    assert model.golomb_length(0, 0) == 1
    assert model.golomb_length(1, 0) == 3
    assert model.golomb_length(6, 0) == 5
    assert model.golomb_length(7, 1) == 6


def test_field_scan():
    # +1 at row 7, column 0 sits at field scan index 12 and zigzag index 35.
    levels = single_level(56, 1)
    assert model.FIELD_SCAN.index(56) == 12
    assert model.ZIGZAG.index(56) == 35
    assert model.rate(levels, True) == 8 + 2
    assert model.rate(levels, False) == 12 + 2
    assert model.rate(levels, True) < model.rate(levels, False)


def rate_forward(levels, field):
    scan = model.FIELD_SCAN if field else model.ZIGZAG
    sequence = [levels[p >> 3][p & 7] for p in scan]
    symbols = []
    run = 0
    for value in sequence:
        if value:
            symbols.append((value, run))
            run = 0
        else:
            run += 1
    bits = 0
    largest = 0
    for value, run in reversed(symbols):
        context = model.context_of(largest)
        code = run + model.RUN_WEIGHT[context] * (abs(value) - 1)
        order = model.GOLOMB_ORDER[context]
        bits += 2 * int(math.log2((code >> order) + 1)) + 1 + order + 1
        largest = max(largest, abs(value))
    return bits + model.END_OF_BLOCK[model.context_of(largest)]


def test_rate_random():
    rng = random.Random(11)
    for trial in range(200):
        levels = [[0] * 8 for u in range(8)]
        for count in range(rng.randint(0, 20)):
            levels[rng.randrange(8)][rng.randrange(8)] = rng.choice((-1, 1)) * rng.randint(1, 40)
        for field in (False, True):
            assert model.rate(levels, field) == rate_forward(levels, field)


# ENGINE

def test_engine_band():
    rng = random.Random(3)
    packets = [model.null_packet(), model.config_packet(24, 400, 1, 2, FLAT)]
    for index in range(2):
        packets.append(model.source_packet(index, random_macroblock(rng), random_macroblock(rng)))
    engine, output = run_engine(packets)

    assert output[0] == [(0x500, True, True)]
    assert output[1] == [(0x400, True, True)]
    data = output[2:]
    assert [len(p) for p in data] == ([25] * 8 + [49] * 2) * 2 + [2, 2]
    assert all(beat[2] is False for p in data for beat in p)

    headers = [header_fields(p[0][0]) for p in data]
    assert [h["sequence"] for h in headers] == list(range(22))
    order = [(1, 0, 0), (1, 1, 0), (1, 0, 1), (1, 1, 1), (1, 0, 2), (1, 1, 2), (1, 0, 3),
             (1, 1, 3), (2, 0, 0), (2, 1, 0)]
    assert [(h["type"], h["structure"], h["block"]) for h in headers[:20]] == order * 2
    assert [h["index"] for h in headers[:20]] == [0] * 10 + [1] * 10
    assert [(h["type"], h["structure"]) for h in headers[20:]] == [(3, 0), (3, 1)]
    assert all(h["error"] == 0 and h["bank"] == 0 for h in headers)
    assert all(h["mode"] < 4 for h in headers if h["type"] == 2)

    for structure in (0, 1):
        total = sum(h["cost"] for h in headers[:20] if h["structure"] == structure)
        assert data[20 + structure][1][0] == total
    assert engine.take_output() == []


def test_first_block():
    rng = random.Random(5)
    frame = random_macroblock(rng)
    lam = 300
    packets = [model.null_packet(), model.config_packet(30, lam, 4, 2, FLAT),
               model.source_packet(0, frame, random_macroblock(rng))]
    engine, output = run_engine(packets)
    packet = output[2]

    # Y0 of index 0 has no neighbours, so only DC with the value 128 can win.
    source = [row[:8] for row in frame["y"][:8]]
    prediction = [[128] * 8 for y in range(8)]
    levels, recon, distortion, bits = model.code_block(source, prediction, 30, FLAT, False)
    header = header_fields(packet[0][0])
    assert header["mode"] == 2
    assert header["cost"] == model.cost(distortion, bits + 2, lam)
    for y in range(8):
        assert [(packet[1 + y][0] >> (8 * x)) & 0xFF for x in range(8)] == recon[y]
    for t in range(16):
        for lane in range(4):
            word = (packet[9 + t][0] >> (16 * lane)) & 0xFFFF
            value = word - 0x10000 if word & 0x8000 else word
            assert value == levels[4 * (t & 1) + lane][t >> 1]


def test_field_boundary():
    # N = 2, so field index 1 is the first bottom-field row with no above
    # neighbour, while frame index 1 sits below frame index 0.
    rng = random.Random(9)
    frame = random_macroblock(rng, 60, 70)
    field = random_macroblock(rng)
    packets = [model.null_packet(), model.config_packet(20, 160, 1, 2, FLAT),
               model.source_packet(0, frame, field), model.source_packet(1, frame, field)]
    engine, output = run_engine(packets)
    headers = data_headers(output)
    first = headers[:10]
    second = headers[10:20]
    assert [h["cost"] for h in first if h["structure"] == 1] == [
        h["cost"] for h in second if h["structure"] == 1]
    assert [h["cost"] for h in first if h["structure"] == 0] != [
        h["cost"] for h in second if h["structure"] == 0]


def test_discard_rules():
    rng = random.Random(13)
    mb = random_macroblock(rng)
    config = model.config_packet(26, 200, 2, 2, FLAT)
    null = model.null_packet()

    # Without the leading null packet the configuration ends the reset drop.
    engine, output = run_engine([config, model.source_packet(0, mb, mb)])
    assert len(output) == 2
    engine.feed_packet(config)
    engine.feed_packet(model.source_packet(0, mb, mb))
    headers = data_headers(split_packets(engine.take_output()))
    assert [h["error"] for h in headers] == [1] + [0] * 9

    # Clean start, then an index out of sequence.
    engine, output = run_engine([null, null, config, model.source_packet(0, mb, mb),
                                 model.source_packet(2, mb, mb), model.source_packet(3, mb, mb),
                                 model.source_packet(1, mb, mb), model.source_packet(0, mb, mb)])
    headers = data_headers(output)
    assert len(headers) == 20
    assert [h["index"] for h in headers] == [0] * 20
    assert [h["error"] for h in headers] == [0] * 10 + [1] + [0] * 9

    # Early and late tlast, unknown type.
    short = model.source_packet(1, mb, mb)[:50]
    short[-1] = (short[-1][0], True)
    long = model.source_packet(1, mb, mb)
    long[-1] = (long[-1][0], False)
    long.append((0, True))
    unknown = [(0x7, False), (0, True)]
    for bad in (short, long, unknown, [(0x9, True)]):
        engine, output = run_engine([null, config, model.source_packet(0, mb, mb), bad,
                                     model.source_packet(1, mb, mb)])
        headers = data_headers(output)
        resumed = bad is unknown or bad[0][0] == 0x9
        assert len(headers) == (20 if resumed else 10)
        if resumed:
            assert [h["error"] for h in headers] == [0] * 10 + [1] + [0] * 9

    # A bad configuration writes no bank.
    other = model.config_packet(40, 900, 2, 2, FLAT)
    cut = other[:5]
    cut[-1] = (cut[-1][0], True)
    engine, output = run_engine([null, config, model.source_packet(0, mb, mb), cut,
                                 model.source_packet(1, mb, mb), other,
                                 model.source_packet(2, mb, mb)])
    headers = data_headers(output)
    assert [h["bank"] for h in headers if h["type"] == 1] == [0] * 16 + [1] * 8
    assert [h["error"] for h in headers][10] == 1

    # The null packet is no error.
    engine, output = run_engine([null, null, config, null, model.source_packet(0, mb, mb)])
    assert all(h["error"] == 0 for h in data_headers(output))


def test_resets():
    rng = random.Random(17)
    mb = random_macroblock(rng)
    config = model.config_packet(26, 200, 1, 2, FLAT)
    engine, output = run_engine([model.null_packet(), config, config,
                                 model.source_packet(0, mb, mb)])
    headers = data_headers(output)
    assert all(h["bank"] == 1 for h in headers)

    engine.fabric_reset()
    engine.feed_packet(model.source_packet(1, mb, mb))
    output = split_packets(engine.take_output())
    assert output[0] == [(0x500, True, True)]
    headers = data_headers(output)
    assert [h["sequence"] for h in headers] == list(range(10, 22))

    # A beat with tlast right after the core reset ends the drop.
    engine.core_reset()
    engine.feed(0x12345, True)
    engine.feed_packet(config)
    engine.feed_packet(model.source_packet(0, mb, mb))
    output = split_packets(engine.take_output())
    assert output[0] == [(0x400, True, True)]
    headers = data_headers(output)
    assert [h["sequence"] for h in headers] == list(range(10))
    assert all(h["bank"] == 0 and h["error"] == 0 for h in headers)

    # After a core reset the band must restart at index 0.
    engine.core_reset()
    engine.feed_packet(model.null_packet())
    engine.feed_packet(config)
    engine.feed_packet(model.source_packet(1, mb, mb))
    engine.feed_packet(model.source_packet(0, mb, mb))
    headers = data_headers(split_packets(engine.take_output()))
    assert [h["index"] for h in headers] == [0] * 10
    assert [h["error"] for h in headers] == [1] + [0] * 9


def test_band_restart():
    rng = random.Random(19)
    mbs = [random_macroblock(rng) for n in range(4)]
    config = model.config_packet(32, 256, 2, 2, FLAT)
    packets = [model.null_packet(), config, model.source_packet(0, mbs[0], mbs[1]),
               model.source_packet(1, mbs[1], mbs[2])]
    packets += [model.source_packet(n, mbs[n], mbs[3 - n]) for n in range(4)]
    engine, output = run_engine(packets)
    headers = data_headers(output)
    assert len(headers) == 60 + 2
    for structure in (0, 1):
        total = sum(h["cost"] for h in headers[20:60] if h["structure"] == structure)
        assert output[-2 + structure][1][0] == total


def test_neighbours():
    rng = random.Random(29)
    engine = model.Engine(trace=True)
    engine.feed_packet(model.null_packet())
    engine.feed_packet(model.config_packet(22, 240, 2, 2, FLAT))
    for index in range(4):
        engine.feed_packet(model.source_packet(index, random_macroblock(rng),
                                               random_macroblock(rng)))
    blocks = {(b["index"], b["chain"], b["block"]): b for b in engine.trace}

    def recon(index, chain, block):
        entry = blocks[(index, chain, block)]
        return entry["candidates"][entry["winner"]]["recon"]

    # Frame index 3 sits at row 1, column 1.
    y0 = blocks[(3, 0, 0)]
    top, left, corner = y0["edges"]
    assert y0["avail"] == (True, True, True)
    assert top[:8] == recon(1, 0, 2)[7]
    assert top[8:] == recon(1, 0, 3)[7]
    assert left == [row[7] for row in recon(2, 0, 1)]
    assert corner == recon(0, 0, 3)[7][7]

    y1 = blocks[(3, 0, 1)]
    assert y1["avail"] == (True, True, False)
    assert y1["edges"][1] == [row[7] for row in recon(3, 0, 0)]
    y2 = blocks[(3, 0, 2)]
    assert y2["avail"] == (True, True, True)
    assert y2["edges"][0][8:] == recon(3, 0, 1)[7]
    y3 = blocks[(3, 0, 3)]
    assert y3["avail"] == (True, True, False)
    assert y3["edges"][2] == recon(3, 0, 0)[7][7]

    chroma = blocks[(3, 0, "chroma")]
    above = blocks[(1, 0, "chroma")]
    above = above["candidates"][above["winner"]]
    assert chroma["edges"][0][0] == above["cb"]["recon"][7]
    assert chroma["edges"][1][0] == above["cr"]["recon"][7]

    # Field index 2 starts the bottom field, index 3 is right of it.
    assert blocks[(2, 1, 0)]["position"] == (1, 0, 0)
    assert blocks[(2, 1, 0)]["avail"] == (False, False, False)
    assert blocks[(3, 1, 0)]["avail"] == (False, True, False)
    assert blocks[(3, 1, 1)]["avail"] == (False, True, False)
    assert blocks[(3, 1, 2)]["avail"] == (True, True, True)


def test_speed():
    rng = random.Random(23)
    packets = [model.null_packet(), model.config_packet(28, 320, 6, 6, FLAT)]
    packets += [model.source_packet(n, random_macroblock(rng), random_macroblock(rng))
                for n in range(30)]
    start = time.perf_counter()
    run_engine(packets)
    elapsed = time.perf_counter() - start
    assert elapsed < 30, elapsed


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as problem:
            failed += 1
            print("FAIL %s: %r" % (name, problem))
        else:
            print("pass %s" % name)
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
