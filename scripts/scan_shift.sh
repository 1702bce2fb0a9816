#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/5_stitch.odb}
chains=${2:-build/flow/results/scan_chains.txt}
work=${3:-build/scan/shift}
threads=3
platform=$FLOW_HOME/platforms/asap7

# Check the inputs
for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# Write the stitched netlist
echo "scan_shift: writing the netlist of $database"
cat > "$work/netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
EOF
openroad -no_init -exit -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1

# Make cell models from the SS Liberty
echo "scan_shift: making cell models from the Liberty"
commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for library in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      commands="$commands read_liberty -ignore_miss_func $library;"
    done
  done
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# Model the clock gates
# Yosys leaves out the ICG cells, whose function is a state table. Each is a
# latch that is open while CLK is low and holds ENA or SE.
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

EOF
done > "$work/clock_gates.v"

# Build the simulation
# The C++ is compiled without optimization, because that halves the build
# and costs nothing in a run of a few thousand cycles.
echo "scan_shift: building with Verilator on $threads threads"
start=$SECONDS
if ! verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" \
    scripts/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    model/fakeregfile_128x64.sv > "$work/verilator.log" 2>&1; then
  tail -20 "$work/verilator.log"
  echo "scan_shift: FAIL the simulation did not build"
  exit 1
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift through every chain
start=$SECONDS
status=0
"$work/obj/Vscan_shift_tb" +chains="$chains" 2>&1 | grep -v "^- " | tee "$work/shift.log" || status=1
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -q "^scan_shift: PASS" "$work/shift.log" || status=1
exit $status
