#!/bin/sh
# per-endpoint setup slack of a placed database as the flow's timing stage reads it, then the classes
# usage: placed.sh KIT BUILD_FLOW_DIR OUT_DIR
set -e
kit=$1
flow=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$out/reports"
(cd "$root" && FLOW_KIT=$kit FLOW_MODE=func FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  FLOW_IN=$flow/$kit/repair.odb FLOW_OUT=$out GAP_WIRES=placement GAP_OUT=$out/endpoints.tsv GAP_PATHS= \
  openroad -no_splash -exit -threads 2 "$root/runs/r48_gap/endpoints.tcl" > "$out/openroad.log" 2>&1)
grep "worst setup" "$out/openroad.log"
python3 "$here/classes.py" "placed=$out/endpoints.tsv"
