#!/usr/bin/env python3
"""Antenna check of a GDS that counts a diode or a driver only where it joins the gate's net through metal
no higher than the layer judged.

The kit's KLayout antenna deck counts a diode anywhere on the net, so a driver or diode that only a higher
metal joins passes a long lower-metal wire on a gate. This check writes a copy of that deck with the
diode's credit taken layer by layer, runs it on the GDS, and fails on any marker of any rule. The copy is
generated under --work at each run from the kit's deck in $PDK_ROOT and is not kept in the repository.

Run: scripts/antenna_strict.py GDS --top CELL --work DIR [--threads N] [--timeout S]

Exit status 0 only if the deck ran, its report parses and holds no marker. Each marker is listed with its
rule, its position in um and, where the report carries it, its cumulative ratio.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
# Each edit of the kit's deck, with the number of places it must change.
EDITS = [
    # The flag that excuses a whole net with a diode anywhere on it is never set.
    (re.escape("area(d) > 0.16 ? 1 : 0"), lambda m: "0", 1),
    # Each layer's ratio reads the diodes that the connectivity so far joins to the gate...
    (re.escape("{ var =>"), lambda m: '{ "d" => diode, var =>', 1),
    # ...and counts that layer's metal only on a gate that no such diode protects.
    (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replace, count in EDITS:
        text, n = re.subn(pattern, replace, text)
        if n != count:
            raise SystemExit(f"FAIL: the kit's deck changed: '{pattern}' matched {n} times, not {count}")
    # The copy lies outside the kit's folder, so it reads the rule values from there.
    text, n = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'", text)
    if n != 1:
        raise SystemExit(f"FAIL: the kit's deck changed: script_dir set {n} times, not once")
    out.write_text(text)


# The cumulative ratio that each rule judges, among the values of its marker.
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def parse_report(path):
    """Markers of the report: (rule, cell, x, y, ratio); x and y in um in the cell's own coordinates."""
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as err:
        raise SystemExit(f"FAIL: report {path} does not parse: {err}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise SystemExit(f"FAIL: report {path} has no categories or items section")
    rules = [c.findtext("name", "").strip("'") for c in categories.iter("category")]
    if not any(r.startswith("Ant.b_") for r in rules):
        raise SystemExit(f"FAIL: report {path} names no Ant.b rule: the deck did not run its main rules")
    markers = []
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.iter("value")]
        x = y = None
        for value in values:
            point = re.search(r"\((-?[\d.]+),(-?[\d.]+)", value)
            if point:
                x, y = float(point.group(1)), float(point.group(2))
                break
        if x is None:
            raise SystemExit(f"FAIL: marker of {rule} in {path} has no shape: {values}")
        ratio = None
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        if layer:
            for value in values:
                found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
                if found and found.group(1) == RATIO.get(layer):
                    ratio = float(found.group(2))
            if ratio is None:
                raise SystemExit(f"FAIL: marker of {rule} in {path} carries no {RATIO.get(layer)}: {values}")
        markers.append((rule, cell, x, y, ratio))
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds; a run that takes longer fails")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    kit_deck = Path(kit) / DECK
    if not kit_deck.is_file():
        raise SystemExit(f"FAIL: no deck at {kit_deck}")
    if not args.gds.is_file():
        raise SystemExit(f"FAIL: no GDS at {args.gds}")
    args.gds = args.gds.resolve()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "strict.drc"
    report = args.work / "antenna.lyrdb"
    log = args.work / "klayout.log"
    strict_deck(kit_deck, deck)
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as out:
            run = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL: the deck ran over {args.timeout} s (log {log})")
    if run.returncode != 0:
        raise SystemExit(f"FAIL: klayout exited {run.returncode} (log {log})")
    if not report.is_file():
        raise SystemExit(f"FAIL: klayout wrote no report (log {log})")
    rules, markers = parse_report(report)
    summary = {"gds": str(args.gds), "top": args.top, "rules": len(rules), "markers": len(markers),
               "items": [{"rule": r, "cell": c, "x": x, "y": y, "ratio": v} for r, c, x, y, v in markers]}
    (args.work / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{args.gds}: {len(rules)} rules, {len(markers)} markers")
    for rule, cell, x, y, ratio in markers:
        figure = f", cumulative ratio {ratio:.1f}" if ratio is not None else ""
        print(f"  {rule} in {cell} at ({x:.3f}, {y:.3f}) um{figure}")
    print("PASS" if not markers else "FAIL")
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
