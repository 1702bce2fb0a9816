# Spare cell check

set database build/flow/results/8_final.odb
if {[info exists ::env(SPARE_DB)]} {
  set database $::env(SPARE_DB)
}
set reference ""
if {[info exists ::env(SPARE_REF_DB)]} {
  set reference $::env(SPARE_REF_DB)
}
set failures 0
set shown [dict create]

# Report a failure
# Each kind of failure prints its first ten cases and is counted in full, so
# that an empty database does not flood the log.
proc fail {kind message} {
  global failures shown
  incr failures
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "spares: FAIL $message"
  }
}

proc stop {message} {
  puts "spares: FAIL $message"
  exit 1
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc short_name {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} short
  return $short
}

# Read the plan, the TT views, the database and the constraints
# The leakage is taken at TT (0.7 V, 25 C), so only the TT views are read.
# The clocks of the registers do not depend on the corner.
foreach file [list flow/spare_plan.tcl constraints/func.sdc $database] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
source flow/spare_plan.tcl
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the kit's views cannot be found"
}
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]]
if {[llength $views] == 0} {
  stop "no TT Liberty views in $platform/lib/NLDM"
}
foreach view $views {
  if {![regexp {_SRAM_} $view]} {
    read_liberty $view
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
puts "spares: reading $database"
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $database"
}
read_sdc constraints/func.sdc
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sort the instances
# Fillers and decaps (class CORE SPACER) and taps (CORE WELLTAP) are left out
# of every figure below.
set spares {}
set logic {}
set macros {}
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr left_out [$master getName]
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  lappend logic $inst
}
puts "spares: [llength $spares] spare cells, [llength $logic] other standard cells, [llength $macros] macros"
puts "spares: left out [join [lmap {name count} [lsort -stride 2 $left_out] {format "%s %d" $name $count}] {, }]"
if {[llength $spares] == 0} {
  stop "no cells named $spare_prefix* in $database"
}

# Parse the spare names
# A spare is <group>_<kind>_<k> or <group>_TIELO or <group>_TIEHI, and a
# group is spare_<region>_<index> with the link number after lnk and read.
set classes [dict keys $spare_domains]
set groups [dict create]
set cells_of [dict create]
set members_of [dict create]
foreach inst $spares {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {![regexp "^(${spare_prefix}(\[a-z\]+)(\\d?)_(\\d+))_(.+)\$" $name -> group class link index rest]} {
    fail name "$name is not named <group>_<cell>, with a group spare_<region>_<index>"
    continue
  }
  if {$class ni $classes || (($class in {lnk read}) != ($link ne ""))} {
    fail name "$name has no region of the plan ($class$link)"
    continue
  }
  if {$rest eq "TIELO" || $rest eq "TIEHI"} {
    set expected [expr {$rest eq "TIELO" ? $spare_tie_low : $spare_tie_high}]
    if {$master ne $expected} {
      fail name "$name is a $master, not a $expected"
    }
    dict set groups $group ties $rest $inst
  } elseif {[regexp {^(.+)_(\d+)$} $rest -> short k]} {
    if {[short_name $master] ne $short} {
      fail name "$name is a $master, not a $short"
    }
    dict lappend cells_of $group $inst
    dict set groups $group kinds $master [expr {[dict exists $groups $group kinds $master] ? \
      [dict get $groups $group kinds $master] + 1 : 1}]
  } else {
    fail name "$name does not end in a cell name and count, TIELO or TIEHI"
    continue
  }
  dict set groups $group region $class$link
  dict set groups $group class $class
  dict set groups $group index [scan $index %d]
  dict lappend members_of $group $inst
}
puts "spares: [dict size $groups] groups"

