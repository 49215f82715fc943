source [file join [file dirname [info script]] load.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)

# LIBRARIES
# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output delays. The SRAM has one typical view.
foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}

# DESIGN
# The parasitics are read ahead of the constraints, so that the port delays
# take their reference register from the extracted tree.
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef
set clock_tree_built 1
read_timing_setup
source $::env(TIMER_SETUP)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set model $views_dir/zfw_$corner.lib
write_timing_model -library_name zfw_$corner -cell_name zfw $model

# AREA
# The model is written with the area of its cells. The chip places the whole
# outline, so the cell takes the die's area instead.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($microns * $microns)}]]
set file [open $model]
set text [read $file]
close $file
if {[regsub {(cell \("zfw"\) \{\s*area : )[0-9.]+;} $text "\\1$die_area;" text] != 1} {
    error "$model: no area of cell zfw to replace"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "area of zfw set to $die_area um2"
