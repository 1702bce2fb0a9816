# Reedmace-XBAR clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow/results
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}

# Read the SS and FF views
# Setup is repaired at SS and hold at FF, so the stage loads both corners
# instead of the SS views of setup.tcl. The kit links its FF view of the
# SIMPLE RVT cells under two file names, so the first view of each family is
# read.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  set families {}
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*]] {
    regexp "(asap7sc7p5t_\\w+_${tag})_nldm" [file tail $lib] -> family
    if {[string match *SRAM* $family] || [dict exists $families $family]} continue
    dict set families $family 1
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

set input $build/5_stitch.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input $::env(CTS_INPUT)
}
puts "cts: reading $input"
read_db $input
source $platform/setRC.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is for thin wires. M5 suits the
# leaf nets and overstates the wide M6 and M7 trunk.
set_wire_rc -clock -layer M5

# Keep repair to the cells that synthesis maps to
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Legalize the global placement
detailed_placement
puts "cts: placement legalized"

# Choose the trunk cells and spacing
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx8_ASAP7_75t_SL]
set trunk_spacing 110.0
set root_offset 10.0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [string match -nocase *clk* [[$iterm getMTerm] getName]]
  }
  return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc move_inst {inst x y} {
  global dbu
  set master [$inst getMaster]
  set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Create a clock buffer at a point and return its output net
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  move_inst $inst $x $y
  return $output
}

# Buffer an L-shaped run and return the net at its far end
# The first buffer stands first_offset um from the start and the others
# evenly beyond it.
proc trunk_run {name input from to vertical_first {first_offset 0.0}} {
  global trunk_master trunk_spacing trunk_nets trunk_cells
  lassign $from x0 y0
  lassign $to x1 y1
  set first [expr {$vertical_first ? abs($y1 - $y0) : abs($x1 - $x0)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(($length - $first_offset) / $trunk_spacing)))}]
  set points {}
  if {$first_offset > 0.0} {
    lappend points $first_offset
  }
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [expr {$first_offset + ($length - $first_offset) * $step / $count}]
  }
  set net $input
  set step 0
  foreach run $points {
    if {$vertical_first} {
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * min($run, $first)}]
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * max(0.0, $run - $first)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * min($run, $first)}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max(0.0, $run - $first)}]
    }
    set net [clock_buffer ${name}_[incr step] $trunk_master $x $y $net]
    lappend trunk_nets $net
    incr trunk_cells
  }
  return $net
}

# Find the clock cells
# The root multiplexer is the cell that the clk_core pin drives, and the
# gates are the clock gates on its output net.
set core_pin_net [[$block findBTerm clk_core] getNet]
foreach iterm [$core_pin_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_mux [$iterm getInst]
  }
}
set root_net [[$root_mux getFirstOutput] getNet]
set gates [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {u_gate_(group|read)(\d)\.} [$inst getName] -> kind index]} {
    set number [expr {$kind eq "group" ? $index : $index + 4}]
    dict set gates $number $inst
  } elseif {[string match *u_gate_ctl.* [$inst getName]]} {
    set ctl_gate $inst
  }
}
puts "cts: root [$root_mux getName], [dict size $gates] regional gates, control gate [$ctl_gate getName]"
if {[dict size $gates] != 8} {
  error "cts: expected eight regional gates on [$root_net getName]"
}

# Put the root multiplexer at its pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
move_inst $root_mux [expr {[microns [$pin_box xMax]] + 1.0}] [microns [$pin_box yMin]]

