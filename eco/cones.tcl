source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The routed release, with its fill. 6_final holds the same layout as
# 5_2_recover.
set clock_tree_built 1
read_libraries {slow fast}
read_db $base_dir/6_final.odb
read_timing_setup

set db [ord::get_db]
set block [ord::get_db_block]
write_base_cells
set base_cells [read_base_cells]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
set snapshot [pin_snapshot]
write_base_nets $snapshot

# EDIT LIST
set channel [open $::env(ECO_EDITS)]
set edits [split [string trim [read $channel]] \n]
close $channel

proc edit_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the edit list names net $name, which the layout does not have"
    }
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [edit_net $net_name]
}

# A changed register keeps the hold and repair buffers that feed its D and
# serve it alone, and the new cone enters at the first of them.
proc data_entry {register} {
    set inst $register
    set pin D
    while {1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength $drivers] != 1} {
            break
        }
        set driver [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            break
        }
        set inst $driver
        set pin A
    }
    return [list $inst $pin]
}

# NEW NETS AND GATES
# Copied gates and their nets carry the prefix that the edit list gives
# them. The new flops keep their register names and become scan flops as in
# the scan swap, with SI left open for the scan stage.
set gates 0
set flops {}
set rewired 0
set kept_buffers 0
set choices [dict create]
foreach line $edits {
    switch -- [lindex $line 0] {
        net {
            if {[$block findNet [lindex $line 1]] ne "NULL"} {
                error "net [lindex $line 1] exists already"
            }
            odb::dbNet_create $block [lindex $line 1]
        }
        gate {
            lassign $line -> name master_name pins
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                error "cannot make $name of $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            foreach {pin net_name} $pins {
                connect_pin $inst $pin $net_name
            }
            incr gates
        }
        flop {
            lassign $line -> name master_name data output source leaves
            if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
                error "$name is a $master_name, which has no scan twin in this flow"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDFH$drive] $name]
            connect_pin $inst D $data
            connect_pin $inst QN $output
            lappend flops [list $inst $source $leaves]
        }
        choose {
            dict set choices [lindex $line 1] [lindex $line 2]
        }
        rewire {
            lassign $line -> name data
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "changed register $name is not in the layout"
            }
            lassign [data_entry $inst] entry pin
            connect_pin $entry $pin $data
            incr rewired
            if {$entry ne $inst} {
                incr kept_buffers
            }
        }
        default {
            error "edit list line not understood: $line"
        }
    }
}

# DEAD GATES
lassign [sweep_dead_gates] removed removed_masters removed_names

# PLACEMENT
# Each new cell starts at the mean of the cells it shares a net with, and
# the mean is taken again until the new cells settle between their old
# neighbours. Nets of more than 24 pins pull nothing. Only the new cells
# are free when the rows are legalized.
set new_cells [new_instances $base_cells]
set neighbours [dict create]
set position [dict create]
foreach inst $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [[$other getInst] getName]
            }
        }
    }
    dict set neighbours [$inst getName] [lsort -unique $others]
}
set fixed [dict create]
foreach inst [old_instances $base_cells] {
    dict set fixed [$inst getName] [inst_centre $inst]
}

proc mean_position {names fixed position} {
    set xs {}
    set ys {}
    foreach name $names {
        if {[dict exists $fixed $name]} {
            lassign [dict get $fixed $name] x y
        } elseif {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
        } else {
            continue
        }
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A new flop is pulled mostly to its clock leaf: once the cones have
# settled, it takes the nearest sink of the leaves that may carry its clock,
# and it stays near that sink while the rest settles again.
set old_scan_flops [lmap inst [old_instances $base_cells] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set clock_sinks [dict create]
foreach entry $flops {
    lassign $entry flop source leaves
    set sinks {}
    foreach leaf $leaves {
        set net [edit_net $leaf]
        set free 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $base_cells [$sink getName]] && \
                    [string match SDFH* [[$sink getMaster] getName]]} {
                lappend sinks $sink
            }
        }
    }
    if {![llength $sinks]} {
        error "no free clock leaf for [$flop getName] among $leaves"
    }
    dict set clock_sinks [$flop getName] $sinks
}

