# Late port registers

# Limits of the leaf moves
set leaf_reach 30.0
set leaf_margin 10.0
set port_window 20.0
set leaf_additions 2

# Find the clock gate or root above a clock net
proc clock_branch {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return root
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Worst setup slack of the paths from or to some pins, in ps
proc worst_setup {direction pins} {
    if {![llength $pins]} {
        return 1e9
    }
    set paths [find_timing_paths -path_delay max -scene ss $direction $pins]
    if {![llength $paths]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            return $iterm
        }
    }
    return NULL
}

proc data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# Collect the leaves and their sinks
# A leaf is a net driven by a tree buffer. Its arrival is the mean of its registers' clock pins.
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [register_clock $inst]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {[[[$net getFirstOutput] getInst] findITerm A] eq "NULL"} continue
    dict lappend leaves [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
}
set leaf_info {}
dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [pin_arrival $sink]}]
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    dict set leaf_info $name [list [expr {$total / [llength $sinks]}] $x $y [clock_branch $net]]
}
set mean [mean_clock_arrival clk ss]
puts [format "flow: %d leaves, mean register arrival %.1f ps" [dict size $leaf_info] $mean]

# List the registers that miss an output
proc port_misses {} {
    set block [ord::get_db_block]
    set misses {}
    foreach path [find_timing_paths -path_delay max -scene ss -to [all_outputs] -slack_max 0 -group_path_count 1000 \
            -endpoint_path_count 1] {
        regexp {^(.*)/[^/]+$} [get_full_name [$path startpoint]] -> register_name
        set register [$block findInst $register_name]
        if {$register eq "NULL" || ![[$register getMaster] isSequential]} continue
        lappend misses [list $register [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]]
    }
    return $misses
}
set misses [port_misses]
puts "flow: [llength $misses] port registers miss setup"

# Upsize the leaf buffers of the registers that miss
# The tree builder hangs some groups on a small buffer below a leaf, 45 to 50 ps after their neighbours: on the
# routed controller most of the tag row's output registers sat on such BUFx4 leaves and missed by up to 11.2 ps,
# and upsizing the registers themselves only loaded those leaves more. Each such buffer takes the tree's largest
# buffer, which is kept only if its port gains and the registers on the leaf lose no setup at their inputs.
set db [ord::get_db]
set leaf_master [$db findMaster [lindex $cts_buffers end]]
set upsized_leaves {}
foreach miss $misses {
    lassign $miss register port slack
    set leaf_net [[register_clock $register] getNet]
    set buffer [[$leaf_net getFirstOutput] getInst]
    if {[$buffer findITerm A] eq "NULL" || [$buffer getMaster] eq $leaf_master} continue
    if {[lsearch -exact $upsized_leaves $buffer] >= 0} continue
    set original [$buffer getMaster]
    set leaf_inputs {}
    foreach sink [dict get $leaves [$leaf_net getName]] {
        regexp {^(.*)/[^/]+$} $sink -> sink_name
        lappend leaf_inputs {*}[data_pins [$block findInst $sink_name]]
    }
    set inputs_before [worst_setup -to $leaf_inputs]
    $buffer swapMaster $leaf_master
    set port_after [worst_setup -to [get_ports $port]]
    if {$port_after > $slack && [worst_setup -to $leaf_inputs] >= min($inputs_before, 0)} {
        lappend upsized_leaves $buffer
        puts [format "flow: %s to %s, port slack %.1f to %.1f ps" [$buffer getName] [$leaf_master getName] \
            $slack $port_after]
    } else {
        $buffer swapMaster $original
    }
}
puts "flow: [llength $upsized_leaves] leaf buffers upsized"
set misses [port_misses]
puts "flow: [llength $misses] port registers still miss setup"

# Upsize each register that misses
# A larger flop drives the port path faster and loads its leaf more, so each size is timed before it is kept. Its
# siblings on the leaf may lose a little, because they often miss too and are upsized in turn.
set load_tolerance 2.0
set resized {}
set left {}
foreach miss $misses {
    lassign $miss register port slack
    set original [$register getMaster]
    if {![regexp {^(.*x)(\d+)(_.*)$} [$original getName] -> stem size suffix]} {
        lappend left $miss
        continue
    }
    set leaf_pins {}
    set leaf_name [[[register_clock $register] getNet] getName]
    if {[dict exists $leaves $leaf_name]} {
        set leaf_pins [get_pins [dict get $leaves $leaf_name]]
    }
    set leaf_before [worst_setup -from $leaf_pins]
    set input_before [worst_setup -to [data_pins $register]]
    set kept {}
    foreach bigger {2 3 4} {
        if {$bigger <= $size} continue
        set master [$db findMaster $stem$bigger$suffix]
        if {$master eq "NULL"} continue
        $register swapMaster $master
        set port_after [worst_setup -to [get_ports $port]]
        if {$port_after >= 0 && [worst_setup -from $leaf_pins] >= min($leaf_before, 0) - $load_tolerance &&
                [worst_setup -to [data_pins $register]] >= min($input_before, 0)} {
            set kept [$master getName]
            break
        }
    }
    if {$kept eq ""} {
        $register swapMaster $original
        lappend left $miss
        continue
    }
    lappend resized $register
    puts [format "flow: %s to %s, port slack %.1f to %.1f ps" [$register getName] $kept $slack $port_after]
}

