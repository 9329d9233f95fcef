source [file dirname [info script]]/setup.tcl
set view $::env(VIEWS_VIEW)
set output $::env(VIEWS_OUTPUT)

# LIBRARIES
# One corner a session. With both corners loaded, the fast model takes the
# slow corner's clock-to-output and would hide hold misses at the top.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$view ne "lef"} {
  lassign [dict get $corner_libs $view] cell_lib sram_lib
  define_corners $view
  read_liberty -corner $view $platform_dir/lib/$cell_lib.lib
  foreach master $sram_masters {
    read_liberty -corner $view $sram_dir/lib/${master}_$sram_lib.lib
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The database holds system obstructions on every layer, TopMetal2 included,
# where the L leaves its bounding box, and the abstract repeats them. They are
# cut out of its OBS, so that the notch stays free for the channelizer and the
# sample pins on the notch's west edge stay reachable. An overlap polygon
# marks the L instead.
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$x0 < $hx0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
  set left [expr {max($x0, $hx0)}]
  set right [expr {min($x1, $hx1)}]
  if {$y0 < $hy0} { lappend pieces [list $left $y0 $right $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $left $hy1 $right $y1] }
  return $pieces
}

if {$view eq "lef"} {
  write_abstract_lef $output.tmp

  set notch {}
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} continue
    set box [$obstruction getBBox]
    set rect {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend rect [expr {$value / double($dbu)}]
    }
    if {$rect ni $notch} { lappend notch $rect }
  }
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [format %.3f [expr {[$point getX] / double($dbu)}]] \
      [format %.3f [expr {[$point getY] / double($dbu)}]]
  }
  # The polygon comes closed, with its first point repeated at the end.
  if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
  }

  # Obstructions by layer, in the order written, with the notch cut out.
  set file [open $output.tmp]
  set lines [split [read -nonewline $file] \n]
  close $file
  set obs_start [lsearch -exact $lines "  OBS"]
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]
  if {$obs_start < 0 || $obs_end < 0} {
    error "views: the abstract has no OBS section"
  }
  set layers {}
  set layer ""
  foreach line [lrange $lines $obs_start+1 $obs_end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      if {![dict exists $layers $layer]} { dict set layers $layer {} }
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1] && $layer ne ""} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach hole $notch {
        set kept {}
        foreach piece $pieces { lappend kept {*}[subtract $piece $hole] }
        set pieces $kept
      }
      dict lappend layers $layer {*}$pieces
    } else {
      error "views: unexpected line in the abstract's OBS: $line"
    }
  }

  set block_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
  set obs [list "  OBS" "    LAYER OVERLAP ;" "     POLYGON  [join $outline] ;"]
  dict for {layer rects} $layers {
    if {![llength $rects]} continue
    if {$layer ni $block_layers} {
      error "views: the abstract has obstructions on $layer, outside Metal1 to TopMetal1"
    }
    lappend obs "    LAYER $layer ;"
    foreach rect $rects {
      lappend obs "     RECT  [join [lmap value $rect {format %.3f $value}]] ;"
    }
  }
  set lines [lreplace $lines $obs_start $obs_end-1 {*}$obs]
  foreach line [lrange $lines 0 $obs_start-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $block_layers} {
      error "views: the abstract has a pin on $layer, outside Metal1 to TopMetal1"
    }
  }

  set file [open $output w]
  puts $file [join $lines \n]
  close $file
  file delete $output.tmp
  puts "views: $output, outline [join $outline], notch [join $notch {, }]"
  exit
}

# CONSTRAINTS AND PARASITICS
# The model is timed on the corner's standalone functional constraints and
# the layout's extraction scaled for that corner.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# MODEL
write_timing_model -library_name drayton_amdem_$view -cell_name drayton_amdem $output.tmp
file rename -force $output.tmp $output
puts "views: $output"
