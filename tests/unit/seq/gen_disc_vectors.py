#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import mpc_model  # noqa: E402

PERIODS = 40
SEED = 11

# EDGE VALUES
EDGES = [(0, 0), (-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768), (1, 0), (0, -1), (-32768, 0)]


def sample(generator, period, stream):
    if period < 2:
        return EDGES[(stream + 3 * period) % len(EDGES)]
    if period % 5 == 4:
        return (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
    radius = generator.choice([0.1, 0.25, 0.3, 0.5, 0.9])
    angle = generator.random() * 6.283
    return (int(radius * 32767 * math.cos(angle)), int(radius * 32767 * math.sin(angle)))


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    generator = random.Random(SEED)
    previous = [(0, 0)] * mpc_model.STREAMS
    quality = [0] * mpc_model.STREAMS
    lines = []
    for period in range(PERIODS):
        for stream in range(mpc_model.STREAMS):
            y = sample(generator, period, stream)
            e, mpx, quality[stream] = mpc_model.cm_disc(y, previous[stream], quality[stream])
            previous[stream] = y
            word = ((mpx & 0xFFFF) << 16) | quality[stream]
            lines.append(f"{mpc_model.pack(y):08x} {word:08x} {mpc_model.pack(e):08x}")
    (out_dir / "disc_vectors.hex").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors, {PERIODS} periods")


if __name__ == "__main__":
    main()
