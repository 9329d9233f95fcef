source [file dirname [info script]]/setup.tcl
read_corners
open_stage 1_2_macros

# SCAN FLOPS
# Flops are swapped for their scan twins before the grid is built, since
# scan_replace stops on this kit once a grid exists. Chains are stitched
# after global placement.
scan_replace

write_db $out_dir/2_1_scan.odb
