# SCAN PORTS IN FUNCTIONAL MODE
# The tester's pins stay connected while the block runs. scan_en holds the
# scan inputs off the flops, and each scan output follows the last flop of
# its chain, so both get the budget of the other core-clock ports.
# Chain 7 shifts on pclk, so its ports count from pclk.
set scan_edge [at_mean_arrival clk]
set scan_apb_edge [at_mean_arrival pclk]
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$scan_edge -max 5.9 $scan_clk_inputs
set_input_delay {*}$scan_edge -min 0.0 $scan_clk_inputs
set_output_delay {*}$scan_edge -max 5.9 $scan_clk_outputs
set_output_delay {*}$scan_edge -min 0.0 $scan_clk_outputs
set_input_delay {*}$scan_apb_edge -max 5.9 [get_ports {scan_in[7]}]
set_input_delay {*}$scan_apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$scan_apb_edge -max 5.9 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_apb_edge -min 0.0 [get_ports {scan_out[7]}]
set_load 0.020 [get_ports scan_out*]
