source [file join [file dirname [info script]] load.tcl]

open_stage 1_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc cell_area {macros} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $::tap_cell && [$master isBlock] == $macros} {
            set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
        }
    }
    return $area
}

set logic_before [cell_area 0]

# SYNCHRONIZERS
# The four reset synchronizer flops keep their asynchronous set and clear and
# stay out of the chains. Any other asynchronous flop is a netlist fault.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $synchronizer_master} {
        if {![regexp $synchronizer_pattern [$inst getName]]} {
            error "[$inst getName] is an asynchronous flop outside the reset synchronizers"
        }
        lappend synchronizers [$inst getName]
    }
}
if {[llength $synchronizers] != 4} {
    error "expected 4 reset synchronizer flops, found [llength $synchronizers]: $synchronizers"
}

# SWAP
# DFFHQN and SDFH both store the inverse of D on QN, so D, CLK and QN keep
# their nets and the logic is unchanged. SE joins scan_en. SI stays open
# until the chains are stitched by location after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $synchronizer_master} {
        continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
        error "[$inst getName] is a $master_name, which has no scan twin in this flow"
    }
    set twin [$db findMaster SDFH$drive]
    if {$twin eq "NULL"} {
        error "no scan twin SDFH$drive for [$inst getName]"
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SE] connect $scan_enable
    if {$output ne "NULL"} {
        [$scan_flop findITerm QN] connect $output
    }
    dict incr swapped "$master_name SDFH$drive"
}

# REPORTS
set logic_after [cell_area 0]
set macro_area [cell_area 1]
set core [$block getCoreArea]
set core_area_um2 [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set utilization [expr {100.0 * ($logic_after + $macro_area) / $core_area_um2}]

set report [open $reports_dir/1_2_scan_swap.rpt w]
dict for {pair count} $swapped {
    puts $report [format "swap %-28s %6d" $pair $count]
}
puts $report [format "synchronizers_kept %d" [llength $synchronizers]]
puts $report [format "logic_area_before_um2 %.1f" $logic_before]
puts $report [format "logic_area_after_um2 %.1f" $logic_after]
puts $report [format "scan_growth_um2 %.1f" [expr {$logic_after - $logic_before}]]
puts $report [format "sram_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area_um2]
puts $report [format "utilization_pct %.2f" $utilization]
close $report
puts [format "utilization after the scan swap: %.2f %% (plan %.1f %%)" $utilization $target_utilization]

save_stage 1_2_scan_swap
