Dodoma-L2S Integration Notes
============================

Dodoma-L2S is delivered as a hardened block, ``l2s_slice``, with its two
partitions ``l2s_bank`` (four copies) and ``l2s_ctrl`` already placed inside it.
You place 128 copies of the slice on the chip, each beside the controller of its
own HBM3E channel. These notes give what you need to place, clock, power and
connect the block. The behaviour at its ports is specified in the Dodoma-L2S
Interface, and the reasons behind the figures below are derived in the Dodoma-L2S
Specification.

Every level is laid out to GDS in build R21, whose partitions are those of
build R20, the bank, the controller and the slice each with no router violation. The block is not signed off, and its misses are
listed below. A figure that no run has measured reads "not yet measured". A
figure that rests on the abstract SRAM views is an estimate, even once it is
measured, because those views have a single timing corner and no real array
behind them.

Views
-----

Every level comes with the views below, built by the Makefile from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - The slice with both partitions merged, and each partition alone
   * - LEF abstract
     - Outline, pins and obstructions of the slice and of each partition
   * - Liberty
     - One timing model per corner (SS 0.63 V 100 C and FF), each written in a
       session of its own from constraints without a driving cell, so that the fast
       model does not carry the slow clock-to-output
   * - Netlist
     - Verilog after routing, with scan stitched
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - Constraints of the modes ``func`` and ``shift``

Outline and pins
----------------

The outline is 409.2 x 819.2 um (2.00:1, layout R21), with the partitions in one
column between a 102 um west strip and a 55 um east strip, and 11.8 um channels
between the partitions. It is fixed with the RTL at commit 4da4e47.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Pins
     - Faces
   * - West
     - 1,188
     - The crossbar (``xbar_*``)
   * - East
     - 1,115
     - The channel controller, which is adjacent (``mem_*``)
   * - South-west corner
     - 110
     - The clock spine tap (``clk``, ``clk_phase``), the resets and the
       configuration master (``axil_*``)
   * - South, west half
     - 183
     - Scan (``scan_en``, ``scan_in[90:0]``, ``scan_out[90:0]``)

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh. The
block thus uses every layer of the kit, so no chip-level route can cross it.

Clock
-----

Connect ``clk`` at the south-west corner to the spine tap, and ``clk_phase`` to the
spine's phase signal for the 600 MHz configuration clock. ``clk_phase`` is timed
like a crossbar input. The block divides ``clk`` by two for its AXI4-Lite slave, so
the configuration master must run on the chip's 600 MHz clock in the phase that
``clk_phase`` gives.

Port budgets count from the mean clock arrival at the block's registers. You
balance that mean against the neighbouring blocks and the channel controller, and
the insertion delay inside the block does not enter the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Figure
     - Limit
     - Layout R21
   * - Insertion, corner pin to any ``clk`` sink (slow corner)
     - 595 ps
     - 620.4 ps (flat timing)
   * - Insertion, corner pin to any ``clk_axil`` sink (slow corner)
     - 714 ps
     - 591.1 ps (flat timing)
   * - Skew across the hierarchy
     - 100 ps
     - 144.3 ps (flat timing)
   * - Port registers about the mean arrival (slow corner)
     - 30 ps
     - 31.9 ps, 1.9 ps over (``u_memory.mem_wb_data[139]``, early); the latest,
       ``u_request.slot[5].data[276]``, is 31.1 ps late. Sign-off's clock check allows
       41.7 ps
   * - Mean insertion to the sinks (planned)
     - 540 ps
     - 587.2 ps at the top's registers, 558.9 to 577.9 ps in the banks, 577.9 ps in
       the controller (flat timing)

The port register figure comes from the clock arrivals of the slice's sign-off
timing session at SS in ``func`` on layout R21. The port registers are the
16,797 ``clk`` registers that a port reaches with no other register between,
and their mean arrival is 549.5 ps, from which the port budgets count. The 166
``clk_axil`` port registers lie within 1.4 ps of their own mean.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Ports
     - Clock
     - Input and output delay outside
     - Driver and load assumed
   * - ``xbar_*``, ``clk_phase``
     - ``clk``
     - 415 ps (min 20 ps in, 0 ps out)
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``mem_*``
     - ``clk``
     - 335 ps (min 20 ps in, 0 ps out)
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``axil_*``
     - ``clk_axil``
     - 750 ps (min 20 ps in, 0 ps out)
     - BUFx4_ASAP7_75t_R, 4 fF

