# Stream the routed design to GDS
#
# klayout -b -r scripts/stream_gds.py -rd tech=LYT -rd def=DEF -rd lefs="LEF ..." -rd gds="GDS ..." -rd top=NAME -rd out=GDS

import os
import sys

import pya

settings = {name: globals().get(name, "") for name in ("tech", "def", "lefs", "gds", "top", "out")}
missing = [name for name, value in settings.items() if not value]
if missing:
    print("stream_gds: missing " + ", ".join(missing))
    sys.exit(1)

absent = [path for path in settings["lefs"].split() + settings["gds"].split() + [settings["def"]] if not os.path.isfile(path)]
if absent:
    print("stream_gds: missing " + ", ".join(absent))
    sys.exit(1)

# Name every LEF by its full path. The technology file looks for its LEFs beside the DEF, and so does the reader for a
# relative path, and a via or macro missing from them is dropped with only a warning.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
options.lefdef_config.read_lef_with_def = False

# Put DEF and LEF pin shapes on the kit's pin datatype (16) and their labels on the label datatype (5), where the
# extractor looks for ports.
options.lefdef_config.pins_datatype = 16
options.lefdef_config.pins_suffix = ".pin"
options.lefdef_config.lef_pins_datatype = 16
options.lefdef_config.lef_pins_suffix = ".pin"
options.lefdef_config.labels_datatype = 5
options.lefdef_config.labels_suffix = ".label"

# leave placement blockages and regions out of the mask layers
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# read the routed design
layout = pya.Layout()
print("stream_gds: reading " + settings["def"])
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    print("stream_gds: no cell " + settings["top"] + " in the DEF")
    sys.exit(1)

# Empty the cell views from the LEFs, keeping the vias, so that the GDS of each cell takes their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["gds"].split():
    print("stream_gds: merging " + path)
    layout.read(path)

# copy the design alone into the output
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(settings["top"]).copy_tree(layout.cell(settings["top"]))

# check for empty cells and cells outside the design
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print("stream_gds: cell " + cell.name + " has no layout")
        errors += 1
    elif cell.name != settings["top"] and cell.parent_cells() == 0:
        print("stream_gds: cell " + cell.name + " is not placed")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print("stream_gds: %d cells, %d via cells" % (result.cells(), vias))
if vias == 0:
    print("stream_gds: no via cells, so the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)

result.write(settings["out"])
print("stream_gds: wrote " + settings["out"])
