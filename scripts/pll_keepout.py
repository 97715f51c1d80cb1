#!/usr/bin/env -S openroad -python -no_init -exit
"""Holds the top's database to the PLL keep-out, the isolation of VDDA and the static IR drop on VDDA.

Run from the project's root: openroad -python -no_init -exit scripts/pll_keepout.py [DATABASE] [--geometry-only]
    [--current-ma MA] [--work DIR]
"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb

DEFAULT_DATABASE = "build/ecf_top/3_place.odb"
PLL = "u_pll"
PLL_SIZE_UM = 160.0
HALO_UM = 20.0
CEILING = "TopMetal2"
TOP_METAL1 = "TopMetal1"
ANALOG = "VDDA"
ANALOG_PIN = "VDDA"
DIGITAL_SUPPLIES = ["VDD", "VSS"]
LISTED = 5

# IR
SUPPLY_V = 1.2
CURRENT_MA = 4.0
IR_LIMIT_PCT = 2.0
DEFAULT_WORK = "build/ecf_top/reports/pll_ir"
THREADS = 4
PSM_TIMEOUT_S = 600


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}     {name:<14} {text}")
        self.failures += not passed

    def not_run(self, name, counted, text):
        print(f"NOT RUN  {name:<14} {text}")
        self.failures += counted


# GEOMETRY
def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def microns(block, box):
    unit = block.getDbUnitsPerMicron()
    return "(" + ", ".join(f"{value / unit:.2f}" for value in box) + ")"


def via_boxes(via, placed):
    """The layer boxes of a via, moved to where the wire places it."""
    origin = via.getBBox()
    dx, dy = placed[0] - origin.xMin(), placed[1] - origin.yMin()
    return [(box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
            for box in via.getBoxes()]


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for layer, placed in via_boxes(via, rect(box)):
                    yield "special via", layer, placed
            else:
                yield "special wire", box.getTechLayer(), rect(box)


def signal_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer, placed in via_boxes(via, rect(shape)):
                    yield "wire via", layer, placed
            else:
                yield "wire", shape.getTechLayer(), rect(shape)


def pin_shapes(net):
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield "block pin", box.getTechLayer(), rect(box)


def all_shapes(block):
    """Every shape that the top draws itself, with its net (None for fill)."""
    for net in block.getNets():
        for kind, layer, box in special_shapes(net):
            yield net, kind, layer, box
        for kind, layer, box in signal_shapes(net):
            yield net, kind, layer, box
        for kind, layer, box in pin_shapes(net):
            yield net, kind, layer, box
    for fill in block.getFills():
        area = fill.getRect()
        yield None, "fill", fill.getTechLayer(), (area.xMin(), area.yMin(), area.xMax(), area.yMax())


def shapes_near(block, region):
    """The shapes that touch a region, and the count of all shapes."""
    near, total = [], 0
    for net, kind, layer, box in all_shapes(block):
        total += 1
        if touches(box, region):
            near.append((net, kind, layer, box))
    return near, total


def below(layer, ceiling):
    return layer.getNumber() < ceiling.getNumber()


# KEEP-OUT
def find_keepout(block, report):
    pll = block.findInst(PLL)
    if pll is None:
        report.item("database", False, f"no instance {PLL}")
        return None, None
    unit = block.getDbUnitsPerMicron()
    outline = rect(pll.getBBox())
    size = ((outline[2] - outline[0]) / unit, (outline[3] - outline[1]) / unit)
    halo = round(HALO_UM * unit)
    keepout = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
    placed = pll.isPlaced()
    sized = size == (PLL_SIZE_UM, PLL_SIZE_UM)
    report.item("database", placed and sized,
                f"{PLL} {'placed' if placed else 'not placed'} at {microns(block, outline)} um, "
                f"{size[0]:g} x {size[1]:g} um; keep-out {microns(block, keepout)} um")
    return pll, keepout if placed and sized else None


def check_cells(block, pll, keepout, report):
    inside, unplaced, counted = [], [], 0
    for inst in block.getInsts():
        if inst.getName() == PLL:
            continue
        counted += 1
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        elif overlaps(rect(inst.getBBox()), keepout):
            inside.append(f"{inst.getName()} ({inst.getMaster().getName()}) at {microns(block, rect(inst.getBBox()))}")
    problems = inside[:LISTED] + ([f"{len(unplaced)} not placed, such as {unplaced[0]}"] if unplaced else [])
    report.item("cells", not inside and not unplaced,
                f"{len(inside)} of {counted} instances overlap the keep-out" + (": " + "; ".join(problems) if problems else ""))


def pin_access(block, pll, keepout):
    """The layer and region in which each net of a PLL signal pin may run inside the keep-out: the pin's own
    layer, in the strip between the PLL's pin edge and the keep-out's north edge, over the PLL's width."""
    access = {}
    outline = rect(pll.getBBox())
    for iterm in pll.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = rect(iterm.getBBox())
        layers = {box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()}
        region = (outline[0], pin[1], outline[2], keepout[3])
        access.setdefault(net.getName(), []).extend((layer, region) for layer in layers)
    return access


