#!/bin/sh
# Soft-knee compressor unit test
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit/compress}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# write the vectors from the model
echo "compress: writing vectors into $out"
python3 "$here/make_vectors.py" --out "$out"

# build the testbench with the kit's clock-gate model
echo "compress: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_compress --Mdir "$out/obj" -o tb_compress \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/gmap_icg.v" "$root/rtl/gmap_csa_tree.v" "$root/rtl/gmap_adder.v" "$root/rtl/gmap_compress.v" \
  "$here/tb_compress.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# run and check
echo "compress: running"
"$out/obj/tb_compress" "+vectors=$out"
