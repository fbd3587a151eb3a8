# Repair and detailed placement

set input_db 5_gplace
source flow/load.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer the inputs and repair slew, load and fanout
# Outputs get no extra buffer: the flop's inverter already drives the pin, and the 120 ps output budget has no room
# for a third stage after the scan flop.
buffer_ports -inputs

# Buffer the outputs that logic drives, where a level asks for it
# A gated valid, a partition's scan output passed straight through, a flop whose output also feeds logic, or an
# inverter that also drives logic would otherwise drive its pin directly (repair may later turn such an inverter
# into a gate). The buffer stands at the pin and is kept out of later repair, which would take it out again as not
# paying for itself.
if {[info exists output_buffer]} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $output_buffer]
    set buffered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
        set other_loads [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1}]
        if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] && !$other_loads} continue
        # The port keeps its net, whose name the netlist gives the port, and the logic moves to a new one
        set name "output_buffer_[llength $buffered]"
        set inst [odb::dbInst_create $block $buffer_master $name]
        set input [odb::dbNet_create $block "output_net_[llength $buffered]"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set box [$bterm getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend buffered [$bterm getName]
    }
    global_connect
    puts "flow: [llength $buffered] outputs driven by logic get a buffer at the pin: [lrange $buffered 0 9]"
}
repair_design

# Repair setup against the placement
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
optimize_mirroring
set placement_legal 1
check_placement -verbose

save_stage 6_place
write_verilog -remove_cells {TAPCELL*} $level_dir/6_place.v

# Report timing and area
estimate_parasitics -placement
set reports $level_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/6_place_hold.rpt
report_design_area > $reports/6_place_area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Route globally for a congestion figure only
# The routes are not saved. They give the overflow that the next stages will meet.
with_output_to_variable route_text {
    global_route -verbose -allow_congestion -congestion_report_file $reports/6_place_congestion.rpt
}
puts $route_text
set overflow -1
regexp -line {^Total\s+.*\s(\d+)\s*$} $route_text -> overflow

# Time on the global routes
# Estimates from placement take one wire value for every layer, which misleads where long nets run on layers of
# very different resistance. The global routes give the better figure there.
if {[info exists global_route_timing] && $global_route_timing} {
    estimate_parasitics -global_routing
    puts [format "flow: %-10s place on global routes WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps" $level \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    estimate_parasitics -placement
}

set line [format "%-10s %-6s WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps  overflow %5d  cells %6d  SLVT %4.1f%%  area %8.1f um2  utilization %5.1f%%" \
    $level place $wns $tns $hold $overflow $cells [expr {100.0 * $slvt_cells / $cells}] $cell_area $utilization]
puts "flow: $line"
set runs [open $::env(RUNS_FILE) a]
puts $runs "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
close $runs

source flow/checks.tcl
