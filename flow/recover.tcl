source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 5_route {slow fast}
add_sram_hold_margin

set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/5_2_recover.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_2_recover.spef
}

proc worst_slack {delay corner} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst setup slack at the cell's outputs, and worst hold slack at any of
# its pins.
proc cell_slack {inst} {
    set setup inf
    set hold inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $setup} {
                set setup $slack
            }
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} {
            set hold $slack
        }
    }
    return [list $setup $hold]
}

set setup_before [worst_slack max slow]
set hold_slow_before [worst_slack min slow]
set hold_fast_before [worst_slack min fast]

# THRESHOLD VOLTAGE
# An SLVT cell goes to its LVT twin where every path through it keeps the
# recovery slack at SS, and no hold slack at its pins falls under the
# recovery floor. The twins share their layout but for the implant,
# so the routing stays as it is.
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    lassign [cell_slack $inst] setup hold
    if {$recover_enabled && $setup >= $recover_setup_slack} {
        lappend candidates [list $inst $setup $hold $twin_master [$inst getMaster]]
    }
}
set swapped 0
set kept 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst -> hold_before twin_master own_master
    $inst swapMaster $twin_master
    lassign [cell_slack $inst] setup hold
    if {$setup < $recover_setup_slack || ($hold < $hold_before && $hold < $recover_hold_slack)} {
        $inst swapMaster $own_master
        incr kept
    } else {
        set original([string map {\\ {}} [$inst getName]]) [list $inst $own_master]
        incr swapped
    }
}

# A later swap can slow a path that an earlier one was checked on, through
# the load it puts on a shared net. Cells on the worst paths and on their
# nets go back until the floor holds.
set floor [expr {min($setup_before, $recover_setup_slack)}]
set restored 0
while {1} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -slack_max $floor]
    set back 0
    foreach path $paths {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                foreach pin [get_pins -quiet -of_objects $net] {
                    set name [string map {\\ {}} [file dirname [get_full_name $pin]]]
                    if {[info exists original($name)]} {
                        lassign $original($name) inst own_master
                        $inst swapMaster $own_master
                        unset original($name)
                        incr back
                    }
                }
            }
        }
    }
    if {!$back} {
        break
    }
    incr restored $back
    incr swapped -$back
}

set setup_after [worst_slack max slow]
set hold_slow_after [worst_slack min slow]
set hold_fast_after [worst_slack min fast]
puts [format "SLVT to LVT: %d swapped, %d kept back and %d restored of %d with %.0f ps at SS" \
    $swapped $kept $restored [llength $candidates] $recover_setup_slack]
puts [format "setup at SS %.1f to %.1f ps, hold at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
    $setup_before $setup_after $hold_slow_before $hold_slow_after $hold_fast_before $hold_fast_after]
if {$setup_after < $floor} {
    error "recovery lost setup slack at SS"
}
foreach {before after} [list $hold_slow_before $hold_slow_after $hold_fast_before $hold_fast_after] {
    if {$after < min($before, $recover_hold_slack) - 0.05} {
        error "recovery lost hold slack"
    }
}

save_stage 5_2_recover
write_stage_report 5_2_recover [list slvt_to_lvt $swapped parasitics extracted]
