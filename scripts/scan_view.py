#!/usr/bin/env python3
"""Scan chain view of the routed block: written from the layout's chain order
map, with ports and polarity traced in the netlist, and read back against
the chains traced in the netlist.

The view is a tab-separated file. Lines that start with '#' are comments,
the first of them saying what generated the file. Then comes a header row
and one row for each chain port and chain element, chain by chain, each
chain from its scan_in port through its elements in shift order to its
scan_out port:

  chain     chain number k
  position  shift order of the element on its chain from 0, next to scan_in[k]
            (the order map's order); '-' on the port rows
  name      the port (scan_in[k], scan_out[k]) or the instance
  cell      library cell of the instance; '-' on the port rows
  clock     clock port that clocks the element (clk or clk_axi); '-' on the
            port rows
  kind      scan_in, flop, lockup (the lockup latch) or scan_out
  polarity  straight or inverted: the bit that the element captures from its
            scan input, or the bit at scan_out[k], against the bit applied at
            scan_in[k]. Each flop inverts on its way out (the SDFH cells have
            only QN), the lockup latch does not, and every inverter on a link
            counts as well.

  python3 scripts/scan_view.py --order-map build/layout/scan_chains_cts.tsv \\
    --netlist build/views/geometry_engine.v --out build/views/geometry_engine_scan.tsv
"""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan_chains  # noqa: E402
import gate_netlist  # noqa: E402

COLUMNS = ("chain", "position", "name", "cell", "clock", "kind", "polarity")
POLARITY = ("straight", "inverted")
PORT_KINDS = ("scan_in", "scan_out")
ELEMENT_KINDS = ("flop", "lockup")


class ViewError(Exception):
    pass


@dataclass(frozen=True)
class Row:
    chain: int
    position: str
    name: str
    cell: str
    clock: str
    kind: str
    polarity: str

    def fields(self):
        return [str(self.chain), self.position, self.name, self.cell, self.clock, self.kind, self.polarity]


def trace(netlist_file, top=None):
    """Chains traced from each scan_in port to its scan_out port with the
    tracer of check_scan_chains.py, as rows of the view, and the tracer's
    faults. A broken chain ends at the break, without its scan_out row."""
    module = gate_netlist.read(netlist_file, top)
    for port in PORT_KINDS:
        if port not in module.ports:
            raise gate_netlist.NetlistError(f"{netlist_file}: no port {port}")
    netlist = check_scan_chains.ScanNetlist(module)
    faults = []
    chains = {}
    for k in range(len(gate_netlist.port_bits(module, "scan_in"))):
        chain = netlist.trace(k, faults)
        find = netlist.nets.find
        net, end = find(f"scan_in[{k}]"), find(f"scan_out[{k}]")
        inverted = 0
        rows = [Row(k, "-", f"scan_in[{k}]", "-", "-", "scan_in", POLARITY[0])]
        targets = chain.elements + ([None] if chain.complete else [])
        for position, name in enumerate(targets):
            # the link into the next element as the tracer took it, with its repeaters
            found, _ = netlist.follow(net, end)
            path = next(path for target, path in found if target == name)
            inverted ^= sum(1 for repeater in path if netlist.repeaters[repeater][1]) % 2
            if name is None:
                rows.append(Row(k, "-", f"scan_out[{k}]", "-", "-", "scan_out", POLARITY[inverted]))
                break
            element = netlist.elements[name]
            clock = netlist.clock_of(name)[0] or "none"
            rows.append(Row(k, str(position), name, element.master, clock,
                            "lockup" if element.latch else "flop", POLARITY[inverted]))
            if check_scan_chains.scan_pins(element.master)[1] == "QN":
                inverted ^= 1
            net = element.output
        chains[k] = rows
    return module, chains, faults


