# MODE
# The flow repairs one set of constraints. The functional ones are taken with
# scan_en and test_mode left free, so that hold repair after the tree also
# covers the shift paths between chained flops, which sign-off times in the
# shift mode.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# SCAN PORTS
# Only their hold is constrained here. Their setup budget belongs to the
# 25 MHz shift clock and is checked in the shift mode.
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
set_load 0.020 [get_ports scan_out*]
