#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUTANT_PROOFS_OUT:-$root/build/mutant-proofs}
cases=${MUTANT_CASES:-range_propagate digit_negative_zero}
cd "$root" || exit 1
mkdir -p "$out"

for tool in yosys yosys-abc python3; do
  if ! command -v $tool > /dev/null; then
    echo "mutant proofs: $tool not found"
    exit 1
  fi
done

status=0
lemma_proved=no

# the pass of the mutant in u_mdu.g_digit[0]: a negative zero digit leaves the output total
# unchanged, and the output total follows from the input total whatever its form. Both are needed.
if [ "${MUTANT_LEMMA:-yes}" = yes ]; then
  lemma="$out/negative_zero_lemma"
  mkdir -p "$lemma"
  begin=$(date +%s)
  yosys -q -l "$lemma/yosys.log" -p "read_slang -j 1 --top negative_zero_lemma rtl/exu_pkg.sv rtl/exu_adder.sv \
      rtl/exu_mdu_mul.sv tests/formal/negative_zero_final.sv tests/formal/negative_zero_lemma.sv; proc; flatten; \
      opt -fast; techmap; opt -fast; aigmap; write_aiger -zinit $lemma/lemma.aig" > /dev/null 2>&1
  timeout 900 yosys-abc -c "read_aiger $lemma/lemma.aig; strash; iprove" > "$lemma/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  negative_zero_proved=no
  if grep -q "^UNSATISFIABLE" "$lemma/abc.log"; then
    echo "negative_zero_lemma     proved in $seconds s"
    negative_zero_proved=yes
  else
    echo "negative_zero_lemma     NOT PROVED after $seconds s (see $lemma/abc.log)"
    status=1
  fi

  # the pass on any input form against the pass on the canonical form of the same total
  form="$out/negative_zero_form"
  mkdir -p "$form"
  begin=$(date +%s)
  rm -f "$form/given.aig" "$form/canonical.aig"
  for canonical in 0 1; do
    name=given
    [ $canonical = 1 ] && name=canonical
    yosys -q -l "$form/yosys_$name.log" -p "read_slang -j 1 -G CANONICAL=$canonical --top negative_zero_form \
        rtl/exu_pkg.sv rtl/exu_adder.sv rtl/exu_mdu_mul.sv tests/formal/negative_zero_final.sv \
        tests/formal/negative_zero_form.sv; proc; flatten; opt -fast; techmap; opt -fast; aigmap; \
        write_aiger -zinit $form/$name.aig" > /dev/null 2>&1
  done
  timeout 900 yosys-abc -c "cec $form/given.aig $form/canonical.aig" > "$form/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  if grep -q "^Networks are equivalent" "$form/abc.log"; then
    echo "negative_zero_form      equivalent, proved in $seconds s"
    [ $negative_zero_proved = yes ] && lemma_proved=yes
  else
    echo "negative_zero_form      NOT PROVED after $seconds s (see $form/abc.log)"
    status=1
  fi
fi

# each mutated exu_mdu against the original from a start of zeros: signal correspondence, then
# bounded check of the first frames and induction over the given number of frames. A case with cut
# multiplier passes assumes a lemma about them, so it is proved only together with that lemma.
for case in $cases; do
  python3 tests/formal/mutant.py miter "$case" "$out/$case" || { status=1; continue; }
  frames=$(cat "$out/$case/frames")
  begin=$(date +%s)
  rm -f "$out/$case/miter.aig"
  (cd "$out/$case" && yosys -q -l yosys.log miter.ys > /dev/null 2>&1)
  timeout 900 yosys-abc -c "read_aiger $out/$case/miter.aig; fold; strash; orpos; &get; &scorr; &put; \
      bmc3 -F 4; ind -F $frames" > "$out/$case/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  lemma=$(cat "$out/$case/lemma")
  if grep -q "^No output asserted in 4 frames" "$out/$case/abc.log" && \
     grep -q "^Networks are equivalent" "$out/$case/abc.log"; then
    if [ -n "$lemma" ] && [ $lemma_proved = no ]; then
      printf '%-23s NOT PROVED, the step holds but rests on %s, not proved in this run\n' "$case" "$lemma"
      status=1
    else
      printf '%-23s equivalent, proved in %s s\n' "$case" "$seconds"
    fi
  else
    printf '%-23s NOT PROVED after %s s (see %s)\n' "$case" "$seconds" "$out/$case/abc.log"
    status=1
  fi
done

# the ALU's copy-enable mutant: its ports compared only where the slice reads them, by induction
# from a start of zeros
case=copy_enable
mkdir -p "$out/$case"
python3 - "$out/$case/exu_alu_mutant.sv" <<'PYTHON' || status=1
import sys
import tomllib
case = tomllib.load(open("tests/cases/mutants/copy_enable.toml", "rb"))
text = open("rtl/exu_alu.sv").read()
for edit in case["edit"]:
    if text.count(edit["old"]) != 1:
        sys.exit("copy_enable: edit text not found once in rtl/exu_alu.sv")
    text = text.replace(edit["old"], edit["new"])
open(sys.argv[1], "w").write(text.replace("module exu_alu (", "module exu_alu_mutant (", 1))
PYTHON
begin=$(date +%s)
timeout 900 yosys -q -l "$out/$case/yosys.log" -p "read_slang -j 1 --top copy_enable_miter rtl/exu_pkg.sv rtl/exu_alu.sv \
    $out/$case/exu_alu_mutant.sv tests/formal/copy_enable_miter.sv; prep -top copy_enable_miter; flatten; opt_clean; \
    async2sync; dffunmap; sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8" > /dev/null 2>&1
seconds=$(($(date +%s) - begin))
if grep -q "Induction step proven: SUCCESS" "$out/$case/yosys.log" && ! grep -q "FAIL" "$out/$case/yosys.log"; then
  printf '%-23s equivalent where read, proved in %s s\n' "$case" "$seconds"
else
  printf '%-23s NOT PROVED after %s s (see %s)\n' "$case" "$seconds" "$out/$case/yosys.log"
  status=1
fi

exit $status
