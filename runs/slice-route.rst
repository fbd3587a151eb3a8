Slice floorplan, clock tree and routing
=======================================

Runs P4 and R1 of ``l2s_slice``, 2026-12-20 19:50 to 22:40. P4 places the top
netlist of synthesis S4 (commit e85df9e and later, 21,792 cells with 81 scan
ports) against the routed views of the bank (R3, 251.1 x 159.84 um) and the
controller (251.1 x 112.32 um). Placement meets its targets by its own estimate,
and the clock tree is balanced at both corners. Detailed routing does not
converge, so the layout has router violations, and it has not been through a
whole sign-off run.

Placement
---------

Placement P3 missed by 127.7 ps with an overflow of 163,825. Widening the strips
alone, to 95 um (west) and 50 um (east), brought the outline to 2.0:1 but made the
worst path worse::

    u_bank3/ctrl_vd_data[502] (l2s_bank)      619.9
    rebuffer12660/Y (BUFx2_ASAP7_75t_L)       676.9
    rebuffer12661/Y (BUFx2_ASAP7_75t_SL)      789.5
    rebuffer12662/Y (BUFx2_ASAP7_75t_SL)      903.8
    rebuffer26980/Y (BUFx2_ASAP7_75t_L)      1002.6
    _29376_/Y (OR4x1_ASAP7_75t_SL)           1083.3
    u_ctrl/bank_vd_data[502] (l2s_ctrl)      1134.0
    slack (VIOLATED)                         -208.5

Repair puts the repeaters of a wire that crosses a partition where the
legalizer finds rows, which is in a strip, so the wire then crosses the
partition sideways, where no layer is free. The overflow (128,691) sat over the
partitions at x = 90 to 140 um. The fix buffers every partition output whose
loads lie beyond the next partition in the channel at its pin, and again in each
channel that it passes, places the victim bus's OR gates in the channel under
the controller, and keeps repair off these wires. Banks 0 and 3 make their
sideways runs in their own outer channels, and the controller's broadcasts make
theirs once, beside bank 2. The overflow then fell to 9 and the slack to
+47.1 ps.

The partitions now stand on the slice's tracks, the memory-side pins span the
300 um of the east edge beside the controller, and the strips are 102 um and
55 um wide for the grown partitions:

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - outline
     - 317.2 x 793.3 um (2.5:1)
     - 409.2 x 819.2 um (2.0:1)
   * - WNS / TNS at SS, placement estimate
     - -127.7 ps / -3,394 ps
     - +67.7 ps / 0
   * - WNS / TNS at SS, on global routes
     - not measured
     - -612.0 ps / -1,122,882 ps
   * - global route overflow
     - 163,825
     - 337
   * - hold at SS
     - 38.3 ps
     - 34.5 ps
   * - cells / cell area
     - 59,573 / 8,335 um2
     - 57,728 / 7,716 um2

The placement estimate takes M6 and M7 values for every signal wire, which is
right for the wires over partitions and far too fast for the long buses in the
west strip, which the global router puts on M2 to M5. On the global routes the
banks' read-return buses to the response registers miss by up to 600 ps behind
chains of INVx1 and INVx2 repeaters that drive 30 to 60 fF each. The platform's
single signal value gave an overflow of 7,159 and -675 ps on global routes, so
it is no better. Placement therefore meets its targets only by its own estimate.

Scan chains
-----------

With 81 scan ports, each of the 64 partition chains keeps its port and is led by
a segment of slice flops (5 before a bank chain, 64 before a controller chain),
and ports 64 to 80 take 639 or 640 slice flops each, so every chain has 639 or
640 flops. Flops behind one clock gate are stitched together, which took the
hold cells of the tree stage from 5,649 to 2,804 in the first tree.

Clock tree
----------

A trunk of equal repeaters to the partition ports, with the top's own tree
built apart, put the top's registers at about 650 ps at SS, because that tree
then waited for the far banks. One tree for all sinks, in which the tree builder
takes each partition port as a sink that lies its view's insertion ahead of the
registers, balanced the slow corner, but its routed branches to the far banks
were slower than estimated, and the ports stood up to 110 ps apart at FF::

    u_ctrl/clk (l2s_ctrl)     240.1   (FF)
    u_bank2/clk (l2s_bank)    349.9   (FF)
    u_bank2/ctrl_lk_inst[0]   slack -31.8 (hold, FF)

