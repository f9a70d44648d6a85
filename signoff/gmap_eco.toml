# Baboon-GMAP sign-off, ECO revision

include = "signoff/gmap.limits.toml"

# The patched copy that make eco-src writes, whose design.json names its files from the project root
design = "build/eco/src/design.json"

# The flat layout holds about 80,000 cells and ten macros, so every tool gets three times its usual time.
patience = 3

# Table macros and their behavioural model. The LEF is the routing stage's copy of the kit's, with a gate area on
# every input pin so that the antenna check sees the macro inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/gmap/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unused"

# modes, each timed at the kit's three corners
[[mode]]
name = "func"
sdc = ["constraints/gmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmap_shift.sdc"]

# Port budgets of the other mode, which the SDC keeps in every mode, and the drivers of the clock and the reset
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 15

# SRAM inputs whose own slew limit no cell meets
[[timing.macro_pin]]
name = ["*.macro/addr0", "*.macro/addr1", "*.macro/wmask0"]
reason = "The SRAM view limits these inputs to 0.04 ns, the end of its own slew table, which no kit cell reaches at the pin. They are held to the design limit of the SDC instead, and each used pin has a buf_8 beside it."

# Supply enters at both ends of every met5 strap, where the chip grid continues. The points follow the floorplan,
# which writes them to power_sources.toml in its build folder.
# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and clears only the two-stage reset synchronizer, whose output resets every other register synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester drives the reset directly, and shift holds it inactive"

[power]
sources.VDD = [
  ["met5", 1.00, 51.68], ["met5", 2820.18, 51.68],
  ["met5", 1.00, 106.08], ["met5", 2820.18, 106.08],
  ["met5", 1.00, 160.48], ["met5", 2820.18, 160.48],
  ["met5", 1.00, 214.88], ["met5", 2820.18, 214.88],
  ["met5", 1.00, 269.28], ["met5", 2820.18, 269.28],
  ["met5", 1.00, 323.68], ["met5", 2820.18, 323.68],
  ["met5", 1.00, 378.08], ["met5", 2820.18, 378.08],
  ["met5", 1.00, 432.48], ["met5", 2820.18, 432.48],
  ["met5", 1.00, 486.88], ["met5", 2820.18, 486.88],
  ["met5", 1.00, 541.28], ["met5", 2820.18, 541.28],
  ["met5", 1.00, 595.68], ["met5", 2820.18, 595.68],
  ["met5", 1.00, 650.08], ["met5", 2820.18, 650.08],
  ["met5", 1.00, 704.48], ["met5", 2820.18, 704.48],
  ["met5", 1.00, 758.88], ["met5", 2820.18, 758.88],
  ["met5", 1.00, 813.28], ["met5", 2820.18, 813.28],
  ["met5", 1.00, 867.68], ["met5", 2820.18, 867.68],
  ["met5", 1.00, 922.08], ["met5", 2820.18, 922.08],
  ["met5", 1.00, 976.48], ["met5", 2820.18, 976.48],
  ["met5", 1.00, 1030.88], ["met5", 2820.18, 1030.88],
  ["met5", 1.00, 1085.28], ["met5", 2820.18, 1085.28],
  ["met5", 1.00, 1139.68], ["met5", 2820.18, 1139.68],
  ["met5", 1.00, 1194.08], ["met5", 2820.18, 1194.08],
  ["met5", 1.00, 1248.48], ["met5", 2820.18, 1248.48],
  ["met5", 1.00, 1302.88], ["met5", 2820.18, 1302.88],
  ["met5", 1.00, 1357.28], ["met5", 2820.18, 1357.28],
  ["met5", 1.00, 1411.68], ["met5", 2820.18, 1411.68],
  ["met5", 1.00, 1466.08], ["met5", 2820.18, 1466.08],
  ["met5", 1.00, 1520.48], ["met5", 2820.18, 1520.48],
  ["met5", 1.00, 1574.88], ["met5", 2820.18, 1574.88],
  ["met5", 1.00, 1629.28], ["met5", 2820.18, 1629.28],
  ["met5", 1.00, 1683.68], ["met5", 2820.18, 1683.68],
  ["met5", 1.00, 1738.08], ["met5", 2820.18, 1738.08],
  ["met5", 1.00, 1792.48], ["met5", 2820.18, 1792.48],
  ["met5", 1.00, 1846.88], ["met5", 2820.18, 1846.88],
]
sources.VSS = [
  ["met5", 1.00, 24.48], ["met5", 2820.18, 24.48],
  ["met5", 1.00, 78.88], ["met5", 2820.18, 78.88],
  ["met5", 1.00, 133.28], ["met5", 2820.18, 133.28],
  ["met5", 1.00, 187.68], ["met5", 2820.18, 187.68],
  ["met5", 1.00, 242.08], ["met5", 2820.18, 242.08],
  ["met5", 1.00, 296.48], ["met5", 2820.18, 296.48],
  ["met5", 1.00, 350.88], ["met5", 2820.18, 350.88],
  ["met5", 1.00, 405.28], ["met5", 2820.18, 405.28],
  ["met5", 1.00, 459.68], ["met5", 2820.18, 459.68],
  ["met5", 1.00, 514.08], ["met5", 2820.18, 514.08],
  ["met5", 1.00, 568.48], ["met5", 2820.18, 568.48],
  ["met5", 1.00, 622.88], ["met5", 2820.18, 622.88],
  ["met5", 1.00, 677.28], ["met5", 2820.18, 677.28],
  ["met5", 1.00, 731.68], ["met5", 2820.18, 731.68],
  ["met5", 1.00, 786.08], ["met5", 2820.18, 786.08],
  ["met5", 1.00, 840.48], ["met5", 2820.18, 840.48],
  ["met5", 1.00, 894.88], ["met5", 2820.18, 894.88],
  ["met5", 1.00, 949.28], ["met5", 2820.18, 949.28],
  ["met5", 1.00, 1003.68], ["met5", 2820.18, 1003.68],
  ["met5", 1.00, 1058.08], ["met5", 2820.18, 1058.08],
  ["met5", 1.00, 1112.48], ["met5", 2820.18, 1112.48],
  ["met5", 1.00, 1166.88], ["met5", 2820.18, 1166.88],
  ["met5", 1.00, 1221.28], ["met5", 2820.18, 1221.28],
  ["met5", 1.00, 1275.68], ["met5", 2820.18, 1275.68],
  ["met5", 1.00, 1330.08], ["met5", 2820.18, 1330.08],
  ["met5", 1.00, 1384.48], ["met5", 2820.18, 1384.48],
  ["met5", 1.00, 1438.88], ["met5", 2820.18, 1438.88],
  ["met5", 1.00, 1493.28], ["met5", 2820.18, 1493.28],
  ["met5", 1.00, 1547.68], ["met5", 2820.18, 1547.68],
  ["met5", 1.00, 1602.08], ["met5", 2820.18, 1602.08],
  ["met5", 1.00, 1656.48], ["met5", 2820.18, 1656.48],
  ["met5", 1.00, 1710.88], ["met5", 2820.18, 1710.88],
  ["met5", 1.00, 1765.28], ["met5", 2820.18, 1765.28],
  ["met5", 1.00, 1819.68], ["met5", 2820.18, 1819.68],
  ["met5", 1.00, 1874.08], ["met5", 2820.18, 1874.08],
]

