# Split the clock leaf nets whose far sinks see too slow an edge
# The tree builder clusters sinks by place, and a cluster can take two groups of registers a partition channel or a
# strip's length apart, whose wire then slows the edge at the far group past the clock slew limit. Such a net's sinks
# are cut in two at the widest gap along its longer side, and the group farther from the driver gets a buffer of
# the driver's own cell at its centre. The new buffer is fed from the net that feeds the leaf's own buffer, so that
# the far group stays at the leaf's depth: fed from the leaf net, it was one stage late, and on layout R19 six of
# its request port registers stood 57.7 ps after the mean of the port registers, against 41.7 ps.
#
# Settings (the level's ECO settings): clock_slew_target in ps, at the slow corner; clock_leaf_bypass, the partition
# clock pins whose leaf buffer is taken out (see bypass_clock_leaves).

proc clock_leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The net that feeds a buffer
proc buffer_feed {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Take out the leaf buffer in front of a partition clock pin, so that the pin is clocked one buffer earlier
# The tree reaches the partitions' clock pins at different times: on the slice's first ECO trials on the open
# extractor's parasitics, bank 3's pin at 393.2 ps and the controller's at 352.0 ps at the slow corner, so that the
# crossings from bank 3 into the controller missed setup by up to 25.7 ps while those into bank 3 kept 39.1 ps and
# bank 3's outputs 121 ps of hold. A leaf buffer that drives only the pin is removed and the pin joins the net
# that fed it.
proc bypass_clock_leaves {pins} {
    set block [ord::get_db_block]
    foreach name $pins {
        lassign [split $name /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set leaf_net [$iterm getNet]
        set driver ""
        set loads 0
        foreach other [$leaf_net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [llength [$leaf_net getBTerms]]} {
            error "flow: the clock leaf of $name drives more than its pin, or has no buffer"
        }
        set buffer [$driver getInst]
        set feed [buffer_feed $buffer]
        set buffer_name [$buffer getName]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf_net
        $iterm connect $feed
        puts "flow: $buffer_name taken out, $name now on [$feed getName]"
    }
}

proc split_clock_leaves {} {
    if {[info exists ::clock_leaf_bypass]} {
        bypass_clock_leaves $::clock_leaf_bypass
    }
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set split 0
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set lib_cell [get_lib_cells -quiet -of_objects [get_cells [string map {\[ \\[ \] \\]} [[$driver getInst] getName]]]]
        if {$lib_cell eq "" || ![get_property [lindex $lib_cell 0] is_buffer]} continue
        set sinks [clock_leaf_sinks $net]
        if {[llength $sinks] < 4 || [llength [lsearch -all -inline [lmap iterm $sinks { [[$iterm getInst] getMaster] isBlock }] 1]]} continue
        set worst 0.0
        foreach iterm $sinks {
            set pin [get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst <= $::clock_slew_target} continue
        set feed [buffer_feed [$driver getInst]]
        if {$feed eq "NULL"} continue

        # Cut at the widest gap along the longer side
        set points [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set cut 1
        set widest -1
        for {set k 1} {$k < [llength $points]} {incr k} {
            set gap [expr {[lindex $points $k $axis] - [lindex $points [expr {$k - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $k
            }
        }
        set groups [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
        lassign [$driver getAvgXY] found driver_x driver_y
        set far ""
        set far_distance -1
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
            set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
            if {$distance > $far_distance} {
                set far $group
                set far_distance $distance
                set far_x $cx
                set far_y $cy
            }
        }
        incr count
        set inst [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_leaf_buffer_$count"]
        $inst setLocation [expr {$far_x / $site_width * $site_width}] $far_y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_leaf_net_$count"]
        $output setSigType CLOCK
        foreach point $far {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $feed
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        puts [format "flow: clock net %s, %d sinks, slew %.1f ps: %d sinks moved to clock_leaf_buffer_%d on %s" \
            [$net getName] [llength $sinks] $worst [llength $far] $count [$feed getName]]
    }
    global_connect
    return $count
}
