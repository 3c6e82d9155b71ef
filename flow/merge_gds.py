"""Stream a routed DEF to GDS, with the kit's cell and SRAM layouts in place of their LEF views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell that the DEF places")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--extra", help="a GDS whose top cell's shapes join the top cell, such as front-end fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts, which the DEF reader takes in place of the LEF macros. The SRAMs share their bit cells, which
    # are read once.
    cells = db.Layout()
    shared = db.LoadLayoutOptions()
    shared.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        cells.read(path, shared)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.map_file = args.layer_map
    config.macro_layouts = [cells]
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")
    for other in list(layout.top_cells()):
        if other.cell_index() != top.cell_index():
            layout.delete_cell_rec(other.cell_index())

    # The reader keeps the DEF's fill in a cell of its own. Sign-off takes fill only in the top cell itself.
    fill = layout.cell(f"{args.top}_DEF_FILL")
    if fill is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill.cell_index():
                instance.flatten()
        layout.delete_cell(fill.cell_index())

    # Every placed cell needs a drawn layout, and the signal wiring its vias.
    placed_cells = {inst.cell_index for inst in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed_cells
                   if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
    if empty:
        sys.exit(f"cells without a layout: {', '.join(empty)}")
    via1 = layout.find_layer(19, 0)
    if via1 is None or top.begin_shapes_rec(via1).at_end():
        sys.exit("the merged layout has no Via1 shapes")

    if args.extra:
        extra = db.Layout()
        extra.read(args.extra)
        source = extra.cell(args.top)
        if source is None or source.child_cells():
            sys.exit(f"{args.extra} needs a flat top cell {args.top}")
        for index in extra.layer_indexes():
            info = extra.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))

    layout.write(args.out)
    placed = sum(1 for _ in top.each_inst())
    print(f"{args.out}: top cell {args.top}, {placed} instances, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
