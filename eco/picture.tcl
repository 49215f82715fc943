source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $results_dir/6_final.def

# NEW CELLS
# Cells that the release does not have, fill aside: copied logic, the new
# flops, and the cells that repair added, each in a colour of its own.
set base_names [dict create]
set channel [open $results_dir/eco_base_cells.txt]
while {[gets $channel line] >= 0} {
    dict set base_names [lindex $line 0] 1
}
close $channel

set groups {copied {} flops {} repair {}}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $base_names $name] || [regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {[string match SDFH* $master]} {
        dict lappend groups flops $name
    } elseif {[regexp {^eco_[0-9]+$} $name]} {
        dict lappend groups copied $name
    } else {
        dict lappend groups repair $name
    }
}

proc draw_picture {image_file groups} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    set group 0
    foreach kind {copied flops repair} {
        foreach name [dict get $groups $kind] {
            select -type Inst -name $name -highlight $group
        }
        incr group
    }

    save_image -resolution 0.2 $image_file
}

puts "new cells: [join [lmap kind {copied flops repair} {list $kind [llength [dict get $groups $kind]]}] {, }]"
gui::show [list draw_picture $results_dir/eco_cells.png $groups] false
