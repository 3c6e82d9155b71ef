#!/usr/bin/env python3
"""The [frozen] table of the change's sign-off: the cells that it adds and the base cells that it removes."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_")


def components(path):
    """Non-fill components of a DEF: name to master, status, origin and orientation."""
    found = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if inside and words[:1] == ["-"]:
            if FILL.match(words[2]):
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            found[words[1].replace("\\", "")] = (words[2], place.groups() if place else None)
    if not found:
        raise SystemExit(f"{path}: no components")
    return found


def quoted(names):
    return "".join(f'    "{name}",\n' for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the base's final DEF")
    parser.add_argument("--final", required=True, help="the change's final DEF")
    parser.add_argument("--registers", required=True, help="the change's report of its cones")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the file in place of writing it")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    report = Path(args.registers).read_text()
    registers = re.findall(r"^  (\S+) \S+ twin \S+$", report, re.M)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    moved = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    stray = [name for name in added if not name.startswith("eco_") and name not in registers]
    problems = []
    if moved:
        problems.append(f"{len(moved)} base cells moved: {', '.join(moved[:5])}")
    if resized:
        problems.append(f"{len(resized)} base cells resized: {', '.join(resized[:5])}")
    if stray:
        problems.append(f"{len(stray)} new cells without the change's prefix: {', '.join(stray[:5])}")
    if problems:
        print("\n".join(problems))
        return 1

    text = (
        "# Written by flow/eco_frozen.py from the base's and the change's final DEF; make eco checks it.\n"
        "# The change starts from release 1.0's routed layout and keeps its ports, pins, outline, placement and\n"
        "# clock tree. The three new flip-flops join the clock tree, and the base cells that it removes are the dead\n"
        "# gates of the old cones. The other new cells (prefix eco_) change no start cell, and the goals bound them.\n"
        "[frozen]\n"
        'start = "build/flow/9_final.def"\n'
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
        f'reason = "the flip-flops {", ".join(registers)}, new in release 1.1, join the clock tree, and '
        f'{len(removed)} base gates are removed as dead logic of the cones that the change replaced"\n'
        "except = [\n"
        + quoted(registers)
        + quoted(removed)
        + "]\n"
    )
    out = Path(args.out)
    if args.check:
        if not out.exists() or out.read_text() != text:
            print(f"{out} differs from the change's layout: run make eco-frozen and commit it")
            return 1
        print(f"{out}: {len(added)} added, {len(removed)} removed, as committed")
        return 0
    out.write_text(text)
    print(f"{out}: {len(added)} added, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