# Check the count and mix of each group
set expected_groups [expr {[llength $spare_rows] * $spare_columns + [llength $spare_centroid_groups] / 2}]
set by_index [dict create]
dict for {group data} $groups {
  dict lappend by_index [dict get $data index] $group
  set class [dict get $data class]
  set mix [dict create {*}$spare_mix_base]
  foreach {master count} [dict get $spare_mix_extra $class] {
    dict incr mix $master $count
  }
  set found [expr {[dict exists $data kinds] ? [dict get $data kinds] : {}}]
  foreach master [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
    set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $want} {
      fail mix "$group holds $have [short_name $master], the plan gives $want"
    }
  }
  if {[dict exists $cells_of $group]} {
    foreach inst [dict get $cells_of $group] {
      regexp {_(\d+)$} [plain_name $inst] -> k
      set master [[$inst getMaster] getName]
      if {[dict exists $mix $master] && $k >= [dict get $mix $master]} {
        fail mix "[plain_name $inst] is numbered past its kind's count"
      }
    }
  }
  set needs_high 0
  foreach master [dict keys $mix] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      fail mix "the plan names $master, which the database does not hold"
      continue
    }
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getName] in $spare_high_pins} {
        set needs_high 1
      }
    }
  }
  if {![dict exists $data ties TIELO]} {
    fail mix "$group has no TIELO"
  }
  if {$needs_high != [dict exists $data ties TIEHI]} {
    fail mix "$group has [expr {$needs_high ? "no" : "a"}] TIEHI, its mix [expr {$needs_high ? "has" : "has no"}] set or reset pins"
  }
}
for {set index 0} {$index < $expected_groups} {incr index} {
  if {![dict exists $by_index $index]} {
    fail count [format "no group with index %02d" $index]
  } elseif {[llength [dict get $by_index $index]] > 1} {
    fail count [format "index %02d is used by %s" $index [join [dict get $by_index $index] {, }]]
  }
}
dict for {index names} $by_index {
  if {$index >= $expected_groups} {
    fail count "[join $names {, }] has an index beyond the plan's $expected_groups groups"
  }
}
set regions [lsort -unique [lmap {group data} $groups {dict get $data region}]]
foreach region {lnk0 lnk1 lnk2 lnk3 read0 read1 read2 read3 alloc vault ctl} {
  if {$region ni $regions} {
    fail count "no group in region $region"
  }
}
puts "spares: counted [dict size $groups] groups against $expected_groups in the plan, regions [join $regions {, }]"

# Check the tie nets and pins
dict for {group data} $groups {
  foreach {suffix pin kind} {TIELO L lo TIEHI H hi} {
    if {![dict exists $data ties $suffix]} continue
    set tie [dict get $data ties $suffix]
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_$kind"} {
      fail tie "[plain_name $tie] does not drive ${group}_$kind"
      continue
    }
    if {[llength [$net getBTerms]]} {
      fail tie "${group}_$kind reaches a port"
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set other_name [plain_name $other]
      if {![string match ${group}_* $other_name]} {
        if {[string match $spare_prefix* $other_name]} {
          fail tie "${group}_$kind is shared with $other_name/[[$iterm getMTerm] getName] of another group"
        } else {
          fail tie "${group}_$kind reaches $other_name/[[$iterm getMTerm] getName], not a spare"
        }
      } elseif {$iterm ne [$tie findITerm $pin] && [$iterm isOutputSignal]} {
        fail tie "${group}_$kind has a second driver $other_name"
      }
    }
  }
}
set power_pins 0
foreach inst $spares {
  set name [plain_name $inst]
  if {![regexp "^(${spare_prefix}\[a-z\]+\\d?_\\d+)_" $name -> group]} continue
  set tie_cell [regexp {_TIE(LO|HI)$} $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail supply "$name/$pin is not on a $type net"
      }
      incr power_pins
      continue
    }
    if {$tie_cell} continue
    if {[$iterm isInputSignal]} {
      set want ${group}_[expr {$pin in $spare_high_pins ? "hi" : "lo"}]
      if {$net eq "NULL"} {
        fail input "$name/$pin is open, not on $want"
      } elseif {[$net getName] ne $want} {
        fail input "$name/$pin is on [$net getName], not on $want"
      }
    } elseif {$net ne "NULL"} {
      fail output "$name/$pin drives [$net getName]"
    }
  }
  if {[[$inst getMaster] isSequential] == [$inst isDoNotTouch]} {
    fail touch "$name [expr {[$inst isDoNotTouch] ? "carries" : "lacks"}] dont_touch"
  }
}
puts "spares: checked tie nets, pins, $power_pins supply pins and dont_touch"

