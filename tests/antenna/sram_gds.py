"""Bad and good input of flow/antenna_gds.py on an SRAM macro's own metal.

Run with $PYTHON_EXE (the klayout module): sram_gds.py OUT.gds LENGTH none|diode.
One RM_IHPSG13_1P_1024x32_c2_bm_bist from the kit's GDS at the origin, with LENGTH
um of 0.26 um Metal2 from its pin A_ADDR[7] straight down. With 'diode', an
sg13g2_antennanp at the far end joins the wire by a Via1 onto its pin. The
macro's own metal on that pin counts about 62 of the limit of 200, so 120 um of
wire breaks it without the diode and meets it with the diode.
"""
import os
import sys

import klayout.db as db

REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
out, length, kind = sys.argv[1], float(sys.argv[2]), sys.argv[3]
if kind not in ("none", "diode"):
    sys.exit("sram_gds: the third argument is none or diode")

ly = db.Layout()
ly.read(os.path.join(REF, "sg13g2_sram", "gds", "RM_IHPSG13_1P_1024x32_c2_bm_bist.gds"))
ly.read(os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
top = ly.create_cell("mtf")
sram = ly.cell("RM_IHPSG13_1P_1024x32_c2_bm_bist")
diode = ly.cell("sg13g2_antennanp")
M2, V1 = ly.layer(10, 0), ly.layer(19, 0)
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(0, 0)))
# A_ADDR[7] is RECT 193.3 0 193.56 0.26 on Metal2 in the macro's LEF
top.shapes(M2).insert(db.DBox(193.3, -length, 193.56, 0.26))
if kind == "diode":
    # the diode's pin A has Metal1 at x 0.38 to 0.63, y 1.13 to 2.68 in the cell
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(193.43 - 0.505, -length - 1.9)))
    top.shapes(M2).insert(db.DBox(193.3, -length - 0.05, 193.56, -length + 0.24))
    top.shapes(V1).insert(db.DBox(193.34, -length, 193.53, -length + 0.19))
ly.write(out)
