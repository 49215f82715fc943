source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set clock_tree_built 1
open_stage 7_2_eco_scan {slow fast}

set block [ord::get_db_block]
set base_cells [read_base_cells]
set base_nets [read_base_nets]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
set snapshot [pin_snapshot]
estimate_parasitics -global_routing

# DONT TOUCH
# Repair may buffer only nets that the ECO made, and size only new cells.
# Every cell and net of the release is dont_touch for the repair, and so is
# every clock net. The flags that the release set itself stay. The cells of
# the release are also LOCKED from here on, since the repair otherwise
# shifts a dont_touch neighbour by a site to seat a new cell.
set touched_cells {}
foreach inst [old_instances $base_cells] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_cells $inst
    }
}
set touched_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" || [dict exists $base_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend touched_nets [$net getName]
    }
}

# NEW LOADS ON NETS OF THE RELEASE
proc is_release_pin {pin_name net_name base_nets} {
    return [expr {[dict exists $base_nets $net_name] && $pin_name in [dict get $base_nets $net_name]}]
}

# A buffer in front of the given pins of a net of the release, placed
# beside the net's driver or amid the pins. The net and the cells of the
# pins are freed for the insertion alone.
proc buffer_pins {iterms cell name place} {
    set net [[lindex $iterms 0] getNet]
    set points {}
    if {$place eq "driver"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [inst_centre [$iterm getInst]]
            }
        }
    }
    set pins {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {$place ne "driver"} {
            lappend points [inst_centre $inst]
        }
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set flags [lmap item [concat [list $net] [lmap iterm $iterms {$iterm getInst}]] {list $item [$item isDoNotTouch]}]
    foreach entry $flags {
        [lindex $entry 0] setDoNotTouch 0
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net -location [list $x $y]
    foreach entry $flags {
        [lindex $entry 0] setDoNotTouch [lindex $entry 1]
    }
}

# Loads that the ECO put on a net of the release, and the net's driver.
proc new_loads {net base_nets} {
    set name [$net getName]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && ![is_release_pin $pin $name $base_nets]} {
            lappend loads $iterm
        }
    }
    return [list $loads $driver]
}

# Pins of the release's cells that keep their net from the release, to show
# that repair hung none of them behind a new buffer.
proc old_pin_nets {insts base_nets} {
    set table [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $base_nets [$net getName]] && $pin in [dict get $base_nets [$net getName]]} {
                dict set table $pin [$net getName]
            }
        }
    }
    return $table
}

set old_cells [old_instances $base_cells]
set statuses [lock_cells $old_cells]
set masters_before [dict create]
foreach inst [new_instances $base_cells] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set old_pins_before [old_pin_nets $old_cells $base_nets]
puts "before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# As on the release's global routes: slew and load, setup with the flow's
# margin, then hold with the hold cells and the flow's hold margin. New
# loads on nets of the release get buffers of their own first where they
# break a limit or slow a path.
proc cell_names {} {
    return [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
}

set split_buffer BUFx2_ASAP7_75t_L
set names_before [cell_names]

# A net of the release that breaks a slew or load limit once the ECO has
# hung new loads on it (a chain end moved away from its scan output, say)
# gets a buffer beside its driver for those loads, which slew and load
# repair then treats as a new net.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set isolated 0
set seen {}
foreach line [split $limits \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {$net in $seen || ![dict exists $base_nets [$net getName]]} {
        continue
    }
    lappend seen $net
    lassign [new_loads $net $base_nets] loads driver
    if {[llength $loads] && $driver ne ""} {
        incr isolated
        buffer_pins $loads $split_buffer eco_drive_$isolated driver
    }
}
if {$isolated} {
    estimate_parasitics -global_routing
}

repair_design
repair_timing -setup -setup_margin $setup_repair_margin

# New loads that the copied cones hang on a net of the release slow its
# paths. Where such a net carries a path under the setup margin and took two
# or more new loads, they go behind one buffer, which the repair may then
# size like any new cell.
set split 0
foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    lassign [new_loads $net $base_nets] loads driver
    if {[llength $loads] < 2 || $driver eq ""} {
        continue
    }
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $setup_repair_margin} {
        incr split
        buffer_pins $loads $split_buffer eco_split_$split driver
    }
}
if {$split} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_repair_margin
}
set names_after_setup [cell_names]
set setup_buffers [expr {[llength $names_after_setup] - [llength $names_before]}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# A hold path that the repair cannot pad runs over a net of the release into
# a pin that the ECO connected to it: a new cell's input or a moved scan
# input. A hold cell goes in front of the last such pin on the path, and the
# repair runs again with that cell's net free.
set padded 0
for {set round 1} {$round <= 3} {incr round} {
    set entries {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin - 0.5}]] {
        set entry ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [string map {\\ {}} [get_full_name $pin]]
            set inst [$block findInst [file dirname $name]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [file tail $name]]
            set net [$iterm getNet]
            if {[dict exists $base_nets [$net getName]] && \
                    ![is_release_pin "[$inst getName]/[file tail $name]" [$net getName] $base_nets]} {
                set entry $iterm
            }
        }
        if {$entry ne "" && $entry ni $entries} {
            lappend entries $entry
        }
    }
    if {![llength $entries]} {
        break
    }
    foreach iterm $entries {
        incr padded
        buffer_pins [list $iterm] [lindex $hold_cells 0] eco_hold_$padded loads
    }
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $hold_cells
set hold_buffers [expr {[llength [cell_names]] - [llength $names_after_setup]}]

set resized 0
dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set moved_pins 0
dict for {pin net} $old_pins_before {
    set inst [$block findInst [file dirname $pin]]
    set iterm [$inst findITerm [file tail $pin]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        incr moved_pins
    }
}

# PLACEMENT
detailed_placement
unlock_cells $statuses
check_placement

foreach inst $touched_cells {
    $inst setDoNotTouch 0
}
foreach name $touched_nets {
    [$block findNet $name] setDoNotTouch 0
}

set changed_nets [destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $reports_dir/7_3_eco_repair_congestion.rpt

estimate_parasitics -global_routing
puts "after repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 7_3_eco_repair
write_stage_report 7_3_eco_repair [list repair_buffers $setup_buffers hold_buffers $hold_buffers \
    nets_isolated $isolated nets_split $split hold_cells_new_pins $padded new_cells_resized $resized \
    old_pins_moved $moved_pins nets_with_new_pins $changed_nets]
