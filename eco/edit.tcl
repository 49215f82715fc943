source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# The base is read from its own folder, and the ECO writes into the results
# folder that the make include gives.
set base_dir $::env(ECO_BASE)
set_thread_count $::env(ECO_THREADS)

set clock_tree_built 1
read_libraries {slow fast}
read_db $base_dir/6_final.odb
read_timing_setup
foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
}

set block [ord::get_db_block]

source [file join [file dirname [info script]] netlist.tcl]

# Setup of the base at every endpoint that the ECO could bring under 100 ps.
write_endpoint_slacks $reports_dir/7_1_base_setup.txt 200

# EXISTING NETS
# Each function that the change reads is found from a register or a port,
# and the gates between are checked against the function they must have.
set write_error [register {u_axi_regs.write_error$*}]
set read_error [register {u_axi_regs.read_error$*}]
set read_data0 [register {u_axi_regs.s_axi_rdata\[0\]$*}]

foreach side {write read} port {s_axi_awaddr s_axi_araddr} {
    foreach bit {2 3 4 5 6 7 8 9 10 11} {
        set address($side,$bit) [port_net $port\[$bit\]]
    }
    set address($side,9_6) [gate_on OR4* [lmap bit {6 7 8 9} {set address($side,$bit)}]]
}

# write side: write_error <= fire ? (index > 11) : write_error, in one AO33
set next_state [pin_net $write_error D]
set mux [driven_by $next_state AO33*]
set net(write_above) [pin_net $mux A2]
set net(write_fire) [pin_net $mux A3]
set net(write_upper) [gate_on OR3* [list $address(write,9_6) $address(write,10) $address(write,11)]]
if {[gate_on AO21* [list $address(write,4) $address(write,5) $net(write_upper)]] ne $net(write_above)} {
    error "write_error does not load the comparator index > 11"
}
set write_ready [register {u_axi_regs.write_ready$*}]
set ready [gate_on INV* [list [pin_net $write_ready QN]]]
if {$net(write_fire) ne [gate_on AND3* [list $ready [port_net s_axi_awvalid] [port_net s_axi_wvalid]]]} {
    error "write_error does not load on the write fire"
}
set net(write_a2) $address(write,2)
set net(write_a3) $address(write,3)
set net(write_strobe0) [port_net {s_axi_wstrb[0]}]

# the noise and control writes share rst_n & wdata[0] from one AND2
set axi_running [output_nets [register {u_axi_reset_sync.rst_n_out$*}] 1]
set net(write_data0) ""
foreach running $axi_running {
    if {![catch {gate_on AND2* [list $running [port_net {s_axi_wdata[0]}]]} found]} {
        set net(write_data0) $found
    }
}
if {$net(write_data0) eq ""} {
    error "no AND2 of the AXI reset and s_axi_wdata\[0\]"
}

# read side: read_error <= fire ? (index > 11) : read_error, in one AO33
set next_state [pin_net $read_error D]
set mux [driven_by $next_state AO33*]
set net(read_above) [pin_net $mux A2]
set comparator [driven_by $net(read_above) AO221*]
if {[lsort [list [[pin_net $comparator B1] getName] [[pin_net $comparator B2] getName]]] ne \
        [lsort [list [$address(read,4) getName] [$address(read,5) getName]]] || \
        [pin_net $comparator C] ne $address(read,9_6)} {
    error "read_error does not load the comparator index > 11"
}
set read_pending [register {u_axi_regs.read_pending$*}]
set net(read_fire) [pin_net $mux A3]
if {$net(read_fire) ne [gate_on AND2* [list [pin_net $read_pending QN] [port_net s_axi_arvalid]]]} {
    error "read_error does not load on the read fire"
}
set net(read_a4) $address(read,4)
set net(read_a5) $address(read,5)
set net(read_upper_zero) [gate_on NOR2* [list $address(read,10) $address(read,11)]]
set net(read_low_zero) [gate_on INV* [list [gate_on OR3* [list $address(read,2) $address(read,3) $address(read,9_6)]]]]

# read data bit 0: the mux output ahead of the hold cells that repair hold
set hold_chain {}
set net(read_mux0) [pin_net $read_data0 D]
while {[is_repeater [set cell [[driver_of $net(read_mux0)] getInst]]]} {
    set hold_chain [linsert $hold_chain 0 $cell]
    set net(read_mux0) [pin_net $cell A]
}
if {![llength $hold_chain]} {
    error "s_axi_rdata\[0\] has no hold cell ahead of its D"
}
set read_data_hold [lindex $hold_chain 0]

