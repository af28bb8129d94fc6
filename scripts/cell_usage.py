#!/usr/bin/env python3
"""Cell usage of a netlist by restricted library and drive, against the approved list."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

VTS = ["RVT", "LVT", "SLVT"]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_([A-Z]+)_(RVT|LVT|SLVT)_[A-Z]+\.lib$")
LEF_NAME = re.compile(r"^asap7sc7p5t_28_(R|L|SL)_1x\.lef$")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(\d+p\d+|\d+|p\d+)[A-Za-z]*$")
SPARE = re.compile(r"^spare_c\d+_")
SLVT_LIMIT = 35.0


class UsageError(Exception):
    pass


def drive_of(base):
    match = DRIVE.search(base)
    if not match:
        return "none"
    value = match.group(1)
    return "x0" + value.replace("p", ".", 1) if value.startswith("p") else "x" + value.replace("p", ".")


def drive_key(drive):
    return float(drive[1:]) if drive != "none" else -1.0


def library_cells(paths):
    """{cell: (family, vt)} of the restricted Liberty files, from their names."""
    cells = {}
    for path in paths:
        match = LIBERTY_NAME.match(Path(path).name)
        if not match or match.group(1) not in FAMILIES:
            raise UsageError(f"{path}: not a restricted Liberty file (asap7sc7p5t_<family>_<vt>_<corner>.lib)")
        library = (match.group(1), match.group(2))
        for cell in gate_netlist.liberty_cells([path]):
            if cells.get(cell, library) != library:
                raise UsageError(f"{cell} is in two restricted libraries, {cells[cell]} and {library}")
            cell_match = CELL.match(cell)
            if not cell_match or VT_OF_SUFFIX[cell_match.group(2)] != library[1]:
                raise UsageError(f"{path}: cell {cell} does not belong to the {library[1]} library")
            cells[cell] = library
    missing = {(family, vt) for family in FAMILIES for vt in VTS} - set(cells.values())
    if missing:
        raise UsageError("no Liberty given for " + ", ".join(f"{family} {vt}" for family, vt in sorted(missing)))
    return cells


def physical_cells(paths, timed):
    """{cell: vt} of the restricted LEF macros that have no Liberty view (taps, fill, decaps)."""
    cells = {}
    for path in paths:
        match = LEF_NAME.match(Path(path).name)
        if not match:
            raise UsageError(f"{path}: not a restricted cell LEF (asap7sc7p5t_28_<R|L|SL>_1x.lef)")
        macros = gate_netlist.lef_macros([path])
        if not macros:
            raise UsageError(f"{path}: no MACRO")
        for cell in macros:
            if cell not in timed:
                cells[cell] = VT_OF_SUFFIX[match.group(1)]
    return cells


def cell_areas(paths):
    """{cell: area in um2} from the SIZE of each MACRO in LEF files."""
    areas = {}
    for path in paths:
        name = None
        for line in gate_netlist.read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[name] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return areas


def removed_cells(path):
    if path is None:
        return {}
    removed = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.partition("\t")
        removed[name.strip()] = reason.strip() or "removed"
    if not removed:
        raise UsageError(f"{path}: no removed cell listed")
    return removed


def def_components(path):
    """Counter of masters in the COMPONENTS section of a DEF file."""
    masters = Counter()
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise UsageError(f"{path}:{number}: cannot read the COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise UsageError(f"{path}:{number}: component without ';' before END COMPONENTS")
                total = sum(masters.values())
                if total != declared:
                    raise UsageError(f"{path}: {total} components read, COMPONENTS declares {declared}")
                return masters
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 3 or statement[0] != "-" or (len(statement) > 3 and statement[3] != "+"):
                    raise UsageError(f"{path}:{number}: cannot read component '{' '.join(statement)}'")
                masters[statement[2]] += 1
                statement = []
    if declared is None:
        raise UsageError(f"{path}: no COMPONENTS section")
    raise UsageError(f"{path}: no END COMPONENTS")


def share(part, whole):
    return 100 * part / whole if whole else 0.0


def instances(count):
    return f"{count} instance" + ("" if count == 1 else "s")


def usage(args, libraries, physical, areas, removed, module, layout, faults):
    """Lines of the cell tables and the SLVT share, with any fault added to faults."""
    lines = []

    # sort the instances
    # Spare cells count in the SLVT share and the approved list, but stand
    # in a table of their own.
    used = Counter(master for master, _, _ in module.instances)
    spares = Counter(master for master, name, _ in module.instances if SPARE.match(gate_netlist.plain(name))
                     and gate_netlist.plain(name) not in args.spares_used)
    in_use = Counter(master for master, name, _ in module.instances if gate_netlist.plain(name) in args.spares_used)
    found = {gate_netlist.plain(name) for _, name, _ in module.instances} & set(args.spares_used)
    for name in sorted(set(args.spares_used) - found):
        faults.append(f"{name}: a spare named in use is not in the netlist")
    spares_in_use = in_use
    layout_only = Counter()
    if layout is not None:
        missing = used - layout
        for master, count in sorted(missing.items()):
            faults.append(f"{master}: {instances(count)} of the netlist not in the DEF (netlist and layout differ)")
        layout_only = layout - used
        for master, count in sorted(layout_only.items()):
            if master not in physical:
                faults.append(f"{master}: {instances(count)} in the DEF but not in the netlist")
    table = defaultdict(Counter)
    macros = Counter()
    physical_used = Counter()
    outside = Counter()
    for master, count in (used - spares - spares_in_use + layout_only).items():
        if master in args.macros:
            macros[master] += count
        elif master in libraries:
            family, vt = libraries[master]
            table[family, drive_of(CELL.match(master).group(1))][vt] += count
        elif master in physical:
            physical_used[master] += count
        else:
            outside[master] += count

    # standard cells by library and drive
    totals = Counter()
    lines.append("")
    lines.append("Standard cells with a timing view, by restricted library (family, Vt) and drive")
    lines.append(f"{'family':<8} {'drive':>6} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'total':>7}")
    for family in FAMILIES:
        drives = sorted((drive for row_family, drive in table if row_family == family), key=drive_key)
        family_totals = Counter()
        for drive in drives:
            row = table[family, drive]
            family_totals.update(row)
            lines.append(f"{family:<8} {drive:>6} " + " ".join(f"{row[vt]:7d}" for vt in VTS)
                         + f" {sum(row.values()):7d}")
        lines.append(f"{family:<8} {'all':>6} " + " ".join(f"{family_totals[vt]:7d}" for vt in VTS)
                     + f" {sum(family_totals.values()):7d}")
        totals.update(family_totals)
    cells = sum(totals.values())
    lines.append(f"{'total':<8} {'':>6} " + " ".join(f"{totals[vt]:7d}" for vt in VTS) + f" {cells:7d}")

    # spare cells
    spare_totals = Counter()
    spare_area = 0.0
    lines.append("")
    lines.append("Spare cells (spare_c<n>_*), by master, outside the table above")
    lines.append(f"{'master':<30} {'Vt':>5} {'count':>7} {'area um2':>9}")
    for master, count in sorted(spares.items()):
        if master not in libraries:
            outside[master] += count
            continue
        vt = libraries[master][1]
        area = count * areas.get(master, 0.0)
        if master not in areas:
            faults.append(f"{master}: no SIZE in the cell LEF for the spare cells' area")
        lines.append(f"{master:<30} {vt:>5} {count:7d} {area:9.3f}")
        spare_totals[vt] += count
        spare_area += area
    spare_count = sum(spare_totals.values())
    lines.append(f"{'total':<30} {'':>5} {spare_count:7d} {spare_area:9.3f}")
    if args.spares_used:
        lines.append("")
        lines.append("Spare cells in use by an ECO, by master, outside both tables above")
        lines.append(f"{'master':<30} {'Vt':>5} {'count':>7} {'area um2':>9}")
        use_area = 0.0
        for master, count in sorted(spares_in_use.items()):
            if master not in libraries:
                outside[master] += count
                continue
            vt = libraries[master][1]
            area = count * areas.get(master, 0.0)
            lines.append(f"{master:<30} {vt:>5} {count:7d} {area:9.3f}")
            spare_totals[vt] += count
            use_area += area
        lines.append(f"{'total':<30} {'':>5} {sum(spares_in_use.values()):7d} {use_area:9.3f}")
        spare_count += sum(spares_in_use.values())

    # physical-only cells and macros
    physical_totals = Counter()
    lines.append("")
    lines.append("Physical-only cells (taps, fill, decaps), by master")
    lines.append(f"{'master':<30} {'Vt':>5} {'count':>7}")
    for master, count in sorted(physical_used.items()):
        lines.append(f"{master:<30} {physical[master]:>5} {count:7d}")
        physical_totals[physical[master]] += count
    physical_count = sum(physical_used.values())
    lines.append(f"{'total':<30} {'':>5} {physical_count:7d}")
    lines.append("")
    macro_list = ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"
    lines.append(f"Macros: {sum(macros.values())} ({macro_list})")

    # SLVT share
    lines.append("")
    totals.update(spare_totals)
    cells += spare_count
    if cells == 0:
        faults.append("no standard cell in the netlist")
    else:
        with_physical = cells + physical_count
        slvt_with_physical = totals["SLVT"] + physical_totals["SLVT"]
        slvt_share = share(totals["SLVT"], cells)
        slvt_share_all = share(slvt_with_physical, with_physical)
        lines.append(f"SLVT share {slvt_share:.2f}% ({totals['SLVT']} of {cells} standard cells with a timing view, "
                     f"spares in, macros and physical-only cells left out; limit {args.slvt_limit:g}%)")
        lines.append(f"SLVT share {slvt_share_all:.2f}% ({slvt_with_physical} of {with_physical} instances "
                     f"with the physical-only cells, macros left out)")
        for value, denominator in ((slvt_share, "standard cells"), (slvt_share_all, "instances with physical-only cells")):
            if value > args.slvt_limit:
                faults.append(f"SLVT share {value:.2f}% of {denominator} over {args.slvt_limit:g}%")

    # approved list
    lines.append(f"Outside the approved list: {instances(sum(outside.values()))}")
    for master, count in sorted(outside.items()):
        if master in removed:
            faults.append(f"{master}: {instances(count)}, removed from the approved list ({removed[master]})")
        else:
            faults.append(f"{master}: {instances(count)}, not a cell of the restricted libraries")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="layout DEF, whose components beyond the netlist must be taps, fill or decaps")
    parser.add_argument("--liberty", nargs="+", required=True, help="restricted Liberty of one corner: the approved list")
    parser.add_argument("--lef", nargs="+", required=True, help="restricted cell LEF, for cells without timing (taps, fill, decaps)")
    parser.add_argument("--removed", type=Path, help="removed.txt of the library script")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_128x64", "fakeregfile_64x64"])
    parser.add_argument("--top", default=None)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of instances")
    parser.add_argument("--spares-used", nargs="*", default=[], help="spare instances that an ECO put to use")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    source = str(args.netlist) + (f" and the COMPONENTS of {args.def_file}" if args.def_file else "")
    lines = [f"# generated by scripts/cell_usage.py from {source}"]
    faults = []

    try:
        libraries = library_cells(args.liberty)
        physical = physical_cells(args.lef, libraries)
        areas = cell_areas(args.lef)
        removed = removed_cells(args.removed)
        module = gate_netlist.read(args.netlist, args.top)
        layout = def_components(args.def_file) if args.def_file else None
    except (UsageError, gate_netlist.NetlistError, OSError) as error:
        faults.append(f"cannot read the inputs: {error}")
    else:
        lines.extend(usage(args, libraries, physical, areas, removed, module, layout, faults))
    lines.extend(f"FAIL: {fault}" for fault in faults)
    lines.append("cell usage: " + ("FAIL" if faults else "pass"))

    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
