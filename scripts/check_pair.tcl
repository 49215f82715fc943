set corner $::env(PAIR_CORNER)
set pair_dir $::env(PAIR_DIR)
set shared_delay [expr {[info exists ::env(PAIR_SHARED_DELAY)] ? $::env(PAIR_SHARED_DELAY) : 0}]
file mkdir $pair_dir

proc fail {message} {
    puts "FAIL $message"
    puts "PAIR FAIL"
    exit 1
}

read_liberty $::env(PAIR_LIBERTY)

# TOP NETLIST
# Two instances abut east to west. Only the clocks, the resets and the
# shared edge are wired, and each instance's other ports stay open.
set widths {}
foreach pin [get_lib_pins */zfw/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    } else {
        dict set widths $name 0
    }
}
set common {core_clk axi_clk core_rst_n axi_rst_n}
set shared [lsort [lmap name [dict keys $widths] { expr {[string match east_* $name] ? [string range $name 5 end] : [continue]} }]]
if {![llength $shared]} {
    fail "pair $corner: the model has no east ports"
}

set netlist $pair_dir/zfw_pair.v
set file [open $netlist w]
puts $file "module zfw_pair ([join $common {, }]);"
foreach port $common {
    puts $file "  input $port;"
}
set west_ports {}
set east_ports {}
foreach name $shared {
    if {![dict exists $widths west_$name]} {
        fail "pair $corner: east_$name has no west twin in the model"
    }
    set width [dict get $widths east_$name]
    puts $file "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]edge_$name;"
    lappend west_ports ".east_$name\(edge_$name\)"
    lappend east_ports ".west_$name\(edge_$name\)"
}
set common_ports [lmap port $common { expr {".$port\($port\)"} }]
puts $file "  zfw u_west ([join [concat $common_ports $west_ports] {, }]);"
puts $file "  zfw u_east ([join [concat $common_ports $east_ports] {, }]);"
puts $file "endmodule"
close $file

read_verilog $netlist
link_design zfw_pair

# CONSTRAINTS
# Clocks, uncertainty and derates come from the block's own constraints.
# Both instances take their clocks from the same ports with no wire between,
# so their clock pins see the same latency.
set sdc [open $::env(PAIR_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*(create_clock|set_clock_uncertainty)\s} $line]
        || [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s*$} $line]} {
        puts "sdc: [string trim $line]"
        eval $line
    }
}
close $sdc
set_propagated_clock [all_clocks]

# A delay on the shared wires stands for a broken abutment.
if {$shared_delay > 0} {
    foreach net [get_nets edge_*] {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set load [get_pins -of_objects $net -filter "direction == input"]
        set_assigned_delay -net -from $driver -to $load $shared_delay
    }
    puts "shared wires delayed by $shared_delay ps"
}

# SHARED EDGE
set expected [llength [get_pins u_east/west_*]]
set failed 0
set report $pair_dir/pair_$corner.rpt
file delete $report
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through [get_pins u_west/east_*] -to [get_pins u_east/west_*] \
        -path_delay $side -group_path_count $expected -endpoint_path_count 1]
    set endpoints [llength $paths]
    if {$endpoints != $expected} {
        puts "FAIL pair $corner $check: $endpoints of $expected shared pins timed"
        set failed 1
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    puts [format "PAIR %s %s worst %.1f ps over %d shared pins, at %s" $corner $check $slack $endpoints \
        [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        puts "FAIL pair $corner $check: worst slack [format %.1f $slack] ps"
        set failed 1
    }
    report_checks -through [get_pins u_west/east_*] -to [get_property $worst endpoint] -path_delay $side \
        -format full_clock_expanded -digits 1 >> $report
}

if {$failed} {
    puts "PAIR FAIL"
    exit 1
}
puts "PAIR PASS"
