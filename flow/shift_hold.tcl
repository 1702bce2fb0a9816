# Reedmace-XBAR shift-mode hold repair after the clock tree
#
# In shift mode scan_clk reaches every root, so paths between the functional
# domains (synchronizer first stages, Gray counts, reset handshakes), the
# reset pins through their synchronizer bypass and the link outputs become
# paths of one clock. The trees of clk_core (about 330 ps of insertion) and
# of the link clocks (about 180 ps) then leave these paths short by up to
# 135 ps at SS. The functional constraints bound the same paths by
# set_max_delay alone, so hold buffers there cost no functional setup.
#
# The stage reads the repaired tree of cts.tcl, repairs hold on the shift
# constraints alone, and writes the database back.

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}

# Read the SS and FF views
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    set families {}
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      regexp {^asap7sc7p5t_([A-Z0-9]+)_} [file tail $lib] -> family
      if {[dict exists $families $family]} continue
      dict set families $family 1
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $build/6_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Leave scan_en free
# An ICG whose test enable is held at 1 passes no clock edge in OpenSTA, so
# with the case analysis of the shift constraints every gated register
# (clk_ctl and the regional gates) would be untimed here. Sign-off times
# them. With scan_en free, the gates pass the clock and the scan and data
# inputs of the flops are both timed.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_shift {stage} {
  puts [format "%s: shift setup WNS %.1f ps, hold WNS %.1f ps over SS and FF" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_tns -min -digits 1
}
report_shift shift_hold
report_checks -path_delay min -format end -group_path_count 10

# Repair hold at both corners
# The HB delay cells are freed for this step only: a crossing needs about
# 150 ps, which would otherwise take a dozen plain buffers. The margin
# covers the change from placement estimates to extracted wires, which
# moves the two trees apart by up to 20 ps.
set cells_before [llength [$block getInsts]]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 20 -max_buffer_percent 20 -verbose
puts "shift_hold: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift shift_hold_repaired

write_db $build/6_cts.odb
puts "shift_hold: wrote $build/6_cts.odb"
