# Placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# Unconstrained endpoints
# The setup check also lists ends that only a bound on an asynchronous input times, so those are taken out here.
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
foreach line [split $setup_text "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Warning:*" $pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend unconstrained $pin_name
}
if {[llength $unconstrained]} {
    puts "check: [llength $unconstrained] unconstrained endpoints FAIL: [lrange $unconstrained 0 9]"
    incr faults
} else {
    puts "check: unconstrained endpoints PASS"
}

# Macros: placed, fixed, inside the core, in an allowed orientation, apart
# SRAM pins sit on one vertical edge, so only R0 and MY keep them reachable.
if {![info exists macro_orientations]} {
    set macro_orientations {R0 MY}
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set bad {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend bad "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad "overlaps [$other getName]"
        }
    }
    lappend macros $inst
    if {[llength $bad]} {
        puts "check: macro $name: [join $bad {, }]"
        incr faults
    }
}
puts "check: [llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net's grid whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies} {
    puts "check: $open_supplies unconnected supply pins FAIL"
    incr faults
}
# Before legalization cells sit off the rails, so only the grid itself is checked.
set grid_check [expr {[info exists placement_legal] && $placement_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
        puts "check: grid of $net FAIL: $message"
        incr faults
    } else {
        puts "check: grid of $net PASS"
    }
}

if {$faults} {
    error "check: $faults placement checks failed"
}
