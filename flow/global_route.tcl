source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 4_cts {slow fast}
add_sram_hold_margin

# GLOBAL ROUTE
# Without -allow_congestion the route fails on any overflow that is left.
set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -verbose -congestion_report_file $reports_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
puts "on global routes, before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Routes of the cells that repair changes are updated at the end of the
# session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
set buffers_before_hold [buffer_count]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set hold_buffers [expr {[buffer_count] - $buffers_before_hold}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
save_stage 5_1_global_route
write_stage_report 5_1_global_route [list hold_buffers $hold_buffers overflow 0]
