# Pin placement by interface

set block [ord::get_db_block]
set edge_names {west left east right north top south bottom}

proc bus_width {name} {
    set widest 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            set widest [expr {max($widest, $index + 1)}]
        }
    }
    return $widest
}

# Group the ports by edge
# A spread bus takes its bits in order over equal parts of an edge span, so that the logic behind it spreads too.
set ports {}
set widths {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name eq "clk"} continue
    regexp {^([^\[]+)} $name -> base
    set edge ""
    if {[info exists spread_buses] && [regexp {\[(\d+)\]$} $name -> bit]} {
        foreach spread $spread_buses {
            lassign $spread side buses low high regions
            if {$base ni $buses} continue
            if {![dict exists $widths $base]} {
                dict set widths $base [bus_width $base]
            }
            set step [expr {($high - $low) / double($regions)}]
            set region [expr {$bit * $regions / [dict get $widths $base]}]
            set edge [list $side [format "%.2f-%.2f" [expr {$low + $region * $step}] [expr {$low + ($region + 1) * $step}]]]
        }
    }
    if {$edge eq "" && [info exists per_bank_ports] && $base in $per_bank_ports} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        set width [bus_width $base]
        set bank [expr {$width >= 4 ? $index / ($width / 4) : $index}]
        set span [expr {[info exists per_bank_span] ? $per_bank_span : ""}]
        set edge [list [expr {$bank < 2 ? "south" : "north"}] $span]
        unset index
    } elseif {$edge eq ""} {
        foreach group $pin_groups {
            lassign $group side patterns span
            foreach pattern $patterns {
                if {[string match $pattern $base] || [string match $pattern $name]} {
                    set edge [list $side $span]
                    break
                }
            }
            if {$edge ne ""} break
        }
    }
    if {$edge eq ""} {
        error "flow: port $name has no edge"
    }
    dict lappend ports $edge $name
}

# Fix the clock pin
# A partition takes its clock at mid-height on the west edge, the top at its south-west corner.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
if {![info exists clock_pin_y]} {
    set clock_pin_y [expr {($die_ly + $die_uy) / 2.0}]
}
place_pin -pin_name clk -layer [lindex $hor_pin_layers 0] -location [list 0 $clock_pin_y] -force_to_die_boundary

# Constrain each group to its edge
dict for {edge names} $ports {
    lassign $edge side span
    if {$span eq ""} {
        set span *
    }
    set region "[dict get $edge_names $side]:$span"
    puts "flow: [llength $names] pins on the $side edge ($region)"
    set_io_pin_constraint -pin_names $names -region $region
}

# Place the pins
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers -min_distance 1 -min_distance_in_tracks \
    -corner_avoidance 1.0
