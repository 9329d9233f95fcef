source [file dirname [info script]]/setup.tcl
read_corners
set start $::env(FIX_START)
read_db $start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]
set slew_limit $::env(FIX_SLEW_LIMIT)
# Development on an unrouted database only: the logic is changed and written
# out, and nothing is routed.
set skip_route [expr {[info exists ::env(FIX_SKIP_ROUTE)] && $::env(FIX_SKIP_ROUTE) == 1}]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CELLS OF THE START
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {!$skip_route} {
  global_route -start_incremental
}

# REGISTERS
# Registers keep their RTL names, with Yosys's suffix after the '$' and
# their brackets escaped in the database.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match *\$* $name]} continue
  set registers([string map {\\ {}} [lindex [split $name \$] 0]]) $inst
}
proc register_q {name} {
  if {![info exists ::registers($name)]} { utl::error FLW 40 "counter_fix: no register $name" }
  return [[$::registers($name) findITerm Q] getNet]
}
set counter_flops {}
for {set index 0} {$index < 128} {incr index} {
  lappend counter_flops $registers(u_regfile.counter\[$index\])
}

# LOGIC SIMULATION
# The nets that the change joins are found by what they compute, since gate
# and net names change from one layout to the next. Registers, macros and
# ports give random words, every other net is evaluated from its driver's
# Liberty function, and a net stands for a signal only where its words equal
# the signal's in every simulation that tells them apart.
set width 8192
set mask [expr {(1 << $width) - 1}]
expr {srand(1)}
interp recursionlimit {} 20000

proc random_word {} {
  set word 0
  for {set i 0} {$i < $::width / 32} {incr i} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}

# Each output pin of a combinational cell becomes a procedure of its inputs.
proc cell_function {master pin} {
  set key $master/$pin
  if {[info exists ::cell_functions($key)]} { return $::cell_functions($key) }
  set ::cell_functions($key) ""
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq "" || ![info exists ::masters_by_name($master)]} { return "" }
  set ports [$cell liberty_port_iterator]
  set function ""
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port bus_name] eq $pin} { set function [$port function] }
  }
  $ports finish
  if {$function eq ""} { return "" }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  foreach input $inputs {
    if {[$::masters_by_name($master) findMTerm $input] eq "NULL"} { return "" }
  }
  # A tie cell's constant 1 stands for a word of ones.
  set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
  set body [regsub -all {\m1\M} $body {$::mask}]
  proc ::function_$master/$pin $inputs "expr {($body) & \$::mask}"
  set ::cell_functions($key) [list ::function_$master/$pin $inputs]
  return $::cell_functions($key)
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set masters_by_name([$master getName]) $master
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} { return $::value($name) }
  if {[info exists ::forced($name)]} { return [set ::value($name) $::forced($name)] }
  set iterm [driver $net]
  set function ""
  if {$iterm ne ""} {
    set master [[$iterm getInst] getMaster]
    set function [cell_function [$master getName] [[$iterm getMTerm] getName]]
  }
  if {$function eq ""} {
    if {![info exists ::source_words($name)]} { set ::source_words($name) [random_word] }
    return [set ::value($name) $::source_words($name)]
  }
  lassign $function command inputs
  set arguments {}
  foreach input $inputs {
    set input_net [[[$iterm getInst] findITerm $input] getNet]
    if {$input_net eq "NULL"} {
      utl::error FLW 41 "counter_fix: [[$iterm getInst] getName]/$input is open"
    }
    lappend arguments [value $input_net]
  }
  return [set ::value($name) [$command {*}$arguments]]
}

# A simulation starts from the given forced words over the common forces.
proc simulate {forces} {
  array unset ::value
  array unset ::forced
  array set ::forced $::common_forces
  array set ::forced $forces
}

# Nets of the fan-in cone of the given nets, up to the sources.
proc cone {nets} {
  set found [dict create]
  set stack $nets
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    set name [$net getName]
    if {[dict exists $found $name]} continue
    dict set found $name $net
    set iterm [driver $net]
    if {$iterm eq ""} continue
    set master [[$iterm getInst] getMaster]
    if {[cell_function [$master getName] [[$iterm getMTerm] getName]] eq ""} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
    }
  }
  return $found
}

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Distance from a point to the nearest pin of a net.
proc net_distance {net point} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance [location $iterm] $point])}]
  }
  return $nearest
}

