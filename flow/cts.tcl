source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_stage 3_place {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]

proc take_off_clock {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
        error "[$inst getName]/$pin_name is not on [$net getName]"
    }
    $iterm disconnect
}

# SRAM CLOCKS
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Each SRAM is clocked through its own clock gate, whose
# clock pin comes off for the build and is hung on the register tree
# afterwards.
proc sram_gate {sram} {
    set net [[$sram findITerm $::sram_clock_pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "[$sram getName] is not clocked through a clock gate"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set gate [sram_gate $inst]
        take_off_clock $gate CLK $core_clock_net
        lappend srams [list $inst $gate]
    }
}

# FORWARDING FLOPS
# Both ranks come off as well and get one branch of their own, so that the
# capture and launch flops of every instance see the same clock. A port
# buffer and the launch flop's output inverter may stand between.
set capture_flops {}
set launch_flops {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match west_* $port]} {
        lappend capture_flops [capture_flop $port 2]
        lappend launch_flops [launch_flop [string map {west_ east_} $port] 2]
    }
}
foreach flop [concat $capture_flops $launch_flops] {
    take_off_clock $flop CLK $core_clock_net
}

# SPARE FLOPS
# The core_clk spare flops come off for the build as well and are hung on
# the nearest leaf net afterwards. As sinks of the build they changed its
# clustering enough to add about 600 hold cells.
set spare_core_flops {}
foreach cluster $spare_clusters {
    lassign $cluster name - - clock
    if {$clock eq "core_clk"} {
        set flop [$block findInst spare_${name}_flop]
        take_off_clock $flop CLK $core_clock_net
        lappend spare_core_flops $flop
    }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# CLOCK NETWORK
# The load pins of core_clk's tree nets that only buffers lie on, so that a
# branch hung there keeps the clock ungated and upright, each with its place
# and its arrival in the slow corner. A branch is fed where a load already
# sits, since the timer's Steiner tree reaches that point by a known way.
proc tree_taps {port} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clknet* [$net getName]] && [regexp {^(BUF|SDFH)} $master]} {
                lassign [$inst getLocation] x y
                set arrival [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $port slow]
                if {$arrival ne ""} {
                    lappend found [list $net [to_microns $x] [to_microns $y] $arrival]
                }
            }
            if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set branch_buffers {}
proc add_clock_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::branch_buffer] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::branch_buffers $name
    return $inst
}

proc connect_new_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach {inst pin} $loads {
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Feeds a hand-built branch from the core_clk tree, so that its sinks arrive
# at the target in the slow corner. The branch is first fed from the port to
# measure its own delay. Each later pass hangs it beside the tree load whose
# arrival, plus the wire to the branch and the branch itself, comes closest
# to the target, and measures the result; the wire's delay per micron is
# taken from the pass before. The best net that was tried is kept. Where
# even the leaves of the tree are too early, feed_branch puts a buffer in
# front of the branch and chooses again.
proc choose_feed {input sinks x y target} {
    set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set input_pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    $input disconnect
    $input connect $port_net
    set slope 0.1
    set tried {}
    set current ""
    foreach pass {1 2 3 4} {
        estimate_parasitics -placement
        lassign [arrival_summary $sinks core_clk slow] -> sink_mean
        set input_arrival [pin_arrival $input_pin core_clk slow]
        set delay [expr {$sink_mean - $input_arrival}]
        if {$current ne ""} {
            lassign $current net distance arrival
            set miss [expr {$sink_mean - $target}]
            lappend tried [list $net [expr {abs($miss)}]]
            puts [format "  pass %d: %s, tap %.1f ps %.1f um away, input %.1f ps, sinks %.1f ps, miss %.1f ps" \
                $pass [$net getName] $arrival $distance $input_arrival $sink_mean $miss]
            if {abs($miss) <= 3.0} {
                break
            }
            set slope [expr {max(0.05, ($input_arrival - $arrival) / max($distance, 1.0))}]
        }
        set best ""
        foreach reach {20.0 40.0 80.0} {
            foreach tap $::core_clock_taps {
                lassign $tap net tap_x tap_y arrival
                set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$distance > $reach} {
                    continue
                }
                set cost [expr {abs($arrival + $slope * $distance + $delay - $target)}]
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $net $cost $distance $arrival]
                }
            }
            if {$best ne "" && [lindex $best 1] <= 3.0} {
                break
            }
        }
        if {$best eq ""} {
            error "no load of the core_clk tree within 80 um of ($x, $y)"
        }
        set current [list [lindex $best 0] [lindex $best 2] [lindex $best 3]]
        $input disconnect
        $input connect [lindex $best 0]
    }
    set kept [lindex [lsort -real -index 1 $tried] 0 0]
    $input disconnect
    $input connect $kept
    estimate_parasitics -placement
    lassign [arrival_summary $sinks core_clk slow] -> sink_mean
    return [list $kept [expr {$sink_mean - $target}]]
}

