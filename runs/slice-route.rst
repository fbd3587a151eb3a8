Slice floorplan, clock tree and routing
=======================================

Runs P4 and R1 of ``l2s_slice``, 2026-12-20 19:50 to 22:40, on the top netlist of
synthesis S3 (commit 7196cfb, 21,732 cells), placed against the routed views of
the bank and the controller from their runs R2. Placement now meets its targets.
The clock tree is balanced at both corners. Detailed routing does not converge,
so the layout that went to sign-off has router violations.

Placement
---------

Placement P3 missed by 127.7 ps with an overflow of 163,825. The first step
widened the strips to 95 um (west) and 50 um (east), which brings the outline to
2.0:1, and put the memory-side pins on the 300 um of the east edge beside the
controller. The overflow fell to 128,691 and the worst path got worse::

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
partition sideways, where no layer is free. The overflow sat over the partitions
at x = 90 to 140 um, beside the controller. The fix buffers every partition
output whose loads lie beyond the next partition in the channel at its pin, and
again in each channel that it passes, places the victim bus's OR gates in the
channel under the controller, and keeps repair off these wires. Banks 0 and 3
make their sideways runs in their own outer channels, and the controller's
broadcasts make theirs once, beside bank 2. The worst path then became a
crossbar input, and the overflow fell to 9.

Routing then stopped on 924 bank pins without access (DRT-0073), because every
partition stood off the slice's tracks. The floorplan now moves each partition by
less than 0.192 um onto them. A bank placed MX cannot have both its M4 and M6
pins on tracks, so the routing stage moves the M6 tracks along the two mirrored
banks to their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - outline
     - 317.2 x 793.3 um (2.5:1)
     - 397.2 x 793.3 um (2.0:1)
   * - WNS / TNS at SS, placement estimate
     - -127.7 ps / -3,394 ps
     - +59.0 ps / 0
   * - WNS / TNS at SS, on global routes
     - not measured
     - -607.1 ps / -1,075,214 ps
   * - global route overflow
     - 163,825
     - 24
   * - hold at SS
     - 38.3 ps
     - 40.2 ps
   * - cells / cell area
     - 59,573 / 8,335 um2
     - 54,402 / 7,525 um2

The placement estimate takes M6 and M7 values for every signal wire, which is
right for the wires over partitions and far too fast for the long buses in the
west strip, which the global router puts on M2 to M5. On the global routes the
banks' read-return buses to the response registers miss by up to 600 ps behind
chains of INVx1 and INVx2 repeaters that drive 30 to 60 fF each. The estimate
with the platform's single signal value gave an overflow of 7,159, and -675 ps
on global routes, so it is no better. Placement therefore meets its targets only
by its own estimate.

Scan chains
-----------

Each bank chain is now led by 217 or 218 slice flops, and ports 40 to 47 take
761 or 762 slice flops each. The controller's eight chains of 2,294 flops keep
their ports alone. Flops behind one clock gate are stitched together, which took
the hold cells of the tree stage from 5,649 to 2,804. The floorplan check reports
``48 chains of 760 to 2294 flops`` and fails on the 10% balance and the mean of
about 600, which 48 ports cannot give with the controller's chains.

Clock tree
----------

A trunk of equal repeaters to the partition ports, with the top's own tree
built apart, first put the top's registers at about 650 ps at SS, because that
tree then waited for the far banks. One tree for all sinks, in which the tree
builder takes each partition port as a sink that lies its view's insertion
ahead of the registers, balanced the slow corner, but its routed branches to the
far banks were slower than estimated, and the ports stood up to 110 ps apart at
FF::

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
     - 477.2 ps
     - 328.5 ps
   * - partition registers, mean of each
     - 483.6 to 488.9 ps
     - 316.2 to 323.0 ps
   * - partition clock ports
     - 247 to 255 ps
     -
   * - latest slice register
     - 475.3 ps (rise)
     -
   * - ``clk_axil`` registers
     - 401 to 472 ps
     -

The 16 nets from the clock pin to the partition ports form the trunk and have
the double-width, double-spacing rule on M6 and M7. The tree stage inserted 2,096
hold cells (2.6% of the cell area). Setup is +0.1 ps and hold +11.1 ps on
estimated wires.

Routing
-------

The first repair on global routes put 16,453 buffers into 10,859 nets against
crosstalk near the partitions, which no limit asks for. That repair is now off
for the slice. Repair on the global routes then leaves -359 ps at SS on 1,358
ends, the worst on the victim bus into ``u_ctrl/bank_vd_data[62]``, and adds
about 4,900 hold cells, mostly at output ports and partition inputs.

Detailed routing ends after two passes with 259,031 violations, and the router
names crowding as the cause on 58,282 nets. The violations lie in a column 60 to 100 um from the west edge, beside the
partitions' west edges, over the whole height: 123,699 of them at x = 80 to 90 um.
That column carries the write-data bus to all five partitions (576 nets over
700 um), the four banks' read-return buses (2,048 nets) and the repair and hold
buffers of both. A band of 8 um kept free of placed cells along the partition
edges, a placement density of 0.45 and one free site beside every cell did not
change the count. The global router reports no overflow there with every track
counted. With 40% of every layer's tracks held back it reports 162,102, of which
65,942 on M7, and most of the vertical overflow lies at x = 80 to 100 um and
y = 300 to 500 um, beside the controller. The demand in that column is real:
the buses converge there on the response and request logic, which sits at the
controller's height.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
   * - router violations
     - 259,031
   * - WNS at SS after repair on global routes
     - -359.1 ps (1,358 ends)
   * - hold at FF after repair on global routes
     - +10.1 ps

What is not done
----------------

The routed layout is not clean, and extraction refuses a layout with shorts
(about 23,000), so the later stages time it on wires estimated from the routing
guides. The next fixes are, in order: spreading the write-data and read-return
buses over the west strip (one register stage per bank on the read-return path
near the bank would also shorten the longest wires), a wider west strip, and
bank pins spread over more of the west edge. Flat timing, the scan shift
simulation and the slice's power and drop were not run on this layout.
