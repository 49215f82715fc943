name,figure,value
zfw,bench_carrier_cycles,82178
zfw,cell_area_um2,8135.98
zfw,core_area_um2,17013.1
zfw,die_area_um2,17662.1
zfw,excepted_endpoints,16
zfw,exceptions,6
zfw,hold_slack_ns,0.009164
zfw,max_delays_ns,0.5
zfw,period_ns,1.01725
zfw,power_mw,52.3302
zfw,setup_slack_ns,0.062319
zfw,synth_cells,43037
zfw,timed_endpoints,46070
zfw,wire_length_um,269602
