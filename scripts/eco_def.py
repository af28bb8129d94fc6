#!/usr/bin/env python3
"""DEF edits for a metal-only ECO: hold the untouched nets, splice the new wiring.

hold: applies the connection edits of an ECO map to the base DEF and writes a
scratch DEF for the router, in which every net that the edits leave alone is a
special net with its wiring as fixed shapes, and the touched nets have no
wiring. A tie net that loses pins (the map's "trim" list) keeps its wiring
but for its V1 vias on the spares in use. splice: writes the ECO's DEF, which is the base DEF with the touched
nets' entries taken from the routed scratch DEF, every other line as it was.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def read_lef_widths(tech_lef):
    widths = {}
    layer = None
    units = 1000
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END":
            layer = None
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
    return widths


def read_lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3].rstrip(";")) * 1000))
    return sizes


def read_placements(base):
    """Placed boxes of the components, by plain name"""
    boxes = {}
    text = "".join(base.lines)
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        boxes[plain(name)] = (master, int(x), int(y), orient)
    return boxes


class Def:
    """A DEF file as lines, with the NETS and SPECIALNETS entries split out."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.sections = {}
        for name in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            start = next((i for i, line in enumerate(self.lines) if line.startswith(name + " ")), None)
            if start is None:
                if name == "NONDEFAULTRULES":
                    continue
                raise ValueError(f"{path}: no {name} section")
            end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + name))
            self.sections[name] = (start, end)
        self.nets = self.entries("NETS")
        self.special = self.entries("SPECIALNETS")
        self.rules = self.read_rules()

    def entries(self, section):
        start, end = self.sections[section]
        entries = []
        current = None
        for line in self.lines[start + 1:end]:
            if current is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise ValueError(f"unparsed line in {section}: {line.strip()[:80]}")
                current = [line]
            else:
                current.append(line)
            if line.rstrip().endswith(";"):
                entries.append(Entry("".join(current)))
                current = None
        if current is not None:
            raise ValueError(f"{section}: last entry has no end")
        declared = int(self.lines[start].split()[1])
        if declared != len(entries):
            raise ValueError(f"{section}: {len(entries)} entries against {declared} declared")
        return entries

    def read_rules(self):
        rules = {}
        if "NONDEFAULTRULES" not in self.sections:
            return rules
        start, end = self.sections["NONDEFAULTRULES"]
        rule = None
        for line in self.lines[start + 1:end]:
            words = line.split()
            if len(words) >= 2 and words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
                rules[rule][words[2]] = int(words[4])
        return rules


class Entry:
    def __init__(self, text):
        self.text = text
        tokens = text.split()
        self.name = tokens[1]
        self.pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.append(tuple(tokens[index + 1:close]))
            index = close + 1
        self.rest = tokens[index:]

    def options(self):
        """The + options other than wiring, and the wiring statements."""
        plain_options = []
        wiring = []
        tokens = self.rest
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                break
            if token != "+":
                raise ValueError(f"net {self.name}: unparsed token {token}")
            keyword = tokens[index + 1]
            stop = index + 2
            while stop < len(tokens) and tokens[stop] not in ("+", ";"):
                stop += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring.append(tokens[index + 2:stop])
            else:
                plain_options.append(tokens[index + 1:stop])
            index = stop
        return plain_options, wiring


