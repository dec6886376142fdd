#!/usr/bin/env python3
# Partition GDS copies with their own via cell names

import os
import sys

import klayout.db as db

# Prefix each generated via cell with its partition's name. The partitions'
# flows give different vias the same name (VIA_VIA56_3_2_66_58), and the
# merge at the top keeps only the first, which redraws the other partition.
target, *sources = sys.argv[1:]
os.makedirs(target, exist_ok=True)
for source in sources:
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell().name
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{top}_{cell.name}"
            renamed += 1
    path = os.path.join(target, os.path.basename(source))
    layout.write(path)
    print(f"GDS: {renamed} via cells of {top} renamed in {path}")
