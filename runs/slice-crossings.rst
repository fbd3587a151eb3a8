Slice crossings between partitions, runs C1 to C7
=================================================

Runs C1 to C4 of ``l2s_slice``, 2026-12-21 06:15 to 08:55, start from layout
R10 (commit 8ffd2f3, with the bank's run R4 and the controller's run R8) and
change only the routing and ECO stages. Placement and the clock tree are those
of R10: each rebuild of the stages up to the tree gave the same figures
(placement WNS -0.1 ps, tree WNS -12.6 ps, 2,459 hold cells).

Cause
-----

On R10 every path that misses setup in flat timing crosses a partition or
leaves the top for one. The worst, from the controller to bank 0's tag row,
spends 599 ps on one wire::

    u_ctrl/_062170_/Y (INVx1_ASAP7_75t_SL)         674.8
    channel_buffer_381/Y (BUFx12f_ASAP7_75t_SL)    705.2
    u_bank0/input7479/Y (BUFx2_ASAP7_75t_R)       1304.2
    slack (VIOLATED)                              -337.9

The buffer stands in the channel under the controller at x = 156 um, and bank
0's pin lies at x = 110 um on the far side of bank 1. Instead of one straight
run of 172 um on M7 over bank 1, the router took the wire west along the
channel, down the west strip on M3 to M6 and back east in the channel above
bank 0, 440 um of routing guide (11 kOhm and 94 fF in the SPEF). A route
stage that stops after global routing shows the same for 285 of the 4,715 nets
whose pins lie on both sides of a partition: their guides run through the
strip. They are the nets of the outer banks (tag rows, ages, hits), whose pins
on the banks and on the controller all lie in the west 80 um of the facing
edges.

The channel beside the controller is the bottleneck. Its west end
(x = 125 to 175 um) carries the runs between bank 1's pins at x = 106 to 140 um
and the controller's pins at x = 137 to 183 um, so global routing has no
horizontal track left there, and the congestion report shows the last overflow
at x = 130 um in that channel (capacity 28, usage 31 on each gcell edge). M7
over bank 1 is not the limit: the guides use 20 to 65 of the 65 tracks in every
5 um of x. A net that must turn in that part of the channel, or reach a cell
there, finds the way through the strip cheaper than the way through the
crowded gcells.

Tries on the global routes
--------------------------

The route stage was run up to the end of its repair on the global routes, from
R10's clock tree, for each change below. The figures are the global route's
overflow, the nets between partitions whose guides enter the strip, and the
worst setup slack and failing count at the partitions' inputs (clock pins
left out).

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Nets through the strip
     - Inputs of banks 0 and 3
     - Inputs of the controller
   * - none (R10)
     - 73
     - 285
     - -535.8 ps, 154 fail
     - -524.7 ps, 338 fail
   * - a buffer in the far channel at the end of every crossing, crossings
       spread to at most 8 a micron
     - 150
     - 24
     - -232.6 ps, 33 fail
     - -348.1 ps, 554 fail
   * - as above, crossings kept out of the west 45 um
     - 14,141
     - 0
     - (global WNS -224.6 ps)
     - (global WNS -224.6 ps)
   * - as above, west ends of the channels cut to 15% of their tracks
     - 157
     - 32
     - (global WNS -422.5 ps)
     - (global WNS -422.5 ps)
   * - a buffer at the end of the crossings from the controller's channels into
       the outer channels only
     - 28
     - 269 before repair
     - -171.0 ps, 34 fail
     - -359.4 ps, 78 fail

Keeping crossings out of the west end moves all their turns into the crowded
channel, which the overflow shows. Every try that put new cells into the
channels beside the controller raised the overflow there.

Routed runs
-----------

C1 put a buffer in the far channel at the end of every crossing (4,720 of
them), spread the crossings to at most 8 a micron of M7, and left the nets that
global routing still led through the strip to repair. Detailed routing stopped
after ten rounds with 1,878 violations, 1,778 of them in the channel beside the
controller at x = 125 to 150 um, where the new buffers stand.

