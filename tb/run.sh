#!/bin/bash
# Reedmace-XBAR testbench runs

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
mkdir -p "$build"

# Take the RTL list from design.json when it is there
# TB_RTL replaces the list, for the self-test on mutated copies.
if [ -n "${TB_RTL:-}" ]; then
  rtl=$TB_RTL
elif [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.sv)
fi

# List the runs
runs=(workload latency mixed hot_vault starve bad_packets registers reset_core reset_link reset_ctl hash_reset "random +seed=7")

# List the directed runs where requests meet
# The sign-off bench accepts at most twelve runs, so these run here only.
directed=(two_links_one_vault credit_with_match write_in_traffic link_reset_in_traffic core_reset_in_traffic ctl_reset_in_traffic link_reset_after_tail init_credits_min credit_in_flight hash_skew_at_release hash_skew_back_to_back)
if [ "${1:-}" = directed ]; then
  runs=("${directed[@]}")
elif [ "${1:-}" = all ]; then
  runs=("${runs[@]}" "${directed[@]}")
elif [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build the testbench with the gate enable check and the HASH_SEL skew run
# Both reach inside the design, so only this RTL build defines them.
echo "building the bench into $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DGATE_ENABLE_CHECK -DHASH_COPY_CHECK \
  --top-module reedmace_xbar_tb -Itb -Mdir "$build/obj" -o reedmace_xbar_tb \
  tb/kit_cells.sv model/fakeregfile_128x64.sv $rtl tb/reedmace_xbar_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each test and print its verdict
passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/reedmace_xbar_tb" +test=$run +period_ns=1.111 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -1)
  figure=$(grep '^FIGURE ' "$log" | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-22s PASS  %5.1f s  %s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'ERROR|BENCH FAIL' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
