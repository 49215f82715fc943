# TAPPED NETS
# Release 4.0's setup through every net that the change list taps. Under
# 100 ps the tap would need another point or a buffer on the net's route.
set tap_report {}
foreach name [lsort -unique [lmap change $changes {lindex $change 2}]] {
    if {[info exists net($name)] && ![string match spare_* [$net($name) getName]]} {
        set slack [worst_slack_through $net($name) max slow]
        lappend tap_report [list $name [$net($name) getName] $slack]
        if {$slack < 100} {
            error "tap on [$net($name) getName] ($name) has only $slack ps of setup at SS"
        }
    }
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
    set net [$::block findNet $::net_prefix$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $::net_prefix$name]
        lappend journal [list create $net]
    }
    return $net
}

proc apply_edit {chains} {
    global net
    set journal {}
    set functions [array get net]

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
    return [list $journal $functions]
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

# A spare may serve one chain only.
proc check_chains {chains} {
    set used {}
    foreach chain $chains {
        foreach cell $chain {
            if {[lsearch -exact $used $cell] >= 0} {
                error "$cell is in two hold chains: $chains"
            }
            lappend used $cell
        }
    }
}

# TRIAL TIMING
# Every point whose paths miss the margin moves on to its next chain, and
# the trial runs again until none misses.
set untouched_spef $results_dir/7_1_eco_untouched.spef
set choice [lrepeat [llength $hold_points] 0]
set trials {}
set round 0
while {1} {
    incr round
    set chains [lmap point $hold_points index $choice {lindex [lindex $point 2] $index}]
    check_chains $chains
    lassign [apply_edit $chains] journal functions
    copy_spef_without $base_dir/6_final.spef $untouched_spef [lmap item [touched_nets $journal] {$item getName}]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $untouched_spef
    }
    set next_choice $choice
    set index -1
    foreach point $hold_points chain $chains {
        incr index
        set late [dict get $functions [lindex $point 1]]
        foreach pin [lindex $point 3] {
            set slacks [list [worst_slack_through $late min fast $pin] [worst_slack_through $late min slow $pin] \
                [worst_slack_through $late max slow $pin]]
            lappend trials [list $round $pin [lindex $point 0] $chain {*}$slacks]
            puts [format "trial %d %-40s %-12s %-40s %7.1f %7.1f %7.1f" $round $pin [lindex $point 0] $chain {*}$slacks]
            if {[lindex $slacks 0] < $trial_margin || [lindex $slacks 1] < $trial_margin} {
                if {[lindex $choice $index] + 1 >= [llength [lindex $point 2]]} {
                    error "no chain of hold cells keeps $trial_margin ps of hold on $pin: [lrange $trials end-20 end]"
                }
                lset next_choice $index [expr {[lindex $choice $index] + 1}]
            }
        }
    }
    revert_edit $journal
    if {$next_choice eq $choice} {
        break
    }
    set choice $next_choice
}
file delete $untouched_spef

# FINAL EDIT
# The wires of every net that changes go, and the incremental route takes
# them with the new nets.
global_route -start_incremental
lassign [apply_edit $chains] journal functions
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
proc reason_of {cell pin} {
    set why ""
    foreach change $::changes {
        if {[[cell_of [lindex $change 0]] getName] eq [$cell getName] && [lindex $change 1] eq $pin} {
            set why [lindex $change 3]
        }
    }
    foreach point $::hold_points chain $::chains {
        if {[lsearch -exact $chain [$cell getName]] >= 0} {
            set why [lindex $point 4]
        }
    }
    return $why
}

set report [open $reports_dir/7_1_eco_changes.rpt w]
puts $report [format "%-8s %-8s %-22s %-4s %-28s %-28s %s" cluster role instance pin from_net to_net reason]
foreach entry $journal {
    lassign $entry iterm old
    if {$iterm eq "create"} {
        continue
    }
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cluster -
    set role [master_of $cell]
    regexp {^spare_(s[0-9]|g[0-9]_[0-9])_(\w+)$} [$cell getName] -> cluster role
    puts $report [format "%-8s %-8s %-22s %-4s %-28s %-28s %s" $cluster $role [string map {\\ {}} [$cell getName]] $pin \
        [expr {$old eq "NULL" ? "-" : [string map {\\ {}} [$old getName]]}] [string map {\\ {}} [[$iterm getNet] getName]] \
        [reason_of $cell $pin]]
}
puts $report ""
puts $report [format "%-22s %-24s %12s" function tapped_net base_setup_ps]
foreach row $tap_report {
    puts $report [format "%-22s %-24s %12.1f" {*}$row]
}
puts $report ""
puts $report [format "%5s %-40s %-14s %-40s %13s %13s %14s" round end_pin point chain hold_fast_ps hold_slow_ps setup_slow_ps]
foreach trial $trials {
    lassign $trial round pin point chain fast slow setup
    puts $report [format "%5d %-40s %-14s %-40s %13.1f %13.1f %14.1f" $round [string map {\\ {}} $pin] $point \
        [expr {[llength $chain] ? [join $chain " "] : "none"}] $fast $slow $setup]
}
puts $report ""
puts $report "chains_taken [join [lmap chain $chains {expr {[llength $chain] ? [join $chain +] : "none"}}] { }]"
puts $report "nets_touched [llength $touched]"
close $report

# TAKEN SPARES
# One line a spare that the change uses, with the net it drives and why.
# The spare map keeps its own columns, so this list stands beside it.
# The spares that an earlier change of the base took come first.
set taken [open $results_dir/6_final_spares_taken.txt w]
puts $taken [format "%-18s %-20s %-8s %-8s %-28s %s" cell master cluster role drives function]
if {[file exists $base_dir/6_final_spares_taken.txt]} {
    set channel [open $base_dir/6_final_spares_taken.txt]
    gets $channel
    while {[gets $channel line] >= 0} {
        puts $taken $line
    }
    close $channel
}
foreach cluster $spare_clusters {
    set name [lindex $cluster 0]
    foreach {role master} $spare_cells {
        set cell [$block findInst spare_${name}_$role]
        if {$cell eq "NULL"} {
            continue
        }
        set why ""
        foreach change $changes {
            if {[[cell_of [lindex $change 0]] getName] eq [$cell getName] && [lindex $change 3] ne ""} {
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
        set driven [[$cell findITerm $output] getNet]
        puts $taken [format "%-18s %-20s %-8s %-8s %-28s %s" [$cell getName] $master $name $role \
            [expr {$driven eq "NULL" ? "-" : [$driven getName]}] $why]
    }
}
close $taken

# END PINS
# The D pins whose next state the change sets, which the last stage holds to
# the hold margin and to 100 ps of setup.
set channel [open $results_dir/7_1_eco_end_pins.txt w]
puts $channel [join $end_pins \n]
close $channel

set channel [open $reports_dir/7_1_eco_changes.rpt]
puts [read $channel]
close $channel
