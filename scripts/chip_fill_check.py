#!/usr/bin/env python3
"""The kit's own filler over a scratch top that holds the block inside a seal ring: nothing may be added inside
the block's outline but TopMetal2 fill."""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

KIT_SCRIPTS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"
KIT_KLAYOUT = KIT_SCRIPTS.parent.parent

OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
NOFILL = 23
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
CHIP_LAYER = "TopMetal2"

# Filler steps, the filler's switch that leaves each out, and the layers that each fills
STEPS = {
    "front-end": ("no_activ", ["Activ", "GatPoly"]),
    "metal": ("no_metal", ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]),
    "top-metal": ("no_topmetal", ["TopMetal1", "TopMetal2"]),
}


class RunError(Exception):
    pass


def um(value, dbu):
    return int(round(value / dbu))


def run_kit(script, defines, log, inputs=(), timeout=None, memory=None):
    """One batch run of a kit script in place; returns seconds and peak resident memory in bytes."""
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script)]
    for name, value in defines.items():
        command += ["-rd", name if value is None else f"{name}={value}"]
    command += [str(path) for path in inputs]
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT_KLAYOUT))
    print("  " + " ".join(command), flush=True)

    start = time.monotonic()
    peak = 0
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        while process.poll() is None:
            peak = max(peak, resident(process.pid))
            elapsed = time.monotonic() - start
            if timeout and elapsed > timeout:
                process.kill()
                process.wait()
                raise RunError(f"{script.name} ran out of time after {elapsed:.0f} s (see {log})")
            if memory and peak > memory:
                process.kill()
                process.wait()
                raise RunError(f"{script.name} took {peak / 2**30:.1f} GiB, over {memory / 2**30:.1f} (see {log})")
            time.sleep(2)
    seconds = time.monotonic() - start
    if process.returncode != 0:
        raise RunError(f"{script.name} exited with {process.returncode} (see {log})")
    errors = [line.strip() for line in open(log) if "ERROR" in line or "Traceback" in line]
    if errors:
        raise RunError(f"{script.name} reported '{errors[0]}' (see {log})")
    return seconds, peak


def resident(pid):
    """Resident memory of a process and its children, in bytes."""
    total = 0
    waiting = [pid]
    while waiting:
        current = waiting.pop()
        try:
            for line in open(f"/proc/{current}/status"):
                if line.startswith("VmRSS:"):
                    total += int(line.split()[1]) * 1024
            children = Path(f"/proc/{current}/task/{current}/children").read_text().split()
        except OSError:
            continue
        waiting += [int(child) for child in children]
    return total


def shape_counts(layout, cell):
    """Shapes per cell and layer of a cell's tree, each cell once."""
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            count = child.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                found[(child.name, info.layer, info.datatype)] = count
    return found


