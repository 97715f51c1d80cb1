#!/usr/bin/env -S openroad -python -no_init -exit
"""Holds a placed or final ecf_top database to the outline, channel and pin edge targets.

Run from the project's root: openroad -python -no_init -exit scripts/check_top_targets.py [DATABASE]
"""

import argparse
import os
import sys
from pathlib import Path

import odb

from check_targets import Report, box_um, matches, overlaps, pin_box, pin_edge

DEFAULT_DATABASE = "build/ecf_top/3_place.odb"
LISTED = 5

# OUTLINE
MAX_ASPECT = 1.5

# CHANNELS
BANDS = [f"u_band{index}" for index in range(4)]
MAX_CHANNEL_UM = 30.0

# PINS
PLL = "u_pll"
FOOT_BAND = "u_band3"
LANES = [("samp{}_*", "west"), ("flow{}_*", "east")]
SOUTH = ["ring_*", "ref_clk", "ref_rst_n", "core_rst_n", "pll_bypass", "test_mode", "scan_*", "core_clk_out",
         "core_rst_out_n"]


def placed_boxes(block, names):
    boxes = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            raise ValueError(f"{name} is {'missing' if inst is None else 'not placed'}")
        boxes[name] = box_um(block, inst.getBBox())
    return boxes


# CHECKS
def check_outline(block, report):
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    rectangle = block.getDieAreaPolygon().isRect()
    report.item("outline", rectangle and aspect <= MAX_ASPECT,
                f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 against {MAX_ASPECT:g}:1"
                + ("" if rectangle else ", not a rectangle"))


def check_channels(block, report):
    bands = placed_boxes(block, BANDS)
    column = sorted(bands.items(), key=lambda item: item[1][1])
    cells = [(inst.getName(), box_um(block, inst.getBBox())) for inst in block.getInsts()
             if inst.isPlaced() and inst.getName() not in bands]
    widths, problems = [], []
    for (lower, low), (upper, high) in zip(column, column[1:]):
        channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
        width = channel[3] - channel[1]
        widths.append(f"{width:.2f} um ({lower} to {upper})")
        if channel[0] >= channel[2]:
            problems.append(f"{lower} and {upper} do not face each other")
        if width < 0:
            problems.append(f"{lower} and {upper} overlap by {-width:.2f} um")
        elif width > MAX_CHANNEL_UM:
            problems.append(f"{upper}/{lower} is {width:.2f} um wide")
        inside = [name for name, box in cells if overlaps(box, channel)]
        if inside:
            problems.append(f"{len(inside)} cell{'s' if len(inside) != 1 else ''} between {lower} and {upper}: "
                            f"{', '.join(inside[:LISTED])}")
    report.item("channels", not problems,
                f"{', '.join(widths)} against {MAX_CHANNEL_UM:g} um, none of {len(cells)} cells in them"
                if not problems else f"{', '.join(widths)}: " + "; ".join(problems))


def check_pins(block, report):
    boxes = placed_boxes(block, BANDS + [PLL])

    # Sides and spans
    groups = []
    for index, band in enumerate(BANDS):
        low, high = boxes[band][1], boxes[band][3]
        for pattern, edge in LANES:
            groups.append(([pattern.format(index)], edge, 1, (low, high), f"at the height of {band}"))
    west, east = boxes[PLL][2], boxes[FOOT_BAND][0]
    groups.append((SOUTH, "south", 0, (west, east), f"between {PLL} and the foot of {FOOT_BAND}"))
    problems = [] if west < east else [f"{PLL} ends at x {west:.2f} um, east of the foot of {FOOT_BAND} "
                                       f"at {east:.2f} um"]

    # Every signal pin
    counts = {edge: 0 for _, edge, _, _, _ in groups}
    found = [0] * len(groups)
    south = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        owners = [index for index, (patterns, *_) in enumerate(groups) if matches(name, patterns)]
        if len(owners) != 1:
            edges = "no edge" if not owners else f"{len(owners)} edges"
            problems.append(f"{name} has {edges} in the floorplan targets")
            continue
        patterns, edge, axis, (low, high), where = groups[owners[0]]
        found[owners[0]] += 1
        placed = pin_edge(block, bterm)
        if placed is None:
            problems.append(f"{name} is not placed")
            continue
        box = pin_box(block, bterm)
        if placed != edge:
            problems.append(f"{name} is on the {placed} edge, not {edge}")
        elif not (low <= box[axis] and box[axis + 2] <= high):
            span = "x" if axis == 0 else "y"
            problems.append(f"{name} at {span} {box[axis]:.2f} to {box[axis + 2]:.2f} um is not {where} "
                            f"({low:.2f} to {high:.2f} um)")
        else:
            counts[edge] += 1
            if edge == "south":
                south += [box[0], box[2]]
    unmatched = [f"no port matches {' '.join(patterns)}" for (patterns, *_), count in zip(groups, found) if not count]
    problems = unmatched + problems
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items()) + " in place"
    if south:
        summary += f", the south pins at x {min(south):.2f} to {max(south):.2f} um within {west:.2f} to {east:.2f} um"
    report.item("pins", not problems,
                summary + (f"; {len(problems)} off target: " + "; ".join(problems[:LISTED]) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    args = parser.parse_args()
    report = Report()
    if not Path(args.database).is_file():
        report.item("database", False, f"{args.database} does not exist")
        return report.failures
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != "ecf_top":
        report.item("database", False, f"{args.database} holds no ecf_top block")
        return report.failures
    for check in (check_outline, check_channels, check_pins):
        try:
            check(block, report)
        except Exception as error:  # A check that can't run fails.
            report.item(check.__name__[6:], False, f"could not run: {error}")
    print(f"{'TOP TARGETS PASS' if not report.failures else 'TOP TARGETS FAIL'} {args.database}, "
          f"{report.failures} failed")
    return report.failures


if __name__ == "__main__":
    failures = main()
    sys.stdout.flush()
    os._exit(1 if failures else 0)
