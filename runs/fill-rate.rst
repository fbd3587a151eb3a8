Workload fill rate: replays and victim reads
============================================

Run B4 is the workload bench run (``make bench BENCH_RUNS=test=workload``) with
the mover changes below, compared with the same run on the RTL of commit ca6c50d,
which measures as B3. The fill
window sends 1,024 read misses to sets 0 to 63 in turn, each evicting a line
that is dirty in both sectors, while the crossbar offers a request every clock
and the channel answers at full rate. Its 1,024 lookups and 1,024 tag writes
take 2,048 clocks, and the goal of 63.0 bytes a clock allows about 32 more.

A copy of the run was instrumented with monitors on the lookup slot, the verdict,
the in-flight table and the mover, counted over the whole window. The monitors
are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Use of the lookup slot
     - ca6c50d (clocks)
     - B4 (clocks)
   * - Lookups that allocated
     - 1,024
     - 1,024
   * - Tag writes
     - 1,024
     - 1,024
   * - Lookups that retried (in-flight table full, no buffer rows)
     - 489 (487, 2)
     - 51 (49, 2)
   * - Younger lookups rewound with them
     - 477
     - 32
   * - Mover holds outside tag writes
     - 687
     - 237
   * - No request in the queue
     - 215
     - 242
   * - Whole window
     - 3,916
     - 2,610

No lookup retried on a free fill way, waiter slots, a line in the buffer, a
closing entry or a tag error, the walker was idle, and no read or writeback
credit stalled.

Cause
-----

An entry lived 213 clocks on average on ca6c50d, against the 128 that 64 entries
cover at one miss every two clocks. Of that, 118 clocks passed between the
fill and the replay of the waiting read. A replay needs a cycle without a lookup,
and a stream of misses gives one per miss, its tag write slot. The mover held one
replay and took the next a cycle after the last had gone, so it used at most
every second free cycle. The table then filled, nearly half the misses retried,
and every retry discarded the lookups behind it.

With the replays moving (step 1), the victim reads set the pace. The memory read
of a miss waits until its victim is in the buffer, and the mover held the lookup
slot whenever ten memory reads were queued. Each victim line offered only its
lowest sector left, so a lookup of sector 0 blocked every line that still had
sector 0 to read.

Fix
---

#. ``ctrl_mover``: a spare replay register behind the held one, so that the
   lookup side can hand over the next replay while the first waits.
#. ``ctrl_mover_victim``: a line with both sectors left offers sector 1 while
   a lookup holds group 0.
#. ``ctrl_mover``: in cycles without a lookup, lines with one sector left are
   read first (they used to be sector 0 reads first). The victim choice is made
   ahead for each bank that the fill write may take, and the fill pick only
   selects one, so it no longer passes through the victim priority logic.

.. list-table::
   :header-rows: 1

   * - Steps
     - Fill (bytes a clock)
     - Writeback (bytes a clock)
     - Window (clocks)
     - Mover holds outside tag writes
   * - none (ca6c50d)
     - 34.92
     - 34.92
     - 3,916
     - 687
   * - 1
     - 50.80
     - 50.80
     - 2,774
     - 487
   * - 1, 2
     - 51.55
     - 51.55
     - 2,720
     - 424
   * - 1, 2, 3 (B4)
     - 54.32
     - 54.55
     - 2,610
     - 237

Step 1 brought the wait for a replay from 118 clocks to about 4, and an entry's
life to about 110 clocks.

From the B4 log::

   FIGURE fill_bytes_per_cycle 54.32
   [34375] ERROR fill_bytes_per_cycle 54.32 is below 63.0 (2048 events)
   FIGURE writeback_bytes_per_cycle 54.55
   [34375] ERROR writeback_bytes_per_cycle 54.55 is below 63.0 (2048 events)

Open
----

The goal is still missed. In B4 the mover held the slot for replays that found
no free cycle (about 240 clocks, some under tag writes), for the memory read
queue (115) and for victim reads blocked by a fill write or replay in the same
bank (40). A window of eight victim lines gave 55.44 (six gave 54.86), but
synthesis then put the fill pick through the victim pick into the line queue's
issued flags on its latest path, missing the clock by 159 ps (143 ps with six)
by the layout estimate, so the window stays at four. Taking a replay with one
grant in hand instead of two gave 54.07.

All ten bench runs kept their data, order and isolation checks, in Verilator and
in the four-state simulator (no assertion failure), and random seeds 3 to 12
generated outside the repository gave no error but late statuses. Nine runs
fail on late hit statuses as on ca6c50d. ``make bench-model`` passes its 15
checks. Synthesis of ``l2s_ctrl`` gives 57,932 cells and meets the clock with
0 ps to spare by the layout estimate, against 57,254 cells and a miss of 84 ps
on ca6c50d. The controller was not placed or routed again, so the routed miss
of 7.2 ps on the fill pick is unchecked.
