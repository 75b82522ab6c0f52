#!/bin/sh
# cell counts at first synthesis for each multiplier pass width, both kits,
# from the RTL of one commit (default HEAD); usage: sizing.sh [commit [widths]]
root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:-HEAD}
widths=${2:-16 32}
out=$root/build/sizing
mkdir -p "$out"
cd "$root" || exit 1

for width in $widths; do
  rtl=$out/w$width/rtl
  rm -rf "$out/w$width"
  mkdir -p "$out/w$width"
  git archive "$commit" rtl | tar -x -C "$out/w$width" || exit 1
  sed -i "s/localparam int MUL_PASS_WIDTH = [0-9]*;/localparam int MUL_PASS_WIDTH = $width;/" "$rtl/exu_pkg.sv"
  grep -q "MUL_PASS_WIDTH = $width;" "$rtl/exu_pkg.sv" || { echo "width $width not set"; exit 1; }
  for kit in asap7 ihp; do
    make --no-print-directory $kit-synth EXU_RTL="$rtl" FLOW_BUILD="$out/w$width/flow" > "$out/w$width/$kit.out" 2>&1 &
  done
  wait
done

echo "rtl of commit $(git rev-parse --short "$commit")"

# logic cells: buffers and ties aside, as the sign-off size figure counts them
printf '%-6s %-6s %8s %8s %8s %8s %9s\n' width kit total buffers logic planned error
for width in $widths; do
  for kit in asap7 ihp; do
    stat=$out/w$width/flow/$kit/reports/synth_stat.txt
    [ -f "$stat" ] || { echo "no synthesis report for width $width on $kit"; exit 1; }
    total=$(awk '/ cells$/ {print $1; exit}' "$stat")
    buffers=$(awk '/ (BUFx|TIEHI|TIELO|sg13g2_buf_|sg13g2_tie)/ {sum += $1} END {print sum + 0}' "$stat")
    logic=$((total - buffers))
    planned=46000
    [ $kit = ihp ] && planned=34000
    error=$(echo "scale=1; 100 * ($logic - $planned) / $planned" | bc)
    printf '%-6s %-6s %8d %8d %8d %8d %8s%%\n' $width $kit $total $buffers $logic $planned $error
  done
done
