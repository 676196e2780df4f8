#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import mpc_model as model  # noqa: E402

MASK32 = 0xFFFF_FFFF
CORNERS = [-32768, -32767, -16384, -1, 0, 1, 8192, 16384, 32767]


def fm_source(stream, length):
    # FM carrier at 0.35 of full scale with one echo, different per stream
    rng = random.Random(100 + stream)
    deviation = 0.05 + 0.02 * stream
    rate = 0.01 + 0.003 * stream
    delay = 1 + stream % 4
    echo = 0.4 * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
    phase = 0.0
    direct = []
    for n in range(length + delay):
        phase += 2 * math.pi * deviation * math.sin(2 * math.pi * rate * n)
        direct.append(0.35 * cmath.exp(1j * phase))
    samples = []
    for n in range(length):
        value = direct[n + delay] + echo * direct[n]
        samples.append((quantize(value.real), quantize(value.imag)))
    return samples


def quantize(value):
    return model.sat16(round(value * 32768))


def random_word(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def corner_word(rng):
    return (rng.choice(CORNERS), rng.choice(CORNERS))


def count_ties(ties, name, product, shift):
    # rnd(v, s) is a tie when v is an odd multiple of 2^(s-1)
    for value in product:
        if value % (1 << shift) == 1 << (shift - 1):
            ties[name] = ties.get(name, 0) + 1


def run_stream(stream, x, e, ties):
    loop = model.Loop(x, x, model.G_ONE, (0, 0))
    stages = []
    for index in range(model.STAGES):
        old = stream.contexts[index]
        count_ties(ties, "f1", model.cmul(old.kf, old.bd), 15)
        count_ties(ties, "b1", model.cmul(old.kb, loop.f), 15)
        count_ties(ties, "y1", model.cmul(old.w, loop.b), 14)
        count_ties(ties, "w", model.cmul(e, model.conj(old.bd)), model.LADDER_SHIFT)
        f_in = loop.f
        loop, context = model.stage(loop, old, e)
        count_ties(ties, "Pf", model.cmul(loop.f, model.conj(old.bd)), 15)
        count_ties(ties, "Pb", model.cmul(loop.b, model.conj(f_in)), 15)
        stream.contexts[index] = context
        stages.append((context.B, context.F, model.recip(context.B), model.recip(context.F)))
    return loop.y, stages


def recip_word(result):
    mant, shift = result
    return (shift << 16) | mant


def build_periods(rng, ties):
    # (clear period first, input kind, error kind, sample periods); a clear period carries no samples
    plan = [
        (True, "fm", "model", 40),
        (True, "random", "random", 300),
        (False, "corner", "corner", 12),
        (True, "corner", "model", 8),
        (False, "fm", "model", 20),
        (True, "full", "model", 200),
        (True, "silence", "model", 600),
        (False, "burst", "model", 10),
    ]
    streams = [model.Stream() for _ in range(model.STREAMS)]
    periods = []
    start = 0
    for clear, inputs, errors, length in plan:
        sources = [fm_source(s, start + length)[start:] for s in range(model.STREAMS)]
        if clear:
            for stream in streams:
                stream.clear()
            periods.append(None)
        for n in range(length):
            record = {"x": [], "e": [], "y": [], "stages": []}
            for index, stream in enumerate(streams):
                if inputs == "fm":
                    x = sources[index][n]
                elif inputs == "random":
                    x = random_word(rng)
                elif inputs == "silence":
                    # the last two samples are too small to raise B but give stage 1 a nonzero bd
                    x = (7, 0) if n >= length - 2 else (0, 0)
                elif inputs == "burst":
                    # after the silence B is about 500, and this sample takes g1 below zero before the clamp
                    x = (-32768, -30774) if n == 0 else random_word(rng)
                elif inputs == "full":
                    x = (-32768, -32768)
                else:
                    x = corner_word(rng)
                if errors == "random":
                    stream.e = random_word(rng)
                elif errors == "corner":
                    stream.e = corner_word(rng)
                e = stream.e
                y, stages = run_stream(stream, x, e, ties)
                stream.e, _, stream.q = model.cm_disc(y, stream.yp, stream.q)
                stream.yp = y
                record["x"].append(model.pack(x))
                record["e"].append(model.pack(e))
                record["y"].append(model.pack(y))
                record["stages"].append(stages)
            periods.append(record)
        start += length
    return periods


def recip_operands(rng):
    operands = [0, 1, model.ENERGY_FLOOR - 1, model.ENERGY_FLOOR, model.ENERGY_FLOOR + 1, MASK32, 1 << 31]
    operands += [1 << bit for bit in range(32)]
    operands += [(1 << bit) - 1 for bit in range(13, 33)]
    operands += [rng.randint(0, MASK32) for _ in range(100)]
    operands += [rng.randint(0, 1 << rng.randint(12, 32)) for _ in range(100)]
    return operands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="change one expected word, for a run that must fail")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    operands = recip_operands(rng)
    ties = {}
    periods = build_periods(rng, ties)
    print("rounding ties:", ", ".join(f"{name} {count}" for name, count in sorted(ties.items())))
    words = [len(operands), len(periods)]
    for operand in operands:
        words += [operand, recip_word(model.recip(operand))]
    for record in periods:
        if record is None:
            words += [1] + [0] * (3 * model.STREAMS + 4 * model.STREAMS * model.STAGES)
            continue
        words.append(0)
        words += record["x"] + record["e"] + record["y"]
        last_y = len(words) - 1
        for stages in record["stages"]:
            for backward, forward, backward_recip, forward_recip in stages:
                words += [backward, forward, recip_word(backward_recip), recip_word(forward_recip)]
    if arguments.corrupt:
        words[last_y] ^= 1
    Path(arguments.output).write_text("".join(f"{word & MASK32:08x}\n" for word in words))


if __name__ == "__main__":
    main()