# Check the placement of every spare
set row_lines [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend row_lines $y [list $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend keepouts [list "[plain_name $inst] or its halo" [expr {[$box xMin] - [lindex $grow 0]}] \
    [expr {[$box yMin] - [lindex $grow 1]}] [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [format "a placement blockage at %.1f %.1f um" [microns [$box xMin]] [microns [$box yMin]]] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $spares {
  set name [plain_name $inst]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail place "$name is [$inst getPlacementStatus], not FIRM"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail place "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set on_site 0
  if {[dict exists $row_lines $y]} {
    foreach line [dict get $row_lines $y] {
      lassign $line origin step count orient
      if {$x >= $origin && $x + $width <= $origin + $step * $count && ($x - $origin) % $step == 0 && [$inst getOrient] eq $orient} {
        set on_site 1
      }
    }
  }
  if {!$on_site} {
    fail place [format "%s at %.3f %.3f um %s is not on a row site" $name [microns $x] [microns $y] [$inst getOrient]]
  }
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail place "$name sits in $what"
    }
  }
}
puts "spares: checked status, sites, core, [llength $macros] macro keep-outs and [llength [$block getBlockages]] blockages"

# Read the placed database
# With a placed database given, the regions and group points are taken from
# its registers, because the flow applies the plan's rule after global
# placement and the detailed placement moves registers enough to turn the
# vote of a group near a region's edge.
set vote_block $block
if {$reference ne ""} {
  if {![file exists $reference]} {
    stop "no reference database $reference"
  }
  puts "spares: reading $reference"
  set placed [odb::dbDatabase_create]
  if {[catch {odb::read_db $placed $reference} message]} {
    stop "cannot read $reference: $message"
  }
  set placed_block [[$placed getChip] getBlock]
  if {$placed_block eq "NULL"} {
    stop "no block in $reference"
  }
  set vote_block $placed_block
}

# Find the group points of the plan
# Grid groups are numbered by row from the south, then by column from the
# west. The other groups follow in the plan's order at the median point of
# their registers.
set registers {}
foreach inst [$vote_block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match $spare_prefix* [$inst getName]]} {
    lappend registers $inst
  }
}
set labelled {}
foreach inst $registers {
  set name [plain_name $inst]
  foreach {pattern class} $spare_region_patterns {
    if {[regexp $pattern $name -> link]} {
      set region $class
      if {$class in {lnk read}} {
        append region $link
      }
      lassign [centre $inst] x y
      lappend labelled [list $x $y $region $name]
      break
    }
  }
}
puts "spares: [llength $labelled] of [llength $registers] registers in [expr {$reference eq "" ? $database : $reference}] have a region"
if {[llength $labelled] == 0} {
  fail region "no register matches a region pattern of the plan"
}
set points [dict create]
set core_width [expr {[$core xMax] - [$core xMin]}]
set index 0
foreach row $spare_rows {
  for {set column 0} {$column < $spare_columns} {incr column} {
    dict set points $index [list [expr {[$core xMin] + round(($column + 0.5) * $core_width / $spare_columns)}] \
      [expr {[$core yMin] + round($row * $dbu)}] ""]
    incr index
  }
}
foreach {region prefix} $spare_centroid_groups {
  set xs {}
  set ys {}
  foreach entry $labelled {
    if {[string equal -length [string length $prefix] $prefix [lindex $entry 3]]} {
      lappend xs [lindex $entry 0]
      lappend ys [lindex $entry 1]
    }
  }
  if {[llength $xs] == 0} {
    fail region "no registers match $prefix for the $region group"
    incr index
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  dict set points $index [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $region]
  incr index
}

# Check each group's region and spread
# No spare may lie farther than one column pitch from its group's point. A
# median point can fall in a pin channel, whose blockage pushes the group's
# cells out to the nearest free rows (up to 14.6 um in run r22).
set spread_limit 16.0
set largest_spread 0.0
dict for {group data} $groups {
  set index [dict get $data index]
  if {![dict exists $points $index]} continue
  lassign [dict get $points $index] px py wanted
  set region [dict get $data region]
  if {$wanted ne ""} {
    set rule "its own"
    set vote $wanted
  } else {
    set near {}
    foreach entry $labelled {
      lappend near [list [expr {abs([lindex $entry 0] - $px) + abs([lindex $entry 1] - $py)}] [lindex $entry 2]]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$spare_region_neighbours - 1}]] {
      dict incr votes [lindex $entry 1]
    }
    set vote ""
    set best 0
    foreach candidate [lsort [dict keys $votes]] {
      if {[dict get $votes $candidate] > $best} {
        set best [dict get $votes $candidate]
        set vote $candidate
      }
    }
    set rule [join [lmap {name count} $votes {format "%s %d" $name $count}] {, }]
  }
  if {$vote ne $region} {
    fail region [format "%s at %.1f %.1f um is in region %s (%s), not %s" $group \
      [microns [expr {$px - [$core xMin]}]] [microns [expr {$py - [$core yMin]}]] $vote $rule $region]
  }
  foreach inst [dict get $members_of $group] {
    lassign [centre $inst] x y
    set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
    set largest_spread [expr {max($largest_spread, $distance)}]
    if {$distance > $spread_limit} {
      fail spread [format "%s is %.1f um from its group's point, more than %.1f um" \
        [plain_name $inst] $distance $spread_limit]
    }
  }
}
puts [format "spares: checked regions at the group points, largest distance of a spare from its point %.1f um" $largest_spread]

