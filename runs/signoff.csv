name,figure,value
drayton_amdem,bench_symbol_cycles,16297
drayton_amdem,cell_area_um2,1.34655e+06
drayton_amdem,core_area_um2,8.94685e+06
drayton_amdem,die_area_um2,9.0774e+06
drayton_amdem,excepted_endpoints,1968
drayton_amdem,exceptions,16
drayton_amdem,hold_slack_ns,0.017385
drayton_amdem,max_delays_ns,10
drayton_amdem,period_ns,11.764
drayton_amdem,power_mw,41.9164
drayton_amdem,setup_slack_ns,0.480389
drayton_amdem,synth_cells,125380
drayton_amdem,timed_endpoints,41585
drayton_amdem,wire_length_um,4.62154e+06
drayton_amdem_revb,bench_symbol_cycles,16297
drayton_amdem_revb,cell_area_um2,1.34799e+06
drayton_amdem_revb,changed_cells,214
drayton_amdem_revb,core_area_um2,8.94685e+06
drayton_amdem_revb,die_area_um2,9.0774e+06
drayton_amdem_revb,excepted_endpoints,1968
drayton_amdem_revb,exceptions,16
drayton_amdem_revb,hold_slack_ns,0.01462
drayton_amdem_revb,max_delays_ns,10
drayton_amdem_revb,period_ns,11.764
drayton_amdem_revb,power_mw,41.9225
drayton_amdem_revb,setup_slack_ns,0.48338
drayton_amdem_revb,synth_cells,125380
drayton_amdem_revb,timed_endpoints,41585
drayton_amdem_revb,wire_length_um,4.6231e+06