# Nets whose words match in every simulation listed.
proc matching {candidates words} {
  set found {}
  dict for {name net} $candidates {
    set match 1
    foreach {simulation word} $words {
      if {$::words($simulation,$name) != $word} { set match 0; break }
    }
    if {$match} { lappend found $net }
  }
  return $found
}

# The net with a pin nearest to the point, and its distance.
proc nearest {nets point} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    set d [net_distance $net $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc record_words {simulation candidates} {
  dict for {name net} $candidates {
    set ::words($simulation,$name) [value $net]
  }
}

# SOURCES OF THE COUNTER LOGIC
set request_sync [register_q u_regfile.u_request_sync.q]
set acknowledge [register_q u_regfile.acknowledge]
set hold_write [register_q u_apb_slave.hold_write]
for {set bit 0} {$bit < 10} {incr bit} {
  set hold_address($bit) [register_q u_apb_slave.hold_address\[$bit\]]
}

# Half of the words address the counters (word addresses 0x010 to 0x017),
# so that every clear term is seen often.
set half [random_word]
set common_forces {}
for {set bit 3} {$bit < 10} {incr bit} {
  set constant [expr {$bit == 4 ? $mask : 0}]
  lappend common_forces [$hold_address($bit) getName] \
    [expr {($half & $constant) | (~$half & [random_word] & $mask)}]
}

simulate {}
set access_word [expr {[value $request_sync] & ~[value $acknowledge] & $mask}]
set write_word [expr {$access_word & [value $hold_write]}]
set counter_address_word $mask
for {set bit 3} {$bit < 10} {incr bit} {
  set word [value $hold_address($bit)]
  set counter_address_word [expr {$counter_address_word & ($bit == 4 ? $word : ~$word) & $mask}]
}
proc index_word {k} {
  set word $::mask
  for {set bit 0} {$bit < 3} {incr bit} {
    set address [value $::hold_address($bit)]
    set word [expr {$word & (($k >> $bit) & 1 ? $address : ~$address) & $::mask}]
  }
  return $word
}

# COUNTER WRITE TERM
# The counters' clear takes the register write (access and hold_write).
# Where it enters the gates that feed nothing but the counters, it is
# replaced by the access alone, so that a read clears as well.
set d_nets {}
foreach flop $counter_flops { lappend d_nets [[$flop findITerm D] getNet] }
set counter_cone [cone $d_nets]

set counter_only [dict create]
set changed 1
while {$changed} {
  set changed 0
  dict for {name net} $counter_cone {
    set iterm [driver $net]
    if {$iterm eq "" || [dict exists $counter_only [[$iterm getInst] getName]]} continue
    set inside 1
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set load_inst [$load getInst]
      if {[dict exists $counter_only [$load_inst getName]]} continue
      if {[lsearch -exact $counter_flops $load_inst] >= 0 && [[$load getMTerm] getName] eq "D"} continue
      set inside 0
      break
    }
    if {$inside && [cell_function [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] ne ""} {
      dict set counter_only [[$iterm getInst] getName] [$iterm getInst]
      set changed 1
    }
  }
}

set write_pins {}
dict for {name inst} $counter_only {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input_driver [driver [$iterm getNet]]
    if {$input_driver ne "" && [dict exists $counter_only [[$input_driver getInst] getName]]} continue
    set word [value [$iterm getNet]]
    if {$word == $write_word} { lappend write_pins $iterm 1 }
    if {$word == (~$write_word & $mask)} { lappend write_pins $iterm 0 }
  }
}
if {[llength $write_pins] == 0} { utl::error FLW 42 "counter_fix: the counters' write term was not found" }

set write_net [[lindex $write_pins 0] getNet]
set access_candidates [cone [list $write_net]]
record_words base $access_candidates
set plan {}
foreach {iterm positive} $write_pins {
  set word [expr {$positive ? $access_word : (~$access_word & $mask)}]
  lassign [nearest [matching $access_candidates [list base $word]] [location $iterm]] access_net
  if {$access_net eq ""} {
    utl::error FLW 43 "counter_fix: no net of [expr {$positive ? {} : {inverted }}]access for [[$iterm getInst] getName]"
  }
  lappend plan "counter write term" $iterm $access_net
}

