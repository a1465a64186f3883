import os

import klayout.db as db

# Inverters whose inputs are left floating on Metal1 plates, one a height in
# PLATES (um). The deck reads an inverter's gate as 0.2418 um2 and the pin's
# own wiring as 4.3 um2, so a plate of 46 um gives a ratio of 208 and one of
# 68 um a ratio of 299.
kit = db.Layout()
kit.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
metal1 = layout.layer(8, 0)

for index, height in enumerate(float(value) for value in os.environ["PLATES"].split()):
    x = index * 20.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 0)))
    top.shapes(metal1).insert(db.DBox(x - 3.0, 1.52, x + 0.625, 1.85))
    top.shapes(metal1).insert(db.DBox(x - 3.0, 1.52, x - 2.0, 5.0 + height))
layout.write(os.environ["OUT"])
