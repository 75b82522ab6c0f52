#!/bin/sh
# lints the core, then builds and runs its smoke bench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/unit_core
mkdir -p "$build"

sources="$rtl/exu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/exu_pkg.sv$' | tr '\n' ' ')"

# empty pins are the residue generator's unused form; reset_sync flops
# its pin both ways by design
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET \
  --top-module exu $sources > "$build/lint.log" 2>&1 || true
if grep -E '^%(Warning|Error)' "$build/lint.log" | grep -E 'exu(_dispatch|_operand|_alu|_checker|_lsu)?\.sv' > "$build/lint_core.log"; then
  cat "$build/lint_core.log"
  echo "UNIT FAIL"
  exit 1
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_tb -Mdir "$build/obj" -o core_tb \
  $sources "$root/tests/unit/core/core_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "UNIT FAIL"
  exit 1
}

"$build/obj/core_tb" "$@" > "$build/run.log" 2>&1 || true
grep -v '^UNIT ' "$build/run.log" || true
grep -q '^UNIT PASS$' "$build/run.log" || {
  echo "UNIT FAIL"
  exit 1
}
echo "UNIT PASS"
