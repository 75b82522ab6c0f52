#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUTANT_PROOFS_OUT:-$root/build/mutant-proofs}
cases=${MUTANT_CASES:-range_propagate digit_negative_zero count_advance copy_enable pass_enable}
cd "$root" || exit 1
mkdir -p "$out"

for tool in yosys yosys-abc python3; do
  if ! command -v $tool > /dev/null; then
    echo "mutant proofs: $tool not found"
    exit 1
  fi
done

status=0
proved=""

# the lemmas that the selected cases rest on, each run once
if ! needed=$(python3 - $cases <<'PYTHON'
import sys
import tomllib
names = []
for case in sys.argv[1:]:
    for name in tomllib.load(open(f"tests/cases/mutants/{case}.toml", "rb")).get("lemma", []):
        if name not in names:
            names.append(name)
print(" ".join(names))
PYTHON
); then
  echo "mutant proofs: a case of '$cases' cannot be read"
  exit 1
fi

needs() {
  [ "${MUTANT_LEMMA:-yes}" = yes ] || return 1
  case " $needed " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

# the pass of the mutant in u_mdu.g_digit[0]: a negative zero digit leaves the output total
# unchanged, and the output total follows from the input total whatever its form. Both are needed.
if needs negative_zero_lemma; then
  lemma="$out/negative_zero_lemma"
  mkdir -p "$lemma"
  begin=$(date +%s)
  yosys -q -l "$lemma/yosys.log" -p "read_slang -j 1 --top negative_zero_lemma rtl/exu_pkg.sv rtl/exu_adder.sv \
      rtl/exu_mdu_mul.sv tests/formal/negative_zero_final.sv tests/formal/negative_zero_lemma.sv; proc; flatten; \
      opt -fast; techmap; opt -fast; aigmap; write_aiger -zinit $lemma/lemma.aig" > /dev/null 2>&1
  timeout 900 yosys-abc -c "read_aiger $lemma/lemma.aig; strash; iprove" > "$lemma/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  if grep -q "^UNSATISFIABLE" "$lemma/abc.log"; then
    echo "negative_zero_lemma     proved in $seconds s"
    proved="$proved negative_zero_lemma"
  else
    echo "negative_zero_lemma     NOT PROVED after $seconds s (see $lemma/abc.log)"
    status=1
  fi
fi

# the pass on any input form against the pass on the canonical form of the same total
if needs negative_zero_form; then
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
  # the check took 860 s, and over 900 s beside other runs, on this 15-core machine
  timeout 1800 yosys-abc -c "cec $form/given.aig $form/canonical.aig" > "$form/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  if grep -q "^Networks are equivalent" "$form/abc.log"; then
    echo "negative_zero_form      equivalent, proved in $seconds s"
    proved="$proved negative_zero_form"
  else
    echo "negative_zero_form      NOT PROVED after $seconds s (see $form/abc.log)"
    status=1
  fi
fi

# the slice never holds the multiply/divide unit's first pass: the whole slice in functional mode,
# every input free, from any state after a core reset, by property-directed reachability. Only the
# property's cone is kept, so the keep attributes are dropped before the clean-up.
if needs count_advance_hold; then
  hold="$out/count_advance_hold"
  mkdir -p "$hold"
  begin=$(date +%s)
  rm -f "$hold/hold.aig"
  sources="rtl/exu_pkg.sv $(ls rtl/*.sv | grep -v '/exu_pkg\.sv$' | tr '\n' ' ')"
  yosys -q -l "$hold/yosys.log" -p "read_slang -j 1 --top count_advance_hold $sources tests/formal/count_advance_hold.sv; \
      prep -top count_advance_hold; memory_map; opt -fast; flatten; setattr -unset keep; setattr -mod -unset keep; \
      opt_clean; setundef -anyseq; chformal -lower; async2sync; techmap; opt -fast; dffunmap; aigmap; opt_clean; \
      write_aiger -zinit $hold/hold.aig" > /dev/null 2>&1
  timeout 900 yosys-abc -c "read_aiger $hold/hold.aig; fold; strash; orpos; pdr" > "$hold/abc.log" 2>&1
  seconds=$(($(date +%s) - begin))
  if grep -q "^Property proved" "$hold/abc.log"; then
    echo "count_advance_hold      proved in $seconds s"
    proved="$proved count_advance_hold"
  else
    echo "count_advance_hold      NOT PROVED after $seconds s (see $hold/abc.log)"
    status=1
  fi
fi

for case in $cases; do
  if ! module=$(python3 -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb')).get('module', 'exu_mdu'))" \
      "tests/cases/mutants/$case.toml"); then
    status=1
    continue
  fi

  # an ALU case: its ports compared only where the slice reads them, by induction from a start of
  # zeros, with the miter that the case names
  if [ "$module" = exu_alu ]; then
    mkdir -p "$out/$case"
    if ! miter=$(python3 - "$case" "$out/$case/exu_alu_mutant.sv" <<'PYTHON'
import sys
import tomllib
case = tomllib.load(open(f"tests/cases/mutants/{sys.argv[1]}.toml", "rb"))
text = open("rtl/exu_alu.sv").read()
for edit in case["edit"]:
    if text.count(edit["old"]) != 1:
        sys.exit(f"{sys.argv[1]}: edit text not found once in rtl/exu_alu.sv")
    text = text.replace(edit["old"], edit["new"])
open(sys.argv[2], "w").write(text.replace("module exu_alu (", "module exu_alu_mutant (", 1))
print(case["miter"])
PYTHON
    ); then
      status=1
      continue
    fi
    top=${miter%.sv}
    begin=$(date +%s)
    timeout 900 yosys -q -l "$out/$case/yosys.log" -p "read_slang -j 1 --top $top rtl/exu_pkg.sv rtl/exu_alu.sv \
        $out/$case/exu_alu_mutant.sv tests/formal/$miter; prep -top $top; flatten; opt_clean; \
        async2sync; dffunmap; sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8" > /dev/null 2>&1
    seconds=$(($(date +%s) - begin))
    if grep -q "Induction step proven: SUCCESS" "$out/$case/yosys.log" && ! grep -q "FAIL" "$out/$case/yosys.log"; then
      printf '%-23s equivalent where read, proved in %s s\n' "$case" "$seconds"
    else
      printf '%-23s NOT PROVED after %s s (see %s)\n' "$case" "$seconds" "$out/$case/yosys.log"
      status=1
    fi
    continue
  fi

  # a mutated exu_mdu against the original from a start of zeros: signal correspondence, then
  # bounded check of the first frames and induction over the given number of frames. A case whose
  # assumptions are needed to match the copies' registers takes them into the correspondence
  # itself, and the rest is proved by a sequence of reductions ending in SAT.
  python3 tests/formal/mutant.py miter "$case" "$out/$case" || { status=1; continue; }
  frames=$(cat "$out/$case/frames")
  method=$(cat "$out/$case/method")
  begin=$(date +%s)
  rm -f "$out/$case/miter.aig"
  (cd "$out/$case" && yosys -q -l yosys.log miter.ys > /dev/null 2>&1)
  if [ "$method" = constrained ]; then
    timeout 900 yosys-abc -c "read_aiger $out/$case/miter.aig; strash; scorr -c; fold; orpos; dprove" \
        > "$out/$case/abc.log" 2>&1
    held=no
    grep -Eq "^UNSATISFIABLE|^Networks are equivalent" "$out/$case/abc.log" && \
      ! grep -Eq "was asserted|failed|^SATISFIABLE" "$out/$case/abc.log" && held=yes
  else
    timeout 900 yosys-abc -c "read_aiger $out/$case/miter.aig; fold; strash; orpos; &get; &scorr; &put; \
        bmc3 -F 4; ind -F $frames" > "$out/$case/abc.log" 2>&1
    held=no
    grep -q "^No output asserted in 4 frames" "$out/$case/abc.log" && \
      grep -q "^Networks are equivalent" "$out/$case/abc.log" && held=yes
  fi
  seconds=$(($(date +%s) - begin))

  # a case that assumes lemmas is proved only together with them
  missing=""
  for name in $(cat "$out/$case/lemma"); do
    case " $proved " in
      *" $name "*) ;;
      *) missing="${missing:+$missing and }$name" ;;
    esac
  done
  if [ $held = yes ]; then
    if [ -n "$missing" ]; then
      printf '%-23s NOT PROVED, the step holds but rests on %s, not proved in this run\n' "$case" "$missing"
      status=1
    else
      printf '%-23s equivalent, proved in %s s\n' "$case" "$seconds"
    fi
  else
    printf '%-23s NOT PROVED after %s s (see %s)\n' "$case" "$seconds" "$out/$case/abc.log"
    status=1
  fi
done

exit $status