def check_routing(block, pll, keepout, shapes, total, report):
    ceiling = block.getDb().getTech().findLayer(CEILING)
    access = pin_access(block, pll, keepout)
    inside, allowed, counted = [], 0, 0
    for net, kind, layer, box in shapes:
        if not below(layer, ceiling) or not overlaps(box, keepout):
            continue
        counted += 1
        name = net.getName() if net is not None else None
        # A wire to a pin may run on past the keep-out's edge: only its part inside the keep-out is judged.
        inside_part = clip(box, keepout)
        if any(layer.getName() == pin_layer and contains(region, inside_part)
               for pin_layer, region in access.get(name, [])):
            allowed += 1
            continue
        inside.append(f"{kind} of {name or 'no net'} on {layer.getName()} at {microns(block, box)}")
    report.item("routing", not inside,
                f"{counted} of {total} shapes lie below {CEILING} inside the keep-out, {allowed} of them on the "
                f"{len(access)} signal nets of {PLL} within their pins' access" + (": " + "; ".join(inside[:LISTED]) if inside else ""))


def check_top_metal1(block, keepout, shapes, report):
    over = [f"{kind} of {net.getName() if net else 'no net'} at {microns(block, box)}"
            for net, kind, layer, box in shapes
            if layer.getName() == TOP_METAL1 and overlaps(box, keepout)]
    report.item("topmetal1", not over,
                f"{len(over)} {TOP_METAL1} shapes over the keep-out" + (": " + "; ".join(over[:LISTED]) if over else ""))


# VDDA
def connected(boxes):
    """Groups of boxes on one layer that touch, by index."""
    groups = list(range(len(boxes)))

    def root(index):
        while groups[index] != index:
            groups[index] = groups[groups[index]]
            index = groups[index]
        return index

    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if touches(boxes[first], boxes[second]):
                groups[root(first)] = root(second)
    return [root(index) for index in range(len(boxes))]


