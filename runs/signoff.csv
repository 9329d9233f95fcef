name,figure,value
drayton_amdem,bench_symbol_cycles,16007
drayton_amdem,cell_area_um2,1.25553e+06
drayton_amdem,core_area_um2,8.5115e+06
drayton_amdem,die_area_um2,8.64e+06
drayton_amdem,excepted_endpoints,1906
drayton_amdem,exceptions,16
drayton_amdem,hold_slack_ns,0.012964
drayton_amdem,max_delays_ns,10
drayton_amdem,period_ns,11.764
drayton_amdem,power_mw,45.8811
drayton_amdem,setup_slack_ns,0.46231
drayton_amdem,synth_cells,121385
drayton_amdem,timed_endpoints,39658
drayton_amdem,wire_length_um,4.40544e+06
