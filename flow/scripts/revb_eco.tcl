source [file dirname [info script]]/setup.tcl
read_corners
set start $::env(REVB_START)
set stage $::env(REVB_STAGE)
read_db $start.odb
set block [ord::get_db_block]
set start_time [clock seconds]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc slack_summary {label} {
  foreach {corner side} {slow max fast min slow min} {
    set scene [sta::find_scene $corner]
    puts [format "revb: %s %s %s WNS %.3f TNS %.3f ns" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  puts "revb: $label endpoints under hold [sta::endpoint_violation_count min],\
    pins over their slew limit [sta::max_slew_violation_count]"
}

# PARASITICS OF THE START
read_spef -corner slow $start.slow.spef
read_spef -corner fast $start.fast.spef
slack_summary "start"

# CELLS OF THE START
# Spares are kept apart with their connections, since a spare that the round
# used would change only its nets.
proc spare_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[string match spare_* [$inst getName]]} {
    set spares_before([$inst getName]) [spare_state $inst]
  }
}

# CLOCK TREE
# The tree stays as built: its nets and cells are untouchable for the repair.
# Clock gates are left out of the untouchable cells, since the repair must
# be able to buffer the enable nets in front of them. A gate has one size
# and is not in the resizer's list, and its clock nets are untouchable, so
# the gate itself cannot change.
set clock_cells 0
set clock_gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      incr clock_gates
      continue
    }
    set_dont_touch [get_cells [$inst getName]]
    incr clock_cells
  }
}
puts "revb: clock tree held, $clock_cells driving cells, $clock_gates clock gates open to enable repair"

# REPAIR
# Transition first, then setup, then hold. The transition margin of 10%
# covers the estimate of the nets that are routed again. Diodes stay in
# place, since a repaired net is checked for antennas after routing. Setup
# is repaired in each round, since the second round times the nets that the
# first routed again as extracted, where a path can lose what the estimate
# gave it. Hold is repaired with delay cells and the smallest buffers, 15 ps
# over the new uncertainty.
remove_fillers
global_route -start_incremental
set_dont_use sg13g2_buf_1
source [file dirname [info script]]/macro_diodes.tcl
macro_diodes::hold_wide_nets 1
repair_design -slew_margin 10 -cap_margin 10
macro_diodes::hold_wide_nets 0
slack_summary "after transition repair"

# LONG WIRES
# repair_design leaves some long nets whose driver has no larger size, such
# as two-pin nets of about 400 um from a nand2_2 at 0.85 ns. Each input pin
# still over the limit less the margin gets a buffer of its own halfway
# between its net's driver and itself.
set slew_limit 0.8
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set violators [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set dbu [$block getDbUnitsPerMicron]
set wire_buffers 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {[$iterm getIoType] ne "INPUT"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} { set driver $other }
  }
  if {$driver eq ""} continue
  lassign [$iterm getAvgXY] found load_x load_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
  set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
  incr wire_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $pin_name]] -location [list $x $y] \
    -buffer_name wire_buffer_${stage}_$wire_buffers -net_name wire_net_${stage}_$wire_buffers
  puts [format "revb: %s %.3f ns, buffered at (%.0f, %.0f)" $pin_name $slew $x $y]
}
puts "revb: $wire_buffers long-wire buffers"
slack_summary "after long-wire buffers"
repair_timing -setup
slack_summary "after setup repair"
repair_timing -hold -hold_margin 0.015
slack_summary "after hold repair"

# MACRO DIODES
# A cell that the repair put on a macro pin's net gets a diode
# (flow/scripts/macro_diodes.tcl). The nets of macro diodes with over 8
# inputs were held while repair_design ran.
macro_diodes::insert

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while they are
# legalized and gets its own status back afterwards.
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
  if {[string match spare_* $name]} continue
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
puts "revb: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again"

# BUDGET
# Revision B may change at most 4% of revision A's standard cells, fill,
# taps, antenna diodes and spares left out. A round that heads past it, or
# that moved, resized or used a spare, stops here.
set counted 0
set spares 0
set changed_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap|antennanp|tap)} $master]} continue
  if {[string match spare_* $name]} {
    incr spares
    if {![info exists spares_before($name)] || $spares_before($name) ne [spare_state $inst]} {
      lappend changed_spares $name
    }
    continue
  }
  incr counted
}
puts "revb: $counted standard cells, $spares spares (start [array size spares_before]), [llength $changed_spares] spares changed"
if {[llength $changed_spares] > 0 || $spares != [array size spares_before]} {
  error "revb: spares changed or lost: [lrange $changed_spares 0 9]"
}
if {$changed_cells > 0.04 * $counted} {
  error "revb: $changed_cells changed cells are over 4% of $counted"
}
global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt

# ROUTE AND FILL
# A round that changed nothing only puts the fillers back.
if {[dict size $changed_nets] > 0} {
  set route_args [list -output_drc $out_dir/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    puts "revb: antenna repair round $round"
    repair_antennas -ratio_margin 10
    check_placement -verbose
    detailed_route {*}$route_args
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out_dir/$stage.odb
puts [format "revb: runtime %d s" [expr {[clock seconds] - $start_time}]]
