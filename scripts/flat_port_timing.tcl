source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(FLAT_CORNER)
set layout_dir $::env(FLAT_LAYOUT)

# FLAT DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_def $layout_dir/6_final.def
read_spef $layout_dir/6_final.spef
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
source $::env(TIMER_SETUP)

# A Liberty model carries no clock uncertainty, which the user of the model
# applies, so the flat timing is compared without it.
set clocks [all_clocks]
set_clock_uncertainty 0 $clocks
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            set_clock_uncertainty -from $from -to $to 0
        }
    }
}

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

set output [open $::env(FLAT_OUTPUT) w]
puts $output "corner $corner"

# INPUT CONSTRAINTS
# Setup is the data delay from the port less the capture clock latency plus
# the register's setup time, and hold the reverse with the hold time. Reset
# recovery counts as setup, as in the model. Delays are taken between the
# path's own points, because a path between clocks shifts its data arrival
# by the launch edge and leaves the points unshifted. The capture latency is
# read off the clock path, since the reset bound ignores clock latency and
# its path end then reports none.
set clock_ports [get_ports [lmap clock $clocks { get_property [lindex [get_property $clock sources] 0] full_name }]]
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
        continue
    }
    set name [get_full_name $port]
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach side {max min} {
                set worst ""
                foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side] {
                    set points [get_property $path_end points]
                    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set latency [ps [expr {[[$path_end target_clk_path] arrival] - [[$path_end target_clk_edge] time]}]]
                    set margin [ps [$path_end margin]]
                    if {$side eq "max"} {
                        set value [expr {$delay - $latency + $margin}]
                    } else {
                        set value [expr {$latency + $margin - $delay}]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    puts $output [format "%s %s %s %s %.3f" [expr {$side eq "max" ? "setup" : "hold"}] $name \
                        $edge [get_name $clock] $worst]
                }
            }
        }
    }
}

# CLOCK TO OUTPUT
# The launch edge is the latest clock edge before the register's clock
# arrival, since every insertion delay is well under a period.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    foreach clock $clocks {
        set period [get_property $clock period]
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] {
                    set points [get_property $path_end points]
                    set clock_arrival [get_property [lindex $points 0] arrival]
                    set launch [expr {floor($clock_arrival / $period) * $period}]
                    set value [expr {[get_property [lindex $points end] arrival] - $launch}]
                    puts $output [format "clock_to_output_%s %s %s %s %.3f %s" $side $name $edge [get_name $clock] \
                        $value $load]
                }
            }
        }
    }
}
close $output
