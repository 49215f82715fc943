source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reports.tcl]

set clock_tree_built 1
open_stage 5_3_hold_trim {slow fast}

# OUTPUTS
# The database and the DEF are written before extraction. Taps and fill
# have no function, so the netlist leaves them out.
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results_dir/6_final.v

# EXTRACTION
# One set of parasitics serves both corners, read into each of them.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $reports_dir/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports_dir/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_electrical.rpt

# PORT BUFFERS
# Every port that switches must meet a buffer or a hold cell first.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$bterm getName]
            break
        }
    }
}
if {[llength $unbuffered]} {
    puts "ports without a buffer: $unbuffered"
}

set violations 0
set channel [open $reports_dir/5_3_hold_trim_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
write_stage_report 6_final [list router_violations $violations unbuffered_ports [llength $unbuffered] \
    parasitics extracted]
