#!/usr/bin/env python3
# usage: view_power.py IN.lib OUT.lib CELL RECORD
import csv
import re
import sys

UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def recorded_power_mw(record, cell):
    with open(record, newline="") as file:
        rows = [row for row in csv.DictReader(file) if row["name"] == cell and row["figure"] == "power_mw"]
    if len(rows) != 1:
        raise SystemExit("%s: %d power_mw rows for %s" % (record, len(rows), cell))
    return float(rows[0]["value"])


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: view_power.py IN.lib OUT.lib CELL RECORD")
    view, out, cell, record = sys.argv[1:]
    power_mw = recorded_power_mw(record, cell)
    with open(view) as file:
        lines = file.read().splitlines()

    units = [re.match(r'\s*leakage_power_unit\s*:\s*"?(\w+)"?\s*;', line) for line in lines]
    units = [match.group(1) for match in units if match]
    if len(units) != 1 or units[0] not in UNITS:
        raise SystemExit("%s: leakage_power_unit %s not understood" % (view, units))
    if any(re.match(r"\s*cell_leakage_power\s*:", line) for line in lines):
        raise SystemExit("%s: the view already states a cell_leakage_power" % view)
    heads = [index for index, line in enumerate(lines) if re.match(r'\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % cell, line)]
    if len(heads) != 1:
        raise SystemExit("%s: %d cell groups named %s" % (view, len(heads), cell))

    # WORKLOAD POWER
    # The timing model carries no power. The workload's power from sign-off (typical corner) stands as a
    # static draw on the cell at every corner, as the PLL's view states its analog supply current, so that the
    # chip's IR analysis draws it.
    head = heads[0]
    indent = re.match(r"\s*", lines[head]).group(0) + "  "
    value = power_mw * 1e-3 / UNITS[units[0]]
    lines[head + 1:head + 1] = [
        "%s/* Workload power from sign-off, %.3f mW, stated as a static draw. */" % (indent, power_mw),
        "%scell_leakage_power : %.6g;" % (indent, value),
    ]
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
