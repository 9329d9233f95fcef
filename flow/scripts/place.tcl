source [file dirname [info script]]/setup.tcl
read_corners
open_stage 3_1_spares

# CONSTRAINTS
# Clocks are ideal until the tree is built.
set ::clock_tree_built 0
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIE CELLS
# One tie cell per load, so that no tie net crosses the block.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# CAPTURE REGISTERS
# A macro output drives at most 64 fF, and the read path of a 2048x64 macro
# leaves about 100 um of wire after its access time. Each register that alone
# takes a macro output is therefore set in front of its pin, just outside the
# pin keep-out, and held there while the rest is placed round it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_gap 45
set capture_registers {}
set other_outputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} { lappend loads $load }
    }
    if {[llength $loads] != 1} {
      incr other_outputs
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential]} {
      incr other_outputs
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$box yMin] - ($capture_gap + 4) * $dbu}]
    } else {
      set y [expr {[$box yMax] + $capture_gap * $dbu}]
    }
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    $register setPlacementStatus FIRM
    lappend capture_registers $register
  }
}
puts "place: [llength $capture_registers] capture registers set at their macro pins, $other_outputs macro outputs without a register of their own"

# GLOBAL PLACEMENT
# The density target leaves room for hold buffers at the macro pin registers.
# Routability mode stays off. It ran to its iteration limit without lowering
# the congestion estimate and took most of the stage's time, so congestion is
# judged at global route.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

foreach register $capture_registers {
  $register setPlacementStatus PLACED
}

# ELECTRICAL REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
file copy -force $::env(PNR_SDC) $out_dir/4_place.sdc

# REPORTS
# Setup is reported at the slow corner and hold at the fast one, with the
# SDC's derates and ideal clocks.
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -violators
report_check_types -max_capacitance -violators
report_check_types -max_fanout -violators