def check_vdda(block, pll, report):
    net = block.findNet(ANALOG)
    if net is None:
        report.item("vdda", False, f"no net {ANALOG}")
        return None
    problems = []
    if net.getSigType() != "POWER" or not net.isSpecial():
        problems.append(f"{ANALOG} is {net.getSigType()}, special {net.isSpecial()}")

    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    if pins != [f"{PLL}/{ANALOG_PIN}"]:
        problems.append(f"instance pins {pins[:LISTED]} instead of {PLL}/{ANALOG_PIN} alone")
    pll_pin = pll.findITerm(ANALOG_PIN)
    if pll_pin is None or pll_pin.getNet() is None or pll_pin.getNet().getName() != ANALOG:
        problems.append(f"{PLL}/{ANALOG_PIN} is not on {ANALOG}")
    bterms = net.getBTerms()
    if len(bterms) != 1:
        problems.append(f"{len(bterms)} block pins")

    # Straps, block pin and the PLL's pin must all lie on TopMetal2 and form one piece.
    shapes = list(special_shapes(net)) + list(signal_shapes(net)) + list(pin_shapes(net))
    off_layer = [f"{kind} on {layer.getName()}" for kind, layer, box in shapes if layer.getName() != CEILING]
    problems += off_layer[:LISTED]
    straps = [box for kind, layer, box in shapes if kind == "special wire" and layer.getName() == CEILING]
    pin_boxes = [box for kind, layer, box in shapes if kind == "block pin" and layer.getName() == CEILING]
    die = rect(block.getDieArea())
    if not straps:
        problems.append(f"no {CEILING} strap")
    if not any(box[1] == die[1] for box in pin_boxes):
        problems.append("no block pin on the south edge")
    if pll_pin is not None and not off_layer:
        boxes = [box for kind, layer, box in shapes] + [rect(pll_pin.getBBox())]
        if len(set(connected(boxes))) != 1:
            problems.append(f"{len(set(connected(boxes)))} separate pieces of straps, block pin and {PLL}/{ANALOG_PIN}")
    report.item("vdda", not problems,
                "; ".join(problems) if problems else
                f"{ANALOG} joins {PLL}/{ANALOG_PIN}, block pin {bterms[0].getName()} on the south edge and "
                f"{len(straps)} {CEILING} strap{'s' if len(straps) != 1 else ''}, in one piece")
    return [box for kind, layer, box in shapes if layer.getName() == CEILING] + ([rect(pll_pin.getBBox())] if pll_pin else [])


def check_vdda_isolation(block, pll, analog_boxes, shapes, report):
    if not analog_boxes:
        report.item("vdda-isolation", False, f"no {ANALOG} shape to hold the other nets against")
        return
    ceiling = block.getDb().getTech().findLayer(CEILING)
    missing = [name for name in DIGITAL_SUPPLIES if block.findNet(name) is None]
    touching = []
    for other, kind, layer, box in shapes:
        if other is not None and other.getName() == ANALOG:
            continue
        # A cut just below TopMetal2 under a VDDA strap would join it to TopMetal1.
        if layer.getNumber() in (ceiling.getNumber(), ceiling.getNumber() - 1):
            if any(touches(box, analog) for analog in analog_boxes):
                touching.append(f"{kind} of {other.getName() if other else 'no net'} on {layer.getName()} at {microns(block, box)}")
    for iterm in pll.getITerms():
        on_analog = iterm.getNet() is not None and iterm.getNet().getName() == ANALOG
        if not on_analog and any(touches(rect(iterm.getBBox()), analog) for analog in analog_boxes):
            if any(box.getTechLayer().getName() == CEILING for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()):
                touching.append(f"pin {PLL}/{iterm.getMTerm().getName()} on {CEILING}")
    problems = [f"no net {name}" for name in missing]
    if touching:
        problems.append(f"{len(touching)} shapes touch {ANALOG}: " + "; ".join(touching[:LISTED]))
    report.item("vdda-isolation", not problems,
                "; ".join(problems) if problems else
                f"no shape of {' or '.join(DIGITAL_SUPPLIES)} or any other net touches the {len(analog_boxes)} "
                f"{ANALOG} shapes on {CEILING} or the cuts below them")


# IR DROP
def psm_script(database, watts, voltage_file, spice_file):
    return "\n".join([
        f"read_db {{{database}}}",
        f"set_pdnsim_net_voltage -net {ANALOG} -voltage {SUPPLY_V}",
        f"set_pdnsim_inst_power -inst {PLL} -power {watts:.6e}",
        f"analyze_power_grid -net {ANALOG} -voltage_file {{{voltage_file}}}",
        f"write_pg_spice -net {ANALOG} {{{spice_file}}}",
        ""])


def report_value(log, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)", log, re.M)
    return match[1] if match else None


