Coverage and mutants at every level: runs M1 and M2
===================================================

Runs M1 and M2 are ``signoff run signoff/LEVEL.toml -j 4 --only coverage,mutants``
at each level, two levels at a time, on a machine shared with a layout build and
other sign-off runs. M1 ran on 4208d28, the bench of run B10. M2 ran on 71b3bce,
which adds the directed sequences below to test=errors and test=faults and leaves
the RTL, the draw and the twelve runs as they were. The bank and the controller
are judged inside the slice testbench, with the mutant in ``u_bank0`` or
``u_ctrl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Time (s)
   * - l2s_bank
     - M1
     - 268 of 268
     - 113 of 113
     - 19 of 30 (63.3%)
     - 18 of 20 (90%)
     - 313
   * - l2s_bank
     - M2
     - 268 of 268
     - 113 of 113
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 309
   * - l2s_ctrl
     - M1
     - 1,966 of 1,984
     - 789 of 804
     - 22 of 30 (73.3%)
     - 13 of 20 (65%)
     - 687
   * - l2s_ctrl
     - M2
     - 1,967 of 1,984
     - 791 of 804
     - 24 of 30 (80%)
     - 16 of 20 (80%)
     - 547
   * - l2s_slice
     - M1
     - 2,683 of 2,703
     - 1,077 of 1,093
     - 24 of 30 (80%)
     - 14 of 20 (70%)
     - 1,175
   * - l2s_slice
     - M2
     - 2,684 of 2,703
     - 1,079 of 1,093
     - 28 of 30 (93.3%)
     - 14 of 20 (70%)
     - 1,008

The bars are 85% of all drawn mutants and 70% of those in control logic, and
the time is the wall time of each run. In M2 the bank and the slice meet both
bars, the slice's control figure exactly, and the controller misses the first.

Answered survivors
------------------

Each of these M1 survivors makes the named item fail when its mutant is switched
on in the run's command (``mutants/runs/NUMBER.log.cmd`` with the new cases), and
the item passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - M1 survivor
     - Run, item
     - First failure on the mutant
   * - bank 31, way 3 correctable flag held low (``bank_tag.sv:311``)
     - errors, single tag errors in each way of bank 0
     - the read after the flip misses where a hit in way 3 was expected
   * - bank 22, bit 49 of the flip vector lost (``bank_data.sv:278``)
     - errors, single data errors at each bit of codeword 0
     - DATA_CE_COUNT reads 0 after the flip of bit 49
   * - bank 1, bit 1 of bit B stuck at 1 (``bank_data.sv:256``)
     - errors, double data errors at bit pairs one index bit apart
     - the read of the pair (2, 0) returns no error
   * - bank 11, way 3 owner taken from the damaged entry (``bank_tag.sv:290``)
     - faults, item 3 with bits 4 and 5 of way 3
     - LINES_0 stays at 4
   * - bank 9, 18, 21 and control 110, ages that the initialization leaves
       other than 0 in sets 35, 57, 61 and 41 (``bank_age.sv:59-61``)
     - faults, victim order from the ages after power-up and after a main reset
     - a miss allocates way 1 where the ages give way 0
   * - controller 7, way 8 older than way 7 in one compare (``ctrl_replacement.sv:27``)
     - faults, victim order across banks 1 and 2
     - the third miss allocates way 8 where the ages give way 7
   * - controller control 100, ages changed by a hit outside the fill mask
       (``ctrl_lookup.sv:1103``)
     - faults, victim order after a hit outside the fill mask
     - the last miss allocates way 1 where the ages give way 0
   * - controller control 102, LINES_4 never counting up (``ctrl_regs.sv:392``)
     - faults, LINES_i of every instance
     - LINES_4 reads 0 against 5
   * - controller 19, in-flight entry 47 not found for PA[16] = 0
       (``ctrl_inflight.sv:152``)
     - faults, requests that meet a fill in flight
     - a joining read hits where a miss in the fetch's way was expected
   * - controller control 92, a read that joins a write's fetch not made its
       first waiter (``ctrl_inflight.sv:384``)
     - faults, requests that meet a fill in flight
     - a response beat for an ID that is not outstanding
   * - slice 3, LINES_3 counting the lines of instance 2 (``ctrl_regs.sv:385``)
     - faults, LINES_i of every instance
     - LINES_3 reads 3 against 4
   * - slice 8, way 1 aged on every allocation of a free way (``ctrl_replacement.sv:79``)
     - faults, victim order from the ages after power-up
     - a miss allocates way 1 where the ages give way 0
   * - slice 9, parity of codeword 6 of sector 1 read inverted (``secded_decode.sv:48``)
     - errors, poisoned fill under a parked write, one codeword uncovered
     - the read of sector 1 with codeword 6 uncovered returns no error
   * - slice 18, check bit 2 of codeword 0 of sector 1 written inverted
       (``bank_sector_group.sv:39``)
     - errors, single tag errors in each way of bank 0
     - DATA_CE_COUNT reads 0x10 after the clean line reads

