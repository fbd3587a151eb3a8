Four-state reset check on the netlists
======================================

The check (``make check-reset-x-netlist``) was run on synthesized netlists of
all three levels of commit 251f71f, with the synthesized netlist linked as
``final.v`` in each level's build folder. It failed as the last layout netlists
had failed:

.. code-block:: text

   reset-x: xbar_sts_valid unknown at cycle 15 (idle)
   reset-x: xbar_sts_hit unknown at cycle 15 (idle)
   reset-x: xbar_rsp_valid unknown at cycle 17 (idle)
   reset-x: xbar_rsp_last unknown at cycle 17 (idle)
   reset-x: xbar_rsp_error unknown at cycle 17 (idle)
   reset-x: xbar_req_ready unknown at cycle 74 (idle)
   reset-x: FAIL, 6 of 17 control outputs unknown over 550 cycles after reset, link never up

The last placed slice netlist, run with the last routed partition netlists,
gives the same six lines at the same cycles.

Cause
-----

The unknown values were traced back from the outputs through a waveform of the
netlist run. All six outputs come from one register access that the top sends
at power-up with an unknown valid bit. Cycles below are the testbench's, and
``rst_n`` is low for two cycles and ``rst_axil_n`` for ten.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Netlist
   * - 4 to 6
     - The main domain is in reset, and it leaves reset at the ``clk_axil``
       edge of cycle 6. The AXI reset synchronizer first holds a known low
       value at that same edge, because the divider gives its first clean
       ``clk_axil`` pulse at cycle 4.
   * - 7
     - ``u_axil.west_cfg_valid`` becomes unknown. Its issue term reads
       ``request_toggle`` and ``request_seen``, which are both still unknown,
       and ``axil_reset_clk_n``, the ``clk`` copy of the AXI reset, which
       takes the AXI reset only at this edge.
   * - 8 to 9
     - The controller's ``u_regs.access_valid`` and then ``walk_start`` become
       unknown (the address flops of the access have no reset and are unknown
       too).
   * - 10
     - The walker's ``state`` becomes unknown. The register enable of
       ``state`` was mapped to a clock gate, and ``walk_start`` makes its
       enable unknown. In the RTL, ``if (start)`` takes the unknown value as
       false and the walker stays idle. The reset has already passed, so the
       state stays unknown.
   * - 11 to 17
     - The walker's unknown lookups reach ``bank_lk_valid``, the banks' lookup
       valid and hit flops, the verdict and then ``west_sts_valid`` and
       ``west_ack_valid``. From there they reach ``xbar_sts_valid`` (cycle 15)
       and ``xbar_rsp_valid`` with the beat flags, which are qualified by it
       (cycle 17). Tag initialization never finishes, so ``mem_link_up`` and
       ``xbar_req_ready`` never rise.

The verdict's unreset pipeline fields (``c3``) and the banks' ``bypass_row``
show up in the same trace, but only behind the unknown lookup valid. Once that
valid is known they are masked, as the run below shows.

In silicon the same window is a real hazard. The two toggles power up at random
values, so the first cycle after the main reset can start a register access
with a random address and data.

Fix
---

``issue`` in ``rtl/slice_axil.sv`` is qualified by ``axil_reset_n``, the
output of the AXI reset synchronizer, in place of its ``clk`` copy. At cycle 7
it is already low, so no access is sent before both domains are reset. It is
read only at ``clk`` edges between ``clk_axil`` edges, like the toggle beside
it, so the crossing stays a timed one-cycle path. After a reset of the AXI
domain alone, the top stops issuing one ``clk_axil`` cycle earlier than before
and starts again one cycle earlier, while the two toggles are still equal.
No flop was added and no partition changed. Synthesis of the slice gives
24,505 cells against 24,512 before, with 14,708 registers in both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 251f71f
     - With the fix
   * - Netlist check, synthesized netlists
     - 6 of 17 outputs unknown, link never up
     - PASS, 17 outputs known over 356 cycles
   * - Netlist check, slice with the last routed partitions
     - 6 of 17 outputs unknown (last placed slice)
     - PASS, 17 outputs known over 356 cycles
   * - RTL check (``make check-reset-x``)
     - PASS
     - PASS, with the same accepted request, register read and beats at the
       same cycles as the netlists
   * - ``make bench``
     -
     - every run passes but the workload, at fill 54.80 and writeback 55.44
       bytes a clock
   * - ``make bench-sim``
     -
     - as ``make bench``
   * - ``make bench-init``
     -
     - as ``make bench``, from all four start states

Two copies of the testbench, kept outside the repository, were also run on the
fixed netlists. One starts ``clk_phase`` in the other phase, and one holds
``rst_n`` low for three cycles. Both pass. At cycle 150 of the idle phase no
clock gate of any level has an unknown enable. 1,309 registers are still
unknown then. Those looked at are data fields and per-entry flags that are read
only together with a valid bit that has a reset.

The slice has not been laid out again with the fix, so the check on its final
netlist has not been run.
