source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 4_cts {slow fast}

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
repair_timing -setup
set buffers_before_hold [buffer_count]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[buffer_count] - $buffers_before_hold}]

# FORWARDING INPUTS
# Repair pads each west input at the tree and again here, and ends with
# more delay than FF hold needs. Its cells come out again, largest first,
# as long as the input keeps the repair margin and a guard for the step to
# extracted wires.
set block [ord::get_db_block]
set forward_removed 0
set forward_worst ""
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match west_* $port]} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay min -scenes fast -from [get_ports $port]] 0]
    set slack [get_property $path slack]
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} $pin -> name] && $previous ne ""} {
            lappend cells [list $name [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell name delay
        if {$slack - $delay >= $hold_margin + $forward_hold_guard} {
            remove_buffers [get_cells $name]
            set slack [expr {$slack - $delay}]
            incr forward_removed
        }
    }
    set slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -from [get_ports $port]] 0] slack]
    if {$forward_worst eq "" || $slack < $forward_worst} {
        set forward_worst $slack
    }
}
puts [format "forwarding inputs: %d hold cells removed, worst FF hold slack %.1f ps" $forward_removed $forward_worst]
if {$forward_worst < $hold_margin} {
    error "a west input keeps only $forward_worst ps of hold slack at FF"
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
save_stage 5_1_global_route
write_stage_report 5_1_global_route [list hold_buffers $hold_buffers forward_cells_removed $forward_removed overflow 0]
