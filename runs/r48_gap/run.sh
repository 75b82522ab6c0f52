#!/bin/sh
set -e
run=/var/cache/geranium-r48
flow=$run/flow/ihp
signoff=$run/signoff/exu_ihp
work=/var/cache/geranium-hgap
here=$(cd "$(dirname "$0")" && pwd)

# flow scripts and constraints of r48
rm -rf $work/ba15044
mkdir -p $work/ba15044
git -C "$(git -C $here rev-parse --show-toplevel)" archive ba15044 flow constraints | tar -x -C $work/ba15044

# each class's worst endpoint at sign-off, whose path every stage reports, then the E2 shift
# result that lost most between placement and sign-off
paths='u_alu.e1_result_q[57]$_DFFE_PP_/D u_regfile.g_entry[30].entry_q[64]$_DFF_P_/D u_mdu.operand_a[63]$_DFFE_PP_/D u_mdu.product[125]$_DFFE_PP_/D u_alu.e2_result_q[9]$_DFFE_PP_/D'

# $1 stage, $2 database, $3 wires: placement, global_routing or a SPEF file
stage() {
  rm -rf $work/$1
  mkdir -p $work/$1/reports
  (cd $work/ba15044 && FLOW_KIT=ihp FLOW_MODE=func FLOW_HOME=/opt/orfs/flow \
    FLOW_IN=$2 FLOW_OUT=$work/$1 GAP_WIRES=$3 GAP_OUT=$work/$1/endpoints.tsv GAP_PATHS="$paths" \
    openroad -no_splash -exit -threads 2 $here/endpoints.tcl > $work/$1/openroad.log 2>&1)
}

# two sessions of two threads at a time; a session that stops ends the run
stage placed $flow/repair.odb placement &
first=$!
stage global_route $flow/global_route.odb global_routing &
second=$!
wait $first
wait $second
stage routed $flow/route.odb $flow/reports/eco_slow.spef &
first=$!
stage eco $flow/final.odb $flow/final_slow.spef &
second=$!
wait $first
wait $second

# sign-off's layout and parasitics through the same script, to tie the last step to sign-off
stage signoff_spef $signoff/layout/final.odb $signoff/parasitics/slow_1p08V_125C.spef
python3 $here/compare.py $signoff/timing/func/slow_1p08V_125C/sta.tsv \
  placed=$work/placed/endpoints.tsv global_route=$work/global_route/endpoints.tsv \
  routed=$work/routed/endpoints.tsv eco=$work/eco/endpoints.tsv \
  signoff_spef=$work/signoff_spef/endpoints.tsv > $here/endpoints.txt

# the four worst paths on the final layout
python3 $here/paths.py --cells $work/signoff_spef/openroad.log 4 > $work/cells.tsv
(cd $work/ba15044 && FLOW_KIT=ihp QT_QPA_PLATFORM=offscreen GAP_DB=$flow/final.odb GAP_CELLS=$work/cells.tsv \
  GAP_PLACES=$work/places.tsv GAP_RESOLUTION=1.4 GAP_PICTURE=$here/ihp_worst_paths.png \
  openroad -no_init -exit -threads 2 $here/picture.tcl > $work/picture.log 2>&1)

# stage figures, classes, the reported paths stage by stage and where the worst ones sit
for name in placed global_route routed eco signoff_spef; do
  echo "$name: $(grep "worst setup" $work/$name/openroad.log)"
done > $here/summary.txt
echo >> $here/summary.txt
sed -n '/^classes/,$p' $here/endpoints.txt >> $here/summary.txt
echo >> $here/summary.txt
python3 $here/paths.py placed=$work/placed/openroad.log global_route=$work/global_route/openroad.log \
  routed=$work/routed/openroad.log eco=$work/eco/openroad.log signoff=$work/signoff_spef/openroad.log >> $here/summary.txt
echo >> $here/summary.txt
python3 $here/paths.py --places $work/places.tsv >> $here/summary.txt
cat $here/summary.txt
