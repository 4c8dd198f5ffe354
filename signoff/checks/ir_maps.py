#!/usr/bin/env python3
# =====================================================================
# ir_maps.py: static drop maps at 1.25 times peak power
# =====================================================================
import argparse
import csv
import os
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL check-ir-maps: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------
# Voltages
# ---------------------------------------------------------------------

def read_drops(path, rail, supply):
    """Drop of every node in volts, from a voltage report of the solver."""
    if not os.path.isfile(path):
        fail(f"{path}: no voltage report")
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}: line {number} cannot be read: {row}")
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        fail(f"{path}: no nodes")
    return points


# ---------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------

def colour(fraction):
    """Blue at no drop through green and yellow to red at the limit."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, points, scale, supply, limit_percent, pixels_across):
    """Worst scaled drop in each pixel; white where no node lies."""
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    step = max(x_high - x_low, y_high - y_low) / pixels_across
    width = int((x_high - x_low) / step) + 1
    height = int((y_high - y_low) / step) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int((x - x_low) / step)
        row = height - 1 - int((y - y_low) / step)
        percent = 100.0 * drop * scale / supply
        if worst[row][column] is None or percent > worst[row][column]:
            worst[row][column] = percent
    pixels = [[(255, 255, 255) if value is None else colour(value / limit_percent) for value in row]
              for row in worst]
    write_png(path, width, height, pixels)


# ---------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "IR_DIR", "SHARE_PERCENT"),
                        help="level name, the sign-off's ir folder, its share of the drop at peak")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail at the scaled power")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=240)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    status = 0
    for rail in RAILS:
        total = 0.0
        for name, folder, share in args.level:
            points = read_drops(os.path.join(folder, f"{rail}.voltage.csv"), rail, args.supply)
            worst = 100.0 * max(p[2] for p in points) * args.scale / args.supply
            allowed = float(share) * args.scale
            total += worst
            picture = os.path.join(args.out, f"{name}_{rail}.png")
            draw_map(picture, points, args.scale, args.supply, allowed, args.pixels)
            verdict = "PASS" if worst <= allowed else "FAIL"
            if worst > allowed:
                status = 1
            print(f"{verdict} check-ir-maps {name} {rail}: {worst:.2f}% at {args.scale} x peak "
                  f"(share {allowed:.3f}%), {len(points)} nodes, map {picture}")
        verdict = "PASS" if total <= args.limit else "FAIL"
        if total > args.limit:
            status = 1
        print(f"{verdict} check-ir-maps {rail}: levels together {total:.2f}% at {args.scale} x peak "
              f"(at most {args.limit}%)")
    sys.exit(status)


if __name__ == "__main__":
    main()
