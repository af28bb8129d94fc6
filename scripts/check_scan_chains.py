#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_in to scan_out and hold it to the placement's chains."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

# clocks in the order a chain visits them
CLOCK_ORDER = ("clk_axi", "clk")
LISTED = 5


def read_chain_map(path):
    chains = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains[int(row["chain"])].append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["order"]))
    return dict(sorted(chains.items()))


class Nets:
    """Nets joined by assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise gate_netlist.NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


SPARE = re.compile(r"^spare_c\d+_")


def spare_flops(module):
    """Spare flops, which stay off the chains."""
    return sum(1 for master, name, _ in module.instances
               if SPARE.match(gate_netlist.plain(name)) and master.startswith(("DFF", "SDF")))


def scan_pins(master):
    """Scan input and output pins of a chain element, or None."""
    if master.startswith("SDF"):
        return "SI", "QN"
    if master.startswith("DLL"):
        return "D", "Q"
    return None


def count(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def listing(items):
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return ", ".join(items[:LISTED]) + more


def single(nets, find):
    return find(nets[0]) if nets else None


@dataclass
class Element:
    master: str
    input: str
    output: str
    clock_net: str
    latch: bool


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    clocks: list = field(default_factory=list)
    inverters: int = 0
    complete: bool = False

    @property
    def flops(self):
        return [name for name, clock in zip(self.elements, self.clocks) if clock != "lockup"]

    @property
    def latches(self):
        return [name for name, clock in zip(self.elements, self.clocks) if clock == "lockup"]


class ScanNetlist:
    def __init__(self, module):
        self.module = module
        self.nets = Nets(module)
        find = self.nets.find
        self.ports = {find(bit): bit for name in module.ports for bit in gate_netlist.port_bits(module, name)}
        self.elements = {}
        self.repeaters = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pins_on = defaultdict(int)
        for master, name, pins in module.instances:
            for nets in pins.values():
                for net in nets:
                    self.pins_on[find(net)] += 1
            if SPARE.match(gate_netlist.plain(name)):
                continue
            element = scan_pins(master)
            if element is not None:
                scan_input, scan_output = element
                self.elements[name] = Element(master, single(pins.get(scan_input, []), find),
                                              single(pins.get(scan_output, []), find),
                                              single(pins.get("CLK", []), find), master.startswith("DLL"))
                if self.elements[name].input is not None:
                    self.loads[self.elements[name].input].append(name)
            elif set(pins) == {"A", "Y"} and pins["A"] and pins["Y"]:
                source, output = find(pins["A"][0]), find(pins["Y"][0])
                self.repeaters[name] = (output, master.startswith(("INV", "CKINV")))
                self.loads[source].append(name)
                self.drivers[output] = source
            elif master.startswith("ICG") and pins.get("CLK") and pins.get("GCLK"):
                self.drivers[find(pins["GCLK"][0])] = find(pins["CLK"][0])
        self.clock_cache = {}

    def source(self, net):
        """Net behind a net's repeaters."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            net = self.drivers[net]
        return net

    def describe(self, net):
        return "unconnected" if net is None else f"net {net}"

    def pin(self, name, output=False):
        element = self.elements[name]
        scan_input, scan_output = scan_pins(element.master)
        return f"{name}/{scan_output if output else scan_input}"

    def follow(self, net, end):
        """Scan inputs and the scan output that a net reaches through
        repeaters, each with the repeaters on the way, and the repeaters on
        the way whose output drives nothing."""
        found = []
        dead = []
        stack = [(net, ())]
        visited = set()
        while stack:
            net, path = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == end:
                found.append((None, path))
            for name in self.loads.get(net, []):
                if name not in self.repeaters:
                    found.append((name, path))
                    continue
                output = self.repeaters[name][0]
                if self.pins_on[output] < 2 and output not in self.ports:
                    dead.append(name)
                else:
                    stack.append((output, path + (name,)))
        return found, dead

    def clock_of(self, name):
        """Clock port behind an element's clock pin, through repeaters and
        clock gates, or None and the net where the trace stops."""
        net = self.elements[name].clock_net
        walked = []
        while net is not None and net not in self.clock_cache:
            if self.ports.get(net) in CLOCK_ORDER:
                self.clock_cache[net] = (self.ports[net], None)
                break
            if net in walked or net not in self.drivers:
                self.clock_cache[net] = (None, net)
                break
            walked.append(net)
            net = self.drivers[net]
        result = self.clock_cache.get(net, (None, None))
        for step in walked:
            self.clock_cache[step] = result
        return result

    def trace(self, k, faults):
        chain = Chain(k)
        net = self.nets.find(f"scan_in[{k}]")
        end = self.nets.find(f"scan_out[{k}]")
        source = f"scan_in[{k}]"
        while True:
            found, dead = self.follow(net, end)
            if len(found) != 1:
                targets = [f"scan_out[{k}]" if name is None else self.pin(name) for name, _ in found]
                if targets:
                    faults.append(f"chain {k}: {source} reaches {len(targets)} scan inputs: {listing(targets)}")
                else:
                    ending = f", {dead[0]}/Y on the way drives nothing" if dead else ""
                    faults.append(f"chain {k}: {source} reaches no scan input and not scan_out[{k}]{ending}")
                break
            name, path = found[0]
            inverting = sum(1 for repeater in path if self.repeaters[repeater][1])
            target = f"scan_out[{k}]" if name is None else self.pin(name)
            if inverting % 2:
                faults.append(f"chain {k}: {inverting} inverters from {source} to {target}")
            chain.inverters += inverting
            if name is None:
                chain.complete = True
                break
            if name in chain.elements:
                faults.append(f"chain {k}: {source} loops back to {target}")
                break
            chain.elements.append(name)
            if self.elements[name].latch:
                chain.clocks.append("lockup")
            else:
                clock, stop = self.clock_of(name)
                chain.clocks.append(clock)
                if clock is None:
                    faults.append(f"chain {k}: {name}/CLK reaches no clock port, "
                                  f"the trace stops at {self.describe(stop)}")
            net = self.elements[name].output
            source = self.pin(name, output=True)
            if net is None:
                faults.append(f"chain {k}: {source} is not connected")
                break
        return chain


