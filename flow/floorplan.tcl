# Reedmace-XBAR floorplan

source flow/setup.tcl
read_db $build/1_synth.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the mapper's buffers
remove_buffers

# Sum the cell area with every plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
    continue
  }
  if {[regexp {^DFFHQNx([123])_(.*)$} [$master getName] -> drive tail]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$tail]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

# Size the macro row
# Each link has two mirrored pairs. The pins of a pair face a shared channel
# wide enough for the write and read control and the hold buffers on the
# macro inputs. Pairs and links stand back to back with a halo each.
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set halo 1.08
set channel 10.8
set group_width [expr {4 * $macro_width + 2 * $channel + 2 * $halo}]
set row_min_width [expr {4 * ($group_width + 2 * $halo)}]

# Set the frozen outline
# The die stays at 266.436 x 134.730 um, as derived at RTL freeze. The width
# derived now (46% of cells with scan flops and macros, 2:1, no narrower than
# the macro row) is printed beside it for comparison.
set site_width 0.054
set row_height 0.27
set margin 1.35
set core_width 263.736
set core_height 132.03
set derived_width [expr {max(sqrt(2.0 * ($cell_area + $macro_area) / 0.46), $row_min_width)}]
if {$core_width < $row_min_width} {
  error "floorplan: frozen core width $core_width um is narrower than the macro row ($row_min_width um)"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um (frozen), die %.3f x %.3f um, derived width %.2f um, macro row needs %.2f um" \
  $core_width $core_height $die_width $die_height $derived_width $row_min_width]
puts [format "floorplan: utilization of cells and macros %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# Size the south band
# The band holds each link's input registers, head-length store and credit
# logic. Its logic is taken as equal to its flop area, because the ingress is
# mostly registers, and the band is sized for 55% at most.
set ingress_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match "g_link*u_ingress*" [$inst getName]]} continue
  set ingress_area [expr {$ingress_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set south_band [expr {max(20.0, 2.0 * $ingress_area / 0.55 / $core_width)}]
set row_y [expr {$margin + ceil(($south_band + $halo) / $row_height) * $row_height}]
puts [format "floorplan: ingress flops %.0f um2, macro row at y = %.2f um" $ingress_area $row_y]

# Place the macros
# Bank b of link i is macros 2b and 2b+1. The even macro is mirrored so that
# its pins face east into the channel, and the odd one stands upright.
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {g_link\\?\[(\d+)\\?\]\.g_ram\\?\[(\d+)\\?\]} [$inst getName] -> link index]
      && [[$inst getMaster] isBlock]} {
    dict set macros $link $index $inst
  }
}

set link_width [expr {$core_width / 4.0}]
foreach link {0 1 2 3} {
  set x [expr {$margin + ($link + 0.5) * $link_width - $group_width / 2.0}]
  foreach bank {0 1} {
    set even [dict get $macros $link [expr {2 * $bank}]]
    set odd [dict get $macros $link [expr {2 * $bank + 1}]]
    place_macro -macro_name [$even getName] -location [list $x $row_y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$odd getName] -location [list $x $row_y] -orientation R0
    set x [expr {$x + $macro_width + 2 * $halo}]
  }
}

# Fix the macros and give each its halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Block the channels
# Soft blockages keep the global placer out of the channels, so that their
# mouths stay open for the macro pins. Legalization and repair may still use
# them.
set channels 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMax] + $halo_dbu}] [$box yMin] \
    [expr {[$box xMax] + round($channel * $dbu) - $halo_dbu}] [$box yMax]]
  $blockage setSoft
  incr channels
}
puts "floorplan: $channels channel blockages"

# Cut rows and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Find the pin tracks
set track_origin {}
foreach layer_name {M4 M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  dict set track_origin $layer_name [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Snap a position to the nearest track
proc on_track {layer_name position} {
  global track_origin dbu
  lassign [dict get $track_origin $layer_name] first step
  set index [expr {round(($position * $dbu - $first) / double($step))}]
  return [expr {($first + $index * $step) / double($dbu)}]
}

# Place a pin on a die edge
proc place_edge_pin {name layer edge position} {
  set size [expr {$layer eq "M7" ? 0.032 : 0.024}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [on_track $layer $position]
  switch $edge {
    south { set location [list $position 0] ; set pin_size [list $size 0.3] }
    north { set location [list $position [expr {[$die yMax] / double($dbu)}]] ; set pin_size [list $size 0.3] }
    west  { set location [list 0 $position] ; set pin_size [list 0.3 $size] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
}

# Place the link pins
# Each link's port is centred under its four macros, with its clock and reset
# at the west end.
foreach link {0 1 2 3} {
  set names [list clk_lnk$link rst_lnk${link}_n lnk${link}_valid lnk${link}_sop lnk${link}_eop]
  for {set bit 0} {$bit < 128} {incr bit} { lappend names "lnk${link}_flit\[$bit\]" }
  for {set bit 0} {$bit < 4} {incr bit} { lappend names "lnk${link}_credit\[$bit\]" }
  set start [expr {$margin + ($link + 0.5) * $link_width - $group_width / 2.0}]
  set step [expr {$group_width / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name M5 south [expr {$start + ($index + 0.5) * $step}]
    incr index
  }
}

# Place the vault pins
# About 2,100 pins share the north edge, so neighbours alternate between M5
# and M7.
set column_width [expr {$core_width / 16.0}]
for {set vault 0} {$vault < 16} {incr vault} {
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} { lappend names "vault${vault}_flit\[$bit\]" }
  lappend names vault${vault}_valid vault${vault}_sop vault${vault}_eop vault${vault}_credit
  set start [expr {$margin + $vault * $column_width}]
  set step [expr {$column_width / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_edge_pin $name $layer north [expr {$start + ($index + 0.5) * $step}]
    incr index
  }
}

# Place the core clock and scan pins
# clk_core and rst_core_n enter at the southwest corner, and the scan pins
# follow them north.
set names [list clk_core rst_core_n scan_clk scan_mode scan_en]
for {set bit 0} {$bit < 16} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
set index 0
foreach name $names {
  place_edge_pin $name M4 west [expr {$margin + 1.0 + $index * 0.48}]
  incr index
}

# Centre the control port on the west edge, beside ctl_regs
set names [list rst_ctl_n ctl_phase]
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} { lappend axi_names [$bterm getName] }
}
lappend names {*}[lsort -dictionary $axi_names]
set start [expr {$margin + $core_height / 2.0 - [llength $names] * 0.24}]
set index 0
foreach name $names {
  place_edge_pin $name M4 west [expr {$start + $index * 0.48}]
  incr index
}

# Check that every port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    puts "floorplan: unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced pins left unplaced"
}

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
