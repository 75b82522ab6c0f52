#!/bin/sh
# the ALU alone against its reference, word forms and carry chains first, then random operations
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${UNIT_BUILD:-$root/build/unit_alu}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module alu_tb -Mdir "$build/obj" -o alu_tb \
  "$rtl/exu_pkg.sv" "$rtl/exu_alu.sv" "$root/tests/unit/alu/alu_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "UNIT FAIL"
  exit 1
}

# the simulator's own lines start with a dash and are left out
"$build/obj/alu_tb" +verilator+seed+1 +verilator+quiet > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
grep -v '^- ' "$build/run.log" | tail -n 1 | grep -q '^UNIT PASS$'
