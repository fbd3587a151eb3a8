Slice clock leaves and port feed
================================

Runs of ``l2s_slice`` on 2026-12-23. R19b is a rebuild of every level from an
empty build folder with the flow of 990609e; it repeats R19 to the tenth of a
picosecond at every stage, in the flat check and in the ECO's figures. Trials
E8 to E12 rerun the ECO and final stages on R19b's route; T7 to T9 rerun the
slice from its clock tree stage. Flat figures come from ``make
check-flat-timing`` at SS in ``func``, port register skew from ``signoff run
--only clocks``.

ECO trials
----------

E8 feeds the far group of a split clock leaf from the net that feeds the
leaf's buffer, so the group keeps the leaf's depth. E9 adds the earlier clock
of ``u_clock_reset.main_reset_mem_q`` (563.6 ps instead of 589 ps). E10 adds
the channel buffers on held crossing nets whose loads stay over the slew
target. E11 and E12 also move ``u_memory.link_up`` ahead of its leaf buffer,
E12 on top of E10; both ended their ECO worse than E10 and were stopped before
their final stage, so that register is left on its leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19b
     - E8
     - E9
     - E10
     - E11
     - E12
   * - ECO WNS / TNS (ps)
     - -8.3 / -22.0
     - -8.0 / -31.9
     - -16.3 / -32.5
     - -7.9 / -29.1
     - -8.1 / -40.9
     - -9.2 / -45.5
   * - ECO slew misses
     - 12
     - 13
     - 14
     - 11
     - 15
     - 11
   * - Flat setup WNS / TNS (ps)
     - -14.3 / -55.4
     - -14.1 / -58.7
     - -16.0 / -45.0
     - -7.2 / -17.8
     - not run
     - not run
   * - Flat insertion, skew (ps)
     - 636.6, 169.3
     - 617.7, 150.7
     - 616.0, 150.4
     - 615.5, 150.0
     - 
     - 
   * - Port register skew at SS (ps, limit 41.7)
     - 57.7 (R19)
     - 39.2
     - not run
     - not run
     - 
     - 

In E9 the memory-side outputs launched by the reset copy moved from -14.3,
-12.2 and -9.8 ps to -5.1, +23.8 and +26.0 ps, while ``mem_link_up`` from
``u_memory.link_up`` went from -5.7 to -14.8 ps and bank 3's crossing into the
controller read -16.0 ps. E10 ends on bank 0's tag row 42 into the controller
(-7.2 ps). Hold meets in every flat session of E8 to E10 (+10.8 ps at FF,
+25.4 ps at SS).

Port feed
---------

T7 to T9 take the partition clock ports off the tree builder's sinks and feed
them from a trunk of their own: a root buffer at the clock pin, a spine of
BUFx12f every 120 um, 40 um west of the partitions, to the controller's
height, two arms south and north, a buffer by each pin, and BUFx4 pads in
front of the early pins (``port-feed.patch``). T7 ran it on the flow's clock
layers (M4 to M7), T8 held the trunk-level clock nets to M6 and M7, and T9 put
the wide rule on M4 to M7 as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19b
     - T7
     - T8
     - T9
   * - Ports at the tree stage (ps, placement estimates)
     - 297.5 to 313.4
     - 329.0 to 342.2
     - 309.6 to 316.4
     - 329.0 to 342.2
   * - Hold cells at the tree stage
     - 2,414
     - 3,606
     - 3,053
     - 3,606
   * - Detailed route
     - 0 violations
     - 0 violations
     - 1,605 M7 shorts from the 4th to the 7th pass, stopped
     - 967 M7 shorts from the 4th to the 9th pass, stopped
   * - ECO WNS / TNS (ps)
     - -8.3 / -22.0
     - -4.7 / -21.8
     - 
     - 
   * - Flat ports (ps, limit 300)
     - 350.3 to 400.8
     - 361.0 to 387.1
     - 
     - 
   * - Flat register means, top / partitions (ps)
     - 575.1 / 563.2 to 597.1
     - 507.9 / 563.6 to 584.1
     - 
     - 
   * - Flat setup, hold at FF (ps)
     - -14.3, +10.8
     - -47.1, -30.5
     - 
     - 

Off the ports, the tree builder's own tree reached the top's registers 67 ps
earlier across the hierarchy, but the feed, at about 0.4 ps a micron over the
820 um from the clock pin to bank 3, reached the ports no earlier than before.
The partitions then clocked 56 to 76 ps after the top, and the port budgets,
which count from the mean arrival over every register, failed setup and hold
at the top's ports. The feed meets the hierarchy only if its wires run on thick
metal: estimates put it near 0.25 ps a micron on M6 and M7 with the wide rule,
but both trials that pushed it there stopped on M7 shorts. It is not in the
flow.

Open points
-----------

* The ports stay at 348.6 to 398.1 ps (E10) against 300 ps, the insertion at
  615.5 ps against 595 ps and the skew at 150.0 ps against 100 ps.
* The controller's latest sink stays 230.2 ps behind its port against 200 ps.
* E9 and E10 were not run through the sign-off clocks group.
* Most of E10's 11 slew misses are held nets that drop straight onto their
  loads, where a buffer in the channel would only take over the slow edge.

E8 is in the flow. E9 and E10 are not: build R20, on the mended RTL, had been
laid out and judged before they were tried, and its ECO found no clock leaf to
split, so E8 left it unchanged. Their changes are kept in
``slice-eco-e10.patch``, which applies to commit 4a7442d, for the next layout.
