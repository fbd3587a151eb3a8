# Lookup controller constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Main clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 833.3 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Stand in for the tree with its budget
# Until the tree is built, every sink takes the 200 ps insertion-delay budget of the controller, so the abstract's arcs carry it.
if {!$tree_built} {
    set_clock_latency 200 [get_clocks clk]
}

# Scan enable
# Hold scan_en at its mode's value. The layout flow leaves it free (SCAN_EN_FREE) so that shift paths are repaired too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Give scan_en four cycles in the layout flow. It switches only between shift and capture, which run at the
    # 100 MHz scan clock.
    set_multicycle_path -setup -end 4 -from [get_ports scan_en]
    set_multicycle_path -hold -end 3 -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the register-file derate to 10% because its view has a single corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Abstract views are written without a driving cell, which would otherwise be counted into every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(ABSTRACT_VIEW)] || !$::env(ABSTRACT_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Partition budgets
# The sender keeps 120 ps after the 25 ps setup uncertainty, so outputs take 833.3 - 25 - 120 = 688 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 270 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 688 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan outputs in functional mode
# scan_out carries only chain data, which nothing samples while scan_en is low.
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}
