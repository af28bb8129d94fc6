#!/usr/bin/env python3
"""Prove a netlist of gatesyn equal to the RTL with eqcheck."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TEMPLATE = Path(__file__).with_name("eq_job.yaml")
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case", "z"}


def fail(message):
    print(f"eq: error: {message}", file=sys.stderr)
    sys.exit(5)


def run(command, log, timeout=None):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still ran after {timeout} s and was stopped")
    return result.returncode


def count_instances(text, patterns):
    """Instances in the netlist whose cell matches one of the patterns."""
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M):
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            count += 1
    return count


def drop_outputs(text, ports):
    """The netlist with the named output ports turned into inner wires."""
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            fail("no module header in the netlist")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--hints", type=Path, required=True, help="folder of write_hints")
    parser.add_argument("--dir", type=Path, required=True, help="working folder, resolved to its real path")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--parameter", nargs="*", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-output", nargs="*", default=[])
    parser.add_argument("--mode", choices=["replace", "reset"], default="replace",
                        help="replace: from any power-up of the netlist; reset: both designs from the reset")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE inputs held during the reset")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"],
                        help="power-up of registers that the reset does not set, in mode reset")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules compared at their pins")
    parser.add_argument("--macro-model", nargs="*", default=[], type=Path,
                        help="Verilog models of the macros, one module a file named after it, read in place of"
                             " the macro libraries")
    parser.add_argument("--physical-cell", nargs="*", default=[],
                        help="cells without logic that eqcheck may drop from the netlist, as patterns")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if args.mode == "reset" and not args.reset:
        fail("mode reset needs --reset")

    for path in [args.netlist, args.hints / "hints.lec", *args.lib, *args.macro_lib, *args.macro_model, *args.files]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # eqcheck refuses links and inputs in its own folder, so work in the real
    # folder and keep the inputs one level below it
    work = Path(os.path.realpath(args.dir))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libraries = [os.path.realpath(lib) for lib in args.lib + args.macro_lib]
    sources = [os.path.realpath(name) for name in args.files]
    if args.macro_model:
        libraries = [os.path.realpath(lib) for lib in args.lib]
        sources += [os.path.realpath(name) for name in args.macro_model]

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings")]
    for lib in libraries:
        command += ["--lib", lib]
    for pair in args.parameter:
        command += ["-G", pair]
    for port in args.remove_output:
        command += ["--remove-port", port]
    for module in args.blackbox:
        command += ["--blackbox", module]
    if run(command + sources, work / "ref.log") != 0:
        print((work / "ref.log").read_text(), file=sys.stderr)
        fail("the reference could not be written")

    # An x of the RTL is a free value that the netlist must match for every
    # choice. Out-of-range reads are refused outright, since the netlist
    # gives them some value that the RTL leaves open.
    findings = (inputs / "ref.findings").read_text().splitlines()
    loose = sorted({line.split()[0] for line in findings if line.split() and line.split()[0] in LOOSE_FINDINGS})
    if loose:
        print(f"eq: the reference has findings {' '.join(loose)}; its x values stay free")
    past_end = [line for line in findings if "can pass the end" in line]
    if past_end:
        print("\n".join(past_end), file=sys.stderr)
        fail(f"{len(past_end)} reads of the RTL can pass an array's end")

    # candidate without the removed outputs, and the hints
    netlist = args.netlist.read_text()
    (inputs / "net.v").write_text(drop_outputs(netlist, args.remove_output))
    shutil.copytree(args.hints, inputs / "hints")
    golden_files = ["in/ref.v", "in/ref.v.boxes"] if (inputs / "ref.v.boxes").is_file() else ["in/ref.v"]
    candidate_files = ["in/net.v", *golden_files[1:]]

    # The netlist gets the same macro models, synthesized on the cell libraries.
    # Their arrays become registers, and the largest (8,192 bits) is over
    # gatesyn's default limit, so the limit is raised.
    for model in args.macro_model:
        command = ["gatesyn", "--top", model.stem, "--same-polarity", "--mem-max-bits", "65536",
                   "--threads", str(args.threads), "-o", str(inputs / model.name)]
        for lib in libraries:
            command += ["--lib", lib]
        if run(command + [os.path.realpath(model)], work / f"{model.stem}.log") != 0:
            print((work / f"{model.stem}.log").read_text(), file=sys.stderr)
            fail(f"the model {model} could not be synthesized")
        candidate_files.append(f"in/{model.name}")

    quote = lambda names: ", ".join(f"'{name}'" for name in names)
    constants = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.constant))
    job = TEMPLATE.read_text()
    for key, value in {
        "@TOP@": args.top,
        "@GOLDEN_FILES@": quote(golden_files),
        "@CANDIDATE_FILES@": quote(candidate_files),
        "@MODE@": args.mode,
        "@LIBS@": quote(libraries),
        "@GOLDEN_X@": "free",
        "@CLOCKS@": quote(args.clock),
        "@CONTROL_RULE@": "off" if len(args.clock) > 1 else "on",
        "@CONSTANTS@": constants,
        "@WALL@": str(args.wall),
        "@THREADS@": str(args.threads),
    }.items():
        job = job.replace(key, value)
    if args.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.reset))
        job += f"reset: {{{resets}}}\nreset_cycles: {args.reset_cycles}\n"
    if args.unset_registers:
        job += f"unset_registers: {args.unset_registers}\n"
    (work / "job.yaml").write_text(job)

    # The budget ends the search with exit 2; the timeout here only catches a
    # run that overstays it.
    os.chdir(work)
    code = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", timeout=args.wall + 600)
    lines = (work / "eqcheck.out").read_text().splitlines()
    print("\n".join(line for line in lines if "Verdict" in line or "diagnosis" in line or "difference" in line))
    print(f"eq: eqcheck exit code {code} ({'pass' if code == 0 else 'fail'}), report in {work}")
    if code != 0:
        return code if code > 0 else 5

    # only exit 0 with a pass in the report counts
    try:
        report = json.loads((work / "report.json").read_text())
        verdict = report["verdict"]
        end = report["end"]
        dropped = report["counted"]["instances_dropped"]
        seconds = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"report.json unreadable: {error}")
    if verdict != "EQUIVALENT" or end != "pass":
        fail(f"exit 0 but the report says {verdict}, {end}")

    # eqcheck drops cells that it cannot read, so every dropped instance must
    # be one of the physical cells named
    expected = [0, count_instances(netlist, args.physical_cell) if args.physical_cell else 0]
    if list(dropped) != expected:
        fail(f"instances dropped {dropped[0]} in the reference and {dropped[1]} in the netlist,"
             f" expected {expected[0]} and {expected[1]} ({' '.join(args.physical_cell) or 'no physical cells'})")
    print(f"eq: equivalent in {seconds:.0f} s, {dropped[1]} physical cells dropped from the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
