source [file dirname [info script]]/setup.tcl

# LIBRARIES AND NETLIST
read_corners
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $::env(PNR_NETLIST)
link_design drayton_amdem

# ABC BUFFERS
# ABC leaves about one buffer for every logic cell. They go before the first
# placement, and repair puts back those that the wires need.
remove_buffers

# OUTLINE
# An L of 3690 x 2460 um with the southeast 1230 x 1476 um notched for the
# channelizer. The die is the L itself, since every stage up to placement
# takes the polygon, so the notch has no rows and needs no blockages. The core
# stands about 10 um inside every edge, rounded to whole sites (0.48 um) and
# rows (3.78 um).
set die_outline {
  0 0   2460 0   2460 1476   3690 1476   3690 2460   0 2460
}
set core_outline {
  10.08 11.34   2449.92 11.34   2449.92 1489.32   3679.68 1489.32
  3679.68 2449.44   10.08 2449.44
}
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

source [file dirname [info script]]/tracks.tcl

write_db $out_dir/1_1_floorplan.odb
