#!/usr/bin/env python3
"""The [power] table of the sign-off configuration: one source at the centre of each supply tap pin of a DEF."""

import argparse
import sys

from layout_data import ReadError, Supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--taps", type=int, default=5, help="tap pins on each supply net")
    args = parser.parse_args()

    try:
        supplies = Supplies(args.def_path, args.tech_lef)
    except (ReadError, OSError) as error:
        print(f"power sources: cannot read: {error}", file=sys.stderr)
        return 2
    lines = ["[power]", 'mode = "func"']
    for net in sorted(supplies.pins, key=lambda name: supplies.use.get(name) != "POWER"):
        pins = sorted(supplies.pins[net], key=lambda pin: (pin[1][0], pin[1][1]))
        if len(pins) != args.taps:
            print(f"power sources: {net} has {len(pins)} pins, not {args.taps}", file=sys.stderr)
            return 1
        points = [f'["{layer}", {(box[0] + box[2]) / 2000:.3f}, {(box[1] + box[3]) / 2000:.3f}]' for layer, box in pins]
        lines.append(f"sources.{net} = [")
        lines += [f"    {point}," for point in points]
        lines.append("]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
