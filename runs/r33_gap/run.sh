#!/bin/sh
set -e
run=/var/cache/geranium-r33
signoff=$run/signoff/exu_ihp
work=/var/cache/geranium-gap
here=$(cd "$(dirname "$0")" && pwd)

# flow scripts and constraints of r33
rm -rf $work/f1d6291
mkdir -p $work/f1d6291
git -C /work/main archive f1d6291 flow constraints | tar -x -C $work/f1d6291

# estimated wires and ideal clocks, as the flow's timing stage
estimate() {
  rm -rf $work/$1
  mkdir -p $work/$1/reports
  (cd $work/f1d6291 && FLOW_KIT=ihp FLOW_MODE=func FLOW_HOME=/opt/orfs/flow \
    FLOW_IN=$run/flow/ihp/$2.odb FLOW_OUT=$work/$1 GAP_OUT=$work/$1/endpoints.tsv \
    openroad -no_splash -exit -threads 2 $here/endpoints.tcl > $work/$1/openroad.log 2>&1)
}

# sign-off's layout and extracted wires
extracted() {
  rm -rf $work/extracted_$1
  mkdir -p $work/extracted_$1
  (cd $work/f1d6291 && FLOW_KIT=ihp FLOW_HOME=/opt/orfs/flow \
    FLOW_IN=$signoff/layout/final.odb FLOW_OUT=$work/extracted_$1 \
    GAP_SPEF=$signoff/parasitics/slow_1p08V_125C.spef GAP_CLOCKS=$1 \
    GAP_OUT=$work/extracted_$1/endpoints.tsv \
    openroad -no_splash -exit -threads 2 $here/extracted.tcl > $work/extracted_$1/openroad.log 2>&1)
}

estimate placed repair &
estimate final_estimate final &
wait
extracted ideal &
extracted propagated &
wait
grep -H "worst setup" $work/*/openroad.log

python3 $here/compare.py $signoff/timing/func/slow_1p08V_125C/sta.tsv $work/placed/endpoints.tsv \
  final_estimate=$work/final_estimate/endpoints.tsv \
  extracted_ideal=$work/extracted_ideal/endpoints.tsv \
  extracted_propagated=$work/extracted_propagated/endpoints.tsv > $here/endpoints.txt
sed -n '/^summary/,$p' $here/endpoints.txt
