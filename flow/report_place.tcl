# Reedmace-XBAR placement report

source flow/setup.tcl
read_db $build/5_place.odb
source $platform/setRC.tcl
read_sdc constraints/func.sdc

# Report utilization
report_design_area
report_cell_usage -verbose

# Route globally for a congestion estimate
# The routed database is not written, so routing starts afresh later.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $build/5_place_congestion.rpt
