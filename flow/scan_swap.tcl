# Scan flop swap

set input_db 3_pdn
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin
# SDFH has the same QN output, so no logic changes. The instance keeps its name, which the register checks pair on.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "flow: no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "flow: $swapped flops swapped to scan flops"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates it infers; scan_en must hold them open so that chains shift.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    if {[$test_pin getNet] eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
puts "flow: $opened clock gates opened by scan_en"
global_connect

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flow: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

save_stage 4_scan