# The ECO edits the signed-off database. The outline, pins and pin order, the clock tree, the met5 straps and
# their vias stay as they were, and so does the place of every macro and base cell that the list below does
# not name.
[frozen]
start = "build/gmap/final/gmap.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "Cells that the rounding ECO changes, as its change list gives them. settings.round_reg is the one new register, a new sink on an existing clk leaf. The 19 base gates listed next each drive a cell that the ECO adds or lie up to five gates in front of one; the ECO's setup or slew repair resized each of them, and the legalization that the new widths need moved them. Cells resized in place (two gates and the register packet.load_data[2]_reg, whose clock pin stays on its leaf) are not listed, since their place stands. place3125, listed last, is a placement buffer that fed the D input of the rounded register boundary.reciprocal_blend.value[15]_reg and drives nothing once the new gates take that input, so the ECO removes it. No macro, clock network cell or other register is changed."
# The list below was written by scripts/eco_frozen.py --write (make eco-frozen-write) from the ECO stage's change list
# and committed after it was read against the reason above. No build rewrites it: make eco-signoff runs make
# eco-frozen, which fails on an ECO change to a macro, a clock network cell or a register other than
# settings.round_reg, and on a change list that calls for another list than this one.
except = [
  "settings.round_reg",
  "_64242_", "_68206_", "_68259_", "_68276_", "_68330_", "_68356_", "_68357_", "_68361_", "_68363_", "_68368_",
  "_68780_", "_68804_", "_68834_", "_68873_", "_68878_", "_68884_", "_68889_", "_68893_", "_69074_",
  "place3125",
]

# The ECO's own targets: at most 300 cells added or moved, and each kind of change recorded
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

# ECO layout
[files]
synth = "build/eco/synth/gmap.v"
odb = "build/eco/final/gmap.odb"
gds = "build/eco/final/gmap.gds"
