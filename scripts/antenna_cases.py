#!/usr/bin/env python3
"""Writes a small GDS of three gates that the strict antenna check must judge, for tests/antenna.

Run: $PYTHON_EXE scripts/antenna_cases.py OUT.gds

Each case is one gate (GatPoly over Activ, 0.13 x 1.00 um) whose net carries a Metal3 strip of
100 x 0.5 um, a cumulative ratio of about 390 against the limit of 200:
  bare        no diode on the net: the check must flag it.
  diode_low   a diode of 1 um2 of Activ joined through Metal1: the check must pass it.
  diode_high  the same diode joined only through Metal4: the kit's deck passes it, the strict copy flags it.
"""

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}
CASES = {"bare": None, "diode_low": "Metal1", "diode_high": "Metal4"}


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    idx = {name: layout.layer(*ld) for name, ld in LAYERS.items()}

    def box(cell, layer, x0, y0, x1, y1):
        cell.shapes(idx[layer]).insert(db.DBox(x0, y0, x1, y1))

    def stack(cell, x, y, upto):
        """Cont, Metal1 and the vias and metals up to the named metal, a 0.5 um square each."""
        box(cell, "Cont", x + 0.17, y + 0.17, x + 0.33, y + 0.33)
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
        for layer in order[: order.index(upto) + 1]:
            if layer.startswith("Via"):
                box(cell, layer, x + 0.16, y + 0.16, x + 0.34, y + 0.34)
            else:
                box(cell, layer, x, y, x + 0.5, y + 0.5)

    for row, (name, diode) in enumerate(CASES.items()):
        cell = layout.create_cell(name)
        # Gate: poly across Activ, poly pad on the field with its contact stack up to Metal3.
        box(cell, "Activ", 0.0, 0.0, 1.0, 1.0)
        box(cell, "GatPoly", 0.435, -0.2, 0.565, 1.8)
        box(cell, "GatPoly", 0.25, 1.3, 0.75, 1.8)
        stack(cell, 0.25, 1.3, "Metal3")
        box(cell, "Metal3", 0.25, 1.3, 100.25, 1.8)
        if diode:
            # Diode: Activ outside any poly, with its own contact stack.
            box(cell, "Activ", 3.0, 0.0, 4.0, 1.0)
            stack(cell, 3.25, 0.25, diode)
            if diode == "Metal1":
                box(cell, "Metal1", 0.25, 0.25, 3.75, 0.75)
                box(cell, "Metal1", 0.25, 0.25, 0.75, 1.8)
            else:
                # The gate's Metal3 strip reaches Metal4 at its own via, and Metal4 runs to the diode.
                box(cell, "Via3", 3.41, 1.41, 3.59, 1.59)
                box(cell, "Metal4", 3.25, 0.25, 3.75, 1.8)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, row * 10.0)))
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
