Bank to GDS and its first whole sign-off
========================================

Run R1 of ``l2s_bank``, 2026-12-20 16:06 to 16:41: the P1 placement (commit
579775a RTL, no clock gates) taken through clock tree, routing, a post-route
repair, fill and GDS, then a whole ``signoff run``. The sign-off's ``rtl``
check compared the netlist with the bank RTL of commit 359fb01, whose changes
to the bank touch assertions only, and passed.

The first routing stopped with DRT-0073 on 2,979 SRAM pins: the floorplan had
placed every macro off the M4 track grid. The routing stage now moves the data
macros up 36 nm and the tag macro up 6 nm with their supply vias; the floorplan
itself should put each macro's y on a multiple of 0.048 um.

The first sign-off (16:06, before the post-route repair and with the old 713 ps
output budget) missed setup by 16.7 ps on 26 of 1,226 output ends
(``west_rd_data[493]``). With the 688 ps budget and a post-route repair:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 16:06
     - 16:41
   * - setup at SS, worst
     - -16.7 ps
     - +9.7 ps
   * - hold at FF, worst
     - +2.3 ps
     - +10.0 ps
   * - clock latency at SS (mean)
     - 
     - 208 ps (budget 240)
   * - clock skew / port skew
     - 
     - 21.9 ps / 13.0 ps
   * - clock slew at TT
     - 
     - 29.3 ps (limit 60)
   * - router and deck violations
     - 0
     - 0
   * - utilization
     - 
     - 52.3%
   * - placed cells / hold cells
     - 
     - 36,748 / 2,190 (3.4% of cell area)

Every timing and layout check passed in the 16:41 run: size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions. The
verdict was FAIL because bench, coverage, mutants, gatesim, power and ir stop
on the partition's testbench file list (it lacked the controller's register
file model, since added to ``designs/l2s_bank.json``), and ``record`` has no
row yet. Power and IR drop are therefore not measured. ``runs/l2s_bank-signoff.txt``
holds the check list and figures of the 16:41 run.

Departures from the plan, to be reviewed: the SRAM clock pins stay on the
register tree (they land within the flops' spread, -6 to +12 ps about the
mean), and delay cells went only on the two SRAM inputs that missed hold at
FF after the tree, not on every input, because logic delay already covers the
others. The hold margin is 10 ps (6 ps that flat timing loses inside a block,
4 ps for extraction differences).

Not done: flat timing across the hierarchy, the controller through these
stages, and any run of these stages on the clock-gated netlist.

Second run on the clock-gated netlist
-------------------------------------

Run R2 of ``l2s_bank``, 2026-12-20 18:03 to 18:35: the netlist of commit
07c5b65 (clock gates, registered merge selects) through synthesis, placement
(P3), tree, routing, ECO and GDS, then a whole ``signoff run --record``, which
wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R1
     - R2
   * - setup at SS, worst
     - +9.7 ps
     - +15.2 ps
   * - hold at FF, worst
     - +10.0 ps
     - +6.8 ps
   * - clock latency at SS (mean)
     - 208 ps
     - 249 ps (budget 240)
   * - clock skew / port skew
     - 21.9 / 13.0 ps
     - 26.9 / 13.9 ps
   * - placed cells / hold cells
     - 36,748 / 2,190 (3.4%)
     - 33,829 / 3,363 (5.5%)

Twenty-one checks pass, routing, DRC, LVS, slack, electrical, clocks and
crossings among them. bench is open on its pending rows; coverage, mutants,
power and ir stop because bench runs fail (coverage and mutants need every run
to pass, power and ir need the workload run), and gatesim fails in the same
way on the synthesized and final netlists, with the same first errors as the
RTL. The clock gates add about 40 ps of insertion, which puts the bank over its
240 ps budget; the budget or the tree has to be revisited with the top's trunk.

Run R3: the bank with the pending-row ring and SLVT clock buffers
-----------------------------------------------------------------

R3 rebuilt the bank from commit e85df9e, whose tag array keeps up to four
pending rows and reads the newest one of a lookup's set through one gate ahead
of the decoder. The clock tree was built from SLVT buffers, with the clock gates
swapped to ICGx2_ASAP7_75t_SL before the tree, because R2's LVT tree and the
smallest RVT gate put the insertion at 249 ps, over the 240 ps budget.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R2
     - R3
   * - setup at SS, worst
     - +15.2 ps
     - -10.1 ps (one output port)
   * - hold at FF, worst
     - +6.8 ps
     - +11.3 ps
   * - clock latency at SS (mean)
     - 249 ps
     - 197 ps (budget 240)
   * - clock skew / port skew
     - 26.9 / 13.9 ps
     - 29.4 / 15.7 ps
   * - cells / hold cells (flow)
     - 33,829 / 5.5%
     - 34,020 / 4.1%

Twenty checks pass (``l2s_bank-signoff.txt``). Slack fails on one endpoint::

    u_data.west_rd_data[468]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)     0.2259
    rebuffer1052/Y, rebuffer8668/Y, rebuffer8669/Y (INVx8_ASAP7_75t_SL) 0.3373
    west_rd_data[468] (out)                                           0.3452
    output external delay                                            -0.6880
    slack (VIOLATED)                                                  -0.0101

The register's leaf comes 29 ps after the mean arrival from which the output
budget counts, and setup repair left three inverters on the port. The corrected
row path into ``ctrl_tr_row``, which lost 34 ps in synthesis with the ring,
meets timing after routing. bench, coverage, mutants, gatesim, power and ir stay
open only because the workload run misses its fill rate (49.74 of 63.0 bytes a
clock); every other run passes on the RTL and on both netlists.
