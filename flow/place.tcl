source [file join [file dirname [info script]] load.tcl]

open_stage 2_pdn

set block [ord::get_db_block]

# FORWARDING FLOPS
# The capture and launch flops stand beside their pins, so both sides of an
# abutted pair keep their share of the shared edge. They hold their places
# through global placement and are legalized with the rest.
proc pin_row_y {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bottom [lindex $::core_area 1]
    set row_height [to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
    return [expr {$bottom + floor(($y - $bottom) / $row_height) * $row_height}]
}

lassign $core_area core_left core_bottom core_right core_top
set tap_width [to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set west_ports {}
foreach bterm [$block getBTerms] {
    if {[string match west_* [$bterm getName]]} {
        lappend west_ports [$bterm getName]
    }
}
set forwarding_flops {}
foreach port [lsort $west_ports] {
    set twin [string map {west_ east_} $port]
    set capture [capture_flop $port]
    set launch [launch_flop $twin]
    set launch_width [to_microns [[$launch getMaster] getWidth]]
    $capture setLocation [to_dbu [expr {$core_left + $tap_width}]] [to_dbu [pin_row_y $port]]
    $launch setLocation [to_dbu [expr {$core_right - $tap_width - $launch_width}]] [to_dbu [pin_row_y $twin]]
    foreach flop [list $capture $launch] {
        $flop setPlacementStatus FIRM
        lappend forwarding_flops $flop
    }
}

# GLOBAL PLACEMENT
# The pins are fixed at the floorplan, so the cells place around them. The
# scan inputs are still open, and the chains follow this placement.
set options [list -routability_driven -density $place_density]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

foreach flop $forwarding_flops {
    $flop setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_1_global_place
