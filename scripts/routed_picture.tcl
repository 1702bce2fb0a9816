# Routed layout picture

set database build/flow/results/8_final.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
set picture [file rootname $database]_routed.png
if {[info exists ::env(PICTURE_PNG)]} {
  set picture $::env(PICTURE_PNG)
}

puts "routed picture: reading $database"
read_db $database

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}]

# Draw the signal and clock wires and the macros
# The supply grid and the standard cells are left out, since at this scale
# the rails and straps cover the whole core.
set commands [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Shape Types/Routing/*" visible true} \
  {gui::fit} \
  [list save_image -resolution $resolution $picture]]
gui::show [join $commands "\n"] false

if {![file exists $picture]} {
  error "routed picture: no picture written"
}
puts "routed picture: wrote $picture"
