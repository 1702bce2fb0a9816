# Reedmace-XBAR floorplan and scan check

set database build/flow/results/5_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_area {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# Set the floorplan targets
set target_utilization 46.0
set utilization_tolerance 4.0
set band_limit 55.0
set halo_min 1.0
set top_signal_layer M7

# Sum the cell and macro area
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check utilization and aspect ratio
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [microns [$core dx]] [microns [$core dy]] $utilization $cell_area $macro_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.0f points of %.0f%%" \
    $utilization $utilization_tolerance $target_utilization]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.02} {
  fail [format "core aspect ratio %.3f is not 2:1" $aspect]
}

# Check macro orientation and pairing
# Each link has its four macros upright in one row, macro 2b mirrored west of
# macro 2b+1 so that both pin edges face the channel between them.
set row_bottom ""
set row_top ""
set links {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_link\\?\[(\d+)\\?\]\.g_ram\\?\[(\d+)\\?\]} $name -> link index]} {
    fail "macro $name belongs to no link"
    continue
  }
  dict set links $link $index $inst
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name orientation [$inst getOrient], expected $expected"
  }
  if {$row_bottom eq ""} {
    set row_bottom [$box yMin]
    set row_top [$box yMax]
  } elseif {[$box yMin] != $row_bottom} {
    fail "macro $name is out of the macro row"
  }
}

dict for {link members} $links {
  foreach bank {0 1} {
    set even [dict get $members [expr {2 * $bank}]]
    set odd [dict get $members [expr {2 * $bank + 1}]]
    if {[[$even getBBox] xMax] >= [[$odd getBBox] xMin]} {
      fail "link $link bank $bank: macro pins do not face a shared channel"
    }
  }
}
puts "check: [llength $macros] macros in [dict size $links] links checked for orientation"

# Check the halos
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[microns [$halo $side]] < $halo_min} {
      fail "macro [$inst getName] halo $side below $halo_min um"
    }
  }
}

# Check that no row reaches into a halo
set keep [expr {round($halo_min * $dbu)}]
foreach inst $macros {
  set macro [$inst getBBox]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$macro xMax] + $keep && [$macro xMin] - $keep < [$box xMax]
        && [$box yMin] < [$macro yMax] + $keep && [$macro yMin] - $keep < [$box yMax]} {
      incr rows
    }
  }
  if {$rows} {
    fail "$rows rows reach into the halo of [$inst getName]"
  }
}

# Check the channel blockages
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
dict for {link members} $links {
  foreach bank {0 1} {
    set west [[dict get $members [expr {2 * $bank}]] getBBox]
    set east [[dict get $members [expr {2 * $bank + 1}]] getBBox]
    set covered 0
    foreach box $soft {
      if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]
          && [$box yMin] <= [$west yMin] + $dbu && [$box yMax] >= [$west yMax] - $dbu} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "link $link bank $bank: channel has no soft blockage"
    }
  }
}
puts "check: halos, rows and [llength $soft] channel blockages checked"

# Check the band utilization
# The macro row splits the core into a south band, the row itself and a north
# band.
set bands [list \
  south [$core yMin] $row_bottom \
  macro $row_bottom $row_top \
  north $row_top [$core yMax]]
foreach {band low high} $bands {
  set free [expr {[microns [$core dx]] * [microns [expr {$high - $low}]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $low || $middle >= $high} continue
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [box_area $box]}]
    } else {
      set used [expr {$used + [box_area $box]}]
    }
  }
  set percent [expr {100.0 * $used / $free}]
  puts [format "check: band %-5s %6.1f to %6.1f um, utilization %.1f%%" $band [microns $low] [microns $high] $percent]
  if {$percent > $band_limit} {
    fail [format "band %s at %.1f%%, above %.0f%%" $band $percent $band_limit]
  }
}

# Find the side and layer of every pin
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {$y <= [$die yMin] + $dbu} {
    set side south
  } elseif {$y >= [$die yMax] - $dbu} {
    set side north
  } elseif {$x <= [$die xMin] + $dbu} {
    set side west
  } else {
    set side east
  }

  if {[regexp {^(clk_|rst_)?lnk(\d)} $name -> prefix link]} {
    set expected south
    dict lappend link_pins $link [list $x $name]
  } elseif {[regexp {^vault(\d+)_} $name -> vault]} {
    set expected north
    dict lappend vault_pins $vault $x
    if {$layer ni {M5 M7}} {
      fail "pin $name on $layer, not M5 or M7"
    }
  } else {
    set expected west
  }
  if {$side ne $expected} {
    fail "pin $name on the $side edge, expected $expected"
  }
  dict set pins $name [list $x $y $layer]
}

