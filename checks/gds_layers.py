# Removed layers in the GDS

import os
import re
import sys

import klayout.db as db

removed = ["M8", "M9", "V7", "V8"]
kept = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

if len(sys.argv) != 3:
    print("usage: gds_layers.py LAYOUT LAYER_FILE")
    print("FAIL gds_layers no layout or layer file given")
    sys.exit(1)
layout_file, layer_file = sys.argv[1], sys.argv[2]

# Read the layer numbers from the platform's layer map
print(f"gds layers: layer map from {layer_file}")
try:
    text = open(layer_file).read()
except OSError as error:
    print(f"FAIL gds_layers cannot read the layer map: {error}")
    sys.exit(1)
numbers = {}
for name, layer in re.findall(r"'([A-Z0-9]+) : (\d+)/\d+'", text):
    numbers[name] = int(layer)
missing = [name for name in removed + kept if name not in numbers]
if missing:
    print(f"FAIL gds_layers the layer map has no number for {', '.join(missing)}")
    sys.exit(1)

# Read the layout
if not os.path.isfile(layout_file):
    print(f"FAIL gds_layers {layout_file} is missing")
    sys.exit(1)
print(f"gds layers: reading {layout_file}")
layout = db.Layout()
try:
    layout.read(layout_file)
except RuntimeError as error:
    print(f"FAIL gds_layers cannot read the layout: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL gds_layers the layout has {len(tops)} top cells, not one")
    sys.exit(1)
top = tops[0]
print(f"gds layers: top cell {top.name}")

# Count shapes on every datatype of each removed layer, through the hierarchy
counts = {}
drawn = set()
for index in layout.layer_indexes():
    number = layout.get_info(index).layer
    iterator = top.begin_shapes_rec(index)
    if number in [numbers[name] for name in removed]:
        shapes = 0
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[number] = counts.get(number, 0) + shapes
    elif not iterator.at_end():
        drawn.add(number)

# Judge the removed layers, and see that the kept ones were read
failures = 0
for name in removed:
    found = counts.get(numbers[name], 0)
    verdict = "PASS" if found == 0 else "FAIL"
    failures += found > 0
    print(f"{verdict} gds_no_{name} {found} shapes on layer {numbers[name]}")
missing = [name for name in kept if numbers[name] not in drawn]
verdict = "PASS" if len(missing) < len(kept) else "FAIL"
failures += verdict == "FAIL"
print(f"{verdict} gds_metal_read shapes on {len(kept) - len(missing)} of the layers M1 to M7")
print(f"gds layers: {failures} failed")
sys.exit(1 if failures else 0)
