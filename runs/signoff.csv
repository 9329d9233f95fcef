name,figure,value
drayton_amdem,bench_symbol_cycles,16301
drayton_amdem,cell_area_um2,1.49882e+06
drayton_amdem,core_area_um2,8.94685e+06
drayton_amdem,die_area_um2,9.0774e+06
drayton_amdem,excepted_endpoints,2590
drayton_amdem,exceptions,16
drayton_amdem,hold_slack_ns,0.026496
drayton_amdem,max_delays_ns,10
drayton_amdem,period_ns,11.764
drayton_amdem,power_mw,44.7816
drayton_amdem,setup_slack_ns,0.250387
drayton_amdem,synth_cells,130410
drayton_amdem,timed_endpoints,44710
drayton_amdem,wire_length_um,5.14563e+06
drayton_amdem_counter_fix,bench_symbol_cycles,16297
drayton_amdem_counter_fix,cell_area_um2,1.38293e+06
drayton_amdem_counter_fix,changed_cells,0
drayton_amdem_counter_fix,core_area_um2,8.94685e+06
drayton_amdem_counter_fix,die_area_um2,9.0774e+06
drayton_amdem_counter_fix,excepted_endpoints,1970
drayton_amdem_counter_fix,exceptions,16
drayton_amdem_counter_fix,hold_slack_ns,0.028801
drayton_amdem_counter_fix,max_delays_ns,10
drayton_amdem_counter_fix,period_ns,11.764
drayton_amdem_counter_fix,power_mw,41.8181
drayton_amdem_counter_fix,setup_slack_ns,0.335056
drayton_amdem_counter_fix,synth_cells,125082
drayton_amdem_counter_fix,timed_endpoints,41586
drayton_amdem_counter_fix,wire_length_um,4.70248e+06
drayton_amdem_revb,bench_symbol_cycles,16301
drayton_amdem_revb,cell_area_um2,1.50053e+06
drayton_amdem_revb,changed_cells,259
drayton_amdem_revb,core_area_um2,8.94685e+06
drayton_amdem_revb,die_area_um2,9.0774e+06
drayton_amdem_revb,excepted_endpoints,2590
drayton_amdem_revb,exceptions,16
drayton_amdem_revb,hold_slack_ns,0.016333
drayton_amdem_revb,max_delays_ns,10
drayton_amdem_revb,period_ns,11.764
drayton_amdem_revb,power_mw,44.798
drayton_amdem_revb,setup_slack_ns,0.054625
drayton_amdem_revb,synth_cells,130410
drayton_amdem_revb,timed_endpoints,44710
drayton_amdem_revb,wire_length_um,5.1509e+06
drayton_amdem_revb_counter_fix,bench_symbol_cycles,16297
drayton_amdem_revb_counter_fix,cell_area_um2,1.38513e+06
drayton_amdem_revb_counter_fix,changed_cells,0
drayton_amdem_revb_counter_fix,core_area_um2,8.94685e+06
drayton_amdem_revb_counter_fix,die_area_um2,9.0774e+06
drayton_amdem_revb_counter_fix,excepted_endpoints,1970
drayton_amdem_revb_counter_fix,exceptions,16
drayton_amdem_revb_counter_fix,hold_slack_ns,0.015373
drayton_amdem_revb_counter_fix,max_delays_ns,10
drayton_amdem_revb_counter_fix,period_ns,11.764
drayton_amdem_revb_counter_fix,power_mw,41.8308
drayton_amdem_revb_counter_fix,setup_slack_ns,0.589763
drayton_amdem_revb_counter_fix,synth_cells,125082
drayton_amdem_revb_counter_fix,timed_endpoints,41586
drayton_amdem_revb_counter_fix,wire_length_um,4.70594e+06