set new_names [lmap inst $new_cells {$inst getName}]
set clock_peers [dict create]
for {set round 0} {$round < 100} {incr round} {
    if {$round == 50} {
        foreach entry $flops {
            set name [[lindex $entry 0] getName]
            lassign [dict get $position $name] x y
            dict set clock_peers $name [lindex [nearest_instance [dict get $clock_sinks $name] $x $y] 0]
        }
    }
    set next $position
    foreach name $new_names {
        set point [mean_position [dict get $neighbours $name] $fixed $position]
        if {![llength $point]} {
            continue
        }
        if {[dict exists $clock_peers $name]} {
            lassign [inst_centre [dict get $clock_peers $name]] peer_x peer_y
            lassign $point x y
            set point [list [expr {0.8 * $peer_x + 0.2 * $x}] [expr {0.8 * $peer_y + 0.2 * $y}]]
        }
        dict set next $name $point
    }
    set position $next
}
set unplaced [lmap name $new_names {expr {[dict exists $position $name] ? [continue] : $name}}]
if {[llength $unplaced]} {
    error "new cells connect to no placed cell: [lrange $unplaced 0 5]"
}

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [to_dbu [expr {$x - [to_microns [$master getWidth]] / 2}]] \
        [to_dbu [expr {$y - [to_microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

remove_fillers
set statuses [lock_cells [old_instances $base_cells]]
detailed_placement
unlock_cells $statuses
check_placement

# Where the edit list offers copies of a net from a buffer tree, each new
# load takes the copy whose driver is nearest. Copies that fed only the
# removed cones are gone by now.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

set rehung 0
dict for {primary alternatives} $choices {
    set points {}
    foreach name $alternatives {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend points $net [driver_point $net]
        }
    }
    foreach iterm [[edit_net $primary] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $base_cells [$inst getName]]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set best ""
        set best_distance inf
        foreach {net point} $points {
            lassign $point net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            incr rehung
        }
    }
}

set moves {}
foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    lassign [dict get $position [$inst getName]] aim_x aim_y
    lappend moves [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
}
set max_move [tcl::mathfunc::max {*}$moves]

# CLOCKS AND SCAN ENABLE
# Each new flop takes the leaf of the sink that it was placed beside. Leaves
# built by hand for the forwarding ranks and the SRAMs are dont_touch and
# were left out. Scan enable comes from the nearest scan flop of the release.
set clock_report {}
foreach entry $flops {
    lassign $entry flop source
    set peer [dict get $clock_peers [$flop getName]]
    lassign [inst_centre $flop] x y
    lassign [inst_centre $peer] peer_x peer_y
    set clock_net [[$peer findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    lassign [nearest_instance $old_scan_flops $x $y] scan_peer
    [$flop findITerm SE] connect [[$scan_peer findITerm SE] getNet]
    lappend clock_report [format "%s %s leaf %s beside %s %.1f um" [$flop getName] $source \
        [$clock_net getName] [$peer getName] [expr {abs($x - $peer_x) + abs($y - $peer_y)}]]
}

# ROUTES
set changed_nets [destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $reports_dir/7_1_eco_cones_congestion.rpt

estimate_parasitics -global_routing
save_stage 7_1_eco_cones

set report [open $reports_dir/7_1_eco_cones_cells.rpt w]
foreach line $clock_report {
    puts $report "clock $line"
}
foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    puts $report [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
foreach name $removed_names {
    set master [expr {[dict exists $base_cells $name] ? [lindex [dict get $base_cells $name] 0] : "new"}]
    puts $report "removed $name $master"
}
close $report

write_stage_report 7_1_eco_cones [list gates_copied $gates flops_added [llength $flops] registers_rewired $rewired \
    data_buffers_kept $kept_buffers loads_on_near_copies $rehung \
    dead_cells_removed $removed new_cell_max_move_um [format %.1f $max_move] nets_with_new_pins $changed_nets]
