source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

open_stage 3_1_spares

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to,
# through clock gates and buffers.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [$net getName] passes through $master [$inst getName]"
        }
    }
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $domain [list [to_microns $x] [to_microns $y] $inst]
    }
}

set segments [chain_segments $domains $scan_chains]

# ORDER BY LOCATION
# Each domain is cut into stripes from west to east, one per chain segment
# in chain order, so each chain starts and ends near its own scan pins on
# the south edge. A stripe is walked in an even number of lanes, up and down
# in turn, so that the walk ends at the bottom where it began.
proc walk_stripe {flops} {
    set by_x [lsort -real -index 0 $flops]
    set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
    set lanes [expr {2 * max(1, round($width / (2 * $::scan_lane_width)))}]
    set walk {}
    set start 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set end [expr {($lane + 1) * [llength $by_x] / $lanes}]
        set members [lrange $by_x $start [expr {$end - 1}]]
        if {$lane % 2} {
            lappend walk {*}[lsort -real -decreasing -index 1 $members]
        } else {
            lappend walk {*}[lsort -real -increasing -index 1 $members]
        }
        set start $end
    }
    return $walk
}

set remaining [dict create]
dict for {domain flops} $domains {
    dict set remaining $domain [lsort -real -index 0 $flops]
}
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach segment [dict get $segments $chain] {
        lassign $segment domain count
        set pool [dict get $remaining $domain]
        dict set remaining $domain [lrange $pool $count end]
        dict lappend chains $chain [list $domain [walk_stripe [lrange $pool 0 [expr {$count - 1}]]]]
    }
}

# SCAN OUTPUTS
# The RTL ties every scan output low. The tie and the buffers that served
# only the port go, and a buffer from the chain's last flop takes their place.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "$name has loads inside the block"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIELO|TIEHI)} $master]} {
            error "$name is driven by $master [$inst getName], not by a tie"
        }
        set upstream ""
        if {[string match BUF* $master]} {
            set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$upstream ne "" && [llength [$upstream getITerms]] == 1 && ![llength [$upstream getBTerms]]} {
            set tie [[lindex [$upstream getITerms] 0] getInst]
            if {[regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $upstream
            }
        }
    }
    return $port_net
}

proc place_near {inst x y} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

# STITCH
set report [open $reports_dir/3_2_scan_chains.rpt w]
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster $scan_out_buffer]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[llength [$scan_in_net getITerms]]} {
        error "scan_in\[$chain\] already drives cells"
    }
    set previous_net $scan_in_net
    set previous_domain ""
    set length 0
    set wire 0.0
    foreach piece [dict get $chains $chain] {
        lassign $piece domain walk
        if {$previous_domain ne ""} {
            # Transparent while the launching clock is low, so the next domain
            # captures the value that was launched a full cycle earlier.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$block findBTerm $previous_domain] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            place_near $latch $last_x $last_y
            puts $report "chain $chain lockup [$latch getName] $previous_domain to $domain"
        }
        foreach flop $walk {
            lassign $flop x y inst
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            if {$length} {
                set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
            incr length
            puts $report "chain $chain flop $length [$inst getName] $domain"
        }
        set previous_domain $domain
    }
    set port_net [free_output_port "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    place_near $buffer $last_x $last_y
    puts $report [format "chain %d length %d domains %s wire_um %.0f" $chain $length \
        [join [lmap piece [dict get $chains $chain] {lindex $piece 0}] ,] $wire]
    lappend lengths $length
}
close $report

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains are not balanced: $lengths"
}

global_connect

# CONSTRAINTS
# With every scan input driven, an unclocked register or an untimed endpoint
# stops the flow here.
check_setup -verbose -no_clock -unconstrained_endpoints > $reports_dir/3_2_check_setup.rpt
set file [open $reports_dir/3_2_check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "the constraints leave registers unclocked or endpoints untimed"
}

save_stage 3_2_scan_stitch
