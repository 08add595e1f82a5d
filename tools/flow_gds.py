# Final GDS: top-level pin shapes on the drawing layers

import sys

import klayout.db as db

# Metal layers and their fill layers
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
FILL_MASKS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}

layout = db.Layout()
layout.read(gds_in)  # noqa: F821 (set by -rd)
top = layout.top_cell()
print(f"flow_gds: {gds_in} top cell {top.name}")  # noqa: F821

# Flatten the fill cell into the top cell, where fill belongs
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        fill_cell = instance.cell_index
        instance.flatten()
        layout.delete_cell(fill_cell)
print(f"flow_gds: fill cells flattened into {top.name}")

# Copy each pin shape of the top cell to the drawing layer, where the decks read metal
copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pins).each():
        if not shape.is_text():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"flow_gds: {copied} pin shapes copied from datatype 16 to 20")

# Count the fill on each metal's fill layer
total = 0
for name, number in FILL_MASKS.items():
    index = layout.find_layer(number, 28)
    count = 0 if index is None else top.shapes(index).size()
    total += count
    print(f"flow_gds: {name} fill shapes on {number}/28: {count}")
if total == 0:
    print("flow_gds: no fill on the fill layers")
    sys.exit(1)

layout.write(gds_out)  # noqa: F821
print(f"flow_gds: wrote {gds_out}")  # noqa: F821
