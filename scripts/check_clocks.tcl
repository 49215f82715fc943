source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
# The specification's insertion delay and skew at SS, and the plan's spread
# of the forwarding flops, all in ps.
set clocks {core_clk axi_clk}
set max_insertion 350.0
set max_skew 80.0
set max_forward_spread 10.0

# DATABASE
# CLOCK_DB is a database or a DEF after clock tree synthesis. Without
# CLOCK_SPEF the wires are estimated from the placement.
if {![info exists ::env(CLOCK_DB)] || ![file exists $::env(CLOCK_DB)]} {
    puts "FAIL clocks no database (CLOCK_DB)"
    exit 1
}
set database $::env(CLOCK_DB)
set clock_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func_1106.sdc"}]

# CLOCK_CORNER reads the cells at TT or FF instead, for the arrivals that
# the chip balances against at those corners. The limits stand at SS.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
    puts "FAIL clocks unknown corner $corner"
    exit 1
}
foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $database
} else {
    read_db $database
}
read_sdc $clock_sdc
set_cmd_units -time ps
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Insertion delay and skew belong to the tree, so the OCV derates of the
# constraints are taken off and every clock is propagated.
unset_timing_derate
set_propagated_clock [all_clocks]

# CLOCK NETWORKS
# Walk from each clock port through buffers, inverters and clock gates.
# A sink is a register or macro clock pin, and its depth counts the buffers
# and inverters above it. A clock gate has a clock pin that is no register
# clock, and is part of the tree, not a sink.
proc lib_cell_of {pin} {
    return [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

proc is_macro {cell} {
    return [expr {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]}]
}

# Ports are mapped to their nets through the database, because not every
# timer takes a port in get_nets -of_objects.
proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    return [get_nets -quiet [[$bterm getNet] getName]]
}

proc output_net {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
        return ""
    }
    return [get_nets -quiet -of_objects $outputs]
}

proc clock_sinks {port_name} {
    set sinks {}
    set strays {}
    set net [port_net $port_name]
    if {$net eq ""} {
        return [list {} {}]
    }
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [lib_cell_of $pin]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set next [output_net $cell]
                if {$next ne ""} {
                    lappend queue [list $next [expr {$depth + 1}]]
                }
            } elseif {[get_property $pin is_register_clock] || ([is_macro $cell] && [get_property $pin is_clock])} {
                lappend sinks [list $pin $depth]
            } elseif {[get_property $pin is_clock] && [output_net $cell] ne ""} {
                lappend queue [list [output_net $cell] $depth]
            } else {
                lappend strays "[get_full_name $pin] ([get_property $cell ref_name])"
            }
        }
    }
    return [list $sinks $strays]
}

