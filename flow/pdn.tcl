source [file join [file dirname [info script]] load.tcl]

open_stage 1_2_scan_swap

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# CORE GRID
# M1 and M2 rails, M5 to M7 straps shared with signal routing, M8 and M9
# for power only. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM GRID
# M5 straps over each SRAM pick up its M4 rails and join the core grid on M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $sram_grid_halo]
add_straps sram M5 $sram_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
