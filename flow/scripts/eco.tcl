source [file dirname [info script]]/setup.tcl
read_corners
open_stage 8_route
set block [ord::get_db_block]
set start_time [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIMING PROCEDURES
proc slack_summary {label} {
  foreach {corner side} {slow max fast min slow min} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s %s WNS %.3f TNS %.3f ns" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# EXTRACTED PARASITICS
# The repair works from the routed wires, extracted in a session of their
# own and scaled for each corner as sign-off scales them. Nets that it
# changes fall back to the global-route estimate until they are routed again.
read_corner_spefs 8_route
slack_summary "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS BEFORE THE REPAIR
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Fillers make way for the new cells and are placed again afterwards.
remove_fillers
global_route -start_incremental

# CLOCK PIN SLEW
# The tree builder hung a few registers on trunk nets that span a millimetre,
# where the slew at typical exceeds the 150 ps that sign-off allows. Each
# such register gets a buffer of its own beside it. The limit here is read
# at the slow corner, where slews are about 1.6 times those at typical.
set clock_slew_limit 0.2
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set clock_iterm [sta::sta_to_db_pin $pin]
  set register [$clock_iterm getInst]
  if {[[$register getMaster] isBlock]} continue
  lassign [$register getLocation] x y
  incr clock_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_$clock_buffers
  # insert_buffer may add a number to the names, so the new net is found
  # from the register's clock pin.
  [$clock_iterm getNet] setSigType CLOCK
}
puts "eco: $clock_buffers registers given a clock buffer of their own"

# ANTENNA DIODES
# The resizer counts a diode as a load against the fanout limit of 8, which
# sign-off does not, and buffered five such nets badly (1.57 ns of slew). The
# antenna repair's diodes are taken out here, their nets routed again, and
# the antenna repair after routing puts back what the new wires need. The
# diodes of the macro pins and of the cells on macro outputs stay, and their
# nets with over 8 inputs are held while repair_design runs
# (flow/scripts/macro_diodes.tcl).
source [file dirname [info script]]/macro_diodes.tcl
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  if {[string match macro_diode_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} { dict set diode_nets [$net getName] $net }
  odb::dbInst_destroy $inst
}
puts "eco: antenna diodes taken out of [dict size $diode_nets] nets"

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin, so that the
# chip sees one known input load and one known driver.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Slew and capacitance first, then hold with the margin of the earlier
# stages. The margins of 30% cover the nets that the repair changes, which
# it can only estimate until they are routed again. A single-strength buffer
# that it placed on a new 450 um net reached 0.83 ns at an SRAM input once
# routed, so the repair uses no sg13g2_buf_1.
set_dont_use sg13g2_buf_1
macro_diodes::hold_wide_nets 1
repair_design -slew_margin 30 -cap_margin 30
macro_diodes::hold_wide_nets 0
# Setup is repaired only where the routed layout misses a margin of 50 ps at
# the slow corner; it met it on the layouts so far, and the stage then
# leaves setup alone.
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0.05} {
  puts "eco: setup repair"
  repair_timing -setup -setup_margin 0.05
}
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net on a cell that is new, resized or moved loses its wires and is
# routed again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $diode_nets {
  dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/9_eco_congestion.rpt

# ROUTE AND FILL
set route_args [list -output_drc $out_dir/9_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas -ratio_margin 10
  check_placement -verbose
  detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out_dir/9_eco.odb
file copy -force $::env(PNR_SDC) $out_dir/9_eco.sdc

# REPORTS
# Timing on the extracted layout is reported by the final stage.
check_antennas
puts [format "eco: runtime %d s" [expr {[clock seconds] - $start_time}]]
