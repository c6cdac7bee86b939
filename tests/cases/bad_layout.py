"""Writes a small GDS that breaks the antenna ratio and TM2.bR on purpose.

Generated input for the bad-input runs of scripts/gds_rules.py. Run with
klayout -b -r tests/cases/bad_layout.py -rd output=FILE.gds
"""
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_layout")


def box(layer, x0, y0, x1, y1):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


# A 0.5 um2 gate whose only connection is a 5 x 30 um Metal2 plate, so the
# Metal2 ratio is 300 against the limit of 200
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.25, -0.6, 0.75, 2.4)
box(6, 0.42, 1.9, 0.58, 2.06)
box(8, 0.3, 1.8, 0.7, 2.2)
box(19, 0.41, 1.91, 0.61, 2.11)
box(10, 0.0, 1.7, 5.0, 31.7)

# Two 8 um TopMetal2 lines 3 um apart over 100 um, one going on 4 um wide.
# The kit's TM2.bR measures the layer against its lines wider than 5 um, and
# finds nothing where those are the very shapes of the layer.
box(134, 20.0, 0.0, 120.0, 8.0)
box(134, 20.0, 11.0, 120.0, 19.0)
box(134, 120.0, 11.0, 170.0, 15.0)

layout.write(output)
