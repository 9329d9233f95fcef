# TIMING OF ONE MODE AT ONE CORNER
# The flow's last figures on a finished layout, in a session of their own for
# each mode and corner as at sign-off: one corner's Liberty, the layout's
# extraction scaled for that corner, the mode's constraints with propagated
# clocks. Prints one line that the correlation table reads, and the worst
# paths.
#   TIMING_ODB     the layout
#   TIMING_SPEF    the corner's SPEF
#   TIMING_CORNER  slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   TIMING_MODE    func or shift
#   TIMING_SDC     the mode's constraint files, in order
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

# LIBERTY
# The SRAM views have no fast corner at -40 C; their fast view is at -55 C.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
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

# LAYOUT, PARASITICS, CONSTRAINTS
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# FIGURES
# Setup and hold are the worst slacks over all path groups. The slew line is
# the pin with the least margin to its limit, as the maximum-slew check
# reports it.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::cmd_scene] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::cmd_scene] min]]
puts "corner_timing: mode $mode corner $corner setup [format %.4f $setup] hold [format %.4f $hold]"
puts "corner_timing: endpoints failing setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min], pins over their slew limit [sta::max_slew_violation_count]"
report_check_types -max_slew -digits 4

# MISSES AND THEIR PLACES
# Each pin over its slew limit and each endpoint under hold, with the place
# of its cell in um, for repair plans.
proc place_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return "port" }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [format "%.0f %.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set violators [sta::redirect_string_end]
foreach line [split $violators \n] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    puts "corner_timing: over_slew $pin $slew [place_of $pin]"
  }
}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  puts [format "corner_timing: under_hold %s %.4f %s" $pin [get_property $path slack] [place_of $pin]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
