source [file dirname [info script]]/setup.tcl
read_corners
open_stage 6_cts
set block [ord::get_db_block]
set start_time [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
# The cells' Liberty limits fanout to 8, and repair_design enforces that only
# as an SDC limit.
set_max_fanout 8 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL ROUTE
# Metal2 carries the pin escapes and Metal3 the macro pin rows, so both keep
# most of their tracks back from the global router. The same adjustments
# gave the placement's estimate.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 \
  -congestion_report_file $out_dir/7_congestion.rpt -verbose

# TIMING PROCEDURES
proc slack_summary {label} {
  foreach {corner side} {slow max fast min slow min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "grt: %s %s %s WNS %.3f TNS %.3f ns" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

estimate_parasitics -global_routing
slack_summary "global route"

# REPAIR ON THE ROUTE ESTIMATE
# Routed wires are longer than the placement's estimate, so slew is repaired
# again with a margin, and timing only where the route estimate comes within
# the margins of the clock tree stage.
# Every move is routed again incrementally.
# Each macro input, and each cell input on a macro output, then gets an
# antenna diode (flow/scripts/macro_diodes.tcl).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
if {[worst slow max] < 0.05} {
  repair_timing -setup -setup_margin 0.05
}
if {[worst fast min] < 0.03 || [worst slow min] < 0.03} {
  repair_timing -hold -hold_margin 0.03
}
source [file dirname [info script]]/macro_diodes.tcl
macro_diodes::insert
detailed_placement
macro_diodes::report
global_route -end_incremental -congestion_report_file $out_dir/7_congestion_repair.rpt
estimate_parasitics -global_routing
slack_summary "after repair"

# ANTENNAS
# Timing is read again only after the database is written, since an estimate
# straight after the diodes and jumpers stopped with EST-0104.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas

# FILL
# Plain filler cells go in before detailed routing. The kit's decap cells
# break Metal1 spacing (M1.b) beside some cells, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

write_db $out_dir/7_grt.odb
file copy -force $::env(PNR_SDC) $out_dir/7_grt.sdc

# REPORTS
estimate_parasitics -global_routing
slack_summary "final"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "grt: runtime %d s" [expr {[clock seconds] - $start_time}]]