# BIT 0 OF EACH COUNTER
# Every bit is cleared by its counter's clear term, and bit 0 now loads the
# event in its place. Where the event's net passes within 100 um of the
# register, one gate does it: clear & event | old D. Where it does not (and
# fifo_overflow is no net at all, being formed inside the ingest block's
# logic), the gate takes the increment term (event & not saturated) if that
# passes near, and a second gate forces the term's not-saturated input high
# during the clear. That changes no other bit, since they are all cleared.
# Failing both, the event's nearest copy is taken and the slew check judges.
set near 100
set reach 150
set gates {}
for {set group 0} {$group < 8} {incr group} {
  set flops [lrange $counter_flops [expr {16 * $group}] [expr {16 * $group + 15}]]
  set q_names {}
  set group_d {}
  foreach flop $flops {
    lappend q_names [[[$flop findITerm Q] getNet] getName]
    lappend group_d [[$flop findITerm D] getNet]
  }
  set flop0 [lindex $flops 0]
  set d_iterm [$flop0 findITerm D]
  set point [location $d_iterm]
  set candidates [cone $group_d]

  # Saturation in half of the words.
  set saturated_forces {}
  set saturated_word $half
  foreach name $q_names {
    set word [expr {$half | [random_word]}]
    lappend saturated_forces $name $word
    set saturated_word [expr {$saturated_word & $word}]
  }
  set not_saturated_word [expr {~$saturated_word & $mask}]
  set zero_forces [list [$hold_write getName] 0]
  foreach name $q_names { lappend zero_forces $name 0 }

  simulate {}
  record_words base $candidates
  set base_saturated $mask
  foreach flop $flops {
    set base_saturated [expr {$base_saturated & [value [[$flop findITerm Q] getNet]]}]
  }
  set base_not_saturated [expr {~$base_saturated & $mask}]
  simulate $saturated_forces
  record_words saturated $candidates
  simulate $zero_forces
  set event_word [value [$d_iterm getNet]]
  simulate [list [$request_sync getName] 0]
  set idle_words {}
  foreach net $group_d { lappend idle_words [value $net] }

  # Which counter: the clear term that one of this group's nets computes.
  simulate {}
  set counter -1
  for {set k 0} {$k < 8} {incr k} {
    set clear_nets [matching $candidates [list base [expr {$write_word & $counter_address_word & [index_word $k]}]]]
    if {[llength $clear_nets] > 0} {
      set counter $k
      break
    }
  }
  if {$counter < 0} { utl::error FLW 44 "counter_fix: no clear term found for [$flop0 getName]" }
  set events($counter) $event_word
  set idle($counter) $idle_words
  set group_of($counter) $group

  set event_nets [matching $candidates [list base $event_word saturated $event_word]]
  lassign [nearest $event_nets $point] event_net event_distance
  if {$event_net ne "" && $event_distance <= $near} {
    lappend gates [list counter_fix_$counter bit0 $point $d_iterm $clear_nets $event_nets]
    puts [format "counter_fix: counter %d (%s): %d clear nets, event %s at %.0f um" $counter [$flop0 getName] \
      [llength $clear_nets] [$event_net getName] $event_distance]
    continue
  }

  # Increment term near the register. Its not-saturated input may lie
  # anywhere, since that gate takes a spare near the input's driver.
  set increment_nets [matching $candidates [list base [expr {$event_word & $base_not_saturated}] \
    saturated [expr {$event_word & $not_saturated_word}]]]
  lassign [nearest $increment_nets $point] increment_net increment_distance
  lassign [nearest [matching $candidates [list base $base_not_saturated saturated $not_saturated_word]] $point] \
    not_saturated_net
  if {$increment_net eq "" || $not_saturated_net eq "" || $increment_distance > $near} {
    if {$event_net eq ""} {
      utl::error FLW 45 "counter_fix: counter $counter has neither its event nor its increment term near [$flop0 getName]"
    }
    lappend gates [list counter_fix_$counter bit0 $point $d_iterm $clear_nets $event_nets]
    puts [format "counter_fix: counter %d (%s): %d clear nets, event %s at %.0f um, no increment term nearer" \
      $counter [$flop0 getName] [llength $clear_nets] [$event_net getName] $event_distance]
    continue
  }
  lappend gates [list counter_fix_$counter bit0 $point $d_iterm $clear_nets $increment_nets]
  lappend gates [list counter_fix_${counter}_hold bypass [location [driver $not_saturated_net]] $not_saturated_net $clear_nets]
  puts [format "counter_fix: counter %d (%s): %d clear nets, event %s, increment %s at %.0f um, not saturated %s" \
    $counter [$flop0 getName] [llength $clear_nets] \
    [expr {$event_net eq "" ? "not a net" : [format "%s at %.0f um" [$event_net getName] $event_distance]}] \
    [$increment_net getName] $increment_distance [$not_saturated_net getName]]
}
if {[array size group_of] != 8} { utl::error FLW 46 "counter_fix: counters found: [array names group_of]" }

