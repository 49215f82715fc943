source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# The make include pins the thread count, below the shared setting.
set_thread_count $::env(TRIAL_THREADS)
set clock_tree_built 1
open_stage 7_2_trial_route {slow fast}

set block [ord::get_db_block]

# OUTPUTS
# As for the base: database and DEF before extraction, a netlist without taps
# and fill, and one set of parasitics read into both corners.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/6_final.v

define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports_dir/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt

proc worst_slack_to {pin delay corner} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $pin -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# TAKEN SPARES
# A spare flop whose D has left its cluster's low tie is taken. Its input is
# followed back through the cluster's hold cells to the flop that feeds it.
set taken {}
foreach cluster $spare_clusters {
    set name [lindex $cluster 0]
    set flop [$block findInst spare_${name}_flop]
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] eq "spare_${name}_low"} {
        continue
    }
    set chain {}
    set driver [driver_of $net]
    while {$driver ne "" && [string match spare_${name}_hold* [$driver getName]]} {
        set chain [linsert $chain 0 [$driver getName]]
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
        error "[$flop getName]/D is not fed from a flop through hold cells"
    }
    lappend taken [list $flop $driver $chain]
}
if {![llength $taken]} {
    error "no spare flop is taken"
}

# NEW PATHS
# The hold margin of the layout's repair applies at both corners, on
# extracted wires.
set report [open $reports_dir/6_final_trial.rpt w]
puts $report [format "%-18s %-44s %-34s %13s %13s %14s %12s %12s" spare source hold_cells hold_fast_ps hold_slow_ps \
    setup_slow_ps skew_slow_ps skew_fast_ps]
set misses {}
foreach entry $taken {
    lassign $entry flop source chain
    set pin [get_pins [$flop getName]/D]
    set fast_hold [worst_slack_to $pin min fast]
    set slow_hold [worst_slack_to $pin min slow]
    set slow_setup [worst_slack_to $pin max slow]
    set skews {}
    foreach corner {slow fast} {
        lappend skews [expr {[pin_arrival [get_pins [$flop getName]/CLK] core_clk $corner] - \
            [pin_arrival [get_pins [$source getName]/CLK] core_clk $corner]}]
    }
    puts $report [format "%-18s %-44s %-34s %13.1f %13.1f %14.1f %12.1f %12.1f" [$flop getName] \
        [string map {\\ {}} [$source getName]] [expr {[llength $chain] ? [join $chain " "] : "none"}] \
        $fast_hold $slow_hold $slow_setup {*}$skews]
    if {$fast_hold < $hold_margin || $slow_hold < $hold_margin || $slow_setup < 0} {
        lappend misses [$flop getName]
    }
}
close $report

set violations 0
if {[file exists $reports_dir/7_2_trial_route_drc.rpt]} {
    set channel [open $reports_dir/7_2_trial_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_stage_report 6_final [list router_violations $violations spare_flops_taken [llength $taken] parasitics extracted]

set channel [open $reports_dir/6_final_trial.rpt]
puts [read $channel]
close $channel

if {[llength $misses]} {
    error "the new paths into $misses miss the hold margin of $hold_margin ps or setup at SS"
}