def write(order_map, netlist_file, out):
    """The view from the order map: the map gives each chain's elements, their
    order, clock and kind; the netlist gives the ports, each instance's cell
    and, by tracing, each element's polarity."""
    order = check_scan_chains.read_chain_map(order_map)
    module, traced, faults = trace(netlist_file)
    if faults:
        raise ViewError(f"{netlist_file}: {len(faults)} faults in the traced chains, the first: {faults[0]}")
    if sorted(order) != sorted(traced):
        raise ViewError(f"{order_map} has chains {', '.join(map(str, order))}, "
                        f"{netlist_file} {len(traced)} pairs of scan ports")
    cells = {name: master for master, name, _ in module.instances}
    polarity = {row.name: row.polarity for rows in traced.values() for row in rows if row.kind in ELEMENT_KINDS}

    rows = []
    for k, entries in order.items():
        rows.append(traced[k][0])
        for entry in entries:
            name = entry["instance"]
            if entry["kind"] not in ELEMENT_KINDS:
                raise ViewError(f"{order_map}: chain {k} order {entry['order']}: kind {entry['kind']}")
            if name not in cells:
                raise ViewError(f"{order_map}: chain {k} order {entry['order']}: {name} is not in {netlist_file}")
            if name not in polarity:
                raise ViewError(f"{order_map}: chain {k} order {entry['order']}: {name} is on no chain "
                                f"traced in {netlist_file}")
            rows.append(Row(k, entry["order"], name, cells[name], entry["clock"], entry["kind"], polarity[name]))
        rows.append(traced[k][-1])

    flops = sum(1 for row in rows if row.kind == "flop")
    latches = sum(1 for row in rows if row.kind == "lockup")
    inverted = [str(k) for k, entries in traced.items() if entries[-1].polarity == "inverted"]
    lines = [
        f"# generated by scripts/scan_view.py (make views) from the order map {order_map}, "
        f"with ports, cells and polarity from the netlist {netlist_file}; do not edit",
        f"# scan chains of {module.name}: {len(order)} chains, {flops} flops, "
        f"{latches} lockup latch{'' if latches == 1 else 'es'}; "
        f"inverted at scan_out: chains {' '.join(inverted) or 'none'}",
        "# one row per port and element, each chain from scan_in through its elements in shift order to scan_out",
        "# position: shift order from 0 next to scan_in, '-' on port rows; kind: scan_in, flop, lockup, scan_out",
        "# polarity: the bit the element captures, or the bit at scan_out, against the bit at scan_in "
        "(straight or inverted), counting each flop's QN and every inverter on the links",
        "\t".join(COLUMNS),
    ]
    lines += ["\t".join(row.fields()) for row in rows]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    return rows, lines[:2]


