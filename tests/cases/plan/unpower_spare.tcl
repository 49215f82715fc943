source [file join [file dirname [info script]] .. .. .. flow load.tcl]

open_stage 3_place

# The spare loses its VDD connection as global_connect leaves a spare that
# is already under dont_touch, which must be lifted for the edit.
set spare [[ord::get_db_block] findInst spare_g2_2_nand2]
$spare setDoNotTouch 0
[$spare findITerm VDD] disconnect

source [file join [file dirname [info script]] .. .. .. flow spare_map.tcl]
