#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import imd_model  # noqa: E402

BEATS = 16
LANES = 4

BLOCK_CB = 4
BLOCK_CR = 5

# SCANS AND CONTEXTS
ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10,
    17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34,
    27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36,
    29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46,
    53, 60, 61, 54, 47, 55, 62, 63,
]
FIELD_SCAN = [
    0, 8, 16, 1, 9, 24, 32, 17,
    2, 25, 40, 48, 56, 33, 10, 3,
    18, 41, 49, 57, 26, 11, 4, 19,
    34, 42, 50, 58, 27, 12, 5, 20,
    35, 43, 51, 59, 28, 13, 6, 21,
    36, 44, 52, 60, 29, 14, 22, 37,
    45, 53, 61, 30, 7, 15, 38, 46,
    54, 62, 23, 31, 39, 47, 55, 63,
]
RUN_WEIGHT = [16, 8, 6, 4, 3, 2, 2]
GOLOMB_ORDER = [0, 0, 1, 1, 2, 2, 3]
END_OF_BLOCK = [1, 2, 2, 3, 3, 4, 4]


def context(largest):
    for value, bound in enumerate((0, 1, 2, 4, 7, 10)):
        if largest <= bound:
            return value
    return 6


def golomb(value, order):
    shifted = (value >> order) + 1
    exponent = 0
    while shifted >> (exponent + 1):
        exponent += 1
    return 2 * exponent + 1 + order


def rate(levels, field):
    """Symbols and end of block of 64 levels indexed by position 8u + k."""
    scan = FIELD_SCAN if field else ZIGZAG
    sequence = [levels[p] for p in scan]
    bits = 0
    largest = 0
    for n in range(63, -1, -1):
        if sequence[n] == 0:
            continue
        lower = [m for m in range(n) if sequence[m] != 0]
        run = n - (lower[-1] if lower else -1) - 1
        c = context(largest)
        bits += golomb(run + RUN_WEIGHT[c] * (abs(sequence[n]) - 1), GOLOMB_ORDER[c]) + 1
        largest = max(largest, abs(sequence[n]))
    return bits + END_OF_BLOCK[context(largest)]


def model_rate(levels, field):
    return imd_model.rate([[levels[8 * u + k] for k in range(8)] for u in range(8)], field)


# PASS TAG
TAG_FIELDS = [("chain", 1), ("block", 3), ("mode", 3), ("usable", 1), ("bank", 1), ("slot", 1),
              ("area", 2), ("last_pass", 1), ("band_first", 1), ("band_last", 1), ("beat", 4)]
TAG_BITS = sum(width for _, width in TAG_FIELDS)


def pack_tag(tag):
    word = 0
    for name, width in TAG_FIELDS:
        value = tag.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return word


