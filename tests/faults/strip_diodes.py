"""Copy of a GDS with every antenna diode instance removed from its top cell."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"{sys.argv[1]} has no sg13g2_antennanp cell")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode.cell_index():
        instance.delete()
        removed += 1
if removed == 0:
    sys.exit(f"{sys.argv[1]} places no antenna diode in its top cell")
print(f"removed {removed} antenna diodes")
layout.write(sys.argv[2])
