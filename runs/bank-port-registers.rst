Bank run R4: late port registers in the ECO stage
=================================================

Run R4 of ``l2s_bank``, 2026-12-21 00:30 to 01:11, rebuilt the bank from
synthesis at commit 22f1452, through placement, the tree, routing, the ECO
stage, fill, GDS and the routed views, and then through a partial sign-off run
(slack, electrical, equiv, rtl, lvs, routing, drc), whose output is in
``l2s_bank-signoff-r4.txt``.

Cause
-----

Run R3 missed setup by 10.1 ps on ``west_rd_data[468]``. The output budget of
688 ps counts from the mean clock arrival, and the register of that port sat on
a leaf 29 ps after the mean, behind three repair inverters. The rebuild shows
that this is not one register but a group. After the routed repair, 153 output
ports still missed in the flow's own timing, by up to 12.4 ps. They are the
read data registers of the far data columns, which the tree puts on leaves 25
to 35 ps after the mean (``clknet_leaf_83`` to ``clknet_leaf_85``), and most of
them are the smallest scan flop (``SDFHx1``), whose clock-to-output is about
54 ps against about 35 ps for ``SDFHx4``. The repair of the ECO stage did not
change them.

Fix
---

The ECO stage now treats the registers that still miss an output port after
its own repair, where a level sets ``eco_port_registers`` (the bank does).
Each change is timed on the routed wires before it is kept:

1. Each register is upsized, one drive strength at a time, until its port
   meets timing. A size is kept only if the other registers of its leaf lose at
   most 2 ps and its own inputs keep their slack.
2. A register that cannot be closed by size is moved to another leaf of the
   same gated branch, within 30 um, whose registers arrive within 20 ps of the
   mean. The leaf with the least gain that still closes the port with 10 ps to
   spare is taken, and its own registers must not lose slack. Each leaf takes
   at most two such registers. The margin covers the new clock wire, which is
   only estimated until the router runs, and which came out up to 16 ps slower
   than estimated in a trial.
3. A moved register launches earlier too, so its scan neighbour can miss hold.
   Every load that the moved register now reaches within the hold margin gets a
   delay cell, and hold is repaired once more.

Nets whose pins changed are then routed again as before, and the wires of the
upsized registers' nets are taken off too, because a new master can keep its
place.

In R4 the stage upsized 78 registers (77 to ``SDFHx4``, one to ``SDFHx2``),
moved 43 to earlier leaves, put a delay cell on 30 scan inputs, and routed
1,564 nets again without a violation. 32 registers found neither a size nor a
leaf and stayed as they were, missing by up to 6.0 ps in the flow's timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - setup at SS after the ECO stage, flow WNS / TNS
     - -29.9 ps / -1,456 ps
     - -5.2 ps / -118 ps (-12.4 ps / -538 ps before the port registers)
   * - hold at FF after the ECO stage, flow
     - 11.4 ps
     - 9.6 ps
   * - setup at SS, sign-off
     - -10.1 ps (``west_rd_data[468]``)
     - +13.4 ps (SRAM to ``west_rd_data[263]``), outputs +13.7 ps (``west_rd_data[415]``)
   * - hold at FF, sign-off
     - +11.3 ps
     - +11.7 ps (scan input of ``west_rd_valid``)
   * - routed utilization (cells, taps and macros over the core)
     -
     - 52.7%
   * - cells / hold cells (flow)
     - 34,020 / 4.1%
     - 34,140 / 4.2%
   * - router violations after fill
     - 0
     - 0

Every check of the partial run passes. Slack still reports a failure, but only
because the pending row for output setup now has nothing under it, and the row
has to be removed.

The flow's figures by stage were: synthesis 25,465 cells; placement +17.8 ps
at 51.8%; tree -20.5 ps (hold 6.7 ps); routing -12.4 ps; ECO stage -5.2 ps.

A first version of the stage, without the delay cells, moved the same
registers and passed sign-off slack at +13.2 ps setup, but left +6.9 ps of hold
on the scan input behind ``west_rd_data[369]``, under the 10 ps margin that
flat timing needs.

The flow's output timing is about 18 ps more pessimistic than sign-off's. The
same port reads -3.2 ps in the flow and +13.7 ps in sign-off
(``west_rd_data[415]``). Both put the mean arrival at 194 ps at SS, but the
output budget counts from a different reference register: in the flow's
session, with both corners loaded, ``u_age.ctrl_tr_age[5]`` at 178 ps with
15 ps of reconvergence credit, and in sign-off ``u_age.ages[54][0]`` at 211 ps
with none. R1 to R3 show setup gaps of 20 to 36 ps between the flow and sign-off. The ECO stage
therefore works on ports that sign-off may already pass, and whether this
rebuild would have passed without it was not measured.

A separate run of the clocks check on R4 passes: 0 of 3,428 port registers lie
outside the window (worst 27.5 ps from the mean at SS, limit 41.7 ps), clock
skew 49.0 ps, clock slew 53.5 ps at TT (limit 60), mean insertion 194.6 ps at
SS (budget 240).

Not checked in R4: sdc, exceptions and constrained, the bench-bound checks,
power and IR drop.