C2 put buffers only at the end of the crossings from the controller's channels
into the outer channels (1,658 of them), so that the channels beside the
controller got no new cells. The router went from 244,667 to 57,881 and 55,744
violations in its first three rounds (56,092 of the 57,881 were shorts on M7),
where R10 had fallen to 3,214 by its third round, and C2 was stopped.

C3 kept R10's global routes and only freed the 292 nets that they lead through
the strip from ``dont_touch`` before the repair on the global routes. The slew
repair then put 689 more buffers on them, but setup repair was taken back as in
R10 (it cost hold slack), the global WNS fell from -544.2 to -633.2 ps and
detailed routing ended with 2,070 violations.

C4 is R10's routed layout (its ``8_route`` files) through the ECO stage with a
second repair: after the ECO's detailed route the layout is extracted, cells
are sized for setup (no buffers, no moves) and hold is repaired, and the nets
that changed (49) are routed once more. It was meant for the W register copies,
whose data reaches bank 3 through two INVx1 of 184 ps each that the first
repair put in on estimated wires, but the sizing found nothing worth its cost
(the worst end is a ``dont_touch`` crossing). The hold repair added 26 cells and
took hold from +2.5 to +10.4 ps, the margin that the flow aims at, also in
flat timing. This second repair is not in the flow: it leaves setup as it was,
and flat hold at FF is met without it (+0.3 ps on R10).

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - C1
     - C2
     - C3
     - C4
   * - router violations after routing
     - 0
     - 1,878
     - 55,744 (stopped)
     - 2,070
     - 0 (R10's route)
   * - global route overflow
     - 73
     - 150
     - 28
     - 73
     - 73
   * - WNS at SS after repair on the global routes
     - -544.2 ps
     - -345.8 ps
     - -525.8 ps (trial)
     - -633.2 ps
     - -544.2 ps
   * - WNS / TNS at SS after routing
     - -658.2 ps / -329,997 ps (extracted)
     - -430.4 ps / -263,647 ps (guides)
     - not reached
     - -619.7 ps / -389,635 ps (guides)
     - as R10
   * - after the ECO stage
     - -338.5 ps / -42,318 ps, hold +2.5 ps
     - not run
     - not run
     - not run
     - -338.5 ps / -41,808 ps, hold +10.4 ps, 0 violations
   * - flat setup at SS, func
     - -337.9 ps / -316,010 ps
     - not run
     - not run
     - not run
     - -337.9 ps / -315,415 ps
   * - flat hold at FF, func
     - +0.3 ps
     - not run
     - not run
     - not run
     - +10.4 ps

What was not done
-----------------

No change to the routing stage routed clean, so the crossings between
partitions still miss as on R10 (flat timing of C4: -337.9 ps from the
controller to bank 0, -120.4 ps from bank 0 to the controller, -115.8 ps from
the W copy to bank 3, -103.2 ps from bank 3 to ``u_return_high``), and
``flow/route.tcl`` is left as it was. The
buffers at the end of the crossings cut the nets through the strip from 285 to
24 and the failing inputs of banks 0 and 3 from 154 to 33 on the global routes,
so the approach is sound for timing, but the buffers must stand where the
detailed router can reach them. The next tries are a buffer only at the end of
the nets that the first global route leads through the strip, with an
incremental global route after it, and a look at where C2's shorts on M7 lie
before more buffers go into the outer channels.

The W register copies still stand 60 to 100 um from the pins of banks 0 and 3
(copy 0 at y = 172 to 239 um for pins at y = 33 to 130 um, copy 4 at
y = 553 to 646 um for pins at y = 683 to 779 um), pulled toward the slot
multiplexer. Placing them by their pins was not tried, because the input side
of the copies (``u_request.wq_index_2`` to the copies, -658.2 ps after routing on
R10) has no slack to give. The read return from bank 3 to ``u_return_high``
(-103.6 ps) was not looked at.

The insertion of ``clk`` (643.3 ps against 595) and the skew across the
hierarchy (175.7 ps against 100) are unchanged. The sign-off command was not
run on any of these layouts.


Runs C5 and F1 to F3: pins that face each other
-----------------------------------------------

Runs of 2026-12-21 afternoon, on the controller's and bank's floorplans, each
followed through the slice. They start from the flow of layout R13 (slice
R12 with the output buffers and the memory-side reset copy, commits 9e04977
and 6c698f9).

Cause, measured on R12's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2,174 nets join a controller pin straight to bank pins: 388 per bank that
serve one bank, and 622 that reach all four (fill data, victim data, lookup
fields). Each has to turn sideways in a 12 um channel from the x of its
controller pin to the x of its bank pin. For the nets of one bank the median
jog is 42 um (90% within 63 um), for the nets to all four banks 75.6 um (90%
within 127.6 um). These jogs fill the horizontal tracks of the channels beside
the controller, and the router leads the rest round through the west strip.

Runs
~~~~

C5 gave the near banks (1 and 2) the west 64 um of the controller's edges and
the far banks (0 and 3) the next 64 um, so that a far bank's wires rise to M7
east of the near bank's. The slice routed with no violation after its ECO stage,
but the worst path still ran through the west strip, from the buffer at
x = 190 um in the channel under the controller west to x = 67 um, down the strip
and back east to bank 0's pin at x = 112 um (438 ps of wire).

F1 placed every controller pin that has a partner on the bank on the x of that
partner (``facing_view`` in ``flow/pins.tcl``): a near bank's pin on M5 right
above or below the bank's, a far bank's pin on M3 at the same x, and the pins
to all four banks on the north edge on the bank's x. Every one of the 2,691
pins came within 15 nm of its partner. The slice's placement then had no global
route overflow (R13: 559), but detailed routing stopped at 15,543 shorts on M7,
all over bank 2. The bank's pins stand up to 82 in 5 um (tag rows at its west
end), while M7 has 78 tracks in 5 um and the top's straps take about 9 of them,
so straight wires over the next bank cannot all fit where the pins crowd.

