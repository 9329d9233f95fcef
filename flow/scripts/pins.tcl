source [file dirname [info script]]/setup.tcl
open_stage 2_1_scan
set block [ord::get_db_block]

# Ports of one interface, in name order and then bit order.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      regsub {\[.*} $name {} base
      if {[string match $pattern $base]} {
        regexp {\[(\d+)\]} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend names [list $base $bit $name]
        unset bit
      }
    }
    if {$names eq {}} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $names]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Ports along an upright edge at x, from y upwards, on Metal3 tracks.
proc place_upright {ports x y pitch} {
  foreach port $ports {
    set track [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $port -layer Metal3 -location [list $x $track] -pin_size {0.6 0.3}
    set y [expr {$y + $pitch}]
  }
}

# Ports along a level edge at y, from x eastwards, on Metal2 tracks.
proc place_level {ports x y pitch} {
  foreach port $ports {
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $port -layer Metal2 -location [list $track $y] -pin_size {0.3 0.6}
    set x [expr {$x + $pitch}]
  }
}

# SAMPLE STREAM, CLOCK AND RESET
# On the notch's west edge, level with the threshold and mask pins where the
# blanker and the input registers sit.
place_upright [ports_of {smp_valid smp_start smp_chan smp_i smp_q}] 2459.7 140 4.2
place_upright [ports_of {rst_n clk}] 2459.7 332 12.6

# LLR LINK
# North edge between the estimate macro and bank1, above the demapper and the
# output FIFO.
place_level [ports_of {llr_valid llr_ready llr_chan llr_carrier llr_data}] 2556 2459.7 7.68

# APB, SCAN AND THEIR CLOCK AND RESET
# West end of the central channel between ring2 and the north row of macros.
place_upright [ports_of {presetn pclk apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] 0.3 890 5.88
place_upright [ports_of {scan_en test_mode scan_in scan_out}] 0.3 1490 5.88

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $out_dir/2_2_pins.odb
