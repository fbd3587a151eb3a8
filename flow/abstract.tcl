# Partition views for one corner

set input_db 6_place
source flow/load.tcl
set corner $::env(VIEW_CORNER)
estimate_parasitics -placement

# Write the timing view
# The constraints are read without a driving cell, which the view would otherwise count into every arc.
write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib
puts "flow: wrote $level_dir/${level}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
    puts "flow: wrote $level_dir/$level.lef"
}
