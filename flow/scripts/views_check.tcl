source [file dirname [info script]]/setup.tcl
set check_view $::env(CHECK_VIEW)
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)

# VIEWS
# The netlist is read with the kit's Liberty of the corner and the corner's
# SPEF, the timing model alone in a wrapper of the block's ports. Both read
# the kit's standard cells, whose buffer drives the inputs in the SDC.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $check_corner] cell_lib sram_lib
read_liberty $platform_dir/lib/$cell_lib.lib
if {$check_view eq "netlist"} {
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_lib.lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design drayton_amdem
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design drayton_amdem_wrapper
}

# CONSTRAINTS
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: read_sdc $::env(CHECK_SDC): $message"
  exit 1
}

# FIGURES
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::cmd_scene] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::cmd_scene] min]]
puts "views_check: view $check_view mode $check_mode corner $check_corner setup [format %.4f $setup] hold [format %.4f $hold]"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
