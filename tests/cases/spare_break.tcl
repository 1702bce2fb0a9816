# Spare check input with one fault

set database build/flow/results/5_place.odb
if {[info exists ::env(SPARE_DB)]} {
  set database $::env(SPARE_DB)
}
set fault $::env(SPARE_FAULT)
set output $::env(SPARE_BROKEN_DB)

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a group by its index
# The gates carry dont_touch, which odb enforces, so each fault below lifts it
# for its change and sets it again.
proc group_at {index} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp [format {^(spare_[a-z]+\d?_%02d)_TIELO$} $index] [$inst getName] -> group]} {
      return $group
    }
  }
  error "spare_break: no group with index $index"
}

proc spare {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_break: no cell $name"
  }
  return $inst
}

# Take group 50 in the vault band, its east neighbour 51 and group 06 in the
# ingress band
set group [group_at 50]
set neighbour [group_at 51]
set ingress [group_at 6]

switch $fault {
  remove {
    # Remove one gate
    puts "spare_break: removing ${group}_NAND2x1_0"
    set inst [spare ${group}_NAND2x1_0]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  logic {
    # Join an input to the output net of the nearest logic cell
    set victim [spare ${ingress}_NAND2x1_0]
    lassign [$victim getLocation] vx vy
    set best ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
      set out [$inst getFirstOutput]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "SIGNAL"} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $vx) + abs($y - $vy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$out getNet]]
      }
    }
    set net [lindex $best 1]
    puts "spare_break: moving [$victim getName]/A to the logic net [$net getName]"
    $victim setDoNotTouch 0
    [$victim findITerm A] disconnect
    [$victim findITerm A] connect $net
    $victim setDoNotTouch 1
  }
  tie {
    # Join an input to the neighbouring group's tie net
    set inst [spare ${group}_INVx1_0]
    puts "spare_break: moving ${group}_INVx1_0/A to ${neighbour}_lo"
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [$block findNet ${neighbour}_lo]
    $inst setDoNotTouch 1
  }
  clock {
    # Join a spare flop's clock pin to the neighbouring group's tie net
    set iterm [[spare ${group}_DFFHQNx1_0] findITerm CLK]
    puts "spare_break: moving ${group}_DFFHQNx1_0/CLK to ${neighbour}_lo"
    $iterm disconnect
    $iterm connect [$block findNet ${neighbour}_lo]
  }
  move {
    # Move a gate 50 um along its row, to a site of the same row
    set inst [spare ${group}_AND2x2_0]
    lassign [$inst getLocation] x y
    set site ""
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        set site [[$row getSite] getWidth]
      }
    }
    set step [expr {round(50.0 * $dbu / $site) * $site}]
    set core [$block getCoreArea]
    set new_x [expr {$x + $step + [[$inst getMaster] getWidth] <= [$core xMax] ? $x + $step : $x - $step}]
    puts [format "spare_break: moving %s from %.3f to %.3f um" [$inst getName] [expr {$x / double($dbu)}] \
      [expr {$new_x / double($dbu)}]]
    $inst setPlacementStatus PLACED
    $inst setLocation $new_x $y
    $inst setPlacementStatus FIRM
  }
  default {
    error "spare_break: unknown fault $fault"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "spare_break: wrote $output"
