source [file join [file dirname [info script]] .. flow settings.tcl]

# INPUTS
# PLACED_DB is a placed database. PLACED_ACTIVITY sets the switching activity
# of its pins from a gate-level run of the workload on the same netlist.
foreach name {PLACED_DB PLACED_ACTIVITY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL placed_power no $name"
        exit 1
    }
}

# TYPICAL CORNER
foreach file $liberty_files {
    read_liberty [string map {_SS_ _TT_} $file]
}
read_db $::env(PLACED_DB)
read_sdc constraints/func_1106.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ACTIVITY
# The activity file gives densities in transitions a second and calls two
# setters, which are mapped here onto set_power_activity in transitions a ps.
# Pins that the workload run did not reach keep the default activity. Their
# count is printed, so a mismatch of netlists shows.
namespace eval ::so {}
namespace eval ::sta {}
set annotated_pins 0
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr ::annotated_pins
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $::env(PLACED_ACTIVITY)
set pins [llength [get_pins -hierarchical *]]
puts "pins $pins annotated $annotated_pins"
if {$annotated_pins < 0.9 * $pins} {
    puts "FAIL placed_power activity covers $annotated_pins of $pins pins"
    exit 1
}

# POWER
report_power -digits 4
exit 0
