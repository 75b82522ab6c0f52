#!/bin/sh
# usage: run.sh [pass width]; without a width the committed exu_pkg is used
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
width=${1:-}
out=$root/build/unit_mdu/${width:+w$width}
out=${out%/}
mkdir -p "$out"

package=$root/rtl/exu_pkg.sv
if [ -n "$width" ]; then
  package=$out/exu_pkg.sv
  sed "s/MUL_PASS_WIDTH = [0-9]*;/MUL_PASS_WIDTH = $width;/" "$root/rtl/exu_pkg.sv" > "$package"
fi

if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module tb_mdu -Mdir "$out/obj" \
    "$package" "$root/rtl/exu_residue.sv" "$root/rtl/exu_adder.sv" "$root/rtl/exu_mdu_mul.sv" "$root/rtl/exu_mdu.sv" \
    "$root/tests/unit/mdu/tb_mdu.sv" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "UNIT FAIL"
  exit 1
fi

# the simulator's own $finish line is left out so that the verdict is the last line
"$out/obj/Vtb_mdu" +verilator+quiet > "$out/sim.log" 2>&1 || true
grep -v '^- ' "$out/sim.log"
grep -v '^- ' "$out/sim.log" | tail -n 1 | grep -q "UNIT PASS"
