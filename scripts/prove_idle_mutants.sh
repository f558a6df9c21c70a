#!/usr/bin/env bash
# ==============================================================================
# prove_idle_mutants.sh : prove bank mutants leave macro operations unchanged
# ==============================================================================
# scripts/prove_idle_mutants.sh WORK_DIR [CASE_LIST]

set -u

work=$(realpath -m "${1:?usage: prove_idle_mutants.sh WORK_DIR [CASE_LIST]}")
cases=$(realpath -m "${2:-$(dirname "$0")/idle_mutants/cases.txt}")
cd "$(dirname "$0")/.." || exit 1
here=scripts/idle_mutants
status=0
count=0

fail() {
  echo "prove_idle_mutants: FAIL, $*"
  exit 1
}

# tools and inputs
for tool in yosys sby yosys-smtbmc z3 patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$cases" rtl/opm_pkg.sv rtl/opm_clock_gate.sv rtl/opm_bank.sv \
            $here/icg_model.sv $here/ram_stub.sv $here/opm_bank_miter.sv $here/idle_mutants.sby; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work" || fail "cannot create $work"

while read -r name expected label; do
  case "$name" in ''|'#'*) continue ;; esac
  edit=tests/cases/$name.patch
  folder=$work/$name
  log=$folder/prove.log

  case "$expected" in
    pass|fail) ;;
    *) fail "$name: expected result '$expected' is neither pass nor fail" ;;
  esac
  [ -f "$edit" ] || fail "$edit does not exist"
  count=$((count + 1))

  # original and mutated bank
  rm -rf "$folder"
  mkdir -p "$folder"
  cp rtl/opm_pkg.sv rtl/opm_clock_gate.sv rtl/opm_bank.sv \
     $here/icg_model.sv $here/ram_stub.sv $here/opm_bank_miter.sv $here/idle_mutants.sby "$folder"/
  cp rtl/opm_bank.sv "$folder/opm_bank_mutant.sv"
  if ! patch -F 0 -s --no-backup-if-mismatch "$folder/opm_bank_mutant.sv" < "$edit" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log"
    fail "$edit does not apply to rtl/opm_bank.sv"
  fi
  cmp -s rtl/opm_bank.sv "$folder/opm_bank_mutant.sv" && fail "$edit changes nothing"
  sed -i 's/^module opm_bank$/module opm_bank_mutant/' "$folder/opm_bank_mutant.sv"
  [ "$(grep -c '^module opm_bank_mutant$' "$folder/opm_bank_mutant.sv")" -eq 1 ] \
    || fail "$name: the module header of opm_bank.sv was not found"

  # The solver gets 50 s inside SBY, and the outer limit stops a hung run.
  start=$(date +%s)
  (cd "$folder" && timeout 60 sby -f idle_mutants.sby > prove.log 2>&1)
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)

  case "$result" in
    PASS)
      # smtbmc counts induction steps down from the configured depth.
      last_step=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' "$folder/idle_mutants/engine_0/logfile_induction.txt" 2>/dev/null | tail -1)
      depth=$(sed -n 's/^depth *\([0-9]*\)$/\1/p' "$folder/idle_mutants.sby")
      [ -n "$last_step" ] && [ -n "$depth" ] || fail "$name: the induction depth could not be read from $log"
      outcome="PASS (macro operations equal, k-induction depth $(( depth - last_step )), $seconds s)"
      ;;
    FAIL)
      properties=$(sed -n 's/.*Assert failed in opm_bank_miter: \([a-z_]*\).*/\1/p' "$log" | sort -u | paste -sd ' ')
      [ -n "$properties" ] || fail "$name: the failing assertion could not be read from $log"
      outcome="FAIL (counterexample on $properties, $seconds s)"
      ;;
    *)
      tail -5 "$log"
      outcome="UNDECIDED (${result:-no result}, $seconds s)"
      ;;
  esac

  if [ "${result,,}" = "$expected" ]; then
    echo "prove_idle_mutants: $label $outcome"
  else
    echo "prove_idle_mutants: $label $outcome, expected ${expected^^}"
    status=1
  fi
done < "$cases"
[ "$count" -gt 0 ] || fail "$cases lists no case"

if [ "$status" -ne 0 ]; then
  echo "prove_idle_mutants: FAIL"
else
  echo "prove_idle_mutants: every case as expected"
fi
exit "$status"
