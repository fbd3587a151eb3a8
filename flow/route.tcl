# Global and detailed routing

set input_db 7_cts
set tree_built 1
source flow/backend_load.tcl
set_propagated_clock [all_clocks]
set reports $level_dir/reports
file mkdir $reports

# Put the SRAM pins on their layer's tracks
# The SRAMs were placed off the M4 track grid, so the router finds no access point on their pins (DRT-0073). Each
# macro moves up by less than one track pitch, and the vias that join its supply pins to the straps move with it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[info exists partition_stack] && [[$inst getMaster] getName] in $partition_stack} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} break
    }
    set pin_box [$iterm getBBox]
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set grid [$block findTrackGrid [$pin_shape getTechLayer]]
    lassign [$grid getGridPatternY 0] origin count step
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift [expr {(($origin - $pin_y) % $step + $step) % $step}]
    if {$shift == 0} continue
    set box [$inst getBBox]
    set moved {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
                if {[[$sbox getBlockVia] getBottomLayer] ne [$pin_shape getTechLayer]} continue
                lassign [$sbox getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                lappend moved [list $swire [$sbox getBlockVia] $x $y $sbox]
            }
        }
    }
    foreach via $moved {
        lassign $via swire block_via x y sbox
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $block_via $x [expr {$y + $shift}] STRIPE
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    puts [format "flow: %s up %.3f um onto the tracks, %d supply vias moved" [$inst getName] \
        [expr {double($shift) / [$block getDbUnitsPerMicron]}] [llength $moved]]
}
detailed_placement
check_placement -verbose

# Hold back vertical tracks beside the partitions' west pins
# Every bus net has its pins on these edges, so its trunk runs along them, and the stubs and vias to the pins take
# tracks that global routing does not count. Trunks then spread west into the strip and onto M7 over the partitions.
if {[info exists edge_band]} {
    lassign $edge_band band_width band_share band_layers
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partition_stack} continue
        set box [$inst getBBox]
        set region [list [expr {double([$box xMin]) / $dbu - $band_width}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        foreach layer $band_layers {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $band_share
        }
    }
}

# Route globally
# A level may accept a little overflow and leave it to the detailed router.
set congestion_option {}
if {[info exists route_overflow_allowed] && $route_overflow_allowed} {
    set congestion_option -allow_congestion
}
with_output_to_variable route_text {
    global_route -verbose -congestion_report_file $reports/8_route_congestion.rpt {*}$congestion_option
}
puts $route_text
set overflow -1
regexp -line {^Total\s+.*\s(\d+)\s*$} $route_text -> overflow
estimate_parasitics -global_routing

# Repair against the global routes
# Moved and new cells are routed again incrementally before the detailed route.
global_route -start_incremental
if {[info exists crossing_buffers] && $crossing_buffers} {
    source flow/crossing_buffers.tcl
}
repair_design
set held_buffers [hold_input_buffers]
repair_timing -setup -skip_last_gasp
release_input_buffers $held_buffers
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "flow: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set global_wns [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]

# Route in detail
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/8_route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
    set drc [open $reports/8_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

save_stage 8_route

# Time on extracted wires
# The constraints are read again so that the port budgets count from the mean arrival on the routed tree.
extract_wires $level_dir/8_route.spef
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -scene ss -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/8_route_setup.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/8_route_hold.rpt
record_run route [format "WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps  global WNS %7.1f ps  hold %6.1f ps  overflow %5d  DRC %5d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $global_wns $global_hold \
    $overflow $violations]
