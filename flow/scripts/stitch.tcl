source [file dirname [info script]]/setup.tcl
read_corners
open_stage 4_place

set block [ord::get_db_block]
set chain_count 8
set clk_chains 7

# CLOCK DOMAIN OF A NET
# Walks back through clock gates and buffers to the clock port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain_flops(clk) {}
set domain_flops(pclk) {}
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {![info exists domain_flops($port)]} {
    utl::error FLW 1 "[$flop getName] is clocked from '$port', not clk or pclk"
  }
  lappend domain_flops($port) $flop
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed by its second stage, whose
# D already hangs on the same net. The first stage then never ends a chain,
# and its output feeds the second stage alone in every mode.
proc next_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 2 "synchronizer stage [$flop getName] drives no flop"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each unit is {x y flop ...}.
proc scan_units {flops} {
  set first_stages {}
  foreach flop $flops {
    if {[string match {*stage1$*} [$flop getName]]} {
      lappend first_stages $flop
    }
  }
  set followers {}
  set units {}
  foreach flop $first_stages {
    set follower [next_stage $flop]
    lappend followers [$follower getName]
    lappend units [concat [center $flop] [list $flop $follower]]
  }
  foreach flop $flops {
    if {[lsearch -exact $first_stages $flop] < 0 && [lsearch -exact $followers [$flop getName]] < 0} {
      lappend units [concat [center $flop] [list $flop]]
    }
  }
  return $units
}

proc unit_size {unit} {
  return [expr {[llength $unit] - 2}]
}

# SERPENTINE WALK
# Rows of equal count, west to east and back. An even row count brings the
# chain's end back to the west edge, and the rows are walked towards the scan
# ports, so that the last flop lies as near them as the band allows.
proc serpentine {units port_y} {
  set count 0
  set xs {}
  set ys {}
  foreach unit $units {
    incr count [unit_size $unit]
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set per_row [expr {sqrt(double($count) * $width / $height)}]
  set rows [expr {max(2, 2 * round($count / $per_row / 2.0))}]
  set by_y [lsort -integer -index 1 $units]
  if {abs([tcl::mathfunc::min {*}$ys] - $port_y) < abs([tcl::mathfunc::max {*}$ys] - $port_y)} {
    set by_y [lreverse $by_y]
  }
  set order {}
  set unit_count [llength $by_y]
  for {set row 0} {$row < $rows} {incr row} {
    set start [expr {$row * $unit_count / $rows}]
    set end [expr {($row + 1) * $unit_count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer -index 0 $direction [lrange $by_y $start $end]] {
      lappend order {*}[lrange $unit 2 end]
    }
  }
  return $order
}

# CHAIN PLAN
set port_y 0
foreach chain {0 1 2 3 4 5 6 7} {
  set port_y [expr {$port_y + [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yMin] / 8}]
}
# The clk flops are cut into bands by height, one chain a band, with the
# target length worked out again after each band so that a pair on a band
# edge leaves the chains within one flop of each other.
set clk_units [lsort -integer -index 1 [scan_units $domain_flops(clk)]]
set remaining [llength $domain_flops(clk)]
set index 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set target [expr {round(double($remaining) / ($clk_chains - $chain))}]
  set band {}
  set size 0
  while {$index < [llength $clk_units] && ($size < $target || $chain == $clk_chains - 1)} {
    set unit [lindex $clk_units $index]
    lappend band $unit
    incr size [unit_size $unit]
    incr index
  }
  set remaining [expr {$remaining - $size}]
  set chain_flops($chain) [serpentine $band $port_y]
  set chain_domain($chain) clk
}
set chain_flops(7) [serpentine [scan_units $domain_flops(pclk)] $port_y]
set chain_domain(7) pclk

# STITCHING
set scan_enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [$block findNet "scan_in\[$chain\]"]
  set position 0
  foreach flop $chain_flops($chain) {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties scan_out low, so its tie cell gives way to a buffer. The
  # buffer sits beside the port, because repair_design left a long port net
  # over the slew limit, and the long wire now lies on the last flop's net.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
      utl::error FLW 3 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $chain_flops($chain) end]
  if {[string match {*stage1$*} [$last getName]]} {
    utl::error FLW 4 "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
}

# CHAIN REPORT
set report [open $out_dir/scan_chains.txt w]
puts $report "# chain clock length first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)
  set first [string map {\\ ""} [[lindex $flops 0] getName]]
  set last [string map {\\ ""} [[lindex $flops end] getName]]
  puts $report "$chain $chain_domain($chain) [llength $flops] $first $last"
  puts "scan chain $chain: $chain_domain($chain), [llength $flops] flops"
}
close $report
set report [open $out_dir/scan_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop $chain_flops($chain) {
    puts $report "$chain [string map {\\ ""} [$flop getName]]"
  }
}
close $report

# SCAN ENABLE BUFFERING
# The functional SDC holds scan_en at 0, and repair_design leaves a constant
# net unbuffered, which had left 4 to 5 ns of slew at the clock gates' SCE
# pins. The case analysis is lifted here so that the enable gets its tree.
read_sdc $::env(PNR_SDC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $out_dir/5_stitch.odb
write_def $out_dir/5_stitch.def
write_verilog $out_dir/5_stitch.v
file copy -force $::env(PNR_SDC) $out_dir/5_stitch.sdc

# REPORTS
estimate_parasitics -placement
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == SCE"]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == SCE"]
puts [format "scan enable worst slew: flops %.3f ns, clock gates %.3f ns" [worst_slew $enable_pins] [worst_slew $gate_pins]]
report_design_area
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
report_check_types -max_fanout -violators
