Runs
====

One line a run that decided something. Timing is at the slow corner with
5% derates (10% on the SRAMs), 25 ps setup uncertainty, scan flops and
stitched chains; before a clock tree the partitions take their insertion
budgets as ideal latency. Hold is at the fast corner after a tree, else at the
slow corner. Area is standard-cell area. The records beside this table give
the paths, causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 10 9 16 8 9 10 7 8 5 8 8

   * - Run
     - Time
     - Level
     - Source
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - S1
     - 12-20 15:00
     - all
     - ef22cce
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 28,213 / 118,263 / 23,395
     - 
   * - P0
     - 12-20 15:01
     - bank
     - 579775a
     - placement
     - -74.1
     - -41,780
     - 35.3
     - 0
     - 
     - 39,665
     - 4,981
   * - P1
     - 12-20 15:59
     - bank
     - 579775a
     - placement
     - -16.3
     - -389
     - 27.5
     - 0
     - 
     - 40,067
     - 4,827
   * - P1
     - 12-20 16:00
     - controller
     - tree between efc3961 and 359fb01
     - placement
     - -1.3
     - -1.3
     - 24.3
     - 0
     - 
     - 91,847
     - 13,320
   * - P1
     - 12-20 16:04
     - slice
     - tree between efc3961 and 359fb01
     - placement
     - -165.0
     - -6,750
     - 31.4
     - 235,768
     - 
     - 62,545
     - 8,582
   * - R1
     - 12-20 16:39
     - bank
     - P1 layout
     - routed, ECO
     - -12.4 (sign-off +9.7)
     - -949
     - 10.4 (sign-off 10.0)
     - 0
     - 0
     - 36,748
     - 4,934
   * - S2
     - 12-20 16:56
     - controller
     - 618c44a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 55,479
     - 
   * - P2
     - 12-20 16:57
     - controller
     - 618c44a
     - placement
     - -45.4
     - -9,062
     - 27.4
     - 0
     - 
     - 66,643
     - 11,607

Bench runs (Verilator, ten runs of ``design.json``):

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Result
   * - B1
     - 618c44a, bench e5e8c8a
     - errors passes; data checks pass in all runs; nine runs fail on hit status at n+8 or n+9; workload fill and writeback 21.9 bytes a clock
   * - B2
     - 7196cfb, bench dda0d3a
     - errors passes; data checks pass in all runs; eight runs fail on hit status later than n+7; workload: 1,000 lookups per 1,000 cycles, read 64.00, write 64.00, fill 34.92, writeback 34.92 bytes a clock

Records: ``first-synthesis.rst`` (S1, S2), ``bank-placement.rst`` (P0, P1),
``slice-placement.rst`` (P1 of the slice), ``bank-route.rst`` (R1, with
``l2s_bank-signoff.txt``).
