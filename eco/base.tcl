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

# BASE TIMING
write_endpoint_slacks $reports_dir/7_1_base_setup.txt 200
foreach corner {slow fast} {
    write_hold_slacks $reports_dir/7_1_base_hold_$corner.txt $corner 100
}