# SPARES
# Each gate takes the nearest free spare of a kind that can do its job,
# nearest pairs first. A spare is free while its output is open.
set kinds {
  bit0 {sg13g2_a21o_2 sg13g2_mux2_2}
  bypass {sg13g2_mux2_2 sg13g2_a21o_2}
}
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_a21o_2 sg13g2_mux2_2}} continue
  if {[[$inst findITerm X] getNet] ne "NULL"} continue
  set box [$inst getBBox]
  lappend spares [list $inst $master [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set pairs {}
foreach gate $gates {
  lassign $gate name role point
  foreach spare $spares {
    lassign $spare inst master x y
    if {$master ni [dict get $kinds $role]} continue
    lappend pairs [list [distance $point [list $x $y]] $name $spare]
  }
}
set assigned [dict create]
set used [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair d name spare
  set spare_name [[lindex $spare 0] getName]
  if {[dict exists $assigned $name] || [dict exists $used $spare_name]} continue
  dict set assigned $name [list {*}$spare $d]
  dict set used $spare_name 1
}
set far 0
foreach gate $gates {
  set name [lindex $gate 0]
  if {![dict exists $assigned $name]} { utl::error FLW 47 "counter_fix: no free spare for $name" }
  lassign [dict get $assigned $name] inst master x y d
  puts [format "counter_fix: %s takes %s (%s) at (%.1f, %.1f), %.1f um away%s" $name [$inst getName] \
    $master $x $y $d [expr {$d > 100 ? ", over 100 um" : ""}]]
  if {$d > $reach} { incr far }
}
if {$far > 0} { utl::error FLW 48 "counter_fix: $far gates have no spare within $reach um" }

# CONNECTIONS OF THE SPARES
# Clear and event nets have several copies behind buffers. Each spare takes,
# of the copies that pass within 100 um of it, the one with the least slew at
# the slow corner, since a spare's pin and wire add to a net that revision B
# holds to 0.8 ns; where none passes that near, the nearest copy.
# Slews come from the start's own extraction where it has one.
if {[file exists $start.slow.spef] && [file exists $start.fast.spef]} {
  read_spef -corner slow $start.slow.spef
  read_spef -corner fast $start.fast.spef
} else {
  estimate_parasitics -placement
}
proc net_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
proc quiet_copy {nets point} {
  set best [lindex [nearest $nets $point] 0]
  set best_slew [net_slew $best]
  foreach net $nets {
    if {[net_distance $net $point] > 100} continue
    set slew [net_slew $net]
    if {$slew < $best_slew} {
      set best $net
      set best_slew $slew
    }
  }
  return $best
}
proc cluster_high {inst} {
  return [$::block findNet [regsub {^(spare_[0-9]+)_.*} [$inst getName] {\1}]_high]
}
foreach gate $gates {
  lassign $gate name role point
  lassign [dict get $assigned $name] spare master x y
  set here [list $x $y]
  if {$role eq "bit0"} {
    lassign $gate name role point d_iterm clear_nets event_nets
    set clear_net [quiet_copy $clear_nets $here]
    set event_net [quiet_copy $event_nets $here]
    set old [$d_iterm getNet]
    set out [odb::dbNet_create $block ${name}_d]
    if {$master eq "sg13g2_a21o_2"} {
      set pins [list A1 $clear_net A2 $event_net B1 $old X $out]
    } else {
      set pins [list S $clear_net A0 $old A1 $event_net X $out]
    }
    foreach {pin net} $pins { lappend plan $name [$spare findITerm $pin] $net }
    lappend plan $name $d_iterm $out
  } else {
    lassign $gate name role point not_saturated_net clear_nets
    set clear_net [quiet_copy $clear_nets $here]
    set out [odb::dbNet_create $block ${name}_not_saturated]
    set driver_iterm [driver $not_saturated_net]
    foreach load [$not_saturated_net getITerms] {
      if {$load ne $driver_iterm} { lappend plan $name $load $out }
    }
    if {$master eq "sg13g2_mux2_2"} {
      set pins [list S $clear_net A0 $not_saturated_net A1 [cluster_high $spare] X $out]
    } else {
      set pins [list A1 $not_saturated_net A2 [cluster_high $spare] B1 $clear_net X $out]
    }
    foreach {pin net} $pins { lappend plan $name [$spare findITerm $pin] $net }
  }
}

# FANOUT
# The kit allows eight loads on a net, and repair has split the counters'
# clear terms into copies of exactly eight. Where the plan would take a net
# past eight, the nearest free spare buffer takes the plan's new loads and,
# ahead of them, the net's existing load nearest to it, so the net keeps
# eight at most and the moved load gains one buffer's delay.
set fanout_limit 8
proc planned_loads {} {
  set loads [dict create]
  set moved [dict create]
  foreach {label iterm net} $::plan {
    if {![$iterm isInputSignal]} continue
    dict set moved $iterm $net
  }
  foreach net [$::block getNets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $moved $iterm]} { incr count }
    }
    dict set loads [$net getName] $count
  }
  dict for {iterm net} $moved {
    if {$net ne "NULL"} { dict incr loads [$net getName] }
  }
  return $loads
}
set relief 0
set loads [planned_loads]
foreach {label iterm net} $plan {
  if {![$iterm isInputSignal] || $net eq "NULL"} continue
  set name [$net getName]
  if {[string match spare_* $name] || [dict get $loads $name] <= $fanout_limit} continue
  set excess [expr {[dict get $loads $name] - $fanout_limit}]
  # The plan's new loads on this net, and the point between them.
  set added {}
  set xs 0
  set ys 0
  foreach {label2 iterm2 net2} $plan {
    if {$net2 eq $net && [$iterm2 isInputSignal] && [$iterm2 getNet] ne $net} {
      lappend added $iterm2
      lassign [location $iterm2] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  set point [list [expr {$xs / [llength $added]}] [expr {$ys / [llength $added]}]]
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_*_buf_4_* [$inst getName]] || [dict exists $used [$inst getName]]} continue
    set d [distance [location [$inst findITerm A]] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    utl::error FLW 56 "counter_fix: no spare buffer within $reach um of the new loads of $name"
  }
  dict set used [$best getName] 1
  set relief_name counter_fix_relief_$relief
  lassign [location [$best findITerm A]] bx by
  dict set assigned $relief_name [list $best sg13g2_buf_4 $bx $by $best_distance]
  set out [odb::dbNet_create $block ${relief_name}_out]
  # Existing loads nearest to the buffer, as many as the excess needs.
  set planned_iterms {}
  foreach {label2 iterm2 net2} $plan { lappend planned_iterms $iterm2 }
  set existing {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [lsearch -exact $added $load] < 0 && [lsearch -exact $planned_iterms $load] < 0} {
      lappend existing [list [distance [location $load] [list $bx $by]] $load]
    }
  }
  set moving $added
  set need [expr {$excess + 1 - [llength $added]}]
  foreach pair [lsort -real -index 0 $existing] {
    if {$need <= 0} break
    lappend moving [lindex $pair 1]
    incr need -1
  }
  set new_plan {}
  foreach {label2 iterm2 net2} $plan {
    if {$net2 eq $net && [lsearch -exact $moving $iterm2] >= 0} { set net2 $out }
    lappend new_plan $label2 $iterm2 $net2
  }
  set plan $new_plan
  foreach load $moving {
    if {[$load getNet] eq $net} { lappend plan $relief_name $load $out }
  }
  lappend plan $relief_name [$best findITerm A] $net $relief_name [$best findITerm X] $out
  puts [format "counter_fix: %s takes %s at %.1f um for %s (%d loads planned), %d loads moved behind it" \
    $relief_name [$best getName] $best_distance $name [dict get $loads $name] [llength $moving]]
  incr relief
  set loads [planned_loads]
}
dict for {name count} $loads {
  if {$count > $fanout_limit && ![string match spare_* $name]} {
    set net [$block findNet $name]
    set touched_here 0
    foreach {label iterm planned} $plan { if {$planned eq $net} { set touched_here 1 } }
    if {$touched_here} { utl::error FLW 57 "counter_fix: $name would drive $count loads" }
  }
}

