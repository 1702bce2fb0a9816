# Database with a third of its cells in SLVT

set database build/flow/results/8_final.odb
if {[info exists ::env(SLVT_DB)]} {
  set database $::env(SLVT_DB)
}
set output build/checks/slvt_swapped.odb
if {[info exists ::env(SLVT_SWAPPED_DB)]} {
  set output $::env(SLVT_SWAPPED_DB)
}

read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third LVT cell to its SLVT twin
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  incr seen
  if {$seen % 3 != 0} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "selftest: swapped $swapped of $seen LVT cells to SLVT"

file mkdir [file dirname $output]
write_db $output
puts "selftest: wrote $output"