# FORWARDING FLOPS
# The west capture flops take a west port through a chain of buffers and
# hold cells, and the east launch flops drive an east port the same way.
# Hold repair puts several delay cells on the west side, so the walk follows
# up to eight of them.
proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc capture_clock_pins {} {
    set found {}
    foreach port [get_ports west_*] {
        set nets [list [port_net [get_full_name $port]]]
        for {set hop 0} {$hop < 8} {incr hop} {
            set next {}
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    set lib_cell [lib_cell_of $pin]
                    if {[register_clock_pin $cell] ne ""} {
                        lappend found [register_clock_pin $cell]
                    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                        lappend next [output_net $cell]
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

proc launch_clock_pins {} {
    set found {}
    foreach port [get_ports east_*] {
        set net [port_net [get_full_name $port]]
        for {set hop 0} {$hop < 8} {incr hop} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                break
            }
            set cell [get_cells -of_objects $drivers]
            set lib_cell [lib_cell_of $drivers]
            if {[register_clock_pin $cell] ne ""} {
                lappend found [register_clock_pin $cell]
                break
            }
            if {!([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    return $found
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# TABLE
set failures {}
set rows {}
set trees_built 1
set means {}
foreach clock $clocks {
    lassign [clock_sinks $clock] sinks strays
    foreach stray $strays {
        lappend failures "$clock reaches $stray, which is neither a tree cell nor a register clock pin"
    }
    if {![llength $sinks]} {
        lappend failures "$clock has no sinks"
        set trees_built 0
        lappend rows [list $clock 0 0 - - - - no]
        continue
    }

    set latencies {}
    set macros 0
    set untreed 0
    set untimed 0
    foreach sink $sinks {
        lassign $sink pin depth
        if {![string is double -strict [arrival $pin]]} {
            incr untimed
            continue
        }
        lappend latencies [arrival $pin]
        if {[is_macro [get_cells -of_objects $pin]]} {
            incr macros
        }
        if {$depth == 0} {
            incr untreed
        }
    }
    if {$untimed} {
        lappend failures "$clock reaches $untimed sinks that have no arrival time"
    }
    if {![llength $latencies]} {
        lappend rows [list $clock [llength $sinks] $macros - - - - -]
        continue
    }
    lassign [summary $latencies] earliest mean latest
    set skew [expr {$latest - $earliest}]
    set built [expr {$untreed == 0}]
    dict set means $clock $mean
    lappend rows [list $clock [llength $sinks] $macros [format %.1f $earliest] [format %.1f $mean] \
        [format %.1f $latest] [format %.1f $skew] [expr {$built ? "yes" : "no"}]]

    if {!$built} {
        set trees_built 0
        lappend failures "$clock: clock tree not built, $untreed of [llength $sinks] sinks hang on the port without a buffer"
        continue
    }
    if {$latest > $max_insertion} {
        lappend failures [format "%s insertion delay %.1f ps over %.0f ps" $clock $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $max_skew]
    }
}

puts "corner $corner"
puts [format "%-10s %7s %7s %9s %9s %9s %9s %6s" clock sinks macros min_ps mean_ps max_ps skew_ps tree]
foreach row $rows {
    puts [format "%-10s %7s %7s %9s %9s %9s %9s %6s" {*}$row]
}
puts [format "limits: insertion delay %.0f ps, skew %.0f ps, at SS without OCV derates" $max_insertion $max_skew]
if {[dict size $means] == 2} {
    puts [format "mean latency of core_clk less axi_clk: %.1f ps (timed on the crossing paths)" \
        [expr {[dict get $means core_clk] - [dict get $means axi_clk]}]]
}

set capture [capture_clock_pins]
set launch [launch_clock_pins]
set forward_ports [expr {[llength [get_ports west_*]]}]
if {[llength $capture] != $forward_ports || [llength $launch] != $forward_ports} {
    lappend failures "found [llength $capture] west capture and [llength $launch] east launch flops for $forward_ports ports each"
}
if {[llength $capture] && [llength $launch]} {
    set capture_times [lmap pin $capture {arrival $pin}]
    set launch_times [lmap pin $launch {arrival $pin}]
    foreach time [concat $capture_times $launch_times] {
        if {![string is double -strict $time]} {
            puts "FAIL clocks a forwarding flop has no arrival time"
            exit 1
        }
    }
    lassign [summary $capture_times] capture_min capture_mean capture_max
    lassign [summary $launch_times] launch_min launch_mean launch_max
    set spread [expr {max($capture_max, $launch_max) - min($capture_min, $launch_min)}]
    puts ""
    puts [format "%-10s %7s %9s %9s %9s" forward flops min_ps mean_ps max_ps]
    puts [format "%-10s %7d %9.1f %9.1f %9.1f" capture [llength $capture] $capture_min $capture_mean $capture_max]
    puts [format "%-10s %7d %9.1f %9.1f %9.1f" launch [llength $launch] $launch_min $launch_mean $launch_max]
    puts [format "spread %.1f ps, limit %.0f ps" $spread $max_forward_spread]
    if {!$trees_built} {
        puts "spread not judged without a clock tree"
    } elseif {$spread > $max_forward_spread} {
        lappend failures [format "forwarding flops spread %.1f ps over %.0f ps" $spread $max_forward_spread]
    }
}

# FORWARDING PATHS
# Hold repair at FF sets the cells on each side of the forwarded bus, so
# their count and SS delay are reported here, not judged. An east side
# counts from the launch flop's clock pin.
proc side_path {path_end} {
    set points [get_property $path_end points]
    set first [get_cells -of_objects [get_property [lindex $points 0] pin]]
    set start [get_property [lindex $points 0] arrival]
    if {[register_clock_pin $first] ne ""} {
        set start [arrival [register_clock_pin $first]]
    }
    set cells {}
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[register_clock_pin $cell] eq "" && [get_full_name $cell] ni $cells} {
            lappend cells [get_full_name $cell]
        }
    }
    return [list [llength $cells] [expr {[get_property [lindex $points end] arrival] - $start}]]
}

set west_paths [lmap port [get_ports west_*] {side_path [lindex [find_timing_paths -from $port -path_delay max] 0]}]
set east_paths [lmap port [get_ports east_*] {side_path [lindex [find_timing_paths -to $port -path_delay max] 0]}]
puts ""
puts [format "%-32s %6s %9s %9s %9s %9s" "forwarding side" ports min_cells max_cells min_ps max_ps]
foreach {label paths} [list "west, pin to capture D" $west_paths "east, launch clock pin to pin" $east_paths] {
    set counts [lmap path $paths {lindex $path 0}]
    set delays [lmap path $paths {lindex $path 1}]
    if {![llength $paths] || [lsearch -not -regexp $delays {^-?[0-9.eE+-]+$}] >= 0} {
        lappend failures "no timed forwarding path on the $label side"
        continue
    }
    puts [format "%-32s %6d %9d %9d %9.1f %9.1f" $label [llength $paths] [tcl::mathfunc::min {*}$counts] \
        [tcl::mathfunc::max {*}$counts] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

# VERDICT
puts ""
foreach failure $failures {
    puts "FAIL clocks $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS clocks"
exit 0
