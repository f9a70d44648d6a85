# Read back a hand-off GDS
#
# klayout -b -r scripts/check_gds.py -rd gds=GDS -rd top=NAME -rd lef=LEF

import os
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in ("gds", "top", "lef")}
missing = [name for name, value in settings.items() if not value]
if missing:
    print("check_gds: FAIL, missing setting " + ", ".join(missing))
    sys.exit(1)
for path in (settings["gds"], settings["lef"]):
    if not os.path.isfile(path):
        print("check_gds: FAIL, no file " + path)
        sys.exit(1)

# read the stream
layout = pya.Layout()
try:
    layout.read(settings["gds"])
except RuntimeError as error:
    print("check_gds: FAIL, " + settings["gds"] + " does not read: " + str(error).splitlines()[0])
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
print("check_gds: %s, %d cells, %d top cell (%s), %d layers" % (settings["gds"], layout.cells(), len(tops), ", ".join(tops), len(layers)))

# compare the outline with the abstract's size
with open(settings["lef"]) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.MULTILINE)
failures = []
if tops != [settings["top"]]:
    failures.append("top cells are %s, not %s alone" % (tops or "none", settings["top"]))
if not layers:
    failures.append("no layers")
if size is None:
    failures.append("no SIZE in " + settings["lef"])
elif tops:
    box = layout.top_cells()[0].dbbox()
    print("check_gds: outline (%.3f, %.3f) to (%.3f, %.3f) um, abstract %s by %s um" % (box.left, box.bottom, box.right, box.top, size.group(1), size.group(2)))
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - float(size.group(1))) > 0.001 or abs(box.top - float(size.group(2))) > 0.001:
        failures.append("the outline differs from the abstract's size")

if failures:
    print("check_gds: FAIL, " + "; ".join(failures))
    sys.exit(1)
print("check_gds: PASS")
