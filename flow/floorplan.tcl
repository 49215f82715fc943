source [file join [file dirname [info script]] load.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_libraries
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]

# OUTLINE
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
read_timing_setup
lassign $core_area core_left core_bottom core_right core_top

# MACROS
proc find_srams {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count SRAMs matching $pattern, found [llength $found]"
    }
    return [lsort -integer -index 0 $found]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A soft blockage in front of the pins keeps placement out and leaves the
# room to hold and repair buffers.
proc add_pin_side_halo {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    $blockage setSoft
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [to_microns [$sram getWidth]]
set sram_height [to_microns [$sram getHeight]]

# The estimate banks stand in a column on the west core edge, from the top
# of the forwarding channel up, mirrored so that their pins face east.
set column_bottom [lindex $forward_channel 1]
set stack_pitch [expr {$sram_height + $sram_stack_gap}]
foreach entry [find_srams $estimate_bank_pattern 4] {
    lassign $entry index inst
    set y [expr {$column_bottom + $index * $stack_pitch}]
    place_sram $inst $core_left $y MY
}
set column_right [expr {$core_left + $sram_width}]
add_pin_side_halo $column_right $column_bottom \
    [expr {$column_right + $pin_side_halo}] [expr {$column_bottom + 4 * $stack_pitch - $sram_stack_gap}]

# The weight banks hang from the north-east corner with their pins facing west.
set pair_left [expr {$core_right - $sram_width}]
foreach entry [find_srams $weight_bank_pattern 2] {
    lassign $entry index inst
    set y [expr {$core_top - $sram_height - $index * $stack_pitch}]
    place_sram $inst $pair_left $y R0
}
add_pin_side_halo [expr {$pair_left - $pin_side_halo}] [expr {$core_top - 2 * $stack_pitch + $sram_stack_gap}] \
    $pair_left $core_top

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width

# PINS
proc ports_in_order {bases} {
    set ordered {}
    foreach base $bases {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list 0 $name]
            } elseif {[string first "$base\[" $name] == 0} {
                scan [string range $name [string length $base] end] {[%d]} index
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} {
            error "no port named $base"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

proc next_track {layer_name coordinate} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set target [to_dbu $coordinate]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    foreach track $tracks {
        if {$track >= $target} {
            return [to_microns $track]
        }
    }
    error "no $layer_name track at or beyond $coordinate"
}

# Places pins one pitch apart along an edge, from the first position on.
proc place_pins_along {pins layer_name x y step_x step_y} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [to_microns [$layer getWidth]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set size [list $::pin_length $width]
    } else {
        set size [list $width $::pin_length]
    }
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer_name -location [list $x $y] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

set half_length [expr {$pin_length / 2}]

# Each east pin takes its west twin's offset and layer, so that abutted
# instances meet pin to pin. Both rows are centred on the forwarding channel.
set west_pins [ports_in_order $west_pin_order]
set east_pins [string map {west_ east_} $west_pins]
lassign $forward_channel channel_bottom channel_top
set span [expr {([llength $west_pins] - 1) * $west_pin_pitch}]
set first_y [next_track $west_pin_layer [expr {($channel_bottom + $channel_top - $span) / 2}]]
place_pins_along $west_pins $west_pin_layer $half_length $first_y 0 $west_pin_pitch
place_pins_along $east_pins $west_pin_layer [expr {$die_width - $half_length}] $first_y 0 $west_pin_pitch

# The weight stream leaves north, above the weight output logic beside the
# SRAM pair.
set north_pins [ports_in_order $north_pin_order]
set span [expr {([llength $north_pins] - 1) * $north_pin_pitch}]
set first_x [next_track $north_pin_layer [expr {$north_pin_end - $span}]]
place_pins_along $north_pins $north_pin_layer $first_x [expr {$die_height - $half_length}] $north_pin_pitch 0

# The south edge carries the AXI write channel, the clocks and resets in the
# middle, and the AXI read channel. Each chain's scan pair goes near the
# stripe of die that its flops cover.
set south_pins [concat [ports_in_order $south_west_pin_order] \
    [ports_in_order $south_middle_pin_order] [ports_in_order $south_east_pin_order]]
set functional_count [llength $south_pins]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
    set position [expr {round(($chain + 0.5) * $functional_count / $scan_chains)}]
    set south_pins [linsert $south_pins $position "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set span [expr {([llength $south_pins] - 1) * $south_pin_pitch}]
set first_x [next_track $south_pin_layer [expr {($die_width - $span) / 2}]]
place_pins_along $south_pins $south_pin_layer $first_x $half_length $south_pin_pitch 0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# REPORTS
set report [open $reports_dir/1_1_floorplan.rpt w]
puts $report "die_um [list $die_width $die_height] ratio [format %.4f [expr {$die_height / $die_width}]]"
puts $report "core_um $core_area"
close $report

save_stage 1_1_floorplan