# Collect the spares of each kind by group
set group_list {}
set kinds {}
dict for {group data} $groups {
  if {![dict exists $cells_of $group]} continue
  set sum_x 0
  set sum_y 0
  set by_kind [dict create]
  foreach inst [dict get $cells_of $group] {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    dict lappend by_kind [[$inst getMaster] getName] [list $x $y]
  }
  set count [llength [dict get $cells_of $group]]
  set gx [expr {$sum_x / $count}]
  set gy [expr {$sum_y / $count}]
  set radius 0
  foreach inst [dict get $cells_of $group] {
    lassign [centre $inst] x y
    set radius [expr {max($radius, abs($x - $gx) + abs($y - $gy))}]
  }
  lappend group_list [list $group $gx $gy $radius $by_kind]
  lappend kinds {*}[dict keys $by_kind]
}
set kinds [lsort -unique $kinds]

# Measure each cell's distance to a spare of every kind in its nearest group
# Groups are tried in order of their centres, and a group is skipped once
# its centre, less its radius, lies beyond the best distance so far.
set worst [dict create]
set histogram [dict create]
set bin 5.0
set measured 0
foreach inst $logic {
  lassign [centre $inst] x y
  set order {}
  foreach entry $group_list {
    lappend order [list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] $entry]
  }
  set order [lsort -integer -index 0 $order]
  set cell_worst 0
  foreach kind [dict keys [lindex $order 0 1 4]] {
    set best ""
    foreach candidate $order {
      lassign $candidate lower entry
      if {$best ne "" && $lower - [lindex $entry 3] >= $best} break
      set by_kind [lindex $entry 4]
      if {![dict exists $by_kind $kind]} continue
      foreach position [dict get $by_kind $kind] {
        set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
    if {![dict exists $worst $kind] || $best > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $best $inst]
    }
    set cell_worst [expr {max($cell_worst, $best)}]
  }
  dict incr histogram [expr {int([microns $cell_worst] / $bin)}]
  incr measured
}
if {$measured == 0 || [dict size $worst] == 0} {
  fail distance "no distances measured"
}

# Report the largest distance of each kind and the histogram
set largest 0.0
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] distance inst
  lassign [centre $inst] x y
  set distance [microns $distance]
  set largest [expr {max($largest, $distance)}]
  puts [format "spares:   %-10s largest distance %5.1f um, from %s at %.1f %.1f um" [short_name $kind] $distance \
    [plain_name $inst] [microns [expr {$x - [$core xMin]}]] [microns [expr {$y - [$core yMin]}]]]
  if {$distance > $spare_max_distance} {
    fail distance [format "%s lies %.1f um from the nearest %s of its nearest group's kinds, more than %.1f um" \
      [plain_name $inst] $distance [short_name $kind] $spare_max_distance]
  }
}
puts [format "spares: %d cells measured, the farthest %.1f um from a spare of a kind that its nearest group holds" $measured $largest]
foreach step [lsort -integer [dict keys $histogram]] {
  puts [format "spares:   %5.1f to %5.1f um %7d cells" [expr {$step * $bin}] [expr {($step + 1) * $bin}] [dict get $histogram $step]]
}

