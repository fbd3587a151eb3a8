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

What R1 left open
-----------------

The routed layout is not clean, and extraction refuses a layout with shorts,
so the later stages time it on wires estimated from the routing guides. The
final stage reports 355,603 router violations after fill, 5,982 hold cells (5.6%
of 9,187 um2 of cells) and -409.5 ps at SS on those wires. The GDS, with both
partitions merged, and the views (LEF, Liberty at three corners, SDC) were
written from this layout.

A whole sign-off run started at 23:22, once the controller's run had ended, and
was ended by the machine's out-of-memory killer at 23:36, while it read the
layout (``l2s_slice-signoff-r1.txt`` has its lines). Of the checks that reported,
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

Routing the west strip, runs R2 to R7
-------------------------------------

Runs R2 to R7 of 2026-12-21 took the router's violations from 275,003 to 45. The
placement of R1 showed the cause: the crossbar data pins had gathered in 160 um
of the west edge at the controller's height, and the response buffer and the
write slots had gathered behind them, 100 x 160 um at up to 75% density. Every
bus trunk then ran along the partitions' west edges, and the violations sat in
the 20 um west of those edges over the whole height (about 20,000 in each
20 x 50 um bin). A zoomed picture showed M7 taken on every track of that column
while M7 over the partitions was three quarters free.

The fixes, one run each:

* R2: the data buses of the crossbar (``xbar_rsp_data``, ``xbar_req_wdata``,
  ``xbar_req_wstrb``) take their bits in order over sixteen 48 um parts of the
  west edge, so the logic behind them spreads along the strip. The violations
  stayed in the same column (275,003), which showed that the column itself was
  the problem, not the cluster.
* R3: global routing holds back half the vertical tracks (M3, M5, M7) of a
  30 um band west of each partition, which the pin stubs and their vias need and
  global routing does not count. Trunks moved west and onto M7 over the
  partitions: 7,916 violations.
* R4: the RTL gets a return register per bank pair and two copies of the W
  register, and the partitions' chains go onto their own scan ports. The last
  2,181 violations sat on the slice's own M6 pins at the west edge beside the two
  mirrored banks, whose M6 tracks were shifted only at routing, after the pins
  had been placed on the old ones.
