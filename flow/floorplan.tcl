# Floorplan

source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "flow: synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core
# The partition's core takes its height from the synthesized area at the utilization target, with room for scan
# flops, taps and repair buffers (area_growth).
if {[info exists partition_stack]} {
    source flow/stack.tcl
} else {
    set needed [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
    set core_height [expr {max($min_core_height, $needed / $core_width)}]
    set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place macros and pins
# Pins go on the tracks as the mirrored partitions leave them.
source flow/macros.tcl
if {[info exists shifted_track_layer]} {
    source flow/partition_tracks.tcl
}
source flow/pins.tcl

save_stage 2_floorplan
