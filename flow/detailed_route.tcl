source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 5_1_forward_trim {slow fast}

# DETAILED ROUTE
# Threads are pinned in the shared setup, so the route repeats exactly.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports_dir/5_route_drc.rpt -verbose 1

# FILL
# Every gap in the rows is filled, decap first where it fits. The taps stay.
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_route

# REPORTS
set violations 0
if {[file exists $reports_dir/5_route_drc.rpt]} {
    set channel [open $reports_dir/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
estimate_parasitics -global_routing
write_stage_report 5_route [list router_violations $violations]
