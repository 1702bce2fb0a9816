# Reedmace-XBAR spare cells

source flow/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the registers with their regions
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain_name $inst]
  if {[string match $spare_prefix* $name]} continue
  set region ""
  foreach {pattern class} $spare_region_patterns {
    if {[regexp $pattern $name -> link]} {
      set region $class
      if {$class in {lnk read}} {
        append region $link
      }
      break
    }
  }
  if {$region eq ""} continue
  lassign [centre $inst] x y
  lappend registers [list $x $y $region $name]
}
puts "spares: [llength $registers] registers with a region"

# Find the group points
set points {}
set width [expr {[$core xMax] - [$core xMin]}]
foreach row $spare_rows {
  set y [expr {[$core yMin] + round($row * $dbu)}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $spare_columns)}]
    lappend points [list $x $y ""]
  }
}
foreach {region prefix} $spare_centroid_groups {
  set xs {}
  set ys {}
  foreach register $registers {
    if {[string equal -length [string length $prefix] $prefix [lindex $register 3]]} {
      lappend xs [lindex $register 0]
      lappend ys [lindex $register 1]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no registers match $prefix for the $region group"
  }
  set middle [expr {[llength $xs] / 2}]
  lappend points [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $region]
}

# Take each group's region from its nearest registers
set groups {}
set index 0
foreach point $points {
  lassign $point px py wanted
  set near {}
  foreach register $registers {
    lassign $register x y region
    lappend near [list [expr {abs($x - $px) + abs($y - $py)}] $region]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$spare_region_neighbours - 1}]]
  set votes [dict create]
  foreach entry $near {
    dict incr votes [lindex $entry 1]
  }
  set region ""
  set best 0
  foreach candidate [lsort [dict keys $votes]] {
    if {[dict get $votes $candidate] > $best} {
      set best [dict get $votes $candidate]
      set region $candidate
    }
  }
  if {$wanted ne ""} {
    set region $wanted
  }
  lappend groups [list [format "%s%s_%02d" $spare_prefix $region $index] $region $px $py]
  incr index
}

# Check that every region has a group
set regions [lsort -unique [lmap group $groups {lindex $group 1}]]
foreach region {lnk0 lnk1 lnk2 lnk3 read0 read1 read2 read3 alloc vault ctl} {
  if {$region ni $regions} {
    error "spares: no group in region $region"
  }
}
puts "spares: [llength $groups] groups in [llength $regions] regions"

