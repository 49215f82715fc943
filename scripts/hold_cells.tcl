source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# The settings pin more threads for the layout stages. Timing alone needs
# fewer, and no figure here depends on the count.
set_thread_count 4

# INPUTS
# LAYOUT_RESULTS holds the database, and HOLD_REPORT names the table that is
# written, one line for each cell of hold repair. HOLD_STAGE may name an
# earlier stage than 6_final. Without its SPEF the wires are estimated as
# the flow's repair saw them, from the placement at the clock tree stage and
# from the global routes after it.
if {![info exists ::env(HOLD_REPORT)]} {
    puts "FAIL hold_cells no HOLD_REPORT"
    exit 1
}
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set spef_file $results_dir/$stage.spef
set inputs [list $results_dir/$stage.odb]
if {$stage eq "6_final"} {
    lappend inputs $spef_file
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL hold_cells no $file"
        exit 1
    }
}

set clock_tree_built 1
open_stage $stage {slow fast}
if {[file exists $spef_file]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
} elseif {$stage eq "4_cts"} {
    estimate_parasitics -placement
} else {
    set_routing_layers -clock $clock_routing_layers
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]

# REPAIR CELLS
# Hold repair names its buffers hold<n>.
set repair_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend repair_cells [$inst getName]
    }
}
set repair_cells [lsort -dictionary $repair_cells]
if {![llength $repair_cells]} {
    puts "FAIL hold_cells no hold repair cell in $results_dir/$stage.odb"
    exit 1
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_repair_cell {name} {
    return [regexp {^hold[0-9]+$} $name]
}

# SERVED PINS
# Forward from the cell's output through further buffers and hold cells to
# the pins that they feed, as {instance pin}, with PORT for a block pin.
proc served_pins {inst} {
    set found {}
    set seen {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [list PORT [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend found [list [$load getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Back from the cell's input through buffers and hold cells to a block pin,
# or empty where a cell drives the net.
proc source_port {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Kind of a pin that a hold cell serves: data (a register's D), sram, scan
# (SI, the lockup latch, scan_out), enable (SE), forward (an east pin),
# gate (a clock gate's enable), port (another output) or logic.
proc pin_kind {instance pin} {
    if {$instance eq "PORT"} {
        if {[string match east_* $pin]} {
            return forward
        }
        if {[string match scan_out* $pin]} {
            return scan
        }
        return port
    }
    set master [[[[ord::get_db_block] findInst $instance] getMaster] getName]
    if {$master eq $::sram_master} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match DLL* $master]} {
        return scan
    }
    if {[regexp {^(SDF|DFF|DHL)} $master]} {
        switch -- $pin {
            SI { return scan }
            SE { return enable }
            default { return data }
        }
    }
    return logic
}

# Endpoints of the hold paths through a pin at FF, for cells that feed logic.
proc timed_endpoints {pin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[is_port $name]} {
            lappend found [list PORT $name]
        } else {
            lappend found [list [file dirname $name] [file tail $name]]
        }
    }
    return [lsort -unique $found]
}

# PATH REPORT
# The worst hold path through a pin, read from the expanded text report:
# launch and capture clock pins with their arrivals, the leaf buffer and the
# clock gate in front of each, uncertainty, reconvergence credit, the
# library's hold time, the repair cells' own delay and the cells between.
proc parse_path {block} {
    if {![regexp {Startpoint: (\S+)} $block -> startpoint] || ![regexp {Endpoint: (\S+)} $block -> endpoint] ||
        ![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} {
        error "unreadable path report: [string range $block 0 200]"
    }
    set rows {launch {} capture {}}
    set side launch
    set required ""
    foreach line [split $block \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
            set side capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required]} {
            break
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time text]} {
            if {[regexp {^(\S+) \(([^)]*)\)$} $text -> pin cell]} {
                dict lappend rows $side [list $delay $time $pin $cell]
            } else {
                dict lappend rows $side [list $delay $time "" $text]
            }
        }
    }
    if {$required eq ""} {
        error "no required time in the path report of $endpoint"
    }

    # Launch side: clock rows up to the start register's clock pin, or up
    # to the input delay of a port, then the data rows.
    set launch_rows [dict get $rows launch]
    set start_port [is_port $startpoint]
    set split -1
    set index 0
    foreach row $launch_rows {
        lassign $row delay time pin cell
        if {$start_port && $cell eq "input external delay"} {
            set split $index
            break
        }
        if {!$start_port && $pin ne "" && [file dirname $pin] eq $startpoint} {
            set split $index
            break
        }
        incr index
    }
    if {$split < 0} {
        error "no launch clock pin in the path to $endpoint"
    }
    if {$start_port} {
        set clock_rows [lrange $launch_rows 0 $split-1]
        set data_rows [lrange $launch_rows $split+1 end]
    } else {
        set clock_rows [lrange $launch_rows 0 $split]
        set data_rows [lrange $launch_rows $split+1 end]
    }
    lassign [clock_side $clock_rows] launch launch_pin launch_leaf launch_gate clock

    set arrival [lindex $data_rows end 1]
    set end_pin [lindex $data_rows end 2]
    set repair_delay 0.0
    set repair_count 0
    set stages {}
    set buffers 0
    set slvt 0
    foreach row $data_rows {
        lassign $row delay time pin cell
        if {$pin eq "" || $cell in {in out}} {
            continue
        }
        set inst [file dirname $pin]
        if {[is_repair_cell $inst]} {
            if {[file tail $pin] eq "Y"} {
                set repair_delay [expr {$repair_delay + $delay}]
                incr repair_count
            }
            continue
        }
        if {$inst eq $startpoint || $pin eq $end_pin || $inst in $stages} {
            continue
        }
        lappend stages $inst
        if {[regexp {^(BUF|HB)} $cell]} {
            incr buffers
        }
        if {[string match *_SL $cell]} {
            incr slvt
        }
    }

    # Capture side: clock rows, then uncertainty, reconvergence credit and
    # the hold time (or the output delay of a port).
    set clock_rows {}
    set uncertainty 0.0
    set reconvergence 0.0
    set hold_time 0.0
    foreach row [dict get $rows capture] {
        lassign $row delay time pin cell
        switch -- $cell {
            "clock uncertainty" - "inter-clock uncertainty" { set uncertainty $delay }
            "clock reconvergence pessimism" { set reconvergence $delay }
            "library hold time" - "output external delay" { set hold_time $delay }
            default {
                if {$pin ne "" || [string match "clock *" $cell]} {
                    lappend clock_rows $row
                }
            }
        }
    }
    lassign [clock_side $clock_rows] capture capture_pin capture_leaf capture_gate capture_clock

    # The parts must add up to the report's own totals, so that a line the
    # patterns above missed cannot pass unseen.
    if {abs($arrival - $required - $slack) > 0.005 ||
        abs($capture + $reconvergence + $uncertainty + $hold_time - $required) > 0.005} {
        error "path report of $endpoint read wrongly: arrival $arrival, required $required, slack $slack,\
            capture $capture, credit $reconvergence, uncertainty $uncertainty, hold $hold_time"
    }

    return [dict create startpoint $startpoint endpoint $end_pin clock $clock capture_clock $capture_clock slack $slack \
        launch $launch capture $capture reconvergence $reconvergence uncertainty $uncertainty \
        hold_time $hold_time arrival $arrival required $required repair_delay $repair_delay \
        repair_count $repair_count stages [llength $stages] buffers $buffers slvt $slvt \
        launch_pin $launch_pin capture_pin $capture_pin launch_leaf $launch_leaf capture_leaf $capture_leaf \
        launch_gate $launch_gate capture_gate $capture_gate]
}

# Arrival at the last clock pin, the pin itself, the cell that drives it
# and the last clock gate on the way.
proc clock_side {rows} {
    set clock -
    set gate -
    set pins {}
    foreach row $rows {
        lassign $row delay time pin cell
        if {[regexp {^clock (\S+) \(} $cell -> name]} {
            set clock $name
        }
        if {$pin eq ""} {
            continue
        }
        if {[string match ICG* $cell]} {
            set gate [file dirname $pin]
        }
        lappend pins [list $pin $time]
    }
    if {![llength $pins]} {
        error "no clock pin in a path report"
    }
    lassign [lindex $pins end] pin time
    set leaf [expr {[llength $pins] > 1 ? [file dirname [lindex $pins end-1 0]] : "-"}]
    return [list $time $pin $leaf $gate $clock]
}

proc is_port {name} {
    return [expr {[[ord::get_db_block] findBTerm $name] ne "NULL"}]
}

proc worst_path {pin scene} {
    with_output_to_variable text [list report_checks -path_delay min -through $pin -scenes $scene \
        -format full_clock_expanded -fields input_pin -digits 3]
    set marks [regexp -all -indices -inline {Startpoint: } $text]
    set worst {}
    foreach mark $marks next [lrange $marks 1 end] {
        set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
        set path [parse_path [string range $text [lindex $mark 0] $last]]
        if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# CLASSES
# A cell is a forwarding cell when it lies behind a west pin or before an
# east pin. Otherwise the pins that it serves decide, in the order of the
# list below, so that a cell in front of a register's D and an SI counts
# as data.
set class_order {forward sram data scan enable gate port logic}
set cells {}
foreach name $repair_cells {
    set inst [$block findInst $name]
    set served [served_pins $inst]
    if {![llength $served]} {
        puts "FAIL hold_cells $name drives nothing"
        exit 1
    }
    set kinds {}
    set endpoints {}
    foreach pin $served {
        set kind [pin_kind {*}$pin]
        if {$kind eq "logic"} {
            foreach endpoint [timed_endpoints [get_pins $name/A]] {
                lappend kinds [pin_kind {*}$endpoint]
                lappend endpoints $endpoint
            }
        } else {
            lappend kinds $kind
            lappend endpoints $pin
        }
    }
    if {[string match west_* [source_port $inst]]} {
        lappend kinds forward
    }
    set class other
    foreach kind $class_order {
        if {$kind in $kinds} {
            set class $kind
            break
        }
    }
    dict set cells $name [dict create master [[$inst getMaster] getName] class $class \
        endpoints [llength [lsort -unique $endpoints]]]
}

# FUNCTIONAL PATHS
# Every cell's worst hold path at FF and at SS, with scan_en free as the
# repair saw it. The bare slack is the slack less the own delay of every
# repair cell on the path.
proc location {name} {
    if {[is_port $name]} {
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    } else {
        set box [[[ord::get_db_block] findInst $name] getBBox]
    }
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach name $repair_cells {
    foreach scene {fast slow} {
        set path [worst_path [get_pins $name/A] $scene]
        if {![dict size $path]} {
            continue
        }
        dict set cells $name $scene $path
    }
}

# NOMINAL CLOCK ARRIVALS
# The arrivals at FF once more without the 5% derate, which shows how much
# of the skew is the derate on the clock paths that two flops do not share.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach name $repair_cells {
    if {![dict exists $cells $name fast]} {
        continue
    }
    set path [dict get $cells $name fast]
    set nominal -
    if {![is_port [dict get $path startpoint]] && ![is_port [dict get $path endpoint]]} {
        set launch [pin_arrival [get_pins [dict get $path launch_pin]] [dict get $path clock] fast]
        set capture [pin_arrival [get_pins [dict get $path capture_pin]] [dict get $path capture_clock] fast]
        if {$launch ne "" && $capture ne ""} {
            set nominal [format %.3f [expr {$capture - $launch}]]
        }
    }
    dict set cells $name nominal_skew $nominal
}

# SHIFT MODE
# Cells on scan paths are timed again in shift mode, where scan_en is 1.
# The shift constraints replace the functional ones on every port and
# clock.
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_propagated_clock [all_clocks]
foreach name $repair_cells {
    if {[dict get $cells $name class] ni {scan enable}} {
        continue
    }
    set path [worst_path [get_pins $name/A] fast]
    if {[dict size $path]} {
        dict set cells $name shift [list [dict get $path slack] [dict get $path repair_delay]]
    }
}

# TABLE
proc value {number} {
    return [format %.3f $number]
}

set columns {cell master class endpoints corner startpoint endpoint launch_ps capture_ps reconvergence_ps
    skew_ps nominal_skew_ps uncertainty_ps hold_time_ps intrinsic_ps repair_ps repair_cells stages buffers
    slvt slack_ff_ps bare_ff_ps slack_ss_ps bare_ss_ps shift_slack_ps shift_bare_ps launch_leaf capture_leaf
    launch_gate capture_gate distance_um}
set report [open $::env(HOLD_REPORT) w]
puts $report [join $columns \t]
foreach name $repair_cells {
    set cell [dict get $cells $name]
    set row [list $name [dict get $cell master] [dict get $cell class] [dict get $cell endpoints]]
    if {![dict exists $cell fast]} {
        lappend row {*}[lrepeat [expr {[llength $columns] - 4}] -]
        puts $report [join $row \t]
        continue
    }
    set path [dict get $cell fast]
    set launch [dict get $path launch]
    set repair_delay [dict get $path repair_delay]
    set skew [expr {[dict get $path capture] + [dict get $path reconvergence] - $launch}]
    set intrinsic [expr {[dict get $path arrival] - $launch - $repair_delay}]
    set bare_fast [expr {[dict get $path slack] - $repair_delay}]
    set slack_slow -
    set bare_slow -
    set corner ff
    if {[dict exists $cell slow]} {
        set slow [dict get $cell slow]
        set slack_slow [value [dict get $slow slack]]
        set bare_slow [value [expr {[dict get $slow slack] - [dict get $slow repair_delay]}]]
        if {$bare_slow < $bare_fast} {
            set corner ss
        }
    }
    set shift_slack -
    set shift_bare -
    if {[dict exists $cell shift]} {
        lassign [dict get $cell shift] slack_shift repair_shift
        set shift_slack [value $slack_shift]
        set shift_bare [value [expr {$slack_shift - $repair_shift}]]
    }
    set start [dict get $path startpoint]
    set finish [file dirname [dict get $path endpoint]]
    set distance -
    if {[is_port [dict get $path endpoint]]} {
        set finish [dict get $path endpoint]
    }
    if {![is_port $start] && ![is_port $finish]} {
        lassign [location $start] start_x start_y
        lassign [location $finish] finish_x finish_y
        set distance [format %.2f [expr {abs($start_x - $finish_x) + abs($start_y - $finish_y)}]]
    }
    lappend row $corner $start [dict get $path endpoint] [value [dict get $path launch]] [value [dict get $path capture]] \
        [value [dict get $path reconvergence]] [value $skew] [dict get $cell nominal_skew] \
        [value [dict get $path uncertainty]] [value [dict get $path hold_time]] [value $intrinsic] \
        [value [dict get $path repair_delay]] [dict get $path repair_count] [dict get $path stages] \
        [dict get $path buffers] [dict get $path slvt] [value [dict get $path slack]] [value $bare_fast] $slack_slow $bare_slow \
        $shift_slack $shift_bare [dict get $path launch_leaf] [dict get $path capture_leaf] \
        [dict get $path launch_gate] [dict get $path capture_gate] $distance
    puts $report [join $row \t]
}
close $report

set counts [dict create]
foreach name $repair_cells {
    dict incr counts [dict get $cells $name class]
}
puts "hold repair cells [llength $repair_cells]: [lsort -stride 2 -index 0 $counts]"
puts "wrote $::env(HOLD_REPORT)"
exit 0
