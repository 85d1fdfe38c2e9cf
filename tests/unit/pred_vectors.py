#!/usr/bin/env python3
"""Cycle vectors for the neighbour store and predictor bench, with predictions from the reference model."""

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imd_model  # noqa: E402

BLOCK_Y0, BLOCK_Y1, BLOCK_Y2, BLOCK_Y3, BLOCK_CB, BLOCK_CR = range(6)
BEATS = 16


def package_latencies(package):
    text = open(package).read()
    values = dict(re.findall(r"localparam int (\w+) = (\d+);", text))
    offset = sum(int(values[name]) for name in
                 ("FORWARD_LATENCY", "QUANTIZE_LATENCY", "DEQUANTIZE_LATENCY", "INVERSE_LATENCY"))
    return int(values["PREDICT_LATENCY"]), offset, int(values["RECONSTRUCT_LATENCY"])


def pack_tag(chain, block, mode, usable, bank, slot, area, last_pass, band_first, band_last, beat):
    value = chain
    value = (value << 3) | block
    value = (value << 3) | mode
    value = (value << 1) | usable
    value = (value << 1) | bank
    value = (value << 1) | slot
    value = (value << 2) | area
    value = (value << 1) | last_pass
    value = (value << 1) | band_first
    value = (value << 1) | band_last
    value = (value << 4) | beat
    return value


class Picture:
    """Winning reconstruction of one chain, by field and sample position."""

    def __init__(self):
        self.luma = {}
        self.chroma = ({}, {})

    def put_luma(self, field, x0, y0, block):
        for y in range(8):
            for x in range(8):
                self.luma[(field, x0 + x, y0 + y)] = block[y][x]

    def put_chroma(self, plane, field, x0, y0, block):
        for y in range(8):
            for x in range(8):
                self.chroma[plane][(field, x0 + x, y0 + y)] = block[y][x]


def availability(block, row, column, width):
    if block == BLOCK_CB:
        return row > 0, column > 0, False
    top = row > 0 or block in (BLOCK_Y2, BLOCK_Y3)
    left = column > 0 or block in (BLOCK_Y1, BLOCK_Y3)
    top_right = {BLOCK_Y0: row > 0, BLOCK_Y1: row > 0 and column < width - 1,
                 BLOCK_Y2: True, BLOCK_Y3: False}[block]
    return top, left, top_right


def edges(samples, field, x0, y0, length, top, left, top_right):
    """T, L and C of a block from the spec's definitions; unavailable samples are 0."""
    def sample(x, y):
        return samples.get((field, x, y), 0)
    count = length if top_right else 8
    t = [sample(x0 + i, y0 - 1) if top else 0 for i in range(count)]
    l_edge = [sample(x0 - 1, y0 + j) if left else 0 for j in range(8)]
    c = sample(x0 - 1, y0 - 1) if (top and left) else 0
    return t, l_edge, c


