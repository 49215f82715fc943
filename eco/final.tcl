source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

set_thread_count $::env(ECO_THREADS)
set clock_tree_built 1
open_stage 7_2_eco_route {slow fast}

set block [ord::get_db_block]
source [file join [file dirname [info script]] netlist.tcl]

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
write_endpoint_slacks $reports_dir/6_final_setup.txt 200
foreach corner {slow fast} {
    write_hold_slacks $reports_dir/6_final_hold_$corner.txt $corner 100
}

# NEW AND CHANGED D PINS
# The D pins that the edit stage listed keep the layout's hold margin at both
# corners on extracted wires.
set pins {}
set channel [open $results_dir/7_1_eco_end_pins.txt]
foreach name [split [string trim [read $channel]] \n] {
    lappend pins [get_pins $name]
}
close $channel
if {![llength $pins]} {
    error "the edit stage listed no end pins"
}
set report [open $reports_dir/6_final_eco_pins.rpt w]
puts $report [format "%-40s %13s %13s %14s" pin hold_fast_ps hold_slow_ps setup_slow_ps]
set misses {}
foreach pin $pins {
    set fast_hold [worst_slack_to $pin min fast]
    set slow_hold [worst_slack_to $pin min slow]
    set slow_setup [worst_slack_to $pin max slow]
    puts $report [format "%-40s %13.1f %13.1f %14.1f" [get_full_name $pin] $fast_hold $slow_hold $slow_setup]
    if {$fast_hold < $hold_margin || $slow_hold < $hold_margin || $slow_setup < 100} {
        lappend misses [get_full_name $pin]
    }
}
close $report

# SCAN CHAINS
# Each chain is walked from its scan input to the next SI pin, through any
# repeaters and the lockup latch, and must hold the flops of the base's chain
# report in its order.
proc next_scan_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [input_loads $net] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match scan_lockup_* [$cell getName]] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[is_repeater $cell] || [string match INV* [master_of $cell]]} {
                if {[[$cell findITerm Y] getNet] ne "NULL"} {
                    lappend queue [pin_net $cell Y]
                }
            }
        }
    }
    return $found
}

set chains {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set order {}
    set net [$port getNet]
    while {[llength [set next [next_scan_pins $net]]] == 1} {
        set cell [[lindex $next 0] getInst]
        if {[string match scan_lockup_* [$cell getName]]} {
            set net [pin_net $cell Q]
        } else {
            lappend order [$cell getName]
            set net [pin_net $cell QN]
        }
    }
    if {[llength $next] > 1} {
        error "chain $chain forks after [llength $order] flops"
    }
    lappend chains $order
    incr chain
}

set base_chains [dict create]
set base_chain_report $::env(ECO_BASE)/reports/4_cts_scan_chains.rpt
if {[info exists ::env(ECO_CHAINS)]} {
    set base_chain_report $::env(ECO_CHAINS)
}
set channel [open $base_chain_report]
set base_report [read $channel]
close $channel
foreach line [split $base_report \n] {
    if {[regexp {^chain (\d+) flop (\d+) (\S+) (\S+)} $line -> number position name clock]} {
        dict lappend base_chains $number [list $name $clock]
    }
}

set chain_misses 0
set number -1
foreach order $chains {
    incr number
    if {![dict exists $base_chains $number] || [lmap entry [dict get $base_chains $number] {lindex $entry 0}] ne $order} {
        incr chain_misses
    }
}
if {[llength $chains] != [dict size $base_chains]} {
    incr chain_misses
}

set violations 0
if {[file exists $reports_dir/7_2_eco_route_drc.rpt]} {
    set channel [open $reports_dir/7_2_eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_stage_report 6_final [list router_violations $violations chains [llength $chains] chains_differing $chain_misses \
    parasitics extracted]

set channel [open $reports_dir/6_final_eco_pins.rpt]
puts [read $channel]
close $channel

if {$chain_misses} {
    error "$chain_misses scan chains differ from the base's chain report"
}

# The chains are the base's, so its report stands for the ECO as it is.
set channel [open $reports_dir/6_final_scan_chains.rpt w]
puts -nonewline $channel $base_report
close $channel
if {[llength $misses]} {
    error "the D pins $misses miss the hold margin of $hold_margin ps or 100 ps of setup at SS"
}
