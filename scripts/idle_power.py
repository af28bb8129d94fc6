#!/usr/bin/env python3
"""Standard-cell power at the slow corner with the stream idle after a draw, against full load."""

import argparse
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
from scan_shift_sim import Nets  # noqa: E402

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
SECTIONS = ("annotation", "unannotated", "power", "instances", "port nets", "end")


def run_sta(args, saif, log_file):
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in args.liberty),
                       POWER_NETLIST=str(args.netlist), POWER_TOP=args.top, POWER_SDC=str(args.sdc),
                       POWER_SAIF=str(saif), POWER_SCOPE=SCOPE)
    with open(log_file, "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(STA_SCRIPT)], stdout=log,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise Failure(f"timing analysis failed, see {log_file}")
    return read_sta(log_file)


def read_sta(log_file):
    sections = defaultdict(list)
    current = None
    for line in Path(log_file).read_text().splitlines():
        if line.startswith("== "):
            current = line[3:].strip()
            sections[current] = []
        elif current:
            sections[current].append(line)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise Failure(f"{log_file}: sections missing: {', '.join(missing)}")

    counts = {}
    for line in sections["annotation"]:
        match = ANNOTATION_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated"):
            raise Failure(f"{log_file}: unparsed annotation line: {line}")
    unannotated = [line.split()[-1] for line in sections["unannotated"]
                   if line.startswith(" ") and len(line.split()) == 1]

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
    return counts, unannotated, groups, instances, loads


# netlist
def classify(module, directions):
    """Kind of every instance: clock gate, flop or latch, clock buffer, macro
    or logic, with the clock port and the number of gates in front of each
    gate and register."""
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

    def clock_source(name):
        master, pins = pins_of[name]
        gates = 0
        net = nets.find(pins["CLK"][0]) if pins.get("CLK") else None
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
        kinds[name] = ("clock buffer", None, 0)
    return kinds


def part_of(kind):
    what, source, gates = kind
    if what in ("clock gate", "register"):
        feed = "ungated" if gates == 0 else "gated"
        plural = "clock gates" if what == "clock gate" else "registers"
        return f"{plural} on {feed} {source}"
    return {"logic": "other logic", "clock buffer": "clock buffers"}.get(what, what)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT_NAMES[match.group(1)] if match else "other"


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("u_") and "." in name and not head.endswith("_gate"):
        return head
    return "top level"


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
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/synth/geometry_engine.v")
    parser.add_argument("--top", default="geometry_engine")
    parser.add_argument("--out", type=Path, default=None, help="folder for the runs (build/idle_power/NETLIST)")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases")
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
    args.netlist = args.netlist.resolve()
    args.cases = args.cases.resolve()
    args.out = (args.out or ROOT / "build/idle_power" / args.netlist.stem).resolve()
    args.out.mkdir(parents=True, exist_ok=True)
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
    missing = [str(path) for path in [args.netlist, args.sdc, *args.liberty, *args.models] if not path.is_file()]
    if len(args.liberty) < 3 + len(MACRO_MASTERS):
        missing.append(f"SS Liberty in {args.lib_dir} (make libs)")
    if missing:
        raise Failure(f"missing inputs: {', '.join(missing)}")
    vertices, markers = count_vertices(args.cases / "workload.expect.hex")
    if markers != 1:
        raise Failure(f"the workload has {markers} marker records, one draw expected")
    if args.load_last is None:
        args.load_last = vertices - 100
    if not 0 < args.load_first < args.load_last < vertices:
        raise Failure(f"full-load window {args.load_first} to {args.load_last} is not inside {vertices} vertices")

    module = gate_netlist.read(args.netlist, args.top)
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
            lambda window: run_sta(args, windows[window]["saif"],
                                   args.out / f"sta_{window.replace(' ', '_')}.log"), windows)))

    model_files = cells + [str(path) for path in args.models]
    directions = {master: dict(ports) for master, ports in kit_models.module_ports(model_files).items()}
    kinds = classify(module, directions)
    masters = {name: master for master, name, _ in module.instances}

    lines = []
    power = {}
    for window, (counts, unannotated, groups, instances, loads) in reports.items():
        info = windows[window]
        total_pins = sum(counts.values())
        annotated = counts.get("saif", 0)
        share = annotated / total_pins if total_pins else 0.0
        clock_misses = [pin for pin in unannotated if pin.rsplit("/", 1)[-1] in ("CLK", "GCLK")]
        standard = [sum(groups[group][k] for group in ("Sequential", "Combinational", "Clock")) for k in range(4)]
        summed = [0.0] * 4
        for name, values in instances.items():
            if masters.get(name) not in MACRO_MASTERS:
                summed = [a + b for a, b in zip(summed, values)]
        missing_instances = [name for name in masters if name not in instances and kinds[name][0] != "macro"
                             and not masters[name].startswith(("TAPCELL", "FILLER", "DECAP"))]
        lines.append(f"{window}: {info['cycles']} cycles ({info['duration'] / 1000:.1f} ns), activity of "
                     f"{annotated} of {total_pins} pins ({100 * share:.1f}%)")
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