# METAL REVISION
# Each bit's net moves to the tie cell of its new value, and the cell that
# it leaves takes the other cell's open net, so that no output is left
# without a net.
set metal_revision 2
proc revision_value {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$::block findInst u_regfile.u_metal_revision.u_bit${bit}_high]
    set net [[$high findITerm L_HI] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { incr value [expr {1 << $bit}] }
  }
  return $value
}
set revision_before [revision_value]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [[$block findInst u_regfile.u_metal_revision.u_bit${bit}_high] findITerm L_HI]
  set low [[$block findInst u_regfile.u_metal_revision.u_bit${bit}_low] findITerm L_LO]
  if {($metal_revision >> $bit) & 1} {
    set from $low
    set to $high
  } else {
    set from $high
    set to $low
  }
  set bit_net [$from getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} continue
  lappend plan "metal revision" $to NULL "metal revision" $from [$to getNet] "metal revision" $to $bit_net
}

# SLEW BEFORE THE CHANGE
# On the start's own extraction where it has one, else on the placement.
set touched [dict create]
foreach {label iterm net} $plan {
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL"} { dict set touched [$object getName] $object }
  }
}
proc touched_slews {label} {
  set worst 0
  dict for {name net} $::touched {
    if {[llength [$net getITerms]] < 2} continue
    set slew 0
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set ::slews($label,$name) $slew
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
touched_slews before

# EDITS
# Untouchable marks are cleared around each change and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} return
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach object $marks { $object setDoNotTouch 1 }
  puts [format "counter_fix:   %s/%s: %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}
set label ""
foreach {step iterm net} $plan {
  if {$step ne $label} {
    puts "counter_fix: $step"
    set label $step
  }
  reconnect $iterm $net
}
if {[revision_value] != $metal_revision} {
  utl::error FLW 49 "counter_fix: metal revision reads [revision_value] after the change"
}
puts "counter_fix: metal revision $revision_before -> [revision_value]"

# SUPPLIES OF THE SPARES
# global_connect skips untouchable cells, so the used spares are opened for
# it once.
dict for {name assignment} $assigned {
  [lindex $assignment 0] setDoNotTouch 0
}
global_connect
dict for {name assignment} $assigned {
  set spare [lindex $assignment 0]
  $spare setDoNotTouch 1
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 55 "counter_fix: [$spare getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# CHECK OF THE CHANGE
# Random words once more, on the changed netlist. With every word an access
# to the counter, and its register saturated in half of them, bit 0 must
# load the event and the other bits clear. Without an access every bit must
# compute what it did before.
set failures 0
for {set k 0} {$k < 8} {incr k} {
  set flops [lrange $counter_flops [expr {16 * $group_of($k)}] [expr {16 * $group_of($k) + 15}]]
  set forces [list [$request_sync getName] $mask [$acknowledge getName] 0]
  set address [expr {0x010 + $k}]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend forces [$hold_address($bit) getName] [expr {($address >> $bit) & 1 ? $mask : 0}]
  }
  foreach flop $flops {
    lappend forces [[[$flop findITerm Q] getNet] getName] [expr {$half | [random_word]}]
  }
  simulate $forces
  for {set bit 0} {$bit < 16} {incr bit} {
    set expected [expr {$bit == 0 ? $events($k) : 0}]
    if {[value [[[lindex $flops $bit] findITerm D] getNet]] != $expected} {
      puts "counter_fix: counter $k bit $bit ([[lindex $flops $bit] getName]) is wrong on an access"
      incr failures
    }
  }
  simulate [list [$request_sync getName] 0]
  for {set bit 0} {$bit < 16} {incr bit} {
    if {[value [[[lindex $flops $bit] findITerm D] getNet]] != [lindex $idle($k) $bit]} {
      puts "counter_fix: counter $k bit $bit ([[lindex $flops $bit] getName]) is wrong without an access"
      incr failures
    }
  }
}
if {$failures > 0} { utl::error FLW 50 "counter_fix: $failures counter bits wrong after the change" }
puts "counter_fix: 128 counter bits checked on $width random words, with and without an access"

# CELLS
# A metal-only change: every cell keeps its master, place and orientation.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    puts "counter_fix: cell $name changed: [expr {[info exists before($name)] ? $before($name) : {new}}] -> $now"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [array size before] != [llength [$block getInsts]]} {
  utl::error FLW 51 "counter_fix: $changed_cells cells added, moved or resized,\
    [array size before] before and [llength [$block getInsts]] after"
}
puts "counter_fix: [array size before] cells, none added, moved, resized or removed"
puts "counter_fix: [dict size $touched] nets touched"

proc slew_table {labels} {
  puts "counter_fix: slew (ns) of the touched nets at the slow corner: [join $labels {, }]"
  dict for {name net} $::touched {
    set row {}
    foreach label $labels {
      if {[info exists ::slews($label,$name)]} {
        lappend row [format %.3f $::slews($label,$name)]
      } else {
        lappend row "  -  "
      }
    }
    puts [format "counter_fix:   %-40s %s" $name [join $row "  "]]
  }
}

if {$skip_route} {
  estimate_parasitics -placement
  set worst [touched_slews placement]
  slew_table {before placement}
  if {$worst > $slew_limit} {
    utl::error FLW 54 [format "counter_fix: touched nets up to %.3f ns at placement, over %.3f ns" $worst $slew_limit]
  }
  puts [format "counter_fix: worst slew of the touched nets %.3f ns at placement, limit %.3f ns" $worst $slew_limit]
  write_db $out_dir/final.odb
  write_def $out_dir/final.def
  write_verilog $out_dir/final.v
  puts [format "counter_fix: runtime %d s, not routed" [expr {[clock seconds] - $start_time}]]
  exit
}

# ROUTING
# Only the touched nets lose their wires. Nothing is legalized and no
# antenna diode is added, since either would add or move cells.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/counter_fix_congestion.rpt
estimate_parasitics -global_routing
set worst [touched_slews "global route"]
slew_table {before "global route"}
if {$worst > $slew_limit} {
  utl::error FLW 52 [format "counter_fix: touched nets up to %.3f ns at global route, over %.3f ns" $worst $slew_limit]
}

set_thread_count 8
detailed_route -output_drc $out_dir/counter_fix_drc.rpt -drc_report_iter_step 10 -verbose 1
set_thread_count 4

# ANTENNAS
# Reported only: a diode would be a new cell.
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1} { check_antennas -net $name }
}
check_antennas

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
file copy -force $::env(PNR_SDC) $out_dir/final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
write_corner_spefs final
read_corner_spefs final
set worst [touched_slews extracted]
slew_table {before "global route" extracted}
if {$worst > $slew_limit} {
  utl::error FLW 53 [format "counter_fix: touched nets up to %.3f ns after routing, over %.3f ns" $worst $slew_limit]
}
puts [format "counter_fix: worst slew of the touched nets %.3f ns, limit %.3f ns" $worst $slew_limit]

# REPORTS
foreach {corner side} {slow max fast min slow min} {
  set scene [sta::find_scene $corner]
  puts [format "counter_fix: %s %s WNS %.3f TNS %.3f ns" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "counter_fix: runtime %d s" [expr {[clock seconds] - $start_time}]]
