# ==========================================================================
# gds_pins.py
# Block pins drawn as metal in the streamed GDS
# ==========================================================================
import sys

import klayout.db as db

source, target, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# The LEF/DEF reader puts the block's pin shapes on the pin datatype only,
# where the KLayout deck does not read them. They are copied to the drawn
# datatype of their layer in the top cell.
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
layout.write(target)
print(f"gds_pins: {copied} pin shapes copied to the drawn layers of {top_name}")