def spice_network(path):
    """The current sinks (pin, amperes) and voltage sources (layer, x, y in database units) of PSM's deck."""
    node = re.compile(r"^(?:BPin|ITerm)?Node_(\w+)_(-?\d+)_(-?\d+)$")
    sinks, sources, pin = [], [], None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("* Sink for "):
            pin = line[len("* Sink for "):].strip()
        elif words and words[0].startswith("I") and len(words) == 5 and words[3] == "DC":
            sinks.append((pin, float(words[4])))
        elif words and words[0].startswith("V") and len(words) == 5 and words[3] == "DC":
            match = node.match(words[1])
            if match is None:
                raise ValueError(f"source node {words[1]} has no layer and location")
            sources.append((match[1], int(match[2]), int(match[3])))
    return sinks, sources


def check_ir(block, database, work, current_ma, report):
    net = block.findNet(ANALOG)
    bterms = net.getBTerms() if net is not None else []
    bpins = [(box.getTechLayer().getName(), rect(box))
             for bterm in bterms for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    openroad = shutil.which("openroad")
    if openroad is None:
        report.item("ir", False, "could not run: openroad is not on the PATH")
        return

    # PSM runs in a session of its own, and its old outputs go first so that a failed run leaves none.
    work.mkdir(parents=True, exist_ok=True)
    stem = Path(database).stem
    script, log_file = work / f"{stem}.ir.tcl", work / f"{stem}.ir.log"
    voltage_file, spice_file = work / f"{stem}.{ANALOG}.voltage.csv", work / f"{stem}.{ANALOG}.sp"
    for old in (log_file, voltage_file, spice_file):
        old.unlink(missing_ok=True)
    script.write_text(psm_script(database, current_ma * 1e-3 * SUPPLY_V, voltage_file, spice_file))
    try:
        run = subprocess.run([openroad, "-no_init", "-threads", str(THREADS), "-exit", str(script)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=PSM_TIMEOUT_S)
        log = run.stdout
    except subprocess.TimeoutExpired as error:
        log_file.write_text(error.stdout if isinstance(error.stdout, str) else "")
        report.item("ir", False, f"PSM did not finish within {PSM_TIMEOUT_S} s, see {log_file}")
        return
    log_file.write_text(log)
    errors = [line for line in log.splitlines() if line.startswith(("[ERROR", "Error:"))]
    if run.returncode != 0:
        report.item("ir", False, f"PSM could not run (exit {run.returncode}): "
                    + ("; ".join(errors[:2]) or "no error line") + f", see {log_file}")
        return

    problems = []
    warnings = [line for line in log.splitlines() if line.startswith("[WARNING PSM")]
    problems += warnings[:LISTED]
    reported_net, supply, worst = (report_value(log, label) for label in ("Net", "Supply voltage", "Worstcase IR drop"))
    rows = []
    if voltage_file.is_file():
        with voltage_file.open() as lines:
            rows = [row for row in csv.DictReader(lines)
                    if row.get("Instance") == PLL and row.get("Terminal") == ANALOG_PIN]
    try:
        sinks, sources = spice_network(spice_file) if spice_file.is_file() else (None, None)
        worst_v = float(worst) if worst is not None else None
        supply_v = float(supply) if supply is not None else None
        pin_v = [float(row["Voltage"]) for row in rows]
    except (ValueError, KeyError, TypeError) as error:
        report.item("ir", False, f"unparsed result ({error}), see {log_file}")
        return
    if reported_net != ANALOG or worst_v is None or supply_v is None or not pin_v or sinks is None:
        missing = [name for name, value in (("net", reported_net == ANALOG), ("Worstcase IR drop", worst_v is not None),
                                            ("Supply voltage", supply_v is not None),
                                            (f"{PLL}/{ANALOG_PIN} in {voltage_file.name}", bool(pin_v)),
                                            (spice_file.name, sinks is not None)) if not value]
        report.item("ir", False, f"unparsed result, no {', '.join(missing)}, see {log_file}")
        return
    if abs(supply_v - SUPPLY_V) > 1e-6:
        problems.append(f"PSM took {supply_v:g} V for {ANALOG}, not {SUPPLY_V:g} V")

    # The grid must be fed at the block pin alone. Without one PSM places bumps of its own and passes.
    if not sources:
        problems.append(f"no voltage source on {ANALOG}")
    for layer, x, y in sources:
        if not any(layer == pin_layer and contains(box, (x, y, x, y)) for pin_layer, box in bpins):
            problems.append(f"source at {microns(block, (x, y))} um on {layer} is not on a block pin of {ANALOG}")
    drawn = sum(amperes for pin, amperes in sinks)
    strangers = sorted({pin for pin, amperes in sinks if not (pin or "").startswith(f"{PLL}/")})
    if strangers:
        problems.append(f"current drawn at {', '.join(strangers[:LISTED])}")
    if abs(drawn * 1e3 - current_ma) > 1e-3 * current_ma:
        problems.append(f"the sinks draw {drawn * 1e3:g} mA, not {current_ma:g} mA")

    drop_mv = 1e3 * max(worst_v, max(SUPPLY_V - volts for volts in pin_v))
    percent = 100.0 * drop_mv / (1e3 * SUPPLY_V)
    limit_mv = IR_LIMIT_PCT / 100.0 * SUPPLY_V * 1e3
    if drop_mv > limit_mv:
        problems.append(f"over the limit of {limit_mv:g} mV")
    points = ", ".join(f"{microns(block, (x, y))} on {layer}" for layer, x, y in sources[:LISTED]) or "nowhere"
    report.item("ir", not problems,
                f"{drop_mv:.3f} mV ({percent:.3f}% of {SUPPLY_V:g} V) at {PLL}/{ANALOG_PIN} drawing {drawn * 1e3:g} mA, "
                f"limit {limit_mv:g} mV ({IR_LIMIT_PCT:g}%); fed at {points}"
                + (": " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("--geometry-only", action="store_true",
                        help="report the IR drop on VDDA as not run without failing on it")
    parser.add_argument("--current-ma", type=float, default=CURRENT_MA, help="current drawn by the PLL on VDDA")
    parser.add_argument("--work", type=Path, default=Path(DEFAULT_WORK), help="folder for PSM's script, log and results")
    args = parser.parse_args()
    report = Report()
    block = None
    if not Path(args.database).is_file():
        report.item("database", False, f"{args.database} does not exist")
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or block.getName() != "ecf_top":
            report.item("database", False, f"{args.database} holds no ecf_top block")
            block = None

    pll, keepout = find_keepout(block, report) if block is not None else (None, None)
    if keepout is not None:
        try:
            check_cells(block, pll, keepout, report)
            analog_boxes = check_vdda(block, pll, report) or []

            # One pass over the layout collects every shape near the keep-out or the VDDA shapes.
            boxes = [keepout] + analog_boxes
            region = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
            shapes, total = shapes_near(block, region)
            check_routing(block, pll, keepout, shapes, total, report)
            check_top_metal1(block, keepout, shapes, report)
            check_vdda_isolation(block, pll, analog_boxes, shapes, report)
        except Exception as error:  # A check that can't run fails.
            report.item("check", False, f"could not run: {error!r}")

    if args.geometry_only:
        report.not_run("ir", False, f"static IR on {ANALOG} left out by --geometry-only")
    elif block is None:
        report.not_run("ir", True, f"static IR on {ANALOG} needs an ecf_top database")
    else:
        try:
            check_ir(block, args.database, args.work, args.current_ma, report)
        except Exception as error:  # A check that can't run fails.
            report.item("ir", False, f"could not run: {error!r}")

    scope = " (geometry only)" if args.geometry_only else ""
    if args.current_ma != CURRENT_MA and not args.geometry_only:
        scope += f" at {args.current_ma:g} mA"
    print(f"{'KEEPOUT PASS' if not report.failures else 'KEEPOUT FAIL'} {args.database}{scope}, {report.failures} failed")
    return report.failures


if __name__ == "__main__":
    failures = main()
    sys.stdout.flush()
    os._exit(1 if failures else 0)
