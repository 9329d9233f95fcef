source [file dirname [info script]]/setup.tcl
open_stage 1_1_floorplan
set block [ord::get_db_block]

# MACRO PLAN
# Instances are found by master and name. Places are lower left corners in
# um, MX is the flipped orientation (FS) whose pins face north.
set macro_plan {
  *ring0*      RM_IHPSG13_1P_2048x64_c2_bm_bist    30 1803  R0
  *ring1*      RM_IHPSG13_1P_2048x64_c2_bm_bist   845 1803  R0
  *estimate*   RM_IHPSG13_1P_2048x64_c2_bm_bist  1660 1803  R0
  *ring2*      RM_IHPSG13_1P_2048x64_c2_bm_bist    30   30  MX
  *threshold*  RM_IHPSG13_1P_64x64_c2_bm_bist    1046   30  MX
  *mask*       RM_IHPSG13_1P_512x32_c2_bm_bist   1930   30  MX
  *bank0*      RM_IHPSG13_2P_256x32_c2_bm_bist   2967 1506  MX
  *bank1*      RM_IHPSG13_2P_256x32_c2_bm_bist   2967 2293  R0
  *spectrum*   RM_IHPSG13_1P_256x32_c2_bm_bist   1700 1410  R0
}
set pin_keepout 40
set side_keepout 10

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# PLACEMENT
set placed {}
foreach {pattern master x y orient} $macro_plan {
  set inst [find_macro $pattern $master]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  lappend placed $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch $placed $inst] < 0} {
    error "macro [$inst getName] has no place in the plan"
  }
}

# KEEP-OUTS
# Every macro has its pins on one long edge. That edge keeps 40 um free of
# cells for pin access and the others keep 10 um.
set dbu [$block getDbUnitsPerMicron]
foreach inst $placed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $side_keepout}]
  set right [expr {[$box xMax] / double($dbu) + $side_keepout}]
  set bottom [expr {[$box yMin] / double($dbu) - $side_keepout}]
  set top [expr {[$box yMax] / double($dbu) + $side_keepout}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {[$box yMin] / double($dbu) - $pin_keepout}]
  } else {
    set top [expr {[$box yMax] / double($dbu) + $pin_keepout}]
  }
  # A strip of rows under 20 um between a keep-out and the core's edge would
  # only take cells whose nets must go round the macro, so the keep-out runs
  # on to the edge.
  set lowest $bottom
  set highest $top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] / double($dbu) <= $left || [$row_box xMin] / double($dbu) >= $right} {
      continue
    }
    set lowest [expr {min($lowest, [$row_box yMin] / double($dbu))}]
    set highest [expr {max($highest, [$row_box yMax] / double($dbu))}]
  }
  if {$bottom - $lowest < 20} {
    set bottom $lowest
  }
  if {$highest - $top < 20} {
    set top $highest
  }
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# Row ends shorter than 20 um beside a macro get no TopMetal1 strap of both
# nets, so they are cut away with the rows under the macros.
cut_rows -halo_width_x $side_keepout -halo_width_y $side_keepout -row_min_width 20

write_db $out_dir/1_2_macros.odb
