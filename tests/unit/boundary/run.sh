#!/bin/sh
# Boundary lookup unit test
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit/boundary}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# write the vectors from the model
echo "boundary: writing vectors into $out"
python3 "$here/make_vectors.py" --out "$out"

# build the testbench with the kit's clock-gate model
echo "boundary: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_boundary --Mdir "$out/obj" -o tb_boundary \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/tb/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$root/rtl/gmap_icg.v" "$root/rtl/gmap_sram.v" "$root/rtl/gmap_csa_tree.v" "$root/rtl/gmap_adder.v" \
  "$root/rtl/gmap_bilinear.v" "$root/rtl/gmap_boundary.v" \
  "$here/tb_boundary.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# run and check
echo "boundary: running"
"$out/obj/tb_boundary" "+vectors=$out"
