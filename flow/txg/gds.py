# txg GDS merge

import os
import re
import shutil
import sys

import klayout.db as db


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def fail(message):
    print(f"gds: FAILED: {message}")
    sys.exit(1)


layout_dir = setting("LAYOUT_DIR", "build/layout")
platform_dir = setting("PLATFORM_DIR", "build/platform")
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "txg"
in_def = os.path.join(layout_dir, "final.def")
out_gds = os.path.join(layout_dir, "final.gds")
work = os.path.join(layout_dir, "gds")

# Read the platform's file lists
lists = {}
with open(os.path.join(platform_dir, "files.tcl")) as channel:
    for line in channel:
        match = re.match(r"set platform_(\w+) (.*)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            lists[match.group(1)] = value.split()

# Copy the technology file with absolute LEF paths
# Its LEF paths would otherwise count from the DEF's folder, and the signal vias would be
# lost with only a warning.
os.makedirs(work, exist_ok=True)
technology = os.path.join(work, "asap7.lyt")
shutil.copy(os.path.join(kit, "KLayout", "asap7.lyp"), os.path.join(work, "asap7.lyp"))
lef_files = lists["tech_lef"] + lists["cell_lef_lvt"] + lists["cell_lef_slvt"] \
    + lists["cell_lef_rvt"] + lists["macro_lef"]
lef_files = [os.path.abspath(path) for path in lef_files]
with open(os.path.join(kit, "KLayout", "asap7.lyt")) as channel:
    text = channel.read()
text = re.sub(r"<lef-files>.*?</lef-files>",
              "".join(f"<lef-files>{path}</lef-files>" for path in lef_files), text, count=1)
with open(technology, "w") as channel:
    channel.write(text)
print(f"gds: technology copy {technology} with {len(lef_files)} LEF files")

# Read the routed DEF with the platform's layer map
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
layout = db.Layout()
print(f"gds: reading {in_def}")
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    fail(f"{in_def} has no cell {design}")

# Empty the cells that stand for library cells and macros
# Vias that the DEF's wires use stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' layouts
cell_gds = lists["cell_gds_lvt"] + lists["cell_gds_slvt"] + lists["cell_gds_rvt"]
for path in cell_gds:
    print(f"gds: reading cells from {path}")
    layout.read(path)

# Keep only the design's tree
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Check that every cell has a layout
# The kit ships no layout for the SRAM and register file macros, so they stay empty cells:
# a black box for the decks, with their pins and wires checked around them.
blank = re.compile(r"^fake(ram|regfile)_")
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if blank.match(cell.name):
            empty.append(cell.name)
        else:
            fail(f"cell {cell.name} has no layout")
    elif cell.parent_cells() == 0:
        fail(f"cell {cell.name} is placed nowhere")
print(f"gds: macros without a layout in the kit, left empty: {', '.join(sorted(empty)) or 'none'}")

# Check that no layer above M7 is drawn
# The cut stack has no M8, M9, V7 or V8.
dropped = {80: "M8", 90: "M9", 75: "V7", 85: "V8"}
found = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.layer not in dropped:
        continue
    count = 0
    shapes = merged_top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"gds: {count} shapes on {dropped[info.layer]} ({info.layer}/{info.datatype})")
        found += count
if found:
    fail(f"{found} shapes above M7")
print("gds: no shape on M8, M9, V7 or V8")

# Write the merged layout
merged.write(out_gds)
print(f"gds: wrote {out_gds}")
