Controller run R7: input buffers kept through repair
====================================================

Run R7 of ``l2s_ctrl``, 2026-12-21 00:30 to 00:42, rebuilt the controller from
synthesis at commit 22f1452, whose RTL includes the starved-unit wait of commit
969b984 that runs R5 and R6 predate. It went through placement, the tree,
routing, the ECO stage, fill, GDS and the routed views, and then through a
partial sign-off run (slack, electrical, equiv, rtl, lvs, routing, structure),
whose output is in ``l2s_ctrl-signoff-r7.txt``.

Lost input buffers
------------------

The partial sign-off of R6 found ``east_rd_credit`` and ``west_rsp_grant``
driving logic directly. The stage databases of R6 show where they were lost.
After detailed placement and after the clock tree, every switching input met a
single buffer or inverter. After routing, these two ports drove an AND2 and a
full adder.

The routing stage repairs setup on global routes before the detailed route, and
that repair may take buffers out of late paths. In R6 it started far behind R5
(WNS -36.0 ps and TNS -24.5 ns after the tree, against -15.2 ps and -0.9 ns), so
it worked on 1,835 ends and removed 282 buffers, among them the two port
buffers. The lighter repair of R5 happened to leave them. The lines of the
routing log are quoted in Log excerpts (section Layout) among the tool notes.

The fix holds each input port's buffer while setup is repaired after
placement. Before each setup repair in the tree, routing and ECO stages, the
buffer or inverter that is an input port's only load is marked dont-touch, and
it is released right after that repair, so that hold repair can still work
behind it. A level turns this on with ``keep_input_buffers`` in its settings.
Both partitions set it. The slice does not, so its stages run as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - input buffers held in each repair
     - none
     - 2,453
   * - inputs that meet logic unbuffered (electrical, port_buffers)
     - 2
     - 0
   * - setup at SS after the ECO stage, flow WNS / TNS
     - -2.9 ps / -16 ps
     - -0.4 ps / -0.5 ps
   * - hold at FF after the ECO stage, flow
     - 10.1 ps
     - 9.3 ps
   * - setup at SS, sign-off
     - +5.4 ps
     - +13.0 ps (``bank_tr_row[78]`` to ``u_lookup.alloc_victim_dirty[1]``)
   * - hold at FF, sign-off
     - +10.1 ps
     - +10.9 ps (scan path in ``u_mover.u_victim.east_wb_data``)
   * - output setup at SS, sign-off
     -
     - +13.6 ps (``bank_lk_rd_groups[1]``)
   * - routed utilization (cells, taps and macros over the core)
     - 54.1%
     - 54.5%
   * - cells / hold cells
     - 70,326 / 1.9%
     - 71,409 / 2.0%
   * - router violations after fill
     - 0
     - 0

The flow's figures by stage were: synthesis 58,387 cells; placement +13.4 ps
at 52.0%; tree -9.9 ps (hold 2.3 ps); routing -19.4 ps; ECO stage -0.4 ps.

Every check of the partial run passes. Electrical still reports a failure, but
only because the pending row for ``port_buffers`` now has nothing under it, and
the row has to be removed. Not run in R7: drc, the bench-bound checks, and the
constraint audit (sdc, exceptions, constrained, clocks), which ran on its own
as below.

Constraint audit
----------------

The audit (sdc, exceptions, constrained, clocks) was run again on R7 with
sign-off 1.6d, on its own, from 00:44 to 01:54. It did not finish. After about
9 minutes of extraction and timing sessions, the audit session (one thread) ran
from 00:54 until the 60 minute limit stopped it at 01:54, and the four checks
were reported open on their pending rows. Its facts file
(``build/so_ctrl_audit/timing/func/SS/audit.tsv``) shows how far it got: it had
traced the paths of all 4,619 data ports once (before exceptions, in about 40
minutes), and 1,488 of them a second time (after exceptions). At that rate the
audit session needs about 100 minutes. The bank's session took 8 minutes on
its run R4 (2,648 data ports, for the clocks check), so each port costs the
controller about six times as long.
