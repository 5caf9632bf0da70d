#!/usr/bin/env python3
"""Roskilde-NSC drop map: a picture of the static drop of VDD and the rise of VSS over the die.

Reads the sign-off drop analysis' voltage files (NET.voltage.csv in its ir folder: instance, terminal, layer, x and
y in um, voltage in V), bins every node into square pixels over the die and writes one PNG with two panels, VDD's
drop below its nominal voltage on the left and VSS's rise above 0 V on the right, each pixel coloured by the worst
node in it on one scale from 0 (blue) to the worst of both nets (red), and a scale bar under them. The PNG carries
the source and the scale in text chunks. It prints the worst node of each net. A missing file, a row that does not
parse or a net without nodes stops the script; nothing is written then.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

NOMINAL = {"VDD": 1.2, "VSS": 0.0}
BACKGROUND = (235, 235, 235)


def read_nodes(path, net):
    """Give every node of a voltage file as (x, y, drop in V)."""
    if not path.is_file():
        sys.exit(f"drop_map: missing {path}")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {path} has the header {header}, not the drop analysis' voltage columns")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"drop_map: {path} line {number} does not parse: {row}")
            drop = NOMINAL[net] - volts if net == "VDD" else volts - NOMINAL[net]
            nodes.append((x, y, drop, row[0], row[2]))
    if not nodes:
        sys.exit(f"drop_map: {path} holds no node")
    return nodes


def colour(value, worst):
    """Blue through green and yellow to red as value goes from 0 to worst."""
    t = 0.0 if worst <= 0 else max(0.0, min(1.0, value / worst))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels, texts):
    """Write RGB rows as a PNG with tEXt chunks."""
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    body = [chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    for key, value in texts.items():
        body.append(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
    body.append(chunk(b"IDAT", zlib.compress(raw, 9)))
    body.append(chunk(b"IEND", b""))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + b"".join(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir", help="the sign-off run's ir folder")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="die size in um")
    parser.add_argument("--run", required=True, help="run name written into the picture's text")
    parser.add_argument("--pixel", type=float, default=10.0, help="pixel size in um")
    arguments = parser.parse_args()

    width_um, height_um = arguments.die
    columns = int(width_um / arguments.pixel) + 1
    rows = int(height_um / arguments.pixel) + 1
    panels = {}
    worst = {}
    for net in ("VDD", "VSS"):
        nodes = read_nodes(Path(arguments.ir) / f"{net}.voltage.csv", net)
        grid = [[None] * columns for _ in range(rows)]
        for x, y, drop, _, _ in nodes:
            column, row = int(x / arguments.pixel), int(y / arguments.pixel)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"drop_map: a {net} node at ({x}, {y}) lies outside the die of {width_um} x {height_um} um")
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        panels[net] = grid
        worst[net] = max(nodes, key=lambda node: node[2])
        x, y, drop, instance, layer = worst[net]
        print(f"drop_map: {net} worst {'drop' if net == 'VDD' else 'rise'} {drop * 1000:.2f} mV "
              f"({100 * drop / 1.2:.2f}% of 1.2 V) at ({x:.1f}, {y:.1f}) um, {instance} on {layer}, "
              f"{len(nodes)} nodes")
    scale = max(worst[net][2] for net in worst)

    gap, bar = 20, 24
    width = 2 * columns + gap
    height = rows + gap + bar
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, net in enumerate(("VDD", "VSS")):
        offset = index * (columns + gap)
        grid = panels[net]
        for row in range(rows):
            # The picture's first row is the die's top edge
            line = pixels[rows - 1 - row]
            for column in range(columns):
                value = grid[row][column]
                line[offset + column] = BACKGROUND if value is None else colour(value, scale)
    for column in range(width):
        shade = colour(scale * column / (width - 1), scale)
        for row in range(rows + gap, height):
            pixels[row][column] = shade
    texts = {
        "Software": "scripts/drop_map.py (generated file)",
        "Source": f"{arguments.ir} ({arguments.run})",
        "Description": (f"Static drop of VDD (left) and rise of VSS (right) at the burst load, "
                        f"{arguments.pixel:g} um pixels, worst node of each pixel; scale bar 0 mV (blue) to "
                        f"{scale * 1000:.2f} mV (red); grey: no node"),
    }
    write_png(Path(arguments.picture), width, height, pixels, texts)
    print(f"drop_map: wrote {arguments.picture}, scale 0 to {scale * 1000:.2f} mV")


if __name__ == "__main__":
    main()
