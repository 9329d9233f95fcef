# CLOCKS
# The tester drives both clock ports with the same 25 MHz shift clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# MODE
# Scan shift with the reset synchronizers bypassed, so that both resets reach
# the flops straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.2 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports smp_*]
set_load 0.020 [get_ports llr_*]
set_load 0.020 [get_ports apb_*]
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
# The neighbours keep their functional budgets while the tester shifts.
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4.2 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]
set_input_delay {*}$core_edge -max 5.9 [get_ports llr_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_edge -max 5.9 [get_ports {llr_valid llr_data* llr_chan* llr_carrier*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {llr_valid llr_data* llr_chan* llr_carrier*}]

set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. Each chain's ports count
# from its own clock's mean arrival, since the two trees differ by about
# 2.5 ns at the slow corner and chain 7 timed against clk missed output hold
# by 1.26 ns.
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $clk_chains
set_input_delay {*}$core_edge -min 0.0 $clk_chains
set_output_delay {*}$core_edge -max 10.0 $clk_outputs
set_output_delay {*}$core_edge -min 0.0 $clk_outputs
set_input_delay {*}$apb_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# CLK AND PCLK CROSSINGS
# Chains never mix the two clocks, so the paths between their registers are
# the functional crossings, which carry nothing while the flops shift. They
# keep the bound of the functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
# The two trees are not balanced against each other, and these paths carry
# nothing during shift.
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
# Chains never mix the two clocks, so the paths from clk to pclk registers
# are functional crossings too, bounded as in the functional mode.
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
# The two trees are not balanced against each other, and these paths carry
# nothing during shift.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]

# RESETS
# Test mode takes both resets straight from their pins, and the tester holds
# them released while it shifts, so only their spread to the reset pins is
# bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset pin has no clock of its own, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
