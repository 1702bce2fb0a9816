# Reedmace-XBAR channel straps

# Copy the M5 strap of each channel over the macro row
proc add_channel_straps {halo step edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set step [expr {round($step * $dbu)}]
  set edge [expr {round($edge * $dbu)}]

  # Find the gaps between macros and the height of the macro row
  set boxes {}
  set y0 1e12
  set y1 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
    set y0 [expr {min($y0, [$box yMin] - $halo)}]
    set y1 [expr {max($y1, [$box yMax] + $halo)}]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set gaps {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set lo [expr {[lindex $boxes [expr {$i - 1}] 1] + $halo + $edge}]
    set hi [expr {[lindex $boxes $i 0] - $halo - $edge}]
    if {$hi - $lo > $step / 2} { lappend gaps [list $lo $hi] }
  }
  set m5 [[ord::get_db_tech] findLayer M5]

  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    # Collect the net's core M5 straps and its vias
    set straps {}
    set vias {}
    foreach sw [$net getSWires] {
      foreach w [$sw getWires] {
        if {[$w isVia]} {
          lappend vias $w
        } elseif {[$w getTechLayer] eq $m5 && [$w yMin] < $y0 && [$w yMax] > $y1} {
          lappend straps $w
        }
      }
    }
    foreach gap $gaps {
      lassign $gap lo hi
      # Find the reference strap inside the gap
      set ref ""
      foreach w $straps {
        if {[$w xMin] >= $lo && [$w xMax] <= $hi} { set ref $w ; break }
      }
      if {$ref eq ""} {
        error "pdn: no $net_name M5 strap in the channel [expr {$lo / double($dbu)}] to [expr {$hi / double($dbu)}] um"
      }
      set rx0 [$ref xMin]
      set rx1 [$ref xMax]

      # Take its vias to the rails and to the M6 straps, none to M7
      set ref_vias {}
      foreach v $vias {
        set cx [expr {([$v xMin] + [$v xMax]) / 2}]
        set cy [expr {([$v yMin] + [$v yMax]) / 2}]
        if {$cx < $rx0 || $cx > $rx1 || [$v yMin] < $y0 || [$v yMax] > $y1} continue
        set master [$v getBlockVia]
        if {$master eq "NULL"} { set master [$v getTechVia] }
        if {[[$master getTopLayer] getName] in {M3 M4 M5 M6}} {
          lappend ref_vias [list $master {*}[$v getViaXY]]
        }
      }
      # Copy it at each step that stays inside the gap
      foreach dir {-1 1} {
        for {set k 1} {1} {incr k} {
          set dx [expr {$dir * $k * $step}]
          if {$rx0 + $dx < $lo || $rx1 + $dx > $hi} break
          odb::dbSBox_create $swire $m5 [expr {$rx0 + $dx}] $y0 [expr {$rx1 + $dx}] $y1 STRIPE
          foreach v $ref_vias {
            lassign $v master vx vy
            odb::dbSBox_create $swire $master [expr {$vx + $dx}] $vy STRIPE
          }
          incr added
          puts [format "pdn: %s channel strap at x = %.3f um, %d vias" $net_name \
            [expr {($rx0 + $dx) / double($dbu)}] [llength $ref_vias]]
        }
      }
    }
  }
  puts "pdn: $added channel straps over the macro row"
}
