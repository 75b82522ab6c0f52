#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
export LC_ALL=C

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

[ $# -eq 3 ] || fail "usage: run.sh KIT NETLIST CHAINS_REPORT"
kit=$1
netlist=$(realpath -e "$2" 2>/dev/null) || fail "no netlist $2"
report=$(realpath -e "$3" 2>/dev/null) || fail "no chain report $3"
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

# cell models
case $kit in
  asap7)
    # the platform's models are the RVT ones, and the other threshold voltages share their function;
    # its flip-flops race in Verilator, so the sequential cells have models of their own
    models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    for vt in R L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/\baltos_/altos_${vt}_/g" -e "s/_udp_def_altos_/_udp_def_${vt}_altos_/g" \
        "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$here/asap7_sequential.v"
    done > "$build/cells.v" || fail "cannot write the ASAP7 cell models"
    cells="$build/cells.v"
    ;;
  ihp)
    # read_liberty leaves out the clock gate, so it has a model of its own
    liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
      > /dev/null 2>&1 || fail "cannot write the IHP cell models (see $build/cells.log)"
    cells="$build/cells.v $here/sg13g2_slgcp_1.v"
    ;;
  *)
    fail "no cell models for kit $kit"
    ;;
esac

plusargs=$(python3 "$here/chains.py" plusargs "$report") || fail "$plusargs"

start=$(date +%s)
timeout 900 verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
  "$here/scan_tb.sv" "$netlist" $cells > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log"
  fail "verilator failed or timed out (see $build/build.log)"
}
built=$(date +%s)

timeout 300 "$build/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+7 $plusargs +record="$build/record.txt" \
  > "$build/sim.log" 2>&1 || {
  tail -n 20 "$build/sim.log"
  fail "simulation failed or timed out (see $build/sim.log)"
}
finished=$(date +%s)
echo "$kit: built in $((built - start)) s, simulated in $((finished - built)) s"

python3 "$here/chains.py" check "$report" "$netlist" "$build/record.txt" \
  --twins "$twins" --data-pin "$data_pin" --output-pin "$output_pin" | tee "$build/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  [ "$(tail -n 1 "$build/check.log" | cut -c1-9)" = "SCAN FAIL" ] || echo "SCAN FAIL"
  exit 1
fi
