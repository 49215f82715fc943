# Sourced by the clock tree stage once every branch is built, ahead of
# timing repair. The chains keep their scan pins, their lockup latch and
# their lengths, and their flops are taken again in an order that the
# clock tree allows for.

# SHIFT HOLD
# Each shift path that hold repair would pad at FF, with the clock arrivals
# of its two flops and the delay from the launching clock pin to SI.
proc shift_hold_summary {label channel} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::hold_margin]
    set count 0
    set shared 0
    set skew_sum 0.0
    set data_sum 0.0
    set slack_sum 0.0
    set skews {}
    set other 0
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {![string match */SI $end]} {
            incr other
            continue
        }
        set start [file dirname [get_full_name [get_property $path startpoint]]]
        if {$start eq "."} {
            incr other
            continue
        }
        set clock [get_name [get_property $path endpoint_clock]]
        set launch [pin_arrival [get_pins $start/CLK] $clock fast]
        set capture [pin_arrival [get_pins [file dirname $end]/CLK] $clock fast]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        set data [expr {[get_property [lindex [get_property $path points] end] arrival] - $launch}]
        set block [ord::get_db_block]
        set launch_net [[[$block findInst $start] findITerm CLK] getNet]
        set capture_net [[[$block findInst [file dirname $end]] findITerm CLK] getNet]
        if {$launch_net eq $capture_net} {
            incr shared
        }
        set skew [expr {$capture - $launch}]
        lappend skews $skew
        set skew_sum [expr {$skew_sum + $skew}]
        set data_sum [expr {$data_sum + $data}]
        set slack_sum [expr {$slack_sum + [get_property $path slack]}]
        incr count
    }
    puts $channel [format "%-16s endpoints under the hold margin at FF: %d on SI from a scan flop (%d with both flops on one leaf net), %d others" \
        $label $count $shared $other]
    if {!$count} {
        return 0
    }
    set sorted [lsort -real $skews]
    puts $channel [format "%-16s mean slack %.1f ps, mean clock skew %.1f ps (capture later), skew %.1f to %.1f ps, mean delay CLK to SI %.1f ps" \
        $label [expr {$slack_sum / $count}] [expr {$skew_sum / $count}] [lindex $sorted 0] [lindex $sorted end] \
        [expr {$data_sum / $count}]]
    return $count
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [to_microns $x] [to_microns $y]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}


# LOCKUP CLOCK
# The tree was built for the latch where placement left it, but the latch
# moves to the end of its domain's new stretch, which can be a die away
# from its leaf buffer (85 ps of slew on its clock pin in layout run 11).
# An ungated leaf near it is no better, since it sits above the clock gates
# and reaches the latch 80 ps before the flops (run 12). So the latch takes
# the clock of the flop that launches into it, and a leaf buffer left
# without a sink is removed.
proc hook_lockup_clock {latch launch_flop} {
    set clock_pin [$latch findITerm CLK]
    set old_net [$clock_pin getNet]
    set new_net [[$launch_flop findITerm CLK] getNet]
    if {$new_net eq "NULL"} {
        error "[$launch_flop getName] has no clock net for [$latch getName]"
    }
    if {$old_net eq $new_net} {
        return
    }
    $clock_pin disconnect
    $clock_pin connect $new_net
    set sinks [lmap iterm [$old_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set drivers [lmap iterm [$old_net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}]
    if {![llength $sinks] && [llength $drivers] == 1 && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $old_net
    }
}

# Greedy walk from a point: the nearest flop that is left comes next.
proc walk_flops {flops here} {
    set left [lmap inst $flops {list $inst [location $inst]}]
    set walk {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set gap [distance $here [lindex $entry 1]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        lassign [lindex $left $best] inst here
        lappend walk $inst
        set left [lreplace $left $best $best]
    }
    return [list $walk $here]
}

# CLOCK TREE WALK
# Depth first from the clock port, through buffers and clock gates. The
# flops on one net stay together, and the branches of a net are taken
# nearest first from where the walk stands, so that neighbours in a chain
# share as much of the tree as its shape allows.
proc clock_loads {net} {
    set sinks {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend sinks $inst
        } elseif {[string match BUF* $master]} {
            lappend branches [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend branches [[$inst findITerm GCLK] getNet]
        }
    }
    return [list $sinks [lmap net $branches {expr {$net eq "NULL" ? [continue] : $net}}]]
}

proc subtree_flops {net} {
    if {[info exists ::subtree_cache($net)]} {
        return $::subtree_cache($net)
    }
    lassign [clock_loads $net] sinks branches
    set found [lmap inst $sinks {location $inst}]
    foreach branch $branches {
        lappend found {*}[subtree_flops $branch]
    }
    set ::subtree_cache($net) $found
    return $found
}

proc clock_walk {net here} {
    lassign [clock_loads $net] sinks branches
    set walk {}
    if {[llength $sinks]} {
        lassign [walk_flops $sinks $here] walk here
    }
    while {[llength $branches]} {
        set best 0
        set best_distance inf
        set index 0
        foreach branch $branches {
            foreach point [subtree_flops $branch] {
                set gap [distance $here $point]
                if {$gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
            }
            incr index
        }
        set branch [lindex $branches $best]
        set branches [lreplace $branches $best $best]
        lassign [clock_walk $branch $here] part here
        lappend walk {*}$part
    }
    return [list $walk $here]
}

set scan_block [ord::get_db_block]
set scan_report [open $reports_dir/4_cts_scan_chains.rpt w]
set shift_report [open $reports_dir/4_cts_shift_hold.rpt w]
shift_hold_summary "placement order" $shift_report

# CHAIN ENDS
# Each chain starts on the net behind its scan input's port buffer and ends
# at its scan output's port buffer. The lockup latch stays where it is in
# the chain.
set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan_in\[$chain\] does not end in one port buffer"
    }
    lappend chain_heads [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by one port buffer"
    }
    lappend chain_tails [[lindex $drivers 0] getInst]
}
set lockups [lmap inst [$scan_block getInsts] {
    expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}
}]

# UNSTITCH
# Buffers that repair put on the old scan connections and that drive
# nothing once these are gone are removed.
foreach inst [$scan_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
    }
}
foreach inst $lockups {
    [$inst findITerm D] disconnect
}
foreach inst $chain_tails {
    [$inst findITerm A] disconnect
}
set removed 0
while {1} {
    set idle {}
    foreach inst [$scan_block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || $net in $chain_heads} {
            continue
        }
        if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
            lappend idle $inst
        }
    }
    if {![llength $idle]} {
        break
    }
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts $shift_report "buffers removed with the old scan connections: $removed"