# Check link order, span and clock pins
foreach link {0 1 2 3} {
  set span [lsort -real -index 0 [dict get $link_pins $link]]
  set low [lindex $span 0 0]
  set high [lindex $span end 0]
  if {$link > 0 && $low <= $previous_high} {
    fail "link $link pins overlap link [expr {$link - 1}]"
  }
  set previous_high $high
  set macro_low [[dict get $links $link 0] getBBox]
  set macro_high [[dict get $links $link 3] getBBox]
  if {$low < [$macro_low xMin] - 5 * $dbu || $high > [$macro_high xMax] + 5 * $dbu} {
    fail "link $link pins stray from under its macros"
  }
  if {[lsearch -exact [lrange [lmap pin $span {lindex $pin 1}] 0 3] clk_lnk$link] < 0} {
    fail "clk_lnk$link is not beside its port"
  }
}

# Check vault order
for {set vault 1} {$vault < 16} {incr vault} {
  set previous [lsort -real [dict get $vault_pins [expr {$vault - 1}]]]
  set current [lsort -real [dict get $vault_pins $vault]]
  if {[lindex $current 0] <= [lindex $previous end]} {
    fail "vault $vault pins overlap vault [expr {$vault - 1}]"
  }
}

# Check the clk_core corner
set corner_distance [microns [lindex [dict get $pins clk_core] 1]]
if {$corner_distance > 10.0} {
  fail [format "clk_core is %.1f um from the southwest corner" $corner_distance]
}
puts "check: [dict size $pins] pins checked for side and order"

# Check the routing layers
set top [$block getMaxRoutingLayer]
if {$top eq "" || $top == 0} {
  fail "the database holds no routing layer setting"
} else {
  set top_name [[[ord::get_db_tech] findRoutingLayer $top] getName]
  set limit [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
  puts "check: signal routing up to $top_name"
  if {$top > $limit} {
    fail "signal routing reaches $top_name, above $top_signal_layer"
  }
}
dict for {name pin} $pins {
  set level [[[ord::get_db_tech] findLayer [lindex $pin 2]] getRoutingLevel]
  if {$level > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    fail "pin $name on [lindex $pin 2], above $top_signal_layer"
  }
}

# Count the scan flops
set chain_limit 1200
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# Trace a clock net to its root through buffers, gates and multiplexers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      set net [[$driver findITerm A1] getNet]
    } else {
      set net [[$driver getFirstInput] getNet]
    }
  }
  return ""
}

# Follow a chain from its scan input to the next scan flop or port
proc next_in_chain {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
    }
    set hop ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isInputSignal}] 1]] == 1
          || [string match DLL* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL"} { set hop [$output getNet] }
      }
    }
    if {$hop eq ""} { return {} }
    set net $hop
  }
  return {}
}

# Find the scan flop that drives a scan output, through its gate and buffer
proc chain_end {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
        foreach term [$driver getITerms] {
          if {[$term isInputSignal]} { lappend inputs [$term getNet] }
        }
      }
    }
    set nets $inputs
  }
  return ""
}

# Trace each chain from its scan input
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set step [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {[lindex $step 0] eq "flop" && [llength $flops] <= $scan_flops} {
    set flop [lindex $step 1]
    lappend flops $flop
    set step [next_in_chain [[$flop findITerm QN] getNet]]
  }
  dict set chains $chain [list $flops $step]
}

set chained 0
dict for {chain trace} $chains {
  incr chained [llength [lindex $trace 0]]
}

# Check each chain's end, length and clock domain
if {$scan_flops == 0} {
  fail "the design has no scan flops"
} elseif {$chained == 0} {
  puts "check: note: scan chains not stitched yet ($scan_flops scan flops)"
} else {
  dict for {chain trace} $chains {
    lassign $trace flops step
    set roots {}
    foreach flop $flops {
      dict set roots [clock_root [[$flop findITerm CLK] getNet]] 1
    }
    puts "check: chain $chain: [llength $flops] flops, clock [join [dict keys $roots] {, }]"
    set end [chain_end [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {![llength $flops] || $end ne [lindex $flops end]} {
      fail "chain $chain does not end at its scan output"
    }
    if {[llength $flops] > $chain_limit} {
      fail "chain $chain holds [llength $flops] flops, above $chain_limit"
    }
    if {[dict size $roots] > 1} {
      fail "chain $chain crosses clock domains"
    }
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops lie on a chain"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: PASS"
