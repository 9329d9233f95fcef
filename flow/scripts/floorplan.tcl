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
# An L of 3300 x 2200 um with the southeast 1100 x 1320 um notched for the
# channelizer. The die is the L itself, since every stage up to placement
# takes the polygon, so the notch has no rows and needs no blockages. The core
# stands about 10 um inside every edge, rounded to whole sites (0.48 um) and
# rows (3.78 um).
set die_outline {
  0 0   2200 0   2200 1320   3300 1320   3300 2200   0 2200
}
set core_outline {
  10.08 11.34   2190.24 11.34   2190.24 1330.56   3289.92 1330.56
  3289.92 2188.62   10.08 2188.62
}
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline

source [file dirname [info script]]/tracks.tcl

write_db $out_dir/1_1_floorplan.odb
