source [file dirname [info script]]/setup.tcl
read_corners
open_stage 7_grt
set block [ord::get_db_block]
set start_time [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
set route_args [list \
  -output_drc $out_dir/8_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes needs the changed nets routed again. The fillers make
# way for the diodes and are placed again around them.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "route: antenna repair round $round"
  remove_fillers
  repair_antennas -ratio_margin 10
  check_placement -verbose
  filler_placement $fillers
  detailed_route {*}$route_args
}
check_antennas

write_db $out_dir/8_route.odb
write_def $out_dir/8_route.def
file copy -force $::env(PNR_SDC) $out_dir/8_route.sdc

# REPORTS
report_design_area
puts [format "route: runtime %d s" [expr {[clock seconds] - $start_time}]]
