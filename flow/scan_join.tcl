# Slice chains joined with the partitions' chains

# Count the flops on each partition chain
# A partition stitches its flops into equal chains, so its routed netlist gives the length of each.
set views_dir [file dirname $level_dir]
set partition_chains {}
set chain_list {}
foreach item [lsort -integer -index 0 $partitions] {
    set inst [lindex $item 1]
    set master_name [[$inst getMaster] getName]
    set count 0
    while {[$inst findITerm "scan_in\[$count\]"] ne "NULL"} {
        incr count
    }
    if {![dict exists $partition_chains $master_name]} {
        set netlist [open $views_dir/$master_name/final.v]
        set flop_count [regexp -all -line {^\s*SDFH\w+\s} [read $netlist]]
        close $netlist
        dict set partition_chains $master_name [expr {int(ceil(double($flop_count) / $count))}]
        puts "flow: $master_name has $flop_count scan flops on $count chains"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend chain_list [dict create inst $inst inner $k length [dict get $partition_chains $master_name]]
    }
}
set own_ports [expr {$ports - [llength $chain_list]}]
if {$own_ports < 0} {
    error "flow: [llength $chain_list] partition chains for $ports scan ports"
}

# Size the slice's segments
# Slice flops lead the short partition chains and fill the remaining ports, so that every chain but the longer
# partition ones comes out of one length.
set own_flops [llength $flops]
set short_chains $chain_list
while 1 {
    set sum $own_flops
    foreach chain $short_chains {
        incr sum [dict get $chain length]
    }
    set target [expr {double($sum) / ([llength $short_chains] + $own_ports)}]
    set kept [lmap chain $short_chains { expr {[dict get $chain length] < $target ? $chain : [continue]} }]
    if {[llength $kept] == [llength $short_chains]} break
    set short_chains $kept
}
puts [format "flow: %d slice flops, chains of %.0f flops beside the longer partition chains" $own_flops $target]

# Give each chain its port and anchor
# Partition chains keep the ports of stack order and anchor at their scan input. Chains of slice flops alone
# take the last ports and anchors spread over the height.
set die [$block getDieArea]
set chains {}
set port 0
foreach chain $chain_list {
    set inst [dict get $chain inst]
    set pin [$inst findITerm "scan_in\[[dict get $chain inner]\]"]
    set segment 0
    if {[dict get $chain length] < $target} {
        set segment [expr {$target - [dict get $chain length]}]
    }
    lappend chains [dict merge $chain [dict create port $port anchor [lindex [$pin getAvgXY] 2] segment $segment]]
    incr port
}
for {set k 0} {$k < $own_ports} {incr k} {
    set anchor [expr {[$die yMin] + ($k + 0.5) * ([$die yMax] - [$die yMin]) / $own_ports}]
    lappend chains [dict create inst "" port $port anchor $anchor segment $target]
    incr port
}
set chains [lsort -command {apply {{a b} {expr {[dict get $a anchor] < [dict get $b anchor] ? -1 : 1}}}} $chains]

# Order the slice flops by clock net, then in a snake over horizontal bands
# Flops behind one clock gate share their clock path down to the gate, so a link between them needs no hold cell.
# Most slice flops sit behind gates of a few dozen flops each, and the gates are taken from south to north.
set bands [expr {2 * [llength $chains]}]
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
# A segment is cut at a running total, so the lengths add up to the flop count.
set taken 0
set planned 0.0
foreach chain $chains {
    set planned [expr {$planned + [dict get $chain segment]}]
    set end [expr {$chain eq [lindex $chains end] ? [llength $ordered] : round($planned)}]
    set members [lrange $ordered $taken [expr {$end - 1}]]
    set taken [expr {max($taken, $end)}]
    set port [dict get $chain port]
    set inst [dict get $chain inst]

    # Keep a synchronizer's first stage off the end of a chain, where its output would reach the scan port
    if {$inst eq "" && [llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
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
    set length [llength $members]
    if {$inst ne ""} {
        set inner [dict get $chain inner]
        set in_pin [$inst findITerm "scan_in\[$inner\]"]
        set tie [$in_pin getNet]
        $in_pin disconnect
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
        }
        $in_pin connect $previous
        set out_pin [$inst findITerm "scan_out\[$inner\]"]
        set previous [$out_pin getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]_$inner"]
            $out_pin connect $previous
        }
        incr length [dict get $chain length]
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    free_output $out
    $out connect $previous
    puts [format "flow: chain %d has %d slice flops%s, %d in all" $port [llength $members] \
        [expr {$inst eq "" ? "" : " and [$inst getName] chain [dict get $chain inner]"}] $length]
}
if {$taken != [llength $ordered]} {
    error "flow: $taken of [llength $ordered] slice flops stitched"
}
