source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set clock_tree_built 1
open_stage 7_4_eco_route {slow fast}

set block [ord::get_db_block]
set base_cells [read_base_cells]

# OUTPUTS
# As for the release: database and DEF before extraction, a netlist without
# taps and fill, and one set of parasitics read into both corners.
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

proc compare_slack {first second} {
    return [expr {[get_property $first slack] < [get_property $second slack] ? -1 : 1}]
}

# NEW PATHS
# Worst setup and hold into the D pins of the registers that the ECO added
# or rewired and out of the new flops, in each corner.
set edits {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [string trim [read $channel]] \n] {
    lappend edits $line
}
close $channel
set data_pins {}
set output_pins {}
foreach line $edits {
    if {[lindex $line 0] in {flop rewire}} {
        lappend data_pins [get_pins [lindex $line 1]/D]
    }
    if {[lindex $line 0] eq "flop"} {
        lappend output_pins [get_pins [lindex $line 1]/QN]
    }
}
set channel [open $reports_dir/6_final_eco_paths.rpt w]
foreach {corner check} {slow max slow min fast min} {
    foreach {direction pins} [list -to $data_pins -through $output_pins] {
        set paths [find_timing_paths -path_delay $check -scenes $corner $direction $pins -group_path_count 1]
        if {[llength $paths]} {
            set path [lindex [lsort -real -command compare_slack $paths] 0]
            puts $channel [format "%-5s %-4s %-8s %8.1f ps  %s to %s" $corner $check $direction \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Clock arrival at each new flop against the mean of its clock's registers.
set means [dict create]
foreach clock {core_clk axi_clk} {
    foreach corner {slow fast} {
        dict set means $clock $corner [lindex [arrival_summary [register_clock_pins $clock] $clock $corner] 1]
    }
}
puts $channel ""
puts $channel [format "%-40s %-8s %-28s %9s %9s %9s %9s" flop clock leaf slow_ps from_mean fast_ps from_mean]
foreach line $edits {
    if {[lindex $line 0] ne "flop"} {
        continue
    }
    set pin [get_pins [lindex $line 1]/CLK]
    set net [[[$block findInst [lindex $line 1]] findITerm CLK] getNet]
    foreach clock {core_clk axi_clk} {
        set slow [pin_arrival $pin $clock slow]
        if {$slow eq ""} {
            continue
        }
        set fast [pin_arrival $pin $clock fast]
        puts $channel [format "%-40s %-8s %-28s %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} [lindex $line 1]] $clock \
            [$net getName] $slow [expr {$slow - [dict get $means $clock slow]}] $fast \
            [expr {$fast - [dict get $means $clock fast]}]]
    }
}
close $channel

# ECO COUNTS
# New cells by kind, and the cells of the release removed, resized or moved,
# fill left out.
set made [dict create]
foreach line $edits {
    switch -- [lindex $line 0] {
        gate { dict set made [lindex $line 1] [lindex $line 2] }
        flop { dict set made [lindex $line 1] [regsub {^DFFHQN} [lindex $line 2] SDFH] }
    }
}
set added [dict create copied_logic 0 flops 0 repair_buffers 0 hold_cells 0]
set new_resized 0
foreach inst [new_instances $base_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $made $name]} {
        dict incr added [expr {[string match SDFH* $master] ? "flops" : "copied_logic"}]
        if {[dict get $made $name] ne $master} {
            incr new_resized
        }
    } elseif {[regexp {^(hold|eco_hold_)} $name]} {
        dict incr added hold_cells
    } else {
        dict incr added repair_buffers
    }
}
set removed 0
set old_resized 0
set old_moved 0
dict for {name entry} $base_cells {
    lassign $entry master x y orient
    if {[is_fill $master]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr old_resized
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        incr old_moved
    }
}

set violations 0
if {[file exists $reports_dir/7_4_eco_route_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type:} [read_report $reports_dir/7_4_eco_route_drc.rpt]]
}
set extra [list router_violations $violations parasitics extracted]
dict for {kind count} $added {
    lappend extra added_$kind $count
}
lappend extra removed_cells $removed resized_new_cells $new_resized resized_old_cells $old_resized \
    moved_old_cells $old_moved
write_stage_report 6_final $extra
