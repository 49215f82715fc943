source [file join [file dirname [info script]] load.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(VIEW_THREADS)

# Sign-off holds scan_en at 0 in the functional mode, and the written copy
# keeps that case.
if {[string match func* $mode]} {
    set SCAN_EN 0
}

read_libraries
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef
set clock_tree_built 1
read_timing_setup

write_sdc -digits 3 $views_dir/zfw_$mode.sdc
