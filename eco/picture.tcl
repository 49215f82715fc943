source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $results_dir/6_final.def

set taken {}
set channel [open $results_dir/6_final_spares_taken.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lappend taken [lindex $line 0]
}
close $channel

# VIEW
# Spares left for later changes in one colour, the spares that the ECO took
# in another, and the new nets of the ECO in a third, over the area of the
# core that the make include gives.
proc draw_eco {image_file} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    foreach cluster $::spare_clusters {
        set name [lindex $cluster 0]
        foreach role [dict keys $::spare_cells] {
            if {[lsearch -exact $::taken spare_${name}_$role] < 0} {
                select -type Inst -name spare_${name}_$role -highlight 0
            }
        }
    }
    foreach cell $::taken {
        select -type Inst -name $cell -highlight 1
    }
    select -type Net -name "$::env(ECO_NET_PREFIX)*" -highlight 2

    save_image -area $::env(ECO_PICTURE_AREA) -resolution 0.05 $image_file
}

gui::show [list draw_eco $results_dir/eco_spares.png] false
