#!/usr/bin/env python3
"""Lane rates of the RTL from the bench's workload runs, against the specification's schedule table."""

import argparse
import os
import re
import sys

SECTION = "Schedule and throughput"
FIGURE = re.compile(r"^FIGURE mvertices_per_s ([0-9.]+)$", re.M)
WINDOW = re.compile(r"^throughput: (\d+) vertices in (\d+) cycles", re.M)
PERIOD = re.compile(r"clk period ([0-9.]+) ns")
RATE = re.compile(r"^([0-9.]+) M/s$")


def table_columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def specified_rates(path):
    """{(lanes, lights): (slots, M vertices/s)} from the first table of the section."""
    with open(path) as spec:
        lines = spec.read().splitlines()
    if SECTION not in lines:
        raise SystemExit("%s: no section %r" % (path, SECTION))
    position = lines.index(SECTION)
    while not lines[position].startswith("=="):
        position += 1
    columns = table_columns(lines[position])

    def cells(line):
        return [line[start:end if n < len(columns) - 1 else len(line)].strip()
                for n, (start, end) in enumerate(columns)]

    header = cells(lines[position + 1])
    lane_columns = {}
    for n, title in enumerate(header):
        match = re.fullmatch(r"LANES = (\d+)", title)
        if match:
            lane_columns[int(match.group(1))] = n
    if header[:2] != ["lights", "slots"] or not lane_columns:
        raise SystemExit("%s: unexpected header %s" % (path, header))

    rates = {}
    for line in lines[position + 3:]:
        if line.startswith("=="):
            break
        row = cells(line)
        lights, slots = int(row[0]), int(row[1])
        for lanes, n in lane_columns.items():
            match = RATE.fullmatch(row[n])
            if not match:
                raise SystemExit("%s: cannot read %r for %d lights" % (path, row[n], lights))
            rates[(lanes, lights)] = (slots, float(match.group(1)))
    return rates


def measured_rate(log):
    """(M vertices/s as printed, M vertices/s from the window, cycles a vertex) of one passed run."""
    if not os.path.exists(log):
        raise SystemExit("%s: missing" % log)
    with open(log) as run:
        text = run.read()
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in text or "%Error" in text:
        raise SystemExit("%s: the run did not pass" % log)
    figure = FIGURE.search(text)
    window = WINDOW.search(text)
    period = PERIOD.search(text)
    if not figure or not window or not period:
        raise SystemExit("%s: no throughput figure" % log)
    vertices, cycles = int(window.group(1)), int(window.group(2))
    return float(figure.group(1)), 1000.0 * vertices / (cycles * float(period.group(1))), cycles / vertices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", default="doc/geometry_engine.rst")
    parser.add_argument("--logs", required=True, help="folder with lanesL/lightsN.log")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--check", action="store_true", help="fail when a rate lies outside the tolerance")
    arguments = parser.parse_args()

    expected = specified_rates(arguments.spec)
    rows = []
    misses = []
    for lanes, lights in sorted(expected):
        slots, rate = expected[(lanes, lights)]
        log = os.path.join(arguments.logs, "lanes%d" % lanes, "lights%d.log" % lights)
        printed, measured, cycles = measured_rate(log)
        deviation = measured / rate - 1.0
        rows.append((lanes, lights, slots, rate, printed, measured, cycles, deviation))
        if abs(deviation) > arguments.tolerance:
            misses.append("%d lanes, %d lights: %.1f M/s measured, %.1f M/s in the table (%+.2f%%)"
                          % (lanes, lights, measured, rate, 100 * deviation))

    header = ("lanes", "lights", "slots", "table M/s", "FIGURE M/s", "window M/s", "cycles/vertex", "deviation")
    text = [" ".join(h.ljust(13) for h in header).rstrip()]
    border = " ".join("=" * 13 for _ in header)
    for lanes, lights, slots, rate, printed, measured, cycles, deviation in rows:
        cells = ("%d" % lanes, "%d" % lights, "%d" % slots, "%.1f" % rate, "%.1f" % printed, "%.2f" % measured,
                 "%.3f" % cycles, "%+.2f%%" % (100 * deviation))
        text.append(" ".join(c.ljust(13) for c in cells).rstrip())
    table = "\n".join([border, text[0], border] + text[1:] + [border]) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(table)
    sys.stdout.write(table)

    if arguments.check:
        for miss in misses:
            print("rates-check: %s" % miss)
        print("rates-check: %d of %d rates within %.0f%% of the table"
              % (len(rows) - len(misses), len(rows), 100 * arguments.tolerance))
        if misses:
            sys.exit(1)


if __name__ == "__main__":
    main()
