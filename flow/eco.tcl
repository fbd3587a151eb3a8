# Timing repair on the routed layout

set input_db 8_route
set tree_built 1
source flow/backend_load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# Read the level's ECO settings
# They stand in a file of their own, so that changing them redoes this stage alone.
set eco_settings flow/config/${level}_eco.tcl
if {[file exists $eco_settings]} {
    source $eco_settings
}

# Setup slack that the repairs aim for: the wires of the nets that they change are estimated until routed again
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0
}

# Extract with the open extractor, where a level asks for it
if {[info exists eco_open_extraction] && $eco_open_extraction} {
    source flow/open_extract.tcl
}

# Time on extracted wires
# The constraints are read again so that the port budgets count from the mean arrival on the routed tree.
if {[info exists eco_open_extraction] && $eco_open_extraction} {
    file copy -force $level_dir/8_route.def $level_dir/9_eco_routed.spef.def
    open_extract $level_dir/9_eco_routed.spef.def $level_dir/9_eco_routed.spef
} else {
    read_wires $level_dir/8_route.spef
}
read_sdc $::env(SDC_FILE)
set before_wns [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "flow: routed WNS %.1f ps, hold %.1f ps" $before_wns $before_hold]

# Note each net's pins and their places
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}

# Repair setup, then hold, against the extracted wires
# The earlier repairs saw estimated wires, and the port budgets have moved with the mean arrival of the routed
# tree, so both are repaired once more here. Hold reaches its margin only in this stage.
global_route -start_incremental
if {[info exists crossing_relay_run]} {
    source flow/crossing_relays.tcl
    straighten_crossings
}
if {[info exists clock_slew_target]} {
    source flow/clock_leaves.tcl
    split_clock_leaves
}
set held_buffers [hold_input_buffers]
repair_timing -setup -setup_margin $eco_setup_margin
release_input_buffers $held_buffers
if {[info exists crossing_setup_margin]} {
    source flow/crossing_sizes.tcl
    size_crossings
    widen_crossings
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Mend the slew of the new hold buffers, where a level asks for it
# A small hold buffer in front of a macro's write-mask pins broke the slew limit once its net was extracted.
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
}
detailed_placement
check_placement -verbose

# Speed up the registers that still miss an output port, where a level asks for it
# The output budget counts from the mean clock arrival, so a small flop on a late leaf can miss its port after the
# repair. Each such register is upsized, or else moved to an earlier leaf of its own gated branch, and every change
# is timed before it is kept.
if {[info exists eco_port_registers] && $eco_port_registers} {
    source flow/port_registers.tcl
}

# Take the wires off every net whose pins changed or moved, and route those nets again
proc route_changed {before} {
    global block signal_layers reports
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "flow: $changed nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $reports/9_eco_drc.rpt -verbose 1
    return $changed
}
set rerouted [route_changed $before]

# Repair again on the extracted wires of the new routes, where a level asks for it
# The repair above times the nets that it changes on estimated wires. On the slice a clock net rerouted after it
# came out 100 um longer and left hold 25 ps short (run D1), so cells are sized for setup and hold is repaired once
# more, and only the nets that change are routed again. A level may ask for more than one such round, and for full
# repair, buffers included, in its first rounds.
if {[info exists eco_second_repair]} {
    for {set round 1} {$round <= $eco_second_repair} {incr round} {
        extract_wires $level_dir/9_eco_round$round.spef
        read_sdc $::env(SDC_FILE)
        puts [format "flow: rerouted WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
        set before {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            dict set before [$net getName] [net_pins $net]
        }
        global_route -start_incremental
        if {[info exists eco_full_repair_rounds] && $round <= $eco_full_repair_rounds} {
            repair_timing -setup -setup_margin $eco_setup_margin
        } else {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
                -skip_cell_moves
        }
        if {[info exists crossing_setup_margin]} {
            size_crossings
            widen_crossings
        }
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
        detailed_placement
        check_placement -verbose
        incr rerouted [route_changed $before]
    }
}
set violations 0
if {[file exists $reports/9_eco_drc.rpt]} {
    set drc [open $reports/9_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}

save_stage 9_eco

# Time on extracted wires again
extract_wires $level_dir/9_eco.spef
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -scene ss -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/9_eco_setup.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/9_eco_hold.rpt
report_check_types -max_slew -violators > $reports/9_eco_slew.rpt
set slew_file [open $reports/9_eco_slew.rpt]
set slew_text [read $slew_file]
close $slew_file
set slew_misses [regexp -all -line {\(VIOLATED\)} $slew_text]
if {!$slew_misses && [string trim $slew_text] ne "" && ![regexp {^\s*max slew\s*(\n\s*Pin\s+Limit\s+Slew\s+Slack\s*\n-+\s*)?$} $slew_text]} {
    error "flow: the slew report $reports/9_eco_slew.rpt was not understood"
}
record_run eco [format "WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps  before WNS %7.1f ps  hold %6.1f ps  nets rerouted %5d  DRC %5d  slew misses %4d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $before_wns $before_hold \
    $rerouted $violations $slew_misses]