def wiring_shapes(entry, widths, rules):
    """Rectangles and vias of a regular net's wiring, as the reader builds them."""
    options, wiring = entry.options()
    rule = None
    for option in options:
        if option[0] == "NONDEFAULTRULE":
            rule = rules[option[1]]
    rects = []
    vias = []
    for statement in wiring:
        index = 0
        while index < len(statement):
            if statement[index] == "NEW":
                index += 1
            layer = statement[index]
            index += 1
            taper = False
            if index < len(statement) and statement[index] == "TAPER":
                taper = True
                index += 1
            if index < len(statement) and statement[index] in ("TAPERRULE", "STYLE", "MASK"):
                raise ValueError(f"net {entry.name}: {statement[index]} is not handled")
            width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
            half = width // 2
            points = []
            while index < len(statement) and statement[index] != "NEW":
                token = statement[index]
                if token == "(":
                    close = statement.index(")", index)
                    values = statement[index + 1:close]
                    if len(values) != 2:
                        raise ValueError(f"net {entry.name}: point with extension {values}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    close = statement.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:close])
                    x, y = points[-1]
                    rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    index = close + 1
                elif token == "VIRTUAL":
                    raise ValueError(f"net {entry.name}: VIRTUAL is not handled")
                else:
                    vias.append((layer, token, points[-1]))
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    rects.append((layer, min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half))
                elif x1 == x2:
                    rects.append((layer, x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half))
                else:
                    raise ValueError(f"net {entry.name}: diagonal segment")
    return options, rects, vias


def trimmed_statements(entry, boxes):
    """The wiring statements of a tie net without its V1 vias inside the given boxes"""
    _, wiring = entry.options()
    kept = []
    dropped = 0
    for statement in wiring:
        parts = []
        current = []
        for token in statement:
            if token == "NEW" and current:
                parts.append(current)
                current = []
            elif token != "NEW":
                current.append(token)
        if current:
            parts.append(current)
        for part in parts:
            if len(part) == 6 and part[0] == "M1" and part[1] == "(" and part[5].startswith("VIA12"):
                x, y = int(part[2]), int(part[3])
                if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes):
                    dropped += 1
                    continue
            kept.append(part)
    return kept, dropped


def trimmed_entry(entry, pins, boxes):
    statements, dropped = trimmed_statements(entry, boxes)
    options = entry.options()[0]
    use = "".join(f" + {' '.join(option)}" for option in options if option[0] == "USE")
    lines = [f"    - {entry.name} {pin_text(pins)}{use}"]
    for number, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {' '.join(statement)}")
    return "\n".join(lines) + " ;\n", dropped


