# Slice settings

# Floorplan
# Partitions stack from south to north, banks 2 and 3 mirrored so that their controller-side pins face south.
set partition_stack {l2s_bank l2s_bank l2s_ctrl l2s_bank l2s_bank}
set mirrored_slots {3 4}
set macro_orientations {R0 MX}
set west_strip 40.0
set east_strip 25.0
set channel 12.0
set end_margin 9.0
set core_margin 0.54
set utilization 0.0
set area_growth 1.2

# Pins
set clock_pin_y 2.0
set pin_groups {
    {west  {clk_phase rst_n rst_axil_n axil_*} 1-36}
    {west  {xbar_*} 40-*}
    {south {scan_*} 1-150}
    {east  {mem_*}}
}
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}

# Power grid
set tap_halo {2 2}
set strap_pitch 10.8

# Placement
set signal_layers M2-M7
set place_density 0.60
