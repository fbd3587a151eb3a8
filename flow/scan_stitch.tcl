# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops and the chain ports
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    incr ports
}

set scan_out_buffer BUFx2_ASAP7_75t_R

# Drop the tie-off that drives a scan output
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Find the partitions
set next_port 0
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        lappend partitions [list [lindex [$inst getLocation] 1] $inst]
    }
}
if {[llength $partitions]} {
    source flow/scan_join.tcl
    return
}
set chains $ports
if {$chains <= 0 || [llength $flops] < $chains} {
    error "flow: [llength $flops] scan flops for $chains chains"
}

# Order the flops in a snake over horizontal bands
# Each chain then covers one band of the block, so its links stay short. Flops of one clock net stay together,
# so a chain crosses between clocks at most once.
set bands [expr {$chains * 2}]
set die [$block getDieArea]
set band_height [expr {double([$die yMax] - [$die yMin]) / $bands}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst [[[$inst findITerm CLK] getNet] getName]]
}
set ordered [lmap item [lsort -index 3 [lsort -integer -index 0 [lsort -real -index 1 $keyed]]] { lindex $item 2 }]

# Stitch
set per_chain [expr {int(ceil(double([llength $ordered]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$next_port + $chain}]
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    free_output $out

    # Give the port a buffer of its own where the last flop also drives logic
    if {[llength [$previous getITerms]] > 1} {
        set last [lindex $members end]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$port"]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_net_$port"]
        [$buffer findITerm Y] connect $previous
    }
    $out connect $previous
    puts "flow: chain $port has [llength $members] flops"
}
global_connect
