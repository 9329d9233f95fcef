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
report_check_types -max_slew -digits 4
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
