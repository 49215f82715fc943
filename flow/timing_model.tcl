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

write_timing_model -library_name zfw_$corner -cell_name zfw $views_dir/zfw_$corner.lib
