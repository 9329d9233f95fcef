# Fault run of the diode placement check (flow/scripts/macro_diodes.tcl):
# on the clock tree stage's database, diodes are inserted and legalized, the
# check must pass, and after one diode is removed and another moved 200 um
# it must fail on both pins.
source [file dirname [info script]]/setup.tcl
open_stage 6_cts
source [file dirname [info script]]/macro_diodes.tcl
macro_diodes::insert
detailed_placement
macro_diodes::report
set block [ord::get_db_block]
set removed [$block findInst macro_diode_17]
set moved [$block findInst macro_diode_400]
if {$removed eq "NULL" || $moved eq "NULL"} { error "macro_diodes_fault: diodes 17 and 400 not found" }
odb::dbInst_destroy $removed
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
if {![catch {macro_diodes::report} message]} {
  error "macro_diodes_fault: the check passed with a diode removed and one moved"
}
puts "macro_diodes_fault: $message"
if {![regexp {: 2 pins without a diode:} $message]} {
  error "macro_diodes_fault: expected 2 pins, got: $message"
}
puts "macro_diodes_fault: caught"
