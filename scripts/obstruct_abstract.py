#!/usr/bin/env python3
"""Obstruct whole routing layers of a LEF abstract, with an opening at each signal pin."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def layer_spacings(tech_lef):
    """Largest spacing of each routing layer, from its SPACING and SPACINGTABLE rules.

    The router takes a whole-layer obstruction for wide metal, so a pin's
    opening must keep the wide-metal spacing around it (0.072 um on M4 and M5
    in this kit), not the minimum of 0.024 um.
    """
    spacings = {}
    text = tech_lef.read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        body = re.sub(r"#[^\n]*", "", body)
        body = re.sub(r'"[^"]*"', "", body)
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] not in [words[:2] for words in statements]:
            continue
        values = []
        for words in statements:
            if words[:1] == ["SPACING"]:
                values.append(float(words[1]))
            elif words[:1] == ["SPACINGTABLE"]:
                for row in " ".join(words).split("WIDTH")[1:]:
                    values += [float(value) for value in row.split()[1:]]
        if values:
            spacings[name] = max(values)
    return spacings


def read_abstract(lines):
    units = size = macro = None
    pins = []
    use = "SIGNAL"
    pin = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"] and units is None:
            units = int(words[2])
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins.append((pin, use, layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "POLYGON" and pin:
            raise Failure(f"pin {pin} has a polygon")
    if units is None or size is None or macro is None:
        raise Failure("no DATABASE MICRONS, MACRO or SIZE")
    return units, macro, size, pins


def subtract_columns(outline, holes):
    x1, y1, x2, y2 = outline
    edges = sorted({x1, x2} | {x for hole in holes for x in (hole[0], hole[2])})
    boxes = []
    open_boxes = {}
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = y1
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))

        # widen a box while the next column leaves the same span free
        still_open = {}
        for span in free:
            still_open[span] = open_boxes.pop(span, left)
        for (low, high), start in open_boxes.items():
            boxes.append((start, low, left, high))
        open_boxes = still_open
    for (low, high), start in open_boxes.items():
        boxes.append((start, low, x2, high))
    return sorted(boxes)


def subtract(outline, holes):
    """Outline less the holes, in columns or in rows, whichever takes fewer rectangles."""
    def flip(box):
        return (box[1], box[0], box[3], box[2])

    columns = subtract_columns(outline, holes)
    rows = [flip(box) for box in subtract_columns(flip(outline), [flip(hole) for hole in holes])]
    return columns if len(columns) <= len(rows) else sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract, rewritten in place")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    try:
        lines = args.lef.read_text().splitlines()
        units, macro, size, pins = read_abstract(lines)
        spacings = layer_spacings(args.tech_lef)
        missing = [layer for layer in args.layers if layer not in spacings]
        if missing:
            raise Failure(f"no spacing rule for {' '.join(missing)} in {args.tech_lef}")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"obstruct_abstract: {args.lef}: {error}", file=sys.stderr)
        return 1

    # in database units from here on
    def scaled(value):
        return round(value * units)

    outline = (0, 0, scaled(size[0]), scaled(size[1]))
    holes = defaultdict(list)
    for name, use, layer, box in pins:
        if layer not in args.layers:
            continue
        if use in ("POWER", "GROUND"):
            print(f"obstruct_abstract: supply pin {name} is on {layer}, which gets a whole-layer obstruction",
                  file=sys.stderr)
            return 1
        margin = scaled(spacings[layer])
        x1, y1, x2, y2 = (scaled(value) for value in box)
        holes[layer].append((max(x1 - margin, outline[0]), max(y1 - margin, outline[1]),
                             min(x2 + margin, outline[2]), min(y2 + margin, outline[3])))

    def microns(value):
        return f"{value / units:.6f}".rstrip("0").rstrip(".")

    obstructions = []
    for layer in args.layers:
        obstructions.append(f"    LAYER {layer} ;")
        for box in subtract(outline, holes[layer]):
            obstructions.append("     RECT  " + " ".join(microns(value) for value in box) + " ;")

    # own shapes on those layers replaced, the other layers kept
    output = []
    in_obs = False
    keep = True
    for line in lines:
        words = line.replace(";", " ").split()
        if words == ["OBS"]:
            in_obs, keep = True, True
            output.append(line)
            output += obstructions
            continue
        if in_obs and words[:1] == ["LAYER"]:
            keep = words[1] not in args.layers
        elif in_obs and words == ["END"]:
            in_obs, keep = False, True
        elif words == ["END", macro] and not any(line.split() == ["OBS"] for line in output):
            output += ["  OBS"] + obstructions + ["  END"]
        if keep:
            output.append(line)
    args.lef.write_text("\n".join(output) + "\n")

    for layer in args.layers:
        openings = ""
        if holes[layer]:
            openings = f", less {len(holes[layer])} pin openings of {spacings[layer]:g} um around the pin"
        print(f"{layer}: obstructed over the outline{openings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
