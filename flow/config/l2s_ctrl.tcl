# Lookup controller settings

# Floorplan
set core_width 250.0
set utilization 0.54
# The cells grow through the tree, hold repair and routing, so the core is sized for that growth too. A growth of
# 1.20 left 59.2% on the routed layout of run R2, and 1.33 left 51.5% on run R5.
set area_growth 1.26
set min_core_height 32.4
set core_margin 0.54

# Macros
set buffer_master fakeregfile_64x64
set macro_east_space 12.0

# Pins
# Per-bank buses go to the edge that faces their bank (banks 0 and 1 south, 2 and 3 north).
set per_bank_ports {
    bank_lk_hit_mask bank_lk_fill_mask bank_tr_valid bank_tr_hit bank_tr_ce bank_tr_ue bank_tr_row bank_tr_age
    bank_vb_valid bank_vb_read_ok bank_vb_error bank_vb_write bank_vb_partial bank_vb_way bank_tw_valid bank_tw_row
    bank_tw_flip bank_age_valid bank_age_mask bank_age_value bank_dc_valid bank_dc_write bank_dc_to_west
    bank_dc_line bank_dc_error bank_dc_groups bank_dc_way bank_dc_flip bank_dc_set bank_dc_id bank_init_done
    bank_err_ce bank_err_ue
}
# They keep to the west 100 um of those edges, above and below the banks' controller pins (4 to 64 um from a bank's
# west end), so that the slice's wires cross the 12 um channel between them without long jogs.
set per_bank_span 0-100
set pin_groups {
    {west  {clk rst_n scan_en scan_in* scan_out* west_*}}
    {east  {east_*}}
    {north {bank_fd_* bank_lk_valid bank_lk_set bank_lk_tag bank_lk_inst bank_lk_sectors bank_lk_rd_groups
            bank_lk_partial bank_lk_line bank_lk_id bank_tw_set bank_tw_flip_way bank_tw_flip_a bank_tw_flip_b
            bank_age_set bank_dc_flip_a bank_dc_flip_b}}
    {south {bank_vd_*}}
}
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5}

# Power grid
# Rows above the buffer macros are cut, since they are too short for taps.
set tap_halo {2 7}
set strap_pitch 5.4
set macro_straps 1

# Placement
set signal_layers M2-M6
set place_density 0.60

# Clock tree
# With 25 ps the tree builder spent its skew on the register inputs and hung the tag row's output registers on
# small leaves 45 to 55 ps after the mean arrival, from which the 688 ps output budget counts, and the routed
# controller missed by 11.2 ps on those ports. Within 15 ps it missed by 1.5 ps after the ECO.
set cts_max_skew 15

# Timing repair
# Hold the input port buffers through every setup repair after placement. The routing stage's repair took out the
# buffers of east_rd_credit and west_rsp_grant in run R6, which the electrical check then failed.
set keep_input_buffers 1
