# Baboon-GMAP sign-off, base revision

include = "signoff/gmap.limits.toml"
design = "design.json"

[files]
synth = "build/gmap/synth/gmap.v"
odb = "build/gmap/final/gmap.odb"
gds = "build/gmap/final/gmap.gds"

# table macros and their behavioural model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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

# SRAM inputs whose own slew limit no cell meets
[[timing.macro_pin]]
name = ["*.macro/addr0", "*.macro/addr1", "*.macro/wmask0"]
reason = "The SRAM view limits these inputs to 0.04 ns, the end of its own slew table, which no kit cell reaches at the pin. They are held to the design limit of the SDC instead, and each used pin has a buf_8 beside it."

# Supply enters at both ends of every met5 strap, where the chip grid continues. The points follow the floorplan,
# which writes them to power_sources.toml in its build folder.
[power]
sources.VDD = [
  ["met5", 1.00, 51.68], ["met5", 2821.10, 51.68],
  ["met5", 1.00, 106.08], ["met5", 2821.10, 106.08],
  ["met5", 1.00, 160.48], ["met5", 2821.10, 160.48],
  ["met5", 1.00, 214.88], ["met5", 2821.10, 214.88],
  ["met5", 1.00, 269.28], ["met5", 2821.10, 269.28],
  ["met5", 1.00, 323.68], ["met5", 2821.10, 323.68],
  ["met5", 1.00, 378.08], ["met5", 2821.10, 378.08],
  ["met5", 1.00, 432.48], ["met5", 2821.10, 432.48],
  ["met5", 1.00, 486.88], ["met5", 2821.10, 486.88],
  ["met5", 1.00, 541.28], ["met5", 2821.10, 541.28],
  ["met5", 1.00, 595.68], ["met5", 2821.10, 595.68],
  ["met5", 1.00, 650.08], ["met5", 2821.10, 650.08],
  ["met5", 1.00, 704.48], ["met5", 2821.10, 704.48],
  ["met5", 1.00, 758.88], ["met5", 2821.10, 758.88],
  ["met5", 1.00, 813.28], ["met5", 2821.10, 813.28],
  ["met5", 1.00, 867.68], ["met5", 2821.10, 867.68],
  ["met5", 1.00, 922.08], ["met5", 2821.10, 922.08],
  ["met5", 1.00, 976.48], ["met5", 2821.10, 976.48],
  ["met5", 1.00, 1030.88], ["met5", 2821.10, 1030.88],
  ["met5", 1.00, 1085.28], ["met5", 2821.10, 1085.28],
  ["met5", 1.00, 1139.68], ["met5", 2821.10, 1139.68],
  ["met5", 1.00, 1194.08], ["met5", 2821.10, 1194.08],
  ["met5", 1.00, 1248.48], ["met5", 2821.10, 1248.48],
  ["met5", 1.00, 1302.88], ["met5", 2821.10, 1302.88],
  ["met5", 1.00, 1357.28], ["met5", 2821.10, 1357.28],
  ["met5", 1.00, 1411.68], ["met5", 2821.10, 1411.68],
  ["met5", 1.00, 1466.08], ["met5", 2821.10, 1466.08],
  ["met5", 1.00, 1520.48], ["met5", 2821.10, 1520.48],
  ["met5", 1.00, 1574.88], ["met5", 2821.10, 1574.88],
  ["met5", 1.00, 1629.28], ["met5", 2821.10, 1629.28],
  ["met5", 1.00, 1683.68], ["met5", 2821.10, 1683.68],
  ["met5", 1.00, 1738.08], ["met5", 2821.10, 1738.08],
  ["met5", 1.00, 1792.48], ["met5", 2821.10, 1792.48],
  ["met5", 1.00, 1846.88], ["met5", 2821.10, 1846.88],
]
sources.VSS = [
  ["met5", 1.00, 24.48], ["met5", 2821.10, 24.48],
  ["met5", 1.00, 78.88], ["met5", 2821.10, 78.88],
  ["met5", 1.00, 133.28], ["met5", 2821.10, 133.28],
  ["met5", 1.00, 187.68], ["met5", 2821.10, 187.68],
  ["met5", 1.00, 242.08], ["met5", 2821.10, 242.08],
  ["met5", 1.00, 296.48], ["met5", 2821.10, 296.48],
  ["met5", 1.00, 350.88], ["met5", 2821.10, 350.88],
  ["met5", 1.00, 405.28], ["met5", 2821.10, 405.28],
  ["met5", 1.00, 459.68], ["met5", 2821.10, 459.68],
  ["met5", 1.00, 514.08], ["met5", 2821.10, 514.08],
  ["met5", 1.00, 568.48], ["met5", 2821.10, 568.48],
  ["met5", 1.00, 622.88], ["met5", 2821.10, 622.88],
  ["met5", 1.00, 677.28], ["met5", 2821.10, 677.28],
  ["met5", 1.00, 731.68], ["met5", 2821.10, 731.68],
  ["met5", 1.00, 786.08], ["met5", 2821.10, 786.08],
  ["met5", 1.00, 840.48], ["met5", 2821.10, 840.48],
  ["met5", 1.00, 894.88], ["met5", 2821.10, 894.88],
  ["met5", 1.00, 949.28], ["met5", 2821.10, 949.28],
  ["met5", 1.00, 1003.68], ["met5", 2821.10, 1003.68],
  ["met5", 1.00, 1058.08], ["met5", 2821.10, 1058.08],
  ["met5", 1.00, 1112.48], ["met5", 2821.10, 1112.48],
  ["met5", 1.00, 1166.88], ["met5", 2821.10, 1166.88],
  ["met5", 1.00, 1221.28], ["met5", 2821.10, 1221.28],
  ["met5", 1.00, 1275.68], ["met5", 2821.10, 1275.68],
  ["met5", 1.00, 1330.08], ["met5", 2821.10, 1330.08],
  ["met5", 1.00, 1384.48], ["met5", 2821.10, 1384.48],
  ["met5", 1.00, 1438.88], ["met5", 2821.10, 1438.88],
  ["met5", 1.00, 1493.28], ["met5", 2821.10, 1493.28],
  ["met5", 1.00, 1547.68], ["met5", 2821.10, 1547.68],
  ["met5", 1.00, 1602.08], ["met5", 2821.10, 1602.08],
  ["met5", 1.00, 1656.48], ["met5", 2821.10, 1656.48],
  ["met5", 1.00, 1710.88], ["met5", 2821.10, 1710.88],
  ["met5", 1.00, 1765.28], ["met5", 2821.10, 1765.28],
  ["met5", 1.00, 1819.68], ["met5", 2821.10, 1819.68],
  ["met5", 1.00, 1874.08], ["met5", 2821.10, 1874.08],
]