# Measure each spare flop's distance to a register clock pin of its domain
# The clocks come from the functional constraints, and spare flops are not
# among the clocked registers because their clock pins are tied.
set flop_limit 15.0
set clock_pins [dict create]
set flagged 0
set flops 0
dict for {group data} $groups {
  set class [dict get $data class]
  set clock [dict get $spare_domains $class]
  if {$class eq "lnk"} {
    append clock [string index [dict get $data region] end]
  }
  if {![dict exists $clock_pins $clock]} {
    set positions {}
    if {[llength [get_clocks -quiet $clock]] == 0} {
      fail flop "the constraints have no clock $clock for $group"
      continue
    }
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [string match $spare_prefix* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] valid x y
      if {$valid} {
        lappend positions [list $x $y]
      }
    }
    if {[llength $positions] == 0} {
      fail flop "no register clock pins in $clock"
    }
    dict set clock_pins $clock $positions
  }
  if {![dict exists $cells_of $group]} continue
  foreach inst [dict get $cells_of $group] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      fail flop "[plain_name $inst] has no CLK pin"
      continue
    }
    lassign [$iterm getAvgXY] valid x y
    set best ""
    foreach position [dict get $clock_pins $clock] {
      set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best eq ""} continue
    incr flops
    set note ""
    if {[microns $best] > $flop_limit} {
      set note ", over $flop_limit um"
      incr flagged
    }
    puts [format "spares:   %-34s %-8s %5.1f um to a clock pin%s" [plain_name $inst] $clock [microns $best] $note]
  }
}
puts "spares: $flops spare flops measured, $flagged more than $flop_limit um from a register clock pin of their domain"
if {$flops == 0} {
  fail flop "no spare flops measured"
}

# Report the area and the leakage at TT
set spare_area 0
set leakage 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  set leakage [expr {$leakage + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 2]}]
}
set logic_area 0
foreach inst $logic {
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
set spare_um2 [expr {$spare_area / double($dbu * $dbu)}]
set logic_um2 [expr {$logic_area / double($dbu * $dbu)}]
puts [format "spares: %d spare cells, %.1f um2, %.2f%% of the %.1f um2 of the other standard cells" \
  [llength $spares] $spare_um2 [expr {100.0 * $spare_um2 / $logic_um2}] $logic_um2]
if {[info exists ::env(SPARE_LOGIC_AREA_MAX)] && $::env(SPARE_LOGIC_AREA_MAX) ne ""} {
  if {$logic_um2 > $::env(SPARE_LOGIC_AREA_MAX)} {
    fail area [format "the other standard cells take %.1f um2, more than %s um2" $logic_um2 $::env(SPARE_LOGIC_AREA_MAX)]
  } else {
    puts [format "spares: the other standard cells take %.1f um2, at most %s um2" $logic_um2 $::env(SPARE_LOGIC_AREA_MAX)]
  }
}
puts [format "spares: leakage of the spares %.2f uW at TT (0.7 V, 25 C, the kit's TT Liberty views)" [expr {$leakage * 1e6}]]
if {$leakage <= 0.0} {
  fail power "no leakage found for the spares"
}

# Compare with the placed database
if {$reference ne ""} {
  puts "spares: comparing with $reference"
  set before [dict create]
  foreach inst [$placed_block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  if {[dict size $before] == 0} {
    fail reference "no spares in $reference"
  }
  set after [dict create]
  foreach inst $spares {
    dict set after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      fail reference "[string map {\\ {}} $name] was removed after placement"
    } elseif {[dict get $after $name] ne $state} {
      lassign $state master origin orient
      lassign [dict get $after $name] new_master new_origin new_orient
      fail reference [format "%s changed from %s at %.3f %.3f um %s to %s at %.3f %.3f um %s" \
        [string map {\\ {}} $name] $master [microns [lindex $origin 0]] [microns [lindex $origin 1]] $orient \
        $new_master [microns [lindex $new_origin 0]] [microns [lindex $new_origin 1]] $new_orient]
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      fail reference "[string map {\\ {}} $name] was added after placement"
    }
  }
  puts "spares: compared [dict size $before] placed spares with [dict size $after] in $database"
}

if {$failures} {
  dict for {kind count} $shown {
    if {$count > 10} {
      puts "spares: FAIL $count failures of kind $kind in all"
    }
  }
  puts "spares: $failures failures"
  exit 1
}
puts "spares: PASS"
