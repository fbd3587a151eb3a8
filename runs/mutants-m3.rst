Controller mutants: run M3
==========================

Run M3 is ``signoff run signoff/l2s_ctrl.toml -j 4 --only mutants`` with its own
output folder, on 57e6780. That commit adds two directed items to test=faults
and leaves the RTL, the draw and the twelve runs as they were in M2. The mutant
sits in ``u_ctrl`` inside the slice testbench, as in M1 and M2.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Time (s)
   * - M2
     - 24 of 30 (80%)
     - 16 of 20 (80%)
     - 547
   * - M3
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 439

The bars are 85% and 70%, so the controller now meets both. M2's time includes
coverage, and M3 ran the mutants alone. The sign-off run reports::

   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   fail pending/all: nothing fails under the pending row l2s_ctrl:mutants:all: remove the row

The pending row has been removed accordingly.

Answered survivors
------------------

Each of these fails the named item when its mutant's command from M3 is run
again (``mutants/runs/NUMBER.log.cmd``), and the item passes on the RTL
(``make bench-cases && make bench``).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Survivor
     - Item of test=faults
     - First failure on the mutant
   * - 20, ``park_valid && park_needs_row`` inverted for the byte enables of
       park slot 0 (``ctrl_mover_fill.sv:517``)
     - parked bytes while every park slot is full
     - the line read of the line in slot 0 (ID 6b5) returns fill data in place
       of its parked bytes
   * - 9, bit 4 of the first free eviction buffer row stuck at 1
       (``ctrl_buf_rows.sv:59``)
     - victim row held while parked writes come and go
     - the read of the victim's line (ID 6d2) returns data other than its
       write

Survivor 20 clears slot 0's byte enables in every cycle without a new park in
which the lowest free slot reads as 0. That is also the value when no slot is
free, so the parked bytes of slot 0 are lost only while all eight slots are
taken. A write miss allocates only while three slots are free, which is why
M2's rounds of write misses never filled them. The item parks six partial
write misses under fills slowed to 300 clocks and then three writes to the
other sector of their lines, which park without allocating and take the last
two slots. Line reads of the six lines then check the parked bytes.

Survivor 9 makes the row list offer row r + 16 for a lowest free row r whose
bit 4 is 0, while it marks row r as taken. Rows 0 to 15 leak one by one, and
the buffer is corrupted only when row 16 is then offered as itself while a
line still holds it through the first leak. The item withholds writeback
credits from the main reset on, so that the first row after the reset goes to
a dirty victim and stays with it. Twenty partial write misses to other sets
follow, one at a time, and each parked write takes and returns a row. Once the
credits are given, the read of the victim's line misses and must return its
write (Dodoma-L2S Interface, Ordering). M2's full buffer did not reach this,
because the channel gives up to 64 writeback credits as soon as the link
rises, and withholding them afterwards left the victims free to leave. A
scratch copy of the RTL with prints showed at most 14 rows in use in that
sequence.

Survivors left
--------------

The remaining four are not answered. Each one's reasons are given below.
Mutants 2, 3 and 13 were checked against a scratch copy of the RTL outside
the repository, with the mutation under a plusarg and prints of the condition
and of every status record, response beat, memory read and writeback beat. No
proof has checked them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Why no check from the Interface sees it
   * - 2, the mover's candidate choice in the cycle after a line replay
       (``ctrl_mover.sv:375``)
     - The bank reads both sectors of a line replay in one access and sends
       the second beat from its hold register to the west strip. A victim
       read's beats go to the controller, so a victim read in the replay's own
       bank in the next cycle meets no conflict, and one in another bank only
       waits a cycle. Victim reads in the replay's bank in that cycle occurred
       in 20 cycles of a sequence of line read misses in bank 0, in 14 of
       test=stress and in 18 of test=random,seed=1, and every run passed. The
       ports differ only in timing and, through the time at which fills end,
       in the ways that misses choose, which Victim choice leaves to that
       timing. Writebacks leave in the order of the victim jobs, whatever the
       order of the victim reads.
   * - 3, ``unretired`` inverted (``ctrl_request_queue.sv:44``)
     - A rewind always has an unretired slot, so the mutant only lets an urgent
       walker take the slot of a rewind, which delays the reissued lookups by
       one slot. The walker becomes urgent after 12 cycles without a slot. It
       never did in the twelve runs, nor in 1,800 back-to-back random requests
       of three instances during a walk, with read credits withheld for the
       first 100 cycles of every 300 requests. The status
       time of a retried request is an open item under Retries, so no check
       can fix it.
   * - 6, reset value of the walk ways (``ctrl_regs.sv:279``)
     - Equivalent. An accepted REPART write loads the walk ways at the edge
       before the walker starts, and the walker takes them as it starts. The
       register block reads them again only when that walk closes. The block
       and the walker take the same synchronized reset, so a walk never
       starts or closes on the reset value.
   * - 13, ``join_first`` stuck at 1 for the first-waiter flag of in-flight
       entry 44 (``ctrl_inflight.sv:384``)
     - Equivalent for every input that was found. Only reads join, since a
       write to a line in flight parks or is retried. The flag changes only
       when a second read joins while the flag is 0. It is set when a read
       allocates the entry or first joins it, and it is cleared only by the
       first waiter's replay, which waits for the fill. A join is refused
       from the cycle of the fill report on, so a second reader always finds
       the flag set. A print of that condition for every entry never fired
       in the twelve runs.

M2 listed 13 as set by a joining write. Writes do not join, and the earlier
sequences of writes to lines in flight could not reach it.

Bench
-----

``make bench`` passes every run in 14.4 s in all, test=faults in 3.30 s and
103,065 clocks (101,261 in M2). The bench also passes from all four random
starts (``make bench-init``). The four-state simulator was not run on these
cases.
