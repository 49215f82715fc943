source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_timing_setup {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_dont_use $::dont_use_cells
}

proc open_stage {name} {
    read_libraries
    read_db $::results_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

file mkdir $reports_dir
