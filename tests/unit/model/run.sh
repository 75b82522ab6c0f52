#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_model"
mkdir -p "$build"

if ! verilator --binary --timing -j 4 --top-module exu_model_test -Mdir "$build/obj" \
    "$root/rtl/exu_pkg.sv" "$root/model/exu_model_pkg.sv" "$root/tests/unit/model/exu_model_test.sv" \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

"$build/obj/Vexu_model_test" +verilator+quiet > "$build/run.log" 2>&1
grep -v -e '^- ' -e '^UNIT ' "$build/run.log"
if grep -qx "UNIT PASS" "$build/run.log"; then
  echo "UNIT PASS"
  exit 0
fi
echo "UNIT FAIL"
exit 1
