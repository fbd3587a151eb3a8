# Settings after placement

# Clock tree
# SLVT buffers and gates keep the bank's insertion inside its 240 ps budget at the slow corner; with LVT and the
# smallest RVT gate it was 249 ps.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_gate_cell ICGx2_ASAP7_75t_SL
# A level may bound the skew more tightly in its own settings.
if {![info exists cts_max_skew]} {
    set cts_max_skew 25
}

# Hold
# The margin is the 6 ps that hold inside a partition loses in flat timing, and 4 ps for the gap between this
# flow's extraction and sign-off's, which was under 3 ps on the first routed bank.
set sram_delay_cell HB3xp67_ASAP7_75t_R
set hold_margin 10

# Fill
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
