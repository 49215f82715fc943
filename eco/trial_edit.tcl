source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# The base is read from its own folder, and the trial writes into the results
# folder that the make include gives.
set base_dir $::env(TRIAL_BASE)

# The make include pins the thread count, below the shared setting.
set_thread_count $::env(TRIAL_THREADS)

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The clock buffer that drives the flop's leaf net.
proc leaf_buffer {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc worst_slack {paths} {
    set worst inf
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc worst_slack_to {pin delay corner} {
    return [worst_slack [find_timing_paths -path_delay $delay -scenes $corner -to $pin -group_path_count 1]]
}

proc worst_slack_through {pin delay corner} {
    return [worst_slack [find_timing_paths -path_delay $delay -scenes $corner -through $pin -group_path_count 1]]
}

# Copies a SPEF without the nets named, so that reading it back leaves
# their estimates in place.
proc copy_spef_without {source target names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set skipped [dict create]
    set input [open $source]
    set output [open $target w]
    set skipping 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $wanted [string map {\\ {}} $name]]} {
            dict set skipped $index 1
        } elseif {[regexp {^\*D_NET (\S+)} $line -> index] && [dict exists $skipped $index]} {
            set skipping 1
        }
        if {!$skipping} {
            puts $output $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $input
    close $output
    if {[dict size $skipped] != [llength $names]} {
        error "$source names [dict size $skipped] of the nets $names"
    }
}

# WIRING
# The spare flop's D and the hold cells' inputs leave the low tie, and the
# chain runs from the source's net through the hold cells to D. The cells and
# the tie net are dont_touch, so that is lifted for the edit only.
proc set_dont_touch_on {objects value} {
    foreach object $objects {
        $object setDoNotTouch $value
    }
}

proc wire_spare {flop chain source_net low} {
    set block [ord::get_db_block]
    set_dont_touch_on [concat [list $flop $low] $chain] 0
    set created {}
    set net $source_net
    foreach cell $chain {
        set input [$cell findITerm A]
        $input disconnect
        $input connect $net
        set net [odb::dbNet_create $block [$cell getName]_output]
        [$cell findITerm Y] connect $net
        lappend created $net
    }
    set data [$flop findITerm D]
    $data disconnect
    $data connect $net
    set_dont_touch_on [concat [list $flop $low] $chain] 1
    return $created
}

proc unwire_spare {flop chain low created} {
    set_dont_touch_on [concat [list $flop $low] $chain] 0
    set data [$flop findITerm D]
    $data disconnect
    $data connect $low
    foreach cell $chain {
        set input [$cell findITerm A]
        $input disconnect
        $input connect $low
        [$cell findITerm Y] disconnect
    }
    foreach net $created {
        odb::dbNet_destroy $net
    }
    set_dont_touch_on [concat [list $flop $low] $chain] 1
}

set clock_tree_built 1
read_libraries {slow fast}
read_db $base_dir/6_final.odb
read_timing_setup
foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
}

set block [ord::get_db_block]

# CANDIDATES
# Spare flops of core_clk clusters, and functional scan flops of core_clk
# that are neither spares nor forwarding flops.
set forwarding {}
foreach bterm [$block getBTerms] {
    if {[string match west_* [$bterm getName]]} {
        lappend forwarding [capture_flop [$bterm getName] 8]
        lappend forwarding [launch_flop [string map {west_ east_} [$bterm getName]] 8]
    }
}

set spares {}
foreach cluster $spare_clusters {
    lassign $cluster name -> -> clock
    if {$clock eq "core_clk"} {
        set flop [$block findInst spare_${name}_flop]
        if {$flop eq "NULL"} {
            error "cluster $name has no spare flop"
        }
        lappend spares [list $name $flop]
    }
}

set sources {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[lsearch -exact $forwarding $inst] >= 0 || [[$inst findITerm QN] getNet] eq "NULL"} {
        continue
    }
    lappend sources $inst
}

# PAIR
# Every pair 10 to 25 um apart whose flops hang on leaves of different clock
# buffers. A gated source comes first, then the latest capture against the
# launch at FF, which is the worst case for hold, then the names. The source
# must keep setup slack at SS for the load of the new wire.
set pair_distance_min 10.0
set pair_distance_max 25.0
set source_setup_guard 50.0
set pairs {}
foreach spare $spares {
    lassign $spare name flop
    lassign [inst_centre $flop] spare_x spare_y
    set spare_leaf [leaf_buffer $flop]
    set capture [pin_arrival [get_pins [$flop getName]/CLK] core_clk fast]
    foreach source $sources {
        lassign [inst_centre $source] x y
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$distance < $pair_distance_min || $distance > $pair_distance_max} {
            continue
        }
        if {[leaf_buffer $source] eq $spare_leaf} {
            continue
        }
        set launch [pin_arrival [get_pins [$source getName]/CLK] core_clk fast]
        if {$launch eq "" || [pin_arrival [get_pins [$source getName]/CLK] core_clk slow] eq ""} {
            continue
        }
        lappend pairs [list $name $flop $source $distance [is_gated $source] [expr {$capture - $launch}]]
    }
}
if {![llength $pairs]} {
    error "no functional flop of core_clk lies $pair_distance_min to $pair_distance_max um from a spare flop on another leaf"
}

