# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Soft blockage over a channel
# The placer would otherwise fill the pin channels with logic and choke their mouths; buffers may still go there.
proc soft_blockage {lx ly ux uy} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    $blockage setSoft
}

proc hard_blockage {lx ly ux uy} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}

if {[info exists data_master]} {
    # Bank: tag macro at the west end, data macros in facing pairs along the south edge
    # Pair each data macro with the one of the other sector group that holds the same columns
    # Both groups share the column's decode, merge and write-data logic, which then sits in their common channel.
    set keyed {}
    foreach inst [instances_of $data_master] {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        lappend keyed [list [lindex $numbers end] [lindex $numbers 0] $inst]
    }
    set data [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set tag [lindex [instances_of $tag_master] 0]
    if {[llength $data] % 2 != 0 || $tag eq ""} {
        error "flow: expected one $tag_master and pairs of $data_master, found [llength $data]"
    }
    lassign [master_size [lindex $data 0]] data_width data_height
    lassign [master_size $tag] tag_width tag_height
    set pairs [expr {[llength $data] / 2}]

    # Share the free width among the pin channels
    set free [expr {$core_ux - $core_lx - $macro_west_space - $tag_width - $macro_east_space \
        - $pairs * (2 * $data_width + $macro_back_gap)}]
    set channel [snap_down [expr {$free / $pairs}] 0 $site_width]
    puts [format "flow: %d data macro pairs, pin channels %.3f um" $pairs $channel]
    if {$channel < 4.0} {
        error "flow: pin channels of $channel um are too narrow, widen the core"
    }

    # Align the tag macro's top with the data row so that it faces the logic
    set x [snap_down [expr {$core_lx + $macro_west_space}] $core_lx $site_width]
    set tag_y [snap_down [expr {$core_ly + $data_height - $tag_height}] $core_ly $row_height]
    put_macro $tag $x $tag_y R0
    set x [expr {$x + $tag_width + $macro_back_gap}]
    set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]

    foreach {left right} $data {
        put_macro $left $x $core_ly MY
        set channel_lx [expr {$x + $data_width}]
        set x [expr {$channel_lx + $channel}]
        put_macro $right $x $core_ly R0
        if {$channel_blockage} {
            soft_blockage $channel_lx $core_ly $x [expr {$core_ly + $data_height}]
        }
        set x [expr {$x + $data_width + $macro_back_gap}]
        set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
    }
}

if {[info exists buffer_master]} {
    # Controller: buffer macros in facing pairs at the east end, flush with the south edge
    set buffers [instances_of $buffer_master]
    lassign [master_size [lindex $buffers 0]] buffer_width buffer_height
    set channel 4.32
    set pairs [expr {[llength $buffers] / 2}]
    set block_width [expr {$pairs * (2 * $buffer_width + $channel) + ($pairs - 1) * 0.54}]
    set x [snap_down [expr {$core_ux - $macro_east_space - $block_width}] $core_lx $site_width]
    set block_lx $x
    foreach {left right} $buffers {
        put_macro $left $x $core_ly MY
        set x [expr {$x + $buffer_width + $channel}]
        put_macro $right $x $core_ly R0
        set x [expr {$x + $buffer_width + 0.54}]
        set x [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
    }

    # Keep cells out of the channels and the tap halo above the macros
    # Rows there are cut for taps, and a cell left in them would have no tap in reach.
    hard_blockage [expr {$block_lx - 1.0}] $core_ly [expr {$x + 0.5}] \
        [expr {min($core_uy, $core_ly + $buffer_height + [lindex $tap_halo 1])}]
}

# Pins of a placed partition that lie off the slice's routing tracks
proc off_track_pins {inst direction} {
    set block [ord::get_db_block]
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne $direction} continue
        set grid [$block findTrackGrid $layer]
        lassign [$iterm getAvgXY] found x y
        if {$direction eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin lines step
            set value $y
        } else {
            lassign [$grid getGridPatternX 0] origin lines step
            set value $x
        }
        if {($value - $origin) % $step} {
            incr count
        }
    }
    return $count
}

# Move a partition by up to one track period so that the most pins lie on tracks
# A bank mirrored about x cannot have both its M4 and M6 pins on tracks. The place with the most pins on tracks is
# kept, and the routing stage moves the other layer's tracks along the bank.
proc put_on_tracks {inst period} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set steps [expr {round($period * $dbu)}]
    lassign [$inst getLocation] x0 y0
    $inst setPlacementStatus PLACED
    set best_x $x0
    set best [off_track_pins $inst VERTICAL]
    for {set dx 1} {$dx < $steps && $best} {incr dx} {
        $inst setLocation [expr {$x0 + $dx}] $y0
        set count [off_track_pins $inst VERTICAL]
        if {$count < $best} {
            set best $count
            set best_x [expr {$x0 + $dx}]
        }
    }
    set best_y $y0
    $inst setLocation $best_x $y0
    set best_rows [off_track_pins $inst HORIZONTAL]
    for {set dy 1} {$dy < $steps && $best_rows} {incr dy} {
        $inst setLocation $best_x [expr {$y0 + $dy}]
        set count [off_track_pins $inst HORIZONTAL]
        if {$count < $best_rows} {
            set best_rows $count
            set best_y [expr {$y0 + $dy}]
        }
    }
    $inst setLocation $best_x $best_y
    $inst setPlacementStatus FIRM
    puts [format "flow: %s moved to %.3f %.3f, %d pins off track" [$inst getName] \
        [expr {double($best_x) / $dbu}] [expr {double($best_y) / $dbu}] [expr {$best + $best_rows}]]
}

if {[info exists partition_stack]} {
    # Slice: partitions in one column between the west and east strips
    # Each partition starts one track period short of its place, so that the move onto the tracks keeps the
    # channels within their width.
    set remaining {}
    foreach master_name [lsort -unique $partition_stack] {
        dict set remaining $master_name [instances_of $master_name]
    }
    set y [expr {$core_ly + $end_margin}]
    set slot 0
    foreach master_name $partition_stack {
        set inst [lindex [dict get $remaining $master_name] 0]
        dict set remaining $master_name [lrange [dict get $remaining $master_name] 1 end]
        lassign [master_size $inst] width height
        set x [snap_down [expr {$core_lx + $west_strip - $track_period}] $core_lx $site_width]
        set orientation [expr {$slot in $mirrored_slots ? "MX" : "R0"}]
        put_macro $inst $x [expr {$y - $track_period}] $orientation
        put_on_tracks $inst $track_period
        set y [expr {double([[$inst getBBox] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron] + $channel}]
        incr slot
    }

    # Keep the placer out of a band beside each partition's west and east edges
    # About 1,100 pins line the west edge of a bank and the east edge of the controller, and their wires need the
    # room beside the edge to turn. With the strip's cells up to the edge the router could not part them. The band is
    # soft, because the row-end caps beside the partition lie in it.
    foreach inst [instances_of l2s_bank] {
        set box [$inst getBBox]
        soft_blockage [expr {double([$box xMin]) / $dbu - $pin_band}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
    foreach inst [instances_of l2s_ctrl] {
        set box [$inst getBBox]
        soft_blockage [expr {double([$box xMin]) / $dbu - $pin_band}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
        soft_blockage [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu + $pin_band}] [expr {double([$box yMax]) / $dbu}]
    }
}
