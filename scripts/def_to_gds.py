#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' layouts merged in, in KLayout.

The DEF is read with the platform's layer map, and every cell takes its
layout from the given GDS files by its FOREIGN name. A cell without one
stops the merge unless its name matches --allow-empty; such a cell stays
a black box with the pins of its LEF.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to a flow folder, which loses
    # the vias without an error, so every path is given here in full.
    config.paths_relative_to_cwd = True
    config.lef_files = [str(path.resolve()) for path in args.lef]
    config.macro_layout_files = [str(path.resolve()) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file.resolve()), options)
    tops = list(layout.top_cells())
    design = [cell for cell in tops if cell.child_cells() > 0]
    if len(design) != 1:
        print(f"def_to_gds: expected one design cell, found {[cell.name for cell in tops]}", file=sys.stderr)
        return 1
    top = design[0]

    library = {}
    for path in args.gds:
        cells = db.Layout()
        cells.read(str(path))
        for cell in cells.each_cell():
            library[cell.name] = path.name

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        used[cell.name] = cell
    missing = []
    black_boxes = []
    for name, cell in sorted(used.items()):
        if name.startswith("VIA") or name in library:
            continue
        if allowed and allowed.fullmatch(name):
            black_boxes.append(name)
            continue
        missing.append(name)
    if missing:
        print(f"def_to_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # cells that the design does not use
    for cell in tops:
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"def_to_gds: {args.out}, top {top.name}, {len(used)} cells used, "
          f"black boxes: {' '.join(black_boxes) if black_boxes else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
