# Repeaters in the channels between partitions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $channel_buffer]
set edge_tolerance [expr {round(0.2 * $dbu)}]

# Find the channels between the stacked partitions
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend stack [list [$box yMin] [$box yMax] $inst]
    }
}
set stack [lsort -integer -index 0 $stack]
set row [lindex [$block getRows] 0]
set row_y [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set channel_centres {}
for {set k 0} {$k < [llength $stack] - 1} {incr k} {
    set centre [expr {([lindex $stack $k 1] + [lindex $stack [expr {$k + 1}] 0]) / 2}]
    lappend channel_centres [expr {$row_y + ($centre - $row_y) / $row_height * $row_height}]
}

# Channel of a pin, or -1 for one in a strip or on a west or east edge
proc pin_channel {iterm} {
    global stack channel_centres edge_tolerance
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set k [lsearch -index 2 $stack $inst]
        if {abs($y - [$box yMax]) < $edge_tolerance && $k < [llength $channel_centres]} {
            return $k
        }
        if {abs($y - [$box yMin]) < $edge_tolerance && $k > 0} {
            return [expr {$k - 1}]
        }
        return -1
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set k 0} {$k < [llength $channel_centres]} {incr k} {
        if {$y > [lindex $stack $k 1] && $y < [lindex $stack [expr {$k + 1}] 0]} {
            return $k
        }
    }
    return -1
}

proc signal_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend found $iterm
    }
    return $found
}

# A net between partition pins in the channels, with at most the one gate that joins them
proc partition_net {net {gate ""}} {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    set edge_pins 0
    foreach iterm [signal_iterms $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[pin_channel $iterm] < 0} {
                return 0
            }
            incr edge_pins
        } elseif {$gate ne "" && $inst ne $gate} {
            return 0
        }
    }
    return $edge_pins
}

# Move the gates that join partition buses into the channel of the pin they drive
# Such a gate belongs beside the pins it joins. Left to the placer it can land in a strip, and its wires then
# cross a partition where only M7 is free, which runs north and south.
set moved 0
set channel_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set channel -1
    set xs {}
    set own 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![partition_net $net $inst]} {
            set own 0
            break
        }
        foreach other [signal_iterms $net] {
            if {![[[$other getInst] getMaster] isBlock]} continue
            lappend xs [lindex [$other getAvgXY] 1]
            if {[$iterm isOutputSignal]} {
                set channel [pin_channel $other]
            }
        }
    }
    if {!$own || $channel < 0 || ![llength $xs]} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set x [expr {$x / $site_width * $site_width}]
    $inst setLocation $x [lindex $channel_centres $channel]
    $inst setPlacementStatus FIRM
    lappend channel_cells $inst
    incr moved
}
puts "flow: $moved gates moved into the channels"

# Buffer the partition outputs whose loads lie beyond the next partition
# The first buffer sits in the channel at the driving pin, and one more in each channel that the net passes, so
# that no unbuffered wire spans more than one partition. The wire between two channels can only run on M7 over
# the partition, where no buffer fits, so repair must leave it whole.
proc add_buffer {net x channel loads} {
    global block buffer_master channel_centres buffer_count channel_cells
    incr buffer_count
    set name "channel_buffer_$buffer_count"
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation $x [lindex $channel_centres $channel]
    $inst setPlacementStatus FIRM
    lappend channel_cells $inst
    set output [odb::dbNet_create $block "channel_net_$buffer_count"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $output
}

set buffer_count 0
set nets {}
foreach net [$block getNets] {
    if {[partition_net $net]} {
        lappend nets $net
    }
}
foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [signal_iterms $net] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list [pin_channel $iterm] $iterm]
        }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    if {[lsearch -index 0 $loads -1] >= 0} continue
    set home [pin_channel $driver]
    set x [lindex [$driver getAvgXY] 1]
    foreach step {1 -1} {
        set feed $net
        set channel $home
        while 1 {
            set beyond {}
            foreach item $loads {
                if {([lindex $item 0] - $channel) * $step > 0} {
                    lappend beyond [lindex $item 1]
                }
            }
            if {![llength $beyond]} break

            # Make the sideways run in the driver's channel where it costs least
            # The channels beside the controller carry the runs of two banks each. A bank at the end of the stack
            # makes its run in its own channel, and so does a broadcast that already runs there to a near load.
            # Otherwise the buffer stays at the driver, and the run is made at the far end.
            set outer [expr {$home == 0 || $home == [llength $channel_centres] - 1}]
            set near_load [expr {[lsearch -index 0 $loads $home] >= 0}]
            if {$channel == $home && ($outer || $near_load)} {
                set x [lindex [lsort -integer [lmap iterm $beyond { lindex [$iterm getAvgXY] 1 }]] [expr {[llength $beyond] / 2}]]
            }
            set x [expr {$x / $site_width * $site_width}]
            set feed [add_buffer $feed $x $channel $beyond]
            incr channel $step
        }
    }
}
for {set k 1} {$k <= $buffer_count} {incr k} {
    set_dont_touch [get_nets channel_net_$k]
}
global_connect
puts "flow: $buffer_count channel buffers on [llength $nets] nets between partitions"

# Let the legalizer move the channel cells once global placement is done
proc release_channel_cells {} {
    foreach inst $::channel_cells {
        $inst setPlacementStatus PLACED
    }
}
