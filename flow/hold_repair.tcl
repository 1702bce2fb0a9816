# Hold repair in two passes
#
# The first pass takes each endpoint to within 15 ps of the margin with
# HB4xp67 RVT, the kit's cell with the most delay per area (about 38 ps at FF
# for 0.102 um2). The second tops it up to the margin with HB1xp67 RVT, the
# smallest delay cell (about 15 ps for 0.058 um2), so that the last step costs
# the least. On the r16 shift-mode database at a 10 ps margin this added
# 71.0 um2 in 830 buffers, against 84.9 um2 in 832 with HB4xp67 alone (run
# r17). Every other cell keeps the stage's own dont-use list, and the HB cells
# are barred again at the end.
proc repair_hold {margin args} {
  set_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
  unset_dont_use {HB4xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin [expr {$margin - 15.0}] {*}$args
  set_dont_use {HB4xp67_ASAP7_75t_R}
  unset_dont_use {HB1xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use {HB1xp67_ASAP7_75t_R}
}
