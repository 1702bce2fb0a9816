# Floorplan check input with 10,000 extra cells

read_db build/flow/results/5_place.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Stack unconnected buffers at the core's origin
set core [$block getCoreArea]
for {set index 0} {$index < 10000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_cell_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "add_cells: added 10000 [$master getName] cells"

write_db build/flow-selftest/crowded.odb
puts "add_cells: wrote build/flow-selftest/crowded.odb"
