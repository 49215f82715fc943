name,figure,value
zfw,bench_carrier_cycles,82184
zfw,cell_area_um2,8634.96
zfw,core_area_um2,17013.1
zfw,die_area_um2,17662.1
zfw,excepted_endpoints,16
zfw,exceptions,6
zfw,hold_slack_ns,0.008877
zfw,max_delays_ns,0.5
zfw,period_ns,1.01725
zfw,power_mw,35.7311
zfw,setup_slack_ns,0.173779
zfw,synth_cells,46263
zfw,timed_endpoints,47606
zfw,wire_length_um,288586
zfw-eco,bench_carrier_cycles,82184
zfw-eco,cell_area_um2,8634.96
zfw-eco,core_area_um2,17013.1
zfw-eco,die_area_um2,17662.1
zfw-eco,excepted_endpoints,16
zfw-eco,exceptions,6
zfw-eco,hold_slack_ns,0.008887
zfw-eco,max_delays_ns,0.5
zfw-eco,period_ns,1.01725
zfw-eco,power_mw,35.7234
zfw-eco,setup_slack_ns,0.173717
zfw-eco,synth_cells,46530
zfw-eco,timed_endpoints,47626
zfw-eco,wire_length_um,289397
zfw-framing,bench_carrier_cycles,82184
zfw-framing,cell_area_um2,8634.96
zfw-framing,core_area_um2,17013.1
zfw-framing,die_area_um2,17662.1
zfw-framing,excepted_endpoints,16
zfw-framing,exceptions,6
zfw-framing,hold_slack_ns,0.00888
zfw-framing,max_delays_ns,0.5
zfw-framing,period_ns,1.01725
zfw-framing,power_mw,35.7252
zfw-framing,setup_slack_ns,0.173671
zfw-framing,synth_cells,46628
zfw-framing,timed_endpoints,47626
zfw-framing,wire_length_um,289625
zfw_1106,bench_carrier_cycles,82184
zfw_1106,cell_area_um2,8634.96
zfw_1106,core_area_um2,17013.1
zfw_1106,die_area_um2,17662.1
zfw_1106,excepted_endpoints,16
zfw_1106,exceptions,6
zfw_1106,hold_slack_ns,0.008877
zfw_1106,max_delays_ns,0.5
zfw_1106,period_ns,0.90422
zfw_1106,power_mw,38.2364
zfw_1106,setup_slack_ns,0.060746
zfw_1106,synth_cells,46263
zfw_1106,timed_endpoints,47606
zfw_1106,wire_length_um,288586
zfw_1106-eco,bench_carrier_cycles,82184
zfw_1106-eco,cell_area_um2,8634.96
zfw_1106-eco,core_area_um2,17013.1
zfw_1106-eco,die_area_um2,17662.1
zfw_1106-eco,excepted_endpoints,16
zfw_1106-eco,exceptions,6
zfw_1106-eco,hold_slack_ns,0.008887
zfw_1106-eco,max_delays_ns,0.5
zfw_1106-eco,period_ns,0.90422
zfw_1106-eco,power_mw,38.2276
zfw_1106-eco,setup_slack_ns,0.060684
zfw_1106-eco,synth_cells,46530
zfw_1106-eco,timed_endpoints,47626
zfw_1106-eco,wire_length_um,289397
zfw_1106-framing,bench_carrier_cycles,82184
zfw_1106-framing,cell_area_um2,8634.96
zfw_1106-framing,core_area_um2,17013.1
zfw_1106-framing,die_area_um2,17662.1
zfw_1106-framing,excepted_endpoints,16
zfw_1106-framing,exceptions,6
zfw_1106-framing,hold_slack_ns,0.00888
zfw_1106-framing,max_delays_ns,0.5
zfw_1106-framing,period_ns,0.90422
zfw_1106-framing,power_mw,38.2297
zfw_1106-framing,setup_slack_ns,0.060638
zfw_1106-framing,synth_cells,46628
zfw_1106-framing,timed_endpoints,47626
zfw_1106-framing,wire_length_um,289625
