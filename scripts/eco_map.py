#!/usr/bin/env python3
"""Map the revision ID change onto one cluster of spare cells of a routed layout.

The routed netlist is simulated on random register and input values, biased
towards the decoded ones, to find the nets that decode a read of ID: the word address at 0 (request_word all
zero) and the register block taking a request (core_state idle and request
high). Each bit that the new ID sets and the old one clears gets the read
term ORed into the D input of its core_rdata flop. The map lists every
connection, the new nets and the spare instances used, as JSON for the DEF
edit, and a table for the run record.
"""

import argparse
import json
import re
import random
import sys
from pathlib import Path

WIDTH = 4096
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                functions.setdefault(cell, {})
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w|\))\s+(?=[~\w(])", r"\1 & ", text)
    return text.strip()


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Simulation:
    """Random values on every register output, macro output and port"""

    def __init__(self, cells, functions, seed, biased=None):
        self.biased = biased or {}
        self.cells = cells
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.compiled = {}
        for name, (master, pins) in cells.items():
            sequential = master.startswith(("SDF", "DFF", "DLL", "ICG", "fake"))
            for pin, net in pins.items():
                if sequential or not net:
                    continue
                if pin in functions.get(master, {}) or master.startswith("TIE") and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def free_value(self, net):
        """A free net's vector; a biased one is 1 in 15 of 16 bits, or in 1 of 16"""
        words = [self.random.getrandbits(WIDTH) for _ in range(4)]
        if self.biased.get(net) == 1:
            return words[0] | words[1] | words[2] | words[3]
        if self.biased.get(net) == 0:
            return words[0] & words[1] & words[2] & words[3]
        return words[0]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.free_value(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if master.startswith("TIEHI"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            function = self.functions[master][pin]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            missing = [pins[item] for item in inputs if pins[item] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), master, "eval")
            self.values[current] = eval(self.compiled[key], {}, {item: self.values[pins[item]] for item in inputs}) \
                & self.mask
            stack.pop()
        return self.values[net]


def register(cells, name):
    found = [cell for cell in cells if cell.startswith(name + "$")]
    if len(found) != 1:
        raise ValueError(f"register {name} matches {len(found)} cells")
    return found[0]


def read_components(def_path):
    places = {}
    text = Path(def_path).read_text()
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            places[name.replace("\\", "")] = (name, master, int(place.group(1)), int(place.group(2)))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old-id", required=True)
    parser.add_argument("--new-id", required=True)
    parser.add_argument("--prefix", default="eco22_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)

    def qn_net(name):
        return cells[register(cells, name)][1]["QN"]

    # Uniform values would give the decode of a 10-bit word about four hits
    # in 4,096 vectors, too few to tell the decode from a net that only
    # agrees with it there. The word's and the state's registers are biased
    # towards the decoded values instead, so that each term is true in about
    # half of the vectors.
    biased = {qn_net(f"u_ctrl.request_word[{bit}]"): 1 for bit in range(10)}
    biased.update({qn_net("u_ctrl.core_state[0]"): 1, qn_net("u_ctrl.core_state[1]"): 1, qn_net("u_ctrl.request"): 0})
    simulation = Simulation(cells, liberty_functions(arguments.liberty), arguments.seed, biased)
    mask = simulation.mask

    def qn(name):
        return simulation.value(qn_net(name))

    # Read decode targets: request_word is 0, and the register block takes a
    # request in CORE_IDLE (encoded 0)
    word_zero = mask
    for bit in range(10):
        word_zero &= qn(f"u_ctrl.request_word[{bit}]")
    taking = qn("u_ctrl.core_state[0]") & qn("u_ctrl.core_state[1]") & ~qn("u_ctrl.request") & mask
    word_nets = []
    take_nets = []
    for net in sorted(simulation.driver):
        value = simulation.value(net)
        if value == word_zero:
            word_nets.append(net)
        elif value == taking:
            take_nets.append(net)
    word_all = list(word_nets)
    take_all = list(take_nets)
    for name, target in (("word_zero", word_zero), ("taking", taking)):
        ones = bin(target).count("1")
        if not WIDTH // 8 < ones < WIDTH - WIDTH // 8:
            print(f"eco_map: {name} is true in {ones} of {WIDTH} vectors, too few to tell nets apart", file=sys.stderr)
            return 1
    if not word_nets or not take_nets:
        print(f"eco_map: decode nets not found (word {len(word_nets)}, take {len(take_nets)})", file=sys.stderr)
        return 1

    old_id = int(arguments.old_id, 0)
    new_id = int(arguments.new_id, 0)
    if old_id & ~new_id:
        print("eco_map: the new ID clears bits, which this map does not build", file=sys.stderr)
        return 1
    bits = [bit for bit in range(32) if (new_id >> bit) & 1 and not (old_id >> bit) & 1]
    forms = ["xor", "nand", "nor"]
    if len(bits) > len(forms):
        print(f"eco_map: {len(bits)} bits to set, one cluster serves {len(forms)}", file=sys.stderr)
        return 1

    places = read_components(arguments.def_path)

    def driver_cell(net):
        return simulation.driver[net][0]

    def where(cell):
        _, _, x, y = places[cell]
        return (x, y)

    flops = {bit: register(cells, f"u_ctrl.core_rdata[{bit}]") for bit in bits}
    old_d = {bit: cells[flops[bit]][1]["D"] for bit in bits}
    anchors = [where(flops[bit]) for bit in bits] + [where(driver_cell(old_d[bit])) for bit in bits]

    clusters = sorted({re.match(r"spare_(c\d+)_", name).group(1) for name in places if name.startswith("spare_c")})
    # The decode nets with the fewest pins are routed again at the least
    # cost; among those, the cluster nearest to the cells it joins is taken.
    def pin_count(net):
        return sum(net in pins.values() for _, pins in cells.values())

    word_nets.sort(key=pin_count)
    take_nets.sort(key=pin_count)
    word_nets = [net for net in word_nets if pin_count(net) == pin_count(word_nets[0])]
    take_nets = [net for net in take_nets if pin_count(net) == pin_count(take_nets[0])]
    best = None
    for cluster in clusters:
        members = [where(name) for name in places if name.startswith(f"spare_{cluster}_")]
        centre = (sum(x for x, _ in members) // len(members), sum(y for _, y in members) // len(members))
        for word_net in word_nets:
            for take_net in take_nets:
                points = anchors + [where(driver_cell(word_net)), where(driver_cell(take_net))]
                cost = sum(distance(centre, point) for point in points)
                if best is None or cost < best[0]:
                    best = (cost, cluster, word_net, take_net)
    _, cluster, word_net, take_net = best

    # Gates: read_id_n = ~(word_zero & taking), read_id = ~read_id_n, and per
    # bit one of three forms of D | read_id. The XOR form is an OR here, since
    # a read of ID loads the old ID's 0 into D.
    prefix = arguments.prefix
    connect = []
    gates = []
    new_nets = [prefix + "read_id_n", prefix + "read_id"]

    def spare(kind):
        return f"spare_{cluster}_{kind}"

    def gate(kind, function, inputs, output):
        cell = spare(kind)
        for pin, net in inputs:
            connect.append([cell, pin, net])
        connect.append([cell, "Y", output])
        gates.append((cell, function, inputs, output))

    gate("nand1", "NAND2", [("A", word_net), ("B", take_net)], prefix + "read_id_n")
    gate("inv1", "INV", [("A", prefix + "read_id_n")], prefix + "read_id")
    for bit, form in zip(bits, forms):
        d_net = f"{prefix}core_rdata{bit}_d"
        new_nets.append(d_net)
        if form == "xor":
            gate("xor1", "XOR2", [("A", old_d[bit]), ("B", prefix + "read_id")], d_net)
        elif form == "nand":
            inverted = f"{prefix}core_rdata{bit}_n"
            new_nets.append(inverted)
            gate("inv2", "INV", [("A", old_d[bit])], inverted)
            gate("nand2", "NAND2", [("A", inverted), ("B", prefix + "read_id_n")], d_net)
        else:
            inverted = f"{prefix}core_rdata{bit}_n"
            new_nets.append(inverted)
            gate("nor1", "NOR2", [("A", old_d[bit]), ("B", prefix + "read_id")], inverted)
            gate("nor2", "NOR2", [("A", inverted), ("B", inverted)], d_net)
        connect.append([flops[bit], "D", d_net])

    instances = {}
    for cell, _, _ in [(item[0], None, None) for item in connect]:
        instances[cell] = places[cell][0]
    edits = {"cluster": cluster, "bits": bits, "old_id": hex(old_id), "new_id": hex(new_id),
             "decode": {"word_zero": word_net, "taking": take_net,
                        "word_zero_candidates": word_all, "taking_candidates": take_all},
             "connect": connect, "new_nets": new_nets, "instances": instances,
             "trim": [f"spare_{cluster}_low"]}
    Path(arguments.out).write_text(json.dumps(edits, indent=1) + "\n")

    # Table for the record: each gate, where it is, and how far it stands from
    # the standing cells whose nets it joins
    net_cells = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net_cells.setdefault(net, set()).add(name)
    rows = []
    for cell, function, inputs, output in gates:
        joined = set()
        for _, net in inputs + [("Y", output)]:
            joined |= {other for other in net_cells.get(net, ()) if not other.startswith("spare_")}
        for item in connect:
            if item[2] == output and not item[0].startswith("spare_"):
                joined.add(item[0])
        far = max((distance(where(cell), where(other)) for other in joined if other in places), default=0)
        pins = ", ".join(f"{pin}={net}" for pin, net in inputs)
        rows.append(f"{cell}\t{places[cell][1]}\t{function}\t{pins}\tY={output}\t{far / 1000:.1f}")
    lines = [f"# generated by scripts/eco_map.py from {arguments.netlist}",
             f"cluster {cluster}; ID {hex(old_id)} to {hex(new_id)}; bits set {bits}",
             f"word_zero {word_net} (of {' '.join(word_all)}); taking {take_net} (of {' '.join(take_all)})",
             "instance\tcell\tfunction\tinputs\toutput\tfarthest joined cell um"] + rows
    for bit in bits:
        lines.append(f"{flops[bit]}/D: from {old_d[bit]} to {prefix}core_rdata{bit}_d")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
