# Reedmace-XBAR placed design checks

source flow/setup.tcl
read_db $build/5_place.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "ci-flow: FAIL $message"
  incr failures
}

# Read the constraints and catch names that match nothing
utl::teeStringBegin
read_sdc constraints/func.sdc
set messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA.*(not found|no valid objects)} $line]} {
    fail "constraint matches nothing: $line"
    incr unmatched
  }
}
puts "ci-flow: $unmatched constraints that match nothing"

# Check for unconstrained endpoints and unclocked registers
# A spare flop's clock pin is tied low until a metal fix joins it to a leaf,
# so check_setup lists it as an unclocked register pin. Such a pin is passed
# only when it is the CLK pin of a spare flop and sits on its own group's tie
# net (spare_<group>_lo, driven by spare_<group>_TIELO). Every other listed
# pin, and every other warning, fails.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set listing ""
set listed 0
set spare_clocks 0
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> announced]} {
    set listing unclocked
    continue
  }
  if {[string match "Warning*" $line]} {
    set listing ""
    fail "check_setup: $line"
    continue
  }
  if {$listing ne "unclocked"} continue
  if {![string match " *" $line] || [string trim $line] eq ""} {
    set listing ""
    continue
  }
  incr listed
  if {![regexp {^ +(\S+)/(\S+)$} $line -> inst_name pin]} {
    fail "check_setup: unparsed line in the unclocked pins: $line"
    continue
  }
  set inst [$block findInst $inst_name]
  set reason ""
  if {![regexp {^(spare_[a-z]+\d?_\d+)_DFF} $inst_name -> group] || $inst eq "NULL"} {
    set reason "not a spare flop"
  } elseif {![[$inst getMaster] isSequential] || $pin ne "CLK"} {
    set reason "not a spare flop's CLK pin"
  } else {
    set net [[$inst findITerm CLK] getNet]
    set tie [$block findInst ${group}_TIELO]
    if {$net eq "NULL" || [$net getName] ne "${group}_lo" || $tie eq "NULL"
        || [[$tie findITerm L] getNet] ne $net} {
      set reason "not on its own group's tie net ${group}_lo"
    }
  }
  if {$reason ne ""} {
    fail "check_setup: unclocked register pin $inst_name/$pin, $reason"
  } else {
    incr spare_clocks
  }
}
if {[info exists announced] && $listed != $announced} {
  fail "check_setup: $announced unclocked register pins announced, $listed listed"
}
puts "ci-flow: $spare_clocks unclocked register pins passed as spare flop clocks on their tie nets"

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}

# Check that no macros overlap
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "ci-flow: [llength $macros] macros checked"

# Check the supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins unconnected in all"
}

# Check the grid with the macros and taps only
# Cells are not legalized yet, so they are checked by their supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}
puts "ci-flow: supply pins and grid checked"

if {$failures} {
  puts "ci-flow: $failures failures"
  exit 1
}
puts "ci-flow: PASS"
