# Print what a drop-in replacement must keep
#
# Writes the die and core boxes, every port with its pin boxes and layers in
# database order, and every macro with its master, location and orientation,
# one line each, so that two databases can be compared with diff. OUTLINE_DB
# names the database.

if {![info exists ::env(OUTLINE_DB)] || ![file exists $::env(OUTLINE_DB)]} {
  puts "outline: FAIL no database in OUTLINE_DB"
  exit 1
}
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set ports 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "port [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  incr ports
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  incr macros
}
puts "outline: $ports ports, $macros macros"