The controller's survivor 19 and control survivors 92 and 100 hold only for one
in-flight entry or one compare, so the fill-in-flight item moves its fetches up
the in-flight table by eight entries a round, and the age items fill every set.

Survivors left in M2
--------------------

These change nothing at the slice's ports for any input, by the reasoning given,
which no proof has checked. They are rows for the pending list, not answered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no port sees it
   * - bank 3, tag decoder of way 1, syndrome bit 2 held high in the compare
       for entry bit 4
     - Entry bit 4 is an instance bit, which the corrected row takes from the
       copy unless the copy is uncorrectable. A single error in bit 4 beside an
       uncorrectable copy takes three flipped bits in one entry. INJECT flips at
       most two, and every row write re-encodes the entry and its copy.
   * - bank 24, tag decoder of way 2, syndrome bit 0 held low in the compare
       for entry bit 24
     - The compare then also matches syndrome 0x4B, which has even weight and
       so comes only from a double error. The way is invalidated, and the tag
       bit of an invalid way is never read before it is written again.
   * - bank 23, data decoder of codeword 6 of sector 0, syndrome bit 3 held high
       in one compare
     - The compare then also matches syndrome 0xF0, again a double error.
       Codeword 6 only ever holds the poison code (syndrome 0x03), because
       INJECT flips bits of codeword 0 alone.
   * - bank 14, tag row drain during initialization
     - No row is pending during initialization. The count is reset with the
       initialization, and the controller issues no lookup and no row write
       before every bank has finished it, which the bank's assertion checks
       in every run. A REPART write during initialization, at power-up and
       after a main reset, was tried on the RTL and on the mutant, and both
       pass.
   * - bank control 98, victim data valid not gated by the reset
     - The valid rises only in the clock after the reset falls, and only
       ``bank_vd_valid`` of the controller sees it. The controller reads that
       input in no logic (an allowed unread input), and its assertion on it is
       off during the reset.
   * - controller 6, reset value of the walk ways
     - The walk ways are read only when a walk closes, and every walk starts
       with the REPART write that loads them.

The controller's other survivors are not answered: 2 (the mover's candidate
choice at the last beat of a line replay), 3 (the walker's urgent slot during a
rewind), 9 (a bit of the eviction buffer's row encode), 13 (the first waiter of
in-flight entry 44 set by a joining write), 20 (the byte enables of park slot 0
kept at a new park) and control 94, 101, 107 and 108. Rounds of partial write
misses back to back, an eviction buffer filled with dirty victims while
writeback credits were withheld, and writes that join writes in every in-flight
entry were tried against 9, 13 and 20 and did not catch them, so they were not
kept. At the slice, survivors 5 (the order of pending tag rows of one set in
bank 3) and 6 (the walker's gap request) are not answered, nor control
survivors 90, 92, 94, 98, 107 and 109.

The bench's twelve runs take 15.6 s in all (``make bench``, run B11, at a load
of about 7). At that load the old and the new cases of test=errors take 0.16 s
and 0.85 s (3,751 and 20,999 clocks), and those of test=faults 3.28 s and
3.30 s (82,975 and 101,261 clocks). The fill-in-flight item gives test=faults a
worst untimed status of n+588, below test=stress's n+616, which sets the
slice's ``bench_max_status_latency``.

Time in CI
----------

CI now runs the mutants at every level (``make ci-signoff``), one level after
another, with the sign-off command's own choice of cores. That run was not
timed. At ``-j 4`` the mutants took 306, 545 and 1,006 s in M2, so the three
levels in turn add about 31 minutes to the 5 minutes that CI takes without
them, well over its aim of 20. The mutants' bench runs are independent of each
other, so ``-j 12`` in the call should bring them to about 10 minutes if the
time scales with the cores, which was not tried because the machine was shared
with a layout build.

Notes
-----

The first M2 attempt at the controller ended after 192 s on a SIGTERM whose
sender is not known, during coverage, and was started again. In M1 and M2 the
bank and the controller ran together, and the slice started once the bank was
done. The equivalence of the six survivors above rests on the reasoning given,
and no proof or pending row has been added for them.

