# Reedmace-XBAR functional ECO 1

set platform $::env(FLOW_HOME)/platforms/asap7
set start $::env(ECO1_START)
set patch_file $::env(ECO1_PATCH)
set out $::env(ECO1_OUT)
set step $::env(ECO1_STEP)

# Pin the thread count
# The detailed route checks the whole block in its first pass and holds
# about 38 GB, so it runs alone.
set_thread_count 14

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

# Extract the routed result and report its timing
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own on the written database.
if {$step eq "extract"} {
  read_db $out/8_final.odb
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/8_final.spef
  read_spef -corner ss $out/8_final.spef
  read_spef -corner ff $out/8_final.spef
  set clock_tree_built 1
  read_sdc constraints/func.sdc
  puts [format "eco1: func mode setup WNS %.1f ps, hold WNS %.1f ps over SS and FF" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_checks -path_delay max -through [get_pins eco1_*/*] -format full_clock_expanded -digits 1
  report_checks -path_delay min -through [get_pins eco1_*/*] -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit
}

read_db $start
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch
set new_cells {}
set moves {}
set channel [open $patch_file]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      lappend new_cells [lrange $words 1 end]
    }
    move {
      lappend moves [lrange $words 1 end]
    }
  }
}
close $channel
puts "eco1: [llength $new_cells] cells to add and [llength $moves] pins to move"

# Record the fillers and remove them
# Only the fillers under a new cell stay out. Fillers placed afresh would
# differ all over the block.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Find a cell or net by its netlist name
# The database escapes the brackets of hierarchical names, while a port's bus
# bit keeps them plain.
proc find_object {block kind name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set last_index [regsub {\\\[(\d+)\\\]$} $escaped {[\1]}]
  foreach candidate [list $name $escaped $last_index] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Make the new nets and cells
set reroute {}
proc find_or_create_net {block name} {
  set net [find_object $block Net $name]
  if {$net eq "NULL" && ![string match eco1_* $name]} {
    error "eco1: no net $name in the start database"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}
foreach cell $new_cells {
  set pins [lassign $cell name master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign [split $pin =] pin_name net_name
    set net [find_or_create_net $block $net_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco1: $master_name has no pin $pin_name"
    }
    $iterm connect $net
    dict set reroute [$net getName] $net
  }
}

# Move the load pins to their new nets
foreach move $moves {
  lassign $move inst_name pin_name old_name new_name
  set inst [find_object $block Inst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || $old_net ne [find_object $block Net $old_name]} {
    error "eco1: $inst_name/$pin_name is not on $old_name"
  }
  $iterm disconnect
  set new_net [find_or_create_net $block $new_name]
  $iterm connect $new_net
  dict set reroute [$old_net getName] $old_net
  dict set reroute [$new_net getName] $new_net
}

# Place each new cell at the centre of the pins it joins
# Two passes let a cell whose nets reach only other new cells follow them.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pass {1 2} {
  foreach cell $new_cells {
    set inst [$block findInst [lindex $cell 0]]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || (![$other_inst isPlaced] && $pass == 1)} continue
        if {[string match eco1_* [$other_inst getName]] && $pass == 1} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Legalize only the new cells
# Every start cell is locked around the legalization, so that no cell of
# 1.0 moves and the routed wires of the neighbours stay.
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed_rows {}
foreach cell $new_cells {
  set inst [$block findInst [lindex $cell 0]]
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
  puts [format "eco1: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Put the old fillers back where no new cell stands
set restored 0
set removed {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $changed_rows $y]} {
    foreach span [dict get $changed_rows $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco1: $restored of [llength $fillers] fillers put back, [llength $removed] under new cells: $removed"

# Route the changed nets globally
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $reroute] nets to route: [dict keys $reroute]"
global_route -end_incremental -allow_congestion

# Fill the gaps beside the new cells
# check_placement first reloads the placer's grid from the database. Without
# it the grid of the last legalization holds, in which the fillers put back
# are missing, and filler_placement fills the whole core over them.
check_placement
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} { lappend fill_masters DECAPx${size}_ASAP7_75t_$vt }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {$step eq "place"} {
  write_db $out/eco1_place.odb
  puts "eco1: wrote $out/eco1_place.odb"
  exit
}

# Route in detail
# A pin of an untouched net without an access point stops the router's
# first pass (DRT-1231). That net's wire is then destroyed and the route
# starts over.
set drc_report $out/eco1_drc.rpt
set route_options {-drc_report_iter_step 5 -verbose 1}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report {*}$route_options} message]
  set messages [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $messages -> pin]} {
    error $message
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco1: $pin has no access point and no wire to remove"
  }
  set net [$iterm getNet]
  puts "eco1: no access point on $pin, [$net getName] is rerouted"
  odb::dbWire_destroy [$net getWire]
  dict set reroute [$net getName] $net
  pin_access
  set route_options {-drc_report_iter_step 5 -verbose 1 -no_pin_access}
}

# Fail on violations
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
puts "eco1: [llength $new_cells] new cells, [dict size $reroute] nets rerouted, $violations violations after detailed route"
if {$violations > 0} {
  error "eco1: $violations violations after detailed route, see $drc_report"
}
if {![design_is_routed]} {
  error "eco1: unrouted nets remain"
}

# Write the database, DEF and netlist
write_db $out/8_final.odb
write_def $out/8_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/8_final.v
puts "eco1: wrote $out/8_final.odb, 8_final.def and 8_final.v"
