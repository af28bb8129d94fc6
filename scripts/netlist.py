"""Reading of structural Verilog netlists and Liberty cell lists."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision",
}
CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


class NetlistError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def instances(path):
    """{module: [(cell type, instance name), ...]} of a structural netlist."""
    tokens = TOKEN.findall(COMMENTS.sub(" ", read_text(path)))
    modules = {}
    current = None
    index = 0

    def skip_to(symbol, start):
        while start < len(tokens) and tokens[start] != symbol:
            start += 1
        if start == len(tokens):
            raise NetlistError(f"{path}: missing '{symbol}' before the end of the file")
        return start + 1

    def skip_group(start):
        depth = 0
        while start < len(tokens):
            if tokens[start] == "(":
                depth += 1
            elif tokens[start] == ")":
                depth -= 1
                if depth == 0:
                    return start + 1
            start += 1
        raise NetlistError(f"{path}: unbalanced parentheses")

    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            current = tokens[index + 1]
            modules[current] = []
            index = skip_to(";", index)
        elif word == "endmodule":
            current = None
            index += 1
        elif current is None:
            raise NetlistError(f"{path}: text outside a module: {word}")
        elif word in DECLARATIONS:
            index = skip_to(";", index)
        else:
            cell = word
            index += 1
            if tokens[index] == "#":
                index = skip_group(index + 1)
            name = tokens[index]
            if tokens[index + 1] != "(":
                raise NetlistError(f"{path}: cannot read the statement at {cell} {name}")
            index = skip_group(index + 1)
            if tokens[index] != ";":
                raise NetlistError(f"{path}: no ';' after instance {name}")
            index += 1
            modules[current].append((cell.lstrip("\\"), name.lstrip("\\")))
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def liberty_cells(paths):
    """{cell: area} over the Liberty files."""
    cells = {}
    for path in paths:
        name = None
        found = 0
        for line in read_text(path).splitlines():
            head = CELL_HEAD.match(line)
            if head:
                name = head.group(1)
                cells.setdefault(name, 0.0)
                found += 1
                continue
            area = AREA.match(line)
            if area and name is not None:
                cells[name] = float(area.group(1))
                name = None
        if not found:
            raise NetlistError(f"{path}: no cells")
    return cells


def lef_macros(paths):
    names = set()
    for path in paths:
        found = [line.split()[1] for line in read_text(path).splitlines() if line.startswith("MACRO ")]
        if not found:
            raise NetlistError(f"{path}: no macros")
        names.update(found)
    return names
