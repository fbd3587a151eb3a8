Workload fill rate: spaced gaps and victim pairs
================================================

Run B5 is the workload bench run (``make bench BENCH_RUNS=test=workload``) on the
RTL of commit e85df9e with the two changes below. Commit e85df9e adds the
acceptance gaps for tag writes to the mover of run B4, and there the run gives
49.74 bytes a clock of fill and writeback, against 54.32 in B4 and a goal of 63.0.

A copy of the testbench was built with monitors bound in from outside the RTL.
They wrote the state of the issue stage, the top's gap count, the mover and the
in-flight table at every clock of the fill window. The figures below count the
steady part that the testbench measures, from the 10th to the 90th percentile of
the fill beats. The monitors are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Steady part of the fill window
     - e85df9e
     - B5
   * - Clocks
     - 2,109
     - 1,912
   * - Lookups of requests accepted in the window
     - 817
     - 834
   * - Lookups issued again after a rewind
     - 109
     - 125
   * - Retry verdicts: no free in-flight entry, read queue, buffer rows
     - 59, 5, 3
     - 19, 43, 0
   * - Cycles without a lookup issued
     - 1,183
     - 953
   * - Replays
     - 801
     - 815
   * - Gaps asked for tag writes, rewinds and the mover
     - 814, 109, 340
     - 834, 125, 92
   * - Mover backstop holds, walker lookups
     - 0, 0
     - 0, 0
   * - Clocks with ten or more memory reads queued
     - 58
     - 165
   * - Read and writeback credit stalls
     - 0
     - 0
   * - Clocks without room for two response beats at the pins
     - 108
     - 6
   * - Victim read commands (of them reading both sectors)
     - 1,636 (0)
     - 1,214 (453)
   * - Mean clocks from an entry's fill to the offer of its replay
     - 42.5
     - 4.0
   * - Mean clocks from allocation to retirement
     - 140.7
     - 114.8

Cause
-----

On e85df9e the issue stage ran in a period of about 14 clocks: six lookups, four
or five replays and three free cycles with no replay. Each allocation asks for a
gap at its verdict, and the gap's free slot reaches Q about six clocks after the
lookup, so a run of lookups came back as a run of free slots of the same length.
A replay is taken only with two response grants in hand, the controller holds at
most four, and the top grants one a clock, so each run of free slots ran out of
grants after about four replays. The waiting replays then made the mover ask for
gaps (340), which widened the next run of free slots again. Filled entries waited
42 clocks for their replay, entries lived 141 clocks against the 128 that 64
entries cover, and misses retried on a full in-flight table.

Fix
---

#. ``slice_request``: while the top owes four gaps or fewer, it closes
   ``xbar_req_ready`` for a gap only if the previous edge was not closed for one.
   Lookups and free slots then alternate, and every free slot finds a grant.
   The gaps asked on bit 1 of ``west_req_gaps`` are counted apart and paid first,
   back to back, because the mover asks for two free slots in a row.
#. ``ctrl_mover`` and ``ctrl_mover_victim``: in a cycle in which both sector
   groups are free, a victim line with both sectors left is read with one
   command of both groups (``ctrl_dc_groups`` = 11, as for a line replay), and
   the bank sends sector 1 on ``ctrl_vd_*`` a cycle after sector 0. The next
   cycle takes no other victim read or repair read. ``ctrl_lookup`` tells the
   mover when the lookup issued next may be a write (``write_next``), because
   its park would take the buffer's write port in the cycle of the second beat,
   and no pair is read then.

A first form of step 1 spaced every gap. It gave 54.07 alone and 54.21 with
step 2, but ``make bench-init`` then reported a hit status at n+9 with no retry
possible in ``test=random,seed=2`` (random start 1) and ``test=stress`` (random
start 3), and ``make bench-sim`` one in ``test=random,seed=2``. A trace of the
first showed the mover's gaps paid on every second edge, its waiting move found
no slot that it could use for twelve clocks, and the backstop then held Q for six
clocks while request 0x289 waited. Paying the mover's gaps first removed both.

No port of a partition or of the slice changed.

.. list-table::
   :header-rows: 1

   * - Steps
     - Fill (bytes a clock)
     - Writeback (bytes a clock)
     - Window (clocks)
   * - none (e85df9e)
     - 49.74
     - 49.74
     - 2,842
   * - 2
     - 49.53
     - 49.50
     - not measured
   * - 1, first form
     - 54.07
     - 54.49
     - 2,644
   * - 1, first form, and 2
     - 54.21
     - 54.46
     - 2,594
   * - 1 and 2 (B5)
     - 54.86
     - 55.32
     - 2,570

From the B5 log::

   FIGURE fill_bytes_per_cycle 54.86
   [34625] ERROR fill_bytes_per_cycle 54.86 is below 63.0 (2048 events)
   FIGURE writeback_bytes_per_cycle 55.32
   [34625] ERROR writeback_bytes_per_cycle 55.32 is below 63.0 (2048 events)

Open
----

The goal is still missed. The victim beats of the four banks share one bus, so a
victim read must go in 98.4% of the clocks for 63.0. In the steady part of B5 the
bus carried a beat in 1,667 of 1,912 clocks (87%). Of the 245 idle clocks, 137
had readable lines only in the bank of the fill write, 56 only in the bank of the
replay, 22 only in the group of the lookup, and in 30 no victim line waited.
Victims then arrive late, the memory reads wait in their queue, and misses retry
on the read queue. These variants were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Variant
     - Fill (bytes a clock)
     - Result
   * - Read queue of 32 and 32 victim lines, on the first form of step 1
     - 54.89
     - Retries moved to the in-flight table (entries lived 131 clocks)
   * - Misses retry at 13 queued reads instead of 10
     - 54.69
     - Retries moved to the victim line limit
   * - Fill write steered from the oldest victim line outside the replay's bank
     - Lower, cause not traced

A second data command port would let a bank take a fill write and a victim read
to different groups in the same clock, but in a lookup cycle both need the group
that the lookup leaves free, so it would remove only part of the 137 clocks.

All eleven bench runs pass in Verilator and in the four-state simulator except
the workload's rates, with no assertion failure, and ``make bench-init`` passes
every run from all four starts except the workload's rates. ``make bench-model``
passes its 15 checks, and ``make model`` passes all three Murphi models, which do
not model the timing of victim reads or of gaps.

Synthesis of ``l2s_ctrl`` gives 57,812 cells and 18,420 registers and misses the
clock by 3 ps by the layout estimate, as e85df9e does with 57,259 cells. Its
latest path is the register of ``bank_tw_valid[0]`` to its port. A first form of
step 2 kept the pair flag in the mover as well as in the victim unit, and the
line of the second beat in a register of its own. It missed by 64 ps, with the
latest paths in the verdict, which did not change, and with smaller cells across
the block. The same happened with the pair held off by a constant (74 ps) and
with the victim unit's five new registers alone (67 ps), so the miss did not come
from the new paths. The flag now comes from the victim unit alone, and the second
beat takes its line from the tracking stage.
Synthesis of ``l2s_bank``, whose RTL did not change, gives 25,465 cells and meets
the clock with 4 ps to spare. Neither partition was placed or routed, so the
routed miss of 7.2 ps on the fill pick is unchecked.
