source [file dirname [info script]]/setup.tcl
open_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLUSTER
# Two rows of cells, the flop and the wide cells in the lower one. Inputs are
# split between the cluster's two tie cells, so each ties 15 pins.
set cluster_rows {
  {sdfrbp_1 mux2_2 a21o_2 tiehi tielo}
  {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_1 o21ai_1 xor2_1 buf_4}
}
set tie_high_pins {
  sdfrbp_1 {RESET_B} nand2_2 {A B} a21oi_1 {A1 A2 B1} o21ai_1 {A1 A2 B1}
  buf_4 {A} mux2_2 {A0 A1 S}
}
set tie_low_pins {
  sdfrbp_1 {D SCD SCE CLK} inv_2 {A} nor2_2 {A B} a21o_2 {A1 A2 B1}
  xor2_1 {A B}
}

# GRID
# A lattice of 200 um over the rows of the L, and of 100 um over the control
# units. Their areas cover where the release 1.1 placement and a trial
# placement with spares put those units' cells, grown by about 50 um, and the
# scheduler's the wider spread of its owed counts and lock-test flags. Its
# entry ages reach as far west as x 328 um and its retry counts, which read
# the pass's lock test, as far east as x 2,163 um in trial placements, and
# the sample FIFO's entries as far north as y 578 um, so the scheduler's area
# runs from x 260 to 2,230 um and the ingest's up to y 640 um. A lattice
# point that falls on a macro, a keep-out or a row end moves to the nearest
# free place within half a pitch, and is dropped if there is none.
set lattice_origin {60 61}
set control_areas {
  {regfile_apb  10  840  700 1445}
  {scheduler  260  380 2230 1270}
  {ingest    1480  130 2480  640}
  {llr_out   2420 2110 2990 2450}
}

