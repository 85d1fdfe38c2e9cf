#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import imd_model as model  # noqa: E402


def plane(rng, width, height, style):
    if style == "noise":
        return [[rng.randrange(256) for x in range(width)] for y in range(height)]
    base = rng.randrange(30, 200)
    slope_x = rng.randrange(-4, 5)
    slope_y = rng.randrange(-4, 5)
    return [[max(0, min(255, base + slope_x * x + slope_y * y + rng.randrange(-6, 7)))
             for x in range(width)] for y in range(height)]


def macroblock(rng, style):
    return {"y": plane(rng, 16, 16, style), "cb": plane(rng, 8, 8, style),
            "cr": plane(rng, 8, 8, style)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", action="append", required=True,
                        help="W,H,PAIRS,QP,LAMBDA: a configuration and PAIRS source packets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    beats = model.null_packet()
    for band in args.band:
        width, height, pairs, qp, lam = (int(field) for field in band.split(","))
        weights = [16] * 64 if qp % 2 else [rng.randrange(8, 40) for p in range(64)]
        beats += model.config_packet(qp, lam, width, height, weights)
        for index in range(pairs):
            style = "noise" if index % 3 == 2 else "smooth"
            beats += model.source_packet(index, macroblock(rng, style), macroblock(rng, style))

    engine = model.Engine()
    for tdata, tlast in beats:
        engine.feed(tdata, tlast)
    expected = engine.take_output()

    # One beat a line in hex: tlast above tdata, and tuser above tlast for the output
    with open(args.prefix + ".in.hex", "w") as handle:
        for tdata, tlast in beats:
            handle.write(f"{int(tlast) << 64 | tdata:017x}\n")
    with open(args.prefix + ".out.hex", "w") as handle:
        for tdata, tlast, tuser in expected:
            handle.write(f"{int(tuser) << 65 | int(tlast) << 64 | tdata:017x}\n")
    print(f"{len(beats)} input beats, {len(expected)} output beats")


if __name__ == "__main__":
    main()
