import os
import re
import sys

import klayout.db as db

# KIT LAYER NAMES
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
names = {}
with open(properties) as source:
    for entry in re.findall(r"<properties>(.*?)</properties>", source.read(), re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", entry)
        layer = re.search(r"<source>(\d+)/(\d+)@", entry)
        if name and layer:
            names[(int(layer.group(1)), int(layer.group(2)))] = name.group(1)

# LAYERS IN USE
# Shapes are counted in the cells that hold them, not flattened.
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    print(f"{path}: top cell {layout.top_cell().name}, {layout.cells()} cells, database unit {layout.dbu} um")
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        holders = sum(1 for cell in layout.each_cell() if cell.shapes(index).size())
        rows.append((info.layer, info.datatype, names.get((info.layer, info.datatype), "not in the kit's layer table"), holders, shapes))
    print("layer\tdatatype\tname\tcells\tshapes")
    for row in sorted(rows):
        print("\t".join(str(field) for field in row))
