# CLOCKS
create_clock -name clk -period 11.764 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# MODE
# Functional operation holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl

# SAMPLE STREAM
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4.2 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# LLR LINK
set_input_delay {*}$core_edge -max 5.9 [get_ports llr_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_edge -max 5.9 [get_ports {llr_valid llr_data* llr_chan* llr_carrier*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {llr_valid llr_data* llr_chan* llr_carrier*}]

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 9.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# CLK AND PCLK CROSSINGS
# The request enters clk through a two-flop synchronizer, and the held
# address, data and direction stay unchanged until the acknowledge falls. The
# bound keeps them well inside the two clk edges that the request takes.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no pair of edges gives a hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the core reset state enter pclk through two-flop
# synchronizers, and the response is held with the acknowledge. The bound
# keeps them well inside the two pclk edges that the acknowledge takes.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so no pair of edges gives a hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so only their spread to the reset pins is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset pin has no clock of its own, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n presetn}]
