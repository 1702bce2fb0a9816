# Reedmace-XBAR scan stitching

source flow/setup.tcl
read_db $build/5_place.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Collect the clock roots
# The functional constraints give the roots, so clk_ctl starts at its gate's
# output and not at clk_core behind it.
set roots [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set roots [get_full_name $source] [get_name $clock]
  }
}

# Trace a clock net back to its roots
# A cell with a clock pin (a gate) is followed through that pin only, any
# other cell through all of its inputs. The scan multiplexer at each root
# reaches scan_clk on its test side, which is no functional root.
set traced [dict create]
proc clock_roots {net} {
  global roots traced
  set key [$net getName]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  dict set traced $key {}
  set found {}

  foreach bterm [$net getBTerms] {
    if {[dict exists $roots [$bterm getName]]} {
      lappend found [dict get $roots [$bterm getName]]
    }
  }

  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set pin [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $roots $pin]} {
      lappend found [dict get $roots $pin]
      continue
    }
    set inputs {}
    set clock_inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend inputs $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_inputs $iterm
      }
    }
    if {[llength $clock_inputs] > 0} {
      set inputs $clock_inputs
    }
    foreach iterm $inputs {
      lappend found {*}[clock_roots [$iterm getNet]]
    }
  }

  set found [lsort -unique $found]
  dict set traced $key $found
  return $found
}

# Group the scan flops by domain
# Synchronizer flops were kept plain by the swap, so a scan flop under a
# synchronizer instance means the swap went wrong.
set domains [dict create]
set errors 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_[a-z_]*sync[a-z_]*\.} $name]} {
    puts "stitch: ERROR synchronizer flop $name is a scan flop"
    incr errors
    continue
  }
  set found [clock_roots [[$inst findITerm CLK] getNet]]
  if {[llength $found] != 1} {
    puts "stitch: ERROR $name has clock roots {$found}"
    incr errors
    continue
  }
  dict lappend domains [lindex $found 0] $inst
}
if {$errors > 0} {
  puts "stitch: $errors flops cannot be placed in a chain"
  exit 1
}

# Count the chains
# Each domain needs whole chains of at most the limit. Ports left over go to
# the domain with the longest chains, so that shifting takes fewer cycles.
set chain_limit 1200
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
set chain_counts [dict create]
set needed 0
dict for {domain flops} $domains {
  set count [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  dict set chain_counts $domain $count
  incr needed $count
  puts "stitch: $domain has [llength $flops] scan flops, at least $count chains"
}
if {$needed > $port_count} {
  puts "stitch: ERROR $needed chains are needed at $chain_limit flops, the block has $port_count scan ports"
  exit 1
}
while {$needed < $port_count} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set count [dict get $chain_counts $domain]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    if {$length > $longest_length && [llength $flops] > $count} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest eq ""} break
  dict incr chain_counts $longest
  incr needed
}

# Order each domain in a serpentine
# Bands run east and west, and their height of sqrt(3A/n) balances the hops
# along a band against the zigzag across it.
set dbu [$block getDbUnitsPerMicron]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [dict get $domains $domain]
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  set points {}
  foreach inst $flops {
    lassign [center $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    lappend points [list $inst $x $y]
  }
  set area [expr {double($x_max - $x_min + $dbu) * ($y_max - $y_min + $dbu)}]
  set band_height [expr {sqrt(3.0 * $area / [llength $flops])}]

  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set band [expr {int(($y - $y_min) / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # Cut the order into chains of near-equal length
  set count [dict get $chain_counts $domain]
  set total [llength $ordered]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set end [expr {($part + 1) * $total / $count}]
    lappend chains [list $domain [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
  puts [format "stitch: %s in %d chains, bands of %.2f um" $domain $count [expr {$band_height / $dbu}]]
}

# Free the scan outputs from their tie
# Synthesis ties every scan_out port to one TIELO net. It is renamed so that
# each port can take a net of its own name, and it is removed once no port is
# left on it.
set tie_net [[$block findBTerm "scan_out\[0\]"] getNet]
$tie_net rename scan_out_tie

# Place the port cells beside their pins
# Each scan port gets a buffer in the core beside its pin, like the other
# ports.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set core [$block getCoreArea]
proc place_at_pin {inst bterm} {
  global core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation [$core xMin] $y
  $inst setPlacementStatus PLACED
}

# Stitch and list the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Scan chains of reedmace_xbar, written by flow/stitch.tcl"
puts $chain_file "# chain domain length first_flop last_flop"
set chain 0
foreach item $chains {
  lassign $item domain flops

  # Buffer scan_in onto the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
  place_at_pin $in_buffer $in_port
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_in${chain}_buffered]
  [$in_buffer findITerm Y] connect $previous

  # Chain the flops through QN and SI
  set wire 0
  set last_point ""
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set previous [[$inst findITerm QN] getNet]
    lassign [center $inst] x y
    if {$last_point ne ""} {
      lassign $last_point last_x last_y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_point [list $x $y]
  }

  # Gate the last flop onto scan_out
  # The chain's end is ANDed with scan_mode, so that scan_out stays low in
  # functional mode as before stitching and needs no functional constraint.
  set gate [odb::dbInst_create $block $gate_master scan_out${chain}_gate]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gated [odb::dbNet_create $block scan_out${chain}_gated]
  [$gate findITerm Y] connect $gated

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
  place_at_pin $gate $out_port
  place_at_pin $out_buffer $out_port
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net

  set first [lindex $flops 0]
  set last [lindex $flops end]
  puts $chain_file "$chain $domain [llength $flops] [$first getName] [$last getName]"
  puts [format "stitch: chain %2d %-9s %5d flops, %6.0f um between flops" \
    $chain $domain [llength $flops] [expr {double($wire) / $dbu}]]
  incr chain
}
close $chain_file

# Remove the tie if no port is left on it
if {[llength [$tie_net getBTerms]] == 0} {
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
} else {
  puts "stitch: [llength [$tie_net getBTerms]] scan_out ports stay tied low"
}

# Connect the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "stitch: $chain chains, longest [lindex [lsort -integer [lmap item $chains {llength [lindex $item 1]}]] end] flops"
write_db $build/5_stitch.odb
puts "stitch: wrote $build/5_stitch.odb and $build/scan_chains.txt"
