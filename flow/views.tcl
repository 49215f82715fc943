source [file join [file dirname [info script]] load.tcl]

set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(VIEW_THREADS)

read_libraries
read_db $results_dir/6_final.odb

# ABSTRACT
# The chip routes nothing over the block, so every layer in use is blocked
# over the whole die, apart from the pins.
write_abstract_lef -bloat_occupied_layers $views_dir/zfw.lef

# NETLIST
# Taps and fill have no function, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/zfw.v

# PARASITICS
# One set of RC rules serves every corner in this kit.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/zfw.spef
