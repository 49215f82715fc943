source [file join [file dirname [info script]] load.tcl]

open_stage 3_2_scan_stitch

set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches meets a buffer first, so that its load and drive
# are those of one known cell.
buffer_ports

# REPAIR
# Slew and load repair also builds the buffer tree of scan_en. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

set scan_enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > 64} {
    error "scan_en drives $scan_enable_loads pins directly: no buffer tree was built"
}

save_stage 3_place

# TIMING
estimate_parasitics -placement
set report [open $reports_dir/3_place_timing.rpt w]
puts $report "clock    worst_slack_ps     tns_ps  failing_endpoints"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-8s %14.1f %10.1f %18d" $clock $worst_slack $tns [llength $failing]]
    puts [format "%s setup: worst slack %.1f ps, tns %.1f ps, %d endpoints failing" $clock $worst_slack $tns [llength $failing]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports_dir/3_place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports_dir/3_place_paths.rpt

# AREA AND CELLS
report_design_area > $reports_dir/3_place_area.rpt
set counts [dict create]
foreach kind {standard_cells logic buffer inverter scan_flop lockup_latch clock_gate synchronizer tap sram slvt} {
    dict set counts $kind 0
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
        {^TAPCELL}          { dict incr counts tap }
        {^fakeram}          { dict incr counts sram }
        {^SDFH}             { dict incr counts scan_flop }
        {^DFFASRHQN}        { dict incr counts synchronizer }
        {^DLL}              { dict incr counts lockup_latch }
        {^ICG}              { dict incr counts clock_gate }
        {^(BUF|HB)}         { dict incr counts buffer }
        {^(INV|CKINV)}      { dict incr counts inverter }
        default             { dict incr counts logic }
    }
    if {![string match TAPCELL* $master] && ![string match fakeram* $master]} {
        dict incr counts standard_cells
        if {[string match *_ASAP7_75t_SL $master]} {
            dict incr counts slvt
        }
    }
}
set report [open $reports_dir/3_place_cells.rpt w]
dict for {kind count} $counts {
    puts $report [format "%-16s %7d" $kind $count]
}
puts $report [format "%-16s %7.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts standard_cells]}]]
close $report

# CONGESTION
# A trial global route on the placed design. Its routes are not saved.
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt
