# ==============================================================================
# def_to_gds.py    GDS of a routed DEF with the kit's cell layouts
# ==============================================================================
"""Run as: klayout -zz -r scripts/def_to_gds.py -rd def=IN.def -rd gds=OUT.gds
-rd top=NAME -rd tech=PLATFORM.lyt -rd lefs="TECH.lef CELLS.lef ..."
-rd cells="CELLS.gds ..." -rd empty="REGEX"

Cells whose name matches the empty pattern may stay without a layout; they are
written as empty cells and taken as black boxes."""

import re
import sys

import pya

parameters = {name: globals().get(name, "") for name in ("def", "gds", "top", "tech", "lefs", "cells", "empty")}
missing = [name for name, value in parameters.items() if not value and name != "empty"]
if missing:
    sys.exit(f"def_to_gds.py: missing -rd {', '.join(missing)}")

# ------------------------------------------------------------------------------
# DEF with the technology's layer map
# ------------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the LEF
# list is given here with full paths. A LEF that is not found would leave the
# vias out of the GDS with a warning only.
technology = pya.Technology()
technology.load(parameters["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = parameters["lefs"].split()
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(parameters["def"], options)
top = layout.cell(parameters["top"])
if top is None:
    sys.exit(f"def_to_gds.py: {parameters['def']} has no cell {parameters['top']}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The DEF reader draws each cell from its LEF. Those drawings are cleared and the
# kit's GDS is read on top, so that every instance takes the real layout. The
# reader's via cells stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in parameters["cells"].split():
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone, with its cells as instances
# ------------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(parameters["top"]).copy_tree(top)

allowed = re.compile(parameters["empty"]) if parameters["empty"] else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != parameters["top"]:
        if allowed and allowed.fullmatch(cell.name):
            print(f"def_to_gds.py: {cell.name} has no layout and stays a black box")
        else:
            print(f"def_to_gds.py: ERROR {cell.name} has no layout in any GDS given")
            errors += 1
if len(result.top_cells()) != 1:
    print(f"def_to_gds.py: ERROR {len(result.top_cells())} top cells")
    errors += 1

if errors:
    sys.exit(1)

# No time stamps, so that the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(parameters["gds"], save)
print(f"def_to_gds.py: wrote {parameters['gds']}, {result.cells()} cells")
