import re
import sys

import klayout.db as db

gds_path, layer_map_path, bad_path = sys.argv[1:4]

with open(layer_map_path) as stream:
    layer, datatype = re.search(r"'M8\s*:\s*(\d+)/(\d+)'", stream.read()).groups()

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
box = top.bbox()
centre = box.center()
size = int(1 / layout.dbu)
index = layout.layer(int(layer), int(datatype))
top.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
layout.write(bad_path)
print(f"one M8 shape ({layer}/{datatype}) added to {top.name}")
