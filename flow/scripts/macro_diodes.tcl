# MACRO ANTENNA DIODES
# check_antennas sees an SRAM pin only through its LEF figures, while the
# macro's own wiring to the gate behind an input, and to the driver behind
# an output, lies inside the macro. An input's gate therefore gathers the
# macro's wire (up to 41% of the limit of 200) and every top-level wire that
# reaches its pin before a driver joins it, and a gate on an output's net is
# joined to the macro's driver only through the macro's own metal. Every
# macro input therefore gets a diode of its own just outside its pin
# keep-out, in line with its pin, and every cell input that a macro output
# drives gets one beside its cell, before detailed routing. The router then
# joins each diode to the pin or the cell input beside it.
#
# Each diode records the pin that it serves in its property macro_pin, as
# INSTANCE/PIN. macro_diodes::insert adds only what is missing: a pin with
# no diode of its own on its own net, as after a buffer is put in front of a
# macro input or a new cell on a macro output. It can therefore run again
# after any change to these nets. New diodes are placed where they should go
# and left for detailed_placement to legalize; their names start with
# macro_diode_, which later stages keep.

namespace eval macro_diodes {
  variable diode_master sg13g2_antennanp
  # The pin side of each macro keeps 40 um free of cells (flow/scripts/macros.tcl).
  variable pin_gap 41.0
  # Legalization moved diodes up to 26 um on the tree's placement, so a pin's
  # diode may end up to 80 um from it and a cell's 20 um.
  variable near_pin 80.0
  variable near_sink 20.0
}

proc macro_diodes::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The diodes on each pin's net that serve it, as a dict from pin name to
# the diode's centre {x y} in DBU.
proc macro_diodes::served {block} {
  variable diode_master
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $diode_master} continue
    set property [odb::dbStringProperty_find $inst macro_pin]
    if {$property eq "NULL"} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    dict set found [$net getName]|[$property getValue] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

# Macro inputs and the cell inputs on macro outputs, as a list of
# {kind iterm x y}, with kind pin or sink and x y where the pin or cell lies.
proc macro_diodes::targets {block} {
  variable diode_master
  set found {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set io [$iterm getIoType]
      if {$io eq "INPUT"} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { error "macro_diodes: [pin_name $iterm] has no pin shape" }
        lappend found [list pin $iterm $x $y]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set cell [$sink getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $diode_master} continue
          set box [$cell getBBox]
          lappend found [list sink $sink [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } else {
        error "macro_diodes: [pin_name $iterm] is $io"
      }
    }
  }
  return $found
}

# Returns the list of new diodes and prints what it found and added.
proc macro_diodes::insert {} {
  variable diode_master
  variable pin_gap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} { error "macro_diodes: no master $diode_master" }
  set width [$master getWidth]
  set height [$master getHeight]
  set served [served $block]
  set counter 0
  set added {}
  set count [dict create pin 0 sink 0]
  set new [dict create pin 0 sink 0]
  foreach target [targets $block] {
    lassign $target kind iterm x y
    dict incr count $kind
    set net [$iterm getNet]
    set name [pin_name $iterm]
    if {[dict exists $served [$net getName]|$name]} continue
    if {$kind eq "pin"} {
      set macro [$iterm getInst]
      set box [$macro getBBox]
      if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - int($pin_gap * $dbu) - $height / 2}]
      } else {
        set y [expr {[$box yMax] + int($pin_gap * $dbu) + $height / 2}]
      }
    }
    incr counter
    while {[$block findInst macro_diode_$counter] ne "NULL"} { incr counter }
    set inst [odb::dbInst_create $block $master macro_diode_$counter]
    odb::dbStringProperty_create $inst macro_pin $name
    [$inst findITerm A] connect $net
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict incr new $kind
  }
  # The new cells' supply pins join the grid's nets.
  global_connect
  puts "macro_diodes: [dict get $count pin] macro inputs, [dict get $new pin] given a diode;\
    [dict get $count sink] cell inputs on macro outputs, [dict get $new sink] given a diode"
  return $added
}

# After legalization: every macro input and every cell input on a macro
# output has its own diode on its net, within near_pin or near_sink um. A
# pin without one, or with one further away, fails the stage.
proc macro_diodes::report {} {
  variable near_pin
  variable near_sink
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set served [served $block]
  set worst [dict create pin 0.0 sink 0.0]
  set limit [dict create pin $near_pin sink $near_sink]
  set missing {}
  foreach target [targets $block] {
    lassign $target kind iterm x y
    set name [pin_name $iterm]
    set key [[$iterm getNet] getName]|$name
    if {![dict exists $served $key]} {
      lappend missing "$name (none)"
      continue
    }
    lassign [dict get $served $key] dx dy
    set distance [expr {hypot($x - $dx, $y - $dy) / $dbu}]
    dict set worst $kind [expr {max([dict get $worst $kind], $distance)}]
    if {$distance > [dict get $limit $kind]} {
      lappend missing [format "%s (%.1f um)" $name $distance]
    }
  }
  puts [format "macro_diodes: farthest diode %.1f um from its macro input (limit %.0f), %.1f um from its cell on a macro output (limit %.0f), %d pins without one within the limit" \
    [dict get $worst pin] $near_pin [dict get $worst sink] $near_sink [llength $missing]]
  if {[llength $missing] > 0} {
    error "macro_diodes: [llength $missing] pins without a diode: [lrange $missing 0 9]"
  }
}

# The resizer counts each diode as a load against the cells' fanout limit of
# 8, which sign-off does not, so a net into eight macro pins would be split
# for its own diodes. While repair_design runs, every net that carries a
# macro diode and more than 8 inputs is held untouchable (on 1), and it is
# released afterwards (on 0). Returns the number of nets.
proc macro_diodes::hold_wide_nets {on} {
  variable diode_master
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $diode_master} continue
    if {[odb::dbStringProperty_find $inst macro_pin] eq "NULL"} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads <= 8} continue
    $net setDoNotTouch $on
    incr held
  }
  puts "macro_diodes: [expr {$on ? "held" : "released"}] $held nets with macro diodes and over 8 inputs"
  return $held
}