The ports below pass gates inside the block. Every other input goes straight into
a flop, and every other output comes straight from one. The constraints time these
gates within the budgets above, and they meet them in the flat timing of layout
R21 (see Partition budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Gates inside the block
   * - ``xbar_req_valid``
     - Qualified by ``xbar_req_ready`` into the request register, the write-data
       slots and the flop of ``xbar_req_ready``
   * - ``xbar_req_header[1:0]`` (opcode), ``xbar_req_header[17]`` (PA[6]),
       ``xbar_req_wstrb``
     - Decoded into the flop of ``xbar_req_ready`` and the request register's
       opcode and full-write bits
   * - ``xbar_rsp_ready``
     - No pin register. It loads the response output register and enters the
       buffer counts and the flop of ``xbar_req_ready``
   * - ``mem_rd_credit``, ``mem_fill_valid``, ``mem_wb_credit``
     - Gated by ``mem_link_up`` before their flop
   * - ``xbar_req_ready``, ``xbar_rsp_valid``, ``xbar_sts_valid``
     - The main reset gate after their flop
   * - ``xbar_rsp_last``, ``xbar_rsp_error``
     - Gated by ``xbar_rsp_valid``
   * - ``mem_rd_valid``, ``mem_wb_valid``, ``mem_fill_credit``, ``mem_link_up``
     - The reset gate of the memory side's reset copy after their flop
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``
     - Closed for a cycle after each handshake, and gated by the resets

Partition budgets
~~~~~~~~~~~~~~~~~

If you reuse a partition's views, note the budgets that it was built to. They
count from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - ``l2s_bank``
     - ``l2s_ctrl``
   * - Insertion, clock port to sinks (slow corner)
     - 240 ps
     - 200 ps
   * - Output delay (max, min)
     - 688 ps, 0 ps
     - 688 ps, 0 ps
   * - Input delay (max, min)
     - 270 ps, 20 ps
     - 270 ps, 20 ps
   * - Clock port
     - west edge, mid-height
     - west edge, mid-height

In the plan the top reaches every partition clock port within 300 ps and pads
the controller's tap by 40 ps, so that all sinks arrive together.

The routed partitions give the figures below. They are estimates, because the
SRAM clock pins and the SRAM hold come from the abstract views. Insertion and
skew inside a partition come from the sign-off command's clock check, on the
partition alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Budget
     - ``l2s_bank``, layout R21
     - ``l2s_ctrl``, layout R21
   * - Insertion, clock port to sinks (slow corner)
     - 240 ps, 200 ps
     - 175.5 ps (mean at the port registers)
     - 217.4 ps (mean at the port registers)
   * - Skew inside the partition
     - 30 ps
     - 36.0 ps
     - 17.0 ps
   * - Hold cells
     - under 10% of cell area
     - 3.5%
     - 2.1%
   * - Sign-off setup and hold slack
     - 0 ps
     - +18.0 ps, +10.9 ps
     - +7.2 ps, +10.9 ps
   * - Static drop, partition pins to cells
     - 0.8% of the supply
     - 0.49%
     - 0.50%

Both partitions give SIGNOFF PASS in their own whole runs in build R21, the
bank with 28 checks and the controller with 28. The
controller's budget of 200 ps is not part of its sign-off limits, and its port
registers are clocked 17.4 ps later than that on average.

The flat timing of layout R21 (``make check-flat-timing``), with the extracted
parasitics of every level (the slice's from the open extractor, as sign-off's),
tests these budgets. It reads each partition's clock port and every sink behind
it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Clock, slow corner
     - Budget
     - Banks
     - Controller
   * - Corner pin to the clock port
     - 300 ps
     - 361.9 to 390.2 ps
     - 365.1 ps
   * - Clock port to the latest sink behind it
     - 240 ps, 200 ps
     - 209.9 to 221.2 ps (mean 185.8 to 197.0 ps)
     - 221.9 ps (mean 212.8 ps)

The banks keep their insertion budget in the hierarchy, and the controller
misses its own by 21.9 ps. The top misses its 300 ps to every port, because the
tree builder's tree reaches the ports through many buffer levels, so the budgets
are not yet proven as a whole. Bank 3's port is reached one buffer earlier than
the tree built it, since its leaf buffer is taken out in the ECO (its crossings
into the controller were short).

Inside every partition the paths meet the clock at the slow corner (worst +4.2
ps, in the controller), so the partitions keep their own side of the port
budgets. Between the partitions the worst path from each owner at the slow
corner is:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - From
     - Slack
     - Worst path
   * - bank 0
     - +3.2 ps
     - tag row bit 4 into the controller's correction of a tag entry
   * - bank 3
     - +10.2 ps
     - victim data into the controller's buffer macro
   * - controller
     - +30.3 ps
     - the tag-row flip register to bank 0's pending tag row
   * - top
     - +42.8 ps
     - the write-data copy of bank 3 to its write register
   * - bank 2, bank 1
     - +72.2 ps, +91.1 ps
     - victim data and tag rows into the controller

The top's own paths, the memory-side outputs among them, meet. Hold meets with
+24.5 ps at SS and +10.9 ps at FF in both modes, and setup at FF with +149.2 ps.

Resets
------

``rst_n`` resets the main domain and ``rst_axil_n`` the AXI4-Lite domain. Both are
asynchronous, active low, and synchronized inside. Hold each low for at least two
cycles of its clock. Keep ``rst_axil_n`` low until ``clk_phase`` has been alternating
for at least six ``clk`` cycles, so that the divided clock is aligned first. The
block keeps running its clock divider through both resets.

After ``rst_n`` is released, the block initializes its tags for about 70 clocks and
then raises ``mem_link_up`` and ``xbar_req_ready``. The main domain enters and
leaves reset only at a ``clk_axil`` edge, two to four ``clk`` edges after the block
first sees ``rst_n`` change, and the AXI4-Lite readies fall and rise at that same
edge, so no configuration transfer completes while the main domain is in reset. The
channel controller must drop its outstanding fills and forget all credits whenever
``mem_link_up`` is low.

Channel controller
------------------

The channel controller must:

- answer each ``mem_rd`` request with two fill beats of the same ID, in any order,
- return a read credit for each read it can take and a writeback credit for each
  beat it can take, with up to 64 of each kind outstanding,
- keep a read behind an earlier writeback of the same line,
- send ``mem_fill_poison`` with a beat whose data it knows to be bad,
- use fill credits only as the block gives them (twelve after the link comes up,
  then one for each fill beat that the block has moved into a bank).

Power
-----

Supply comes from flip-chip bumps, VDD and VSS each on a 40 um square grid, offset
by 20 um from each other, about 120 of each over the slice. Each bump is a 16 um
pad on the block's M9 straps. The block's own grid runs M8 and M9 down to M7 straps
over the partitions, and each partition has its supply pins on M6.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit or value
     - Measured
   * - Static drop, bumps to partition pins
     - 1.2% (8.4 mV at 0.7 V)
     - 1.13% on VDD and 1.18% on VSS, worst at the controller, with each partition
       at its own run's power and its current entering along its supply pins
       (``make check-top-ir``, layout R21)
   * - Static drop inside a partition
     - 0.8% (5.6 mV at 0.7 V)
     - bank 0.49%, controller 0.50% (layout R21)
   * - Macro power assumed for the drop (estimate)
     - 144 mW (132 mW in the banks, 12 mW in the controller)
     - given
   * - Power in the workload run, typical corner
     -
     - bank 80.04 mW, controller 94.52 mW (layout R21)

The sign-off command's drop check of the slice gives each partition's whole
current to the middle of each of its supply pins, which are full-width straps,
and so reads 7.38% on VDD and 6.66% on VSS on R21, worst at the controller. That item stays open as a fault of the check, and the project's
own check stands in for it.

The 2% limit a rail holds at the bumps. If your package feeds the bumps with a
drop of its own, that drop adds to these.

Test
----

The block has full scan with 91 chains on its south edge, shifted at 100 MHz with
``scan_en`` = 1. Chains 0 to 63 are the partitions' own chains, each on a port of
its own: bank 0 on 0 to 7, bank 1 on 8 to 15, the controller on 16 to 47, bank 2
on 48 to 55 and bank 3 on 56 to 63. Chains 64 to 90 hold the top's own flops. A
bank chain holds 635 flops and a controller chain 576, and the top's chains are
sized for about 613 each. The scan flop has only an inverted output, so every
chain inverts at each flop. ``scan_en`` also holds open every clock gate,
including the divider of ``clk_axil``, and it must be 0 in functional operation.

Estimates and open figures
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured
   * - Cells, slice in all
     - 117,000
     - 271,897 routed, all copies (layout R21)
   * - Utilization, bank and controller
     - 52%, 54%
     - 52.6%, 54.2% (layout R20)
   * - Outline
     - about 2:1
     - 409.2 x 819.2 um, 2.00:1 (layout R21)
   * - SLVT share of cells
     - at most 35%
     - 28.0% of all cells (layout R21)
   * - Hold buffer area (estimate, SRAM hold from abstract views)
     - 5.7 to 6.7% of a bank's cells, limit 10%
     - bank 3.5%, controller 2.1%, slice 7.6% of its own cells (layout R21)
   * - Setup and hold slack, flat, both corners (estimate, SRAM timing)
     - 0 ps or better
     - setup +2.3 ps at SS, +149.2 ps at FF; hold +24.5 ps at SS, +10.9 ps at FF (layout R21)
   * - Pins over the 320 ps slew limit, slice
     - none
     - 6 at SS, worst 352.0 ps at the controller's ``scan_out[9]``; 3 at TT and FF
       (sign-off's timing sessions, layout R21)
   * - Status latency, first beat of a hit
     - 6 and 8 clocks (limits 7 and 12)
     - n+6 and n+8 (n+9 for a hit held once). A retried read and the reads
       accepted at the five edges after it report their status at n+11 and
       return their first beat at n+13, and a miss that waits on a full in-flight
       table, a full eviction buffer or withheld credits reports as late as n+616,
       which misses the limits (testbench run B13)
   * - Lookups, and read and write bytes a clock
     - 990 per 1,000 clocks, 63.0
     - 1,000, 64.00 and 64.00 (testbench run B13)
   * - Fill and writeback bytes a clock
     - 63.0 each
     - read-sector misses 56.06 and 56.03, misses of sector 0 alone 46.35 and
       46.15, line-read misses 25.61 and 25.61 (testbench run B13)

The block is not signed off.
