Slice: straightened crossings (E14 to E16, R21)
===============================================

The slice's whole sign-off run on layout R20 left 23 pins over the 320 ps slew
limit at SS, where layout R19 had left 12. Layout R20 was rebuilt on 12-23 from
commit 6644e30 and came out with the same ECO figures (-2.9 ps, TNS -4.6 ps,
hold +12.3 ps, 23 slew misses on the open extractor's parasitics), so the
trials below start from that rebuilt route.

Cause
-----

Nineteen of the 23 pins lie at the far end of a held crossing, a net from a
channel repeater across a partition on M7 to a partition pin or a repeater in
the next channel. The router puts such a net's M7 wire on a free track, which
lies up to 80 um from the driver and from the loads, so the net also carries a
sideways run at each end on M2 to M6. The far loads then see the resistance of
the whole M7 wire in front of their own run. From the route of R20 (driver-end
and far-end run, slew at the far load, SS):

.. list-table::
   :header-rows: 1

   * - Far load
     - Run at the driver
     - Run at the load
     - Slew
   * - ``u_bank3/ctrl_dc_id[0]``
     - 34.2 um
     - 29.0 um (28 um of M2)
     - 396.5 ps
   * - ``u_bank0/ctrl_tw_row[9]``
     - 40.6 um
     - 25.1 um
     - 396.2 ps
   * - ``u_bank3/ctrl_dc_id[10]``
     - 77.7 um
     - 15.5 um
     - 387.9 ps
   * - ``u_bank0/ctrl_tw_row[81]``
     - 24.2 um
     - 50.6 um
     - 379.9 ps
   * - ``channel_buffer_3523/A`` (bank 3 into the controller)
     - 35.6 um
     - 36.2 um
     - 343.4 ps

The other four are ``u_ctrl/scan_out[9]`` and the repair buffer that it drives
(352.0 ps, the controller's own output transition into a 3 um net), and two
held nets that run through the west strip on M3 and M5 without M7
(``crossing_buffer_15/A`` 326.5 ps, ``crossing_buffer_188/A`` 321.8 ps).

Fix
---

The slice's ECO now straightens a held crossing over a partition whose far
loads see more than 300 ps after the route (``flow/crossing_relays.tcl``). It
reads the x of the net's longest M7 segment, moves the driving repeater onto
that x when its run there passes 10 um and its own input is not a held net, and
puts a relay on that x in the loads' channel when their run passes 10 um. The
held net is then a straight M7 drop, and both sideways runs hang on nets that
repair may buffer and size. The relay is a load of the held net, so the sizing
of the crossings' cells (``crossing_sizes.tcl``) takes it in.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change on R20's route
     - Result (open extractor)
   * - E14
     - every held crossing over a partition (4,685 nets, 874 drivers moved,
       1,095 relays)
     - -92.5 ps after the first repair on estimated wires; the first route of
       9,256 nets ended with 46 violations, and the run was stopped
   * - E15
     - the crossings whose far loads see more than 300 ps (280 nets, 79
       drivers moved, 96 relays)
     - -1.8 ps, TNS -2.4 ps, hold +12.8 ps, no router violation, 6 pins over the
       slew limit (worst 352.0 ps at ``u_ctrl/scan_out[9]``)
   * - E16
     - E15, and the same again in each repair round after the ECO's route (49
       more nets, 8 drivers moved, 10 relays in the first round;
       ``crossing-relays-rounds.patch``)
     - the first round's route stood at 379 M7 shorts, and the run was stopped

E15 is the flow. Its six pins are the two of ``u_ctrl/scan_out[9]``, the two
held nets through the west strip, and two held crossings whose far loads saw
less than 300 ps before the ECO and more after its route
(``channel_buffer_3712/A`` 339.5 ps, ``u_bank0/ctrl_fd_data[17]`` 339.0 ps).
Straightening those in the rounds after the route (E16) did not route.

Build R21
---------

R21 is the build of commit e8d7396 from a clean build folder, four threads. The
partitions came out byte for byte as R20, and the slice's ECO repeated E15's
figures exactly. The slice's whole sign-off run on R21 (``signoff run
signoff/l2s_slice.toml -j 14 --record``, alone on the machine from 12-24 01:25,
``l2s_slice-signoff-r21.txt``) reads:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 7224 s
           fail slew/func/SS: 6 pins over; worst u_ctrl/scan_out[9] 0.352 ns (at most 0.32), wire39933/A 0.352 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst channel_buffer_3712/A 0.3363 ns (at most 0.32), u_bank0/ctrl_fd_data[17] 0.3354 ns (at most 0.3199)
           fail slew/func/FF: 3 pins over; worst channel_buffer_3712/A 0.3359 ns (at most 0.32), u_bank0/ctrl_fd_data[17] 0.3335 ns (at most 0.3199)
   PASS  slack        36 of 36 items passed, 7233 s

Setup meets at every corner, +0.2 ps at SS (``xbar_req_wstrb[0]`` into
``u_request.gaps_owed[1]``; bank 0's tag row 4 into the controller +3.1 ps),
+97.0 ps at TT and +147.7 ps at FF, and hold meets with +29.9, +19.2 and
+12.8 ps. The shift mode reads the same slew pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stated on R19
     - R20
     - R21
   * - Pins over the slew limit at SS (sign-off)
     - 12, worst 392.4 ps
     - 23, worst 396.2 ps
     - 6, worst 352.0 ps
   * - Pins over at TT, FF
     - 10, 10
     - 19, 16
     - 3, 3
   * - Slice setup at SS (sign-off)
     - -8.3 ps
     - -3.0 ps
     - +0.2 ps
   * - Flat setup at SS in ``func``
     - -14.3 ps
     - -2.8 ps
     - +2.3 ps
   * - Flat insertion on ``clk``
     - 636.6 ps
     - 618.3 ps
     - 620.4 ps
   * - Flat skew
     - 169.3 ps
     - 144.0 ps
     - 144.3 ps
   * - Partition clock ports, latest
     - 400.8 ps
     - 387.8 ps
     - 390.2 ps
   * - Controller's latest sink behind its port
     - 230.2 ps
     - 221.9 ps
     - 221.9 ps

The flat clock figures moved by up to 2.4 ps from R20, since the ECO's route
of the straightened crossings also rerouted clock wires, and every one stays
below its R19 figure. The remaining slew misses are the controller's own output
transition at ``scan_out[9]``, two crossings that reach the slew target only
after the ECO's route, and two held nets through the west strip, none of which
the straightening covers.