# Place the gates at their load centroids
# A read gate's loads are its link's read-side registers and the four macros
# whose read clock it drives.
foreach number {0 1 2 3 4 5 6 7} {
  set sinks {}
  foreach iterm [[[[dict get $gates $number] findITerm GCLK] getNet] getITerms] {
    if {[is_clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  dict set gate_point $number [centroid $sinks]
}

# Lay out the H-tree
# Column c serves vault group c to the north and link c's read side to the
# south. The spacing is made symmetric so that every gate sits at the same
# trunk length, and each gate's own offset is left to its short stub.
set columns {}
set north 0.0
set south 0.0
foreach column {0 1 2 3} {
  lassign [dict get $gate_point $column] north_x north_y
  lassign [dict get $gate_point [expr {$column + 4}]] south_x south_y
  lappend columns [expr {($north_x + $south_x) / 2.0}]
  set north [expr {$north + $north_y / 4.0}]
  set south [expr {$south + $south_y / 4.0}]
}
lassign $columns c0 c1 c2 c3
set middle_y [expr {($north + $south) / 2.0}]
set centre_x [expr {($c0 + $c1 + $c2 + $c3) / 4.0}]
set half_span [expr {(($c2 + $c3) - ($c0 + $c1)) / 4.0}]
set quarter_span [expr {(($c1 - $c0) + ($c3 - $c2)) / 4.0}]
puts [format "cts: H-tree centre %.1f %.1f, branch offsets %.1f and %.1f um, stubs %.1f um" \
  $centre_x $middle_y $half_span $quarter_span [expr {($north - $south) / 2.0}]]

# Detach the root net's loads
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
  } elseif {[is_clock_sink $iterm]} {
    lappend ungated $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $ungated] ungated sinks on [$root_net getName]"

# Build the trunk
# The half-tree buffers drive their two columns' stubs directly, which saves
# a buffer stage against a buffer at each column.
set trunk_nets [list $root_net]
set trunk_cells 0
lassign [pin_location [$root_mux findITerm Y]] root_x root_y
set centre [trunk_run clock_trunk_centre $root_net [list $root_x $root_y] [list $centre_x $middle_y] 1 $root_offset]
set taps {}
foreach side {0 1} {
  set sign [expr {$side ? 1 : -1}]
  set half_x [expr {$centre_x + $sign * $half_span}]
  set half [trunk_run clock_trunk_half$side $centre [list $centre_x $middle_y] [list $half_x $middle_y] 0]
  foreach quarter {0 1} {
    set column [expr {2 * $side + $quarter}]
    dict set taps $column $half
    dict set tap_point $column [list [expr {$half_x + ($quarter ? 1 : -1) * $quarter_span}] $middle_y]
  }
}

# Connect and place the gates
# Each gate sits on its column, at the mean height of its row of gates, so
# that every stub has the same length.
foreach number {0 1 2 3 4 5 6 7} {
  set gate [dict get $gates $number]
  lassign [dict get $tap_point [expr {$number % 4}]] x
  set y [expr {$number < 4 ? $north : $south}]
  lassign [dict get $gate_point $number] centroid_x centroid_y
  puts [format "cts: %s at %.1f %.1f, %.1f um from its load centroid" [$gate getName] $x $y \
    [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]]
  dict set gate_point $number [list $x $y]
  [$gate findITerm CLK] connect [dict get $taps [expr {$number % 4}]]
  move_inst $gate $x $y
}

# Make the ungated branches
# Every ungated sink joins the gate nearest to it, and each such group gets a
# branch buffer beside that gate on the same stub. Ungated leaves then start
# at the same trunk length as gated ones.
set groups {}
foreach iterm $ungated {
  lassign [pin_location $iterm] x y
  set best ""
  foreach number {0 1 2 3 4 5 6 7} {
    lassign [dict get $gate_point $number] gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $number
      set nearest $distance
    }
  }
  dict lappend groups $best $iterm
}

# Split the large groups
# A group of more than 400 sinks is split across its longer side into two
# branches, because one tree over the whole group needs a level more than the
# gated trees and set the latest clk_core arrival.
set branch_limit 400
set branches {}
dict for {number sinks} $groups {
  set tap [dict get $taps [expr {$number % 4}]]
  set parts [list $sinks]
  if {[llength $sinks] > $branch_limit} {
    set points {}
    foreach iterm $sinks {
      lappend points [list {*}[pin_location $iterm] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    set parts [list [lmap point [lrange $points 0 [expr {$middle - 1}]] {lindex $point 2}] \
      [lmap point [lrange $points $middle end] {lindex $point 2}]]
  }
  foreach part $parts suffix [lrange {"" b} 0 [llength $parts]-1] {
    set branch [clock_buffer clock_branch$number$suffix $branch_master {*}[dict get $gate_point $number] $tap]
    dict set branches $number$suffix $branch
    foreach iterm $part {
      $iterm connect $branch
    }
  }
  puts "cts: ungated group $number of [llength $sinks] sinks on [llength $parts] branches"
}

# Connect the control clock gate
# It joins the stub of the nearest column and sits at the centroid of the
# control registers.
set sinks {}
foreach iterm [[[$ctl_gate findITerm GCLK] getNet] getITerms] {
  if {[is_clock_sink $iterm]} {
    lappend sinks $iterm
  }
}
lassign [centroid $sinks] ctl_x ctl_y
set best ""
dict for {column point} $tap_point {
  lassign $point x y
  set distance [expr {abs($ctl_x - $x) + abs($ctl_y - $y)}]
  if {$best eq "" || $distance < $nearest} {
    set best $column
    set nearest $distance
  }
}
[$ctl_gate findITerm CLK] connect [dict get $taps $best]
move_inst $ctl_gate $ctl_x $ctl_y
puts "cts: trunk of $trunk_cells buffers, control gate on column $best"

# Apply the wide rule to the trunk
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}

# Collect the leaf tree roots
# Every gated net is listed, since a net behind a gate gets no tree unless
# it is named. The macro clock pins are detached for now and hung on the
# register tree after it is built.
set leaf_roots {}
foreach number {0 1 2 3 4 5 6 7} {
  lappend leaf_roots [[[dict get $gates $number] findITerm GCLK] getNet]
}
lappend leaf_roots {*}[dict values $branches]
lappend leaf_roots [[$ctl_gate findITerm GCLK] getNet]
foreach link {0 1 2 3} {
  foreach iterm [[[$block findBTerm clk_lnk$link] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set link_mux [$iterm getInst]
    }
  }
  set pin_box [[lindex [[$block findBTerm clk_lnk$link] getBPins] 0] getBBox]
  move_inst $link_mux [microns [$pin_box xMax]] [expr {[microns [$pin_box yMax]] + 1.0}]
  lappend leaf_roots [[$link_mux getFirstOutput] getNet]
}

# Detach the macro clock pins
set macro_pins {}
foreach net $leaf_roots {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins detached"

# Connect the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells
detailed_placement

# Fix the trunk in place
# The tree builder otherwise moves the gates and the link multiplexers, which
# drive its roots, towards their sinks.
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch)} [$inst getName]] || [string match u_clock_ctrl.u_* [$inst getName]]} {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Build the leaf trees
set names {}
foreach net $leaf_roots {
  lappend names [$net getName]
}
clock_tree_synthesis -clk_nets [join $names " "] \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -dont_use_dummy_load \
  -repair_clock_nets

puts "cts: leaf trees built"

# Clock the macros beside their registers
# A macro clock pin loads 25 fF, too much to hang on a leaf net. Each macro
# gets its own buffer, fed from the net above the leaf buffer nearest to its
# clock pin, so that it is clocked at the leaf level of its own tree.
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend found {*}$below
    } else {
      lappend found $inst
    }
  }
  return $found
}

