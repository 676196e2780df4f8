#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"IR MAP FAIL {message}")
    sys.exit(1)


# PNG WRITER
def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# COLOUR SCALE
# Dark blue at no drop through green and yellow to red at the full scale; bins without a terminal stay grey.
STOPS = np.array([[20, 30, 120], [0, 150, 200], [40, 180, 60], [240, 220, 40], [220, 30, 30]], dtype=float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(STOPS) - 1)
    weight = (position - low)[..., None]
    return STOPS[low] * (1.0 - weight) + STOPS[high] * weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="sign-off's NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for a ground net")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage that the drop is a share of")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor for the scaled figure")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=400)
    args = parser.parse_args()

    xs, ys, volts = [], [], []
    try:
        with open(args.csv, newline="") as handle:
            for row in csv.DictReader(handle):
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.csv}: {error}")
    if not volts:
        fail(f"{args.csv}: no terminals")
    xs, ys, volts = np.array(xs), np.array(ys), np.array(volts)
    drop = np.abs(volts - args.supply)
    worst = int(np.argmax(drop))
    worst_pct = 100.0 * drop[worst] / args.nominal
    scaled_pct = worst_pct * args.scale

    # DROP MAP
    # Each pixel shows the worst drop among the terminals inside it.
    size = args.pixels
    span = max(xs.max() - xs.min(), ys.max() - ys.min()) or 1.0
    column = np.minimum(((xs - xs.min()) / span * (size - 1)).astype(int), size - 1)
    row = np.minimum(((ys.max() - ys) / span * (size - 1)).astype(int), size - 1)
    grid = np.full((size, size), -1.0)
    np.maximum.at(grid, (row, column), drop)
    full_scale = drop[worst] or 1.0
    image = colour(grid / full_scale)
    image[grid < 0] = [90, 90, 90]
    write_png(args.png, image)

    print(f"terminals {len(volts)}")
    print(f"worst drop {1000 * drop[worst]:.2f} mV ({worst_pct:.3f}% of {args.nominal} V) "
          f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um")
    print(f"at {args.scale} times the load {scaled_pct:.3f}%")
    print(f"map {args.png}, full scale {1000 * full_scale:.2f} mV")


if __name__ == "__main__":
    main()
