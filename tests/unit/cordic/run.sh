#!/bin/sh
# CORDIC unit test
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit/cordic}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# write the vectors from the model
echo "cordic: writing vectors into $out"
python3 "$here/make_vectors.py" --out "$out" "$@"

# build the testbench with the kit's clock-gate model
echo "cordic: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_cordic --Mdir "$out/obj" -o tb_cordic \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/gmap_icg.v" "$root/rtl/gmap_adder.v" "$root/rtl/gmap_cordic_step.v" "$root/rtl/gmap_cordic.v" \
  "$here/tb_cordic.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# run and check
echo "cordic: running"
"$out/obj/tb_cordic" "+vectors=$out" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