proc feed_branch {root sinks x y target {input_pin A}} {
    set input [$root findITerm $input_pin]
    set stages 0
    while {1} {
        lassign [choose_feed $input $sinks $x $y $target] net miss
        if {$miss > -5.0 || $stages == 3} {
            break
        }
        incr stages
        set name [$root getName]_delay_$stages
        set buffer [add_clock_buffer ${name}_buffer $x [expr {$y - 0.54 * $stages}]]
        $input disconnect
        connect_new_net $name $buffer [list [$input getInst] [[$input getMTerm] getName]]
        set input [$buffer findITerm A]
        $input connect $net
    }
    return [list [$net getName] [format %.1f $miss] $stages]
}

set register_pins [register_clock_pins core_clk]
lassign [arrival_summary $register_pins core_clk slow] earliest target latest
set core_clock_taps [tree_taps core_clk]
puts [format "core_clk registers after the build: %.1f to %.1f ps, mean %.1f ps" $earliest $latest $target]

# A leaf net drives registers and no further tree buffer.
proc is_leaf {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                return 0
            }
            if {[string match SDFH* $master]} {
                incr registers
            }
        }
    }
    return [expr {$registers > 0}]
}

foreach flop $spare_core_flops {
    lassign [$flop getLocation] x y
    set x [to_microns $x]
    set y [to_microns $y]
    set best ""
    foreach tap $core_clock_taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {($best eq "" || $distance < [lindex $best 1]) && [is_leaf $net]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "no core_clk leaf net for [$flop getName]"
    }
    [$flop findITerm CLK] connect [lindex $best 0]
}
estimate_parasitics -placement