def check_lockup(netlist, chain, faults):
    k = chain.index
    flops = [(index, name, clock) for index, (name, clock) in enumerate(zip(chain.elements, chain.clocks))
             if clock != "lockup"]
    if any(clock is None for _, _, clock in flops):
        return
    changes = [(before, after) for before, after in zip(flops, flops[1:]) if before[2] != after[2]]
    latches = chain.latches
    if not changes:
        for latch in latches:
            faults.append(f"chain {k}: lockup latch {latch} on a chain of one clock")
        return
    if len(changes) > 1:
        places = listing([f"{after[1]}/SI" for _, after in changes])
        faults.append(f"chain {k}: {len(changes)} clock changes, at {places}")
        return
    before, after = changes[0]
    if (before[2], after[2]) != CLOCK_ORDER:
        faults.append(f"chain {k}: clock changes from {before[2]} to {after[2]} at {after[1]}/SI")
        return
    between = chain.elements[before[0] + 1:after[0]]
    if len(latches) != 1 or between != latches:
        if not between:
            faults.append(f"chain {k}: no lockup latch at the change from {before[2]} to {after[2]} at {after[1]}/SI")
        for latch in latches:
            if latch not in between:
                faults.append(f"chain {k}: lockup latch {latch} is not at the clock change at {after[1]}/SI")
        if len(between) > 1:
            faults.append(f"chain {k}: {len(between)} lockup latches at the clock change at {after[1]}/SI")
        return
    clock, stop = netlist.clock_of(latches[0])
    if clock != before[2]:
        faults.append(f"chain {k}: lockup latch {latches[0]}/CLK is clocked from {clock or netlist.describe(stop)}, "
                      f"the flops before it from {before[2]}")


