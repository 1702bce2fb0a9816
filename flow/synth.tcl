# Reedmace-XBAR synthesis

yosys -import

# Fold enables before the flops are named
# The stock script names every flop after its Q wire and then runs
# "opt -purge". When opt_dff (Yosys 0.69) folds a feedback mux into an
# enable there, it rebuilds the flop under a generated name. Run opt_dff once
# just before the naming step, so that every rebuilt flop is named as well.
proc fold_enables {command operation} {
  opt_dff
}
trace add execution renames enter fold_enables

# Run the stock script
source $::env(SCRIPTS_DIR)/synth.tcl
