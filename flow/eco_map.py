#!/usr/bin/env python3
"""Map of the change on the layout: the macros, the base's cells, and the cells that the change added."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from drop_map import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
MACRO = (140, 140, 150)
BASE = (200, 212, 230)
ADDED = (205, 25, 25)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--frozen", required=True, help="the frozen table, whose except list names the new flip-flops")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(lef).read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    registers = set(re.findall(r'^    "([^"*]+\$_[A-Z0-9_]+_)",$', Path(args.frozen).read_text(), re.M))

    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
                pixels[row][column] = colour

    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^    - (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orientation = match.groups()
        if master.startswith("sg13g2_fill"):
            continue
        width, tall = sizes.get(master, (1.0, 3.78))
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, tall))

    # Base cells first, the macros over them, and the new cells, enlarged so that one shows, on top
    added = [cell for cell in cells if cell[0].startswith("eco_") or cell[0] in registers]
    for name, master, x, y, width, tall in cells:
        if not master.startswith("RM_") and cell_is_base(name, registers):
            fill(x, y, x + width, y + tall, BASE)
    for name, master, x, y, width, tall in cells:
        if master.startswith("RM_"):
            fill(x, y, x + width, y + tall, MACRO)
    for name, master, x, y, width, tall in added:
        fill(x - 3, y - 3, x + width + 3, y + tall + 3, ADDED)
    write_png(args.out, pixels)
    print(f"{args.out}: {len(added)} added cells marked")
    return 0


def cell_is_base(name, registers):
    return not name.startswith("eco_") and name not in registers


if __name__ == "__main__":
    sys.exit(main())
