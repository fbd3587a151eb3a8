First synthesis: the controller at 2.6 times its ceiling
=========================================================

Run S1, 2026-12-20 15:00 to 15:45, on the RTL of commit ef22cce, each level
synthesized at the slow corner with registers kept by name and no clock gating.

The bank came out near its plan and the top near its ceiling, but the
controller was far over both:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Sign-off ceiling
     - S1 cells
     - S1 registers
   * - ``l2s_bank``
     - 21,000
     - 42,000
     - 28,213
     - 4,287
   * - ``l2s_ctrl``
     - 21,000
     - 42,000
     - 118,263
     - about 26,000
   * - ``l2s_slice`` own
     - 12,000
     - 24,000
     - 23,395
     - 13,030

Trial synthesis of the controller's two halves put 42,101 cells in the lookup
side (26,237 of them in the in-flight table) and 68,002 in the data mover,
whose fill buffer slots (4,312 flops), per-row byte enables (4,096) and victim
address table (2,112) were merged in place and picked out of order through
wide multiplexers.

Cause and fix
-------------

The flops that the plan asked for were not the problem so much as their read
ports. The in-flight table was rebuilt with one read port a stage, a set plus
six tag bit compare confirmed by the bank's hit, and a shared pool of eight
waiter slots. The mover got an in-order fill store of 12 beats with the parked
row merged after it, eight park slots with their own byte enables, and one
queue of 16 dirty victim lines. Synthesis now turns register enables into the
kit's clock gates (run S2).

.. list-table::
   :header-rows: 1

   * - Controller
     - Cells
     - Registers
   * - S1, commit ef22cce, no clock gates
     - 118,263
     - about 26,000
   * - S2, commit 618c44a, clock gates (2,425 ICG)
     - 55,479
     - 18,300
   * - same, in-flight table at 48 / 96 entries (lookup side alone)
     - 22,601 / 30,035
     - 5,435 / 7,403

The in-flight table stays at 64 entries: 48 saves about 2,200 cells (9% of
the lookup side) and would cover 96 instead of 128 clocks of memory round
trip at full fill rate.

What is still open
------------------

The controller is still 1.3 times its 42,000 planned size, which the sign-off
``size`` check allows up to 63,000 synthesized logic cells, and 2.6 times the
plan's 21,000. The remaining bulk is the fill store (about 870 cells a credit)
and the in-flight table. Keeping fill beats in the eviction buffer macros
would remove most of the fill store; that is an architecture change and has
not been reviewed or tried.
