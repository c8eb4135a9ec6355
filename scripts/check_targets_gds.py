import os
import re
import sys

import klayout.db as db

removed = ["M8", "M9", "V7", "V8"]
gds_path = sys.argv[1]
layer_map_path = sys.argv[2]


def result(target, figure, limit, passed):
    print(f"{target:<34} {figure:<34} {limit:<16} {'PASS' if passed else 'FAIL'}")
    return passed


target = "GDS without M8, M9, V7, V8"
for path in (gds_path, layer_map_path):
    if not os.path.exists(path):
        result(target, f"missing {path}", "no shapes", False)
        sys.exit(1)

# layer numbers of every purpose of each layer, from the map's 'NAME.PURPOSE : LAYER/DATATYPE' entries
numbers = {}
with open(layer_map_path) as stream:
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", stream.read()):
        numbers.setdefault(name.split(".")[0], set()).add((int(layer), int(datatype)))
missing = [name for name in removed + ["M7"] if name not in numbers]
if missing:
    result(target, f"{', '.join(missing)} not in {layer_map_path}", "no shapes", False)
    sys.exit(1)

layout = db.Layout()
layout.read(gds_path)
counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, pairs in numbers.items():
        if (info.layer, info.datatype) in pairs:
            counts[name] = counts.get(name, 0) + sum(cell.shapes(index).size() for cell in layout.each_cell())

# M7 carries the power pins, so a GDS read with the wrong map shows none
found = {name: counts.get(name, 0) for name in removed}
figure = ", ".join(f"{name} {count}" for name, count in found.items())
passed = result(target, figure, "no shapes", counts.get("M7", 0) > 0 and not any(found.values()))
if not counts.get("M7", 0):
    print(f"  no M7 shapes in {gds_path}")
sys.exit(0 if passed else 1)
