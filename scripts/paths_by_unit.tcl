source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# PATHS_DB and PATHS_SPEF name a routed database and its parasitics, and
# PATHS_REPORT the table. Endpoints with less setup slack at SS than
# PATHS_BELOW (ps) are counted, in the functional mode with scan_en low.
foreach name {PATHS_DB PATHS_SPEF PATHS_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set below [expr {[info exists ::env(PATHS_BELOW)] ? $::env(PATHS_BELOW) : 0.0}]

set clock_tree_built 1
set SCAN_EN 0
foreach file $liberty_files {
    read_liberty $file
}
read_db $::env(PATHS_DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# UNITS
# A register belongs to the first level of its name, a port to its interface.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return "port [lindex [split $name _] 0]"
    }
    set parts [split [string map {\\ {}} $name] ./]
    if {[llength $parts] > 2} {
        return [lindex $parts 0]
    }
    return top
}

# ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $below]
set by_pair [dict create]
set worst [dict create]
set worst_path [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set end [unit_of [get_property $path endpoint]]
    set start [unit_of [get_property $path startpoint]]
    dict incr by_pair [list $start $end]
    if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
        dict set worst $end $slack
        dict set worst_path $end $path
    }
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "endpoints under %.1f ps of setup slack at SS: %d" $below [llength $paths]]
puts $report ""
puts $report [format "%-22s %-22s %9s" from to endpoints]
foreach pair [lsort -index 1 [dict keys $by_pair]] {
    lassign $pair start end
    puts $report [format "%-22s %-22s %9d" $start $end [dict get $by_pair $pair]]
}
puts $report ""
puts $report [format "%-22s %10s" unit worst_ps]
foreach end [lsort [dict keys $worst]] {
    puts $report [format "%-22s %10.1f" $end [dict get $worst $end]]
}
puts $report ""
puts $report "worst path of each ending unit"
foreach end [lsort [dict keys $worst]] {
    set path [dict get $worst_path $end]
    puts $report [format "%-22s %8.1f  %s -> %s" $end [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "paths: [llength $paths] endpoints under $below ps, table in $::env(PATHS_REPORT)"
