Controller to GDS and its first whole sign-off
==============================================

Run R2 of ``l2s_ctrl``, 2026-12-20 18:35 to 19:30: the netlist of commit
3635ca9 (57,254 cells with clock gates) placed in P3 at +9.2 ps, then taken
through the tree, routing, a post-route repair and GDS, and through a whole
``signoff run`` whose last checks (clocks, sdc, constrained, exceptions) had
not reported when this record was written.

The tree stage first stopped at its report of SRAM clock arrivals, because the
register files have ``wclk`` and ``rclk`` and no ``clk``; the stage now looks
for all three. The GDS merge stopped on the empty register-file cell, which the
merge now allows as it does the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
   * - flow WNS / TNS at SS after the post-route repair
     - -33.9 ps / -15,902 ps
   * - sign-off setup at SS
     - -7.2 ps, 8 of 40,252 endpoints, worst ``u_mover.u_fill.slot_valid[2]`` to ``u_mover.bank_dc_set[8]``
   * - flow hold at FF
     - +1.9 ps
   * - router DRC
     - 0
   * - placed cells / hold cells
     - 74,269 / 3,855 (2.3% of cell area)

Checks that pass: lock, design, placement, size, grid, macros, equiv, rtl,
crossings, parasitics, electrical, corners, lvs, drc, routing. Checks that fail:

* slack: -7.2 ps at SS on eight endpoints of the mover's fill pick into the bank
  data command register. The same path family was fixed in the victim unit for
  P3; the fill unit's pick needs the same treatment (register the candidate
  window a cycle ahead).
* structure: 19 partition inputs are read by nothing in the netlist, among
  them ``bank_tr_valid[3:0]`` (only an assertion reads it) and ``bank_vd_beat``
  (the mover tracks the beat order itself); the run's report lists the other
  14. Each needs either a use or an ``[[allow]]`` entry with its reason.
* bench open on its pending rows; coverage, mutants, gatesim, power and ir
  stop or fail because bench runs fail, as at the bank.

The register-file timing is an estimate: its view is typical only.

Runs R3 and R4: the controller after the lookup-slot change
-----------------------------------------------------------

R3 rebuilt the controller from commit e85df9e (pending-row gaps, two held
replays, 32 scan chains) with the core sized for the cells added after
placement, and R4 from commit 35b4db5, which adds the retry for hits that a
stale row hides. R4 went through a whole sign-off run
(``l2s_ctrl-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R4
   * - setup at SS, worst (sign-off)
     - -7.2 ps
     - +5.0 ps
   * - hold at FF, worst (sign-off)
     - not reported
     - +10.8 ps
   * - setup at SS after the ECO stage (flow)
     - -33.9 ps
     - -4.6 ps
   * - cells / hold cells (flow)
     - 74,269 / 2.3%
     - 70,821 / 1.9%
   * - scan chains
     - 8 of 2,294 flops
     - 32 of 574

Fourteen checks pass, slack, structure, equiv, rtl, lvs, drc and routing among
them; the 19 unread inputs are now listed with their reasons. Three results
remain:

- electrical fails on one port: ``scan_out[19]`` is driven by the last flop of
  its chain, which also drives logic. The stitch step now gives such a port a
  buffer of its own (in run R5).
- sdc, exceptions, constrained and clocks did not report, because the sign-off's
  constraint audit had not finished after 60 minutes, as in R2, while the bank's
  takes about a minute. The cause is not known. The flow's own check found no
  unconstrained endpoint and no constraint that matches nothing.
- bench, coverage, mutants, gatesim, power and ir stay open only on the
  workload's fill rate (49.74 bytes a clock on that RTL).

Runs R5 and R6
--------------

R5 rebuilt the controller from commit 8a381bc (paced gaps, victim pairs) with the
scan outputs buffered. A partial sign-off run (slack, electrical, equiv, rtl,
structure, lvs, routing, placement, bench and gatesim) passed every check but
the bench-bound ones, with setup +4.4 ps and hold +10.9 ps; electrical now
passes. Its routed utilization was 51.5%, because the core had been sized with
a growth of 1.33 for R2's 59.2%. R6 sizes it with 1.26 and gives 54.0% on the
routed layout, with the flow's setup at -2.9 ps after the ECO stage. Its partial
sign-off run passes slack (+5.4 ps setup, +10.1 ps hold), equiv, rtl, lvs,
routing and structure, but electrical finds two inputs, ``east_rd_credit`` and
``west_rsp_grant``, that reach logic without a buffer, which R5 did not show.
