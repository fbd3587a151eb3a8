# Repeaters on crossings that global routing leads through the west strip

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $channel_buffer]
set edge_tolerance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]

# Find the stacked partitions and the channels between them
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $partition_stack} {
        set box [$inst getBBox]
        lappend stack [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set stack [lsort -integer -index 0 $stack]
set stack_west [lindex [lsort -integer [lmap part $stack { lindex $part 2 }]] 0]
set stack_east [lindex [lsort -integer [lmap part $stack { lindex $part 3 }]] end]
set row [lindex [$block getRows] 0]
set row_y [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set channel_centres {}
for {set k 0} {$k < [llength $stack] - 1} {incr k} {
    set centre [expr {([lindex $stack $k 1] + [lindex $stack [expr {$k + 1}] 0]) / 2}]
    lappend channel_centres [expr {$row_y + ($centre - $row_y) / $row_height * $row_height}]
}

# Channel that holds a point, or -1 outside every channel
proc channel_at {x y} {
    global stack stack_west stack_east edge_tolerance
    if {$x < $stack_west || $x > $stack_east} {
        return -1
    }
    for {set k 0} {$k < [llength $stack] - 1} {incr k} {
        if {$y >= [lindex $stack $k 1] - $edge_tolerance && $y <= [lindex $stack [expr {$k + 1}] 0] + $edge_tolerance} {
            return $k
        }
    }
    return -1
}

# Put a repeater in the loads' channel below or above the driver
# The crossing then drops straight down M7 over the partition between, and its sideways run to the loads, partition
# pins or the gates that join them, is made from the repeater. Left alone, such a net makes its run in the crowded
# west end of the controller's channel or round through the strip.
set added 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set through_strip 0
    foreach guide [$net getGuides] {
        if {[[$guide getBox] xMax] < $stack_west} {
            set through_strip 1
            break
        }
    }
    if {!$through_strip} continue
    set driver ""
    set loads {}
    set load_channels {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads $iterm
        lappend load_channels [channel_at $x $y]
    }
    set load_channels [lsort -unique $load_channels]
    if {$driver eq "" || [llength $load_channels] != 1 || $load_channels < 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_channel [channel_at $driver_x $driver_y]
    if {$driver_channel < 0 || $driver_channel == $load_channels} continue

    incr added
    set inst [odb::dbInst_create $block $buffer_master "crossing_buffer_$added"]
    $inst setLocation [expr {$driver_x / $site_width * $site_width}] [lindex $channel_centres $load_channels]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "crossing_net_$added"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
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
    $net setDoNotTouch $kept
    $output setDoNotTouch 1
}
global_connect
puts "flow: $added crossings led through the west strip get a repeater in their loads' channel"
