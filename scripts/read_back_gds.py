# Hand-off GDS read back

import re
import sys

import klayout.db as db

# Take the options of the command line: gds, top, empty, size
arguments = dict(globals())
path = arguments["gds"]
expected_top = arguments["top"]
black_boxes = [re.compile(pattern + "$") for pattern in arguments.get("empty", "").split()]
failures = []

layout = db.Layout()
layout.read(path)
print(f"readback: {path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, {layout.dbu} um a unit")

# Check the single top cell and its name
tops = [cell.name for cell in layout.top_cells()]
if tops != [expected_top]:
    failures.append(f"top cells {', '.join(tops) or 'none'}, not {expected_top} alone")
top = layout.cell(expected_top)
if top is None:
    print(f"readback: FAIL {path}: {'; '.join(failures)}")
    sys.exit(1)

# Count the top's own shapes, which hold the routing
own_shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
box = top.dbbox()
print(f"readback: {path}: top {top.name}, {own_shapes} shapes of its own, "
      f"{len(list(top.each_child_cell()))} child cells, bounding box {box.width():.3f} x {box.height():.3f} um")
if own_shapes == 0:
    failures.append(f"{top.name} has no shapes of its own")

# Compare the bounding box with the abstract's size
if arguments.get("size"):
    width, height = (float(value) for value in arguments["size"].split())
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        failures.append(f"bounding box {box.width():.3f} x {box.height():.3f} um differs from the LEF size {width:.3f} x {height:.3f} um")

# Only the named black boxes may come out empty
empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
stray = [name for name in empty if not any(pattern.match(name) for pattern in black_boxes)]
print(f"readback: {path}: empty cells {', '.join(empty) or 'none'}")
if stray:
    failures.append(f"cells {', '.join(stray)} are empty and are not black boxes")
missing = [pattern.pattern for pattern in black_boxes if not any(pattern.match(name) for name in empty)]
if missing:
    failures.append(f"no empty cell matches the black box {', '.join(missing)}")

if failures:
    print(f"readback: FAIL {path}: {'; '.join(failures)}")
    sys.exit(1)
print(f"readback: {path}: loaded")
