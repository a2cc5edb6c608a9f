"""Congestion map of a trial global route, drawn over the level's placement picture."""

import argparse
import re
import struct
import zlib

import numpy as np

# Colour scale of the share of a gcell's tracks in use: clear up to LOW, then
# green, yellow and red at 100 %, and magenta where a layer is over. The layer
# adjustments alone take about 40 % of a partition's tracks.
LOW = 0.6
SCALE = [(0.6, (40, 160, 40)), (0.8, (230, 220, 40)), (1.0, (220, 30, 30))]
OVER = (230, 40, 230)
ALPHA = 0.7


def read_gcells(path):
    grid = {"blocks": [], "layers": [], "cells": []}
    with open(path) as text:
        for line in text:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "units":
                grid["units"] = int(fields[1])
            elif fields[0] == "die":
                grid["die"] = [int(v) for v in fields[1:]]
            elif fields[0] in ("grid_x", "grid_y"):
                grid[fields[0]] = np.array([int(v) for v in fields[1:]])
            elif fields[0] == "block":
                grid["blocks"].append([int(v) for v in fields[2:]])
            elif fields[0] == "layer":
                grid["layers"].append((fields[1], fields[2]))
            else:
                grid["cells"].append([int(v) for v in fields])
    if "die" not in grid or not grid["layers"] or not grid["cells"]:
        raise SystemExit("%s holds no gcell grid" % path)
    return grid


def read_ppm(path):
    with open(path, "rb") as picture:
        data = picture.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    if header is None or int(header.group(3)) != 255:
        raise SystemExit("%s is not an 8-bit binary PPM" % path)
    width, height = int(header.group(1)), int(header.group(2))
    pixels = np.frombuffer(data, np.uint8, width * height * 3, header.end())
    return pixels.reshape(height, width, 3).astype(np.float64)


def congestion(grid):
    """Use over tracks of the fuller direction in each gcell, and its overflow."""
    nx = len(grid["grid_x"]) - 1
    ny = len(grid["grid_y"]) - 1
    cells = np.array(grid["cells"])
    share = np.zeros((nx, ny))
    over = np.zeros((nx, ny), bool)
    capacity = cells[:, 2::2]
    usage = cells[:, 3::2]
    for direction in ("horizontal", "vertical"):
        columns = [k for k, (_, d) in enumerate(grid["layers"]) if d == direction]
        total_capacity = capacity[:, columns].sum(axis=1)
        total_usage = usage[:, columns].sum(axis=1)
        ratio = np.where(total_capacity > 0, total_usage / np.maximum(total_capacity, 1), 0.0)
        share[cells[:, 0], cells[:, 1]] = np.maximum(share[cells[:, 0], cells[:, 1]], ratio)
    over[cells[:, 0], cells[:, 1]] = (usage > capacity).any(axis=1)
    return share, over


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return np.array(low_colour) * (1 - t) + np.array(high_colour) * t
    return np.array(SCALE[-1][1])


def write_png(path, pixels, note):
    height, width, _ = pixels.shape
    # Each row is stored as its difference to the pixel on its left
    flat = pixels.astype(np.int16).reshape(height, width * 3)
    difference = np.concatenate([flat[:, :3], flat[:, 3:] - flat[:, :-3]], axis=1) % 256
    raw = np.concatenate([np.ones((height, 1), np.int16), difference], axis=1).astype(np.uint8)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--placement", required=True, help="PPM of the die, as the picture tool saved it")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die in um that the placement picture covers (default the die)")
    parser.add_argument("--note", default="", help="text kept in the PNG")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    grid = read_gcells(args.gcells)
    picture = read_ppm(args.placement)
    height, width, _ = picture.shape
    x0, y0, x1, y1 = grid["die"]
    if args.area:
        units = grid["units"]
        x0, y0, x1, y1 = [round(value * units) for value in args.area]
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # The placement is greyed, in a few levels, so that the colours read as
    # congestion only and the file stays small
    grey = np.round(picture.mean(axis=2, keepdims=True) / 32) * 32
    base = 0.35 * grey + 0.65 * 255
    image = np.repeat(base, 3, axis=2)

    share, over = congestion(grid)
    grid_x = grid["grid_x"]
    grid_y = grid["grid_y"]
    for i in range(len(grid_x) - 1):
        left = int(round((grid_x[i] - x0) * scale_x))
        right = int(round((grid_x[i + 1] - x0) * scale_x))
        for j in range(len(grid_y) - 1):
            # Gcells on a macro or partition have their lower layers taken
            if any(b[0] < grid_x[i + 1] and grid_x[i] < b[2] and b[1] < grid_y[j + 1] and grid_y[j] < b[3]
                   for b in grid["blocks"]):
                continue
            if over[i, j]:
                tint = np.array(OVER)
            elif share[i, j] > LOW:
                tint = colour(share[i, j])
            else:
                continue
            top = int(round((y1 - grid_y[j + 1]) * scale_y))
            bottom = int(round((y1 - grid_y[j]) * scale_y))
            if right <= 0 or left >= width or bottom <= 0 or top >= height:
                continue
            region = image[max(0, top):bottom, max(0, left):right]
            region[:] = region * (1 - ALPHA) + tint * ALPHA

    # Macro and partition outlines over everything
    for bx0, by0, bx1, by1 in grid["blocks"]:
        left = int(round((bx0 - x0) * scale_x))
        right = int(round((bx1 - x0) * scale_x))
        top = int(round((y1 - by1) * scale_y))
        bottom = int(round((y1 - by0) * scale_y))
        rows = slice(max(0, top), min(height, bottom + 1))
        columns = slice(max(0, left), min(width, right + 1))
        for column in (left, right):
            if 0 <= column < width:
                image[rows, column] = 60
        for row in (top, bottom):
            if 0 <= row < height:
                image[row, columns] = 60

    write_png(args.output, np.clip(image, 0, 255).astype(np.uint8), args.note)


if __name__ == "__main__":
    main()
