#!/usr/bin/env bash
# Project tests
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

# Add a log's summary line to the totals
tally() {
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$summary" ]; then
    echo "test: $2 printed no summary line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

mkdir -p build/test

# Run the testbench with the directed interface cases
echo "test: testbench runs"
tb/run.sh all | tee build/test/bench.log
tally build/test/bench.log "tb/run.sh all"

# Run the gate enable check on two held-open gates
echo "test: gate enable check on mutated RTL"
tests/cases/gate_enable_mutants.sh | tee build/test/gate_mutants.log
tally build/test/gate_mutants.log "tests/cases/gate_enable_mutants.sh"

# Run the credit and HASH_SEL runs on the ingress and register faults they cover
echo "test: credit and HASH_SEL runs on mutated RTL"
tests/cases/ingress_fault_mutants.sh | tee build/test/ingress_mutants.log
tally build/test/ingress_mutants.log "tests/cases/ingress_fault_mutants.sh"

# Run the reference model's self-test
echo "test: reference model self-test"
python3 model/reference.py --selftest | tee build/test/reference.log
tally build/test/reference.log "model/reference.py"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
