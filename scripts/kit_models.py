"""Simulation models of the ASAP7 cells that a gate-level netlist uses."""

import os
import re
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's flip-flops and latches are tables whose outputs change at once,
# so in Verilator a flop can take its neighbour's new value on the same
# edge. These models update with nonblocking assignments instead.
SEQUENTIAL_BODIES = [
    (r"SDFH", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQ", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQN", "QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQ", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(negedge CLK) Q <= D;"),
    (r"DLL", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always_latch if (!CLK) Q <= D;"),
    (r"DHL", "Q, D, CLK", "output reg Q;\n  input D, CLK;", "always_latch if (CLK) Q <= D;"),
    (r"ICG", "GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg open;",
     "always_latch if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;"),
]

CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)


def stdcell_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def kit_files(directory=None):
    directory = Path(directory) if directory else stdcell_dir()
    files = [directory / name for name in KIT_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"missing cell models: {', '.join(missing)}")
    return files


def module_ports(files):
    """Port order and directions of every module in the files."""
    ports = {}
    for path in files:
        text = Path(path).read_text()
        starts = list(MODULE_PATTERN.finditer(text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports[match.group(1)] = [(name, directions.get(name, "input")) for name in order]
    return ports


def wrapper(master, base, pins):
    lines = [f"module {master} ({', '.join(name for name, _ in pins)});"]
    for name, kind in pins:
        lines.append(f"  {kind} {name};")
    if pins:
        connections = ", ".join(f".{name}({name})" for name, _ in pins)
        lines.append(f"  {base} model ({connections});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def sequential_model(master):
    for prefix, ports, declarations, body in SEQUENTIAL_BODIES:
        if re.match(prefix + r"(x\d|x\d+p\d+)", master) and master.endswith("_ASAP7_75t_R"):
            return f"module {master} ({ports});\n  {declarations}\n  {body}\nendmodule\n"
    return None


def models_for(masters, out_file, directory=None, kit_sequential=True):
    """Write LVT and SLVT wrappers around the kit's RVT models for the
    masters given; return every model file to compile. Without the kit's
    sequential cells, those used get models of our own."""
    files = kit_files(directory)
    if kit_sequential:
        files.append(files[0].parent / KIT_SEQUENTIAL)
    ports = module_ports(files)
    own_models = {}
    if not kit_sequential:
        rvt_names = {re.sub(r"_(L|SL)$", "_R", master) for master in masters}
        for name in sorted(rvt_names):
            model = sequential_model(name)
            if model:
                own_models[name] = model
    for name, text in own_models.items():
        header = re.search(r"\(([^)]*)\);", text).group(1)
        directions = dict((word, kind) for kind, names in re.findall(r"(input|output)(?: reg)? ([^;]*);", text)
                          for word in (part.strip() for part in names.split(",")))
        ports[name] = [(word.strip(), directions[word.strip()]) for word in header.split(",")]

    own = set()
    wrappers = []
    missing = []
    for master in sorted(set(masters)):
        if master in own_models:
            own.add(master)
            continue
        if master in ports:
            continue
        match = CELL_PATTERN.match(master)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base is None or base not in ports:
            missing.append(master)
            continue
        if base in own_models:
            own.add(base)
        wrappers.append(wrapper(master, base, ports[base]))
    if missing:
        raise SystemExit(f"no model for cells: {', '.join(missing)}")

    text = ["// generated by scripts/kit_models.py\n"]
    text.extend(own_models[name] for name in sorted(own))
    text.extend(wrappers)
    Path(out_file).parent.mkdir(parents=True, exist_ok=True)
    Path(out_file).write_text("\n".join(text))
    return [str(path) for path in files] + [str(out_file)]
