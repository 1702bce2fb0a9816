#!/usr/bin/env bash
# Gate enable check on held-open gates
set -u
cd "$(dirname "$0")/../.."

work=build/test/gate-mutants
rm -rf "$work"
passed=0
failed=0

# Build a mutated copy of the RTL and run the workload on it
# Each mutant holds a regional gate open and changes nothing at the ports,
# so only the gate enable check can fail the run.
try_mutant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local copy=$work/$name
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"
  sed -i "s/$pattern/$replacement/" "$copy/rtl/$file"
  if cmp -s "rtl/$file" "$copy/rtl/$file"; then
    echo "gate mutants: $name FAIL, the pattern matched nothing in $file"
    failed=$((failed + 1))
    return
  fi
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$copy/rtl/|g")
  echo "gate mutants: running the workload on $name"
  if TB_RTL="$files" TB_BUILD="$copy/tb" tb/run.sh workload > "$copy/run.log" 2>&1; then
    echo "gate mutants: $name FAIL, the bench passed a gate held open"
    failed=$((failed + 1))
  elif grep -q "gate G[0-7] enable is 1" "$copy/tb/workload.log"; then
    echo "gate mutants: $name PASS, $(grep -m 1 -o 'gate G[0-7] enable is 1[^,]*' "$copy/tb/workload.log")"
    passed=$((passed + 1))
  else
    echo "gate mutants: $name FAIL, the run failed without the gate enable message"
    failed=$((failed + 1))
  fi
}

try_mutant group_enable clock_ctrl.sv \
  'assign group_enable\[group\] = core_rst' 'assign group_enable[group] = 1'"'"'b1'
try_mutant address_valid voq_read.sv \
  '| (address_valid \& (address_vault\[3:2\] == 2'"'"'(g)))' '| (1'"'"'b1 \& (address_vault[3:2] == 2'"'"'(g)))'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
