source [file dirname [info script]]/setup.tcl
read_corners
open_stage 9_eco
set block [ord::get_db_block]
set start_time [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# EXTRACTED PARASITICS
# The ECO stage's new and rerouted nets are read from their own extraction,
# scaled for each corner as sign-off scales it.
read_corner_spefs 9_eco

# CELLS BEFORE THE REPAIR
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# MACRO INPUT SLEW
# Every SRAM input allows 0.595 ns at the slow corner. Each net with an SRAM
# input over 75% of that limit on the extracted layout gives every SRAM
# input on it a buffer of its own in front of its pin, just outside the pin
# keep-out, so that no SRAM input stays on a net that also drives the new
# buffers. The SRAM diode of a buffered pin moves with the pin to its new
# net (flow/scripts/macro_diodes.tcl).
set slew_limit 0.5952
set slew_threshold [expr {0.75 * $slew_limit}]
set buffer_gap 45
set dbu [$block getDbUnitsPerMicron]
set over_nets {}
set sram_inputs {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    lappend sram_inputs [list $macro $iterm $pin_name $slew]
    if {$slew > $slew_threshold} {
      dict set over_nets [[$iterm getNet] getName] 1
    }
  }
}
set pin_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set property [odb::dbStringProperty_find $inst macro_pin]
  if {$property ne "NULL"} { dict set pin_diodes [$property getValue] $inst }
}
set pin_buffers 0
set moved_diodes 0
foreach entry $sram_inputs {
  lassign $entry macro iterm pin_name slew
  if {![dict exists $over_nets [[$iterm getNet] getName]]} continue
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - ($buffer_gap + 4) * $dbu}]
  } else {
    set y [expr {[$box yMax] + $buffer_gap * $dbu}]
  }
  incr pin_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $pin_name]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name pin_buffer_$pin_buffers -net_name pin_net_$pin_buffers
  if {[dict exists $pin_diodes $pin_name]} {
    set diode_pin [[dict get $pin_diodes $pin_name] findITerm A]
    if {[$diode_pin getNet] ne [$iterm getNet]} {
      $diode_pin disconnect
      $diode_pin connect [$iterm getNet]
      incr moved_diodes
    }
  }
  puts [format "pin_eco: %s %.3f ns, buffered" $pin_name $slew]
}
puts "pin_eco: $pin_buffers macro inputs on [dict size $over_nets] nets given a buffer of their own, $moved_diodes diodes moved with them"

# LAST SETUP
# The ECO stage's hold repair and its rerouted nets can take back setup that
# the routed layout had, and the ECO stage checks setup only before them.
# Setup is therefore repaired once more here, on the ECO stage's own
# extraction, wherever the slow corner misses 50 ps, and hold after it with
# the ECO stage's margin.
set_dont_use sg13g2_buf_1
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0.05} {
  puts "pin_eco: setup repair"
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.03
}

# MACRO DIODES
# A pin buffer, or a cell that the repair put on a macro output's net, has no
# diode yet (flow/scripts/macro_diodes.tcl).
source [file dirname [info script]]/macro_diodes.tcl
macro_diodes::insert

# LEGALIZATION
# Only the new and resized cells move. Every other cell is locked while they
# are legalized and gets its own status back afterwards.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
macro_diodes::report

# CHANGED NETS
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
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "pin_eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/9_2_pins_congestion.rpt

# ROUTE AND FILL
set route_args [list -output_drc $out_dir/9_2_pins_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "pin_eco: antenna repair round $round"
  repair_antennas -ratio_margin 10
  check_placement -verbose
  detailed_route {*}$route_args
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out_dir/9_2_pins.odb
file copy -force $::env(PNR_SDC) $out_dir/9_2_pins.sdc

check_antennas
puts [format "pin_eco: runtime %d s" [expr {[clock seconds] - $start_time}]]
