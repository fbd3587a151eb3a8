# Slice constraints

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

# AXI4-Lite clock
# The divider's clock gate passes every second pulse of clk. In shift mode scan_en holds the gate open, so the AXI
# domain shifts at the scan clock.
set axil_gate [get_pins -hierarchical *axil*/GCLK]
if {$mode eq "shift"} {
    create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 1 $axil_gate
} else {
    create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} $axil_gate
}
set_clock_uncertainty -setup 25 [get_clocks {clk clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axil}]

# Stand in for the tree with its budgets
# Until the tree is built, every register of the slice takes the planned arrival of 540 ps (300 ps to a partition's
# clock port plus the bank's 240 ps). The partitions' views carry their own insertion delay (bank 240 ps, controller
# 200 ps), so their clock ports stand at 300 ps and 340 ps.
if {!$tree_built} {
    set_clock_latency 540 [get_clocks {clk clk_axil}]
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

# Drivers and loads
if {![info exists ::env(ABSTRACT_VIEW)] || !$::env(ABSTRACT_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival clk_axil]

# Crossbar ports and clk_phase, which travels with them from the spine
set_input_delay {*}$outside -max 415 [get_ports {xbar_* clk_phase} -filter "direction == input"]
set_input_delay {*}$outside -min 20 [get_ports {xbar_* clk_phase} -filter "direction == input"]
set_output_delay {*}$outside -max 415 [get_ports xbar_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports xbar_* -filter "direction == output"]

# Memory side
set_input_delay {*}$outside -max 335 [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$outside -min 20 [get_ports mem_* -filter "direction == input"]
set_output_delay {*}$outside -max 335 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports mem_* -filter "direction == output"]

# AXI4-Lite
set_input_delay {*}$axil_outside -max 750 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$axil_outside -min 20 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$axil_outside -max 750 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$axil_outside -min 0 [get_ports axil_* -filter "direction == output"]

# Scan ports
# Chains shift at 100 MHz and get a fifth of that period outside the slice. In functional mode scan_en takes the
# crossbar's budget, and scan_out carries only chain data, which nothing samples while scan_en is low.
if {$mode eq "shift"} {
    set scan_budget 2000
} else {
    set scan_budget 415
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}

# Scan inputs in functional mode
# scan_in reaches only scan inputs of flops, here and inside the partitions, whose views time it whatever scan_en
# holds. Nothing captures it while scan_en is low, so it gets four cycles to cross the die.
if {$mode eq "func"} {
    set_multicycle_path -setup -end 4 -from [get_ports scan_in*]
    set_multicycle_path -hold -end 3 -from [get_ports scan_in*]
}

# Asynchronous resets
# rst_n and rst_axil_n are asynchronous at the pins and enter two-flop synchronizers. Their paths are bounded to one
# clk period instead of timed against a clock edge, and carry no hold check.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {rst_n rst_axil_n}]
set_false_path -hold -from [get_ports {rst_n rst_axil_n}]
