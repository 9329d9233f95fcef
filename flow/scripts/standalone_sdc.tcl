source [file dirname [info script]]/setup.tcl
set sdc_corner $::env(VIEWS_CORNER)
set sdc_mode $::env(VIEWS_MODE)
set sdc_files $::env(VIEWS_SDC)
set sdc_output $::env(VIEWS_OUTPUT)

# LIBRARIES
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $sdc_corner] cell_lib sram_lib
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_lib.lib
}

# LAYOUT, PARASITICS, CONSTRAINTS
# As the flow's corner timing reads them, so that the clock arrivals below
# are the ones that the block was closed on.
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# at_mean_arrival hands each budget the clock pin of the register nearest the
# clock's mean arrival as its reference pin. OpenSTA counts a -max delay from
# that pin's late arrival and a -min delay from its early one, derates
# included, so these two figures and not the mean turn a budget into a delay
# from the clock port.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock_name pin_name
  if {[dict exists $references $clock_name] && [dict get $references $clock_name pin] ne $pin_name} {
    error "standalone_sdc: $clock_name has two reference registers, [dict get $references $clock_name pin] and $pin_name"
  }
  set pin $::clock_arrival::chosen($key)
  dict set references $clock_name [dict create \
    pin $pin_name \
    mean [mean_clock_arrival $clock_name] \
    late [get_property $pin arrival_max_rise] \
    early [get_property $pin arrival_min_rise]]
}
dict for {clock_name reference} $references {
  dict with reference {
    puts [format "standalone_sdc: %s mean %.4f, reference %s late %.4f early %.4f" \
      $clock_name $mean $pin $late $early]
  }
}

# TEXT
# Words at the outer level, so that a bracketed or braced argument stays one.
proc split_words {line} {
  set words {}
  set word ""
  set depth 0
  foreach char [split $line ""] {
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    if {$char eq "\[" || $char eq "\{"} { incr depth }
    if {$char eq "\]" || $char eq "\}"} { incr depth -1 }
    append word $char
  }
  if {$word ne ""} { lappend words $word }
  return $words
}

set lines {}
set values {}
set edges {}
set settings {}
set read_files {}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups}
# A later setting with the same options and objects replaces the earlier one
# in place, as revision B's constraints do with revision A's limits.
set replaceable {set_clock_uncertainty set_max_transition set_load set_driving_cell set_case_analysis set_timing_derate}

proc substitute {text where} {
  global values
  set matches [regexp -all -indices -inline -- {\$(\w+)} $text]
  foreach {group whole} [lreverse $matches] {
    set name [string range $text {*}$group]
    if {![dict exists $values $name]} {
      error "standalone_sdc: $where: \$$name has no value that a standalone SDC can hold"
    }
    set text [string replace $text {*}$whole [dict get $values $name]]
  }
  return $text
}

proc budget {command words where} {
  global references
  set clock_name ""
  set kept {}
  foreach word $words {
    if {[regexp {^\{\*\}\$(\w+)$} $word -> name] && [dict exists $::edges $name]} {
      set clock_name [dict get $::edges $name]
      lappend kept -clock $clock_name
    } else {
      lappend kept $word
    }
  }
  if {$clock_name eq ""} { return $kept }
  if {$command ni {set_input_delay set_output_delay}} {
    error "standalone_sdc: $where: a mean clock arrival outside an input or output delay"
  }
  set side [lsearch -all -inline -regexp $kept {^-(max|min)$}]
  if {[llength $side] != 1} {
    error "standalone_sdc: $where: give -max or -min, not [llength $side] of them"
  }
  set index [expr {[lsearch -exact $kept $side] + 1}]
  set delay [lindex $kept $index]
  if {![string is double -strict $delay]} {
    error "standalone_sdc: $where: $side is followed by '$delay', not a number"
  }
  set arrival [dict get $references $clock_name [expr {$side eq "-max" ? "late" : "early"}]]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  return [lreplace $kept $index $index [format %.3f [expr {$delay + $sign * $arrival}]]]
}

proc transcribe {path} {
  global lines values edges settings read_files exceptions replaceable
  lappend read_files $path
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set where "$path line $number"
    set line [string trimright $line]
    if {$line eq "" || [string match "#*" [string trimleft $line]]} {
      lappend lines $line
      continue
    }
    set words [split_words $line]
    set command [lindex $words 0]

    # Sign-off's procedures are resolved here, a project file is taken in.
    if {$command eq "source"} {
      set sourced [lindex $words 1]
      if {[file pathtype $sourced] eq "relative"} {
        lappend lines ""
        transcribe $sourced
        lappend lines ""
      }
      continue
    }
    if {$command eq "set" && [llength $words] == 3} {
      lassign $words -> name value
      if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock_name]} {
        dict set edges $name $clock_name
      } else {
        dict set values $name [substitute $value $where]
      }
      continue
    }
    if {$command in {proc set unset}} {
      error "standalone_sdc: $where: '$command' has no place in a standalone SDC"
    }

    set words [budget $command $words $where]
    set words [lmap word $words { substitute $word $where }]
    set text [join $words " "]
    if {[regexp {\$|at_mean_arrival|mean_clock_arrival} $text]} {
      error "standalone_sdc: $where: cannot resolve '$line'"
    }
    if {$command in $exceptions && ![string match "#*" [lindex $lines end]]} {
      error "standalone_sdc: $where: exception without a reason above it"
    }
    if {$command in $replaceable} {
      set key [lsearch -all -inline -not -regexp $words {^-?[0-9.]+$}]
      if {[dict exists $settings $key]} {
        lset lines [dict get $settings $key] $text
        continue
      }
      dict set settings $key [llength $lines]
    }
    lappend lines $text
  }
  close $file
}