def used_boxes(base, edits, lefs):
    sizes = read_lef_sizes(lefs)
    places = read_placements(base)
    boxes = []
    for name in sorted({plain(inst) for inst, _, _ in edits["connect"] if plain(inst).startswith("spare_")}):
        master, x, y, orient = places[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def pin_text(pins):
    return " ".join(f"( {' '.join(pin)} )" for pin in pins)


def special_entry(entry, widths, rules):
    options, rects, vias = wiring_shapes(entry, widths, rules)
    use = [option for option in options if option[0] == "USE"]
    lines = [f"    - {entry.name} {pin_text(entry.pins)}"]
    if use:
        lines[0] += " + USE " + use[0][1]
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for number, (layer, via, (x, y)) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;\n"


def apply_edits(base, edits):
    """The touched nets' pin lists after the edits, by plain name."""
    nets = {plain(entry.name): entry for entry in base.nets}
    owner = {}
    for entry in base.nets:
        for pin in entry.pins:
            owner[(plain(pin[0]), pin[1])] = plain(entry.name)
    pins = {}
    names = {}
    for net in edits["new_nets"]:
        if net in nets:
            raise ValueError(f"new net {net} exists already")
        pins[net] = []
        names[net] = net
    for inst, pin, net in edits["connect"]:
        net = plain(net)
        key = (plain(inst), pin)
        old = owner.get(key)
        if old is not None:
            if old not in pins:
                pins[old] = list(nets[old].pins)
                names[old] = nets[old].name
            pins[old] = [item for item in pins[old] if (plain(item[0]), item[1]) != key]
        if net not in pins:
            if net not in nets:
                raise ValueError(f"net {net} is neither in the design nor new")
            pins[net] = list(nets[net].pins)
            names[net] = nets[net].name
        pins[net].append((edits["instances"][plain(inst)], pin))
        owner[key] = net
    for net in map(plain, edits.get("touch", [])):
        if net not in pins:
            pins[net] = list(nets[net].pins)
            names[net] = nets[net].name
    return pins, names


def write_section(lines, base, section, entries_text):
    start, end = base.sections[section]
    keyword = section
    lines.append(f"{keyword} {len(entries_text)} ;\n")
    lines.extend(entries_text)
    lines.append(base.lines[end])


def hold(arguments):
    base = Def(arguments.base)
    edits = json.loads(Path(arguments.edits).read_text())
    widths = read_lef_widths(arguments.tech_lef)
    pins, names = apply_edits(base, edits)
    trim = set() if arguments.no_trim else {plain(net) for net in edits.get("trim", [])}
    touched = set(pins) - trim
    boxes = used_boxes(base, edits, arguments.lef)

    special_text = [entry.text for entry in base.special]
    held = 0
    for entry in base.nets:
        name = plain(entry.name)
        if name in trim:
            text, dropped = trimmed_entry(entry, pins[name], boxes)
            special_text.append(special_entry(Entry(text), widths, base.rules))
            print(f"eco_def hold: {entry.name} held without its {dropped} V1 vias on the spares in use")
            held += 1
        elif name not in touched:
            special_text.append(special_entry(entry, widths, base.rules))
            held += 1
    net_text = []
    for entry in base.nets:
        name = plain(entry.name)
        if name in touched:
            use = [option for option in entry.options()[0] if option[0] in ("USE", "NONDEFAULTRULE")]
            extra = "".join(f" + {' '.join(option)}" for option in use)
            net_text.append(f"    - {entry.name} {pin_text(pins[name])}{extra} ;\n")
    for net in edits["new_nets"]:
        net_text.append(f"    - {net} {pin_text(pins[net])} + USE SIGNAL ;\n")

    lines = []
    special_start, special_end = base.sections["SPECIALNETS"]
    net_start, net_end = base.sections["NETS"]
    order = sorted([("SPECIALNETS", special_start, special_end), ("NETS", net_start, net_end)], key=lambda item: item[1])
    position = 0
    for section, start, end in order:
        lines.extend(base.lines[position:start])
        write_section(lines, base, section, special_text if section == "SPECIALNETS" else net_text)
        position = end + 1
    lines.extend(base.lines[position:])
    Path(arguments.out).write_text("".join(lines))
    print(f"eco_def hold: {held} nets held as fixed shapes, {len(net_text)} nets to route: "
          f"{' '.join(sorted(touched))}")
    return 0


def splice(arguments):
    base = Def(arguments.base)
    routed = Def(arguments.routed)
    edits = json.loads(Path(arguments.edits).read_text())
    pins, names = apply_edits(base, edits)
    routed_nets = {plain(entry.name): entry for entry in routed.nets}
    # a tie net that the router routed again whole is no longer trimmed
    trim = {plain(net) for net in edits.get("trim", [])} - set(routed_nets)
    touched = set(pins) - trim
    boxes = used_boxes(base, edits, arguments.lef)
    missing = sorted(touched - set(routed_nets))
    if missing:
        raise ValueError(f"routed DEF lacks {' '.join(missing)}")
    for name in touched:
        entry = routed_nets[name]
        want = sorted((plain(inst), pin) for inst, pin in pins[name])
        have = sorted((plain(inst), pin) for inst, pin in entry.pins)
        if want != have:
            raise ValueError(f"net {name}: routed pins {have} against {want}")
        if not entry.options()[1] and len(entry.pins) > 1:
            raise ValueError(f"net {name} has no wiring in the routed DEF")

    net_text = []
    kept = 0
    for entry in base.nets:
        name = plain(entry.name)
        if name in touched:
            net_text.append(routed_nets[name].text)
        elif name in trim:
            net_text.append(trimmed_entry(entry, pins[name], boxes)[0])
        else:
            net_text.append(entry.text)
            kept += 1
    for net in edits["new_nets"]:
        net_text.append(routed_nets[net].text)

    start, end = base.sections["NETS"]
    lines = base.lines[:start]
    write_section(lines, base, "NETS", net_text)
    lines.extend(base.lines[end + 1:])
    Path(arguments.out).write_text("".join(lines))
    print(f"eco_def splice: {kept} nets as in the base DEF, {len(touched)} from the routed DEF, "
          f"{len(trim)} without the V1 vias on the spares in use")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--base", required=True)
    hold_parser.add_argument("--edits", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' boxes")
    hold_parser.add_argument("--no-trim", action="store_true", help="route the tie nets again whole")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--edits", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the spares' boxes")
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return hold(arguments) if arguments.command == "hold" else splice(arguments)
    except (ValueError, KeyError, IndexError) as error:
        print(f"eco_def {arguments.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
