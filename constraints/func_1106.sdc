# CLOCKS
# Both clocks come from one root and rise together on every AXI edge, so
# paths between them are timed as ordinary related paths.
create_clock -name core_clk -period 904.22 [get_ports core_clk]
create_clock -name axi_clk -period 1808.44 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# The chip may deliver the two clock pins with up to 40 ps of skew that the
# block's trees do not share, so paths between the domains carry it on top.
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
# The flow leaves scan_en free, so that the layout repairs hold on the shift
# paths as well. Sign-off sets SCAN_EN and holds it at 0 in this mode.
if {[info exists ::SCAN_EN]} {
    set_case_analysis $::SCAN_EN [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set east_outputs [get_ports {east_data* east_valid east_start east_carrier*}]
set north_outputs [get_ports {north_data* north_valid north_last north_exponent* north_group*}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set_load 4 $east_outputs
set_load 10 $north_outputs
set_load 6 $axi_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# WEST AND EAST
# The negative minimum leaves each instance of an abutted pair its own hold margin.
set_input_delay {*}$core -max 400 [get_ports {west_data* west_valid west_start west_carrier*}]
set_input_delay {*}$core -min -40 [get_ports {west_data* west_valid west_start west_carrier*}]
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min -40 $east_outputs

# NORTH
set_input_delay {*}$core -max 560 [get_ports north_ready]
set_input_delay {*}$core -min 0 [get_ports north_ready]
set_output_delay {*}$core -max 560 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# SOUTH AXI
set_input_delay {*}$axi -max 1017 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1017 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asserted asynchronously and reach only the first two flops
# of their synchronizer. The bound keeps that wire short, and removal is not
# checked because the synchronizer resolves a release near the clock edge.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 500 -from [get_ports {core_rst_n axi_rst_n}] ;# asynchronous reset, bounded wire only
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}] ;# asynchronous reset release is synchronized
