source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $results_dir/6_final.def

# VIEW
# Registers keep their unit's name through synthesis, so they are coloured by
# unit. Other cells stay grey. Layers, wires and the power grid are left out,
# as they would hide the placement.
proc draw_picture {image_file} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    set group 0
    foreach units {u_forward {u_ingress u_bank_switch} u_gram {u_normalize u_factor} u_expansion u_weight_out
                   {u_control u_axi_regs u_core_reset_sync u_axi_reset_sync}} {
        foreach unit $units {
            select -type Inst -name "$unit.*" -highlight $group
        }
        incr group
    }

    save_image -resolution 0.3 $image_file
}

# Spare gates, hold cells and ties in one colour, spare flops in another,
# and the clock-tree buffers in a third, so that the leaves near each
# cluster show.
proc draw_spares {image_file} {
    gui::clear_highlights -1
    foreach cluster $::spare_clusters {
        set name [lindex $cluster 0]
        foreach role [dict keys $::spare_cells] {
            select -type Inst -name spare_${name}_$role -highlight [expr {$role eq "flop" ? 1 : 0}]
        }
    }
    select -type Inst -name "clkbuf_*" -highlight 2

    save_image -resolution 0.2 $image_file
}

gui::show [list apply {{} {
    draw_picture $::results_dir/layout.png
    draw_spares $::results_dir/spares.png
}}] false
