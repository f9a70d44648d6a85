#!/usr/bin/env bash
# Curve stage unit test
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="${CURVE_WORK:-$root/build/unit/curve}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sample_bits="${SAMPLE_BITS:-14}"
failed=0
passed=0

for kind in 0 1 2 3; do
  directory="$work/kind$kind"
  mkdir -p "$directory"

  # write vectors from the model
  echo "kind $kind: writing vectors"
  python3 "$root/tests/unit/curve/vectors.py" --kind "$kind" --sample-bits "$sample_bits" --output "$directory"

  # build the bench
  echo "kind $kind: building"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= \
    -GKIND="$kind" -GSAMPLE_BITS="$sample_bits" \
    --top-module tb_gmap_curve --Mdir "$directory/obj" \
    "$root/tests/unit/curve/tb_gmap_curve.v" \
    "$root/rtl/gmap_curve.v" "$root/rtl/gmap_curve_eval.v" "$root/rtl/gmap_curve_csa.v" "$root/rtl/gmap_adder.v" \
    "$root/rtl/gmap_icg.v" "$root/rtl/gmap_sram.v" \
    "$root/tb/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$directory/build.log" 2>&1

  # run it and read the verdict
  echo "kind $kind: running"
  (cd "$directory" && ./obj/Vtb_gmap_curve) | tee "$directory/run.log" | grep -E "PASS|FAIL|expected" || true
  if grep -q "^PASS" "$directory/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