# Collect the rows and what blocks them
# Fixed cells with their halos and every placement blockage block sites. The
# logic is only globally placed here, so it overlaps the spares until the
# detailed placement moves it aside.
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend rows [list $y $x [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
}
set rows [lsort -integer -index 0 $rows]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Mark the blocked sites of each row
# Rows are of one height and stacked without gaps, though the macros split
# some of them, so a row line is found from its height.
set row_bottom [lindex $rows 0 0]
set row_height [lindex $rows 0 5]
set lines [dict create]
for {set i 0} {$i < [llength $rows]} {incr i} {
  lassign [lindex $rows $i] y origin step count orient height
  if {($y - $row_bottom) % $row_height || $height != $row_height} {
    error "spares: row $i is off the stack of rows"
  }
  dict lappend lines [expr {($y - $row_bottom) / $row_height}] $i
}
set line_count [expr {[tcl::mathfunc::max {*}[dict keys $lines]] + 1}]
set taken [dict create]
proc block_sites {row_index x0 x1} {
  global rows taken
  lassign [lindex $rows $row_index] y origin step count
  set first [expr {max(0, int(floor(double($x0 - $origin) / $step)))}]
  set last [expr {min($count - 1, int(ceil(double($x1 - $origin) / $step)) - 1)}]
  for {set site $first} {$site <= $last} {incr site} {
    dict set taken $row_index,$site 1
  }
}
foreach box $obstacles {
  lassign $box x0 y0 x1 y1
  set first [expr {max(0, int(floor(double($y0 - $row_bottom) / $row_height)))}]
  set last [expr {min($line_count - 1, int(ceil(double($y1 - $row_bottom) / $row_height)) - 1)}]
  for {set line $first} {$line <= $last} {incr line} {
    if {![dict exists $lines $line]} continue
    foreach i [dict get $lines $line] {
      block_sites $i $x0 $x1
    }
  }
}

# Find the free position nearest to a point for a cell of some width
# Row lines are searched outwards from the point's line, and the search ends
# once a line lies farther away than the best position found.
proc nearest_site {px py cell_width} {
  global rows taken row_bottom row_height lines line_count
  set best ""
  set home [expr {int(floor(double($py - $row_bottom) / $row_height))}]
  for {set ring 0} {$ring < $line_count} {incr ring} {
    set searched 0
    set candidates {}
    foreach line [lsort -unique [list [expr {$home - $ring}] [expr {$home + $ring}]]] {
      if {[dict exists $lines $line]} {
        lappend candidates {*}[dict get $lines $line]
      }
    }
    foreach i $candidates {
      lassign [lindex $rows $i] y origin step count orient height
      set dy [expr {abs($y + $height / 2 - $py)}]
      if {$best ne "" && $dy >= [lindex $best 0]} continue
      incr searched
      set sites [expr {int(ceil(double($cell_width) / $step))}]
      set middle [expr {int(round(double($px - $origin - $cell_width / 2) / $step))}]
      for {set offset 0} {$offset < $count} {incr offset} {
        set found 0
        foreach site [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
          if {$site < 0 || $site + $sites > $count} continue
          set free 1
          for {set s $site} {$s < $site + $sites} {incr s} {
            if {[dict exists $taken $i,$s]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          set x [expr {$origin + $site * $step}]
          set distance [expr {abs($x + $cell_width / 2 - $px) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $i $site $sites $x $y $orient]
          }
          set found 1
        }
        if {$found} break
      }
    }
    if {$best ne "" && $searched == 0} break
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {$px / 1000.0}] [expr {$py / 1000.0}] um"
  }
  lassign $best distance i site sites
  for {set s $site} {$s < $site + $sites} {incr s} {
    dict set taken $i,$s 1
  }
  return [lrange $best 4 6]
}

# Place a spare with its orientation from the row
proc place_spare {name master_name px py} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lassign [nearest_site $px $py [$master getWidth]] x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Create the groups
# Every input is tied and every output left open. The gates and ties get
# dont_touch, so that no repair resizes or removes them, but the flops do
# not, because the tree builder stops on a dont_touch register. The supply
# pins are connected here, because global_connect skips dont_touch cells.
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} {
  error "spares: no VDD or VSS net"
}
set created 0
set area 0
foreach group $groups {
  lassign $group name region px py
  regsub {\d+$} $region {} class
  set mix [concat $spare_mix_base [dict get $spare_mix_extra $class]]
  set low [place_spare ${name}_TIELO $spare_tie_low $px $py]
  set low_net [odb::dbNet_create $block ${name}_lo]
  [$low findITerm L] connect $low_net
  set members [list $low]
  set high_net ""
  foreach {master_name count} $mix {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} short
    for {set k 0} {$k < $count} {incr k} {
      set inst [place_spare ${name}_${short}_$k $master_name $px $py]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in $spare_high_pins} {
          if {$high_net eq ""} {
            set high [place_spare ${name}_TIEHI $spare_tie_high $px $py]
            set high_net [odb::dbNet_create $block ${name}_hi]
            [$high findITerm H] connect $high_net
            lappend members $high
          }
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $power_net
      } elseif {$type eq "GROUND"} {
        $iterm connect $ground_net
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  incr created [llength $members]
  puts [format "spares: %s at %.1f %.1f um, %d cells" $name \
    [expr {double($px - [$core xMin]) / $dbu}] [expr {double($py - [$core yMin]) / $dbu}] [llength $members]]
}
puts [format "spares: %d cells in %d groups, %.1f um2" $created [llength $groups] [expr {$area / double($dbu * $dbu)}]]
