# Partition views from the routed layout

set input_db final
set tree_built 1
source flow/backend_load.tcl
set corner $::env(VIEW_CORNER)
set_propagated_clock [all_clocks]
read_wires $level_dir/final.spef
read_sdc $::env(SDC_FILE)

# Write the timing view
# The constraints are read without a driving cell, which the view would otherwise count into every arc.
write_timing_model -library_name ${level}_$corner $level_dir/${level}_final_$corner.lib
puts "flow: wrote $level_dir/${level}_final_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/${level}_final.lef
    puts "flow: wrote $level_dir/${level}_final.lef"
    write_sdc -no_timestamp $level_dir/${level}_final.sdc
    puts "flow: wrote $level_dir/${level}_final.sdc"
}