foreach sdc $sdc_files {
  transcribe $sdc
  lappend lines ""
}

# GROUPS
# Groups are the runs of lines between blank lines. One left with comments
# only, after its settings moved or its variables were resolved, is dropped.
# The clocks are propagated at the end of the group that creates them.
set groups {}
set group {}
set propagated 0
foreach line [concat $lines [list ""]] {
  if {$line ne ""} {
    lappend group $line
    continue
  }
  if {[llength [lsearch -all -inline -not -glob $group "#*"]]} {
    if {!$propagated && [llength [lsearch -all -inline -glob $group "create_clock *"]]} {
      lappend group "# The tree is built, so the clocks are propagated." "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    lappend groups [join $group \n]
  }
  set group {}
}
if {!$propagated} {
  error "standalone_sdc: $sdc_files create no clock"
}

# HEADER
set corner_names {slow "slow corner (1.08 V, 125 C)" fast "fast corner (1.32 V, -40 C, SRAMs at -55 C)"}
set header [list \
  "# Standalone constraints of drayton_amdem, $sdc_mode mode, [dict get $corner_names $sdc_corner]." \
  "# Generated by flow/scripts/standalone_sdc.tcl from" \
  "#   [join $read_files {, }]" \
  "# on $::env(VIEWS_ODB) with $::env(VIEWS_SPEF)." \
  "# Regenerate it rather than edit it." \
  "#" \
  "# Port budgets count from the clock at the block's registers. Here they are" \
  "# delays from the clock port, with the reference register's arrival at this" \
  "# corner added to input delays and taken from output delays: its late" \
  "# arrival for -max, its early one for -min."]
dict for {clock_name reference} $references {
  dict with reference {
    lappend header [format "#   %s: mean %.3f ns, reference %s, late %.3f ns, early %.3f ns" \
      $clock_name $mean $pin $late $early]
  }
}

set file [open $sdc_output.tmp w]
puts $file "[join $header \n]\n"
puts $file [join $groups \n\n]
close $file

# SAME SLACK
# Every budget line is applied to the session in place of its original. For
# each, the worst path through its first port that has one must keep its
# slack to 3 ps.
set budget_lines [lsearch -all -inline -regexp [split [join $groups \n] \n] {^set_(input|output)_delay }]
set probes {}
foreach line $budget_lines {
  regexp {^set_(input|output)_delay .*-(max|min) } $line -> direction side
  if {$direction eq "input"} {
    set near -from
    set far -to
    set far_property endpoint
  } else {
    set near -to
    set far -from
    set far_property startpoint
  }
  foreach port [subst [lindex [split_words $line] end]] {
    set path_ends [find_timing_paths $near $port -path_delay $side]
    if {![llength $path_ends]} continue
    set path_end [lindex $path_ends 0]
    lappend probes [list $line $port $near $far [get_property $path_end $far_property] $side [get_property $path_end slack]]
    break
  }
}
if {![llength $probes]} {
  error "standalone_sdc: no budget line has a timed path"
}

foreach line $budget_lines {
  uplevel #0 $line
}
set worst 0.0
foreach probe $probes {
  lassign $probe line port near far far_pin side original
  set path_ends [find_timing_paths $near $port $far $far_pin -path_delay $side]
  if {![llength $path_ends]} {
    error "standalone_sdc: the path $near [get_full_name $port] $far [get_full_name $far_pin] is gone under '$line'"
  }
  set standalone [get_property [lindex $path_ends 0] slack]
  set difference [expr {$standalone - $original}]
  set worst [expr {max($worst, abs($difference))}]
  puts [format "standalone_sdc: %s %s %s %s %s, slack original %.4f standalone %.4f difference %+.4f" \
    $side $near [get_full_name $port] $far [get_full_name $far_pin] $original $standalone $difference]
}
if {$worst > 0.003} {
  error "standalone_sdc: a budget line moves a slack by [format %.4f $worst] ns"
}

file rename -force $sdc_output.tmp $sdc_output
puts "standalone_sdc: $sdc_output, [llength $probes] of [llength $budget_lines] budget lines held to their slack within [format %.4f $worst] ns"