F2 spread the fill data over five parts of the bank's north edge. The shorts
moved to the stretches where the fill and victim data pins still crowded
(47 and 30 pins in 5 um at x = 202 um): 26,532 after three rounds, stopped.

F3 gives each bit of the fill and victim data (512 parts over 40 to 245 um) and
of the tag rows (144 parts over 2 to 38 um) a part of the bank's edge of its
own, so that no 5 um of the edge holds more pins than M7 takes over the next
bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - C5
     - F1
     - F2
     - F3
   * - controller after its ECO stage (flow WNS / TNS)
     - +1.6 / 0 ps (R11)
     - -1.6 / -2.0 ps
     - -25.6 / -5,152 ps
     - -24.7 / -1,382 ps
     - -24.4 / -573.5 ps
   * - bank after its ECO stage (flow WNS / TNS)
     - -0.7 / -0.7 ps (R6)
     - as R6
     - as R6
     - -3.1 / -40.3 ps
     - -1.8 / -1.9 ps
   * - slice global route overflow after placement
     - 559
     - 474
     - 0
     - 0
     - 6
   * - slice WNS / TNS at SS on global routes after placement
     - -328.3 / -38,524 ps
     - -301.5 / -45,611 ps
     - -313.4 / -27,960 ps
     - -258.4 / -20,487 ps
     - -278.2 / -16,337 ps
   * - slice detailed routing
     - 0 violations
     - 279, 0 after ECO
     - 15,543 M7 shorts, stopped
     - 26,532, stopped
     - 0 after 29 rounds (two M7 shorts held for 20 rounds)
   * - slice after the ECO stage (flow WNS / TNS)
     - -288.9 / -10,440 ps
     - -318.1 / -15,604 ps
     - not reached
     - not reached
     - -341.6 / -8,313 ps

The controller pays for facing pins at its own outputs. In F1 to F3 it misses
by about 25 ps on output ports, the fill data registers and the victim read
address among them, whose 120 ps budget leaves no room for the longer way to
pins that no longer stand beside their registers. F2 and F3 also move late
output registers to earlier clock leaves in the controller's ECO stage, as the
bank does.

F3 routed with no violation and gave the lowest TNS of any slice layout so far
(-8,313 ps, against -10,440 ps for R13), and its second worst path stands at
-183.2 ps. Its worst path, from the controller's tag row bit 48 to bank 0, has
its buffer in the channel under the controller at x = 116.6 um and the bank's
pin at x = 116.4 um, so a straight run of 170 um over bank 1 would do, yet the
router still took it west through the strip (430.9 ps of wire, -341.6 ps). M7
over the middle of bank 1 carries 23 to 51 wires in every 5 um, against about
69 tracks, so the detour starts in the channel beside the controller, where the
near bank's tag row pins, the far bank's pins on M3 and the far bank's channel
buffers all stand within the west 40 um.

