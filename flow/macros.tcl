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

if {[info exists partition_stack]} {
    # Slice: partitions in one column between the west and east strips
    set remaining {}
    foreach master_name [lsort -unique $partition_stack] {
        dict set remaining $master_name [instances_of $master_name]
    }
    set y [snap_down [expr {$core_ly + $end_margin}] $core_ly $row_height]
    set slot 0
    foreach master_name $partition_stack {
        set inst [lindex [dict get $remaining $master_name] 0]
        dict set remaining $master_name [lrange [dict get $remaining $master_name] 1 end]
        lassign [master_size $inst] width height
        set x [snap_down [expr {$core_lx + $west_strip}] $core_lx $site_width]
        set orientation [expr {$slot in $mirrored_slots ? "MX" : "R0"}]
        put_macro $inst $x $y $orientation
        set y [expr {$y + $height + $channel}]
        set y [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-6) * $row_height}]
        incr slot
    }
}
