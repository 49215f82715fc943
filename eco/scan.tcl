source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] .. flow scan_chains.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set clock_tree_built 1
open_stage 7_1_eco_cones {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set base_cells [read_base_cells]

set_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
set snapshot [pin_snapshot]

# CHAIN ENDS
# Each chain begins at its scan input port and ends at the buffer that
# drives its scan output port.
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set drivers [lmap iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|HB)} [[[lindex $drivers 0] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by one buffer"
    }
    lappend tails [lindex $drivers 0]
}

# Scan input pin and scan output net of each element of a chain.
proc scan_pin {element} {
    set master [[$element getMaster] getName]
    if {[string match SDFH* $master]} {
        return [$element findITerm SI]
    }
    if {$master eq $::lockup_latch} {
        return [$element findITerm D]
    }
    return [$element findITerm A]
}

proc source_net {source} {
    if {[string match head_* $source]} {
        return [[[ord::get_db_block] findBTerm "scan_in\[[string range $source 5 end]\]"] getNet]
    }
    set pin [expr {[[$source getMaster] getName] eq $::lockup_latch ? "Q" : "QN"}]
    return [output_net $source $pin]
}

# The next scan pins behind a net, through buffers, hold cells and
# inverters, each with the count of inverters passed.
proc next_scan_pin {net tails} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inversions
        if {$current in $seen} {
            continue
        }
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$inst in $tails || ([string match SDFH* $master] && $pin eq "SI") || \
                    ($master eq $::lockup_latch && $pin eq "D")} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
                }
            }
        }
    }
    return $found
}

# Elements of a chain as its scan path runs, from its scan input to its
# scan output. A path through an odd number of inverters is refused, since
# the chain report counts only the flops' own inversion.
proc trace_chain {chain tails} {
    set source head_$chain
    set elements {}
    set ends {}
    while {1} {
        set found [next_scan_pin [source_net $source] $tails]
        if {[llength $found] != 1} {
            error "chain $chain has [llength $found] scan pins after [llength $elements] elements"
        }
        lassign [lindex $found 0] iterm inversions
        if {$inversions % 2} {
            error "the scan path of chain $chain after [llength $elements] elements inverts"
        }
        dict set ends $source [$iterm getNet]
        set element [$iterm getInst]
        if {$element eq [lindex $tails $chain]} {
            break
        }
        lappend elements $element
        set source $element
    }
    return [list $elements $ends]
}

# OLD CHAINS
# Walked from each scan input. For every element the net on the scan pin
# of its successor is kept: the path from that element, hold cells and all,
# goes to whatever element follows it in the new order.
set chains {}
set path_end [dict create]
set old_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $chain $tails] elements ends
    set path_end [dict merge $path_end $ends]
    lappend chains $elements
    lappend old_lengths [llength [lmap element $elements {
        expr {[string match SDFH* [[$element getMaster] getName]] ? $element : [continue]}
    }]]
}

# A flop belongs to the clock port that its clock traces back to.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# WALKS
# Each domain's walk is its flops in chain order. A new flop goes in behind
# the flop of the release that it was placed beside on its clock leaf, or
# ahead of it where that flop ends its domain's stretch, so the lockup latch
# keeps its launching flop. New flops behind one flop follow each other
# nearest first.
set walks [dict create]
set stitched [dict create]
set lockups {}
foreach elements $chains {
    foreach element $elements {
        if {[[$element getMaster] getName] eq $lockup_latch} {
            lappend lockups $element
            continue
        }
        dict set stitched [$element getName] 1
        dict lappend walks [clock_port $element] $element
    }
}

set new_flops [lmap inst [new_instances $base_cells] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set behind [dict create]
foreach flop $new_flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set peers {}
    foreach iterm [$clock_net getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $stitched [$peer getName]]} {
            lappend peers $peer
        }
    }
    if {![llength $peers]} {
        error "no flop of the release shares the clock leaf of [$flop getName]"
    }
    lassign [inst_centre $flop] x y
    set anchor [lindex [nearest_instance $peers $x $y] 0]
    dict lappend behind [$anchor getName] $flop
}

set inserted 0
dict for {domain walk} $walks {
    set merged {}
    set count [llength $walk]
    for {set index 0} {$index < $count} {incr index} {
        set flop [lindex $walk $index]
        set name [$flop getName]
        if {![dict exists $behind $name]} {
            lappend merged $flop
            continue
        }
        lassign [inst_centre $flop] x y
        set group {}
        set left [dict get $behind $name]
        while {[llength $left]} {
            lassign [nearest_instance $left $x $y] next
            lappend group $next
            set left [lsearch -all -inline -not -exact $left $next]
            lassign [inst_centre $next] x y
        }
        incr inserted [llength $group]
        if {$index == $count - 1} {
            lappend merged {*}[lreverse $group] $flop
        } else {
            lappend merged $flop {*}$group
        }
    }
    dict set walks $domain $merged
}
if {$inserted != [llength $new_flops]} {
    error "$inserted of [llength $new_flops] new flops found a place in the walks"
}

