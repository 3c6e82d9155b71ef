"""A PNG map of the supply that the cells lose, VDD drop plus VSS rise, from sign-off's drop analysis scaled to a
margin above the workload, with the taps marked."""

import argparse
import csv
import struct
import sys
import tomllib
import zlib
from pathlib import Path

# Microns a pixel, just over a cell row, so that every pixel row holds cells
PIXEL = 4.0
MARK = 4
# Blue through green and yellow to red, for the share of the worst loss
RAMP = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
EMPTY = (235, 235, 235)
BAR = 12


def colour(share):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return RAMP[-1][1]


def die_size(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                return int(words[6]) / 1000, int(words[7]) / 1000
    raise ValueError(f"{path}: no DIEAREA")


def losses(folder, volts, scale):
    """{instance: (x, y, volts lost)}: the worst drop of each rail at the instance, added over both rails, at the
    middle of its supply pins."""
    found = {}
    for rail, power in (("VDD", True), ("VSS", False)):
        path = Path(folder) / f"{rail}.voltage.csv"
        worst = {}
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                lost = (volts - float(row["Voltage"]) if power else float(row["Voltage"])) * scale
                name = row["Instance"]
                if name not in worst or lost > worst[name][2]:
                    worst[name] = (float(row["X location"]), float(row["Y location"]), lost)
        if not worst:
            raise ValueError(f"{path}: no instance")
        for name, (x, y, lost) in worst.items():
            if name in found:
                before = found[name]
                found[name] = ((before[0] + x) / 2, (before[1] + y) / 2, before[2] + lost)
            else:
                found[name] = (x, y, lost)
    return found


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--settings", required=True, help="floorplan settings with the supply voltage")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        volts = tomllib.loads(Path(args.settings).read_text())["grid"]["supply_volts"]
        sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
        width, height = die_size(args.def_path)
        found = losses(args.ir, volts, args.scale)
    except (OSError, KeyError, ValueError) as error:
        print(f"drop map: cannot read: {error}", file=sys.stderr)
        return 2

    columns = int(width / PIXEL) + 1
    rows = int(height / PIXEL) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, lost in found.values():
        column = min(columns - 1, int(x / PIXEL))
        row = min(rows - 1, int((height - y) / PIXEL))
        if worst[row][column] is None or lost > worst[row][column]:
            worst[row][column] = lost
    top = max(lost for _, _, lost in found.values())
    pixels = [[EMPTY if value is None else colour(value / top) for value in line] for line in worst]

    # Taps: VDD as a black square, VSS as a white one, each with a black rim
    for rail, points in sources.items():
        fill = (0, 0, 0) if rail == "VDD" else (255, 255, 255)
        for _, x, y in points:
            centre = (int(x / PIXEL), int((height - y) / PIXEL))
            for row in range(centre[1] - MARK, centre[1] + MARK + 1):
                for column in range(centre[0] - MARK, centre[0] + MARK + 1):
                    if 0 <= row < rows and 0 <= column < columns:
                        rim = abs(row - centre[1]) == MARK or abs(column - centre[0]) == MARK
                        pixels[row][column] = (0, 0, 0) if rim else fill

    # Scale bar under the map, from no loss on the left to the worst on the right
    pixels.append([(255, 255, 255)] * columns)
    pixels += [[colour(column / (columns - 1)) for column in range(columns)] for _ in range(BAR)]
    write_png(args.out, pixels)
    print(f"drop map: {args.out}, {columns} x {rows} pixels of {PIXEL:g} um, worst loss {1000 * top:.2f} mV "
          f"({100 * top / volts:.3f}% of {volts:g} V) at {args.scale:g} times the workload")
    return 0


if __name__ == "__main__":
    sys.exit(main())
