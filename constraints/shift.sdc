# CLOCKS
# The tester shifts both domains at 100 MHz from one root.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# The 40 ps of skew that the chip allows between the two clock pins holds in
# test too, and chains that change domain at a lockup latch see it.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 70
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 70
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 48

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# SCAN ENABLE
# Shift mode is defined by scan_en held high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# CORE PORTS
set core_inputs [get_ports {west_data* west_valid west_start west_carrier* north_ready scan_in*}]
set core_outputs [get_ports {east_data* east_valid east_start east_carrier* north_data* north_valid north_last
    north_exponent* north_group* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI PORTS
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# Both resets are asserted asynchronously and reach only the first two flops
# of their synchronizer. The bound keeps that wire short, and removal is not
# checked because the synchronizer resolves a release near the clock edge.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n axi_rst_n}] ;# asynchronous reset, bounded wire only
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}] ;# asynchronous reset release is synchronized
