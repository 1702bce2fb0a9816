# Hold diagnosis: classify the endpoints that a hold repair would take
#
# Reads a database as it stands before a hold repair (HOLD_DB), times it as
# the flow's stage does (SS and FF loaded, placement parasitics, clocks
# propagated, M5 clock wires) in one mode (HOLD_MODE func or shift), and lists
# every endpoint whose hold slack at either corner is below HOLD_MARGIN ps.
# Each endpoint gets a path kind, the clock roots of its launch and capture
# registers, and whether both share a leaf net. HOLD_CSV receives one row per
# endpoint and corner; the log ends with the summary by class.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {HOLD_DB HOLD_MODE HOLD_MARGIN HOLD_CSV} {
  if {![info exists ::env($name)]} {
    puts "hold_diagnosis: FAIL $name is not set"
    exit 1
  }
}
set mode $::env(HOLD_MODE)
set margin $::env(HOLD_MARGIN)
if {$mode ni {func shift}} {
  puts "hold_diagnosis: FAIL HOLD_MODE must be func or shift"
  exit 1
}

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
if {[catch {read_db $::env(HOLD_DB)} message]} {
  puts "hold_diagnosis: FAIL cannot read $::env(HOLD_DB): $message"
  exit 1
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/func.sdc
} else {
  # As the shift stage does: scan_en free, so that gated registers are timed
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  # Extracted wires of a routed database, one file for both corners
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Name the clock root above a register's clock pin
# The walk goes up through buffers and inverters until it meets a regional
# gate, an ungated branch, the control gate or a link multiplexer.
array set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set key [$net getName]
  if {[info exists root_of_net($key)]} {
    return $root_of_net($key)
  }
  set root "other"
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set root "port"
  } else {
    set name [[$driver getInst] getName]
    if {[regexp {u_gate_group(\d)} $name -> index]} {
      set root "vault_gate$index"
    } elseif {[regexp {u_gate_read(\d)} $name -> index]} {
      set root "read_gate$index"
    } elseif {[regexp {u_gate_ctl} $name]} {
      set root "ctl_gate"
    } elseif {[regexp {^clock_branch(\d)} $name -> index]} {
      set root "ungated$index"
    } elseif {[regexp {u_mux_lnk(\d)} $name -> index]} {
      set root "link$index"
    } elseif {[regexp {u_mux_core} $name]} {
      set root "core_root"
    } else {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of_net($key) $root
  return $root
}

# Reduce a root to its kind
proc root_kind {root} {
  regsub {\d+$} $root {} kind
  return $kind
}

proc clock_net_of {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || $inst eq ""} { return "" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
  }
  return ""
}

# Classify one path end
proc path_kind {start_pin end_pin start_clock end_clock} {
  set end_inst [get_cells -of_objects $end_pin]
  set end_master [get_property $end_inst ref_name]
  set end_port [get_property $end_pin lib_pin_name]
  if {[get_property $start_pin is_port]} { return "from port" }
  set start_inst [get_cells -of_objects $start_pin]
  set start_name [get_full_name $start_inst]
  set end_name [get_full_name $end_inst]
  if {[string match fakeregfile* $end_master]} { return "into macro" }
  if {[string match fakeregfile* [get_property $start_inst ref_name]]} { return "from macro" }
  if {[string match SDF* $end_master] && $end_port eq "SI"} { return "scan hop" }
  if {[string match ICG* $end_master]} { return "gate enable" }
  if {$start_clock ne $end_clock} { return "crossing" }
  if {[regexp {reset|sync} $start_name] || [regexp {reset|sync} $end_name]} { return "reset or synchronizer" }
  return "functional"
}

set channel [open $::env(HOLD_CSV) w]
puts $channel "corner,kind,launch_root,capture_root,same_leaf,slack_ps,data_delay_ps,required_over_launch_ps,start,end"
set summary {}
set total 0
foreach scene {ff ss} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $margin]
  puts "hold_diagnosis: $mode $scene [llength $paths] endpoints under $margin ps"
  foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    # Hold slack is arrival less required
    set required [expr {$arrival - $slack}]
    set kind [path_kind $start_pin $end_pin $start_clock $end_clock]
    set launch_root "port"
    set capture_root "port"
    set same 0
    if {![get_property $start_pin is_port]} {
      set net [clock_net_of [get_cells -of_objects $start_pin]]
      if {$net ne ""} { set launch_root [clock_root $net] }
      set launch_net $net
    }
    if {![get_property $end_pin is_port]} {
      set net [clock_net_of [get_cells -of_objects $end_pin]]
      if {$net ne ""} { set capture_root [clock_root $net] }
      if {[info exists launch_net] && $launch_net ne "" && $net ne "" && [$net getName] eq [$launch_net getName]} {
        set same 1
      }
    }
    unset -nocomplain launch_net
    set data [expr {$arrival - $launch}]
    set need [expr {$required - $launch}]
    puts $channel [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%s,%s" $scene $kind $launch_root $capture_root \
      $same $slack $data $need [get_full_name $start_pin] [get_full_name $end_pin]]
    if {$same} {
      set relation "same leaf"
    } elseif {$launch_root eq $capture_root} {
      set relation "same root $launch_root"
      regsub {\d+$} $relation {} relation
    } else {
      set relation "[root_kind $launch_root] to [root_kind $capture_root]"
    }
    set key [list $scene $kind $relation]
    if {![dict exists $summary $key]} {
      dict set summary $key [dict create count 0 negative 0 needs {} datas {}]
    }
    dict with summary $key {
      incr count
      if {$slack < 0.0} { incr negative }
      lappend needs $need
      lappend datas $data
    }
    incr total
  }
}
close $channel
if {$total == 0} {
  puts "hold_diagnosis: no endpoint under the margin"
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts [format "hold_diagnosis: %-6s %-4s %-22s %-24s %6s %6s %8s %8s %8s" mode corner kind relation count "<0" \
  "need" "need max" "delay"]
foreach key [lsort -index 2 [lsort -index 1 [dict keys $summary]]] {
  lassign $key scene kind relation
  set entry [dict get $summary $key]
  if {[dict get $entry count] < 1} continue
  puts [format "hold_diagnosis: %-6s %-4s %-22s %-24s %6d %6d %8.1f %8.1f %8.1f" $mode $scene $kind $relation \
    [dict get $entry count] [dict get $entry negative] [median [dict get $entry needs]] \
    [tcl::mathfunc::max {*}[dict get $entry needs]] [median [dict get $entry datas]]]
}
puts "hold_diagnosis: $total rows written to $::env(HOLD_CSV)"
