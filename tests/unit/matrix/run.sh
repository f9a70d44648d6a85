#!/bin/sh
# Matrix unit tests
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit/matrix}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# write the vectors from the model
echo "matrix: writing vectors into $out"
python3 "$here/make_vectors.py" --out "$out" "$@"

# build one testbench for each of the four matrices and run it
failures=0
for kind in 0 1 2 3; do
  echo "matrix: building KIND $kind"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_matrix -GKIND=$kind --Mdir "$out/obj_$kind" -o tb_matrix \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/rtl/gmap_icg.v" "$root/rtl/gmap_adder.v" "$root/rtl/gmap_csa_tree.v" "$root/rtl/gmap_align.v" \
    "$root/rtl/gmap_matrix_const.v" "$root/rtl/gmap_matrix_prog.v" \
    "$here/tb_matrix.sv" > "$out/build_$kind.log" 2>&1 || { tail -20 "$out/build_$kind.log"; exit 1; }

  echo "matrix: running KIND $kind"
  "$out/obj_$kind/tb_matrix" "+vectors=$out" | tee "$out/run_$kind.log"
  grep -q "^PASS" "$out/run_$kind.log" || failures=$((failures + 1))
done

if [ "$failures" -ne 0 ]; then
  echo "matrix: $failures of 4 benches failed"
  exit 1
fi
echo "matrix: all 4 benches passed"
