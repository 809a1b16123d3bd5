# Faults of the flow around a bond pad

import sys

import klayout.db as db

gds_file, bad_file, fault = sys.argv[1], sys.argv[2], sys.argv[3]
if fault not in ("via-array", "metal-island"):
    sys.exit(f"kit_cells_bad: no fault named {fault}")
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Find a bond pad
bond_pads = [instance for instance in top.each_inst() if instance.cell.name == "bondpad_70x70"]
if not bond_pads:
    sys.exit(f"kit_cells_bad: {gds_file} places no bond pad")
pad_box = bond_pads[0].bbox()
print(f"kit_cells_bad: bond pad at {pad_box.to_dtype(layout.dbu)}")

# Keep the layout within 100 um of it
area = pad_box.enlarged(round(100.0 / layout.dbu))
bad = layout.create_cell(top.name + "_bad")
for instance in top.each_touching_inst(area):
    bad.insert(instance.cell_inst)
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each_touching(area):
        bad.shapes(layer).insert(shape)

# Draw a TopVia2 array of 0.9 um cuts at a 1.96 um pitch over the bond pad
if fault == "via-array":
    topvia2 = layout.layer(133, 0)
    pitch = round(1.96 / layout.dbu)
    cut = round(0.9 / layout.dbu)
    left = pad_box.left + round(3.19 / layout.dbu)
    bottom = pad_box.bottom + round(3.19 / layout.dbu)
    for column in range(32):
        for row in range(32):
            x = left + column * pitch
            y = bottom + row * pitch
            bad.shapes(topvia2).insert(db.Box(x, y, x + cut, y + cut))

# Draw a Metal4 island of 0.09 um2 9.5 um outside the bond pad
# The island stands within the bond pad's 10 um window, where a cut edge
# would also leave small pieces, and is a true fault of the kit's minimum
# area there.
if fault == "metal-island":
    metal4 = layout.layer(50, 0)
    side = round(0.3 / layout.dbu)
    y = pad_box.top + round(9.5 / layout.dbu)
    if pad_box.center().y < top.bbox().center().y:
        y = pad_box.bottom - round(9.5 / layout.dbu) - side
    x = pad_box.center().x
    keep_out = round(2.0 / layout.dbu)
    island = db.Box(x, y, x + side, y + side)
    while not db.Region(bad.begin_shapes_rec(metal4)).interacting(db.Region(island.enlarged(keep_out))).is_empty():
        x += keep_out
        island = db.Box(x, y, x + side, y + side)
    bad.shapes(metal4).insert(island)
    print(f"kit_cells_bad: Metal4 island at {island.to_dtype(layout.dbu)}")

# Write the spoiled copy
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(bad.cell_index())
layout.write(bad_file, save)
print(f"kit_cells_bad: wrote {bad_file}")
