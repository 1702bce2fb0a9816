# Reedmace-XBAR global placement

source flow/setup.tcl
read_db $build/4_scan.odb
source $platform/setRC.tcl
read_sdc constraints/func.sdc

# Keep repair to the cells that synthesis maps to
# With the whole kit to choose from, repair_design stalled for over ten
# minutes on a single net.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Set the routing layers
# M1 carries only cell pins on this kit, so signals route on M2 to M7 and
# clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, and the functional
# constraints hold scan_clk at 0, so its buffer is inserted by name.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_clk \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# Place globally
# A density of 55% keeps every band under its limit. The placer stops at 20%
# overflow and leaves the rest to legalization, because below about 16% it
# diverged in two runs of this grid without reverting (HPWL from 537,000 to
# 965,000 um in 66 iterations, with or without a late timing-driven repair),
# and clk_core then missed by 310 to 390 ps after placement. The one
# timing-driven repair runs at 64% overflow, where the placer absorbs its
# buffers.
global_placement -timing_driven -routability_driven -density 0.55 -overflow 0.2 \
  -timing_driven_net_reweight_overflow {64}

# Press each link's read side onto its macros
# Global placement spreads the read-side registers up to 100 um north of the
# macros, which makes the leaf tree of the link's read gate the latest in
# clk_core. They are pressed in their order into a band above the macros and
# legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]
foreach link {0 1 2 3} {
  set x0 1e12
  set x1 0
  set y1 0
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [regexp "^g_link\\\\?\\\[$link\\\\?\\\]\\.g_ram" $name]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    } elseif {[regexp "^g_link\\\\?\\\[$link\\\\?\\\]\\.u_read\\." $name] && [[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  set y0 [expr {$y1 + round(2.16 * $dbu)}]
  set top $y0
  foreach inst $members {
    set top [expr {max($top, [lindex [$inst getLocation] 1])}]
  }
  set moved 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set new_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set new_y $y
    if {$y > $y0 && $top > $y0 + $band} {
      set new_y [expr {$y0 + round(double($y - $y0) * $band / ($top - $y0))}]
    }
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "place: link %d read side, %d of %d registers pressed into %.1f um above the macros" \
    $link $moved [llength $members] [expr {$band / double($dbu)}]]
}

# Split the tie cells
# Synthesis shares one tie cell among up to a thousand pins across the die,
# so each load gets its own beside it. This runs after global placement, so
# that the placer sees the netlist that synthesis gave.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Share one tie among each macro's write-mask pins
# The VOQ RAM ties all 64 write-mask inputs of its macro high, and the split
# above gives each of those pins a tie cell of its own: 1,024 of the 1,057
# tie cells in r19 (44.8 um2). The 64 pins lie next to each other on the
# macro's pin edge (9.1 um), and the kit's tie cells have no timing arc and
# no load limit, so the tie beside the middle pin drives all 64 and the other
# 63 ties and their nets are removed.
set shared_ties 0
set removed_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^wmask_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      lappend pins [list $bit $iterm]
    }
  }
  if {[llength $pins] != 64} {
    error "place: [$inst getName] has [llength $pins] write-mask pins, not 64"
  }
  set pins [lsort -integer -index 0 $pins]
  # Each pin must be on a net of its own with one tie as the only driver
  set ties {}
  foreach entry $pins {
    set net [[lindex $entry 1] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} {
      error "place: [$inst getName] write-mask pin [lindex $entry 0] is not on a net of one tie"
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne [$inst getName]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne "TIEHIx1_ASAP7_75t_L"} {
      error "place: [$inst getName] write-mask pin [lindex $entry 0] is not driven by a TIEHI cell"
    }
    lappend ties $tie
  }
  set keep_net [[lindex $pins 32 1] getNet]
  foreach entry $pins tie $ties {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    if {[$net getName] eq [$keep_net getName]} continue
    $iterm disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    $iterm connect $keep_net
    incr removed_ties
  }
  incr shared_ties
}
puts "place: $shared_ties macro write-mask ties shared, $removed_ties tie cells removed"
if {$shared_ties != 16} {
  error "place: $shared_ties macros with shared write-mask ties, not 16"
}

# Add the spare cells
# They are created after the tie split, which would otherwise give every
# spare input a tie of its own, and before the repair, which then buffers
# around them.
source flow/spares.tcl

# Repair slew and long nets
# Lift the case analysis on scan_en and scan_clk for this repair, because
# repair leaves a constant net alone. scan_en's 12,700 loads then get a tree,
# and scan_clk's wire to the root multiplexers gets repeaters.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_clk}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_clk}]

# Connect the new buffers to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report setup slack per clock at SS
estimate_parasitics -placement
report_design_area
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst_path [lindex [find_timing_paths -path_group $name] 0]
  if {$worst_path eq ""} {
    puts "place: $name has no timed path"
    continue
  }
  set worst [get_property $worst_path slack]
  set total 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "place: %s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1

write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