# core side: the event pulses, the clamp terms and the core reset
set net(no_bank_n) [pin_net [register {u_ingress.ev_no_bank$*}] QN]
set net(aborted_n) [pin_net [register {u_ingress.ev_aborted$*}] QN]
set net(late_n) [pin_net [register {u_ingress.ev_late$*}] QN]
set net(tag_clamped) [nearest_net [output_nets [register {u_expansion.tag_clamped$*}] 1] g3_0]
set net(weight_saturated) [nearest_net [output_nets [register {u_expansion.weight_saturated$*}] 1] g3_0]
set net(weight_done) [nearest_net [output_nets [register {u_expansion.wb_done$*}] 1] g3_0]
set core_reset_sync [register {u_core_reset_sync.rst_n_out$*}]
set net(core_reset_g2) [nearest_net [output_nets $core_reset_sync 0] g2_0]
set net(core_reset_g3) [nearest_net [output_nets $core_reset_sync 0] g3_0]

set net(clear_request_n) [pin_net [inst spare_s0_flop] QN]
set net(clear_copy_n) [pin_net [inst spare_g2_0_flop] QN]
set net(group_error_n) [pin_net [inst spare_g3_0_flop] QN]

# CHANGE LIST
# Each row connects one pin to a function net. A name in net() is an existing
# net; any other name is a new net, driven by the one output pin that the
# list connects to it. A gate with tied pairs is the two-input gate named in
# the reason, and an AO22 whose second pair stays on the low tie is an AND2.
set changes {
    {spare_s0_nor2   A  write_a3          "write index bits 1:0 zero (NOR2)"}
    {spare_s0_nor2   B  write_a2          ""}
    {spare_s0_nor2   Y  write_low_zero    ""}
    {spare_s0_inv0   A  write_upper       "write index bits 9:4 zero, from the comparator's OR3"}
    {spare_s0_inv0   Y  write_upper_zero  ""}
    {spare_s0_nand2  A  write_low_zero    "write index not 12 where it is above 11 (NAND2)"}
    {spare_s0_nand2  B  write_upper_zero  ""}
    {spare_s0_nand2  Y  write_not_errors  ""}
    {spare_s0_oai22  A1 write_fire        "write fire to an index above 11, inverted (NAND2)"}
    {spare_s0_oai22  A2 write_fire        ""}
    {spare_s0_oai22  B1 write_above       ""}
    {spare_s0_oai22  B2 write_above       ""}
    {spare_s0_oai22  Y  write_fire_above_n ""}
    {spare_s0_ao22   A1 write_fire_above_n "no write fire to ERRORS (OR2)"}
    {spare_s0_ao22   A2 write_fire_above_n ""}
    {spare_s0_ao22   B1 write_not_errors  ""}
    {spare_s0_ao22   B2 write_not_errors  ""}
    {spare_s0_ao22   Y  write_errors_n    ""}
    {spare_g2_0_oai22 A1 write_strobe0    "wstrb[0] and wdata[0] out of AXI reset, inverted (NAND2)"}
    {spare_g2_0_oai22 A2 write_strobe0    ""}
    {spare_g2_0_oai22 B1 write_data0      ""}
    {spare_g2_0_oai22 B2 write_data0      ""}
    {spare_g2_0_oai22 Y  clear_data_n     ""}
    {spare_s0_aoi22  A1 write_errors_n    "clear request next state (NOR2)"}
    {spare_s0_aoi22  A2 write_errors_n    ""}
    {spare_s0_aoi22  B1 clear_data_n      ""}
    {spare_s0_aoi22  B2 clear_data_n      ""}
    {spare_s0_aoi22  Y  clear_request_d   ""}
    {spare_s0_flop   D  clear_request_d_late "clear request on axi_clk"}
    {spare_g2_0_ao22 A1 write_above       "write index above 12 (AND2): index > 11 and not 12"}
    {spare_g2_0_ao22 A2 write_not_errors  ""}
    {spare_g2_0_ao22 Y  write_above_errors ""}
    {WRITE_MUX       A2 write_above_errors "write_error loads SLVERR for an index above 12 only"}
    {spare_g2_0_nor2 A  core_reset_g2     "copy of the clear request, cleared by the core reset (NOR2)"}
    {spare_g2_0_nor2 B  clear_request_late_n ""}
    {spare_g2_0_nor2 Y  clear_copy_d      ""}
    {spare_g2_0_flop D  clear_copy_d      "copy of the clear request on core_clk"}
    {spare_g2_0_nand2 A no_bank_n         "DROP_NO_BANK or DROP_ABORTED event (NAND2)"}
    {spare_g2_0_nand2 B aborted_n         ""}
    {spare_g2_0_nand2 Y drop_event        ""}
    {spare_g3_0_oai22 A1 tag_clamped      "GROUPS_CLAMPED event, inverted: done and clamped or saturated"}
    {spare_g3_0_oai22 A2 weight_saturated ""}
    {spare_g3_0_oai22 B1 weight_done      ""}
    {spare_g3_0_oai22 B2 weight_done      ""}
    {spare_g3_0_oai22 Y  clamp_event_n    ""}
    {spare_g3_0_nand2 A  late_n           "DROP_LATE or GROUPS_CLAMPED event (NAND2)"}
    {spare_g3_0_nand2 B  clamp_event_n    ""}
    {spare_g3_0_nand2 Y  late_or_clamp    ""}
    {spare_g3_0_nor2 A  drop_event        "no flag event (NOR2)"}
    {spare_g3_0_nor2 B  late_or_clamp     ""}
    {spare_g3_0_nor2 Y  error_event_n     ""}
    {spare_g3_0_inv1 A  clear_request_late_n "clear request, true polarity"}
    {spare_g3_0_inv1 Y  clear_request     ""}
    {spare_g3_0_ao22 A1 group_error_n     "flag not kept: clear on the first core edge of the request"}
    {spare_g3_0_ao22 A2 group_error_n     ""}
    {spare_g3_0_ao22 B1 clear_request     ""}
    {spare_g3_0_ao22 B2 clear_copy_n      ""}
    {spare_g3_0_ao22 Y  keep_n            ""}
    {spare_g3_0_aoi22 A1 core_reset_g3    "flag next state: out of core reset and set or kept"}
    {spare_g3_0_aoi22 A2 core_reset_g3    ""}
    {spare_g3_0_aoi22 B1 error_event_n    ""}
    {spare_g3_0_aoi22 B2 keep_n           ""}
    {spare_g3_0_aoi22 Y  group_error_d    ""}
    {spare_g3_0_flop D  group_error_d     "GROUP_ERROR on core_clk"}
    {spare_g3_0_inv0 A  group_error_n     "flag, true polarity, to the read data"}
    {spare_g3_0_inv0 Y  group_error       ""}
    {spare_s1_nand2  A  read_a5           "read index bits 3:2 not both one (NAND2)"}
    {spare_s1_nand2  B  read_a4           ""}
    {spare_s1_nand2  Y  read_high_n       ""}
    {spare_s1_oai22  A1 read_low_zero     "read index bits 9:4 and 1:0 not all zero (NAND2)"}
    {spare_s1_oai22  A2 read_low_zero     ""}
    {spare_s1_oai22  B1 read_upper_zero   ""}
    {spare_s1_oai22  B2 read_upper_zero   ""}
    {spare_s1_oai22  Y  read_low_n        ""}
    {spare_s1_nor2   A  read_high_n       "read index 12 (NOR2)"}
    {spare_s1_nor2   B  read_low_n        ""}
    {spare_s1_nor2   Y  read_errors       ""}
    {spare_s1_inv0   A  read_above        "read index not above 11"}
    {spare_s1_inv0   Y  read_above_n      ""}
    {spare_s1_aoi22  A1 read_above_n      "read index above 12 (NOR2)"}
    {spare_s1_aoi22  A2 read_above_n      ""}
    {spare_s1_aoi22  B1 read_errors       ""}
    {spare_s1_aoi22  B2 read_errors       ""}
    {spare_s1_aoi22  Y  read_above_errors ""}
    {READ_MUX        A2 read_above_errors "read_error loads SLVERR for an index above 12 only"}
    {spare_s1_ao22   A1 read_mux0         "read data bit 0 with the flag at index 12 (AO22)"}
    {spare_s1_ao22   A2 read_mux0         ""}
    {spare_s1_ao22   B1 read_errors       ""}
    {spare_s1_ao22   B2 group_error_late  ""}
    {spare_s1_ao22   Y  read_data0        ""}
    {READ_DATA_HOLD  A  read_data0        "the read data's hold cells now follow the AO22"}
}
set placeholders [dict create WRITE_MUX [driven_by [pin_net $write_error D] AO33*] \
    READ_MUX [driven_by [pin_net $read_error D] AO33*] READ_DATA_HOLD $read_data_hold]

