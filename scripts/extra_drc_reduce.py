"""Writes the top's GDS with each partition cell cut down to its pins.

The partition's own GDS passes the kit's extra rules in its own sign-off, and
the top's sign-off runs only the kit's main rules, so extra_drc.sh checks the
top's own shapes with the extra rules. Here the partition cell keeps only its
pin shapes, on the pin datatype and on the drawing one, where the top's wires
meet them; its other shapes and every cell below it that the top does not use
are removed.

usage: extra_drc_reduce.py GDS TOPCELL PARTITION OUT
Exit 0: written. 2: the input can't serve (no such cell, no instance, no pin).
"""
import sys

import klayout.db as db

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0


def cannot(message):
    print(f"extra_drc: {message}")
    sys.exit(2)


source, top_name, partition_name, out = sys.argv[1:5]
layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    cannot(f"cannot read {source}: {error}")
top = layout.cell(top_name)
partition = layout.cell(partition_name)
if top is None:
    cannot(f"no cell {top_name} in {source}")
if partition is None:
    cannot(f"no cell {partition_name} in {source}")
placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == partition.cell_index())
if placed == 0:
    cannot(f"{top_name} holds no instance of {partition_name}")

# PINS
pins = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    for shape in partition.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            pins.append((info.layer, shape.polygon))
if not pins:
    cannot(f"{partition_name} has no shape on a pin datatype ({PIN_DATATYPE})")

# CUT DOWN
shapes_before = sum(partition.shapes(index).size() for index in layout.layer_indexes())
cells_before = layout.cells()
partition.prune_subcells()
partition.clear_shapes()
partition.clear_insts()
for layer, polygon in pins:
    for datatype in (PIN_DATATYPE, DRAWING_DATATYPE):
        partition.shapes(layout.layer(layer, datatype)).insert(polygon)
layout.write(out)
print(f"extra_drc: {top_name} holds {placed} instances of {partition_name}; its {shapes_before} shapes are cut to "
      f"{len(pins)} pin shapes on both datatypes, and {cells_before - layout.cells()} cells below it are removed")
