# Tile GDS merge

import os
import re
import sys

import klayout.db as db

# Take the options of the command line: def, out, platform, lefs, gds, empty
arguments = dict(globals())
platform = arguments["platform"]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += arguments["lefs"].split()
layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
layouts += arguments["gds"].split()
black_boxes = [re.compile(pattern + "$") for pattern in arguments["empty"].split()]
print(f"gds: reading {arguments['def']} with {len(layouts)} GDS files")

# Read the routed DEF with the layouts of the cells and the partition
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative paths from the DEF's folder, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments["def"], options)
top = layout.top_cell()

# Check that every macro has its layout, but for the black boxes
# The partition's abstract names no FOREIGN cell, so every macro is taken from the GDS files by
# name, and one that none of them draws comes out empty.
macros = set()
for path in lef_files:
    with open(path) as stream:
        macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in macros or not cell.is_empty():
        continue
    if any(pattern.match(cell.name) for pattern in black_boxes):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: FAIL: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

layout.write(arguments["out"])
print(f"gds: wrote {arguments['out']}, top cell {top.name}, black boxes left empty: {', '.join(sorted(empty)) or 'none'}")
