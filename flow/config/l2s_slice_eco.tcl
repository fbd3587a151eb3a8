# Slice ECO settings

# Time the stage on the open extractor's parasitics, which match sign-off's (flow/open_extract.tcl).
set eco_open_extraction 1

# Repair twice more after the ECO's own route, on extracted wires, sizing only, and aim 10 ps past each setup: on the
# open extractor's parasitics the ECO's first route took the worst setup from -4.7 to -66.1 ps, and one round of
# sizing left -18.7 ps (run E5).
set eco_second_repair 2
set eco_setup_margin 10

# Size the cells on the crossings' held nets until their paths keep 10 ps in hand and their loads stay 20 ps under
# the 320 ps slew limit (crossing_sizes.tcl). Widening their wires is left off (run E7).
set crossing_setup_margin 10
set crossing_slew_target 300

# Split clock leaf nets whose sinks see more than 55 ps at the slow corner: the clock slew limit is 60 ps at the
# typical corner, and on layout R17b a wire-bound leaf read 87.2 ps at the slow corner for 82.6 ps at the typical.
set clock_slew_target 55
# Clock bank 3 one buffer earlier: its clock pin was reached 41 ps after the controller's, and its crossings into
# the controller missed setup by up to 25.7 ps while those into it kept 39.1 ps (run E6; clock_leaves.tcl).
set clock_leaf_bypass {u_bank3/clk}

# Keep 5% of each slew limit in hand when repairing slew on the nets that repair may touch.
set eco_slew_margin 5

# Straighten the held crossings over a partition whose far loads see more than 300 ps: an end whose sideways run
# from the M7 wire passes 10 um gets its driver moved onto the wire, or a relay there in the loads' channel
# (crossing_relays.tcl).
set crossing_relay_run 10
set crossing_relay_span 100
set crossing_relay_slew 300
