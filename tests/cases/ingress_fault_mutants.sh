#!/usr/bin/env bash
# Credit and HASH_SEL runs on the faults they cover
set -u
cd "$(dirname "$0")/../.."

work=build/test/ingress-mutants
rm -rf "$work"
passed=0
failed=0

# Build a mutated copy of the RTL and run directed runs on it
# Arguments are the mutant's name, the file it changes, one RUN=MESSAGE for each run, then -- and the sed
# expressions. Each mutant restores one fault, and each run must fail with the message that names it.
try_mutant() {
  local name=$1 file=$2
  shift 2
  local checks=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    checks+=("$1")
    shift
  done
  shift
  local copy=$work/$name
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "$@" "$copy/rtl/$file"
  if cmp -s "rtl/$file" "$copy/rtl/$file"; then
    echo "fault mutants: $name FAIL, the patterns matched nothing in $file"
    failed=$((failed + ${#checks[@]}))
    return
  fi
  local files runs=() check
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$copy/rtl/|g")
  for check in "${checks[@]}"; do
    runs+=("${check%%=*}")
  done
  echo "fault mutants: running ${runs[*]} on $name ($file)"
  TB_RTL="$files" TB_BUILD="$copy/tb" tb/run.sh "${runs[@]}" > "$copy/run.log" 2>&1

  # Judge each run by its own log
  local run message log
  for check in "${checks[@]}"; do
    run=${check%%=*}
    message=${check#*=}
    log=$copy/tb/$run.log
    if [ ! -f "$log" ]; then
      echo "fault mutants: $name FAIL, $run did not run (see $copy/run.log)"
      failed=$((failed + 1))
    elif grep -q '^BENCH PASS' "$log"; then
      echo "fault mutants: $name FAIL, $run passed"
      failed=$((failed + 1))
    elif grep -q "$message" "$log"; then
      echo "fault mutants: $name PASS in $run, $(grep -m 1 -o "ERROR.*" "$log" | cut -c1-200)"
      passed=$((passed + 1))
    else
      echo "fault mutants: $name FAIL, $run failed without the expected message"
      failed=$((failed + 1))
    fi
  done
}

# Count the credit launched with the flit's sample as held
try_mutant credit_early lnk_ingress.sv "credit_in_flight=sent with no credit on its way" -- \
  -e "s/assign has_credit = outstanding > 5'(lnk_credit);/assign has_credit = outstanding != '0;/"

# Load the steering copy straight from HASH_SEL in reset, with no settle time
try_mutant hash_in_reset lnk_ingress.sv "hash_skew_at_release=a value that HASH_SEL never had" -- \
  -e "s/assign blocked = held | (settle_count != '0);/assign blocked = held;/" \
  -e "s/end else if (settle_count == 3'd1) begin/end else if (blocked) begin/" \
  -e "s/hash_field_a <= hash_sample\[4:0\];/hash_field_a <= hash_sel[4:0];/" \
  -e "s/hash_field_b <= hash_sample\[9:5\];/hash_field_b <= hash_sel[9:5];/"

# Accept the next write right after a HASH_SEL change
try_mutant hash_no_spacing ctl_regs.sv \
  "registers=before the fourth edge after it" \
  "hash_skew_back_to_back=a value that HASH_SEL never had" -- \
  -e "s/hash_wait <= 2'd3;/hash_wait <= 2'd0;/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
