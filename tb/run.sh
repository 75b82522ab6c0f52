#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
mkdir -p "$build"
cd "$root" || exit 1

export LC_ALL=C
source_dir=${BENCH_RTL:-rtl}
rtl="$source_dir/exu_pkg.sv $(ls "$source_dir"/*.sv | grep -v '/exu_pkg\.sv$')"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module exu_tb -Mdir "$build/obj" -o exu_tb \
    $rtl model/exu_model_pkg.sv tb/*.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "bench build failed"
  exit 1
fi

status=0
total=0
while read -r name arguments; do
  log="$build/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/exu_tb" +verilator+seed+1 $arguments +ring_period_ns=10 +period_ns=1.066 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^ *$' | tail -n 1)
  grep '^FIGURE ' "$log"
  printf '%-18s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    status=1
  fi
done <<'RUNS'
workload +test=workload
random_1 +test=random +seed=1
random_2 +test=random +seed=2
random_3 +test=random +seed=3
corners +test=corners
hazards +test=hazards
sustained +test=sustained
inject +test=inject
ring +test=ring
reset_core +test=reset_core
reset_ring +test=reset_ring
datapath +test=datapath
RUNS

printf 'all runs %6.2f s\n' "$total"
exit $status