def read(view_file):
    """Rows of a view, by chain, in file order."""
    chains = {}
    header = None
    with open(view_file) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and not line.startswith("# generated by "):
                raise ViewError(f"{view_file}: the first line does not say what generated the file")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if tuple(fields) != COLUMNS:
                    raise ViewError(f"{view_file} line {number}: header {' '.join(fields)}, "
                                    f"not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise ViewError(f"{view_file} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                k = int(fields[0])
            except ValueError:
                raise ViewError(f"{view_file} line {number}: chain {fields[0]}") from None
            chains.setdefault(k, []).append(Row(k, *fields[1:]))
    if header is None:
        raise ViewError(f"{view_file}: no header row")
    return chains


FIELDS = ("cell", "clock", "kind", "polarity", "position")


def place(row, index):
    """Where a row stands on its chain, in words: its port, or its element number from scan_in."""
    return row.kind if row.kind in PORT_KINDS else f"element {index - 1}"


def first_difference(k, view, traced, view_homes, homes):
    """The first row where a chain of the view and the traced chain differ, in words."""
    for index in range(max(len(view), len(traced))):
        if index >= len(view):
            return (f"chain {k}: the view ends after {view[-1].name}, "
                    f"the netlist's chain goes on to {traced[index].kind} {traced[index].name}")
        if index >= len(traced):
            return (f"chain {k}: the netlist's chain ends after {traced[-1].name}, "
                    f"the view goes on to {view[index].kind} {view[index].name}")
        got, want = view[index], traced[index]
        where = f"chain {k} {place(got, index)}"
        if got.name != want.name:
            if got.kind not in ELEMENT_KINDS:
                got_home = "not this chain's port in the netlist"
            elif got.name not in homes:
                got_home = "on no chain of the netlist"
            elif homes[got.name][0] != k:
                got_home = f"on chain {homes[got.name][0]} in the netlist"
            else:
                got_home = f"element {homes[got.name][1]} in the netlist"
            if want.kind not in ELEMENT_KINDS:
                want_home = "the port"
            elif want.name not in view_homes:
                want_home = "on no chain of the view"
            elif view_homes[want.name][0] != k:
                want_home = f"on chain {view_homes[want.name][0]} in the view"
            else:
                want_home = f"element {view_homes[want.name][1]} in the view"
            return (f"{where}: the view has {got.kind} {got.name} ({got_home}), "
                    f"the netlist traces {want.kind} {want.name} ({want_home})")
        for field in FIELDS:
            if getattr(got, field) != getattr(want, field):
                return (f"{where}: {got.name} has {field} {getattr(got, field)} in the view, "
                        f"{getattr(want, field)} in the netlist")
    return None


def compare(view_file, netlist_file, shown=10):
    """Report lines and problems of the view held to the chains traced in the netlist."""
    view = read(view_file)
    _, traced, faults = trace(netlist_file)
    lines, problems = [], []

    def summary(chains):
        rows = [row for entries in chains.values() for row in entries]
        flops = sum(1 for row in rows if row.kind == "flop")
        latches = sum(1 for row in rows if row.kind == "lockup")
        inverted = [str(k) for k, entries in chains.items() if entries and entries[-1].kind == "scan_out"
                    and entries[-1].polarity == "inverted"]
        return (f"{len(chains)} chains, {flops} flops, {latches} lockup latch{'' if latches == 1 else 'es'}, "
                f"inverted at scan_out: {' '.join(inverted) or 'none'}")

    lines.append(f"scan view {view_file.name}: {summary(view)}")
    lines.append(f"scan chains traced in {netlist_file.name} from scan_in to scan_out: {summary(traced)}")
    problems += [f"scan: netlist: {fault}" for fault in faults]
    for k in sorted(set(traced) - set(view)):
        problems.append(f"scan: chain {k} (scan_in[{k}] to scan_out[{k}]) is not in the view")
    for k in sorted(set(view) - set(traced)):
        problems.append(f"scan: the view has chain {k}, the netlist has no scan_in[{k}]")

    def element_homes(chains):
        return {row.name: (k, index - 1) for k, rows in chains.items() for index, row in enumerate(rows)
                if row.kind in ELEMENT_KINDS}

    view_homes, homes = element_homes(view), element_homes(traced)
    differing = []
    for k in sorted(set(view) & set(traced)):
        difference = first_difference(k, view[k], traced[k], view_homes, homes)
        if difference:
            differing.append(difference)
    problems += [f"scan: {text}" for text in differing[:shown]]
    if len(differing) > shown:
        problems.append(f"scan: {len(differing) - shown} more chains differ")
    rows = sum(len(rows) for rows in view.values())
    lines.append(f"scan view against the netlist: {rows} rows compared, "
                 f"{len(differing)} of {len(view)} chains differ")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--order-map", type=Path, required=True,
                        help="the layout's chain order map (chain, order, instance, clock, kind)")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the views, or the layout's final.v")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        rows, head = write(args.order_map, args.netlist, args.out)
    except (ViewError, gate_netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan_view: error: {error}", file=sys.stderr)
        return 1
    print(f"scan view {args.out}: {len(rows)} rows")
    print(head[1].lstrip("# "))
    return 0


if __name__ == "__main__":
    sys.exit(main())
