# Reedmace-XBAR trunk report

set corner SS
if {[info exists ::env(TRUNK_CORNER)]} {
  set corner $::env(TRUNK_CORNER)
}
set database build/flow/results/6_cts.odb
if {[info exists ::env(TRUNK_DB)]} {
  set database $::env(TRUNK_DB)
}
puts "trunk: reading $database at $corner"

# Read the corner's views
# The kit links its FF view of the SIMPLE RVT cells under two file names, so
# the first view of each family is read.
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set families {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  regexp "(asap7sc7p5t_\\w+_${corner})_nldm" [file tail $lib] -> family
  if {[string match *SRAM* $family] || [dict exists $families $family]} continue
  dict set families $family 1
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database
set block [ord::get_db_block]

# Read the constraints with propagated clocks
# Wires of ideal clock nets are not estimated, so the parasitics follow the
# constraints. Without a SPEF they are estimated from placement, with clock
# wires on M5 as in the clock tree stage.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(TRUNK_SPEF)]} {
  read_spef $::env(TRUNK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures 0
proc verdict {pass message} {
  global failures
  if {$pass} {
    puts "trunk: PASS $message"
  } else {
    puts "trunk: FAIL $message"
    incr failures
  }
}

# Walk a clock net down through buffers and inverters
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      if {[string match -nocase *clk* [[$iterm getMTerm] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[leaf_pins $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* $master_name]
              && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc arrival_summary {pins} {
  set times {}
  foreach pin $pins {
    lappend times [late_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Print one group of leaves, or fail it when it reaches no register
proc group_line {label pins} {
  if {![llength $pins]} {
    verdict 0 "$label reaches no register"
    return
  }
  puts [format "trunk:   %-8s %6d %7.1f %7.1f %7.1f" $label [llength $pins] {*}[arrival_summary $pins]]
}

proc gate_output {inst} {
  return [[$inst findITerm GCLK] getNet]
}

# Find the gates, branches and link roots
set gates [dict create]
set branches [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_gate_group(\d)\.u_icg$} $name -> index]} {
    dict set gates G$index $inst
  } elseif {[regexp {u_gate_read(\d)\.u_icg$} $name -> index]} {
    dict set gates G[expr {$index + 4}] $inst
  } elseif {[regexp {u_gate_ctl\.u_icg$} $name]} {
    set ctl_gate $inst
  } elseif {[regexp {^clock_branch(\d)(b?)$} $name -> index suffix]} {
    dict set branches B$index$suffix $inst
  }
}
puts "trunk: [dict size $gates] regional gates, [dict size $branches] ungated branches"
verdict [expr {[dict size $gates] == 8}] "eight regional gates found"
verdict [expr {[dict size $branches] > 0}] "ungated branches found"
if {![info exists ctl_gate]} {
  verdict 0 "control clock gate found"
  puts "trunk: $failures failures at $corner"
  exit 1
}

# Report arrival at the regional gates
puts "\ntrunk: arrival at the regional gates, late, ps"
set gate_times {}
foreach label [lsort [dict keys $gates]] {
  set inst [dict get $gates $label]
  set time [late_arrival [$inst getName]/CLK]
  lappend gate_times $time
  puts [format "trunk:   %-3s %-36s %7.1f" $label [$inst getName] $time]
}
if {[llength $gate_times]} {
  set spread [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
  verdict [expr {$spread <= 30.0}] [format "gate arrival spread %.1f ps, limit 30 ps" $spread]
}

# Report arrival at the leaves
puts "\ntrunk: arrival at the leaves, late, ps"
puts [format "trunk:   %-8s %6s %7s %7s %7s" group sinks min max mean]
set domains [dict create clk_core {} clk_ctl {} clk_lnk0 {} clk_lnk1 {} clk_lnk2 {} clk_lnk3 {}]
set gated_flops 0
set ungated_flops 0
foreach label [lsort [dict keys $gates]] {
  set pins [leaf_pins [gate_output [dict get $gates $label]]]
  dict lappend domains clk_core {*}$pins
  incr gated_flops [llength [lsearch -all -inline -glob $pins */CLK]]
  group_line $label $pins
}
foreach label [lsort [dict keys $branches]] {
  set pins [leaf_pins [[[dict get $branches $label] getFirstOutput] getNet]]
  dict lappend domains clk_core {*}$pins
  incr ungated_flops [llength [lsearch -all -inline -glob $pins */CLK]]
  group_line $label $pins
}
set pins [leaf_pins [gate_output $ctl_gate]]
dict set domains clk_ctl $pins
group_line control $pins
foreach link {0 1 2 3} {
  set pins {}
  foreach iterm [[[$block findBTerm clk_lnk$link] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins {*}[leaf_pins [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  dict set domains clk_lnk$link $pins
  group_line link$link $pins
}

# Check insertion and skew per clock
puts "\ntrunk: insertion and skew per clock, late, ps"
foreach clock {clk_core clk_ctl clk_lnk0 clk_lnk1 clk_lnk2 clk_lnk3} {
  set pins [dict get $domains $clock]
  if {![llength $pins]} continue
  lassign [arrival_summary $pins] earliest latest mean
  set limit [expr {$clock eq "clk_ctl" ? 420.0 : 350.0}]
  verdict [expr {$latest <= $limit}] [format "%s insertion %.1f ps, limit %.0f ps" $clock $latest $limit]
  if {$clock eq "clk_core" && $corner eq "SS" && [info exists ::env(TRUNK_CORE_TARGET)]} {
    set target $::env(TRUNK_CORE_TARGET)
    verdict [expr {$latest <= $target}] [format "clk_core insertion %.1f ps, release target %.1f ps" $latest $target]
  }
  set skew [expr {$latest - $earliest}]
  verdict [expr {$skew <= 80.0}] [format "%s skew %.1f ps, limit 80 ps" $clock $skew]
}

# Check the share of gated clk_core flops
set total [expr {$gated_flops + $ungated_flops}]
set share [expr {$total ? 100.0 * $gated_flops / $total : 0.0}]
verdict [expr {$share >= 60.0}] [format "%d of %d clk_core flops gated (%.1f%%), limit 60%%" \
  $gated_flops $total $share]

# Check enable setup against each gate's own clock
puts ""
foreach label [lsort [dict keys $gates]] {
  set inst [dict get $gates $label]
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  verdict [expr {$slack >= 0.0}] [format "%s enable setup slack %.1f ps" $label $slack]
}
set slack [get_property [get_pins [$ctl_gate getName]/ENA] slack_max]
verdict [expr {$slack >= 0.0}] [format "control gate enable setup slack %.1f ps" $slack]

puts "\ntrunk: $failures failures at $corner"
if {$failures} {
  exit 1
}
