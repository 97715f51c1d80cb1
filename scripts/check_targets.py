#!/usr/bin/env -S openroad -python -no_init -exit
"""Holds a placed or final ecf_band database and the flow's settings to the floorplan and scan targets.

Run from the project's root: openroad -python -no_init -exit scripts/check_targets.py [DATABASE] [--stage placed|final]
    [--signoff-report build/signoff/ecf_band/report.json]
"""

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

import odb

DEFAULT_DATABASE = "build/ecf_band/3_place.odb"
FLOW_FILES = ["flow/ecf_band/*.tcl", "flow/lib/*.tcl"]

# UTILIZATION
# The final layout is held to 52% within 2 points. The tree, hold and timing repair add 15 to 20% to the
# cell area after placement, so a placed band must lie between 50 / 1.20 and 54 / 1.15.
TARGET_PCT = 52.0
FINAL_WINDOW = (TARGET_PCT - 2.0, TARGET_PCT + 2.0)
GROWTH = (1.15, 1.20)
PLACED_WINDOW = (FINAL_WINDOW[0] / GROWTH[1], FINAL_WINDOW[1] / GROWTH[0])
HALO_UM = 10.0
NOT_COUNTED = ["sg13g2_fill_*", "sg13g2_decap_*"]
SIGNOFF_CHECK = "placement"
SIGNOFF_FIGURE = "utilisation_pct"

# MACROS
NORTH_ORIENT = "R0"
SOUTH_ORIENT = "MX"
NORTH_COUNT = 3
SOUTH_COUNT = 2

# PINS
WEST = ["samp_*", "cov_*", "eig_*", "ring_*", "core_clk", "ref_clk", "core_rst_n", "cfg_rst_n", "ref_rst_n",
        "test_mode", "scan_*"]
EAST = ["flow_*"]

# SCAN
CHAINS = [("scan_in[0]", "scan_out[0]"), ("scan_in[1]", "scan_out[1]")]
SCAN_OUTPUTS = {scan_out for _, scan_out in CHAINS}
SCAN_FLOP = "sg13g2_sdfrbp_1"
LOCKUP = "sg13g2_dllrq_1"
SCAN_INPUT = {SCAN_FLOP: "SCD", LOCKUP: "D"}
SCAN_OUTPUT = {SCAN_FLOP: "Q", LOCKUP: "Q"}
CHAIN_SPREAD = 0.10
FIRST_STAGE = "*sync_stage1*"
FLOPS = ["sg13g2_*df*"]

# LAYERS
TOP_SIGNAL_LAYER = "Metal5"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")
        self.failures += not passed


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def halo_boxes(block):
    core = box_um(block, block.getCoreArea())
    boxes = []
    for inst in macros_of(block):
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        boxes.append((inst.getName(), (max(core[0], x0 - HALO_UM), max(core[1], y0 - HALO_UM),
                                       min(core[2], x1 + HALO_UM), min(core[3], y1 + HALO_UM))))
    return boxes


# CHECKS
def check_utilization(block, stage, report):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - union_area([box for _, box in halo_boxes(block)])
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or matches(master.getName(), NOT_COUNTED):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    low, high = PLACED_WINDOW if stage == "placed" else FINAL_WINDOW
    percent = 100.0 * cell_area / free_area
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% of {free_area:.0f} um2 left free by macros and {HALO_UM:g} um halos "
                f"({cell_area:.0f} um2 of cells; {stage} window {low:.1f} to {high:.1f}%)")


# Sign-off counts macros over the whole core, so its figure reads far higher and has no window here.
def check_signoff_utilization(path, report):
    if not path.is_file():
        report.item("signoff-util", False, f"{path} does not exist")
        return
    try:
        run = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        report.item("signoff-util", False, f"{path} cannot be read ({error})")
        return
    try:
        value = run["checks"][SIGNOFF_CHECK]["figures"][SIGNOFF_FIGURE]["value"]
    except (KeyError, TypeError) as error:
        report.item("signoff-util", False, f"{path} has no {SIGNOFF_FIGURE} in its {SIGNOFF_CHECK} check ({error!r})")
        return
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        report.item("signoff-util", False, f"{SIGNOFF_FIGURE} in {path} is {value!r}, not a number")
        return
    if run.get("top") != "ecf_band":
        report.item("signoff-util", False, f"{path} is a run on {run.get('top')}, not ecf_band")
        return
    layouts = [name for name in run.get("inputs", {}) if name.endswith((".odb", ".def"))]
    report.item("signoff-util", True,
                f"{value:.1f}% sign-off {SIGNOFF_FIGURE} (cells and macros over the core) of "
                f"{', '.join(layouts) or 'an unnamed layout'}, from {path}")