F3 is not taken into the flow: the controller misses its own output budgets by
24.4 ps with facing pins, and the slice's worst path is no better. The pin
table, the facing pins and the per-bit parts of the bank's edge are kept as
``facing-pins.patch`` beside this record: applied to the commit that follows
R13, it gives F3's flow. F2 spread only ``ctrl_fd_data``, in five parts over 40 to
250 um, and F1 spread nothing and left out the controller's port register step. The next step is to give the far banks' channel
buffers and via stacks room of their own, away from the near banks' tag row
pins, before the controller's output registers are placed by their pins.


Runs C6 and C7: repeaters on the crossings that global routing leads round
--------------------------------------------------------------------------

Runs of 2026-12-21 evening. Both start from layout R14's clock tree (commit
a4afe4e, bank R6, controller R11) and change only the route stage.

Cause, measured on R14
~~~~~~~~~~~~~~~~~~~~~~

Of the 3,054 routed nets that reach a pin of bank 0 or bank 3 on its
controller-side edge, 185 have wires in the west strip, 129 of them tag row
bits. M7 over the banks next to the controller is not full where they should
cross: at mid-height of bank 1 it carries 21 to 55 wires in every 5 um of x, and
at x = 105 to 130 um, where most of them belong, 21 to 40, against about 69
tracks. The worst net, from the channel buffer of ``bank_tw_row[119]`` at
x = 179.8 um under the controller to bank 0's pin at x = 119.9 um, runs west on
M6 along the channel to x = 99 um, down the strip in a staircase of M6 and M7
with about 100 vias, and back east above bank 0. The global route's overflow
lies in the same place, the west end of both channels beside the controller
(x = 130 to 133 um, 28 tracks and 31 used on each gcell edge). Each such net has
to make its sideways run from its buffer to its pin somewhere, and global
routing finds the way round through the strip cheaper than a turn in those
gcells.

Fix
~~~

``flow/crossing_buffers.tcl``, called by the route stage after the first global
route, takes each net whose guides enter the west strip, whose driver stands in
one channel and whose loads all stand in another, and puts a repeater
(``crossing_buffer_N``) in the loads' channel straight below or above the
driver. The new net to the loads is kept from repair, as the channel nets are.
The incremental global route that follows the repair then routes the crossing as
a straight drop on M7, and the sideways run starts from the repeater, in a
channel that holds the pins of one partition. C6 took only nets whose loads are
partition pins. C7 also takes nets whose loads are gates in a channel, which
adds the OR gates of the victim beat bus under the controller: in C6 the worst
path was bank 0's ``ctrl_vd_data[37]`` to its OR gate at x = 134 um, whose wire
still went round through the strip (394 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - C6
     - C7
   * - crossings given a repeater
     - none
     - 285
     - 340
   * - global route overflow
     - 141
     - 141
     - 141
   * - WNS at SS after repair on the global routes
     - -383.2 ps
     - -397.6 ps
     - -288.8 ps
   * - WNS / TNS at SS after routing (extracted)
     - -405.1 / -40,727 ps
     - -217.3 / -18,947 ps
     - -254.1 / -15,938 ps
   * - router violations after routing
     - 0
     - 0
     - 0
   * - nets to the outer banks' controller-side pins with wires in the strip
     - 185
     - 0
     - 0
   * - WNS / TNS at SS after the ECO stage
     - -336.0 / -10,810 ps
     - -116.7 / -1,294 ps
     - -0.4 / -0.5 ps
   * - hold at FF after the ECO stage
     - +14.5 ps
     - +14.3 ps
     - +13.7 ps
   * - router violations after the ECO stage
     - 0
     - 0
     - 0

After routing, C7's worst paths lie inside the top, from the write queue index
``u_request.wq_index_2`` to the W register copies of banks 2 and 3, which the
ECO stage's repair then mends. C7 is taken into the flow (commit cb3dfa5).
