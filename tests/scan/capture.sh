#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
failure="CAPTURE FAIL"
source "$here/common.sh" "$@" || { echo "cannot read $here/common.sh"; echo "$failure"; exit 1; }

build=${CAPTURE_BUILD:-$root/build/scan_capture/$kit}
patterns=${CAPTURE_PATTERNS:-1000}
mkdir -p "$build" || fail "cannot make $build"
rm -rf "$build/obj" "$build"/*.log "$build/faulty.v"

write_cell_models

# stuck enables behind a mux on every register-file clock gate
python3 "$here/capture.py" inject "$kit" "$netlist" "$build/faulty.v" > "$build/inject.log" 2>&1 || {
  cat "$build/inject.log"
  fail "cannot put the fault muxes into $netlist"
}
plusargs=$(python3 "$here/capture.py" plusargs "$report") || fail "$plusargs"

# the functional logic stays in this build, and split functions compile in about half the time
bench capture_tb --output-split-cfuncs 2000 "$build/faulty.v" -- $plusargs +patterns=$patterns +seed=1

# summary
result=$(grep '^RESULT ' "$build/sim.log") || fail "no result in $build/sim.log"
read -r _ _ faults _ detected _ used _ faulty _ repeated _ unrepeated <<< "$result"
grep 'not detected\|differ between' "$build/sim.log"
echo "$kit: $detected of $faults stuck register-file write enables detected in $used patterns"
echo "$kit: $used fault-free captures, $faulty with a fault, $repeated repeated"
[ "$unrepeated" -eq 0 ] || fail "$unrepeated patterns did not unload the same twice without a fault"
[ "$detected" -eq "$faults" ] || fail "$((faults - detected)) faults not detected in $used patterns"
echo "CAPTURE PASS"
