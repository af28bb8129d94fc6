#!/usr/bin/env python3
"""Check that a netlist holds only cells of the approved list, mapped, and macros."""

import argparse
import sys
from collections import Counter
from pathlib import Path

from netlist import NetlistError, instances, lef_macros, liberty_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, help="restricted standard-cell Liberty")
    parser.add_argument("--lef", nargs="*", default=[], help="restricted cell LEF, for layout-only cells")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="memory macros")
    parser.add_argument("--removed", type=Path, help="removed.txt of the library script")
    args = parser.parse_args()

    try:
        approved = set(liberty_cells(args.liberty)) | lef_macros(args.lef)
        macros = set(liberty_cells(args.macro_liberty))
        modules = instances(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"check_cells: error: {error}", file=sys.stderr)
        return 1
    removed = set()
    if args.removed:
        removed = {line.split()[0] for line in args.removed.read_text().splitlines()
                   if line.strip() and not line.startswith("#")}

    used = Counter(cell for cells in modules.values() for cell, _ in cells)
    if not used:
        print(f"check_cells: error: {args.netlist} has no instances", file=sys.stderr)
        return 1

    faults = []
    for cell, count in sorted(used.items()):
        if cell in modules or cell in approved or cell in macros:
            continue
        if cell in removed:
            faults.append(f"{cell} ({count}): removed from the approved list")
        else:
            faults.append(f"{cell} ({count}): not a cell of the restricted libraries (unmapped)")

    standard = sum(count for cell, count in used.items() if cell in approved)
    macro_count = sum(count for cell, count in used.items() if cell in macros)
    print(f"{args.netlist}: {standard} standard cells of {len([c for c in used if c in approved])} kinds, "
          f"{macro_count} macros, {len(modules)} modules")
    for fault in faults:
        print(f"check_cells: {fault}", file=sys.stderr)
    if faults:
        print(f"check_cells: FAIL, {len(faults)} cell kinds outside the approved list", file=sys.stderr)
        return 1
    print("check_cells: every cell is on the approved list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
