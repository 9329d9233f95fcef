source [file dirname [info script]]/setup.tcl
read_corners
open_stage 4_place

# GLOBAL-ROUTE ESTIMATE
# Placement ideas are judged here, before any detailed routing. The layer
# adjustments are those that the routing stage will use, and overflow is
# allowed so that the report shows where it lands.
set ::clock_tree_built 0
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $out_dir/4_congestion.rpt -verbose

# TIMING ON THE ROUTE ESTIMATE
estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
