# gatesyn tools/synth.tcl THREADS OUT TOP SDC LIBERTY.. -- SOURCES..
lassign $argv threads out top sdc
set rest [lrange $argv 4 end]
set split [lsearch -exact $rest --]
set libraries [lrange $rest 0 [expr {$split - 1}]]
set sources [lrange $rest [expr {$split + 1}] end]
file mkdir $out $out/reports

set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps), so the SRAM's view, in ns, comes last.
read_liberty {*}$libraries

# Flops are plain positive-edge cells with a scan twin (DFFHQNx*, swapped to
# SDFHx* in layout), in LVT only. Scan cells, clock gates, latches, delay
# cells and the asynchronous flop are instantiated by hand or added in layout.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* ICG* DHL* DLL* HB*
    DFFHQNx*_ASAP7_75t_SL
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# DESIGN RULES
# Registers keep their names and count, so the netlist pairs register by
# register with the RTL. Flops hold their true polarity for equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates and synchronizer cells are placed in the RTL, and some gates
# are always enabled in one configuration.
set kept [get_cells -quiet -hierarchical {*u_icg *u_first *u_second}]
if {[llength $kept]} {
    set_dont_touch $kept
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.synth.v

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks -path_count 1 > $out/reports/worst_path.txt
report_self_check > $out/reports/self_check.txt

# Share of SLVT cells, which the specification caps
set counts {L 0 SL 0}
set usage [open $out/reports/cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count flavor]} {
        dict incr counts $flavor $count
    }
}
close $usage
set results [open $out/reports/results.txt]
set summary [open $out/reports/summary.txt w]
puts -nonewline $summary [read $results]
close $results
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
puts $summary [format "slvt_share %.1f%% of %d LVT and SLVT cells" [expr {100.0 * [dict get $counts SL] / max(1, $total)}] $total]
close $summary

# Worst path into and out of each unit of the top, at the slow corner.
set units {}
foreach cell [get_cells *] {
    if {[regexp {^(u_[^.]+)\.} [get_full_name $cell] -> unit]} {
        dict set units $unit 1
    }
}
file delete $out/reports/units.txt
foreach unit [lsort [dict keys $units]] {
    set report [open $out/reports/units.txt a]
    puts $report "\n$unit"
    close $report
    report_checks -to [get_cells $unit.*] -format end >> $out/reports/units.txt
    report_checks -from [get_cells $unit.*] -format end >> $out/reports/units.txt
    report_checks -to [get_cells $unit.*] > $out/reports/path_$unit.txt
}
