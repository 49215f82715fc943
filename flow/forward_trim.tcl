source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The sign-off times each corner on its own and takes the port budgets from
# that corner's mean register arrival on its wires. Repair ran with both
# corners loaded, where the reference register is a compromise between them
# and was chosen before the wires were estimated, and it padded the west
# inputs for FF hold that the sign-off does not ask for. This stage loads
# FF alone, reads the constraints again on global-route wires, and takes
# those cells off.
set clock_tree_built 1
foreach file $fast_liberty_files {
    read_liberty $file
}
read_db $results_dir/5_1_global_route.odb
read_timing_setup
set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FORWARDING PORTS
# Hold cells come off, largest first, as long as the port keeps the repair
# margin and a guard for the step to extracted wires.
proc port_path {port} {
    if {[string match west_* $port]} {
        return [lindex [find_timing_paths -path_delay min -from [get_ports $port]] 0]
    }
    return [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
}

global_route -start_incremental
set removed [dict create west 0 east 0]
set worst [dict create west inf east inf]
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(west|east)_} $port -> side]} {
        continue
    }
    set path [port_path $port]
    set slack [get_property $path slack]
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> name] && $previous ne ""} {
            lappend cells [list $name [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell name delay
        if {$slack - $delay >= $hold_margin + $forward_hold_guard} {
            remove_buffers [get_cells $name]
            set slack [expr {$slack - $delay}]
            dict incr removed $side
        }
    }
}

# A port that repair with both corners loaded left under the margin at FF
# gets its cells here, where FF is timed alone.
set buffers_before_hold [buffer_count]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set added [expr {[buffer_count] - $buffers_before_hold}]

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_forward_trim_congestion.rpt

estimate_parasitics -global_routing
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(west|east)_} $port -> side]} {
        dict set worst $side [expr {min([dict get $worst $side], [get_property [port_path $port] slack])}]
    }
}
set report [open $reports_dir/5_1_forward_trim.rpt w]
puts $report [format "hold cells added at FF alone: %d" $added]
puts $report [format "%-6s %14s %22s" side cells_removed worst_ff_hold_ps]
foreach side {west east} {
    puts $report [format "%-6s %14d %22.1f" $side [dict get $removed $side] [dict get $worst $side]]
    if {[dict get $worst $side] < $hold_margin} {
        error "a $side port keeps only [dict get $worst $side] ps of hold slack at FF"
    }
}
close $report
save_stage 5_1_forward_trim
