# Flat timing of the slice

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set tag "$mode/$corner"
puts "flat: $tag session"

# Read the views
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Read the netlists
# The top's netlist names the partitions as modules, so every partition netlist must be read before linking.
read_verilog $::env(FLAT_TOP_NETLIST)
dict for {partition files} $::env(FLAT_PARTITIONS) {
    read_verilog [lindex $files 0]
}
link_design -hier l2s_slice
puts "flat: linked l2s_slice"

# Find the partition copies
set netlist [open $::env(FLAT_TOP_NETLIST)]
set copies {}
foreach {match partition instance} [regexp -all -inline -line {^\s*(l2s_bank|l2s_ctrl)\s+(\S+)\s*\(} [read $netlist]] {
    dict set copies $instance $partition
}
close $netlist
if {[dict size $copies] != 5} {
    error "flat: [dict size $copies] partition copies in $::env(FLAT_TOP_NETLIST), 5 expected"
}

# Read the parasitics of every copy and of the top
dict for {instance partition} $copies {
    set spef [lindex [dict get $::env(FLAT_PARTITIONS) $partition] 1]
    read_spef -path $instance $spef
    puts "flat: $instance annotated from $spef"
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    puts "flat: top annotated from $::env(FLAT_TOP_SPEF)"
} else {
    puts "flat: top not annotated, its wires have no parasitics"
}

# Read the constraints behind a built tree
set ::clock_tree_built 1
read_sdc constraints/l2s_slice.sdc
set_propagated_clock [all_clocks]

# Widen the macro derate to 10% as each partition does, because the SRAM views have a single corner.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Sort the registers by owner
# Every leaf name inside a copy starts with the copy's name and a slash.
set owners [concat [dict keys $copies] top]
foreach owner $owners {
    set registers($owner) {}
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach cell [concat [all_registers -cells] $macros] {
    set name [get_full_name $cell]
    set owner top
    set head [lindex [split $name /] 0]
    if {[dict exists $copies $head]} {
        set owner $head
    }
    lappend registers($owner) $cell
}
foreach owner $owners {
    puts "flat: $owner has [llength $registers($owner)] registers and macros"
}

# Open the summary
set summary [open $report_dir/${mode}_${corner}.txt w]
puts $summary "session $mode $corner"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "top_spef [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : $::env(FLAT_TOP_SPEF)}]"

# Time setup and hold at this corner
# The fast corner can still miss setup on a path whose wire is slow there too, and the slow corner can miss hold
# where a late clock meets a short path, so every session times both checks.
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    puts [format "flat: %s %s wns %.1f ps tns %.1f ps" $check $tag $wns $tns]
    puts $summary [format "%s_wns %.1f" $check $wns]
    puts $summary [format "%s_tns %.1f" $check $tns]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $report_dir/${check}_${mode}_${corner}.rpt

    # Report the worst paths between owners
    set crossing_report [open $report_dir/${check}_${mode}_${corner}_crossing.rpt w]
    foreach owner $owners {
        set sources $registers($owner)
        if {$owner eq "top"} {
            lappend sources {*}[all_inputs]
        }
        set sinks {}
        foreach other $owners {
            if {$other ne $owner} {
                lappend sinks {*}$registers($other)
            }
        }
        if {$owner ne "top"} {
            lappend sinks {*}[all_outputs]
        }
        set paths [find_timing_paths -path_delay $side -from $sources -to $sinks -group_path_count 3 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "flat: crossing $check $tag from $owner none"
            puts $summary "crossing_${check}_$owner none"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts [format "flat: crossing %s %s from %s slack %.1f ps %s -> %s" $check $tag $owner \
            [get_property $worst slack] $start $end]
        puts $summary [format "crossing_%s_%s %.1f %s %s" $check $owner [get_property $worst slack] $start $end]
        with_output_to_variable text {
            report_checks -path_delay $side -from [get_property $worst startpoint] \
                -to [get_property $worst endpoint] -format full_clock_expanded -digits 1
        }
        puts $crossing_report "From $owner\n$text"
    }
    close $crossing_report

    # Report the worst path inside each copy, to compare with the partition's own timing
    foreach owner [dict keys $copies] {
        set paths [find_timing_paths -path_delay $side -from $registers($owner) -to $registers($owner) \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $summary "inside_${check}_$owner none"
            continue
        }
        set worst [lindex $paths 0]
        puts [format "flat: inside %s %s %s slack %.1f ps at %s" $check $tag $owner [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
        puts $summary [format "inside_%s_%s %.1f %s" $check $owner [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

# Measure the clock arrival at every sink
# Sinks are the flop and macro clock pins. Clock gates are no sinks. Late arrivals give the insertion delay, and skew
# is the latest late arrival less the earliest early one, so both derates count without common path credit.
set clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] { list $pin flop }]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock"] {
        lappend clock_pins [list $pin macro]
    }
}
puts "flat: [llength $macros] macros"
foreach item $clock_pins {
    lassign $item pin kind
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "flat: [get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {![dict exists $copies $owner]} {
        set owner top
    }
    lappend arrivals($clock) [list $late $early $name $kind $owner]
}
foreach clock [lsort [array names arrivals]] {
    set by_late [lsort -real -index 0 $arrivals($clock)]
    set by_early [lsort -real -index 1 $arrivals($clock)]
    lassign [lindex $by_late end] latest - latest_pin
    lassign [lindex $by_early 0] - earliest earliest_pin
    set macro_pins [llength [lsearch -all -index 3 $arrivals($clock) macro]]
    puts [format "flat: clock %s %s %d sinks (%d macro pins) latest %.1f ps at %s earliest %.1f ps at %s skew %.1f ps" \
        $clock $tag [llength $arrivals($clock)] $macro_pins $latest $latest_pin $earliest $earliest_pin \
        [expr {$latest - $earliest}]]
    puts $summary [format "insertion_%s %.1f %s" $clock $latest $latest_pin]
    puts $summary [format "earliest_%s %.1f %s" $clock $earliest $earliest_pin]
    puts $summary [format "skew_%s %.1f" $clock [expr {$latest - $earliest}]]
    puts $summary "sinks_$clock [llength $arrivals($clock)] $macro_pins"
    foreach owner $owners {
        set times [lmap sink [lsearch -all -inline -index 4 $arrivals($clock) $owner] { lindex $sink 0 }]
        if {[llength $times] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "flat: clock %s %s %s mean late arrival %.1f ps over %d sinks" $clock $tag $owner $mean \
            [llength $times]]
        puts $summary [format "mean_%s_%s %.1f %d" $clock $owner $mean [llength $times]]
    }
}

# Measure each partition's clock port and the insertion behind it
# The partition's budget counts from its clock port, so the flat arrivals prove it where the port is reached on
# time and the sinks behind it stay within the budget.
dict for {instance partition} $copies {
    set port [get_pins $instance/clk]
    set arrival [get_property $port arrival_max_rise]
    set behind [lmap sink [lsearch -all -inline -index 4 $arrivals(clk) $instance] { expr {[lindex $sink 0] - $arrival} }]
    set mean [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}]
    set latest [tcl::mathfunc::max {*}$behind]
    puts [format "flat: clock clk %s %s port %.1f ps, behind it mean %.1f ps and latest %.1f ps" $tag $instance \
        $arrival $mean $latest]
    puts $summary [format "port_clk_%s %.1f %.1f %.1f" $instance $arrival $mean $latest]
}
puts $summary "end"
close $summary
puts "flat: wrote $report_dir/${mode}_${corner}.txt"
