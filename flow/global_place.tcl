# Global placement and scan chains

set input_db 4_scan
source flow/load.tcl
set_routing_layers -signal $signal_layers

# Buffer the buses between partitions
if {[info exists channel_buffer]} {
    source flow/channels.tcl
}

# Place
global_placement -timing_driven -density $place_density

# Place the pins again beside the cells that the placer has moved
# The floorplan's pin order came from a trial placement, which put many port flops far from their pins.
source flow/pins.tcl

# Stitch the chains, then settle the flops on their new links
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
if {[info exists channel_buffer]} {
    release_channel_cells
}

save_stage 5_gplace
write_verilog -remove_cells {TAPCELL*} $level_dir/5_gplace.v

# Estimate timing
estimate_parasitics -placement
set line [format "%-10s %-6s WNS %7.1f ps  TNS %10.1f ps" $level gplace [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts "flow: $line"
set runs [open $::env(RUNS_FILE) a]
puts $runs "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
close $runs

source flow/checks.tcl