def check_macros(block, report):
    core = box_um(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    north, south, wrong = [], [], []
    for inst in macros_of(block):
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        row, wanted = (north, NORTH_ORIENT) if (y0 + y1) / 2 > middle else (south, SOUTH_ORIENT)
        row.append(inst.getName())
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
    counted = len(north) == NORTH_COUNT and len(south) == SOUTH_COUNT
    text = "; ".join(wrong) if wrong else f"{len(north)} north ({NORTH_ORIENT}), {len(south)} south ({SOUTH_ORIENT})"
    if not counted:
        text += f"; expected {NORTH_COUNT} north and {SOUTH_COUNT} south"
    report.item("macros", counted and not wrong, text)


def check_keepouts(block, report):
    halos = halo_boxes(block)
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        inside += [f"{inst.getName()} in the halo of {name}" for name, halo in halos if overlaps(box, halo)]
    settings = flow_setting("macro_halo")
    if not settings:
        inside.append("the flow sets no macro_halo")
    inside += [f"{path} sets macro_halo {value}" for value, path in settings if float(value) != HALO_UM]
    report.item("keepouts", bool(halos) and not inside,
                f"{len(inside)} cells inside {len(halos)} macro halos of {HALO_UM:g} um"
                + (": " + ", ".join(inside[:5]) if inside else ""))


def pin_box(block, bterm):
    boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    box = pin_box(block, bterm)
    if box is None:
        return None
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(gaps, key=gaps.get)


def check_pins(block, report):
    wrong, counted = [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = "west" if matches(name, WEST) else "east" if matches(name, EAST) else None
        edge = pin_edge(block, bterm)
        counted += 1
        if wanted is None:
            wrong.append(f"{name} has no side in the floorplan targets")
        elif edge != wanted:
            wrong.append(f"{name} is {'unplaced' if edge is None else 'on the ' + edge + ' edge'}, not {wanted}")
    report.item("pins", counted > 0 and not wrong,
                f"{counted} signal pins, {len(wrong)} off their side" + (": " + "; ".join(wrong[:5]) if wrong else ""))


def follow(net):
    """The scan element or scan output port that the net feeds, through any tree of buffers and delay cells."""
    waiting, visited, found = [net], set(), []
    while waiting:
        net = waiting.pop()
        if net.getName() in visited:
            continue
        visited.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName() in SCAN_OUTPUTS]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if SCAN_INPUT.get(inst.getMaster().getName()) == iterm.getMTerm().getName():
                found.append(("element", inst))
            elif is_repeater(inst) and output_net(inst) is not None:
                waiting.append(output_net(inst))
    if len(found) != 1:
        names = [item if kind == "port" else item.getName() for kind, item in found]
        raise ValueError(f"a chain net feeds {len(found)} scan inputs or ports {names[:4]}")
    return found[0]


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def output_net(inst, pin=None):
    for iterm in inst.getITerms():
        if (pin is None and iterm.isOutputSignal()) or iterm.getMTerm().getName() == pin:
            return iterm.getNet()
    return None


def trace_chain(block, scan_in, scan_out):
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        raise ValueError(f"no port {scan_in}")
    net, elements, seen = bterm.getNet(), [], set()
    while True:
        kind, item = follow(net)
        if kind == "port":
            if item != scan_out:
                raise ValueError(f"{scan_in} ends at {item}, not {scan_out}")
            return elements
        if item.getName() in seen:
            raise ValueError(f"the chain from {scan_in} loops at {item.getName()}")
        seen.add(item.getName())
        elements.append(item)
        net = output_net(item, SCAN_OUTPUT[item.getMaster().getName()])
        if net is None:
            raise ValueError(f"{item.getName()} drives nothing")


def is_flop(master):
    return master.isSequential() and not master.isBlock() and matches(master.getName(), FLOPS)


def check_chains(block, report):
    lengths, problems, chained = [], [], set()
    for scan_in, scan_out in CHAINS:
        try:
            elements = trace_chain(block, scan_in, scan_out)
        except ValueError as error:
            problems.append(str(error))
            continue
        flops = [inst for inst in elements if inst.getMaster().getName() == SCAN_FLOP]
        lengths.append(len(flops))
        chained |= {inst.getName() for inst in flops}
        if not flops:
            problems.append(f"{scan_in} reaches no flop")
        elif fnmatch.fnmatchcase(flops[-1].getName(), FIRST_STAGE):
            problems.append(f"{scan_in} ends on the synchronizer first stage {flops[-1].getName()}")
    registers = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    left = [inst.getName() for inst in registers if inst.getName() not in chained]
    if left:
        problems.append(f"{len(left)} registers on no chain, such as {', '.join(left[:3])}")
    if len(lengths) == len(CHAINS) and min(lengths) < (1 - CHAIN_SPREAD) * max(lengths):
        problems.append(f"lengths {lengths} differ by more than {CHAIN_SPREAD:.0%}")
    patterns = flow_setting("sync_first_stage")
    if not patterns:
        problems.append("the flow sets no sync_first_stage for the chain ends")
    problems += [f"{path} keeps chain ends off {value}, not {FIRST_STAGE}" for value, path in patterns if value != FIRST_STAGE]
    report.item("chains", not problems, "; ".join(problems) if problems else f"{len(CHAINS)} chains of {lengths} flops")


def flow_setting(name):
    """The values that the flow's Tcl gives a variable, with their files."""
    found = []
    for pattern in FLOW_FILES:
        for path in sorted(Path().glob(pattern)):
            found += [(match[1].strip('"{}'), str(path)) for match in re.finditer(rf"^\s*set\s+{name}\s+(\S+)", path.read_text(), re.M)]
    return found


def flow_layer_setting():
    """The highest signal layer that the flow gives set_routing_layers, directly or through the block's
    signal_layers setting, with its file; empty where it gives none."""
    found = []
    patterns = (r"set_routing_layers\b[^\n]*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)",
                r"^\s*set\s+signal_layers\s+\{?\s*(\w+)\s*-\s*(\w+)")
    for pattern in FLOW_FILES:
        for path in sorted(Path().glob(pattern)):
            for expression in patterns:
                for match in re.finditer(expression, path.read_text(), re.MULTILINE):
                    found.append((match[2], str(path)))
    return found


def check_layers(block, report):
    tech = block.getDb().getTech()
    ceiling = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            above += [f"pin {bterm.getName()} on {box.getTechLayer().getName()}" for box in pin.getBoxes()
                      if box.getTechLayer().getRoutingLevel() > ceiling]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (code := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer() if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT) else None
            if layer is not None and layer.getRoutingLevel() > ceiling:
                above.append(f"net {net.getName()} on {layer.getName()}")
                break
    settings = flow_layer_setting()
    if not settings:
        above.append(f"the flow sets no set_routing_layers -signal in {', '.join(FLOW_FILES)}")
    for layer, path in settings:
        if tech.findLayer(layer) is None or tech.findLayer(layer).getRoutingLevel() > ceiling:
            above.append(f"{path} routes signals up to {layer}")
    report.item("layers", not above, "; ".join(above[:5]) if above else f"no signal above {TOP_SIGNAL_LAYER} in pins, wires or the flow's setting")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--stage", choices=["placed", "final"], default=None)
    parser.add_argument("--signoff-report", type=Path, default=None,
                        help="a sign-off report of ecf_band whose utilisation_pct is printed beside the utilization")
    args = parser.parse_args()
    stage = args.stage or ("final" if "final" in Path(args.database).name else "placed")
    report = Report()
    if not Path(args.database).is_file():
        report.item("database", False, f"{args.database} does not exist")
        return report.failures
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != "ecf_band":
        report.item("database", False, f"{args.database} holds no ecf_band block")
        return report.failures
    for check in (check_utilization, check_macros, check_keepouts, check_pins, check_chains, check_layers):
        try:
            if check is check_utilization:
                check(block, stage, report)
                if args.signoff_report is not None:
                    check_signoff_utilization(args.signoff_report, report)
            else:
                check(block, report)
        except Exception as error:  # A check that can't run fails.
            report.item(check.__name__[6:], False, f"could not run: {error}")
    print(f"{'TARGETS PASS' if not report.failures else 'TARGETS FAIL'} {args.database} ({stage}), {report.failures} failed")
    return report.failures


if __name__ == "__main__":
    failures = main()
    sys.stdout.flush()
    os._exit(1 if failures else 0)