class Schedule:
    def __init__(self, args, rng):
        self.args = args
        self.rng = rng
        self.predict_latency, self.recon_offset, self.reconstruct_latency = package_latencies(args.package)
        if args.decision_at is not None:
            # Mode 4 of a luma block issues at its start + 64, and the chain's next block starts 160 cycles after it.
            natural = 64 + BEATS - 1 + self.predict_latency + self.recon_offset + self.reconstruct_latency \
                + args.best_delay
            args.recon_delay = 160 + args.decision_at - natural
            assert args.recon_delay >= 0, "decision cannot come that early"
        self.inputs = {}
        self.expected = {}
        self.pictures = (Picture(), Picture())
        self.passes = 0
        self.checked = 0
        self.cases = set()

    def drive(self, cycle, **fields):
        line = self.inputs.setdefault(cycle, {})
        for name, value in fields.items():
            assert name not in line, (cycle, name)
            line[name] = value

    def expect(self, cycle, **fields):
        line = self.expected.setdefault(cycle, {})
        for name, value in fields.items():
            assert name not in line, (cycle, name)
            line[name] = value

    def load(self, start, rows, cr):
        """Rows requested on parity beats from cycle start, on the RAM output three cycles later."""
        for y in range(8):
            cycle = start + 2 * y + self.args.parity + 3
            word = 0
            for x in range(8):
                word |= rows[y][x] << (8 * x)
            self.drive(cycle, load_valid=1, load_row=y, load_cr=int(cr), src_data=word)

    def run(self):
        args = self.args
        if not args.reset_after:
            return self.band(4, args.pairs)[0]

        # A core reset in pass 2 of Y1 of the frame chain, then a new band on the RAM contents left behind.
        _, starts = self.band(4, args.reset_after + 1)
        reset = starts[10 * args.reset_after + 2] + 2 * BEATS + 5
        for table in (self.inputs, self.expected):
            for cycle in [cycle for cycle in table if cycle >= reset]:
                del table[cycle]
        for cycle in range(reset, reset + 3):
            self.drive(cycle, reset=1)
        self.pictures = (Picture(), Picture())
        return self.band(reset + 8, args.pairs)[0]

    def band(self, cycle, pairs):
        args = self.args
        rng = self.rng
        width = args.width
        half = width * args.height // 2
        sources = []
        for index in range(pairs):
            sources.append([self.random_macroblock() for _ in range(2)])

        blocks = []
        for index in range(pairs):
            for number in range(10):
                blocks.append((index, number))

        # Block start cycles, with a LOAD phase after every gap.
        starts = []
        gap_after = set()
        if args.gaps:
            gap_after = {index for index in range(pairs - 1) if rng.random() < 0.3}
        cycle += BEATS + 2
        for position, (index, number) in enumerate(blocks):
            starts.append(cycle)
            length = 8 * BEATS if number >= 8 else 5 * BEATS
            cycle += length
            if number == 9 and index in gap_after:
                cycle += BEATS + 2 + 2 * rng.randrange(20)
        end = cycle + self.predict_latency + self.recon_offset + 80 + args.recon_delay

        # Source loads: LOAD phase, last pass of the block before, Cb0 for Cr.
        for position, (index, number) in enumerate(blocks):
            chain = number & 1
            source = sources[index][chain]
            if number >= 8:
                first_rows = source["cb"]
            else:
                luma_block = number >> 1
                first_rows = [source["y"][8 * (luma_block >> 1) + y][8 * (luma_block & 1):8 * (luma_block & 1) + 8]
                              for y in range(8)]
            previous_end = starts[position - 1] + (8 * BEATS if blocks[position - 1][1] >= 8 else 5 * BEATS) \
                if position > 0 else None
            if position > 0 and previous_end == starts[position]:
                self.load(starts[position] - BEATS, first_rows, False)
            else:
                self.load(starts[position] - BEATS - 2, first_rows, False)
            if number >= 8:
                self.load(starts[position], source["cr"], True)

        # Blocks, passes, recon and decisions.
        for position, (index, number) in enumerate(blocks):
            chain = number & 1
            if chain == 0:
                row, column, field = index // width, index % width, 0
            else:
                field = index // half
                row, column = (index % half) // width, (index % half) % width
            source = sources[index][chain]
            self.block(starts[position], index, number, chain, field, row, column, source)
        return end, starts

    def random_macroblock(self):
        rng = self.rng
        return {
            "y": [[rng.randrange(256) for _ in range(16)] for _ in range(16)],
            "cb": [[rng.randrange(256) for _ in range(8)] for _ in range(8)],
            "cr": [[rng.randrange(256) for _ in range(8)] for _ in range(8)],
        }

    def block(self, start, index, number, chain, field, row, column, source):
        args = self.args
        rng = self.rng
        picture = self.pictures[chain]
        chroma = number >= 8
        code = BLOCK_CB if chroma else number >> 1
        top, left, top_right = availability(code, row, column, args.width)
        self.drive(start, block_start=1, block_chain=chain, block_code=code, block_column=column,
                   avail_top=int(top), avail_left=int(left), avail_top_right=int(top_right))
        band_first = int(index == 0)
        band_last = int(index == args.width * args.height - 1)
        area = (2 * number + chain) & 3

        if chroma:
            planes = []
            for plane in ("cb", "cr"):
                t, l_edge, c = edges(picture.chroma[plane == "cr"], field, 8 * column, 8 * row, 8,
                                     top, left, False)
                planes.append((t, l_edge, c))
            passes = []
            for mode in range(4):
                for plane in range(2):
                    t, l_edge, c = planes[plane]
                    prediction = imd_model.predict_chroma(mode, t, l_edge, c, top, left)
                    usable = imd_model.chroma_usable(mode, top, left)
                    passes.append((BLOCK_CB + plane, mode, usable, prediction,
                                   source["cr" if plane else "cb"]))
        else:
            x0 = 16 * column + 8 * (code & 1)
            y0 = 16 * row + 8 * (code >> 1)
            t, l_edge, c = edges(picture.luma, field, x0, y0, 16, top, left, top_right)
            rows = [source["y"][8 * (code >> 1) + y][8 * (code & 1):8 * (code & 1) + 8] for y in range(8)]
            passes = []
            for mode in range(5):
                prediction = imd_model.predict_luma(mode, t, l_edge, c, top, left, top_right)
                usable = imd_model.luma_usable(mode, top, left)
                passes.append((code, mode, usable, prediction, rows))

        best = None
        for number_in_block, (block_code, mode, usable, prediction, rows) in enumerate(passes):
            issue = start + BEATS * number_in_block
            last_pass = int(number_in_block == len(passes) - 1)
            recon = [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
            self.passes += 1
            for beat in range(BEATS):
                tag = pack_tag(chain, block_code, mode, int(usable), index & 1, index & 1, area,
                               last_pass, band_first, band_last, beat)
                self.drive(issue + beat, issue_valid=1, issue_tag=tag)
                y, half_row = beat >> 1, beat & 1
                residual = [rows[y][4 * half_row + lane] - prediction[y][4 * half_row + lane]
                            for lane in range(4)]
                predicted = [prediction[y][4 * half_row + lane] for lane in range(4)]
                out = issue + beat + self.predict_latency
                self.expect(out, residual_valid=1, residual_tag=tag, residual_check=int(usable),
                            residual=residual)
                self.expect(out + self.recon_offset, prediction_check=int(usable), prediction=predicted)
                recon_cycle = out + self.recon_offset + self.reconstruct_latency + args.recon_delay
                self.drive(recon_cycle, recon_valid=1, recon_tag=tag,
                           recon=[recon[y][4 * half_row + lane] for lane in range(4)])
            if usable:
                self.checked += 1
                self.cases.add((block_code, mode, top, left, top_right))
            if block_code != BLOCK_CB:
                wins = usable and (best is None or rng.random() < 0.5)
                decision = recon_cycle + args.best_delay
                self.drive(decision, pass_best_valid=1, pass_best_chain=chain, pass_best=int(wins))
                if wins:
                    best = (recon, last_cb_recon) if chroma else (recon,)
            else:
                last_cb_recon = recon

        if chroma:
            picture.put_chroma(0, field, 8 * column, 8 * row, best[1])
            picture.put_chroma(1, field, 8 * column, 8 * row, best[0])
        else:
            picture.put_luma(field, 16 * column + 8 * (code & 1), 16 * row + 8 * (code >> 1), best[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=3)
    parser.add_argument("--height", type=int, default=4)
    parser.add_argument("--pairs", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--parity", type=int, default=0)
    parser.add_argument("--recon-delay", type=int, default=0,
                        help="extra cycles from the residual to the recon stream")
    parser.add_argument("--best-delay", type=int, default=6,
                        help="cycles from a candidate's last recon beat to pass_best")
    parser.add_argument("--decision-at", type=int,
                        help="luma decision cycle after the block start of the chain's next block")
    parser.add_argument("--gaps", action="store_true")
    parser.add_argument("--reset-after", type=int, default=0,
                        help="pairs before a core reset in the middle of the next pair")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "imd_pkg.sv"),
                        help="package whose latencies the RTL was built with")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    schedule = Schedule(args, rng)
    cycles = schedule.run()

    zero_inputs = dict(block_start=0, block_chain=0, block_code=0, block_column=0, avail_top=0,
                       avail_left=0, avail_top_right=0, issue_valid=0, issue_tag=0, load_valid=0,
                       load_row=0, load_cr=0, src_data=0, recon_valid=0, recon=[0] * 4, recon_tag=0,
                       pass_best_valid=0, pass_best_chain=0, pass_best=0, reset=0)
    zero_expected = dict(residual_valid=0, residual_tag=0, residual_check=0, residual=[0] * 4,
                         prediction_check=0, prediction=[0] * 4)
    with open(args.output, "w") as output:
        for cycle in range(cycles):
            line = dict(zero_inputs)
            line.update(schedule.inputs.get(cycle, {}))
            want = dict(zero_expected)
            want.update(schedule.expected.get(cycle, {}))
            recon = sum(value << (8 * lane) for lane, value in enumerate(line["recon"]))
            residual = sum((value & 0x1FF) << (9 * lane) for lane, value in enumerate(want["residual"]))
            prediction = sum(value << (8 * lane) for lane, value in enumerate(want["prediction"]))
            fields = [line["block_start"], line["block_chain"], line["block_code"], line["block_column"],
                      line["avail_top"], line["avail_left"], line["avail_top_right"], line["issue_valid"],
                      line["issue_tag"], line["load_valid"], line["load_row"], line["load_cr"],
                      line["src_data"], line["recon_valid"], recon, line["recon_tag"],
                      line["pass_best_valid"], line["pass_best_chain"], line["pass_best"],
                      want["residual_valid"], want["residual_tag"], want["residual_check"], residual,
                      want["prediction_check"], prediction, line["reset"]]
            output.write(" ".join("%x" % value for value in fields) + "\n")
    print("pred vectors: %d cycles, %d passes, %d usable passes checked, %d block, mode and availability cases" %
          (cycles, schedule.passes, schedule.checked, len(schedule.cases)))


if __name__ == "__main__":
    main()