* R5: the tracks are shifted before the pins are placed, and each partition has
  its own copy of the W register (the copy for banks 0 and 1 and the controller
  had missed bank 0's pins by 418 ps). 45 violations remained, scattered.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Router violations
     - WNS at SS (ps)
     - Worst path
   * - R1
     - e85df9e
     - 296,757
     - -437.1
     - victim bus into the controller
   * - R2
     - 06f566c, RTL of 22f1452
     - 275,003
     - -857.5
     - W register to bank 0 (-706.6 on global routes)
   * - R3
     - 06f566c
     - 7,916
     - -985.3
     - W register to bank 0
   * - R4
     - 251f71f
     - 2,181
     - -418.3
     - W copy to bank 0
   * - R5
     - 8057b74
     - 45
     - -329.9
     - bank 0 to its return register; controller to bank 3 (-348.9 on global routes)

WNS here is the routing stage's figure on wires estimated from the routing
guides, before the ECO stage. R6 (4da4e47, the thirteenth response beat and 27
scan chains) was stopped at 52,418 violations after three rounds that gained
almost nothing. R7 held the return registers and the W copies beside the
partition pins that they serve during global placement, with the partitions'
runs R4 (bank) and R7 (controller); the registers then crowded the band beside
the partitions, the slot multiplexers fell far from the copies (-332 ps from
``u_request.wq_index_2`` on global routes), and the router stopped at 16,821
violations with -737.9 ps. That placement step was dropped.


Layouts R8 and R9
-----------------

R8 (4da4e47, with the partitions' runs R4 and R7) was the best layout before the
controller's pins moved. R9, the same with a placement density of 0.35 against 0.45,
spread the strip's cells but did not route better. Both left their violations in
one place, the west end of the 12 um channel between bank 1 and the controller
(x = 120 to 160 um, about 4,000 of them on M2, M4 and M6):

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - router violations after the ECO stage
     - 4,946
     - 4,497
   * - WNS / TNS at SS after the ECO stage, wires from the routing guides
     - -174.8 ps / -2,552 ps
     - -308.0 ps / -41,718 ps
   * - hold at FF
     - +4.5 ps
     - +9.3 ps
   * - hold cells
     - 6.8% of 10,596 um2
     - 9.2% of 10,724 um2

The cause lies in the partitions' pins. A bank puts its controller pins for the
tag rows, the lookup and the ages within 30 um of its west end (x = 4 to 27 um
in the bank), beside its tag macro, while the controller puts its pins for each
bank's tag rows 48 to 87 um from its west end. Every such net of bank 1, and of
bank 0 after it crosses bank 1 on M7, must jog 40 to 80 um east inside the
channel, where only M2, M4 and M6 run east and west: about 800 nets across
about 600 tracks. Routing R5 had cleared the same channel with the partitions'
earlier runs, whose pins lay differently, so the channel is marginal whatever the
top does. The fix is to hold the controller's per-bank pins on its north and
south edges above and below the banks' matching pins, so that these nets cross
the channel straight, and to lay out the controller again.

The worst paths of R8 on the routing guides run from the controller into the
banks across a partition (``u_ctrl`` to ``u_bank0/ctrl_fd_data`` and
``ctrl_tw_row``, -285 and -381 ps on global routes), because the controller's
pins for its broadcasts to the banks lie on its north edge and M7 over a
partition has no room for repeaters, and from the write slots to the W register
copies, whose select fans out over the whole strip. The second needs the slot
multiplexer registered once in the strip before the copies, which keeps every
edge that the partitions see.

A whole sign-off run of R8 was stopped after its gate-level simulations, once
R10 had routed clean; up to then it agreed with the run of R10 below.

Layout R10
----------

The controller was laid out again (its run R8, commit 8167891) with its per-bank
pins on the west 100 um of its north and south edges, and the slice's R10 routed
on it with no violation in 13 rounds. With a clean layout, extraction runs, so the
figures below are on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R10
   * - router violations after the ECO stage
     - 4,946
     - 0
   * - global route overflow
     - 737
     - 73
   * - WNS / TNS at SS after routing
     - -302.2 ps / -90,831 ps (guides)
     - -658.2 ps / -329,997 ps (extracted)
   * - WNS / TNS at SS after the ECO stage
     - -174.8 ps / -2,552 ps (guides)
     - -338.5 ps / -42,318 ps (extracted)
   * - hold at FF after the ECO stage
     - +4.5 ps
     - +2.5 ps
   * - hold cells
     - 6.8%
     - 7.5% of 10,564 um2

After routing the worst paths ran from the write slots' select
(``u_request.wq_index_2``) to the W register copies, up to -658 ps, and the ECO
stage repaired them to within the figure above. The project's flat timing across
the hierarchy (``make check-flat-timing``) then gives, at SS in mode ``func``:

::

    flat: crossing setup func/ss from u_ctrl slack -337.9 ps u_ctrl/u_lookup.bank_tw_row[94]$_DFF_P_/QN -> u_bank0/u_tag.pending_row[472]$_DFFE_PP_/D
    flat: crossing setup func/ss from u_bank0 slack -120.4 ps u_bank0/u_age.ctrl_tr_age[8]$_SDFFE_PP0P_/QN -> u_ctrl/u_lookup.v_age_value[2]$_DFF_P_/D
    flat: crossing setup func/ss from top slack -115.8 ps write_copy[4].u_copy.wd_data_n[63]$_DFF_P_/QN -> u_bank3/u_data.w5_data[63]$_DFFE_PP_/D
    flat: inside setup func/ss u_ctrl slack 3.2 ps at u_ctrl/u_mover.bank_dc_set[14]$_DFF_P_/D
    flat: clock clk func/ss 55634 sinks (52 macro pins) latest 643.3 ps at u_request.slot[3].data[36]$_DFF_P_/CLK earliest 467.6 ps at u_bank0/u_data.west_rd_data[360]$_SDFF_PP0_/CLK skew 175.7 ps

Hold meets at FF in both modes (+0.3 ps), and setup in mode ``shift``. Setup in
mode ``func``, the insertion of ``clk`` (643.3 ps against 595) and the skew across
the hierarchy (175.7 ps against 100) miss. The controller's tag-row bus to bank 0
crosses the whole of bank 1 on M7, where no repeater fits, and bank 0's age row
crosses it the other way; the top's own registers arrive late because the gated branches of the write
slots and the response buffer are built below the top's mean. These are the next
work, with the slot multiplexer's register stage above.

A whole sign-off run of R10 with ``--record`` started at 04:00
(``l2s_slice-signoff-r10.txt``). By 05:40 it had passed lock, size, design,
structure, grid and placement; rtl, equivalence and crossings failed only on
pending rows that nothing fails under any more (the partitions' scan inputs, the
registers of the gap pacing and the AXI reset crossing, all mended); bench,
coverage, mutants, gate-level simulation, power and IR drop stood open on the
workload's fill rate and on test=review3, exactly as on the RTL. Its deck,
routing, timing, clock and constraint checks had not reported, so they are not
judged on this layout.


Layouts R11 and R12 on the new partitions
-----------------------------------------

The bank's run R6 and the controller's run R11 carry denser power grids
(``partition-ir.rst``), which moved their pins by a median of 0.14 and 0.24 um.
R11 is R10's flow on those views. It routes with no violation, but the ECO stage
leaves -451.0 ps (TNS -23,988 ps), again on the controller's tag rows to bank 0.

R12 adds the top's two-cut grid stacks, the stream merge without copies and the
M6 track gap of ``slice-drc.rst``, and the ECO stage's second hold repair of
``slice-crossings.rst`` (run C4). Detailed routing took ten rounds to fall from
about 630 violations, nearly all M7 shorts, to none. The ECO stage's first
route left hold at -8.1 ps, and its second repair took it to +13.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
     - R12
   * - router violations after routing and after the ECO stage
     - 0, 0
     - 0, 0
     - 0, 0
   * - global route overflow
     - 73
     - 98
     - 113
   * - WNS / TNS at SS after the ECO stage (flow)
     - -338.5 / -42,318 ps
     - -451.0 / -23,988 ps
     - -344.8 / -14,054 ps
   * - hold at FF after the ECO stage (flow)
     - +2.5 ps
     - +5.5 ps
     - +13.0 ps
   * - flat setup at SS, ``func`` (WNS / TNS)
     - -337.9 / -316,010 ps
     - not run
     - -343.9 / -35,268 ps
   * - flat hold at FF, both modes
     - +0.3 ps
     - not run
     - +10.8 ps
   * - flat insertion of ``clk`` / ``clk_axil``
     - 643.3 / 583.3 ps
     - not run
     - 688.6 / 605.9 ps
   * - flat skew across the hierarchy
     - 175.7 ps
     - not run
     - 185.8 ps
   * - partition clock ports reached (late, SS)
     - 358.3 to 379.6 ps
     - not run
     - 391.0 to 466.0 ps
   * - slice cells, hold cells
     - 63,039, 7.5%
     - 59,573, 7.5%
     - 58,902, 7.9%

In R12 the worst crossings at SS are the controller's tag row to bank 0
(-343.9 ps), bank 0's victim data into the controller's buffer macro
(-255.6 ps) and bank 3's victim data into the same macro (-135.6 ps). The path
from the W copy into bank 0 is at -4.7 ps, and the worst path inside a
partition has +9.5 ps. The tree builder's tree reached the partition ports 33 to
86 ps later than in R10, and the top's mean arrival rose from 594.7 to 625.9 ps,
so insertion and skew moved further from their limits; the hand-built trunk of
``slice-clock-trunk.rst`` did not route.


Rebuild and layouts R13 and R14
-------------------------------

Every level was rebuilt from a clean build folder on a new machine from commit
68563a0, with four threads. The bank, the controller and the slice came out
exactly as R6, R11 and R12 (bank -0.7 ps and 34,217 cells, controller +1.6 ps
and 71,068 cells, slice -344.8 / -14,054 ps, hold +13.0 ps, 58,902 cells, all
flow figures).

The sign-off checks of R12 that had reported named two faults that R13 mends.
The slack check missed three output paths by up to 30.6 ps, from
``u_clock_reset.main_reset_n`` to ``mem_fill_credit``: the one register that
resets the whole slice reaches the east pins through its buffer tree too late.
A copy of that register with the same input and enable now gates the four
memory-side outputs (commit 9e04977). The electrical check found nine outputs
that logic drives straight (``axil_bvalid`` and ``axil_rvalid`` behind OA211
gates, ``xbar_rsp_error``, ``xbar_rsp_last`` and ``xbar_sts_valid`` behind NOR2
gates, ``xbar_rsp_data[160]`` and ``[290]`` from flops that also feed logic, and
``scan_out[1]`` and ``[2]`` passed through from bank 0). The placement stage now
puts a buffer at each output pin whose driver is not a buffer or inverter, 257
on the slice, and keeps it out of later repair (commit 6c698f9).

R13 moved each buffered port onto the buffer's new output net. The netlist
written from it then gave the old net, which the logic and the buffer input
still shared, the port's name, and the sign-off run on R13 found a loop
through each of the 257 outputs (rtl check) and a bench that does not build on
the final netlist (gatesim). Its layout and timing are sound, but it was not
judged further. R14 keeps each port on its own net and moves the logic to the
new one; its placement equals R13's, and the router took its own way from
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
     - R14
   * - global route overflow after placement
     - 494
     - 559
     - 559
   * - WNS / TNS at SS on global routes after placement
     - -223.0 / -34,420 ps
     - -328.3 / -38,524 ps
     - -328.3 / -38,524 ps
   * - router violations after routing and after the ECO stage
     - 0, 0
     - 0, 0
     - 0, 0
   * - WNS / TNS at SS after the ECO stage (flow)
     - -344.8 / -14,054 ps
     - -288.9 / -10,440 ps
     - -336.0 / -10,810 ps
   * - hold at FF after the ECO stage (flow)
     - +13.0 ps
     - +13.6 ps
     - +14.5 ps
   * - slice cells, hold cells
     - 58,902, 7.9%
     - 58,674, 7.7%
     - 58,580, 7.7%

The worst slack moves by about 50 ps from one routed layout to the next with
the same placement, because it rests on the few nets that the router leads
round through the west strip (``slice-crossings.rst``).

The sign-off command judged R14 in three group runs side by side
(``l2s_slice-signoff.txt``). Size, structure, equivalence, RTL, crossings,
placement, macros, grid, power, corners and parasitics pass. The static drop
is 1.19% on VSS and 0.97% on VDD against the top's 1.2%, an estimate, since the
partitions' power is only what their views state. The gate-level bench fails
only test=review3, as the RTL does. Slack misses by 380.8 ps at SS in ``func``
(224 endpoints, the controller's tag row into bank 0), 167.4 ps at TT and
41.7 ps at FF, and the memory-side outputs now miss by 2.9 ps at most (30.6 ps
on R12). The electrical check finds 288 pins over the slew limit at the ends of
the detours and one output without a buffer, ``mem_link_up``, whose driver was
an inverter with three more loads at placement and became an AND2 in repair.
The deck and routing checks were not run, and the clock and constraint audit
checks had not reported when this record was written.


Layouts R15 to R17
------------------

Layouts of 2026-12-21 evening, every level built by ``make`` in its own clean
build folder. The partitions came out as the bank's R6 and the controller's R11
each time, to the picosecond.

R15 (f3dadc9 with the output buffer rule widened) buffers every slice output
whose driver is a gate, or an inverter or buffer that also drives logic: 296
outputs against R14's 257, ``mem_link_up`` among them. Its placement gave
+7.1 ps (-289.6 ps on global routes), but detailed routing ended with 1,054
violations and -286.8 ps, and it was stopped in its ECO stage once trial C7
(``slice-crossings.rst``) had shown the crossing repeaters. R16 is commit
cb3dfa5 (the crossing repeaters alone) and gave C7's figures exactly. R17 is
commit b067262, both changes together, and is the slice's layout from here on.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R17
   * - outputs with a buffer at the pin
     - 257
     - 296
   * - crossings given a repeater in the route stage
     - none
     - 351
   * - WNS at SS on global routes after placement
     - -328.3 ps
     - -289.6 ps
   * - WNS / TNS at SS after routing, router violations
     - -405.1 / -40,727 ps, 0
     - -319.4 / -15,105 ps, 0
   * - WNS / TNS at SS after the ECO stage (flow)
     - -336.0 / -10,810 ps
     - -0.3 / -0.3 ps
   * - hold at FF after the ECO stage (flow)
     - +14.5 ps
     - +12.7 ps
   * - slice cells, hold cells
     - 58,580, 7.7%
     - 58,268, 7.1%
   * - flat setup at SS, ``func`` (WNS / TNS)
     - -335.4 / -81,250 ps
     - -14.4 / -34.6 ps
   * - flat worst crossing at SS
     - -335.4 ps (controller to bank 0)
     - +2.0 ps (bank 3 to the controller)
   * - flat hold at FF, both modes
     - +10.8 ps
     - +10.8 ps
   * - flat insertion of ``clk`` / ``clk_axil``, skew
     - 662.2 / 625.6 ps, 170.6 ps
     - 605.2 / 552.5 ps, 155.7 ps
   * - partition clock ports, slow corner
     - 380.3 to 433.8 ps
     - 338.0 to 374.9 ps
   * - controller's latest sink behind its port
     - 228.6 ps
     - 230.2 ps

On R17 every path between partitions meets the clock in flat timing. The only
flat misses left are two outputs of the memory side, ``mem_rd_valid`` by 14.4 ps
and ``mem_wb_valid`` by 9.8 ps, both from the register of the memory-side reset
copy, which stands at x = 40 um in the west strip while its gates and the pins
are at the east edge (a 100 ps buffer and a 74 ps inverter on the way). The
flow's own timing of the same layout gives -0.3 ps there. The flat check takes
the port budget from a sink at the mean arrival of the whole hierarchy, here a
register inside the controller. The clock came out about 57 ps earlier
at the latest sink than on R14 with the same tree builder, because placement
moved, but it still misses the insertion, skew and port limits.

R18 tried to mend those two outputs by bringing the reset copy's register into
the east strip after global placement (the level's ``port_register_band``
setting, as the bank uses for its read-data registers). Its placement and tree
came out at +7.9 and -0.8 ps, but detailed routing stopped converging at about
974 violations, 967 of them M7 shorts along x = 220 um over bank 2 on six
channel nets of the controller's north channel and bank 3's channel. It was
stopped after 18 rounds and the setting was not kept.
