source [file dirname [info script]]/setup.tcl
open_stage $::env(EXTRACT_STAGE)

# EXTRACTION
# Run in a session of its own, because extraction rewrites the wires of the
# database that it reads, which the router then refuses (DRT-1010).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$::env(EXTRACT_STAGE).spef
write_corner_spefs $::env(EXTRACT_STAGE)
