source [file join [file dirname [info script]] load.tcl]

set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEW_THREADS)

read_libraries
read_db $results_dir/6_final.odb

# ABSTRACT
# The chip routes nothing over the block, so every layer in use is blocked
# over the whole die, apart from the pins. M9 holds only the supply pins,
# which stop 1.07 um inside the north and south edges, so its obstruction is
# taken out and the chip's straps can run onto the pins.
set abstract $views_dir/zfw.lef
set supply_layer M9
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set skipping 0
set removed 0
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq $supply_layer}]
    }
    if {$skipping} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed == 0} {
    error "$abstract: no $supply_layer obstruction to take out"
}
set file [open $abstract w]
puts -nonewline $file [join $kept \n]
close $file

# NETLIST
# Taps and fill have no function, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/zfw.v

# PARASITICS
# One set of RC rules serves every corner in this kit.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/zfw.spef
