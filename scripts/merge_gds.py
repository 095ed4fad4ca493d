#!/usr/bin/env python3
"""Streams the routed DEF to GDS and fills in the kit's cell layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} does not exist")

    # DEF with the platform's layer map
    # LEF paths are given absolute, because the technology file counts its own
    # from the DEF's folder and a miss there only drops the vias with a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts
    # Each library is read into the same layout, which fills the empty cells
    # that the DEF made for its masters. Library cells that the design does not
    # use are dropped again.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, gds_options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Checks
    # Every cell of the design must have a layout now, except the macros that
    # the kit ships as abstracts only.
    allowed = re.compile(args.allow_empty)
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if not allowed.fullmatch(name):
                missing.append(name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cell(s): {' '.join(missing[:10])}")

    unnumbered = [info.name for info in layout.layer_infos() if info.layer < 0]
    if unnumbered:
        sys.exit(f"merge_gds: layers without a GDS number: {' '.join(unnumbered)}")

    layout.write(args.output)
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    print(f"merge_gds: {args.output}, {len(used)} cells under {args.top}, "
          f"{len(empty)} without layout ({' '.join(empty)})")


if __name__ == "__main__":
    main()
