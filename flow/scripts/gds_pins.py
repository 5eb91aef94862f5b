# ============================================================================
# gds_pins.py
# Copy pin shapes from datatype 16 to 20
# ============================================================================

# The flow streams pins on the pin datatype (16) alone. The same shapes are
# added as drawing (20), so that the DRC deck sees the metal and the top's
# wires, which end on a block's pins, meet drawn metal.
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                copied += 1

if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype 16")
# Without time stamps the same layout gives the same file, which sign-off
# ties to its run of the block
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {copied} pin shapes copied to datatype 20")