set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach entry $macro_pins {
  lassign $entry iterm root
  lassign [pin_location $iterm] x y
  set feed $root
  set best ""
  foreach buffer [leaf_buffers $root] {
    lassign [pin_location [$buffer getFirstOutput]] buffer_x buffer_y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $buffer
      set nearest $distance
    }
  }
  if {$best ne ""} {
    set feed [[$best findITerm A] getNet]
  }
  set box [[$iterm getInst] getBBox]
  set side [expr {$x < [microns [expr {([$box xMin] + [$box xMax]) / 2}]] ? -1.0 : 1.0}]
  $iterm connect [clock_buffer clock_macro[incr index] $macro_master [expr {$x + 1.5 * $side}] $y $feed]
}
puts "cts: $index macro clock buffers"

# Split wide leaf nets
# A small tree's top level can drive registers directly over more than the
# cluster diameter. Its far pins then miss the 60 ps clock slew limit at TT
# (r12: one clk_ctl leaf, ten registers over 76 x 37 um, 67.9 ps), and a wide
# leaf arrives late at its far registers. A leaf net whose registers span
# more than split_span um, as width plus height, is cut in two along its
# longer side, at the widest gap between its first and last quarter of
# registers. Each part gets its own buffer at its centroid, driven from the
# leaf buffer's input, and the leaf buffer is removed, so that the two parts
# stay at the depth of the other leaves. Run r19 cut one branch 6 leaf (29
# registers over 19.8 x 68.6 um) a level deeper instead: those registers
# arrived 22 ps after the branch's mean and set the clk_core insertion
# (349.2 ps). The span of 60 um takes the four widest clk_core leaves of r19
# (66.7 to 79.3 um, up to 13 ps from leaf buffer to register).
set split_span 60.0
set split_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set wide_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_sink $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    } else {
      incr others
    }
  }
  if {$others || [llength $sinks] < 4} continue
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[pin_location $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > $split_span} {
    lappend wide_nets [list $net $points [expr {$width >= $height ? 1 : 2}] $width $height]
  }
}
set split_cells 0
foreach entry $wide_nets {
  lassign $entry net points axis width height
  set leaf [[$net getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "cts: leaf buffer [$leaf getName] of [$net getName] has no input net"
  }
  # A leaf driven by one of the project's own buffers (trunk, branch, delay)
  # keeps its driver, and its parts hang one level below it
  set sibling [string match clkbuf_* [$leaf getName]]
  if {!$sibling} {
    set parent $net
  }
  set points [lsort -real -index $axis $points]
  set count [llength $points]
  set first [expr {max(1, $count / 4)}]
  set last [expr {min($count - 1, $count - $count / 4)}]
  set cut $first
  set widest -1.0
  for {set i $first} {$i <= $last} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set net_name [$net getName]
  set leaf_name [$leaf getName]
  foreach part [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]] {
    set iterms [lmap point $part {lindex $point 0}]
    lassign [centroid $iterms] x y
    set output [clock_buffer clock_split[incr split_cells] $split_master $x $y $parent]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
  }
  if {$sibling} {
    if {[llength [$net getITerms]] != 1} {
      error "cts: $net_name keeps [expr {[llength [$net getITerms]] - 1}] loads after its split"
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
  puts [format "cts: split %s, %d registers over %.1f x %.1f um, into %d and %d at a gap of %.1f um, %s" \
    $net_name $count $width $height $cut [expr {$count - $cut}] $widest \
    [expr {$sibling ? "$leaf_name removed" : "below $leaf_name"}]]
}
puts "cts: $split_cells split buffers"

# Time the built tree
# Propagate the clocks first, because wires of ideal clock nets are not
# estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the leaf trees
# The tree builder balances each root on its own. A root whose earliest sink
# falls more than the balance window before the latest clk_core sink gets a
# chain of delay buffers after its driver. Roots are raised no further than
# that, because every ungated root also launches gate enables against the
# early clock at the gates.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } elseif {[is_clock_sink $iterm]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set balance_window 60.0
set delay_step 17.0
set balance_roots [dict values $branches]
foreach number {0 1 2 3 4 5 6 7} {
  lappend balance_roots [[[dict get $gates $number] findITerm GCLK] getNet]
}
lappend balance_roots [[$ctl_gate findITerm GCLK] getNet]
set earliest {}
set latest 0.0
foreach net $balance_roots {
  set times {}
  foreach pin [tree_sinks $net] {
    lappend times [get_property [get_pins $pin] arrival_max_rise]
  }
  dict set earliest $net [tcl::mathfunc::min {*}$times]
  set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
}
set target [expr {$latest - $balance_window}]
puts [format "cts: latest sink %.1f ps, roots raised to %.1f ps" $latest $target]

# Insert the delay chains
set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set delay_cells 0
dict for {net first} $earliest {
  set count [expr {int(round(($target - $first) / $delay_step))}]
  if {$count < 1} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_location $driver] x y
  set name [$net getName]
  set head [odb::dbNet_create $block clock_delay[incr delay_cells]_in]
  $head setSigType CLOCK
  $driver disconnect
  $driver connect $head
  for {set step 1} {$step < $count} {incr step} {
    set head [clock_buffer clock_delay$delay_cells $delay_master $x $y $head]
    incr delay_cells
  }
  set last [odb::dbInst_create $block $delay_master clock_delay$delay_cells]
  [$last findITerm A] connect $head
  [$last findITerm Y] connect $net
  move_inst $last $x $y
  puts [format "cts: %s from %.1f ps, %d delay buffers" $name $first $count]
}

# Legalize the delay buffers
global_connect
detailed_placement
estimate_parasitics -placement

# Count the clock cells
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_trunk|clock_branch|clock_macro|clock_split|clock_delay|clkbuf)} [$inst getName] -> kind]} {
    dict incr counts $kind
  }
}
puts "cts: clock cells by kind: $counts"

