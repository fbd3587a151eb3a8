# Straighten the held crossings over the partitions
# A held net between two channels runs on M7 over the partition between them, on the track that the router found
# free, which may lie tens of microns from its driver and its loads. The sideways runs at both ends, on M2 to M6,
# then hang on the ends of that M7 wire, and at the far loads the slew broke the 320 ps limit (layout R20: 23 pins,
# up to 396 ps). Each such net gets its driver moved onto the x of its M7 wire, where the driver's own input net
# is free to repair, and a relay on that x in the loads' channel, which drives the far run on a net of its own.
# Both ends are left alone where their sideways run is short, and so are the nets whose far loads keep clear of the
# slew target: done on all 4,685 crossings of layout R20, the change rerouted 9,256 nets, and the router left 46
# violations (run E14).
#
# Settings (the level's ECO settings): crossing_relay_run, the longest sideways run in um that an end keeps;
# crossing_relay_span, the shortest M7 wire in um that counts as a crossing; crossing_relay_slew, the slew in ps at
# the far loads above which a crossing is straightened; channel_buffer, the relay's cell.

# Longest vertical M7 segment of a routed net, as {x y_start y_end}, or an empty list
proc crossing_m7_segment {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set best {}
    set best_length 0
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set previous {}
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {$layer eq "M7" && [llength $previous] && [lindex $previous 0] == [lindex $point 0]} {
            set length [expr {abs([lindex $point 1] - [lindex $previous 1])}]
            if {$length > $best_length} {
                set best_length $length
                set best [list [lindex $point 0] [lindex $previous 1] [lindex $point 1]]
            }
        }
        set previous $point
    }
    return $best
}

set crossing_relay_count 0

proc crossing_is_held {net} {
    set name [$net getName]
    return [expr {[string match channel_net_* $name] || [string match crossing_net_* $name]}]
}

proc straighten_crossings {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set run [expr {round($::crossing_relay_run * $dbu)}]
    set span [expr {round($::crossing_relay_span * $dbu)}]
    set relay_master [[ord::get_db] findMaster $::channel_buffer]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set moved 0
    set relays 0

    # Take the nets first, since relays add nets
    set crossings {}
    foreach net [$block getNets] {
        if {![crossing_is_held $net]} continue
        set segment [crossing_m7_segment $net]
        if {![llength $segment]} continue
        lassign $segment x y_start y_end
        if {abs($y_end - $y_start) < $span} continue
        set worst_slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst_slew [expr {max($worst_slew, $slew)}]
            }
        }
        if {$worst_slew <= $::crossing_relay_slew} continue
        lappend crossings [list $net $x [expr {min($y_start, $y_end)}] [expr {max($y_start, $y_end)}]]
    }

    foreach crossing $crossings {
        lassign $crossing net x y_low y_high
        set x [expr {$x / $site_width * $site_width}]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set driver_low [expr {abs($driver_y - $y_low) < abs($driver_y - $y_high)}]

        # Move the driver onto the wire, unless it is a partition pin or its own input is a held net
        set inst [$driver getInst]
        if {abs($driver_x - $x) > $run && ![[$inst getMaster] isBlock]} {
            set input_held 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [crossing_is_held [$iterm getNet]]} {
                    set input_held 1
                }
            }
            if {!$input_held} {
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation $x $inst_y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }

        # Relay the far loads from the wire's end in their channel
        set far {}
        set far_run 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found load_x load_y
            set load_low [expr {abs($load_y - $y_low) < abs($load_y - $y_high)}]
            if {$load_low == $driver_low} continue
            lappend far $iterm
            set far_run [expr {max($far_run, abs($load_x - $x))}]
        }
        if {![llength $far] || $far_run <= $run} continue
        incr relays
        incr ::crossing_relay_count
        set relay [odb::dbInst_create $block $relay_master "crossing_relay_$::crossing_relay_count"]
        set inside [expr {2 * $dbu}]
        $relay setLocation $x [expr {$driver_low ? $y_high + $inside : $y_low - $inside}]
        $relay setPlacementStatus PLACED
        set output [odb::dbNet_create $block "crossing_relay_net_$::crossing_relay_count"]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        foreach iterm [$relay getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        $net setDoNotTouch $kept
    }
    global_connect
    puts "flow: [llength $crossings] held crossings over a partition past the slew target, $moved drivers moved onto their M7 wire, $relays relays in the far channel"
    return [list $moved $relays]
}
