# Slice clock tree

set input_db 6_place
source flow/backend_load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set reports $level_dir/reports
file mkdir $reports

# Mean insertion delay of a partition's view, from the earliest and latest clock tree paths of its Liberty
proc view_insertion {master_name corner} {
    global view_insertions
    if {[info exists view_insertions($master_name,$corner)]} {
        return $view_insertions($master_name,$corner)
    }
    set libs [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach lib $libs {
        if {![string match *${master_name}_* [file tail $lib]]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set pattern {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+),}
            regexp [string map [list KIND $kind] $pattern] $text -> value
            lappend values $value
        }
        set view_insertions($master_name,$corner) [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
        return $view_insertions($master_name,$corner)
    }
    error "flow: no $corner view of $master_name"
}

# Tie clock gate test enables to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
}

# Build one tree for the slice's registers and the partitions
# The tree builder takes each partition's clock port as a sink whose registers lie behind it by its view's
# insertion delay, and it pads the taps of the nearer and earlier partitions to a common register arrival. Its
# branches to the partition ports run north through the west strip from the clock pin at the south-west corner.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
proc partition_mean {inst corner} {
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]]
    return [expr {$arrival + [view_insertion [[$inst getMaster] getName] $corner]}]
}
estimate_parasitics -placement
foreach corner {ss ff} {
    puts [format "flow: %s, slice registers at %.1f ps, partition registers at %s ps" $corner \
        [mean_clock_arrival clk $corner] [join [lmap inst $partitions { format %.1f [partition_mean $inst $corner] }] ", "]]
}

# Give the trunk a wide rule
# The trunk is every clock net on the way from the clock pin to a partition port. It runs the furthest, so it
# takes double width and double spacing on M6 and M7.
create_ndr -name trunk_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach inst $partitions {
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [lsearch -exact $trunk_nets [$net getName]] < 0} {
        lappend trunk_nets [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr trunk_rule -net $name
}
puts "flow: [llength $trunk_nets] trunk nets on the wide rule"
global_connect
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# Reading the constraints again moves the port budgets to the mean arrival at the registers.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
proc report_tree {file} {
    global partitions
    foreach corner {ss ff} {
        puts $file "corner $corner"
        with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
        puts $file $text
        with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
        puts $file $text
        puts $file [format "mean register arrival %.1f ps" [mean_clock_arrival clk $corner]]
        foreach inst $partitions {
            puts $file [format "%-12s clock port %6.1f ps, registers %6.1f ps" [$inst getName] \
                [get_property [get_pins [$inst getName]/clk] arrival_max_rise] [partition_mean $inst $corner]]
        }
    }
}
set report [open $reports/7_cts_tree.rpt w]
report_tree $report
close $report

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -skip_last_gasp
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    puts "flow: hold repair stopped: $message"
}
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
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
record_run cts [format "WNS %7.1f ps  TNS %10.1f ps  hold %6.1f ps  hold cells %5d  hold area %5.1f%% of %8.1f um2  trunk nets %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $hold_cells \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area [llength $trunk_nets]]