def build_block(args, layout):
    """The block's layout for the scratch top, cut to one tile and without its no-fill markers where asked."""
    layout.read(args.block)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        raise RunError(f"{args.block} needs the single top cell {args.top}")
    outline_layer = layout.find_layer(*OUTLINE)
    outlines = [] if outline_layer is None else list(top.shapes(outline_layer).each())
    if len(outlines) != 1 or not outlines[0].is_box():
        raise RunError(f"{args.block}: the top cell has no single outline box on {OUTLINE[0]}/{OUTLINE[1]}")
    outline = outlines[0].box

    if args.tile:
        columns, rows, index = args.tile
        if not 0 <= index < columns * rows:
            raise RunError(f"no tile {index} in {columns} x {rows}")
        column, row = index % columns, index // columns
        window = db.Box(outline.left + outline.width() * column // columns,
                        outline.bottom + outline.height() * row // rows,
                        outline.left + outline.width() * (column + 1) // columns,
                        outline.bottom + outline.height() * (row + 1) // rows)
        clipped = layout.clip(top.cell_index(), window)
        layout.prune_cell(top.cell_index(), -1)
        top = layout.cell(clipped)
        top.name = args.top
        outline = outline & window

    stripped = 0
    if args.strip_markers:
        for layer in layout.layer_indexes():
            if layout.get_info(layer).datatype == NOFILL:
                for cell in layout.each_cell():
                    stripped += cell.shapes(layer).size()
                    cell.shapes(layer).clear()
        if stripped == 0:
            raise RunError(f"{args.block} has no no-fill markers to strip")
    return top, outline, stripped


def ring_inset(work):
    """Distance from the seal ring's outer edge to the inner edge of its EdgeSeal, and whether the generator's
    width is along y, from a small ring of the kit's generator."""
    probe = work / "probe_ring.gds"
    run_kit(KIT_SCRIPTS / "sealring.py", {"width": 400, "height": 300, "output": probe}, work / "probe_ring.log")
    layout = db.Layout()
    layout.read(str(probe))
    cell = layout.top_cell()
    seal = db.Region(cell.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    holes = seal.holes()
    if holes.count() != 1:
        raise RunError(f"the probe ring {probe} has {holes.count()} holes in its EdgeSeal")
    outer, inner = cell.bbox(), holes.bbox()
    insets = {inner.left - outer.left, outer.right - inner.right, inner.bottom - outer.bottom, outer.top - inner.top}
    if len(insets) != 1:
        raise RunError(f"the probe ring {probe} is not symmetric: {outer} around {inner}")
    width_along_y = abs(outer.height() - um(400, layout.dbu)) <= 1
    return insets.pop() * layout.dbu, width_along_y


def count_added(layout, chip, skip, outline):
    """Shapes of the filled top outside the block's and the ring's cells, inside and outside the outline, by
    layer and datatype."""
    inside, outside = {}, {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = db.RecursiveShapeIterator(layout, chip, layer)
        shapes.unselect_cells([cell.cell_index() for cell in skip])
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            found = inside if box.overlaps(outline) else outside
            key = (info.layer, info.datatype)
            found[key] = found.get(key, 0) + 1
            shapes.next()
    return inside, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the block's GDS")
    parser.add_argument("--top", default="mvr")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--margin", type=float, default=30.0, help="um from the outline to the ring's EdgeSeal")
    parser.add_argument("--steps", nargs="+", choices=list(STEPS), default=list(STEPS))
    parser.add_argument("--tile", type=int, nargs=3, metavar=("COLUMNS", "ROWS", "INDEX"),
                        help="only one tile of the block, counted by rows from the lower left")
    parser.add_argument("--strip-markers", action="store_true", help="delete every datatype 23 shape first")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for the filler")
    parser.add_argument("--memory", type=float, default=15.0, help="GiB for the filler")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    faults = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        if not KIT_SCRIPTS.is_dir():
            raise RunError(f"no kit scripts in {KIT_SCRIPTS}")
        digest = hashlib.sha256(Path(args.block).read_bytes()).hexdigest()[:16]

        # Scratch top with the block
        layout = db.Layout()
        block, outline, stripped = build_block(args, layout)
        chip = layout.create_cell(f"{args.top}_fill_chip")
        chip.insert(db.CellInstArray(block.cell_index(), db.Trans()))
        before = shape_counts(layout, block)
        scratch = work / "chip.gds"
        layout.write(str(scratch))
        dbu = layout.dbu
        outline_um = outline.to_dtype(dbu)
        say(f"block {args.top} from {args.block} (sha256 {digest}), outline {outline_um}"
            + (f", tile {args.tile[2]} of {args.tile[0]} x {args.tile[1]}" if args.tile else "")
            + (f", {stripped} no-fill marker shapes stripped" if args.strip_markers else ""))

        # Seal ring from the kit's generator
        inset, width_along_y = ring_inset(work)
        offset = args.margin + inset
        size_x = outline_um.width() + 2 * offset
        size_y = outline_um.height() + 2 * offset
        ringed = work / "chip_ring.gds"
        # The generator's width runs along y, so the sizes go in swapped where the probe says so.
        width, height = (size_y, size_x) if width_along_y else (size_x, size_y)
        seconds, _ = run_kit(KIT_SCRIPTS / "sealring.py",
                             {"input": scratch, "output": ringed, "width": f"{width:.3f}", "height": f"{height:.3f}",
                              "offset_x": f"{outline_um.left - offset:.3f}",
                              "offset_y": f"{outline_um.bottom - offset:.3f}"},
                             work / "sealring.log")
        say(f"seal ring: {size_x:.3f} x {size_y:.3f} um, EdgeSeal {inset:g} um inside its edge, "
            f"{args.margin:g} um from the outline ({seconds:.0f} s)")

        # The kit's filler
        filled = work / "chip_filled.gds"
        if filled.exists():
            filled.unlink()
        defines = {"output_file": filled}
        for step, (switch, _) in STEPS.items():
            if step not in args.steps:
                defines[switch] = None
        seconds, peak = run_kit(KIT_SCRIPTS / "filler.py", defines, work / "filler.log", inputs=[ringed],
                                timeout=args.timeout, memory=args.memory * 2**30)
        if not filled.exists():
            raise RunError(f"the filler wrote no {filled}")
        say(f"filler: steps {', '.join(args.steps)}, {seconds:.0f} s, peak {peak / 2**30:.2f} GiB")

        # What the filler added
        result = db.Layout()
        result.read(str(filled))
        chip = result.cell(f"{args.top}_fill_chip")
        block = result.cell(args.top)
        if chip is None or block is None:
            raise RunError(f"{filled} lacks the scratch top or the block")
        rings = [result.cell(index) for index in chip.each_child_cell()
                 if result.cell(index).name.startswith("sealring")]
        if len(rings) != 1:
            raise RunError(f"{filled} has {len(rings)} seal rings")
        if result.dbu != dbu:
            raise RunError(f"{filled} has a database unit of {result.dbu}, the block {dbu}")

        seal = db.Region(chip.begin_shapes_rec(result.layer(*EDGE_SEAL))).merged().holes()
        if seal.count() != 1 or not (db.Region(outline) - seal).is_empty():
            faults.append("the seal ring's opening does not hold the block's outline")
        opening = seal.bbox()
        gaps = [outline.left - opening.left, opening.right - outline.right, outline.bottom - opening.bottom,
                opening.top - outline.top]
        # The generator truncates its offsets to whole database units, so a gap may be one unit short.
        if any(abs(gap - um(args.margin, dbu)) > 1 for gap in gaps):
            faults.append(f"the gaps between outline and ring are {[gap * dbu for gap in gaps]} um (left, right, "
                          f"bottom, top), not {args.margin:g}")

        after = shape_counts(result, block)
        if after != before:
            changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            faults.append(f"the block's own cells changed: {len(changed)} cell layers, first {changed[0]}")
        else:
            say(f"block cells unchanged: {len({key[0] for key in before})} cells, {sum(before.values())} shapes")

        inside, outside = count_added(result, chip, [block] + rings, outline)
        names = {number: name for name, number in LAYERS.items()}
        ran = {layer for step in args.steps for layer in STEPS[step][1]}
        say("")
        say(f"{'layer':<16}{'inside':>10}{'outside':>10}")
        for key in sorted(set(inside) | set(outside) | {(number, 22) for number in LAYERS.values()}):
            name = names.get(key[0], "other")
            label = f"{name} {key[0]}/{key[1]}"
            note = ""
            if name not in ran and key[1] == 22:
                note = "  (step not run)"
            elif name == CHIP_LAYER:
                note = "  (the chip's layer)"
            say(f"{label:<16}{inside.get(key, 0):>10}{outside.get(key, 0):>10}{note}")
            if inside.get(key, 0) and name != CHIP_LAYER:
                count = inside[key]
                faults.append(f"{label}: {count} shape{'s' if count > 1 else ''} added inside the block")
        say("")
        for name in sorted(ran, key=lambda name: LAYERS[name]):
            if not outside.get((LAYERS[name], 22)):
                faults.append(f"{name}: no fill added between the block and the ring, so the step proves nothing")
    except Exception as error:
        say(f"ERROR chip fill: {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        return 2

    for fault in faults:
        say(f"FAIL {fault}")
    if not faults:
        say(f"PASS nothing added inside the block but {CHIP_LAYER}, and fill added on every filled layer around it")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
