# Slice chains beside the partitions' chains

# Find the ports of the slice's own chains
# Each partition chain is wired to scan ports of its own in the RTL, through input buffers where the placement put
# them. The ports of the slice's own chains reach nothing yet.
set own_ports {}
for {set port 0} {$port < $ports} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend own_ports $port
    }
}
puts "flow: [expr {$ports - [llength $own_ports]}] scan ports carry partition chains, [llength $own_ports] take slice flops"
if {[llength $own_ports] == 0 || [llength $flops] < [llength $own_ports]} {
    error "flow: [llength $flops] slice flops for [llength $own_ports] chains"
}

# Order the slice flops by clock net, then in a snake over horizontal bands
# Flops behind one clock gate share their clock path down to the gate, so a link between them needs no hold cell.
# Each chain then covers about one band of the die, and the gates are taken from south to north.
set die [$block getDieArea]
set bands [expr {2 * [llength $own_ports]}]
set band_height [expr {double([$die yMax] - [$die yMin]) / $bands}]
set group_sum {}
set group_count {}
foreach inst $flops {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict incr group_count $clock_net
    dict incr group_sum $clock_net [lindex [$inst getLocation] 1]
}
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    set group_y [expr {double([dict get $group_sum $clock_net]) / [dict get $group_count $clock_net]}]
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    lappend keyed [list $group_y $clock_net $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set keyed [lsort -real -index 3 $keyed]
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set ordered [lmap item [lsort -real -index 0 $keyed] { lindex $item 4 }]

# Stitch
# A chain is cut at a running total, so the lengths differ by one flop at most.
set taken 0
set count [llength $own_ports]
for {set k 0} {$k < $count} {incr k} {
    set port [lindex $own_ports $k]
    set end [expr {($k + 1) * [llength $ordered] / $count}]
    set members [lrange $ordered $taken [expr {$end - 1}]]
    set taken $end

    # Keep a synchronizer's first stage off the end of a chain, where its output would reach the scan port
    if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    free_output $out

    # Give the port a buffer of its own where the last flop also drives logic
    if {[llength [$previous getITerms]] > 1} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$port"]
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_net_$port"]
        [$buffer findITerm Y] connect $previous
    }
    $out connect $previous
    puts [format "flow: chain %d has %d flops" $port [llength $members]]
}
if {$taken != [llength $ordered]} {
    error "flow: $taken of [llength $ordered] slice flops stitched"
}
global_connect
