#!/usr/bin/env python3
"""Build the restricted ASAP7 Liberty and cell LEF files of the approved cell list."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = {
    "AO": "211120",
    "OA": "211120",
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
LEF_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
MACROS = ["fakeregfile_64x64", "fakeram7_128x64"]

# Cells that the two rules take out, by family and without the Vt suffix.
# The script checks that the rules find exactly these in the kit.
EXPECTED_REMOVED = {
    "AO": """
        A2O1A1Ixp33 A2O1A1O1Ixp25
        AO31x2 AO32x1 AO32x2 AO33x2 AO322x2 AO331x1 AO331x2 AO332x1 AO332x2
        AO333x1 AO333x2
        AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 AOI22xp33 AOI22xp5
        AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33
        AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33
    """,
    "OA": """
        O2A1O1Ixp33 O2A1O1Ixp5
        OA31x2 OA33x2 OA331x1 OA331x2 OA332x1 OA332x2 OA333x1 OA333x2
        OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5
        OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33
        OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
    """,
    "INVBUF": """
        HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67
    """,
    "SIMPLE": """
        HAxp5 MAJIxp5
        NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2
        NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2
        XNOR2xp5 XOR2xp5
    """,
    "SEQ": "",
}

# Cells the flow names and that must survive in every Vt
EXPECTED_KEPT = """
    BUFx2 BUFx4 BUFx12 INVx1 TIEHIx1 TIELOx1 ICGx1 DFFHQNx1 SDFHx1 DLLx1
    FAx1 AO21x1 OA21x2 NAND2x1 NOR2x1 XOR2x1
""".split()

# Layout-only cells that have no Liberty view
PHYSICAL = """
    DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10
    FILLER FILLERxp5 TAPCELL TAPCELL_WITH_FILLER
