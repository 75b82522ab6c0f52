#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$build" || { echo "XCHECK FAIL"; exit 1; }
rm -f "$build/xcheck.vvp" "$build/sim.log"
export TMPDIR=/tmp
export LC_ALL=C

# generic gates without a kit library, so that every flip-flop starts unknown
sources="$rtl/exu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/exu_pkg\.sv$' | tr '\n' ' ')"
script="read_slang $sources --top exu -D SYNTHESIS; synth -flatten -top exu; write_verilog -noattr -noexpr $build/exu_netlist.v"

# synthesis takes most of the run, so the netlist is kept until a source changes
# shellcheck disable=SC2086
stamp=$( { sha1sum $sources; yosys -V; echo "$script"; } | sha1sum)
if [ -s "$build/exu_netlist.v" ] && [ "$(cat "$build/netlist.sha1" 2>/dev/null)" = "$stamp" ]; then
  echo "netlist up to date"
else
  rm -f "$build/exu_netlist.v" "$build/netlist.sha1"
  if ! yosys -q -l "$build/synth.log" -p "$script" > /dev/null 2>&1; then
    tail -n 20 "$build/synth.log"
    echo "XCHECK FAIL"
    exit 1
  fi
  echo "$stamp" > "$build/netlist.sha1"
fi

cells=$(yosys-config --datdir)
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" "$root/tests/xcheck/xcheck_tb.sv" \
    "$build/exu_netlist.v" "$cells/simcells.v" "$cells/simlib.v" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v '^XCHECK ' "$build/sim.log"
verdict=$(grep '^XCHECK ' "$build/sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