proc compare_pairs {first second} {
    foreach index {4 5} {
        set difference [expr {[lindex $second $index] - [lindex $first $index]}]
        if {$difference != 0} {
            return [expr {$difference > 0 ? 1 : -1}]
        }
    }
    return [string compare "[lindex $first 0] [[lindex $first 2] getName]" "[lindex $second 0] [[lindex $second 2] getName]"]
}

set chosen ""
set refused 0
foreach pair [lsort -command compare_pairs $pairs] {
    set source_setup [worst_slack_through [get_pins [[lindex $pair 2] getName]/QN] max slow]
    if {$source_setup >= $source_setup_guard} {
        set chosen $pair
        break
    }
    incr refused
}
if {$chosen eq ""} {
    error "every candidate source has less than $source_setup_guard ps of setup slack at SS"
}
lassign $chosen cluster spare_flop source distance gated skew
set source_net [[$source findITerm QN] getNet]
set low [$block findNet spare_${cluster}_low]
set hold_cells [list [$block findInst spare_${cluster}_hold1] [$block findInst spare_${cluster}_hold4]]
puts [format "pair: %s from %s, %.2f um, %d candidates, %d refused for setup" [$spare_flop getName] \
    [$source getName] $distance [llength $pairs] $refused]

# HOLD CELLS
# Each chain is timed with the extracted parasitics of the base for every
# net it leaves alone and placement estimates for the nets it touches. It
# takes the first chain that keeps the hold margin at both corners and setup
# at SS.
set untouched_spef $results_dir/7_1_trial_untouched.spef
copy_spef_without $base_dir/6_final.spef $untouched_spef [list [$source_net getName] [$low getName]]

proc time_chain {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::untouched_spef
    }
    set pin [get_pins [$::spare_flop getName]/D]
    return [list [worst_slack_to $pin min fast] [worst_slack_to $pin min slow] [worst_slack_to $pin max slow] \
        [worst_slack_through [get_pins [$::source getName]/QN] max slow]]
}

set chains [list {} [lrange $hold_cells 0 0] [lrange $hold_cells 1 1] $hold_cells]
set results {}
foreach chain $chains {
    set created [wire_spare $spare_flop $chain $source_net $low]
    set slacks [time_chain]
    unwire_spare $spare_flop $chain $low $created
    lappend results [list $chain $slacks]
    lassign $slacks fast_hold slow_hold slow_setup
    if {![info exists taken] && $fast_hold >= $hold_margin && $slow_hold >= $hold_margin && $slow_setup >= 0} {
        set taken $chain
    }
}
file delete $untouched_spef
if {![info exists taken]} {
    error "no chain of the cluster's hold cells keeps $hold_margin ps of hold at FF: $results"
}

# EDIT
# Only connections change. The wires of the source's net and the tie net go,
# and the incremental route takes them with the new nets.
global_route -start_incremental
set created [wire_spare $spare_flop $taken $source_net $low]
set touched [list $source_net $low {*}$created]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/7_1_trial_congestion.rpt

save_stage 7_1_trial_edit

# REPORT
set report [open $reports_dir/7_1_trial_edit.rpt w]
puts $report [format "%-10s %-44s %9s %9s %-26s %-24s %6s %9s %9s" role instance x_um y_um leaf_net leaf_buffer gated \
    slow_ps fast_ps]
foreach {role inst} [list spare $spare_flop source $source] {
    lassign [inst_centre $inst] x y
    set pin [get_pins [$inst getName]/CLK]
    puts $report [format "%-10s %-44s %9.2f %9.2f %-26s %-24s %6s %9.1f %9.1f" $role [string map {\\ {}} [$inst getName]] \
        $x $y [[[$inst findITerm CLK] getNet] getName] [leaf_buffer $inst] [is_gated $inst] \
        [pin_arrival $pin core_clk slow] [pin_arrival $pin core_clk fast]]
}
puts $report ""
puts $report [format "distance_um %.2f" $distance]
puts $report [format "capture_late_at_fast_ps %.1f" $skew]
puts $report "candidate_pairs [llength $pairs]"
puts $report "refused_for_source_setup $refused"
puts $report ""
puts $report [format "%-34s %13s %13s %14s %15s" chain hold_fast_ps hold_slow_ps setup_slow_ps source_setup_ps]
foreach result $results {
    lassign $result chain slacks
    set label [expr {[llength $chain] ? [join [lmap cell $chain {$cell getName}] " "] : "none"}]
    puts $report [format "%-34s %13.1f %13.1f %14.1f %15.1f" $label {*}$slacks]
}
puts $report ""
puts $report "hold_cells_taken [llength $taken]"
puts $report "nets_touched [join [lmap net $touched {$net getName}] { }]"
close $report

set channel [open $reports_dir/7_1_trial_edit.rpt]
puts [read $channel]
close $channel