# FORWARDING BRANCH
# A root buffer in the middle of the channel feeds one buffer beside each
# rank, at equal distances, so both ranks arrive together in every corner.
proc rank_centre {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs [to_microns $x]
        lappend ys [to_microns $y]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

lassign [rank_centre $capture_flops] west_x west_y
lassign [rank_centre $launch_flops] east_x east_y
set buffer_width [to_microns [[$db findMaster $branch_buffer] getWidth]]
set side_offset 2.0
set forward_x [expr {($west_x + $east_x) / 2}]
set forward_y [expr {($west_y + $east_y) / 2}]
set forward_root [add_clock_buffer forward_clock_root [expr {$forward_x - $buffer_width / 2}] $forward_y]
set forward_west [add_clock_buffer forward_clock_west [expr {$west_x + $side_offset}] $forward_y]
set forward_east [add_clock_buffer forward_clock_east [expr {$east_x - $side_offset - $buffer_width}] $forward_y]
connect_new_net forward_clock_trunk $forward_root [list $forward_west A $forward_east A]
connect_new_net forward_clock_capture $forward_west [concat {*}[lmap flop $capture_flops {list $flop CLK}]]
connect_new_net forward_clock_launch $forward_east [concat {*}[lmap flop $launch_flops {list $flop CLK}]]
set capture_pins [lmap flop $capture_flops {get_pins [$flop getName]/CLK}]
set launch_pins [lmap flop $launch_flops {get_pins [$flop getName]/CLK}]
lassign [feed_branch $forward_root [concat $capture_pins $launch_pins] $forward_x $forward_y $target] net miss stages
puts "forwarding branch on $net behind $stages delay buffers, $miss ps from the register mean"

# SRAM BRANCHES
# Each SRAM's clock gate stands beside the SRAM's clock pin, sized to drive
# its 25 fF, so the SRAM loads no leaf of the register tree. The pin is fed
# 30 ps ahead of the register mean: the SRAM wants 50 ps of hold on every
# input, while its inputs and its read data have hundreds of ps of setup to
# spare. The lead was 40 ps until the gate joined the branch, when routed
# SRAM pins came out up to 21 ps ahead of their aim and took the skew over
# 80 ps.
set sram_lead 30.0
set sram_gate_master [$db findMaster $sram_gate_cell]
set gate_width [to_microns [$sram_gate_master getWidth]]
foreach entry $srams {
    lassign $entry sram gate
    set box [[$sram findITerm $sram_clock_pin] getBBox]
    set pin_x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set macro_box [$sram getBBox]
    if {$pin_x > [to_microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]} {
        set gate_x [expr {[to_microns [$macro_box xMax]] + 1.0}]
    } else {
        set gate_x [expr {[to_microns [$macro_box xMin]] - 1.0 - $gate_width}]
    }
    $gate swapMaster $sram_gate_master
    $gate setLocation [to_dbu $gate_x] [to_dbu $pin_y]
    $gate setPlacementStatus PLACED
    lappend branch_buffers [$gate getName]
    lassign [feed_branch $gate [get_pins [$sram getName]/$sram_clock_pin] $gate_x $pin_y \
        [expr {$target - $sram_lead}] CLK] net miss stages
    puts "[$sram getName] clock on $net behind $stages delay buffers, $miss ps from its aim"
}

# AXI CLOCK
# The AXI tree has 76 sinks and comes out far shorter than the core tree.
# Buffers at its root delay it to the core tree's insertion, so that paths
# between the domains see no more skew than the chip's pins give them.
set axi_pins [register_clock_pins axi_clk]
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_delays 0
while {1} {
    lassign [arrival_summary $axi_pins axi_clk slow] -> axi_mean
    if {$axi_delays == 1} {
        set step [expr {$axi_mean - $axi_start}]
    }
    if {$axi_delays == 0} {
        set axi_start $axi_mean
    } elseif {$target - $axi_mean < $step / 2} {
        break
    }
    set box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
    set location [list [to_microns [$box xMin]] [expr {[to_microns [$box yMax]] + 1.0 + 0.27 * $axi_delays}]]
    set inserted [insert_buffer -net [$axi_net getName] -buffer_cell $branch_buffer -location $location \
        -buffer_name axi_clock_delay_$axi_delays -net_name axi_clock_delay_$axi_delays]
    lappend branch_buffers [get_full_name $inserted]
    incr axi_delays
    estimate_parasitics -placement
}
puts [format "axi_clk delayed by %d buffers from %.1f ps to %.1f ps" $axi_delays $axi_start $axi_mean]

# Repair must not size or move what was balanced by hand.
foreach name $branch_buffers {
    set_dont_touch $name
}

# TREE REPORT
set spread_failures {}
set report [open $reports_dir/4_cts_tree.rpt w]
foreach corner {slow fast} {
    lassign [arrival_summary $register_pins core_clk $corner] earliest mean latest
    lassign [arrival_summary [sram_clock_pins] core_clk $corner] sram_earliest sram_mean sram_latest
    lassign [arrival_summary $capture_pins core_clk $corner] capture_earliest capture_mean capture_latest
    lassign [arrival_summary $launch_pins core_clk $corner] launch_earliest launch_mean launch_latest
    lassign [arrival_summary $axi_pins axi_clk $corner] axi_earliest axi_mean axi_latest
    set spread [expr {max($capture_latest, $launch_latest) - min($capture_earliest, $launch_earliest)}]
    puts $report [format "%-6s core_clk registers %.1f / %.1f / %.1f ps (min / mean / max)" $corner $earliest $mean $latest]
    puts $report [format "%-6s axi_clk registers %.1f / %.1f / %.1f ps" $corner $axi_earliest $axi_mean $axi_latest]
    puts $report [format "%-6s SRAM clock pins %.1f / %.1f / %.1f ps" $corner $sram_earliest $sram_mean $sram_latest]
    puts $report [format "%-6s capture rank %.1f / %.1f / %.1f ps, launch rank %.1f / %.1f / %.1f ps, spread %.1f ps" \
        $corner $capture_earliest $capture_mean $capture_latest $launch_earliest $launch_mean $launch_latest $spread]
    if {$spread > $forward_max_spread} {
        lappend spread_failures "$corner $spread ps"
    }
}
close $report
set channel [open $reports_dir/4_cts_tree.rpt]
puts [read $channel]
close $channel
if {[llength $spread_failures]} {
    error "forwarding ranks spread over $forward_max_spread ps: $spread_failures"
}

# TIMING REPAIR
# From here the port budgets count from the mean register arrival, so the
# constraints are read again with the tree built.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
puts "before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# With the tree built and the chains ordered, repair must leave the spare
# flops as they are.
foreach cluster $spare_clusters {
    set_dont_touch spare_[lindex $cluster 0]_flop
}

repair_timing -setup
add_sram_hold_margin
set buffers_before_hold [buffer_count]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set hold_buffers [expr {[buffer_count] - $buffers_before_hold}]

detailed_placement
check_placement
estimate_parasitics -placement

save_stage 4_cts
write_stage_report 4_cts [list hold_buffers $hold_buffers axi_delay_buffers $axi_delays]
