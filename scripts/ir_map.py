#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drops(path, supply):
    xs, ys, drops = [], [], []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - float(row["Voltage"])))
    if not drops:
        sys.exit(f"{path}: no pins")
    return np.array(xs), np.array(ys), np.array(drops)


# Each bin shows its worst pin
def worst_per_bin(xs, ys, drops, width, height, step):
    columns, rows = int(np.ceil(width / step)), int(np.ceil(height / step))
    column = np.clip((xs / step).astype(int), 0, columns - 1)
    row = np.clip(((height - ys) / step).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), np.nan)
    flat = worst.reshape(-1)
    order = np.argsort(drops)
    flat[row[order] * columns + column[order]] = drops[order]
    return worst


# Dark blue at no drop, red at the limit, white over it, black where no pin is
def colour(worst, limit):
    share = np.clip(np.nan_to_num(worst / limit), 0, 1)
    red = np.clip(2 * share, 0, 1)
    green = np.clip(1 - np.abs(2 * share - 1), 0, 1) * 0.8
    blue = np.clip(1 - 2 * share, 0, 1) * 0.6 + 0.2 * (share < 0.5)
    image = np.stack([red, green, blue], axis=-1)
    image[worst > limit] = 1.0
    image[np.isnan(worst)] = 0.0
    return (image * 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps of the sign-off run as one PNG, rails side by side")
    parser.add_argument("--map", nargs=2, action="append", metavar=("CSV", "RAIL_VOLTS"), required=True,
                        help="a voltage map and the rail's ideal voltage (0 for ground)")
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True, help="die in um")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100
    width, height = args.size
    panels = []
    for path, volts in args.map:
        xs, ys, drops = read_drops(path, float(volts))
        worst = worst_per_bin(xs, ys, drops, width, height, args.step)
        print(f"{path}: worst drop {drops.max() * 1000:.2f} mV ({drops.max() / args.supply * 100:.3f} %)")
        panels.append(colour(worst, limit))
    gap = np.full((panels[0].shape[0], 2, 3), 255, np.uint8)
    image = np.concatenate([part for panel in panels for part in (panel, gap)][:-1], axis=1)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, image)


if __name__ == "__main__":
    main()
