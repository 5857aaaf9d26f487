#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : final GDS from the DEF and the kit's cells
# ============================================================================
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout .lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path}")

    # Layer map and reader settings of the platform
    # The LEF paths of the .lyt count from the DEF's folder, so they are
    # replaced by absolute ones; otherwise the vias are lost with a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Cells stay empty references, filled from the kit's GDS below.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: the DEF gives {len(tops)} top cells")
    top = tops[0]

    # Kit cells
    for path in args.gds:
        layout.read(path)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed cell has a layout unless it is allowed to stay empty
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Routed vias come from the technology LEF; none on V2 means they were lost.
    via_layer = layout.find_layer(25, 0)
    vias = 0
    if via_layer is not None:
        vias = sum(1 for _ in top.begin_shapes_rec(via_layer))
    if vias == 0:
        sys.exit("gds_merge: no shapes on V2 (25/0), so the DEF's vias were lost")

    layout.write(args.out)
    print(f"gds_merge: wrote {args.out}, top {top.name}, {top.child_cells()} cell masters, {vias} V2 shapes")


if __name__ == "__main__":
    main()