With every clock wire of the top kept to M4 to M7, the tree stage gives:

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, estimated wires)
     - SS
     - FF
   * - slice registers, mean
     - 502.0 ps (latest 502.9 ps)
     - 337.3 ps
   * - partition registers, mean of each
     - 509.5 to 512.5 ps (ports 272 to 278 ps)
     - 329.4 to 335.1 ps

The 17 nets from the clock pin to the partition ports form the trunk and
have the double-width, double-spacing rule on M6 and M7. The tree stage inserted
2,043 hold cells (2.4% of the cell area). Setup is +20.9 ps and hold +10.9 ps on estimated wires.

Routing
-------

The first repair on global routes put 16,453 buffers into 10,859 nets against
crosstalk near the partitions, which no limit asks for. That repair is now off
for the slice. Routing then stopped on 924 bank pins without access, because a
bank placed MX cannot have both its M4 and M6 pins on tracks; the routing stage
now moves the M6 tracks along the two mirrored banks to their pins.

Repair on the global routes leaves -234.0 ps at SS on 613 ends, the worst on the
victim bus into ``u_ctrl/bank_vd_data[34]``, and adds 4,017 hold cells, mostly at
output ports and partition inputs. Detailed routing ends after two passes with
296,757 violations, and the router names crowding as the cause on 60,191 nets. The violations lie in a
column 60 to 110 um from the west edge, beside the partitions' west edges at
x = 102 um, over the whole height. That column carries the
write-data bus to all five partitions (576 nets over 700 um), the four banks'
read-return buses (2,048 nets) and the repair and hold buffers of both. A band of
8 um kept free of placed cells along the partition edges, a placement density of
0.45 and one free site beside every cell did not change the count. The global
router reports no overflow there with every track counted. With 40% of every
layer's tracks held back it reports 162,102 (on the 95 um strip), of which 65,942
on M7, and most of the vertical overflow lies just west of the partitions at
y = 300 to 500 um, beside the controller. The demand in that column is real: the buses converge there on the
response and request logic, which sits at the controller's height.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
   * - router violations
     - 296,757 (262,338 at x = 60 to 110 um)
   * - global route overflow
     - 270
   * - WNS / TNS at SS, wires from the routing guides
     - -437.1 ps / -261,577 ps
   * - hold at FF, wires from the routing guides
     - +10.0 ps

What is not done
----------------

The routed layout is not clean, and extraction refuses a layout with shorts,
so the later stages time it on wires estimated from the routing guides. The
final stage reports 355,603 router violations after fill, 5,982 hold cells (5.6%
of 9,187 um2 of cells) and -409.5 ps at SS on those wires. The GDS, with both
partitions merged, and the views (LEF, Liberty at three corners, SDC) were
written from this layout.

A whole sign-off run started at 23:22, once the controller's run had ended, and
was ended by the machine's out-of-memory killer at 23:36, while it read the
layout (``l2s_slice-signoff.txt`` has its lines). Of the checks that reported,
lock, size and design pass. Structure fails on two constant AXI response bits
and 21 unread AXI address and strobe bits, which need ``[[allow]]`` entries.
Equivalence and rtl fail on the 64 partition scan inputs, which the top now
drives from its own chain segments and which the ``[[inserted]]`` entry does not
cover, and rtl also on four registers of ``u_request`` whose RTL changed after
synthesis S4. Crossings fails because the first stage of the AXI domain's copy
of the main reset feeds the AXI ready outputs. Bench, coverage, mutants and
gatesim fail on the workload's fill rate (54.86 bytes a clock against 63.0), as
at the partitions. Flat timing, the scan shift simulation and the slice's power
and drop were not run.

The next fixes are, in order: spreading the write-data and read-return buses
over the west strip (one register stage per bank on the read-return path near
the bank would also shorten the longest wires), a wider west strip, and bank
pins spread over more of the west edge.
