# Reedmace-XBAR power grid

source flow/setup.tcl
read_db $build/2_floorplan.odb

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that
# carries the block pins. M7 straps at the M6 pitch bring the current down
# from the mesh, so that no M6 strap carries it more than 2.7 um sideways.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Set the cut pitch above M6
# The stock via arrays there break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the macro grid
# The macros carry their supply on M4 rails. The core grid stops at their
# halos, so each macro gets its own M5 straps up to the core M6 straps.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

# Build the grids
pdngen

# Add straps in the channels
# A macro's halo cuts the core M5 straps at its edges, so a channel keeps one
# strap of each supply over 8.6 um of rows, and its rails and strap carry
# twice the usual current. The strap is copied with its vias at 2.7 um steps
# over the macro row, as in the macros' own grid.
source flow/channel_straps.tcl
add_channel_straps 1.08 2.7 0.5

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