# NEW CHAINS
# The chains are cut again from the walks as at stitching, so each grows by
# its share of the new flops and the lockup latch stays between the domains.
set segments [chain_segments $walks $scan_chains]
set remaining $walks
set new_chains {}
set lockup_index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set previous_domain ""
    foreach segment [dict get $segments $chain] {
        lassign $segment domain count
        set pool [dict get $remaining $domain]
        dict set remaining $domain [lrange $pool $count end]
        if {$previous_domain ne ""} {
            lappend elements [lindex $lockups $lockup_index]
            incr lockup_index
        }
        lappend elements {*}[lrange $pool 0 [expr {$count - 1}]]
        set previous_domain $domain
    }
    lappend new_chains $elements
}
if {$lockup_index != [llength $lockups]} {
    error "[llength $lockups] lockup latches for $lockup_index changes of domain"
}

# RECONNECT
# Only scan pins whose element has a new predecessor are touched. A path
# of repeaters stays with its sink where it can: the sink's old path is fed
# from the new predecessor, so the buffers towards a scan output stay with
# the chain's end. A path from a scan input port stays with the port and
# goes to the chain's new first flop, and the old first flop is fed
# directly, as is a new flop.
proc predecessors {chains} {
    set found [dict create]
    set chain 0
    foreach elements $chains {
        set previous head_$chain
        foreach element [concat $elements [list [lindex $::tails $chain]]] {
            dict set found $element $previous
            set previous $element
        }
        incr chain
    }
    return $found
}

# The first pin of the repeaters that serve a sink alone, back from its
# scan pin towards the net of its old predecessor.
proc path_start {sink source_net} {
    set pin [scan_pin $sink]
    while {[$pin getNet] ne $source_net} {
        set net [$pin getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength $drivers] != 1 || [llength [$net getBTerms]]} {
            break
        }
        set driver [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            break
        }
        set pin [$driver findITerm A]
    }
    return $pin
}

proc hang {pin net} {
    if {[$pin getNet] eq $net} {
        return 0
    }
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    return 1
}

set old_predecessor [predecessors $chains]
set new_predecessor [predecessors $new_chains]
set starts [dict create]
dict for {element source} $old_predecessor {
    if {![string match head_* $source]} {
        dict set starts $element [path_start $element [source_net $source]]
    }
}
set reconnected 0
dict for {element source} $new_predecessor {
    if {[dict exists $old_predecessor $element] && [dict get $old_predecessor $element] eq $source} {
        continue
    }
    if {[string match head_* $source]} {
        incr reconnected [hang [scan_pin $element] [dict get $path_end $source]]
    } elseif {[dict exists $starts $element]} {
        incr reconnected [hang [dict get $starts $element] [source_net $source]]
    } else {
        incr reconnected [hang [scan_pin $element] [source_net $source]]
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex [trace_chain $chain $tails] 0] ne [lindex $new_chains $chain]} {
        error "chain $chain does not run as it was stitched"
    }
}

# The lockup latch keeps the clock of the flop that launches into it.
set latch_moves 0
foreach latch $lockups {
    set launch [dict get $new_predecessor $latch]
    set clock_net [[$launch findITerm CLK] getNet]
    if {[[$latch findITerm CLK] getNet] ne $clock_net} {
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect $clock_net
        incr latch_moves
    }
}

# CHAIN REPORT
# In the form of the clock tree stage's report, which the scan checks read.
set report [open $reports_dir/7_2_eco_scan_chains.rpt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length 0
    set wire 0.0
    set domains {}
    set domain ""
    foreach element [lindex $new_chains $chain] {
        if {[[$element getMaster] getName] eq $lockup_latch} {
            set launch [dict get $new_predecessor $element]
            set next [lindex [lindex $new_chains $chain] [expr {[lsearch -exact [lindex $new_chains $chain] $element] + 1}]]
            puts $report "chain $chain lockup [$element getName] [clock_port $launch] to [clock_port $next]"
            continue
        }
        set domain [clock_port $element]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        lassign [inst_centre $element] x y
        if {$length} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        incr length
        puts $report "chain $chain flop $length [$element getName] $domain"
    }
    puts $report [format "chain %d length %d domains %s wire_um %.0f" $chain $length [join $domains ,] $wire]
    lappend lengths $length
}
close $report

set growth {}
foreach old $old_lengths new $lengths {
    lappend growth [expr {$new - $old}]
}
puts "chain lengths [join $old_lengths ,] to [join $lengths ,]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains are not balanced: $lengths"
}

# DEAD GATES
# Every old path is taken again, so none should fall idle.
lassign [sweep_dead_gates] removed

set changed_nets [destroy_changed_wires $snapshot]
global_route -end_incremental -congestion_report_file $reports_dir/7_2_eco_scan_congestion.rpt

estimate_parasitics -global_routing
save_stage 7_2_eco_scan
write_stage_report 7_2_eco_scan [list new_flops_stitched $inserted scan_pins_reconnected $reconnected \
    lockup_clock_moves $latch_moves chain_lengths_before [join $old_lengths ,] chain_lengths_after [join $lengths ,] \
    chain_growth [join $growth ,] dead_cells_removed $removed nets_with_new_pins $changed_nets]