# HOLD POINTS
# Hold cells of a cluster go between a source net and the pins that the
# change list connects to its late net. Each point tries its chains in order
# and takes the first that keeps the hold margin at both corners on the
# end pins.
set hold_points {
    {clear_request_d  clear_request_d_late  {{} {spare_s0_hold1}}
        {spare_s0_flop/D} "hold from the write ports into the clear request"}
    {clear_request_n  clear_request_late_n  {{spare_g2_0_hold4} {spare_g2_0_hold4 spare_g2_0_hold1}}
        {spare_g2_0_flop/D spare_g3_0_flop/D} "hold on the crossing from axi_clk to core_clk"}
    {group_error      group_error_late      {{spare_g3_0_hold4} {spare_g3_0_hold4 spare_g3_0_hold1}}
        {{u_axi_regs.s_axi_rdata\[0\]$_DFF_P_/D}} "hold on the crossing from core_clk to the read data"}
}

# EDIT
# Every connection change goes into a journal, so that the trial wirings can
# be taken back exactly.
proc cell_of {name} {
    if {[dict exists $::placeholders $name]} {
        return [dict get $::placeholders $name]
    }
    return [inst $name]
}

# The spares and their tie nets are dont_touch in the base. That is lifted
# for the edit and put back as it was at the end.
set dont_touch [dict create]