# Move the rest onto earlier leaves of their own branch
# The leaf's new wire is only estimated here, and came out up to 16 ps slower once routed, so a move is kept only
# with that much margin on the port. Each leaf takes few new sinks, because its arrival was measured without them.
set moved {}
set added {}
set dbu [$block getDbUnitsPerMicron]
foreach miss $left {
    lassign $miss register port slack
    set register_name [$register getName]
    set clock_iterm [register_clock $register]
    set clock_pin "$register_name/[[$clock_iterm getMTerm] getName]"
    set old_net [$clock_iterm getNet]
    if {![dict exists $leaf_info [$old_net getName]]} continue
    set branch [lindex [dict get $leaf_info [$old_net getName]] 3]
    set arrival [pin_arrival $clock_pin]
    set input_slack [worst_setup -to [data_pins $register]]
    lassign [$register getLocation] register_x register_y

    # List the nearby leaves that gain enough, least change first
    set candidates {}
    dict for {name figures} $leaf_info {
        lassign $figures leaf_arrival x y leaf_branch
        if {$name eq [$old_net getName] || $leaf_branch ne $branch} continue
        if {[dict exists $added $name] && [dict get $added $name] >= $leaf_additions} continue
        set gain [expr {$arrival - $leaf_arrival}]
        if {$gain < $leaf_margin - $slack || $gain > $input_slack - $leaf_margin} continue
        if {abs($leaf_arrival - $mean) > $port_window} continue
        set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]
        if {$distance > $leaf_reach} continue
        lappend candidates [list $name $gain]
    }

    # Keep the first leaf that closes the port without hurting its own sinks
    set kept {}
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
        set name [lindex $candidate 0]
        set leaf_pins [get_pins [dict get $leaves $name]]
        set leaf_before [worst_setup -from $leaf_pins]
        $clock_iterm disconnect
        $clock_iterm connect [$block findNet $name]
        set port_after [worst_setup -to [get_ports $port]]
        if {$port_after >= $leaf_margin && [worst_setup -from $leaf_pins] >= min($leaf_before, 0)} {
            set kept $name
            break
        }
        $clock_iterm disconnect
        $clock_iterm connect $old_net
    }
    if {$kept eq ""} {
        puts [format "flow: %s stays on %s, port slack %.1f ps" $register_name [$old_net getName] $slack]
        continue
    }
    lappend moved $register
    dict incr added $kept
    dict lappend leaves $kept $clock_pin
    dict set leaves [$old_net getName] [lsearch -all -inline -not -exact [dict get $leaves [$old_net getName]] $clock_pin]
    puts [format "flow: %s moved from %s to %s, port slack %.1f to %.1f ps" $register_name [$old_net getName] \
        $kept $slack $port_after]

    # Drop a leaf buffer left without sinks
    if {[llength [$old_net getITerms]] == 1} {
        set buffer [[$old_net getFirstOutput] getInst]
        puts "flow: [$buffer getName] removed, it drives nothing"
        dict unset leaf_info [$old_net getName]
        dict unset leaves [$old_net getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
}
puts "flow: [llength $resized] port registers upsized, [llength $moved] moved to earlier leaves"

# Delay the loads that moved registers now reach too early
# A register on an earlier leaf launches earlier too, so the next flop of its scan chain can miss hold. Hold
# repair alone left such scan inputs 4 ps short of the margin, so each gets a delay cell at its pin first.
set delay_room 100.0
set delayed 0
foreach register $moved {
    set clock_pin "[$register getName]/[[[register_clock $register] getMTerm] getName]"
    foreach path [find_timing_paths -path_delay min -scene ff -from [get_pins $clock_pin] -slack_max $hold_margin \
            -group_path_count 10 -endpoint_path_count 1] {
        set pin_name [get_full_name [$path endpoint]]
        if {[llength [get_ports -quiet $pin_name]]} continue
        if {[get_property [get_pins $pin_name] slack_max] < $delay_room} continue
        regexp {^(.*)/([^/]+)$} $pin_name -> load_name load_pin
        set load [$block findInst $load_name]
        if {$load eq "NULL"} continue
        lassign [[$load findITerm $load_pin] getAvgXY] found pin_x pin_y
        incr delayed
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins $pin_name] \
            -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] \
            -buffer_name port_hold_$delayed -net_name port_hold_net_$delayed
    }
}
puts "flow: $delayed loads of moved registers took a $sram_delay_cell"

# Repair hold behind the changed registers and place them
if {[llength $upsized_leaves] || [llength $resized] || [llength $moved]} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
    detailed_placement
    check_placement -verbose
}

# Take the wires off the nets of the upsized cells
# The stage's own comparison finds nets whose pins changed or moved, and a new master can keep its place.
foreach register [concat $upsized_leaves $resized] {
    foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
