#!/usr/bin/env python3
"""Bad input for the strict antenna check: a small layout of three inverters from the kit's cell
library, 600 um apart.

- The first inverter's input takes a 400 um Metal2 wire through one Via1 and nothing else, so the
  wire's area is about 330 times the gate's (the rule allows 200): markers on every metal's rule.
- The second inverter's input takes a 5 um Metal2 wire, well within the rule: no marker.
- The third inverter's input takes the same 400 um wire, and an antenna diode (sg13g2_antennanp)
  joins it only through Metal3. While Metal2 is made the gate is unprotected, so the check must
  report its Metal2 rule, and, since the rule sums the metals, each rule above it. The kit's own
  deck passes this inverter, since it counts the diode on the finished net.

Usage: antenna_long_wire.py CELL_GDS OUT_GDS
"""
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# pin A of sg13g2_inv_1 spans x 0.31..0.625, y 1.52..1.85 um (the kit's cell LEF)
PIN_CENTRE = (0.4675, 1.685)
VIA_HALF = 0.095
WIRE_HALF = 0.1


# pin A of sg13g2_antennanp includes x 0.38..0.63, y 1.13..2.68 um
DIODE_PIN = (0.505, 1.9)


def box(cell, layout, layer, x0, y0, x1, y1):
    um = layout.dbu
    cell.shapes(layout.layer(*layer)).insert(db.Box(round(x0 / um), round(y0 / um), round(x1 / um), round(y1 / um)))


def via(cell, layout, layer, x, y):
    box(cell, layout, layer, x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)


def wire(cell, layout, origin_x, length):
    """A Via1 on pin A of the inverter at origin_x, and a Metal2 wire of the given length; returns
    the wire's far end."""
    x = origin_x + PIN_CENTRE[0]
    y = PIN_CENTRE[1]
    via(cell, layout, VIA1, x, y)
    box(cell, layout, METAL2, x - 0.15, y - WIRE_HALF, x + length, y + WIRE_HALF)
    return x + length, y


def diode_on_metal3(cell, layout, diode, end_x, end_y):
    """An antenna diode 10 um past a wire's end, joined to the wire only through Metal3."""
    origin_x = end_x + 10.0
    cell.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(round(origin_x / layout.dbu), 0))))
    x = origin_x + DIODE_PIN[0]
    y = DIODE_PIN[1]
    via(cell, layout, VIA1, x, y)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    via(cell, layout, VIA2, x, y)
    via(cell, layout, VIA2, end_x - 0.2, end_y)
    box(cell, layout, METAL3, end_x - 0.4, min(y, end_y) - 0.2, x + 0.2, max(y, end_y) + 0.2)


def main():
    cell_gds, out_gds = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(cell_gds)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit("no sg13g2_inv_1 or sg13g2_antennanp in " + cell_gds)
    top = layout.create_cell("antenna_case")
    um = layout.dbu
    for origin_x, length in ((0.0, 400.0), (600.0, 5.0), (1200.0, 400.0)):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(round(origin_x / um), 0))))
        end_x, end_y = wire(top, layout, origin_x, length)
        if origin_x == 1200.0:
            diode_on_metal3(top, layout, diode, end_x, end_y)
    # keep only the top and the cells it uses
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(out_gds)


if __name__ == "__main__":
    main()
