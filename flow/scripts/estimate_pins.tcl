# ESTIMATE MACRO INPUTS AT ONE CORNER
# The estimate macro's bit-mask inputs against its data inputs on a final
# layout: worst slew and worst setup and hold slack of each pin group, in a
# session of its own with one corner's Liberty and extraction.
#   PINS_ODB, PINS_SPEF, PINS_CORNER, PINS_SDC as for corner_timing.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(PINS_CORNER)
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(PINS_ODB)
read_spef $::env(PINS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PINS_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set macro u_engine.u_pass.u_estimate.u_macro
foreach {group pattern} {mask A_BM* data A_DIN*} {
  set pins [get_pins $macro/$pattern]
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "estimate_pins: %s %s %d pins, worst slew %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
    $corner $group [llength $pins] $slew $setup $hold]
}
