name,figure,value
zfw,bench_carrier_cycles,82184
zfw,cell_area_um2,8462.3
zfw,core_area_um2,17013.1
zfw,die_area_um2,17662.1
zfw,excepted_endpoints,16
zfw,exceptions,6
zfw,hold_slack_ns,0.008512
zfw,max_delays_ns,0.5
zfw,period_ns,1.01725
zfw,power_mw,50.3206
zfw,setup_slack_ns,0.067925
zfw,synth_cells,45136
zfw,timed_endpoints,47296
zfw,wire_length_um,285445
zfw-eco,bench_carrier_cycles,82184
zfw-eco,cell_area_um2,8462.3
zfw-eco,core_area_um2,17013.1
zfw-eco,die_area_um2,17662.1
zfw-eco,excepted_endpoints,16
zfw-eco,exceptions,6
zfw-eco,hold_slack_ns,0.008367
zfw-eco,max_delays_ns,0.5
zfw-eco,period_ns,1.01725
zfw-eco,power_mw,50.321
zfw-eco,setup_slack_ns,0.067677
zfw-eco,synth_cells,45202
zfw-eco,timed_endpoints,47302
zfw-eco,wire_length_um,285796
