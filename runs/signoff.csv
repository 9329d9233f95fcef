name,figure,value
drayton_amdem,bench_symbol_cycles,16293
drayton_amdem,cell_area_um2,1.44731e+06
drayton_amdem,core_area_um2,8.94685e+06
drayton_amdem,die_area_um2,9.0774e+06
drayton_amdem,excepted_endpoints,1954
drayton_amdem,exceptions,16
drayton_amdem,hold_slack_ns,0.014046
drayton_amdem,max_delays_ns,10
drayton_amdem,period_ns,11.764
drayton_amdem,power_mw,53.7056
drayton_amdem,setup_slack_ns,0.148592
drayton_amdem,synth_cells,143779
drayton_amdem,timed_endpoints,43414
drayton_amdem,wire_length_um,5.12768e+06
