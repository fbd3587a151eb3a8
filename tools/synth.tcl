# Synthesis of one level

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
puts "synth: $top into $out"

# Read cells then macros
# The standard cells go first because the first library sets the time unit (ps).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# Apply the cell lists
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(DONT_USE_EXCEPT)

# Keep registers as written
# The RTL check pairs netlist registers with the source by name, so none may be merged or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Gate register enables with the kit's clock gate
# Its test enable is tied here and joined to scan_en after the floorplan, with the scan flops.
unset_dont_use $::env(CLOCK_GATE_CELL)
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Read the RTL
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# Read the constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Map
synthesize -stages $out/stages
report_results

# Write the netlist and reports
write_netlist $out/1_synth.v
stat > $out/synth_stat.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
report_wns > $out/synth_wns.rpt
report_tns > $out/synth_tns.rpt
puts "synth: wrote $out/1_synth.v"
