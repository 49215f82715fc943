source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set clock_tree_built 1
open_stage 7_3_eco_repair {slow fast}

set block [ord::get_db_block]

# DETAILED ROUTE
# The router keeps the sound wires of the release and routes the nets whose
# wires the earlier stages destroyed. Threads are pinned in the shared
# setup, so the route repeats exactly.
set drc_report $reports_dir/7_4_eco_route_drc.rpt

proc route {} {
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
        -output_drc $::drc_report -verbose 1
}

# A routed block can stop the router with DRT-1231, a pin it finds no way
# into, on a net that the ECO did not touch. The wires of the nets that the
# message names are destroyed as well and the route runs again.
set retries 0
while {[catch route message]} {
    if {![string match *DRT-1231* $message] || $retries == 3} {
        error $message
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "DRT-1231 names no net that has wires: $message"
    }
    foreach net [lsort -unique $nets] {
        puts "wires of [$net getName] destroyed after DRT-1231"
        odb::dbWire_destroy [$net getWire]
    }
    incr retries
}

# ANTENNAS
# The router cures antennas itself. Any left are bridged on the detailed
# routes and the route runs again.
set antenna_violations [check_antennas -report_file $reports_dir/7_4_eco_route_antenna.rpt]
if {$antenna_violations} {
    repair_antennas -jumper_only
    route
    set antenna_violations [check_antennas -report_file $reports_dir/7_4_eco_route_antenna.rpt]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage 7_4_eco_route

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read_report $drc_report]]
}
estimate_parasitics -global_routing
write_stage_report 7_4_eco_route [list router_violations $violations antenna_violations $antenna_violations \
    drt_1231_reroutes $retries]
