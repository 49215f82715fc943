# CLOCK ARRIVALS
# The rising arrival at a pin in one corner, midway between early and late,
# in ps. Empty where the pin sees no rising edge of the clock.
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Register clock pins of a clock, without the SRAMs and the clock gates,
# whose clock pins belong to the tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne $::sram_master && ![string match ICG* $master]} {
            lappend pins $pin
        }
    }
    return $pins
}

# {earliest mean latest} of the arrivals at the pins.
proc arrival_summary {pins clock corner} {
    set times {}
    foreach pin $pins {
        set time [pin_arrival $pin $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {- - -}
    }
    set sorted [lsort -real $times]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

proc sram_clock_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == $::sram_clock_pin"]
}

proc add_sram_hold_margin {} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
}

# Buffers of every kind, hold cells included, to count what a repair adds.
proc buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# A register is gated when its clock passes a clock gate on the way up
# from its pin to the port.
proc is_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# SLACK
# Worst slack and total negative slack of one path group in one corner.
proc group_slack {group corner delay} {
    set worst [find_timing_paths -path_delay $delay -path_group $group -scenes $corner -group_path_count 1]
    if {![llength $worst]} {
        return {- 0.0 0}
    }
    set failing [find_timing_paths -path_delay $delay -path_group $group -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    return [list [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

proc count_of {table key {default 0}} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

# STAGE REPORT
# One file a stage: slack by clock and corner, the clock trees, cells and
# area. Extra rows come from the stage itself.
proc write_stage_report {stage {extra {}}} {
    set block [ord::get_db_block]
    set report [open $::reports_dir/${stage}.rpt w]

    puts $report [format "%-10s %-6s %-6s %12s %12s %10s" clock corner check worst_ps tns_ps failing]
    foreach clock {core_clk axi_clk} {
        foreach {corner check delay} {slow setup max slow hold min fast hold min} {
            lassign [group_slack $clock $corner $delay] worst tns count
            puts $report [format "%-10s %-6s %-6s %12s %12.1f %10d" $clock $corner $check \
                [expr {$worst eq "-" ? "-" : [format %.1f $worst]}] $tns $count]
        }
    }

    puts $report ""
    puts $report [format "%-10s %-6s %7s %9s %9s %9s %9s %10s" clock corner sinks min_ps mean_ps max_ps skew_ps sram_max_ps]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach clock {core_clk axi_clk} {
            set pins [register_clock_pins $clock]
            foreach corner {slow fast} {
                lassign [arrival_summary $pins $clock $corner] earliest mean latest
                set sram_latest -
                if {$clock eq "core_clk"} {
                    lassign [arrival_summary [sram_clock_pins] $clock $corner] sram_earliest sram_mean sram_latest
                    set earliest [expr {min($earliest, $sram_earliest)}]
                    set latest [expr {max($latest, $sram_latest)}]
                    set sram_latest [format %.1f $sram_latest]
                }
                puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f %10s" $clock $corner [llength $pins] \
                    $earliest $mean $latest [expr {$latest - $earliest}] $sram_latest]
            }
        }
    }

    # Gated and free branches of core_clk, and the two forwarding ranks.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set gated {}
        set free {}
        foreach pin [register_clock_pins core_clk] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[is_gated $inst]} {
                lappend gated $pin
            } else {
                lappend free $pin
            }
        }
        set capture {}
        set launch {}
        foreach bterm [$block getBTerms] {
            if {[string match west_* [$bterm getName]]} {
                lappend capture [get_pins [[capture_flop [$bterm getName] 8] getName]/CLK]
                lappend launch [get_pins [[launch_flop [string map {west_ east_} [$bterm getName]] 8] getName]/CLK]
            }
        }
        puts $report ""
        puts $report [format "%-16s %-6s %7s %9s %9s %9s" core_clk corner sinks min_ps mean_ps max_ps]
        foreach {label pins} [list gated $gated free $free capture_rank $capture launch_rank $launch] {
            foreach corner {slow fast} {
                lassign [arrival_summary $pins core_clk $corner] earliest mean latest
                puts $report [format "%-16s %-6s %7d %9.1f %9.1f %9.1f" $label $corner [llength $pins] $earliest $mean $latest]
            }
        }
    }

    set counts [dict create]
    set areas [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        switch -regexp -- $name {
            {^TAPCELL}          { set kind tap }
            {^(FILLER|DECAP)}   { set kind fill }
            {^fakeram}          { set kind sram }
            {^SDFH}             { set kind scan_flop }
            {^ICG}              { set kind clock_gate }
            {^(BUF|HB)}         { set kind buffer }
            {^(INV|CKINV)}      { set kind inverter }
            default             { set kind logic }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[count_of $areas $kind 0.0] + \
            [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
    set cells 0
    set cell_area 0.0
    foreach kind {logic buffer inverter scan_flop clock_gate} {
        incr cells [count_of $counts $kind 0]
        set cell_area [expr {$cell_area + [count_of $areas $kind 0.0]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
    set used [expr {$cell_area + [count_of $areas tap 0.0] + [count_of $areas sram 0.0]}]

    puts $report ""
    puts $report [format "%-22s %10s %12s" kind cells area_um2]
    foreach kind {logic buffer inverter scan_flop clock_gate tap sram fill} {
        puts $report [format "%-22s %10d %12.1f" $kind [count_of $counts $kind 0] [count_of $areas $kind 0.0]]
    }
    puts $report [format "%-22s %10d %12.1f" standard_cells $cells $cell_area]
    puts $report [format "%-22s %10.2f" utilization_pct [expr {100.0 * $used / $core_area}]]
    foreach {key value} $extra {
        puts $report [format "%-22s %10s" $key $value]
    }
    close $report

    set channel [open $::reports_dir/${stage}.rpt]
    puts [read $channel]
    close $channel
}
