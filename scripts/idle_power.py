#!/usr/bin/env python3
"""Standard-cell power at the slow corner with the stream idle after a draw, against full load."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import kit_models  # noqa: E402
from check_scan_chains import Nets  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "power_window_tb.sv"
BENCH = ROOT / "tb" / "geometry_engine_tb.sv"
STA_SCRIPT = ROOT / "scripts" / "idle_power.tcl"
SCOPE = "power_window_tb/bench/dut"
CLOCK_PORTS = ("clk", "clk_axi")
MACRO_MASTERS = ("fakeregfile_64x64", "fakeram7_128x64")
MIN_ANNOTATED = 0.95
SUM_TOLERANCE = 0.005
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUPPLY_V = 0.63
CLOCK_PERIOD_PS = 1250
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Each run stops at one window edge; a window is the later run's activity
# less the earlier one's.
WINDOWS = {"full load": ("load_start", "load_end"), "idle": ("idle_start", "end")}
STOPS = ["load_start", "load_end", "idle_start", "end"]


class Failure(Exception):
    pass


# workload case
def count_vertices(expect_file):
    beats = []
    for line in Path(expect_file).read_text().splitlines():
        word = line.split("//")[0].strip()
        if word and word[:2] == "00":
            beats.append(int(word, 16))
    markers = sum(1 for index in range(1, len(beats), 2) if (beats[index] >> 98) & 1)
    return len(beats) // 2 - markers, markers


# netlist of a routed layout
def write_netlist(args):
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in args.liberty),
                       POWER_LEFS=" ".join(str(path) for path in args.lefs), POWER_DEF=str(args.def_file),
                       POWER_NETLIST=str(args.netlist))
    log_file = args.out / "netlist.log"
    args.netlist.unlink(missing_ok=True)
    with open(log_file, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(STA_SCRIPT)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment)
    sections = read_sections(log_file, ("layout", "end"))
    if result.returncode != 0 or not args.netlist.is_file():
        raise Failure(f"no netlist from {args.def_file}, see {log_file}")
    instances = None
    left_out = {}
    for line in sections["layout"]:
        words = line.split()
        if len(words) == 2 and words[0] == "instances":
            instances = int(words[1])
        elif len(words) == 3 and words[0] == "left_out":
            left_out[words[1]] = int(words[2])
        elif line.strip():
            raise Failure(f"{log_file}: unparsed layout line: {line}")
    if instances is None:
        raise Failure(f"{log_file}: no instance count")
    logic = [master for master in left_out if not PHYSICAL_ONLY.match(master)]
    if logic:
        raise Failure(f"{args.def_file}: cells without a timing view, such as {logic[0]} "
                      f"({left_out[logic[0]]} instances)")
    return instances, sum(left_out.values())


# simulation
def build(args, module, out):
    masters = {master for master, _, _ in module.instances}
    macro_ports = kit_models.module_ports(args.models)
    cells = kit_models.models_for(masters - set(macro_ports), out / "cell_models.v", args.stdcell,
                                  kit_sequential=False)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "power_window_tb",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "-Mdir", str(out / "obj"),
               str(BENCH), str(HARNESS), str(args.netlist), *cells, *[str(path) for path in args.models]]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"the bench did not build, see {out / 'build.log'}")
    return cells


def simulate(args, out, stop):
    saif = out / f"{stop}.saif"
    saif.unlink(missing_ok=True)
    command = [str(out / "obj" / "Vpower_window_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
               "+test=workload", f"+cases={args.cases}", f"+stop={stop}", f"+saif={saif}",
               f"+load_first={args.load_first}", f"+load_last={args.load_last}",
               f"+idle_settle={args.idle_settle}"]
    log_file = out / f"{stop}.log"
    with open(log_file, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    return check_run(out, stop, result.returncode)


def check_run(out, stop, returncode):
    log_file = out / f"{stop}.log"
    saif = out / f"{stop}.saif"
    text = log_file.read_text()
    marks = {}
    for match in re.finditer(r"^POWER_MARK (\w+) cycle (\d+) time (\d+) sts_idle (\S+) vertices (\d+) beats (\d+)",
                             text, re.M):
        marks[match.group(1)] = {"cycle": int(match.group(2)), "time": int(match.group(3)),
                                 "sts_idle": match.group(4), "vertices": int(match.group(5)),
                                 "beats": int(match.group(6))}
    if returncode != 0 or "BENCH FAIL" in text:
        raise Failure(f"the run to {stop} failed, see {log_file}")
    if stop not in marks:
        raise Failure(f"the run to {stop} never reached it, see {log_file}")
    if stop == "end" and "BENCH PASS" not in text:
        raise Failure(f"the workload did not pass, see {log_file}")
    if not saif.is_file():
        raise Failure(f"the run to {stop} wrote no activity, see {log_file}")
    return marks


# activity
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")


def difference(early, late, out_file):
    """Activity between the ends of two runs of one simulation, and the
    toggles of the nets in the design's own scope. Both files come from one
    binary, so their lines pair up one for one."""
    nets = 0
    scope = []
    toggles = {}
    with open(early) as first, open(late) as second, open(out_file, "w") as out:
        duration = None
        for number, (a, b) in enumerate(zip(first, second), 1):
            a = a.rstrip("\n")
            b = b.rstrip("\n")
            net_a = NET_LINE.match(a)
            net_b = NET_LINE.match(b)
            if net_a and net_b:
                name = net_b.group(2)
                if net_a.group(2) != name:
                    raise Failure(f"{late} line {number}: {name} against {net_a.group(2)} in {early}")
                high = int(net_b.group(4)) - int(net_a.group(4))
                count = int(net_b.group(5)) - int(net_a.group(5))
                if duration is None or not 0 <= high <= duration or count < 0:
                    raise Failure(f"{late} line {number}: activity of {name} goes back against {early}")
                out.write(f"{net_b.group(1)}({name} (T0 {duration - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {count}))\n")
                if scope[-1:] == [""] and "/".join(scope[:-1]) == SCOPE:
                    toggles[name.replace("\\", "")] = count
                nets += 1
                continue
            span_a = DURATION_LINE.match(a)
            span_b = DURATION_LINE.match(b)
            if span_a and span_b:
                duration = int(span_b.group(1)) - int(span_a.group(1))
                if duration <= 0:
                    raise Failure(f"{late} ends no later than {early}")
                out.write(f"(DURATION {duration})\n")
                continue
            if a != b or net_a or net_b:
                raise Failure(f"{late} line {number} does not pair with {early}: {b[:80]}")
            words = b.split()
            if words[:1] == ["(INSTANCE"] and len(words) == 2:
                scope.append(words[1])
            elif words == ["(NET"]:
                scope.append("")
            elif words == [")"] and scope:
                scope.pop()
            out.write(b + "\n")
        if first.readline() or second.readline():
            raise Failure(f"{early} and {late} differ in length")
    if duration is None or nets == 0:
        raise Failure(f"{late}: no duration or no nets")
    return duration, nets, toggles


# power
NUMBER = r"([-+0-9.eE]+)"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
GROUP_LINE = re.compile(rf"^({'|'.join(GROUPS)})\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")
INSTANCE_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)$")
SECTIONS = ("annotation", "unannotated", "pin activity", "power", "instances", "port nets", "end")
UNANNOTATED_LINE = re.compile(r"^Found (\d+) unannotated drivers\.$")


def run_sta(args, window, log_file):
    # toggle rate of every net, for the check of each pin's activity
    densities = log_file.with_suffix(".densities")
    with open(densities, "w") as out:
        for net, count in window["toggles"].items():
            out.write(f"{net} {count / (window['duration'] * 1e-12):.6e}\n")
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in args.liberty),
                       POWER_NETLIST=str(args.netlist), POWER_TOP=args.top, POWER_SDC=str(args.sdc),
                       POWER_SAIF=str(window["saif"]), POWER_SCOPE=SCOPE, POWER_DENSITIES=str(densities),
                       POWER_MACROS=" ".join(MACRO_MASTERS),
                       POWER_SPEF=str(args.spef) if args.spef else "")
    with open(log_file, "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(STA_SCRIPT)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise Failure(f"timing analysis failed, see {log_file}")
    return read_sta(log_file, args.spef is not None)


def read_sections(log_file, names):
    sections = defaultdict(list)
    current = None
    for line in Path(log_file).read_text().splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = []
        elif current:
            sections[current].append(line)
    missing = [name for name in names if name not in sections]
    if missing:
        raise Failure(f"{log_file}: sections missing: {', '.join(missing)}")
    return sections


def read_sta(log_file, parasitics):
    sections = read_sections(log_file, SECTIONS + (("parasitics",) if parasitics else ()))

    counts = {}
    for line in sections["annotation"]:
        match = ANNOTATION_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated"):
            raise Failure(f"{log_file}: unparsed annotation line: {line}")
    unannotated = [line.split()[-1] for line in sections["unannotated"]
                   if line.startswith(" ") and len(line.split()) == 1]

    checked = None
    macro_loads = None
    disagreements = []
    for line in sections["pin activity"]:
        words = line.split()
        if words[:1] == ["checked"] and len(words) == 2:
            checked = int(words[1])
        elif words[:2] == ["macro", "loads"] and len(words) == 3:
            macro_loads = int(words[2])
        elif words[:1] in (["missing"], ["differs"], ["unknown"]):
            disagreements.append(words)
        elif line.strip():
            raise Failure(f"{log_file}: unparsed pin activity line: {line}")
    if not checked or macro_loads is None:
        raise Failure(f"{log_file}: no pin activity checked")
    if disagreements:
        first = disagreements[0]
        detail = (f"{first[1]} has {float(first[3]):.4g} toggles a second, its net {first[2]} "
                  f"{float(first[4]):.4g} in the activity file" if first[0] == "differs"
                  else f"no activity for {first[1]} on net {first[2]}")
        raise Failure(f"{log_file}: {len(disagreements)} of {checked} pins do not carry their net's activity, "
                      f"such as {detail}")

    groups = {}
    for line in sections["power"]:
        match = GROUP_LINE.match(line)
        if match:
            groups[match.group(1)] = [float(match.group(k)) for k in range(2, 6)]
    if set(groups) != set(GROUPS):
        raise Failure(f"{log_file}: power groups missing, found {sorted(groups)}")

    instances = {}
    for line in sections["instances"]:
        match = INSTANCE_LINE.match(line)
        if match:
            # brackets in names come back escaped
            instances[re.sub(r"\\(.)", r"\1", match.group(5))] = [float(match.group(k)) for k in range(1, 5)]
        elif line.strip() and not re.match(r"^\s*(Internal|Power|-+$)", line):
            raise Failure(f"{log_file}: unparsed instance line: {line}")

    loads = {}
    units = {}
    for line in sections["port nets"]:
        words = line.split()
        if len(words) == 2 and words[0] in ("time", "capacitance", "resistance", "voltage", "current", "power",
                                            "distance"):
            units[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "port":
            try:
                loads[re.sub(r"\\(.)", r"\1", words[1])] = float(words[2]) * 1e-15
            except ValueError:
                raise Failure(f"{log_file}: {line.strip()}")
        elif line.strip():
            raise Failure(f"{log_file}: unparsed port line: {line}")
    if units.get("capacitance") != "1fF" or not loads:
        raise Failure(f"{log_file}: no port loads in fF")

    # drivers without extracted wires
    drivers = None
    wireless = []
    for line in sections.get("parasitics", []):
        match = UNANNOTATED_LINE.match(line.strip())
        if match:
            drivers = int(match.group(1))
        elif line.startswith(" ") and len(line.split()) == 1:
            wireless.append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip() and not line.startswith("Found 0 partially unannotated drivers."):
            raise Failure(f"{log_file}: unparsed parasitics line: {line}")
    if parasitics and drivers != len(wireless):
        raise Failure(f"{log_file}: {drivers} drivers without parasitics, {len(wireless)} listed")
    return counts, unannotated, groups, instances, loads, wireless, checked, macro_loads


# netlist
def classify(module, directions):
    """Kind of every instance: clock gate, flop or latch, clock buffer, macro
    or logic, with the clock port and the number of gates in front of each
    gate, register and clock buffer."""
    nets = Nets(module)
    drivers = {}
    for name in module.ports:
        if module.ports[name][0] == "input":
            for bit in gate_netlist.port_bits(module, name):
                drivers[nets.find(bit)] = ("port", bit)
    pins_of = {}
    for master, name, pins in module.instances:
        pins_of[name] = (master, pins)
        for pin, connected in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                for net in connected:
                    drivers[nets.find(net)] = ("cell", name)

    clock_buffers = set()

    def clock_source(name, pin="CLK"):
        master, pins = pins_of[name]
        gates = 0
        net = nets.find(pins[pin][0]) if pins.get(pin) else None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return "undriven", gates
            if driver[0] == "port":
                return driver[1], gates
            driver_master, driver_pins = pins_of[driver[1]]
            if driver_master.startswith("ICG"):
                gates += 1
                net = nets.find(driver_pins["CLK"][0])
            elif set(driver_pins) == {"A", "Y"}:
                clock_buffers.add(driver[1])
                net = nets.find(driver_pins["A"][0])
            else:
                return "logic", gates
        return "undriven", gates

    kinds = {}
    for master, name, pins in module.instances:
        if master in MACRO_MASTERS:
            kinds[name] = ("macro", None, 0)
        elif master.startswith("ICG"):
            kinds[name] = ("clock gate", *clock_source(name))
        elif "CLK" in pins:
            kinds[name] = ("register", *clock_source(name))
        else:
            kinds[name] = ("logic", None, 0)
    for name in clock_buffers:
        kinds[name] = ("clock buffer", *clock_source(name, "A"))
    return kinds


def floating_pins(module, names):
    """The pins that OpenSTA names that drive no other pin."""
    fanout = defaultdict(int)
    for _, _, pins in module.instances:
        for connected in pins.values():
            for net in connected:
                fanout[net] += 1
    for port in module.ports:
        for bit in gate_netlist.port_bits(module, port):
            fanout[bit] += 1
    pins_of = {name: pins for _, name, pins in module.instances}

    found = set()
    for pin in names:
        name, port = pin.rsplit("/", 1)
        bit = None
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            port, bit = match.group(1), int(match.group(2))
        if name not in pins_of:
            continue
        connected = pins_of[name].get(port, [])
        if bit is not None:
            connected = connected[len(connected) - 1 - bit:len(connected) - bit] if bit < len(connected) else []
        if not connected or fanout[connected[0]] <= 1:
            found.add(pin)
    return found


def part_of(kind):
    what, source, gates = kind
    if what in ("clock gate", "register", "clock buffer"):
        feed = "ungated" if gates == 0 else "gated"
        return f"{what}s on {feed} {source}"
    return {"logic": "other logic"}.get(what, what)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[match.group(1)] if match else "other"


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("u_") and "." in name and not head.endswith("_gate"):
        return head
    # cells that the layout added, by their name (clkbuf, hold, rebuffer)
    added = re.match(r"^[a-z]+(_[a-z]+)*", name)
    return f"top level, {added.group(0)}" if added else "top level"


def stem_of(name):
    stem = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$.*$", "", stem)


def table(title, rows, cells=True):
    lines = [title, f"  {'':34s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}"
             + ("   cells" if cells else "")]
    for label, values, count in rows:
        text = f"  {label:34s} " + " ".join(f"{value * 1e3:9.4f}" for value in values)
        if cells:
            text += f" {count:7d}"
        lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=None,
                        help="gate-level netlist (default: the synthesized one)")
    parser.add_argument("--def", dest="def_file", type=Path, default=None,
                        help="routed layout to write the netlist from, instead of --netlist")
    parser.add_argument("--spef", type=Path, default=None, help="extracted parasitics at SS for the netlist")
    parser.add_argument("--top", default="geometry_engine")
    parser.add_argument("--out", type=Path, default=None, help="folder for the runs (build/idle_power/NETLIST)")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases/lanes2")
    parser.add_argument("--lib-dir", type=Path, default=ROOT / "build/lib", help="restricted Liberty files")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/constraints/geometry_engine_func.sdc")
    parser.add_argument("--stdcell", default=None, help="the kit's Verilog cell models")
    parser.add_argument("--limit", type=float, default=0.15,
                        help="highest idle to full-load ratio (the specification's 15%%)")
    parser.add_argument("--load-first", type=int, default=100, help="output vertex that opens the full-load window")
    parser.add_argument("--load-last", type=int, default=None,
                        help="output vertex that closes it (default: 100 before the last)")
    parser.add_argument("--idle-settle", type=int, default=100,
                        help="cycles from the last output beat to the idle window")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    if args.def_file and args.netlist:
        parser.error("give --netlist or --def, not both")
    stem = args.def_file.stem if args.def_file else (args.netlist or Path("geometry_engine")).stem
    args.out = (args.out or ROOT / "build/idle_power" / stem).resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.def_file:
        args.def_file = args.def_file.resolve()
        args.netlist = args.out / f"{args.def_file.stem}.v"
        args.lefs = [platform / "lef/asap7_tech_1x_201209.lef",
                     *sorted(args.lib_dir.resolve().glob("asap7sc7p5t_28_*_1x.lef")),
                     *[platform / "lef" / f"{name}.lef" for name in MACRO_MASTERS]]
    else:
        args.netlist = (args.netlist or ROOT / "build/synth/geometry_engine.v").resolve()
    args.spef = args.spef.resolve() if args.spef else None
    args.cases = args.cases.resolve()
    args.models = sorted((ROOT / "rtl/models").glob("*.v"))
    args.liberty = sorted(args.lib_dir.resolve().glob("asap7sc7p5t_*_SS.lib")) + \
        [platform / "lib/NLDM" / f"{name}.lib" for name in MACRO_MASTERS]
    args.threads = max(1, min(args.threads, 4))

    try:
        return measure(args)
    except (Failure, gate_netlist.NetlistError, OSError) as error:
        print(f"idle_power: FAIL: {error}", file=sys.stderr)
        return 1


def measure(args):
    inputs = [args.sdc, *args.liberty, *args.models]
    inputs += [args.def_file, *args.lefs] if args.def_file else [args.netlist]
    inputs += [args.spef] if args.spef else []
    missing = [str(path) for path in inputs if not path.is_file()]
    if len(args.liberty) < 3 + len(MACRO_MASTERS):
        missing.append(f"SS Liberty in {args.lib_dir} (make libs)")
    if args.def_file and len(args.lefs) < 4 + len(MACRO_MASTERS):
        missing.append(f"cell LEFs in {args.lib_dir} (make libs)")
    if missing:
        raise Failure(f"missing inputs: {', '.join(missing)}")
    vertices, markers = count_vertices(args.cases / "workload.expect.hex")
    if markers != 1:
        raise Failure(f"the workload has {markers} marker records, one draw expected")
    if args.load_last is None:
        args.load_last = vertices - 100
    if not 0 < args.load_first < args.load_last < vertices:
        raise Failure(f"full-load window {args.load_first} to {args.load_last} is not inside {vertices} vertices")

    lines = []
    if args.def_file:
        placed, left_out = write_netlist(args)
        lines.append(f"netlist {args.netlist} from {args.def_file}: {placed} instances, {left_out} "
                     f"fill, tap and decap cells left out")
    module = gate_netlist.read(args.netlist, args.top)
    if args.def_file and len(module.instances) + left_out != placed:
        raise Failure(f"{args.netlist} has {len(module.instances)} instances, the layout {placed - left_out} "
                      f"without its physical-only cells")
    digest = hashlib.md5(args.netlist.read_bytes()).hexdigest()
    lines.append(f"netlist {args.netlist.name}: {len(module.instances)} instances, MD5 {digest}")
    lines.append(f"parasitics: {args.spef if args.spef else 'none, pin loads and the SDC loads only'}")
    print(f"idle_power: {args.netlist.name}, {len(module.instances)} instances; full load from output vertex "
          f"{args.load_first} to {args.load_last} of {vertices}, idle from {args.idle_settle} cycles after "
          f"the draw's marker record to the end of the bench's quiet spell")

    # simulation and activity
    cells = build(args, module, args.out)
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = dict(zip(STOPS, pool.map(lambda stop: simulate(args, args.out, stop), STOPS)))
    marks = results["end"]
    for stop, run_marks in results.items():
        for name, mark in run_marks.items():
            if name != "end" and marks.get(name) != mark:
                raise Failure(f"the run to {stop} saw {name} at cycle {mark['cycle']}, the full run at "
                              f"{marks.get(name, {}).get('cycle')}: the runs are not repeatable")
    if marks["idle_start"]["sts_idle"] != "1":
        raise Failure(f"sts_idle is {marks['idle_start']['sts_idle']} when the idle window opens")

    windows = {}
    for window, (first, last) in WINDOWS.items():
        saif = args.out / f"{window.replace(' ', '_')}.saif"
        duration, nets, toggles = difference(args.out / f"{first}.saif", args.out / f"{last}.saif", saif)
        cycles = marks[last]["cycle"] - marks[first]["cycle"]
        if abs(duration - cycles * CLOCK_PERIOD_PS) > 0.01 * duration:
            raise Failure(f"{window}: {duration} ps for {cycles} cycles, not the {CLOCK_PERIOD_PS} ps period")
        windows[window] = {"saif": saif, "duration": duration, "nets": nets, "cycles": cycles, "toggles": toggles}

    # power per window
    with ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
        reports = dict(zip(windows, pool.map(
            lambda window: run_sta(args, windows[window],
                                   args.out / f"sta_{window.replace(' ', '_')}.log"), windows)))

    model_files = cells + [str(path) for path in args.models]
    directions = {master: dict(ports) for master, ports in kit_models.module_ports(model_files).items()}
    kinds = classify(module, directions)
    masters = {name: master for master, name, _ in module.instances}
    tree = [name for name, kind in kinds.items() if kind[0] == "clock buffer"]
    if args.spef and not tree:
        raise Failure(f"{args.netlist.name}: no clock buffers, although the layout is routed")
    lines.append(f"clock buffers and inverters: {len(tree)}")

    power = {}
    for window, (counts, unannotated, groups, instances, loads, wireless, checked, macro_loads) in reports.items():
        info = windows[window]
        total_pins = sum(counts.values())
        annotated = counts.get("saif", 0)
        share = annotated / total_pins if total_pins else 0.0
        clock_misses = [pin for pin in unannotated if pin.rsplit("/", 1)[-1] in ("CLK", "GCLK")
                        or kinds.get(re.sub(r"\\(.)", r"\1", pin.rsplit("/", 1)[0]), ("",))[0] == "clock buffer"]
        standard = [sum(groups[group][k] for group in ("Sequential", "Combinational", "Clock")) for k in range(4)]
        summed = [0.0] * 4
        for name, values in instances.items():
            if masters.get(name) not in MACRO_MASTERS:
                summed = [a + b for a, b in zip(summed, values)]
        missing_instances = [name for name in masters if name not in instances and kinds[name][0] != "macro"
                             and not masters[name].startswith(("TAPCELL", "FILLER", "DECAP"))]
        lines.append(f"{window}: {info['cycles']} cycles ({info['duration'] / 1000:.1f} ns), activity of "
                     f"{annotated} of {total_pins} pins ({100 * share:.1f}%), {checked} pins matching their "
                     f"net's toggles, {macro_loads} loads of macro outputs not checked"
                     + (f", {len(wireless)} driver pins without wires, none with a load" if args.spef else ""))
        if share < MIN_ANNOTATED:
            raise Failure(f"{window}: only {100 * share:.1f}% of the pins have activity, see the unannotated list "
                          f"in {args.out}")
        if clock_misses:
            raise Failure(f"{window}: clock pins without activity, such as {clock_misses[0]}")
        if groups["Pad"][3] != 0.0:
            raise Failure(f"{window}: pad power {groups['Pad'][3]} W in a block without pads")
        if missing_instances:
            raise Failure(f"{window}: {len(missing_instances)} instances without power, such as {missing_instances[0]}")
        if abs(summed[3] - standard[3]) > SUM_TOLERANCE * standard[3]:
            raise Failure(f"{window}: instances sum to {summed[3]:.6e} W, the groups to {standard[3]:.6e} W")
        if standard[3] <= 0.0:
            raise Failure(f"{window}: no standard-cell power")

        # nets that the extraction left out
        floating = floating_pins(module, wireless)
        wired = [pin for pin in wireless if pin not in floating]
        if wired:
            raise Failure(f"{window}: {len(wired)} driver pins with loads but no parasitics, such as {wired[0]}")

        # switching of the port-driven nets, at the pins' load
        unknown = [name for name in loads if name not in info["toggles"]]
        if unknown:
            raise Failure(f"{window}: no activity for port {unknown[0]}")
        rate = {name: info["toggles"][name] / (info["duration"] * 1e-12) for name in loads}
        port_power = {name: 0.5 * loads[name] * SUPPLY_V ** 2 * rate[name] for name in loads}
        power[window] = {"groups": groups, "standard": standard, "instances": instances,
                         "ports": sum(port_power.values()),
                         "clock ports": sum(port_power.get(name, 0.0) for name in CLOCK_PORTS)}

    full = power["full load"]["standard"]
    idle = power["idle"]["standard"]
    ratio = idle[3] / full[3]
    lines.append("")
    rows = []
    for window in windows:
        for group in ("Sequential", "Combinational", "Clock"):
            rows.append((f"{window}, {group.lower()}", power[window]["groups"][group], 0))
        rows.append((f"{window}, standard cells", power[window]["standard"], 0))
    lines += table("standard-cell power at SS, mW (report_power groups, macros excluded)", rows, cells=False)
    lines.append("")
    for window in windows:
        lines.append(f"{window}: nets driven by input ports, switching at pin load, not in the groups: "
                     f"{power[window]['ports'] * 1e3:.4f} mW, of which clock ports "
                     f"{power[window]['clock ports'] * 1e3:.4f} mW")
    with_ports = (idle[3] + power["idle"]["ports"]) / (full[3] + power["full load"]["ports"])
    lines.append(f"idle / full load with those nets added: {100 * with_ports:.2f}%")
    lines.append("")

    # where idle power goes
    parts = defaultdict(lambda: [[0.0] * 4, 0])
    threshold = defaultdict(lambda: [[0.0] * 4, 0])
    units = defaultdict(lambda: [[0.0] * 4, 0])
    always_on = defaultdict(lambda: [[0.0] * 4, 0])
    for name, values in power["idle"]["instances"].items():
        master = masters.get(name)
        if master is None or master in MACRO_MASTERS:
            continue
        keys = [(parts, part_of(kinds[name])), (threshold, vt_of(master)), (units, unit_of(name))]
        if kinds[name][0] in ("register", "clock gate") and kinds[name][2] == 0:
            keys.append((always_on, stem_of(name)))
        for bucket, key in keys:
            entry = bucket[key]
            entry[0] = [a + b for a, b in zip(entry[0], values)]
            entry[1] += 1
    for title, bucket, count in (("idle power by part, mW", parts, None),
                                 ("idle power by threshold voltage, mW", threshold, None),
                                 ("idle power by unit, mW", units, None),
                                 ("largest registers and gates on ungated clocks, idle, mW", always_on, 10)):
        rows = sorted(((key, *value) for key, value in bucket.items()), key=lambda row: -row[1][3])
        lines += table(title, rows[:count])
        lines.append("")

    lines.append(f"FIGURE full_load_mw {full[3] * 1e3:.4f}")
    lines.append(f"FIGURE idle_mw {idle[3] * 1e3:.4f}")
    lines.append(f"FIGURE idle_ratio_pct {100 * ratio:.2f}")
    verdict = "pass" if ratio <= args.limit else "FAIL"
    lines.append(f"idle / full load = {100 * ratio:.2f}% (limit {100 * args.limit:.2f}%): {verdict}")
    text = "\n".join(lines) + "\n"
    (args.out / "report.txt").write_text(text)
    print(text, end="")
    return 0 if ratio <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