def hex_line(fields):
    """Concatenate (value, width) pairs, first pair in the high bits."""
    word = 0
    width_total = 0
    for value, width in fields:
        assert 0 <= value < (1 << width), (value, width)
        word = (word << width) | value
        width_total += width
    return "%0*x" % ((width_total + 3) // 4, word)


# RATE CASES
def single_level_cases(rng):
    cases = []
    for field in (0, 1):
        for p in range(64):
            for magnitude in (1, rng.choice((2, 3, 5, 9, 12, 300, 2047))):
                levels = [0] * 64
                levels[p] = magnitude if rng.random() < 0.5 else -magnitude
                cases.append((field, levels, "single"))
    return cases


def sparse_levels(rng, density, largest):
    levels = [0] * 64
    for p in range(64):
        if rng.random() < density * (1.5 if (p >> 3) + (p & 7) < 6 else 0.5):
            magnitude = min(largest, max(1, int(rng.expovariate(1.0 / rng.choice((1, 2, 4, 12, 60))))))
            levels[p] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


def rate_cases(rng, count):
    cases = []
    for field in (0, 1):
        cases.append((field, [0] * 64, "zero"))
    review = [0] * 64
    review[8 * 7 + 0] = 1
    cases.append((1, review, "review field"))
    cases.append((0, review, "review frame"))
    for field in (0, 1):
        cases.append((field, [2047] * 64, "max"))
        cases.append((field, [-2047] * 64, "min"))
        cases.append((field, [2047 if p % 2 else -2047 for p in range(64)], "alternate"))
        steps = [1, 2, 3, 4, 5, 7, 8, 10, 11]
        cases.append((field, [steps[p % len(steps)] * (1 if p % 3 else -1) for p in range(64)], "steps"))
        cases.append((field, [1] * 64, "ones"))
    cases.extend(single_level_cases(rng))
    for _ in range(count):
        field = rng.randint(0, 1)
        density = rng.choice((0.02, 0.05, 0.1, 0.2, 0.4, 0.8, 1.0))
        largest = rng.choice((1, 2, 3, 11, 2047))
        cases.append((field, sparse_levels(rng, density, largest), "random"))
    return cases


def write_rate(prefix, seed, count, latency):
    rng = random.Random(seed)
    cases = rate_cases(rng, count)

    review = [case for case in cases if case[2].startswith("review")]
    field_bits = rate(review[0][1], True)
    frame_bits = rate(review[1][1], False)
    assert field_bits < frame_bits, (field_bits, frame_bits)

    stimulus = []
    expected = []
    resets = 0

    def idle(reset, count):
        for _ in range(count):
            junk = [rng.randint(0, 4095) for _ in range(LANES)]
            stimulus.append(hex_line([(reset, 1), (0, 1), (rng.randint(0, (1 << TAG_BITS) - 1), TAG_BITS)]
                                     + [(value, 12) for value in junk]))

    def feed(field, levels, beats):
        tag = {"chain": field, "block": rng.randint(0, 5), "mode": rng.randint(0, 4),
               "usable": rng.randint(0, 1), "bank": rng.randint(0, 1), "slot": rng.randint(0, 1),
               "area": rng.randint(0, 3), "last_pass": rng.randint(0, 1),
               "band_first": rng.randint(0, 1), "band_last": rng.randint(0, 1)}
        start = len(stimulus)
        for beat in range(beats):
            tag["beat"] = beat
            k = beat >> 1
            lanes = [levels[8 * (4 * (beat & 1) + lane) + k] & 0xFFF for lane in range(LANES)]
            stimulus.append(hex_line([(0, 1), (1, 1), (pack_tag(tag), TAG_BITS)] + [(value, 12) for value in lanes]))
        tag["beat"] = BEATS - 1
        return start, tag

    for number, (field, levels, name) in enumerate(cases):
        bits = rate(levels, bool(field))
        check = model_rate(levels, bool(field))
        if bits != check:
            raise SystemExit("rate of case %d (%s) is %d here and %d in the model" % (number, name, bits, check))

        # Mostly back to back, sometimes with idle cycles carrying junk.
        if rng.random() < 0.2:
            idle(0, rng.randint(1, 20))

        # Now and then a core reset cuts an extra pass, or its scan, and the next pass comes in the
        # first cycle after the release. The pass before has given its rate by then.
        if rng.random() < 0.05:
            idle(0, latency)
            cut_field = rng.randint(0, 1)
            cut_levels = sparse_levels(rng, 0.3, 2047)
            beats = BEATS if rng.random() < 0.5 else rng.randint(1, BEATS - 1)
            start, tag = feed(cut_field, cut_levels, beats)
            idle(0, rng.randint(0, latency - BEATS + 2))
            if beats == BEATS and len(stimulus) > start + latency:
                expected.append(hex_line([(start, 20), (pack_tag(tag), TAG_BITS),
                                          (rate(cut_levels, bool(cut_field)), 12)]))
            idle(1, rng.randint(1, 4))
            resets += 1

        start, tag = feed(field, levels, BEATS)
        expected.append(hex_line([(start, 20), (pack_tag(tag), TAG_BITS), (bits, 12)]))
    idle(0, 64)

    with open(prefix + "_stimulus.hex", "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(prefix + "_expected.hex", "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(prefix + "_counts.txt", "w") as handle:
        handle.write("%d %d\n" % (len(stimulus), len(expected)))
    print("rate: %d passes, %d cycles, %d core resets, review case %d bits field against %d frame"
          % (len(expected), len(stimulus), resets, field_bits, frame_bits))


# COST CASES
def macroblock_passes(rng, chain, bank, area, band_first, band_last, style):
    """Passes of one macroblock of one chain: four luma slots, then the chroma slot."""
    passes = []
    for block in range(4):
        usable = [rng.random() < 0.7 for _ in range(5)]
        usable[2] = True
        if style == "unusable":
            usable = [mode == 2 for mode in range(5)]
        values = [(rng.randint(0, 200000), rng.randint(0, 1200)) for _ in range(5)]
        if style == "tie":
            values = [values[0]] * 5
        for mode in range(5):
            passes.append({"chain": chain, "block": block, "mode": mode, "usable": int(usable[mode]),
                           "bank": bank, "area": area, "last_pass": int(mode == 4),
                           "band_first": band_first, "band_last": band_last,
                           "ssd": values[mode][0], "rate": values[mode][1]})
    usable = [rng.random() < 0.7 for _ in range(4)]
    usable[0] = True
    for mode in range(4):
        for block in (BLOCK_CB, BLOCK_CR):
            if style == "extreme":
                ssd = rng.choice((0, (1 << 23) - 1))
                bits = rng.choice((0, 4095))
            else:
                ssd = rng.randint(0, 300000)
                bits = rng.randint(0, 900)
            passes.append({"chain": chain, "block": block, "mode": mode, "usable": int(usable[mode]),
                           "bank": bank, "area": area, "last_pass": int(block == BLOCK_CR and mode == 3),
                           "band_first": band_first, "band_last": band_last,
                           "ssd": ssd, "rate": bits})
    return passes


def tie_values(rng, lam):
    """Five (ssd, rate) pairs of which some give exactly the same J."""
    target = rng.randint(1000, 50000)
    pairs = []
    for _ in range(5):
        bits = rng.randint(0, 200)
        extra = lam * (bits + 2)
        if extra % 16 == 0 and extra <= 16 * target:
            pairs.append(((16 * target - extra) // 16, bits))
        else:
            pairs.append((target, bits))
    return pairs


def band_passes(rng, band, lambdas):
    """Every pass of a band in the scheduler's order, chains interleaved by block."""
    passes = []
    size = band["size"]
    for index in range(size):
        bank = rng.randint(0, 1)
        area = index % 4
        first = int(index == 0)
        last = int(index == size - 1 and band["complete"])
        style = rng.choice(band["styles"])
        frame = macroblock_passes(rng, 0, bank, area, first, last, style)
        field = macroblock_passes(rng, 1, bank, area, first, last, style)
        if style == "tie":
            for chain_passes in (frame, field):
                for block in range(4):
                    pairs = tie_values(rng, lambdas[bank])
                    for mode in range(5):
                        chain_passes[5 * block + mode]["ssd"] = pairs[mode][0]
                        chain_passes[5 * block + mode]["rate"] = pairs[mode][1]
        for block in range(4):
            passes.extend(frame[5 * block:5 * block + 5])
            passes.extend(field[5 * block:5 * block + 5])
        passes.extend(frame[20:])
        passes.extend(field[20:])
    return passes


def judge(passes, lambdas):
    """Expected pass_best, decisions and picture sums, each with the pass that gives it."""
    best = None
    chroma = None
    sums = [0, 0]
    events = []
    for number, entry in enumerate(passes):
        lam = lambdas[entry["bank"]]
        if entry["block"] == BLOCK_CB:
            chroma = (entry["ssd"], entry["rate"])
            continue
        if entry["block"] == BLOCK_CR:
            total_ssd = chroma[0] + entry["ssd"]
            total_rate = chroma[1] + entry["rate"] + 2
            cost = imd_model.cost(total_ssd, total_rate, lam)
            mode = entry["mode"]
        else:
            cost = imd_model.cost(entry["ssd"], entry["rate"] + 2, lam)
            mode = entry["mode"]
        assert cost < (1 << 30)
        wins = bool(entry["usable"]) and (best is None or cost < best[0])
        events.append(("best", number, (entry["chain"], int(wins))))
        if wins:
            best = (cost, mode)
        if entry["last_pass"]:
            block = BLOCK_CB if entry["block"] == BLOCK_CR else entry["block"]
            events.append(("decision", number, (entry["chain"], block, best[1], best[0], entry["area"],
                                                entry["bank"], entry["band_last"])))
            if entry["band_first"] and block == 0:
                sums[entry["chain"]] = 0
            sums[entry["chain"]] += best[0]
            if entry["chain"] == 1 and block == BLOCK_CB and entry["band_last"]:
                events.append(("picture", number, (sums[0], sums[1])))
            best = None
    return events


def write_cost(prefix, seed, latency):
    rng = random.Random(seed)
    bands = [
        {"size": 3, "complete": True, "styles": ["plain"], "lambdas": (16, 1000), "ssd_delay": 14},
        {"size": 2, "complete": True, "styles": ["tie"], "lambdas": (16, 48), "ssd_delay": 14},
        {"size": 2, "complete": True, "styles": ["unusable", "plain"], "lambdas": (0, 65535), "ssd_delay": 4},
        {"size": 3, "complete": False, "styles": ["plain"], "lambdas": (300, 7), "ssd_delay": 35},
        {"size": 2, "complete": True, "styles": ["plain"], "lambdas": (77, 9), "ssd_delay": 11, "cut": True},
        {"size": 2, "complete": True, "styles": ["extreme"], "lambdas": (65535, 0), "ssd_delay": 20},
        {"size": 4, "complete": True, "styles": ["plain", "tie", "unusable"], "lambdas": (5000, 123),
         "ssd_delay": 17},
        {"size": 1, "complete": True, "styles": ["plain"], "lambdas": (1, 2), "ssd_delay": 5},
    ]

    cycles = {}
    stimulus_events = {}
    resets = set()
    expected = {"best": [], "decision": [], "picture": []}
    time = 10
    for band in bands:
        passes = band_passes(rng, band, band["lambdas"])
        # A cut band stops at a core reset between the rate and the SSD of its last pass.
        if band.get("cut"):
            passes = passes[:rng.randint(5, len(passes) - 1)]
        events = judge(passes, band["lambdas"])
        starts = []
        for entry in passes:
            starts.append(time)
            rate_cycle = time
            ssd_cycle = time + band["ssd_delay"]
            tag = dict(entry)
            tag["beat"] = BEATS - 1
            stimulus_events.setdefault(rate_cycle, {})["rate"] = (pack_tag(tag), entry["rate"])
            stimulus_events.setdefault(ssd_cycle, {})["ssd"] = (pack_tag(tag), entry["ssd"])
            time += BEATS
            # A gap after a macroblock pair, as the scheduler leaves between pairs.
            if entry["chain"] == 1 and entry["last_pass"] and entry["block"] == BLOCK_CR:
                time += rng.randint(0, 40)
        band_end = time + band["ssd_delay"] + 8
        reset = band_end
        if band.get("cut"):
            reset = starts[-1] + rng.randint(1, band["ssd_delay"])
            for cycle in range(reset, starts[-1] + band["ssd_delay"] + 1):
                stimulus_events.get(cycle, {}).pop("ssd", None)
            band_end = reset + rng.randint(1, 4)
            resets.update(range(reset, band_end))
        for kind, number, values in events:
            ssd_cycle = starts[number] + band["ssd_delay"]
            if ssd_cycle + latency + (kind == "picture") < reset:
                expected[kind].append((ssd_cycle, values))
        for cycle in range(starts[0] - 1, band_end):
            cycles[cycle] = band["lambdas"]
        # After a reset the next band's first rate comes in the second cycle after the release, the
        # earliest at which the cost unit has taken lambda.
        time = band_end + 1 if band.get("cut") else band_end + 4
    total = time + 16

    # imd_rate sets its tag three cycles ahead of the rate and holds it until the next pass, and the
    # cost unit reads the bank from it a cycle early.
    tag_from = {cycle - 3: event["rate"][0] for cycle, event in stimulus_events.items() if "rate" in event}

    stimulus = []
    lambdas = bands[0]["lambdas"]
    rate_tag = 0
    for cycle in range(total):
        lambdas = cycles.get(cycle, lambdas)
        event = stimulus_events.get(cycle, {})
        rate_tag = tag_from.get(cycle, rate_tag)
        bits = event["rate"][1] if "rate" in event else rng.randint(0, 4095)
        ssd_tag, ssd = event.get("ssd", (rng.randint(0, (1 << TAG_BITS) - 1), rng.randint(0, (1 << 23) - 1)))
        stimulus.append(hex_line([(int(cycle in resets), 1), (int("rate" in event), 1), (rate_tag, TAG_BITS), (bits, 12),
                                  (int("ssd" in event), 1), (ssd_tag, TAG_BITS), (ssd, 23),
                                  (lambdas[0], 16), (lambdas[1], 16)]))

    with open(prefix + "_stimulus.hex", "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(prefix + "_best.hex", "w") as handle:
        handle.write("\n".join(hex_line([(cycle, 20), (chain, 1), (wins, 1)])
                               for cycle, (chain, wins) in expected["best"]) + "\n")
    with open(prefix + "_decision.hex", "w") as handle:
        handle.write("\n".join(hex_line([(cycle, 20), (chain, 1), (block, 3), (mode, 3), (cost, 30),
                                         (area, 2), (bank, 1), (band_last, 1)])
                               for cycle, (chain, block, mode, cost, area, bank, band_last)
                               in expected["decision"]) + "\n")
    with open(prefix + "_picture.hex", "w") as handle:
        handle.write("\n".join(hex_line([(cycle, 20), (frame, 48), (field, 48)])
                               for cycle, (frame, field) in expected["picture"]) + "\n")
    with open(prefix + "_counts.txt", "w") as handle:
        handle.write("%d %d %d %d\n" % (total, len(expected["best"]), len(expected["decision"]),
                                        len(expected["picture"])))
    print("cost: %d cycles, %d core reset cycles, %d candidates, %d decisions, %d picture results"
          % (total, len(resets), len(expected["best"]), len(expected["decision"]), len(expected["picture"])))


def main():
    parser = argparse.ArgumentParser(description="vectors for the imd_rate and imd_cost benches")
    parser.add_argument("--prefix", required=True, help="output path prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=600, help="random rate blocks")
    parser.add_argument("--rate-latency", type=int, required=True, help="RATE_LATENCY of imd_pkg")
    parser.add_argument("--cost-latency", type=int, required=True, help="COST_LATENCY of imd_pkg")
    options = parser.parse_args()
    write_rate(options.prefix + "_rate", options.seed, options.random, options.rate_latency)
    write_cost(options.prefix + "_cost", options.seed, options.cost_latency)


if __name__ == "__main__":
    main()