def check(module, placement, order=None):
    """Chains traced through the netlist, and the faults found."""
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            raise gate_netlist.NetlistError(f"the netlist has no port {name}")
    chain_count = len(gate_netlist.port_bits(module, "scan_in"))
    if len(gate_netlist.port_bits(module, "scan_out")) != chain_count:
        raise gate_netlist.NetlistError("scan_in and scan_out differ in width")
    netlist = ScanNetlist(module)
    faults = []
    chains = [netlist.trace(k, faults) for k in range(chain_count)]

    # every element on exactly one chain
    homes = defaultdict(list)
    for chain in chains:
        for name in chain.elements:
            homes[name].append(chain.index)
    for name, indices in homes.items():
        if len(indices) > 1:
            faults.append(f"{netlist.pin(name)} is on chains {', '.join(map(str, indices))}")
    stray = [name for name in netlist.elements if name not in homes]
    if stray:
        # The first element of each cut-off run leads the list.
        outputs = {netlist.elements[name].output for name in stray}
        stray.sort(key=lambda name: netlist.source(netlist.elements[name].input) in outputs)
        listed = listing([f"{netlist.pin(name)} ({netlist.describe(netlist.elements[name].input)})"
                          for name in stray])
        faults.append(f"{count(len(stray), 'scan element')} on no chain: {listed}")

    # placement's chains
    if sorted(placement) != list(range(chain_count)):
        faults.append(f"the placement map has chains {listing([str(k) for k in placement])}, "
                      f"the netlist {chain_count} scan inputs")
    placed = {row["instance"]: k for k, rows in placement.items() for row in rows}
    for chain in chains:
        k = chain.index
        rows = placement.get(k, [])
        wanted = {row["instance"]: row for row in rows}
        traced = dict(zip(chain.elements, chain.clocks))
        missing = [name for name in wanted if name not in traced]
        if missing and chain.complete:
            faults.append(f"chain {k}: {count(len(missing), 'element')} of the placement's chain not on it: "
                          f"{listing(missing)}")
        for name, clock in traced.items():
            if name not in wanted:
                where = f"chain {placed[name]}" if name in placed else "no chain"
                faults.append(f"chain {k}: {netlist.pin(name)} is on the chain, the placement map has it on {where}")
            elif clock is not None and wanted[name]["clock"] != clock and wanted[name]["kind"] != "lockup":
                faults.append(f"chain {k}: {name}/CLK is on {clock}, the placement map has {wanted[name]['clock']}")

    # balance
    lengths = {chain.index: len(chain.flops) for chain in chains}
    shortest = min(lengths, key=lengths.get)
    longest = max(lengths, key=lengths.get)
    if lengths[longest] - lengths[shortest] > 1:
        faults.append(f"chains unbalanced: chain {shortest} holds {lengths[shortest]} flops, "
                      f"chain {longest} {lengths[longest]}")

    for chain in chains:
        check_lockup(netlist, chain, faults)

    # order map
    if order is not None:
        if sorted(order) != list(range(chain_count)):
            faults.append(f"the order map has chains {listing([str(k) for k in order])}, "
                          f"the netlist {chain_count} scan inputs")
        for chain in chains:
            expected = [row["instance"] for row in order.get(chain.index, [])]
            if chain.elements == expected:
                continue
            for index, (want, got) in enumerate(zip(expected, chain.elements)):
                if want != got:
                    faults.append(f"chain {chain.index}: element {index} is {netlist.pin(got)}, "
                                  f"the order map has {want}")
                    break
            else:
                faults.append(f"chain {chain.index}: {len(chain.elements)} elements traced, "
                              f"{len(expected)} in the order map")
    return chains, faults


def report_lines(path, chains, faults, spares=0):
    lengths = [len(chain.flops) for chain in chains]
    latch_count = sum(len(chain.latches) for chain in chains)
    lines = [f"scan chains of {path.name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
             f"{sum(lengths)} flops, {latch_count} lockup latch{'' if latch_count == 1 else 'es'}, "
             f"{count(spares, 'spare flop')} left out"]
    for chain in chains:
        counts = [f"{clock} {chain.clocks.count(clock)}" for clock in CLOCK_ORDER if clock in chain.clocks]
        latches = f", {len(chain.latches)} lockup" if chain.latches else ""
        inverters = f", {chain.inverters} inverters" if chain.inverters else ""
        state = "traced" if chain.complete else "broken"
        lines.append(f"chain {chain.index:2d}: {len(chain.flops)} flops ({', '.join(counts) or 'none'}){latches}"
                     f"{inverters}: {state}")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(count(len(faults), "fault") if faults else "chains pass")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--placement-map", type=Path, required=True, help="chains as placement stitched them")
    parser.add_argument("--order-map", type=Path, help="order that the chains must have")
    parser.add_argument("--top", default=None)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        placement = read_chain_map(args.placement_map)
        order = read_chain_map(args.order_map) if args.order_map else None
        module = gate_netlist.read(args.netlist, args.top)
        chains, faults = check(module, placement, order)
    except (gate_netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"check_scan_chains: error: {error}", file=sys.stderr)
        return 1
    lines = report_lines(args.netlist, chains, faults, spare_flops(module))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
