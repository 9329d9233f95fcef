source [file dirname [info script]]/setup.tcl
open_stage 2_2_pins
set block [ord::get_db_block]

# SUPPLY NETS
# The macros' array supply (VDDARRAY!) shares VDD with the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails run parallel to the Metal5 straps, so they reach Metal5 through
# narrow upright Metal4 straps. Stacked vias from Metal1 straight to
# TopMetal1 were tried first and are refused wherever a Metal5 strap lies
# near (PDN-0179). TopMetal1 straps run north-south over the whole outline
# and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 37.8 -offset 8.4 -spacing 1.2
# The first Metal5 pair lies in the 18.7 um strip of rows below the macros
# on the south edge (offset 6.3 um). With the pair at 17.8 um it crossed the
# halos of those macros, and the grid generator moved its pieces below them;
# two such pieces ended under a TopMetal1 VSS strap with 0.8 um of overlap,
# too little for a via (PDN-0110 at x 852 and 2364 um).
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 52.92 -offset 6.3 -spacing 1.58
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -spacing 6.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4, and the array supply covers only
# the upper 19 um of the shorter macros. Narrow Metal5 straps of each net every
# 15.12 um cross every pin of every macro and join TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 15.12 -offset 3.0 -spacing 6.36
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

file delete -force $out_dir/3_pdn_failed_vias.rpt
pdngen -failed_via_report $out_dir/3_pdn_failed_vias.rpt

# A via that the generator could not place stops the stage. The report is
# written only when there is one.
if {[file exists $out_dir/3_pdn_failed_vias.rpt] && [file size $out_dir/3_pdn_failed_vias.rpt] > 0} {
  error "pdn: vias left out, listed in 3_pdn_failed_vias.rpt"
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/3_pdn.odb
