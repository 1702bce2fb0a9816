# SLVT share check

set database build/flow/results/8_final.odb
if {[info exists ::env(SLVT_DB)]} {
  set database $::env(SLVT_DB)
}
set limit_percent 25.0

proc fail {message} {
  puts "slvt: FAIL $message"
  exit 1
}

# Read the database
if {![file exists $database]} {
  fail "no database $database"
}
puts "slvt: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $database"
}

# Count standard cells by flavour
# Fillers, decaps and taps are physical cells and would dilute the share, so
# only cells that take part in the logic are counted. Spares are told apart
# by name (spare_*) and counted on their own, because they take no part in
# the logic until a fix uses them.
array set count {L 0 R 0 SL 0}
array set spare_count {L 0 R 0 SL 0}
array set slvt_masters {}
set total 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    fail "standard cell [$inst getName] has master $name of no known flavour"
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count($flavour)
    incr spares
    continue
  }
  incr count($flavour)
  incr total
  if {$flavour eq "SL"} {
    incr slvt_masters($name)
  }
}
if {$total == 0} {
  fail "no standard cells in $database"
}

# Report the share
puts "slvt: logic cells are the standard cells without fillers, decaps, taps and the spares (named spare_*)"
foreach flavour {L R SL} {
  puts [format "slvt: %-2s %7d cells %5.1f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing [array get slvt_masters]]
foreach {name number} [lrange $ranked 0 19] {
  puts [format "slvt:    %-28s %6d" $name $number]
}
puts [format "slvt: spares %d cells, %d LVT, %d RVT, %d SLVT" $spares $spare_count(L) $spare_count(R) $spare_count(SL)]

# Check both shares against the limit
set share [expr {100.0 * $count(SL) / $total}]
set share_all [expr {100.0 * ($count(SL) + $spare_count(SL)) / ($total + $spares)}]
puts [format "slvt: %d of %d logic cells are SLVT, %.1f%% against the limit of %.0f%%" \
  $count(SL) $total $share $limit_percent]
puts [format "slvt: with the spares %d of %d standard cells are SLVT, %.1f%%" \
  [expr {$count(SL) + $spare_count(SL)}] [expr {$total + $spares}] $share_all]
if {$share > $limit_percent} {
  fail [format "SLVT share %.1f%% is over %.0f%%" $share $limit_percent]
}
if {$share_all > $limit_percent} {
  fail [format "SLVT share with the spares %.1f%% is over %.0f%%" $share_all $limit_percent]
}
puts "slvt: PASS"