# Order each scan chain by clock leaf
# The chains were stitched by location before the tree existed, so a third
# of their hops join two leaves. Such a hop has about 13 ps of hold
# slack at FF and loses up to 7 ps more on extracted wires, where a hop
# within one leaf has about 15 ps and loses under 5 (r16, hold diagnosis
# record). Each chain keeps its flops, its first and its last flop, and is
# re-linked so that it runs through one leaf at a time: within a leaf to the
# nearest flop, and then to the nearest flop of the nearest leaf not yet
# visited.
# A repair buffer may stand between a flop and the next scan input.
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [scan_input_on [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {point candidates} {
  lassign $point x y
  set best ""
  foreach inst $candidates {
    lassign [flop_point $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $closest} {
      set best $inst
      set closest $distance
    }
  }
  return $best
}

set chain_lengths {}
set channel [open $build/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) \S+ (\d+) } $line -> chain length]} {
    dict set chain_lengths $chain $length
  }
}
close $channel
set hops_before 0
set hops_after 0
set wire_before 0
set wire_after 0
dict for {chain length} $chain_lengths {
  # Walk the chain from its scan_in buffer
  set net [$block findNet scan_in${chain}_buffered]
  if {$net eq "NULL"} {
    error "cts: no net scan_in${chain}_buffered"
  }
  set flops {}
  while {1} {
    set scan_input [scan_input_on $net]
    if {$scan_input eq ""} break
    set inst [$scan_input getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] != $length} {
    error "cts: chain $chain has [llength $flops] flops linked by direct wires, scan_chains.txt gives $length"
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Group the flops by leaf net
  set groups {}
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && [$leaf getName] eq [$previous getName]} {
      incr hops_before
    }
    set previous $leaf
    if {$inst ne $first && $inst ne $last} {
      dict lappend groups [$leaf getName] $inst
    }
  }

  # Visit one leaf at a time
  set order [list $first]
  set current [[$first findITerm CLK] getNet]
  set point [flop_point $first]
  while {[dict size $groups] > 0} {
    set key [$current getName]
    if {![dict exists $groups $key]} {
      set candidates {}
      dict for {name members} $groups {
        lappend candidates [nearest $point $members]
      }
      set next [nearest $point $candidates]
      set key [[[$next findITerm CLK] getNet] getName]
    }
    set members [dict get $groups $key]
    while {[llength $members] > 0} {
      set next [nearest $point $members]
      lappend order $next
      set point [flop_point $next]
      set members [lsearch -all -inline -not -exact $members $next]
    }
    dict unset groups $key
    set current [[[lindex $order end] findITerm CLK] getNet]
  }
  lappend order $last

  # Re-link the scan inputs
  for {set i 1} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
  }
  foreach list [list $flops $order] kind {before after} {
    set wire 0
    set last_point ""
    foreach inst $list {
      set point [flop_point $inst]
      if {$last_point ne ""} {
        set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + \
          abs([lindex $point 1] - [lindex $last_point 1])}]
      }
      set last_point $point
    }
    set wire_$kind [expr {[set wire_$kind] + $wire}]
  }
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && [$leaf getName] eq [$previous getName]} {
      incr hops_after
    }
    set previous $leaf
  }
}
puts [format "cts: scan hops within one leaf %d before and %d after ordering, chain wire %.0f um before and %.0f um after" \
  $hops_before $hops_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]