""".split()

DRIVE = re.compile(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*$")
COMPLEX = re.compile(r"^(AOI|AO|OAI|OA)(\d+)x")


def fail(message):
    print(f"make_libs: error: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(cell):
    return cell.split("_ASAP7_")[0]


def removal_reason(base):
    if base in PHYSICAL:
        return None
    drive = DRIVE.search(base)
    if drive is None:
        fail(f"no drive strength in cell name {base}")
    if drive.group(1) == "p":
        return "drive below x1"
    group = COMPLEX.match(base)
    if group and any(int(digit) >= 3 for digit in group.group(2)):
        return "AND-OR/OR-AND with a three-input group"
    return None


def find_source(folder, stem):
    for suffix in (".lib.gz", ".lib"):
        path = folder / (stem + suffix)
        if path.is_file():
            return path
    fail(f"missing library {folder / stem}.lib(.gz)")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
STRINGS = re.compile(r'"(?:[^"\\]|\\.)*"')


def code_part(line, in_comment):
    """The line without comments and strings, and whether a comment is still open."""
    out = []
    index = 0
    while index < len(line):
        if in_comment:
            end = line.find("*/", index)
            if end < 0:
                return "".join(out), True
            index = end + 2
            in_comment = False
            continue
        start = line.find("/*", index)
        chunk = line[index:] if start < 0 else line[index:start]
        out.append(STRINGS.sub("", chunk))
        if start < 0:
            break
        index = start + 2
        in_comment = True
    return "".join(out), in_comment


def filter_liberty(text, drop):
    """Liberty text without the cell groups named in drop; returns (text, kept cells, dropped cells)."""
    kept_lines = []
    kept, dropped = [], []
    depth = 0
    in_comment = False
    skipping = False
    for line in text.splitlines(keepends=True):
        code, in_comment_next = code_part(line, in_comment)
        if depth == 1 and not in_comment:
            head = CELL_HEAD.match(code)
            if head:
                name = head.group(1)
                skipping = name in drop
                (dropped if skipping else kept).append(name)
        depth += code.count("{") - code.count("}")
        in_comment = in_comment_next
        if not skipping:
            kept_lines.append(line)
        if skipping and depth == 1:
            skipping = False
        if depth < 0:
            fail("unbalanced braces in Liberty text")
    if depth != 0 or in_comment:
        fail("Liberty text ends inside a group or comment")
    return "".join(kept_lines), kept, dropped


def filter_lef(text, drop):
    kept_lines, kept, dropped = [], [], []
    skipping = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            skipping = words[1] in drop
            (dropped if skipping else kept).append(words[1])
        if not skipping:
            kept_lines.append(line)
        if skipping and len(words) == 2 and words[0] == "END" and words[1] in drop:
            skipping = False
    if skipping:
        fail("LEF ends inside a removed macro")
    return "".join(kept_lines), kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=default_platform)
    parser.add_argument("--out", type=Path, default=Path("build/lib"))
    args = parser.parse_args()

    lib_folder = args.platform / "lib" / "NLDM"
    lef_folder = args.platform / "lef"
    if not lib_folder.is_dir():
        fail(f"missing folder {lib_folder}")
    args.out.mkdir(parents=True, exist_ok=True)

    expected = {family: set(names.split()) for family, names in EXPECTED_REMOVED.items()}
    removed = {}

    # Liberty, one restricted file per source
    for vt, tag in VTS.items():
        seen = set()
        for family, date in FAMILIES.items():
            for corner in CORNERS:
                stem = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}"
                source = find_source(lib_folder, stem)
                text = read_text(source)
                names = [CELL_HEAD.match(line).group(1) for line in text.splitlines() if CELL_HEAD.match(line)]
                if not names:
                    fail(f"no cells in {source}")
                wrong = [name for name in names if not name.endswith(f"_ASAP7_75t_{tag}")]
                if wrong:
                    fail(f"{source.name}: cells of another Vt: {' '.join(wrong[:5])}")
                drop = {name for name in names if removal_reason(base_name(name))}
                found = {base_name(name) for name in drop}
                if found != expected[family]:
                    missing = sorted(expected[family] - found)
                    extra = sorted(found - expected[family])
                    fail(f"{source.name}: removal differs from the expected list: "
                         f"expected but not found {missing}, not expected {extra}")
                result, kept, dropped = filter_liberty(text, drop)
                if set(dropped) != drop or len(kept) + len(dropped) != len(names):
                    fail(f"{source.name}: cell groups not matched while filtering")
                for name in dropped:
                    removed[name] = removal_reason(base_name(name))
                seen.update(base_name(name) for name in kept)
                target = args.out / f"asap7sc7p5t_{family}_{vt}_{corner}.lib"
                target.write_text(result)
                print(f"{target.name}: {len(kept)} cells kept, {len(dropped)} removed, from {source.name}")
        missing = [name for name in EXPECTED_KEPT if name not in seen]
        if missing:
            fail(f"{vt}: expected cells not found: {' '.join(missing)}")

    # cell LEF, one restricted file per Vt
    for vt, tag in LEF_TAGS.items():
        source = lef_folder / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        if not source.is_file():
            fail(f"missing LEF {source}")
        text = source.read_text()
        names = [line.split()[1] for line in text.splitlines() if line.startswith("MACRO ")]
        drop = {name for name in names if removal_reason(base_name(name))}
        liberty_removed = {name for name in removed if name.endswith(f"_ASAP7_75t_{tag}")}
        if drop != liberty_removed:
            fail(f"{source.name}: LEF removal differs from Liberty: {sorted(drop ^ liberty_removed)}")
        physical = {f"{name}_ASAP7_75t_{tag}" for name in PHYSICAL}
        if not physical <= set(names):
            fail(f"{source.name}: physical cells not found: {sorted(physical - set(names))}")
        result, kept, dropped = filter_lef(text, drop)
        if set(dropped) != drop:
            fail(f"{source.name}: macros not matched while filtering")
        target = args.out / f"asap7sc7p5t_28_{tag}_1x.lef"
        target.write_text(result)
        print(f"{target.name}: {len(kept)} macros kept, {len(dropped)} removed, from {source.name}")

    # macro views are used as they stand
    for macro in MACROS:
        for path in (lib_folder / f"{macro}.lib", lef_folder / f"{macro}.lef"):
            if not path.is_file():
                fail(f"missing macro view {path}")

    lines = [f"{name}\t{reason}" for name, reason in sorted(removed.items())]
    (args.out / "removed.txt").write_text("# generated by scripts/make_libs.py\n" + "\n".join(lines) + "\n")
    print(f"removed.txt: {len(removed)} cells ({len(removed) // len(VTS)} per Vt)")


if __name__ == "__main__":
    main()
