#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/unit_ring
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -j 4 --output-split 3000 -MAKEFLAGS OPT_FAST=-O1 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$build/obj" -o ring_tb \
  "$rtl/exu_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" \
  "$rtl/exu_errcap.sv" "$rtl/exu_ring.sv" \
  "$root/tests/unit/ring/ring_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "UNIT FAIL"
  exit 1
}

run() {
  name=$1
  shift
  "$build/obj/ring_tb" +verilator+quiet +name="$name" "$@" > "$build/$name.log" 2>&1 || true
}

# clock ratios of both kits, and a core clock slower than the ring clock
run asap7 +ring_half_ps=5000 +clk_half_ps=533 +node=5 +seed=11 &
run ihp +ring_half_ps=25000 +clk_half_ps=2999 +node=12 +seed=23 &
run slow_core +ring_half_ps=5000 +clk_half_ps=6665 +node=0 +seed=37 &
wait

verdict=PASS
for name in asap7 ihp slow_core; do
  grep -v '^- ' "$build/$name.log" | grep -v '^UNIT ' || true
  last=$(grep '^UNIT ' "$build/$name.log" | tail -n 1)
  [ "$last" = "UNIT PASS" ] || verdict=FAIL
done

echo "UNIT $verdict"
[ "$verdict" = PASS ]
