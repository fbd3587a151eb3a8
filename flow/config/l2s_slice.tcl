# Slice settings

# Floorplan
# Partitions stack from south to north, banks 2 and 3 mirrored so that their controller-side pins face south.
set partition_stack {l2s_bank l2s_bank l2s_ctrl l2s_bank l2s_bank}
set mirrored_slots {3 4}
set macro_orientations {R0 MX}
set west_strip 102.0
set east_strip 55.0
set channel 12.0
set track_period 0.192
set pin_band 8.0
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
    {east  {mem_*} 259-559}
}
# The data buses of the crossbar spread over the whole west edge in bit order, 48 um a part, so that the response
# buffer and the write slots spread along the strip instead of gathering at the controller's height.
set spread_buses {
    {west {xbar_rsp_data xbar_req_wdata xbar_req_wstrb} 40 808 16}
}
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}

# Power grid
set tap_halo {2 2}
set strap_pitch 10.8

# Placement
# Estimates take M6 and M7 for signal wires, because the buses between partitions can only run on M7 over them.
set signal_layers M2-M7
set signal_wire_layers {M6 M7}
set place_density 0.45
# Legalization keeps one site free on each side of a cell, for the wires of the repair and hold buffers that gather
# at the partitions' west pins.
set cell_padding 1
set channel_buffer BUFx4_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L
set global_route_timing 1

# Repair
# Nets over the partitions are repaired for timing and limits only, not against crosstalk, which no limit asks for.
set noise_repair 0

# Clock tree
# Clock wires keep to M4 and above, whose resistance is that of the M5 value that the tree is built against, so
# that the branches to the partitions stay balanced at both corners once routed.
set clock_layers M4-M7

# Routing
# Global routing may end with a few gcells over, and the detailed router is left to clear them.
set route_overflow_allowed 1
# Crossings that global routing leads through the west strip get a repeater in their loads' channel.
set crossing_buffers 1
# Half the vertical tracks of a 30 um band west of each partition are held back from global routing.
set edge_band {30.0 0.5 {M3 M5 M7}}
set shifted_track_layer M6
