"""The mask check's small layout from its description, its variants, and the check's verdict on each of them."""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent / "mask_check.py"
ORIENTATIONS = {name: getattr(db.Trans, name) for name in ("R0", "R90", "R180", "R270", "M0", "M45", "M90", "M135")}


class Unusable(Exception):
    pass


def pair(text):
    layer, _, datatype = text.partition("/")
    return int(layer), int(datatype)


def numbers(words, count=None):
    values = [int(word) for word in words]
    if count is not None and len(values) != count:
        raise ValueError(f"{count} numbers expected")
    return values


def points(values):
    if len(values) % 2:
        raise ValueError("an odd count of coordinates")
    return [db.Point(x, y) for x, y in zip(values[::2], values[1::2])]


# Description

def read_description(path):
    """Shapes as (cell, kind, layer, data) and placements as (parent, cell, name, x, y, orientation)."""
    description = {"top": None, "shapes": [], "places": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            kind = words[0]
            if kind == "top" and len(words) == 2:
                description["top"] = words[1]
            elif kind in ("box", "path", "polygon") and len(words) > 3:
                description["shapes"].append([words[1], kind, pair(words[2]), numbers(words[3:])])
            elif kind == "text" and len(words) == 6:
                description["shapes"].append([words[1], kind, pair(words[2]), [words[3], *numbers(words[4:], 2)]])
            elif kind == "place" and len(words) == 7 and words[6] in ORIENTATIONS:
                description["places"].append([words[1], words[2], words[3], *numbers(words[4:6], 2), words[6]])
            else:
                raise ValueError(f"cannot read '{line.strip()}'")
        except ValueError as error:
            raise Unusable(f"{path}:{number}: {error}")
    if description["top"] is None:
        raise Unusable(f"{path}: no top line")
    return description


def shape(kind, data):
    if kind == "box":
        x1, y1, x2, y2 = data
        return db.Box(x1, y1, x2, y2)
    if kind == "path":
        return db.Path(points(data[1:]), data[0])
    if kind == "polygon":
        return db.Polygon(points(data))
    return db.Text(data[0], db.Trans(data[1], data[2]))


def build(description):
    layout = db.Layout()
    layout.dbu = 0.001
    cells = {}

    def cell(name):
        if name not in cells:
            cells[name] = layout.create_cell(name)
        return cells[name]

    cell(description["top"])
    for name, kind, layer, data in description["shapes"]:
        cell(name).shapes(layout.layer(*layer)).insert(shape(kind, data))
    for parent, child, _, x, y, orientation in description["places"]:
        if child not in cells:
            raise Unusable(f"placement of {child}, which has no shapes")
        cell(parent).insert(db.CellInstArray(cells[child].cell_index(), db.Trans(ORIENTATIONS[orientation], x, y)))
    return layout


def placement_lines(description):
    return [f"{name} {child} {parent} {x} {y} {orientation}"
            for parent, child, name, x, y, orientation in description["places"]]


# Variants

def edit(description, words):
    """Applies one edit line to the description; the layout edits come back for after the build."""
    kind = words[0]
    if kind == "move":
        name, dx, dy = words[1], *numbers(words[2:], 2)
        found = [place for place in description["places"] if place[2] == name]
        if len(found) != 1:
            raise Unusable(f"no placement {name}")
        found[0][3] += dx
        found[0][4] += dy
    elif kind == "shift":
        cell_name, layer = words[1], pair(words[2])
        x1, y1, x2, y2, dx, dy = numbers(words[3:], 6)
        found = [entry for entry in description["shapes"] if entry[:1] == [cell_name] and entry[2] == layer
                 and entry[1] != "text" and shape(entry[1], entry[3]).bbox() == db.Box(x1, y1, x2, y2)]
        if len(found) != 1:
            raise Unusable(f"no single shape on {words[2]} in {cell_name} with the box {x1} {y1} {x2} {y2}")
        entry = found[0]
        start = 1 if entry[1] == "path" else 0
        entry[3] = entry[3][:start] + [value + (dx if offset % 2 == 0 else dy)
                                       for offset, value in enumerate(entry[3][start:])]
    elif kind == "shift-text":
        cell_name, layer, string = words[1], pair(words[2]), words[3]
        dx, dy = numbers(words[4:], 2)
        found = [entry for entry in description["shapes"] if entry[:2] == [cell_name, "text"] and entry[2] == layer
                 and entry[3][0] == string]
        if len(found) != 1:
            raise Unusable(f"no single text {string} on {words[2]} in {cell_name}")
        found[0][3] = [string, found[0][3][1] + dx, found[0][3][2] + dy]
    elif kind == "add":
        description["shapes"].append([words[1], "box", pair(words[2]), numbers(words[3:], 4)])
    elif kind == "drop":
        layer = pair(words[1])
        description["shapes"] = [entry for entry in description["shapes"] if entry[2] != layer]
    elif kind in ("regroup", "truncate", "missing") and len(words) == 1:
        return kind
    else:
        raise Unusable(f"unknown edit '{' '.join(words)}'")
    return None


def regroup(layout):
    """The same geometry in other shapes: flat in the top cell, boxes cut in a box and a polygon, paths as polygons."""
    top = layout.top_cell()
    top.flatten(True)
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        others = []
        for item in shapes.each():
            if item.is_text():
                others.append(item.text)
            elif item.is_box() and item.box.width() > 1:
                box = item.box
                middle = box.left + box.width() // 2
                others += [db.Box(box.left, box.bottom, middle, box.top),
                           db.Polygon(db.Box(middle, box.bottom, box.right, box.top))]
            else:
                others.append(item.polygon)
        shapes.clear()
        for other in others:
            shapes.insert(other)


def write_variant(description, layout_edits, folder):
    folder.mkdir(parents=True, exist_ok=True)
    gds = folder / "layout.gds"
    (folder / "placement.txt").write_text("\n".join(placement_lines(description)) + "\n")
    if "missing" in layout_edits:
        return gds
    layout = build(description)
    if "regroup" in layout_edits:
        regroup(layout)
    layout.write(str(gds))
    if "truncate" in layout_edits:
        data = gds.read_bytes()
        gds.write_bytes(data[:len(data) // 2])
    return gds


def read_variant(path, description):
    """The edited description, the layout edits and the expected outcome of one variant file."""
    copy = {"top": description["top"], "shapes": [[*entry[:3], list(entry[3])] for entry in description["shapes"]],
            "places": [list(place) for place in description["places"]]}
    layout_edits, expected = [], {"check": None, "result": None, "changed": None, "expect": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        words = text.split()
        if not words:
            continue
        try:
            if words[0] == "check" and len(words) == 2 and words[1] in ("base", "compare"):
                expected["check"] = words[1]
            elif words[0] == "result" and len(words) == 2 and words[1] in ("PASS", "FAIL"):
                expected["result"] = words[1]
            elif words[0] == "changed":
                expected["changed"] = sorted(words[1:], key=pair)
            elif words[0] == "expect":
                expected["expect"].append(text.partition(" ")[2])
            else:
                layout_edit = edit(copy, words)
                if layout_edit:
                    layout_edits.append(layout_edit)
        except (ValueError, IndexError) as error:
            raise Unusable(f"{path}:{number}: {error}")
        except Unusable as error:
            raise Unusable(f"{path}:{number}: {error}")
    if expected["check"] is None or expected["result"] is None:
        raise Unusable(f"{path}: needs a check line and a result line")
    return copy, layout_edits, expected


# Runs of the check

def changed_masks(output):
    """GDS layers in the table of masks that change."""
    lines = output.splitlines()
    if "Masks that change" not in lines:
        return None
    found = []
    for line in lines[lines.index("Masks that change") + 2:]:
        if not line.startswith("  ") or line.strip() == "none":
            break
        found.append(line.split()[1])
    return sorted(found, key=pair)


def run_check(expected, kit, reference, variant, folder):
    if expected["check"] == "base":
        command = ["base", "--digests", str(reference / "digests.txt"), "--gds", str(variant),
                   "--files", str(variant.parent / "placement.txt")]
    else:
        command = ["compare", "--gds", str(variant), "--base-gds", str(reference / "layout.gds"),
                   "--digests", str(reference / "digests.txt")]
    done = subprocess.run([sys.executable, str(CHECK), *command, *kit], capture_output=True, text=True)
    output = done.stdout + done.stderr
    (folder / "check.txt").write_text(output)
    last = output.strip().splitlines()[-1] if output.strip() else ""
    verdict = {"BASE PASS": "PASS", "MASKS PASS": "PASS", "BASE FAIL": "FAIL", "MASKS FAIL": "FAIL"}.get(last, "none")
    result = "PASS" if done.returncode == 0 and verdict == "PASS" else "FAIL" if done.returncode and verdict == "FAIL" \
        else f"exit {done.returncode} with {verdict}"

    misses = []
    if result != expected["result"]:
        misses.append(f"result {result}")
    changed = changed_masks(output) if expected["check"] == "compare" else None
    if expected["changed"] is not None and changed != expected["changed"]:
        misses.append(f"changed {' '.join(changed) if changed else 'none'}")
    for text in expected["expect"]:
        if not any(text in line for line in output.splitlines()):
            misses.append(f"no line with '{text}'")
    return result, changed, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="folder with layout.txt and variants/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--processes", default="2")
    args = parser.parse_args()
    kit = ["--layer-map", args.layer_map, "--layer-properties", args.layer_properties, "--processes", args.processes]
    case, out = Path(args.case), Path(args.out)

    # Reference layout and its digests
    try:
        description = read_description(case / "layout.txt")
        reference = out / "reference"
        gds = write_variant(description, [], reference)
        variants = sorted((case / "variants").glob("*.txt"))
        if not variants:
            raise Unusable(f"{case}/variants holds no variants")
        loaded = [(path.stem, *read_variant(path, description)) for path in variants]
    except Unusable as error:
        sys.exit(f"mask case: {error}")
    digest = subprocess.run([sys.executable, str(CHECK), "digest", "--gds", str(gds),
                             "--files", str(reference / "placement.txt"), "--out", str(reference / "digests.txt"),
                             *kit], capture_output=True, text=True)
    if digest.returncode:
        sys.exit(f"mask case: the digest of the reference failed\n{digest.stdout}{digest.stderr}")

    # Variants
    print(f"{'Variant':24} {'Check':8} {'Expected':8} {'Result':8} {'Changed masks':16} Verdict")
    failed = 0
    for name, edited, layout_edits, expected in loaded:
        folder = out / name
        variant = write_variant(edited, layout_edits, folder)
        result, changed, misses = run_check(expected, kit, reference, variant, folder)
        shown = " ".join(changed) if changed else "-" if changed is None else "none"
        print(f"{name:24} {expected['check']:8} {expected['result']:8} {result:8} {shown:16} "
              f"{'as expected' if not misses else 'MISS ' + '; '.join(misses)}")
        failed += bool(misses)

    if failed:
        print(f"mask case: {failed} of {len(loaded)} variants not as expected, outputs in {out}")
        sys.exit(1)
    print(f"mask case: {len(loaded)} variants as expected")


if __name__ == "__main__":
    main()
