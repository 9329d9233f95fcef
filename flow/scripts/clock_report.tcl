# CLOCK NETS AND GATE ENABLES OF ONE LAYOUT AT ONE CORNER
# In a session of its own, as corner_timing.tcl: one corner's Liberty, the
# layout, its extraction for that corner when one is given (else placement
# estimates), the mode's constraints.
#   CLOCK_ODB      the layout
#   CLOCK_SPEF     the corner's SPEF, or empty for placement estimates
#   CLOCK_CORNER   slow_1p08V_125C or fast_1p32V_m40C
#   CLOCK_SDC      the mode's constraint files, in order
#   CLOCK_IDEAL    1 before the tree: ideal clocks, and each gate's enable
#                  slack is given less CLOCK_LEAD
#   CLOCK_LEAD     the lead of a gate's clock pin on its registers, in ns
#   CLOCK_REPORT   the report file
#   CLOCK_SLEW_MAX the clock-net slew limit in ns (0 for none)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CLOCK_CORNER)
set ideal $::env(CLOCK_IDEAL)
set lead $::env(CLOCK_LEAD)
set slew_max $::env(CLOCK_SLEW_MAX)

# LIBERTY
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

# LAYOUT, PARASITICS, CONSTRAINTS
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {!$ideal}]
foreach sdc $::env(CLOCK_SDC) {
  source $sdc
}
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max

set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts "clock_report: $text"
}

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    foreach {name time} $corners { return [expr {$time * 1e9}] }
  }
  return ""
}

# CLOCK NETS
# Every net from each clock port through buffers, inverters and clock gates
# down to the register and macro clock pins. A gate's enable and test pins
# are not on the clock net.
set clock_nets {}
set queue {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[string match sg13g2_slgcp_* $cell]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
    } elseif {[$master isSequential]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set worst 0.0
set worst_pin ""
set pins 0
set over {}
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$iterm getName]
    }
    if {$slew_max > 0 && $slew > $slew_max} { lappend over [list [$iterm getName] $slew] }
  }
}
say [format "clock nets %d, pins %d, worst slew %.3f ns at %s" \
  [dict size $clock_nets] $pins $worst $worst_pin]
foreach item [lsort -real -decreasing -index 1 $over] {
  say [format "clock pin over %.3f ns: %s %.3f ns" $slew_max {*}$item]
}
if {$slew_max > 0} {
  say [format "clock pins over %.3f ns: %d" $slew_max [llength $over]]
}

# GATE ENABLES
# Each gate fires ahead of its registers. Before the tree the enable's slack
# is taken with ideal clocks less the lead; after it, with propagated clocks,
# the lead is measured as the registers' mean arrival less the gate's.
say "gate enables ([expr {$ideal ? "ideal clocks, lead $lead ns" : "propagated clocks"}])"
set gates 0
set failing 0
set least ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  incr gates
  set name [$inst getName]
  set slack [get_property [get_pins $name/GATE] slack_max]
  set gate_arrival [arrival [get_pins $name/CLK]]
  set registers {}
  set output [[$inst findITerm GCLK] getNet]
  foreach sink [get_fanout -from [get_pins $name/GCLK] -endpoints_only -only_cells] {
    lappend registers {*}[get_pins -quiet [get_full_name $sink]/CLK]
  }
  set times {}
  foreach pin $registers {
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  if {$ideal} {
    set effective [expr {$slack - $lead}]
    set measured ""
  } else {
    set effective $slack
    set measured [format "lead %.3f ns, " [expr {$mean - $gate_arrival}]]
  }
  if {$effective < 0} { incr failing }
  if {$least eq "" || $effective < [lindex $least 0]} { set least [list $effective $name] }
  say [format "gate %s: %d registers, %senable slack %.3f ns" $name [llength $times] $measured $effective]
}
say [format "gates %d, enables failing %d, least slack %.3f ns at %s" $gates $failing {*}$least]
close $report