proc allow_edit {object} {
    if {![dict exists $::dont_touch $object]} {
        dict set ::dont_touch $object [$object isDoNotTouch]
    }
    $object setDoNotTouch 0
}

proc connect {journal_name iterm net} {
    upvar $journal_name journal
    lappend journal [list $iterm [$iterm getNet]]
    allow_edit [$iterm getInst]
    allow_edit $net
    if {[$iterm getNet] ne "NULL"} {
        allow_edit [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {journal_name name} {
    upvar $journal_name journal
    set net [$::block findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$name]
        lappend journal [list create $net]
    }
    return $net
}

proc apply_edit {chains} {
    global net
    set journal {}
    set functions [array get net]

    # hold chains: a late net is its source where the chain is empty
    foreach point $::hold_points chain $chains {
        lassign $point source late
        if {[dict exists $functions $source]} {
            set driving [dict get $functions $source]
        } else {
            set driving [new_net journal $source]
            dict set functions $source $driving
        }
        foreach cell $chain {
            connect journal [[inst $cell] findITerm A] $driving
            set driving [new_net journal ${cell}_out]
            connect journal [[inst $cell] findITerm Y] $driving
        }
        dict set functions $late $driving
    }

    foreach change $::changes {
        lassign $change cell pin function
        if {![dict exists $functions $function]} {
            dict set functions $function [new_net journal $function]
        }
        connect journal [[cell_of $cell] findITerm $pin] [dict get $functions $function]
    }
    return $journal
}

proc revert_edit {journal} {
    foreach entry [lreverse $journal] {
        lassign $entry iterm old
        if {$iterm eq "create"} {
            dict unset ::dont_touch $old
            odb::dbNet_destroy $old
            continue
        }
        $iterm disconnect
        if {$old ne "NULL"} {
            $iterm connect $old
        }
    }
}


# Nets of the base that change their connections keep their extracted
# parasitics out of the trial timing, so that placement estimates stand in.
proc touched_nets {journal} {
    set nets {}
    foreach entry $journal {
        lassign $entry iterm old
        if {$iterm eq "create"} {
            continue
        }
        foreach candidate [list $old [$iterm getNet]] {
            if {$candidate ne "NULL" && [lsearch -exact $nets $candidate] < 0} {
                lappend nets $candidate
            }
        }
    }
    return $nets
}

proc copy_spef_without {source target names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set input [open $source]
    set output [open $target w]
    set skipped [dict create]
    set skipping 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $wanted [string map {\\ {}} $name]]} {
            dict set skipped $index 1
        } elseif {[regexp {^\*D_NET (\S+)} $line -> index] && [dict exists $skipped $index]} {
            set skipping 1
        }
        if {!$skipping} {
            puts $output $line
        } elseif {[string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $input
    close $output
}

# TRIAL TIMING
set untouched_spef $results_dir/7_1_eco_untouched.spef
set choice [lrepeat [llength $hold_points] 0]
set trials {}
while {1} {
    set chains [lmap point $hold_points index $choice {lindex [lindex $point 2] $index}]
    set journal [apply_edit $chains]
    copy_spef_without $base_dir/6_final.spef $untouched_spef [lmap item [touched_nets $journal] {$item getName}]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $untouched_spef
    }
    set advanced 0
    set index -1
    foreach point $hold_points chain $chains {
        incr index
        foreach pin [lindex $point 3] {
            set slacks [list [worst_slack_to $pin min fast] [worst_slack_to $pin min slow] [worst_slack_to $pin max slow]]
            lappend trials [list $pin $chain {*}$slacks]
            if {!$advanced && ([lindex $slacks 0] < $hold_margin || [lindex $slacks 1] < $hold_margin)} {
                if {[lindex $choice $index] + 1 >= [llength [lindex $point 2]]} {
                    error "no chain of hold cells keeps $hold_margin ps of hold on $pin: $trials"
                }
                lset choice $index [expr {[lindex $choice $index] + 1}]
                set advanced 1
            }
        }
    }
    revert_edit $journal
    if {!$advanced} {
        break
    }
}
file delete $untouched_spef

# FINAL EDIT
# The wires of every net that changes go, and the incremental route takes
# them with the new nets.
global_route -start_incremental
set journal [apply_edit $chains]
set touched [touched_nets $journal]
foreach entry $journal {
    if {[lindex $entry 0] eq "create" && [lsearch -exact $touched [lindex $entry 1]] < 0} {
        lappend touched [lindex $entry 1]
    }
}
foreach item $touched {
    if {[$item getWire] ne "NULL"} {
        odb::dbWire_destroy [$item getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/7_1_eco_congestion.rpt

dict for {object value} $dont_touch {
    $object setDoNotTouch $value
}

save_stage 7_1_eco_edit

# CHANGE REPORT
set report [open $reports_dir/7_1_eco_changes.rpt w]
puts $report [format "%-8s %-8s %-22s %-4s %-28s %-28s %s" cluster role instance pin from_net to_net reason]
foreach entry $journal {
    lassign $entry iterm old
    if {$iterm eq "create"} {
        continue
    }
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set why ""
    foreach change $changes {
        if {[[cell_of [lindex $change 0]] getName] eq [$cell getName] && [lindex $change 1] eq $pin} {
            set why [lindex $change 3]
        }
    }
    foreach point $hold_points chain $chains {
        if {[lsearch -exact $chain [$cell getName]] >= 0 && $pin eq "A"} {
            set why [lindex $point 4]
        }
    }
    set cluster -
    set role [master_of $cell]
    regexp {^spare_(s[0-9]|g[0-9]_[0-9])_(\w+)$} [$cell getName] -> cluster role
    puts $report [format "%-8s %-8s %-22s %-4s %-28s %-28s %s" $cluster $role [string map {\\ {}} [$cell getName]] $pin \
        [expr {$old eq "NULL" ? "-" : [string map {\\ {}} [$old getName]]}] [string map {\\ {}} [[$iterm getNet] getName]] $why]
}
puts $report ""
puts $report [format "%-40s %-40s %13s %13s %14s" end_pin chain hold_fast_ps hold_slow_ps setup_slow_ps]
foreach trial $trials {
    lassign $trial pin chain fast slow setup
    puts $report [format "%-40s %-40s %13.1f %13.1f %14.1f" [string map {\\ {}} $pin] \
        [expr {[llength $chain] ? [join $chain " "] : "none"}] $fast $slow $setup]
}
puts $report ""
puts $report "chains_taken [join [lmap chain $chains {expr {[llength $chain] ? [join $chain +] : "none"}}] { }]"
puts $report "nets_touched [llength $touched]"
close $report

# TAKEN SPARES
# One line a spare that the change uses, with the net it drives and why.
# The spare map keeps its own columns, so this list stands beside it.
set taken [open $results_dir/6_final_spares_taken.txt w]
puts $taken [format "%-18s %-20s %-8s %-8s %-28s %s" cell master cluster role drives function]
foreach cluster $spare_clusters {
    set name [lindex $cluster 0]
    foreach {role master} $spare_cells {
        set cell [$block findInst spare_${name}_$role]
        if {$cell eq "NULL"} {
            continue
        }
        set why ""
        foreach change $changes {
            if {[lindex $change 0] eq [$cell getName] && [lindex $change 3] ne ""} {
                set why [lindex $change 3]
            }
        }
        foreach point $hold_points chain $chains {
            if {[lsearch -exact $chain [$cell getName]] >= 0} {
                set why [lindex $point 4]
            }
        }
        if {$why eq ""} {
            continue
        }
        set output [expr {$role eq "flop" ? "QN" : "Y"}]
        puts $taken [format "%-18s %-20s %-8s %-8s %-28s %s" [$cell getName] $master $name $role \
            [[pin_net $cell $output] getName] $why]
    }
}
close $taken

set channel [open $reports_dir/7_1_eco_changes.rpt]
puts [read $channel]
close $channel
