export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
export LC_ALL=C

fail() {
  echo "$1"
  echo "$failure"
  exit 1
}

[ $# -eq 3 ] || fail "usage: ${0##*/} KIT NETLIST CHAINS_REPORT"
kit=$1
netlist=$(realpath -e "$2" 2>/dev/null) || fail "no netlist $2"
report=$(realpath -e "$3" 2>/dev/null) || fail "no chain report $3"

write_cell_models() {
  case $kit in
    asap7)
      # the platform's models are the RVT ones, and the other threshold voltages share their function;
      # its flip-flops race in Verilator, so the sequential cells have models of their own
      local models=$FLOW_HOME/platforms/asap7/verilog/stdcell
      for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/\baltos_/altos_${vt}_/g" -e "s/_udp_def_altos_/_udp_def_${vt}_altos_/g" \
          "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$here/asap7_sequential.v"
      done > "$build/cells.v" || fail "cannot write the ASAP7 cell models"
      cells="$build/cells.v"
      ;;
    ihp)
      # read_liberty leaves out the clock gate, so it has a model of its own
      local liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
        > /dev/null 2>&1 || fail "cannot write the IHP cell models (see $build/cells.log)"
      cells="$build/cells.v $here/sg13g2_slgcp_1.v"
      ;;
    *)
      fail "no cell models for kit $kit"
      ;;
  esac
}

# build a bench with the cell models, then run it with the arguments after --
bench() {
  local top=$1 sources=() start built finished
  shift
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    sources+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift

  start=$(date +%s)
  timeout 900 verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I"$here" \
    --top-module "$top" -Mdir "$build/obj" -o "$top" \
    "$here/$top.sv" "${sources[@]}" $cells > "$build/build.log" 2>&1 || {
    grep -m 20 '%Error' "$build/build.log"
    fail "verilator failed or timed out (see $build/build.log)"
  }
  built=$(date +%s)

  timeout 300 "$build/obj/$top" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$build/sim.log" 2>&1 || {
    tail -n 20 "$build/sim.log"
    fail "simulation failed or timed out (see $build/sim.log)"
  }
  finished=$(date +%s)
  echo "$kit: built in $((built - start)) s, simulated in $((finished - built)) s"
}
