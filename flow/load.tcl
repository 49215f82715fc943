source [file join [file dirname [info script]] settings.tcl]

set_thread_count $layout_threads

# With corners {slow fast} both Liberty sets are read, each into its corner.
proc read_libraries {{corners {}}} {
    if {![llength $corners]} {
        foreach file $::liberty_files {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach file $::liberty_files {
        read_liberty -corner slow $file
    }
    foreach file $::fast_liberty_files {
        read_liberty -corner fast $file
    }
}

# Behind the clock tree the SDC takes its port delays from the mean register
# arrival, and every clock is propagated.
proc read_timing_setup {} {
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
}

proc open_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::results_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# FORWARDING FLOPS
# Every west input is captured by a flop beside its pin, and every east
# output is launched by a flop beside its pin, with at most one buffer or
# inverter between until hold repair adds its cells.
proc capture_flop {port {repeaters 1}} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set hop 0} {$hop <= $repeaters} {incr hop} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "$port reaches [llength $loads] pins, not one capture flop"
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    error "$port reaches no capture flop through $repeaters buffers"
}

proc launch_flop {port {repeaters 1}} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set hop 0} {$hop <= $repeaters} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "$port is launched by no flop through $repeaters buffers"
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

file mkdir $reports_dir
