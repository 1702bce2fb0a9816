# Placement picture

set database build/flow/results/5_place.odb
if {[info exists ::env(PICTURE_DB)]} {
  set database $::env(PICTURE_DB)
}
set picture [file rootname $database].png
if {[info exists ::env(PICTURE_PNG)]} {
  set picture $::env(PICTURE_PNG)
}

puts "place picture: reading $database"
read_db $database

# Scale the die to the width asked for
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width)}]

# Draw cells, macros and pins, without routing or the grid
# PICTURE_HIGHLIGHT names instances to draw in the first highlight colour,
# for example spare_* for the spare groups.
set commands [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true}]
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set pattern $::env(PICTURE_HIGHLIGHT)
  set matches 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr matches
    }
  }
  if {$matches == 0} {
    error "place picture: no instance matches $pattern"
  }
  puts "place picture: highlighting $matches instances that match $pattern"
  lappend commands [list select -type Inst -name $pattern -highlight 0] {gui::clear_selections}
}
lappend commands {gui::fit} [list save_image -resolution $resolution $picture]
gui::show [join $commands "\n"] false

if {![file exists $picture]} {
  error "place picture: no picture written"
}
puts "place picture: wrote $picture"
