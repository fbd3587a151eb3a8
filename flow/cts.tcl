# Clock tree

set input_db 6_place
source flow/backend_load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Tie clock gate test enables to scan_en
# Synthesis may tie SE low, which would leave the gated registers unclocked in shift mode.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr retied
    }
}
puts "flow: $gates clock gates, $retied test enables tied to scan_en"

# Give the clock gates the tree's fast flavour
# Synthesis maps enables to the smallest gate, whose delay into a large gated group added about 40 ps of insertion.
set gate_master [$db findMaster $cts_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Build one tree for flops and SRAMs
# The tree builder takes the SRAM clock pins as plain sinks of the register tree and balances them with the flops,
# so they are left connected. Hung on by hand after the tree, they came 15 to 50 ps late.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# Reading the constraints again moves the port budgets to the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
set reports $level_dir/reports
file mkdir $reports
proc report_tree {file} {
    set block [ord::get_db_block]
    foreach corner {ss ff} {
        puts $file "corner $corner"
        with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
        puts $file $text
        with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
        puts $file $text
        puts $file [format "mean register arrival %.1f ps" [mean_clock_arrival clk $corner]]
    }
    puts $file "latest SRAM clock arrival over both corners"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach clock_pin {clk wclk rclk} {
            if {[$inst findITerm $clock_pin] eq "NULL"} continue
            set pin [get_pins [$inst getName]/$clock_pin]
            puts $file [format "%-64s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}
set report [open $reports/7_cts_tree.rpt w]
report_tree $report
close $report

# Put a delay cell on the SRAM inputs that miss hold
# The SRAM views have a single corner, so their 50 ps hold stays 50 ps at the fast corner, where a flop's
# clock-to-output is shortest. One cell is enough for any input that misses by less than its delay.
set delayed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack eq "INF" || $slack >= $hold_margin} continue
        incr delayed
        lassign [$iterm getAvgXY] found pin_x pin_y
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins $pin_name] \
            -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] \
            -buffer_name sram_hold_$delayed -net_name sram_hold_net_$delayed
    }
}
puts "flow: $delayed SRAM inputs took a $sram_delay_cell"
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
# The hold margin covers the difference between placement estimates and sign-off's extraction, and the 4 to 6 ps
# that hold inside a partition loses in flat timing.
repair_design
set held_buffers [hold_input_buffers]
repair_timing -setup -skip_last_gasp
release_input_buffers $held_buffers
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 7_cts

# Report timing, tree and hold cells
set report [open $reports/7_cts_tree.rpt a]
puts $report "after repair"
report_tree $report
close $report
report_checks -path_delay max -scene ss -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/7_cts_setup.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/7_cts_hold.rpt

set cell_area 0.0
set delay_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sram_hold_* [$inst getName]]} {
        set delay_area [expr {$delay_area + $area}]
    } elseif {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
record_run cts [format "WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps  hold cells %5d + %4d  hold area %5.1f%% of %8.1f um2" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $delayed $hold_cells \
    [expr {100.0 * ($delay_area + $hold_area) / $cell_area}] $cell_area]

# Count the failing ends by kind
set failing_ports 0
set failing_registers 0
foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[llength [get_ports -quiet [get_full_name [$path endpoint]]]]} {
        incr failing_ports
    } else {
        incr failing_registers
    }
}
puts "flow: setup misses at the slow corner: $failing_ports output ports, $failing_registers register or SRAM pins"
