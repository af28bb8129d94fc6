#!/usr/bin/env python3
"""Read the hand-off views back and compare them with the routed block.

The scan chain view is held to the chains that scripts/check_scan_chains.py
traces in the views' netlist from each scan_in port to its scan_out port
(see scripts/scan_view.py)."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import gate_netlist  # noqa: E402
import scan_view  # noqa: E402

DESIGN = "geometry_engine"
CLOCK_PORTS = ("clk", "clk_axi")
RESET_PORTS = ("rst_n", "rst_axi_n")
MISSES_SHOWN = 10

# Port groups of the report, in the order of the interface page
GROUPS = [("vin", "vin_"), ("vout", "vout_"), ("axi", "axi_"), ("sts", "sts_"), ("scan", "scan_"),
          ("test", "test_mode"), ("reset", "rst_")]

# The comparison of each port: what the model's arc is, and whether the
# check judges it. The model has one clock-to-output arc an output, the
# longest path, and the resets' bound ignores clock latency, which no arc
# can carry; both are reported and not judged.
KINDS = {
    ("input", "max"): ("setup", True),
    ("input", "min"): ("hold", True),
    ("output", "max"): ("clock-to-output, longest", True),
    ("output", "min"): ("clock-to-output, shortest", False),
}


class Failure(Exception):
    pass


def group_of(name):
    for group, prefix in GROUPS:
        if name.startswith(prefix):
            return group
    return "other"


def microns(value, units):
    return round(value / units, 4)


# physical view
def read_lef(path):
    size = None
    pins = defaultdict(lambda: defaultdict(set))
    supplies = set()
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, in_obs = words[1], False
            pins[pin]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(word), 4) for word in words[1:5])
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if pin is not None:
                pins[pin][layer].add(box)
            elif in_obs:
                obstructions[layer].append(box)
            else:
                raise Failure(f"{path.name}: RECT outside a pin or OBS: {line.strip()}")
    if size is None:
        raise Failure(f"{path.name}: no SIZE")
    return size, pins, supplies, obstructions


# DEF orientations as maps of a shape's offset from the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, routing_layers):
    units = None
    die = None
    pins = defaultdict(lambda: defaultdict(set))
    used = defaultdict(int)
    section = None
    statement = []
    wire = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)")

    def pin_statement(words):
        name = words[1]
        shapes = []
        pins[name]
        for index, word in enumerate(words):
            if word == "PORT":
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                shapes.append((layer, numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in ORIENT:
                    raise Failure(f"{path.name}: pin {name} has orientation {orient}")
                for layer, (x1, y1, x2, y2) in shapes:
                    ax, ay = ORIENT[orient](x1, y1)
                    bx, by = ORIENT[orient](x2, y2)
                    box = (microns(x + min(ax, bx), units), microns(y + min(ay, by), units),
                           microns(x + max(ax, bx), units), microns(y + max(ay, by), units))
                    pins[name][layer].add(box)

    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(microns(value, units) for value in numbers[:4])
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    statement = []
                statement += words
                if words[-1] == ";":
                    pin_statement(statement)
            else:
                for layer in wire.findall(line):
                    if layer in routing_layers:
                        used[layer] += 1
    if units is None or die is None:
        raise Failure(f"{path.name}: no UNITS or DIEAREA")
    return die, pins, used


def routing_layers_of(tech_lef):
    """Routing layers in order, with the largest spacing that each one's rules ask for."""
    layers = {}
    name = None
    in_table = in_quotes = False
    for line in tech_lef.read_text().splitlines():
        line = line.split("#")[0]
        quoted = in_quotes or '"' in line
        in_quotes ^= line.count('"') % 2 == 1
        if quoted:
            continue
        words = line.replace(";", " ").split()
        if line.split()[:1] == ["LAYER"] and len(line.split()) == 2:
            name, in_table = words[1], False
        elif words[:1] == ["END"] and words[1:] == [name]:
            name = None
        elif words[:2] == ["TYPE", "ROUTING"] and name:
            layers.setdefault(name, 0.0)
        elif name in layers and words[:1] == ["SPACING"]:
            layers[name] = max(layers[name], float(words[1]))
        elif name in layers and words[:1] == ["SPACINGTABLE"]:
            in_table = True
        elif name in layers and in_table and words[:1] == ["WIDTH"]:
            layers[name] = max([layers[name]] + [float(word) for word in words[2:]])
        if ";" in line:
            in_table = False
    if not layers:
        raise Failure(f"{tech_lef}: no routing layer")
    return layers


