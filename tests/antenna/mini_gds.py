"""Bad input of flow/antenna_gds.py: four gates of 0.2 um2 on long or short Metal2.

Run with $PYTHON_EXE (the klayout module). The strict check must list the first
two gates and not the others; the kit's own antenna deck lists only the first.
- x 0: 300 um of Metal2 and no diode
- x 20: the same, with a diode that joins the gate only at Metal3
- x 40: the same, with a diode that joins it at Metal1
- x 60: 20 um of Metal2 and no diode
"""
import sys

import klayout.db as db

ly = db.Layout(); ly.dbu = 0.001
top = ly.create_cell("mtf")
L = lambda l, d: ly.layer(l, d)
ACT, POLY, CONT, M1, V1, M2, V2, M3 = L(1,0), L(5,0), L(6,0), L(8,0), L(19,0), L(10,0), L(29,0), L(30,0)
def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
def gate(x0, m2_length, diode_at=None):
    # n transistor gate 0.2 x 1.0 um, poly pad with a contact, M1, Via1, long M2
    box(ACT, x0, 0, x0 + 2, 1)
    box(POLY, x0 + 0.9, -0.2, x0 + 1.1, 2)
    box(POLY, x0 + 0.8, 1.6, x0 + 1.2, 2.0)
    box(CONT, x0 + 0.92, 1.72, x0 + 1.08, 1.88)
    box(M1, x0 + 0.8, 1.6, x0 + 1.2, 2.6)
    box(V1, x0 + 0.9, 2.3, x0 + 1.09, 2.49)
    box(M2, x0 + 0.8, 2.2, x0 + 1.2, 2.2 + m2_length)
    if diode_at is None:
        return
    # n diffusion diode 1 x 1 um beside the gate, joined at Metal1 or only at Metal3
    box(ACT, x0 + 3, 1.5, x0 + 4, 2.5)
    box(CONT, x0 + 3.42, 1.92, x0 + 3.58, 2.08)
    if diode_at == "m1":
        box(M1, x0 + 0.8, 1.8, x0 + 3.8, 2.2)
    else:
        box(M1, x0 + 3.2, 1.7, x0 + 3.8, 2.3)
        box(V1, x0 + 3.4, 1.9, x0 + 3.59, 2.09)
        box(M2, x0 + 3.3, 1.8, x0 + 3.7, 2.2)
        box(V2, x0 + 3.4, 1.9, x0 + 3.59, 2.09)
        box(M3, x0 + 0.8, 1.8 + m2_length, x0 + 3.7, 2.2 + m2_length)
        box(M3, x0 + 3.3, 1.8, x0 + 3.7, 2.2 + m2_length)
        box(V2, x0 + 0.9, 1.9 + m2_length, x0 + 1.09, 2.09 + m2_length)
gate(0, 300)             # no diode: over the limit
gate(20, 300, "m3")      # diode joined only at Metal3: over the limit in the strict count
gate(40, 300, "m1")      # diode joined at Metal1: within it
gate(60, 20)             # short wire: within it
ly.write(sys.argv[1])
