#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
failure="SCAN FAIL"
source "$here/common.sh" "$@" || { echo "cannot read $here/common.sh"; echo "$failure"; exit 1; }

[ -f "$root/flow/$kit/settings.tcl" ] || fail "no kit $kit"
build=${SCAN_BUILD:-$root/build/scan/$kit}
mkdir -p "$build" || fail "cannot make $build"
rm -rf "$build/obj" "$build/record.txt" "$build"/*.log

# scan cells and pins from the kit's flow settings
settings=$(printf '%s\n' "source $root/flow/$kit/settings.tcl" 'puts [join $flow_scan_twins]' \
  'puts $flow_scan_data_pin' 'puts $flow_scan_output_pin' | tclsh /dev/stdin) || fail "cannot read flow/$kit/settings.tcl"
twins=$(sed -n 1p <<< "$settings")
data_pin=$(sed -n 2p <<< "$settings")
output_pin=$(sed -n 3p <<< "$settings")

write_cell_models

plusargs=$(python3 "$here/chains.py" plusargs "$report") || fail "$plusargs"

bench scan_tb "$netlist" -- $plusargs +record="$build/record.txt"

python3 "$here/chains.py" check "$report" "$netlist" "$build/record.txt" \
  --twins "$twins" --data-pin "$data_pin" --output-pin "$output_pin" | tee "$build/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  [ "$(tail -n 1 "$build/check.log" | cut -c1-9)" = "SCAN FAIL" ] || echo "SCAN FAIL"
  exit 1
fi