# Coordinates in units of 0.1 nm, so that a LEF's microns are exact
SCALE = 10000


def scaled(box):
    return tuple(round(value * SCALE) for value in box)


def in_microns(box):
    x1, y1, x2, y2 = (f"{value / SCALE:.4f}".rstrip("0").rstrip(".") for value in box)
    return f"({x1}, {y1}) to ({x2}, {y2})"


def uncovered(outline, boxes):
    """The parts of the outline that no box covers, as rectangles.

    The outline is cut into columns at every box edge. In each column the
    boxes across it are kept sorted by their lower edge, and a free span
    grows into the next column while it stays free there.
    """
    x1, y1, x2, y2 = outline
    starts, ends = defaultdict(list), defaultdict(list)
    for box in boxes:
        box = (max(box[0], x1), max(box[1], y1), min(box[2], x2), min(box[3], y2))
        if box[0] < box[2] and box[1] < box[3]:
            starts[box[0]].append(box)
            ends[box[2]].append(box)
    edges = sorted({x1, x2} | set(starts) | set(ends))
    active = []
    gaps, growing = [], {}
    for left, right in zip(edges, edges[1:]):
        for box in ends.get(left, []):
            active.remove((box[1], box[3]))
        for box in starts.get(left, []):
            bisect.insort(active, (box[1], box[3]))
        free = []
        bottom = y1
        for low, high in active:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
            if bottom >= y2:
                break
        if bottom < y2:
            free.append((bottom, y2))
        still = {span: growing.pop(span, left) for span in free}
        gaps += [(start, low, left, high) for (low, high), start in growing.items()]
        growing = still
    gaps += [(start, low, x2, high) for (low, high), start in growing.items()]
    return gaps


def check_coverage(size, pins, supplies, obstructions, spacings, layers):
    """Each layer obstructed over the outline, but for an opening at each signal pin.

    An opening is the pin's shape widened by its layer's largest spacing and
    must reach the edge of the outline.
    """
    lines, problems = [], []
    outline = scaled((0, 0) + size)
    for layer in layers:
        if layer not in spacings:
            problems.append(f"{layer} is not a routing layer of the technology")
            continue
        margin = round(spacings[layer] * SCALE)
        layer_obstructions = [scaled(box) for box in obstructions[layer]]
        openings, blocked, inside = [], [], []
        for name in sorted(pins):
            for box in sorted(pins[name].get(layer, ())):
                if name in supplies:
                    problems.append(f"supply pin {name} is on {layer}, which must be obstructed")
                    continue
                x1, y1, x2, y2 = scaled(box)
                opening = (max(x1 - margin, outline[0]), max(y1 - margin, outline[1]),
                           min(x2 + margin, outline[2]), min(y2 + margin, outline[3]))
                openings.append(opening)
                if opening[0] > outline[0] and opening[1] > outline[1] \
                        and opening[2] < outline[2] and opening[3] < outline[3]:
                    inside.append(name)
                blocking = [obstruction for obstruction in layer_obstructions
                            if obstruction[0] < opening[2] and obstruction[2] > opening[0]
                            and obstruction[1] < opening[3] and obstruction[3] > opening[1]]
                if blocking:
                    blocked.append((name, blocking[0]))
        if inside:
            problems.append(f"{len(inside)} pins on {layer} lie over {spacings[layer]:g} um inside the outline,"
                            f" out of reach from outside, such as {inside[0]}")
        if blocked:
            name, box = blocked[0]
            problems.append(f"{len(blocked)} of the {len(openings)} signal pins on {layer} have an obstruction"
                            f" within {spacings[layer]:g} um, such as {name}, {in_microns(box)}")

        gaps = uncovered(outline, layer_obstructions + openings)
        text = f" {len(openings)} pin openings of {spacings[layer]:g} um around the pin" if openings else ""
        if gaps:
            area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for gap in gaps) / SCALE ** 2
            largest = max(gaps, key=lambda gap: (gap[2] - gap[0]) * (gap[3] - gap[1]))
            count = f"{len(gaps)} gap{'s' if len(gaps) > 1 else ''}"
            lines.append(f"{layer}: {count} over {area:.2f} um2 ({100 * area / (size[0] * size[1]):.2f}%"
                         f" of the outline){' outside' + text if text else ''}")
            problems.append(f"{layer} has {count} in its obstructions outside the pin openings,"
                            f" {area:.2f} um2, the largest {in_microns(largest)}")
        else:
            lines.append(f"{layer}: obstructed over the outline{' but' + text if text else ''}")
    return lines, problems


