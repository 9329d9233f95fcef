source [file dirname [info script]]/setup.tcl
read_corners
open_stage 3_eco

# CONNECTIONS
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# EXTRACTION
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
write_corner_spefs final
read_corner_spefs final

# REPORTS
foreach {corner side} {slow max fast min slow min} {
  set scene [sta::find_scene $corner]
  puts [format "revb_final: %s %s WNS %.3f TNS %.3f ns" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
report_design_area
