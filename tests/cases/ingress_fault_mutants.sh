#!/usr/bin/env bash
# Credit and HASH_SEL runs on the faults they cover
set -u
cd "$(dirname "$0")/../.."

work=build/test/ingress-mutants
rm -rf "$work"
passed=0
failed=0

# Build a mutated copy of the RTL and run one directed run on it
# Each mutant restores one fault of the link ingress, and the run must fail
# with the message that names it.
try_mutant() {
  local name=$1 run=$2 message=$3
  shift 3
  local copy=$work/$name
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "$@" "$copy/rtl/lnk_ingress.sv"
  if cmp -s rtl/lnk_ingress.sv "$copy/rtl/lnk_ingress.sv"; then
    echo "ingress mutants: $name FAIL, the patterns matched nothing"
    failed=$((failed + 1))
    return
  fi
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$copy/rtl/|g")
  echo "ingress mutants: running $run on $name"
  if TB_RTL="$files" TB_BUILD="$copy/tb" tb/run.sh "$run" > "$copy/run.log" 2>&1; then
    echo "ingress mutants: $name FAIL, $run passed"
    failed=$((failed + 1))
  elif grep -q "$message" "$copy/tb/$run.log"; then
    echo "ingress mutants: $name PASS, $(grep -m 1 -o "ERROR.*" "$copy/tb/$run.log" | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "ingress mutants: $name FAIL, $run failed without the expected message"
    failed=$((failed + 1))
  fi
}

# Count the credit launched with the flit's sample as held
try_mutant credit_early credit_in_flight "sent with no credit on its way" \
  -e "s/assign has_credit = outstanding > 5'(lnk_credit);/assign has_credit = outstanding != '0;/"

# Load the steering copy straight from HASH_SEL in reset, with no settle time
try_mutant hash_in_reset hash_skew_at_release "a value that HASH_SEL never had" \
  -e "s/assign blocked = held | (settle_count != '0);/assign blocked = held;/" \
  -e "s/end else if (settle_count == 3'd1) begin/end else if (blocked) begin/" \
  -e "s/hash_field_a <= hash_sample\[4:0\];/hash_field_a <= hash_sel[4:0];/" \
  -e "s/hash_field_b <= hash_sample\[9:5\];/hash_field_b <= hash_sel[9:5];/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