def check_physical(lef_file, def_file, tech_lef, obstructed_layers):
    lines, problems = [], []
    size, lef_pins, supplies, obstructions = read_lef(lef_file)
    spacings = routing_layers_of(tech_lef)
    layers = list(spacings)
    die, def_pins, used = read_def(def_file, set(layers))

    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"size: LEF {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um"
                 f" from ({die[0]:.3f}, {die[1]:.3f})")
    if die[:2] != (0, 0) or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        problems.append("abstract size differs from the die")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    lines.append(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF")
    for name in missing:
        problems.append(f"pin {name} is in the DEF, not in the LEF")
    for name in extra:
        problems.append(f"pin {name} is in the LEF, not in the DEF")

    moved = []
    by_layer = defaultdict(int)
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[name], def_pins[name]
        for layer in lef_shapes:
            by_layer[layer] += 1
        if set(lef_shapes) != set(def_shapes):
            problems.append(f"pin {name} is on {' '.join(sorted(lef_shapes))} in the LEF,"
                            f" {' '.join(sorted(def_shapes))} in the DEF")
        elif any(lef_shapes[layer] != def_shapes[layer] for layer in lef_shapes):
            moved.append(name)
    lines.append("pin layers in the LEF: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    if moved:
        problems.append(f"{len(moved)} pins have other shapes in the LEF than in the DEF, such as {moved[0]}")

    outside = [layer for layer, boxes in obstructions.items()
               if any(box[0] < -0.001 or box[1] < -0.001 or box[2] > size[0] + 0.001 or box[3] > size[1] + 0.001
                      for box in boxes)]
    if outside:
        problems.append(f"obstructions outside the abstract on {' '.join(outside)}")
    lines.append("routing layers with wires in the DEF: "
                 + ", ".join(f"{layer} {used[layer]}" for layer in layers if used[layer]))
    lines.append("routing layers with obstructions in the LEF: "
                 + ", ".join(f"{layer} {len(obstructions[layer])}" for layer in layers if obstructions[layer]))
    for layer in layers:
        if used[layer] and not obstructions[layer]:
            problems.append(f"{layer} carries wires in the DEF and has no obstruction in the LEF")

    coverage_lines, coverage_problems = check_coverage(size, lef_pins, supplies, obstructions, spacings,
                                                       obstructed_layers)
    return lines + coverage_lines, problems + coverage_problems


# timing views
def run_side(args, side, corner):
    log_file = args.out / f"{side}_{corner}.log"
    environment = dict(os.environ, SIDE=side, CORNER=corner, VIEWS_DIR=str(args.views_dir),
                       LIB_DIR=str(args.lib_dir), WORK_DIR=str(args.out))
    command = [args.openroad, "-no_init", "-exit", str(HERE / "check_views.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return side, corner, None, f"timed out after {args.timeout} s"
    log_file.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-2:]
        return side, corner, None, f"openroad exited {result.returncode}: {' / '.join(tail)}"
    errors = [line for line in result.stdout.splitlines() if line.startswith(("[ERROR", "Error"))]
    if errors:
        return side, corner, None, errors[0]

    ports = {"derated": {}, "nominal": {}}
    latency = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["port"]:
            if len(words) != 8 or words[1] not in ports or words[4:7:2] != ["max", "min"]:
                return side, corner, None, f"unread line: {line}"
            values = [None if value == "none" else float(value) for value in (words[5], words[7])]
            ports[words[1]][words[2]] = (words[3], values[0], values[1])
        elif words[:1] == ["latency"]:
            latency[words[1]] = {key: float(value) for key, value in zip(words[2::2], words[3::2])}
    if not ports["nominal"] or len(ports["derated"]) != len(ports["nominal"]):
        return side, corner, None, "no port lines"
    if side == "flat" and set(latency) != set(CLOCK_PORTS):
        return side, corner, None, "no latency lines"
    # an SDC or SPEF that names what the design lacks
    unmatched = [line for line in result.stdout.splitlines() if line.startswith("[WARNING") and "not found" in line]
    return side, corner, {"ports": ports, "latency": latency, "unmatched": unmatched}, ""


def clock_tree_paths(lib_file):
    found = {}
    pin = None
    kind = None
    for line in lib_file.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, kind = match.group(1), None
        match = re.match(r"\s*timing_type\s*:\s*(\w+_clock_tree_path)", line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*values\("([-\d.]+)"\)', line)
        if match and kind and pin in CLOCK_PORTS:
            # the rising edge's table comes first
            found.setdefault((pin, kind), float(match.group(1)))
            kind = None
    return found


def compare(corner, model, flat, tolerance):
    lines, problems, misses = [], [], []
    largest = (0.0, "")
    for label in ("nominal", "derated"):
        model_ports, flat_ports = model["ports"][label], flat["ports"][label]
        if label == "nominal":
            for name in sorted(set(flat_ports) - set(model_ports)):
                problems.append(f"{corner}: port {name} of the block is missing at the model's top level")
            for name in sorted(set(model_ports) - set(flat_ports)):
                problems.append(f"{corner}: port {name} of the model is not a port of the block")

        worst = {}
        untimed = [name for name in sorted(set(model_ports) & set(flat_ports))
                   if model_ports[name][1:] == flat_ports[name][1:] == (None, None)]
        for name in sorted(set(model_ports) & set(flat_ports)):
            direction, *model_values = model_ports[name]
            flat_direction, *flat_values = flat_ports[name]
            if direction != flat_direction:
                problems.append(f"{corner}: {name} is an {direction} of the model, an {flat_direction} of the block")
                continue
            for kind, model_slack, flat_slack in zip(("max", "min"), model_values, flat_values):
                what, judged = KINDS[(direction, kind)]
                if name in RESET_PORTS:
                    what, judged = "reset bound", False
                if model_slack is None and flat_slack is None:
                    continue
                if model_slack is None or flat_slack is None:
                    if label == "nominal":
                        side = "model" if model_slack is None else "block"
                        problems.append(f"{corner}: {name} {what} has no path in the {side}")
                    continue
                # positive: the model reads the port easier than the block
                difference = model_slack - flat_slack
                key = (group_of(name), what)
                if key not in worst or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, name, judged)
                if label == "nominal" and judged and abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {what}")
                if label == "nominal" and judged and abs(difference) > tolerance:
                    misses.append((abs(difference), f"{corner}: {name} {what}: model slack {model_slack:.1f} ps,"
                                   f" block {flat_slack:.1f} ps, {difference:+.1f} ps"))

        lines.append(f"{corner} {label}: model slack less block slack, the largest of each group (ps)")
        if untimed:
            lines.append(f"  no path at either level: {' '.join(untimed)}")
        for (group, what), (difference, name, judged) in sorted(worst.items()):
            mark = "" if judged else "  (not judged)"
            lines.append(f"  {group:<6}{what:<27}{difference:+8.1f}  {name}{mark}")

    lines.append(f"{corner}: largest judged difference {largest[0]:+.1f} ps ({largest[1]}),"
                 f" tolerance {tolerance:.1f} ps")
    misses.sort(reverse=True)
    problems += [text for _, text in misses[:MISSES_SHOWN]]
    if len(misses) > MISSES_SHOWN:
        problems.append(f"{corner}: {len(misses) - MISSES_SHOWN} more comparisons beyond the tolerance")

    trees = model["tree"]
    for clock in CLOCK_PORTS:
        arrival = flat["latency"][clock]
        shortest = trees.get((clock, "min_clock_tree_path"))
        longest = trees.get((clock, "max_clock_tree_path"))
        if shortest is None or longest is None:
            problems.append(f"{corner}: the model has no clock tree path on {clock}")
            continue
        lines.append(f"{corner} {clock}: model clock tree path {shortest:.1f} to {longest:.1f} ps;"
                     f" block registers {arrival['earliest']:.1f} to {arrival['latest']:.1f} ps,"
                     f" mean {arrival['mean']:.1f} ps, over {arrival['pins']:.0f} pins")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", type=Path, default=os.environ.get("VIEWS_DIR", "build/views"))
    parser.add_argument("--lib-dir", type=Path, default=os.environ.get("LIB_DIR", "build/lib"))
    parser.add_argument("--layout-dir", type=Path, default=os.environ.get("LAYOUT_DIR", "build/layout"),
                        help="folder of the routed final.def")
    parser.add_argument("--scan-view", type=Path,
                        help="scan chain view, by default geometry_engine_scan.tsv in the views folder")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--obstructed-layers", nargs="+", required=True,
                        help="layers that the abstract must obstruct over the outline, but at the pins")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=25.0,
                        help="ps between model and block, without on-chip variation")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.scan_view is None:
        args.scan_view = args.views_dir / f"{DESIGN}_scan.tsv"

    lines = [
        "# generated by scripts/check_views.py",
        f"views {args.views_dir}, routed layout {args.layout_dir / 'final.def'}",
        f"tolerance {args.tolerance:.1f} ps on setup, hold and the longest clock-to-output, without on-chip variation",
        "",
    ]
    problems = []

    physical_lines, physical_problems = [], []
    try:
        physical_lines, physical_problems = check_physical(args.views_dir / f"{DESIGN}.lef",
                                                           args.layout_dir / "final.def", args.tech_lef,
                                                           args.obstructed_layers)
    except (Failure, OSError, ValueError, IndexError) as error:
        physical_problems = [f"abstract not read: {error}"]
    lines += physical_lines + [""]
    problems += physical_problems

    sessions = [(side, corner) for corner in args.corners for side in ("model", "flat")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = pool.map(lambda job: run_side(args, *job), sessions)
        # the scan chain view against the chains traced in the views' netlist,
        # while the timing sessions run
        try:
            scan_lines, scan_problems = scan_view.compare(args.scan_view, args.views_dir / f"{DESIGN}.v",
                                                          shown=MISSES_SHOWN)
        except (scan_view.ViewError, gate_netlist.NetlistError, OSError, ValueError) as error:
            scan_lines, scan_problems = [], [f"scan: view not read: {error}"]
        results = list(pending)
    lines += scan_lines + [""]
    problems += scan_problems
    found = {}
    for side, corner, data, problem in results:
        if data is None:
            problems.append(f"{corner}: {side} side failed: {problem}")
            continue
        found[(side, corner)] = data
        if data["unmatched"]:
            problems.append(f"{corner}: {side} side has {len(data['unmatched'])} warnings of names not found,"
                            f" such as {data['unmatched'][0]}")

    for corner in args.corners:
        model, flat = found.get(("model", corner)), found.get(("flat", corner))
        if model is None or flat is None:
            continue
        lib_file = args.views_dir / f"{DESIGN}_{corner}.lib"
        model["tree"] = clock_tree_paths(lib_file)
        corner_lines, corner_problems = compare(corner, model, flat, args.tolerance)
        lines += corner_lines + [""]
        problems += corner_problems

    for problem in problems:
        lines.append(f"FAIL: {problem}")
    lines.append(f"result: {'FAIL, ' + str(len(problems)) + ' problems' if problems else 'pass'}")
    report = args.out / "views_check.rpt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
