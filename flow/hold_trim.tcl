source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 5_2_recover {slow fast}
add_sram_hold_margin
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_2_recover.spef
}

set block [ord::get_db_block]

# HOLD CELLS
# Hold repair works on estimated wires, and on the extracted wires many of
# its cells turn out to sit on paths that keep the margin and the guard at
# both corners without them. Such a cell comes out, unless its driver, which
# then takes its loads, has setup paths near the recovery floor. Cells on
# port paths stay, since their budgets were trimmed at FF alone before
# routing.
proc worst_through {pin corner} {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""} {
        return {}
    }
    set input_arrival ""
    set output_arrival ""
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "$cell/A"} {
            set input_arrival [get_property $point arrival]
        }
        if {$name eq "$cell/Y"} {
            set output_arrival [get_property $point arrival]
        }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
        return {}
    }
    return [list [get_property $path slack] [expr {$output_arrival - $input_arrival}] $end]
}

proc worst_slack {delay corner} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
        lappend hold_cells [$inst getName]
    }
}

set setup_before [worst_slack max slow]
set hold_before [dict create slow [worst_slack min slow] fast [worst_slack min fast]]

# Timing is not brought up to date on the merged nets until they are
# extracted again, so once a cell comes out, no other cell on a path to the
# same endpoint is judged in this pass.
global_route -start_incremental
set removed 0
set kept 0
set touched [dict create]
foreach name [lsort -dictionary $hold_cells] {
    set pin [get_pins $name/Y]
    set fits 1
    set ends {}
    foreach corner {slow fast} {
        set worst [worst_through $pin $corner]
        if {![llength $worst]} {
            set fits 0
            break
        }
        lassign $worst slack delay end
        lappend ends $end
        if {$slack - $delay < $hold_margin + $hold_trim_guard || [dict exists $touched $end]} {
            set fits 0
            break
        }
    }
    if {!$fits} {
        incr kept
        continue
    }
    set driver [net_driver [[[$block findInst $name] findITerm A] getNet]]
    if {$driver eq ""} {
        incr kept
        continue
    }
    set driver_slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$driver_slack ne "" && $driver_slack < $recover_setup_slack + $hold_trim_setup_guard} {
        incr kept
        continue
    }
    foreach end $ends {
        dict set touched $end 1
    }
    remove_buffers [get_cells $name]
    set net [$driver getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr removed
}
global_route -end_incremental -congestion_report_file $reports_dir/5_3_hold_trim_congestion.rpt
puts "hold trim: $removed of [llength $hold_cells] hold cells removed, $kept kept"

# DETAILED ROUTE AND FILL
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports_dir/5_3_hold_trim_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# CHECK
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/5_3_hold_trim.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_3_hold_trim.spef
}
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 > $reports_dir/5_3_hold_trim_paths.rpt
set setup_after [worst_slack max slow]
puts [format "setup at SS %.1f to %.1f ps" $setup_before $setup_after]
if {$setup_after < min($setup_before, $recover_setup_slack) - 0.5} {
    error "the hold trim lost setup slack at SS"
}
foreach corner {slow fast} {
    set before [dict get $hold_before $corner]
    set after [worst_slack min $corner]
    puts [format "hold at %s %.1f to %.1f ps" $corner $before $after]
    if {$after < min($before, $hold_margin) - 0.05} {
        error "the hold trim lost hold slack at $corner"
    }
}

save_stage 5_3_hold_trim
set violations 0
if {[file exists $reports_dir/5_3_hold_trim_drc.rpt]} {
    set channel [open $reports_dir/5_3_hold_trim_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_stage_report 5_3_hold_trim [list hold_cells_removed $removed router_violations $violations parasitics extracted]
