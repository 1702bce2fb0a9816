# Count the hold buffers of a database
#
# A hold buffer is a cell that a hold repair inserted: the flow's
# repair_timing -hold names its cells hold<N>, and the routed ECO stage names
# the delay cells that it inserts itself eco_hold (with a number appended). The count is given by master with its area, and
# by what the buffer chain ends on: a scan input pin (a scan hop), a macro
# pin, or another pin. HOLD_COUNT_DB names the database, and HOLD_COUNT_MAX,
# if set, is the most that passes.

set database build/flow/results/8_final.odb
if {[info exists ::env(HOLD_COUNT_DB)]} {
  set database $::env(HOLD_COUNT_DB)
}

proc fail {message} {
  puts "hold_count: FAIL $message"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  return [regexp {^(hold\d+|eco_hold.*)$} [$inst getName]]
}

# Tell spares apart by name
# Every spare is named spare_<group>_... and is never a hold buffer, although
# the groups hold the hold repair's own delay cells. Spares get a line of
# their own and are left out of the standard-cell count.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Follow a buffer chain to the pins that are not hold buffers
proc chain_ends {inst} {
  set ends {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend ends {*}[chain_ends $load]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

set total 0
set area 0.0
array set by_master {}
array set area_by_master {}
array set by_end {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr total
  set area [expr {$area + $cell_area}]
  incr by_master([$master getName])
  set area_by_master([$master getName]) [expr {[info exists area_by_master([$master getName])] ? \
    $area_by_master([$master getName]) + $cell_area : $cell_area}]
  set kind "other pin"
  foreach end [chain_ends $inst] {
    set end_master [[$end getInst] getMaster]
    if {[$end_master isBlock]} {
      set kind "macro pin"
    } elseif {[[$end getMTerm] getName] eq "SI" && [string match SDF* [$end_master getName]]} {
      set kind "scan input"
    }
    break
  }
  incr by_end($kind)
}

# Count the standard cells and the spares
set cells 0
set spares 0
set spare_area 0.0
array set spare_by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  if {[is_spare $inst]} {
    incr spares
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match HB* [$master getName]]} {
      incr spare_by_master([$master getName])
    }
  } else {
    incr cells
  }
}

puts "hold_count: database $database"
foreach name [lsort [array names by_master]] {
  puts [format "hold_count:   %-24s %6d cells %8.1f um2" $name $by_master($name) $area_by_master($name)]
}
foreach kind [lsort [array names by_end]] {
  puts [format "hold_count:   ending on a %-12s %6d" $kind $by_end($kind)]
}
set spare_delay_cells [join [lmap name [lsort [array names spare_by_master]] {format "%s %d" $name $spare_by_master($name)}] {, }]
puts "hold_count: hold buffers are the cells named hold<N> or eco_hold*, spares the cells named spare_*"
puts [format "hold_count: spares %d cells, %.1f um2, none counted (delay cells among them: %s)" \
  $spares $spare_area [expr {$spare_delay_cells eq "" ? "none" : $spare_delay_cells}]]
puts [format "hold_count: %d hold buffers, %.1f um2, of %d standard cells without the spares" $total $area $cells]
if {[info exists ::env(HOLD_COUNT_MAX)]} {
  if {$total > $::env(HOLD_COUNT_MAX)} {
    fail "$total hold buffers, more than $::env(HOLD_COUNT_MAX)"
  }
  puts "hold_count: PASS $total hold buffers, at most $::env(HOLD_COUNT_MAX)"
}