proc in_control_area {x y} {
  foreach area $::control_areas {
    lassign $area name x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set points {}
lassign $lattice_origin origin_x origin_y
for {set j 0} {$origin_y + 100 * $j <= $core_y2} {incr j} {
  for {set i 0} {$origin_x + 100 * $i <= $core_x2} {incr i} {
    set x [expr {$origin_x + 100 * $i}]
    set y [expr {$origin_y + 100 * $j}]
    if {$i % 2 == 0 && $j % 2 == 0} {
      lappend points [list $x $y 100]
    } elseif {[in_control_area $x $y]} {
      lappend points [list $x $y 50]
    }
  }
}

# FREE SPACE
# Rows by their lower edge, and every rectangle that a cluster must not touch:
# macros, placement blockages and clusters already placed.
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_holds {y x1 x2} {
  if {![info exists ::rows($y)]} { return "" }
  foreach piece $::rows($y) {
    lassign $piece row_x1 row_x2 orient
    if {$x1 >= $row_x1 && $x2 <= $row_x2} { return $orient }
  }
  return ""
}

proc overlaps {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
  }
  return 0
}

set masters {}
set cluster_width 0
foreach row_cells $cluster_rows {
  set width 0
  foreach kind $row_cells {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} { utl::error FLW 20 "no master sg13g2_$kind" }
    set width [expr {$width + [$master getWidth]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
# One free site on each side keeps the placer's padding clear of the cluster.
set cluster_width [expr {$cluster_width + 2 * $site_width}]

# Lower left corner of a free two-row place near (x, y) um, within reach um
# in each direction, nearest first; empty if there is none.
proc find_place {x y reach cluster_width} {
  global dbu row_height site_width core
  set candidates {}
  set step [expr {10 * $site_width}]
  set reach_dbu [expr {round($reach * $dbu)}]
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  foreach row_y [array names ::rows] {
    set dy [expr {$row_y + $row_height - $centre_y}]
    if {abs($dy) > $reach_dbu} continue
    for {set dx [expr {-$reach_dbu}]} {$dx <= $reach_dbu} {incr dx $step} {
      lappend candidates [list [expr {hypot($dx, $dy)}] $dx $row_y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance dx row_y
    set x1 [expr {$centre_x + $dx - $cluster_width / 2}]
    set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width}]
    set x2 [expr {$x1 + $cluster_width}]
    set upper_y [expr {$row_y + $row_height}]
    if {[row_holds $row_y $x1 $x2] eq "" || [row_holds $upper_y $x1 $x2] eq ""} continue
    if {[overlaps $x1 $row_y $x2 [expr {$upper_y + $row_height}]]} continue
    return [list $x1 $row_y]
  }
  return ""
}

# PLACEMENT AND TIES
# Spares are fixed and untouchable, so that no repair, hold or tree step
# uses, sizes, moves or removes them. A spare flop's clock pin is tied low,
# so the tree gains no sink and the chains pass it by.
set spare_cells {}
set spare_nets {}
set clusters 0
set cells 0
set dropped 0
foreach point $points {
  lassign $point x y reach
  set place [find_place $x $y $reach $cluster_width]
  if {$place eq ""} {
    incr dropped
    continue
  }
  lassign $place x1 y1
  set name [format "spare_%03d" $clusters]
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_net [odb::dbNet_create $block ${name}_low]
  set counts [dict create]
  set cluster_cells {}
  set row_y $y1
  foreach row_cells $cluster_rows {
    set orient [row_holds $row_y $x1 [expr {$x1 + $cluster_width}]]
    set cell_x [expr {$x1 + $site_width}]
    foreach kind $row_cells {
      dict incr counts $kind
      set master [$db findMaster sg13g2_$kind]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend cluster_cells $inst
      set cell_x [expr {$cell_x + [$master getWidth]}]
      if {$kind eq "tiehi"} { [$inst findITerm L_HI] connect $high_net }
      if {$kind eq "tielo"} { [$inst findITerm L_LO] connect $low_net }
      if {[dict exists $tie_high_pins $kind]} {
        foreach pin [dict get $tie_high_pins $kind] { [$inst findITerm $pin] connect $high_net }
      }
      if {[dict exists $tie_low_pins $kind]} {
        foreach pin [dict get $tie_low_pins $kind] { [$inst findITerm $pin] connect $low_net }
      }
      incr cells
    }
    set row_y [expr {$row_y + $row_height}]
  }
  lappend spare_cells {*}$cluster_cells
  lappend spare_nets $high_net $low_net
  lappend obstacles [list $x1 $y1 [expr {$x1 + $cluster_width}] [expr {$y1 + 2 * $row_height}]]
  incr clusters
}

# The marks go on once ties and supplies are connected, since a marked cell
# refuses new connections.
global_connect
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# REVISION FIELD
# The tie pairs of the metal revision stand side by side in two rows at the
# middle of the register file's area, bits 0 to 3 below and 4 to 7 above, each
# bit's high cell west of its low cell. A metal-only change then moves a bit's
# net by a few microns. They are fixed and untouchable like the spares, so
# that tie repair neither splits nor removes them.
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach half {high low} {
    set inst [$block findInst u_regfile.u_metal_revision.u_bit${bit}_$half]
    if {$inst eq "NULL"} { utl::error FLW 21 "revision field: no tie cell u_bit${bit}_$half" }
    lappend revision_cells $inst
  }
}
set pair_width [expr {8 * [[[lindex $revision_cells 0] getMaster] getWidth] + 2 * $site_width}]
set place [find_place 330 1140 100 $pair_width]
if {$place eq ""} { utl::error FLW 22 "revision field: no free place" }
lassign $place x1 y1
foreach inst $revision_cells {
  set index [lsearch -exact $revision_cells $inst]
  set bit [expr {$index / 2}]
  set row_y [expr {$y1 + ($bit / 4) * $row_height}]
  set cell_x [expr {$x1 + $site_width + ($index % 8) * [[$inst getMaster] getWidth]}]
  $inst setOrient [row_holds $row_y $x1 [expr {$x1 + $pair_width}]]
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
lappend obstacles [list $x1 $y1 [expr {$x1 + $pair_width}] [expr {$y1 + 2 * $row_height}]]

set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d clusters, %d cells, %.0f um2, %d lattice points of %d dropped; revision field at (%.2f, %.2f) um" \
  $clusters $cells $area $dropped [llength $points] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

write_db $out_dir/3_1_spares.odb