estimate_parasitics -placement

# Read the constraints again
# The port budgets then count from the mean clock arrival at the port
# registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Repair setup at SS
# SLVT cells are allowed here only, for the paths that need them. The 20 ps
# margin keeps the routed and extracted slack clear of zero once real wires
# replace the estimates at global route.
set cells_before [llength [$block getInsts]]
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
set_dont_use {*_ASAP7_75t_SL}

# Keep the database before the hold repair
# make hold-diagnosis classifies the endpoints that the repair takes.
write_db $build/6_1_tree.odb

# Repair hold at FF
# The margin is the specification's stage margin for the tree (5 ps): the
# main functional hold repair waits for global route, whose wires are nearer
# the extracted ones. The repair uses the HB delay cells (hold_repair.tcl).
source flow/hold_repair.tcl
repair_hold 5 -max_buffer_percent 20 -verbose
puts "cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/6_1_cts.odb
puts "cts: wrote $build/6_1_cts.odb"

# Report slack per clock
foreach clock {clk_core clk_ctl clk_lnk0 clk_lnk1 clk_lnk2 clk_lnk3} {
  set worst 0.0
  set total 0.0
  set paths [find_timing_paths -path_group $clock -scenes ss -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  set hold [lindex [find_timing_paths -path_group $clock -scenes ff -path_delay min] 0]
  set hold_slack [expr {$hold eq "" ? "none" : [format %.1f [get_property $hold slack]]}]
  puts [format "cts: %-8s setup WNS %6.1f ps, TNS %8.1f ps (%d endpoints) at SS, hold WNS %s ps at FF" \
    $clock $worst $total [llength $paths] $hold_slack]
}
report_design_area