# CHAIN MEMBERSHIP
# As at stitching, from the flops that each clock tree reaches.
set scan_domains [dict create]
set walked 0
foreach domain {core_clk axi_clk} {
    set port [$scan_block findBTerm $domain]
    set box [[lindex [$port getBPins] 0] getBBox]
    set walk [lindex [clock_walk [$port getNet] [list [to_microns [$box xMin]] [to_microns [$box yMin]]]] 0]
    dict set scan_domains $domain $walk
    incr walked [llength $walk]
}
set total [llength [lmap inst [$scan_block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$walked != $total} {
    error "the clock trees reach $walked of $total scan flops"
}
set segments [chain_segments $scan_domains $scan_chains]

# STITCH
# Each chain segment takes the next stretch of its domain's walk.
set remaining $scan_domains
set lengths {}
set lockup_index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous_net [lindex $chain_heads $chain]
    set previous_domain ""
    set length 0
    set wire 0.0
    set tail [lindex $chain_tails $chain]
    lassign [$tail getLocation] tail_x tail_y
    set last_segment [lindex [dict get $segments $chain] end]
    foreach segment [dict get $segments $chain] {
        lassign $segment domain count
        set pool [dict get $remaining $domain]
        dict set remaining $domain [lrange $pool $count end]
        set members [lrange $pool 0 [expr {$count - 1}]]

        # The walk's stretch can end far from the scan output, and the long
        # wire to the port then made the Liberty model's clock-to-output
        # differ from flat timing by 17 ps. The flop nearest the port's
        # buffer closes the chain instead.
        if {$segment eq $last_segment} {
            set nearest 0
            set nearest_distance inf
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [[lindex $members $index] getLocation] x y
                set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            set closing [lindex $members $nearest]
            set members [concat [lreplace $members $nearest $nearest] [list $closing]]
        }

        if {$previous_domain ne ""} {
            set latch [lindex $lockups $lockup_index]
            incr lockup_index
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            $latch setLocation [to_dbu $last_x] [to_dbu $last_y]
            $latch setPlacementStatus PLACED
            hook_lockup_clock $latch $last_flop
            puts $scan_report "chain $chain lockup [$latch getName] $previous_domain to $domain"
        }
        foreach inst $members {
            lassign [$inst getLocation] x y
            set x [to_microns $x]
            set y [to_microns $y]
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            if {$length} {
                set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
            set last_flop $inst
            incr length
            puts $scan_report "chain $chain flop $length [$inst getName] $domain"
        }
        set previous_domain $domain
    }
    [[lindex $chain_tails $chain] findITerm A] connect $previous_net
    puts $scan_report [format "chain %d length %d domains %s wire_um %.0f" $chain $length \
        [join [lmap segment [dict get $segments $chain] {lindex $segment 0}] ,] $wire]
    lappend lengths $length
}
close $scan_report

if {$lockup_index != [llength $lockups]} {
    error "[llength $lockups] lockup latches for $lockup_index changes of domain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains are not balanced: $lengths"
}

estimate_parasitics -placement
shift_hold_summary "clock order" $shift_report
close $shift_report
