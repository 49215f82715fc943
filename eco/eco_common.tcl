# RELEASE 2.0 CELLS
# The first ECO stage writes every instance of the routed release with its
# master and place. Later stages tell new cells from old ones by this list.
set base_cells_file $results_dir/eco_base_cells.txt
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/pnr"}]

proc write_base_cells {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    set channel [open $::base_cells_file w]
    foreach line [lsort -index 0 $lines] {
        puts $channel $line
    }
    close $channel
}

proc read_base_cells {} {
    set cells [dict create]
    set channel [open $::base_cells_file]
    while {[gets $channel line] >= 0} {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $cells
}

# The release's nets with their pins, written beside the cells.
set base_nets_file $results_dir/eco_base_nets.txt

proc write_base_nets {snapshot} {
    set channel [open $::base_nets_file w]
    foreach name [lsort [dict keys $snapshot]] {
        puts $channel [list $name {*}[dict get $snapshot $name]]
    }
    close $channel
}

proc read_base_nets {} {
    set nets [dict create]
    set channel [open $::base_nets_file]
    while {[gets $channel line] >= 0} {
        dict set nets [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $nets
}

proc is_fill {master_name} {
    return [regexp {^(FILLER|DECAP)} $master_name]
}

# Instances of the release that are still in the design, fill left out.
proc old_instances {base_cells} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $base_cells [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc new_instances {base_cells} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $base_cells [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# NET PINS
# Each signal net with the sorted pins on it, to find the nets that a stage
# changed and whose wires must go.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc pin_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set snapshot [$net getName] [net_pins $net]
    }
    return $snapshot
}

# Wires of every net whose pins differ from the snapshot are destroyed, so
# that the incremental global route and the router take them anew.
proc destroy_changed_wires {snapshot} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} {
            continue
        }
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $changed
}

# DEAD GATES
# Logic, buffers and ties whose outputs reach no pin are removed, round
# after round, with the nets that are left empty. Registers, clock gates,
# latches, macros and physical cells stay. Returns {count masters}.
proc is_sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} $master]}]
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

proc sweep_dead_gates {} {
    set block [ord::get_db_block]
    set removed 0
    set masters [dict create]
    set names {}
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            if {[is_sweepable $inst] && [drives_nothing $inst]} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            break
        }
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            dict incr masters [[$inst getMaster] getName]
            lappend names [$inst getName]
            odb::dbInst_destroy $inst
            incr removed
            foreach net [lsort -unique $nets] {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return [list $removed $masters $names]
}

# PLACEMENT LOCK
# Cells of the release are LOCKED while the new ones are legalized, and get
# their own status back afterwards.
proc lock_cells {insts} {
    set statuses [dict create]
    foreach inst $insts {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc unlock_cells {statuses} {
    set block [ord::get_db_block]
    dict for {name status} $statuses {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Of the instances given, the one nearest to a point.
proc nearest_instance {insts x y} {
    set best ""
    set best_distance inf
    foreach inst $insts {
        lassign [inst_centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc read_report {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
