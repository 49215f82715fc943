source [file join [file dirname [info script]] load.tcl]

open_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# ROWS AND FIXED CELLS
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [to_microns [$box yMin]] [to_microns [$box xMin]] [to_microns [$box xMax]] $row]
}
set rows [lsort -real -index 0 $rows]
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
            [to_microns [$box xMax]] [to_microns [$box yMax]]]
    }
}

proc span_is_free {x1 x2 y} {
    foreach box $::fixed_boxes {
        lassign $box left bottom right top
        if {$x1 < $right - 0.0005 && $x2 > $left + 0.0005 && $y < $top - 0.0005 && $y + $::row_height > $bottom + 0.0005} {
            return 0
        }
    }
    return 1
}

# Finds a site-aligned span of the given width in the row at y, starting
# from the centred place and moving out one site at a time either way.
proc free_span {row width centre} {
    lassign $row y row_left row_right
    set start [expr {$row_left + round(($centre - $width / 2 - $row_left) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set x [expr {$start + $sign * $step * $::site_width}]
            if {$x >= $row_left && $x + $width <= $row_right && [span_is_free $x [expr {$x + $width}] $y]} {
                return $x
            }
        }
    }
    error "no free span of $width um near x $centre in the row at y $y"
}

proc row_at {y} {
    set best ""
    foreach row $::rows {
        if {$best eq "" || abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
            set best $row
        }
    }
    return $best
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# CLUSTERS
# The flop, four small gates and the low tie share the lower row, the wider
# gates, buffer, hold cells and high tie the upper one.
set lower_roles {flop nand2 nor2 inv0 inv1 tielo}
set upper_roles {aoi22 oai22 xor2 ao22 buf hold1 hold4 tiehi}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set spares {}
set spare_flops {}
foreach cluster $spare_clusters {
    lassign $cluster name centre_x centre_y clock
    set cells [dict create]
    dict for {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        dict set cells $role [odb::dbInst_create $block $master spare_${name}_$role]
    }

    set lower [row_at [expr {$centre_y - $row_height}]]
    set upper [row_at $centre_y]
    foreach row [list $lower $upper] roles [list $lower_roles $upper_roles] {
        set width 0.0
        foreach role $roles {
            set width [expr {$width + [to_microns [[[dict get $cells $role] getMaster] getWidth]]}]
        }
        set x [free_span $row $width $centre_x]
        set orient [[lindex $row 3] getOrient]
        foreach role $roles {
            set inst [dict get $cells $role]
            $inst setOrient $orient
            $inst setLocation [to_dbu $x] [to_dbu [lindex $row 0]]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [to_microns [[$inst getMaster] getWidth]]}]
            set box [$inst getBBox]
            lappend fixed_boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
                [to_microns [$box xMax]] [to_microns [$box yMax]]]
        }
    }

    # Every input sits at the cluster's low tie, and every output is open.
    set low [odb::dbNet_create $block spare_${name}_low]
    [[dict get $cells tielo] findITerm L] connect $low
    set flop [dict get $cells flop]
    dict for {role inst} $cells {
        if {$role in {tiehi tielo}} {
            continue
        }
        foreach iterm [input_pins $inst] {
            switch [[$iterm getMTerm] getName] {
                CLK     { $iterm connect [[$block findBTerm $clock] getNet] }
                SE      { $iterm connect $scan_enable }
                SI      { }
                default { $iterm connect $low }
            }
        }
    }
    lappend spare_flops $flop
    lappend spares {*}[dict values $cells]
}

# SUPPLIES, THEN DONT_TOUCH
# global_connect skips an instance under dont_touch, so the supplies come
# first. The flops stay free until the tree is built, since the tree builder
# stops on a dont_touch sink.
global_connect
set unpowered {}
foreach inst $spares {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
            lappend unpowered "[$inst getName]/$pin"
        }
    }
}
if {[llength $unpowered]} {
    error "spare supply pins off their nets: $unpowered"
}
foreach inst $spares {
    if {[lsearch -exact $spare_flops $inst] < 0} {
        set_dont_touch [$inst getName]
    }
}
foreach cluster $spare_clusters {
    set_dont_touch [get_nets spare_[lindex $cluster 0]_low]
}

set report [open $reports_dir/3_1_spares.rpt w]
puts $report [format "clusters %d cells %d flops %d" [llength $spare_clusters] [llength $spares] [llength $spare_flops]]
close $report
puts [format "spares: %d clusters, %d cells, %d flops" [llength $spare_clusters] [llength $spares] [llength $spare_flops]]

save_stage 3_1_spares
