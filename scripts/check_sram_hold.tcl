source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

# AIM
# Hold slack at FF on every SRAM input pin, in ps: the 10 ps margin of every
# other path and 10% of the SRAM's 50 ps hold check, which its typical-only
# view leaves underated. SRAM_HOLD_AIM can raise it for the broken case.
set aim [expr {[info exists ::env(SRAM_HOLD_AIM)] ? $::env(SRAM_HOLD_AIM) : 15.0}]

# DATABASE
foreach name {SRAM_HOLD_DB SRAM_HOLD_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL sram_hold no file in $name"
        exit 1
    }
}
set clock_tree_built 1
define_corners slow fast
foreach file $liberty_files {
    read_liberty -corner slow $file
}
foreach file $fast_liberty_files {
    read_liberty -corner fast $file
}
read_db $::env(SRAM_HOLD_DB)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_HOLD_SPEF)
}

# SRAM INPUTS
set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] != 6} {
    puts "FAIL sram_hold [llength $srams] SRAMs, not 6"
    exit 1
}
set failed 0
set worst inf
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set pins [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
    set pins [lsearch -all -inline -not [lmap pin $pins {get_full_name $pin}] */$sram_clock_pin]
    set paths [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL sram_hold $sram has no timed hold path into its inputs"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set pin [get_full_name [get_property [lindex $paths 0] endpoint]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $aim} {
        puts [format "FAIL sram_hold %s %.1f ps at FF, aim %.1f ps" $pin $slack $aim]
        set failed 1
    } else {
        puts [format "sram_hold %s %.1f ps at FF" $pin $slack]
    }
}
if {$failed} {
    exit 1
}
puts [format "PASS sram_hold worst %.1f ps at FF on the inputs of 6 SRAMs, aim %.1f ps" $worst $aim]
