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
   * - S3
     - 12-20 17:50
     - all
     - 07c5b65 (bank), 3635ca9 (controller), 7196cfb (slice)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,607 / 57,254 / 21,732
     - 
   * - P3
     - 12-20 17:55
     - bank
     - 07c5b65
     - placement
     - -1.9
     - -1.9
     - 23.6
     - 0
     - 
     - 35,109
     - 4,484
   * - P3
     - 12-20 18:04
     - controller
     - 3635ca9
     - placement
     - +9.2
     - 0
     - 22.4
     - 0
     - 
     - 68,090
     - 11,806
   * - P3
     - 12-20 18:12
     - slice
     - 3635ca9
     - placement
     - -127.7
     - -3,394
     - 38.3
     - 163,825
     - 
     - 59,573
     - 8,335
   * - R2
     - 12-20 18:23
     - bank
     - 07c5b65
     - routed, ECO
     - -20.4 (sign-off +15.2)
     - -3,921
     - 2.9 (sign-off 6.8)
     - 0
     - 0
     - 33,829
     - 4,828
   * - R2
     - 12-20 18:41
     - controller
     - 3635ca9
     - routed, ECO
     - -33.9 (sign-off -7.2)
     - -15,902
     - 1.9
     - 0
     - 0
     - 74,269
     - 12,922
   * - P4
     - 12-20 22:14
     - slice
     - e85df9e and later (S4), routed partition views
     - placement
     - +67.7 (on global routes -612.0)
     - 0 (on global routes -1,122,882)
     - 34.5
     - 337
     - 
     - 57,728
     - 7,716
   * - R1
     - 12-20 22:24
     - slice
     - P4 layout
     - routed, not clean
     - -437.1 (on the routing guides)
     - -261,577
     - 10.0
     - 270
     - 296,757
     - 
     - 
   * - R3
     - 12-20 21:22
     - bank
     - e85df9e
     - routed, ECO
     - -29.9 (sign-off -10.1)
     - -1,456
     - 11.4 (sign-off 11.3)
     - 0
     - 0
     - 34,020
     - 5,042
   * - R3
     - 12-20 21:24
     - controller
     - e85df9e
     - routed, ECO
     - -15.0
     - -977
     - 6.5
     - 0
     - 0
     - 69,276
     - 12,230
   * - R4
     - 12-20 22:01
     - controller
     - 35b4db5
     - routed, ECO
     - -4.6 (sign-off +5.0)
     - -16
     - 10.1 (sign-off 10.8)
     - 0
     - 0
     - 70,821
     - 12,391
   * - R5
     - 12-20 23:21
     - controller
     - 8a381bc
     - routed, ECO
     - -6.6 (sign-off +4.4)
     - -8
     - 11.1 (sign-off 10.9)
     - 0
     - 0
     - 70,161
     - 12,357
   * - R6
     - 12-20 23:51
     - controller
     - 34c7300
     - routed, ECO
     - -2.9 (sign-off +5.4)
     - -16
     - 10.1 (sign-off 10.1)
     - 0
     - 0
     - 70,326
     - 12,350
   * - R7
     - 12-21 00:40
     - controller
     - 22f1452
     - routed, ECO
     - -0.4 (sign-off +13.0)
     - -0.5
     - 9.3 (sign-off 10.9)
     - 0
     - 0
     - 71,409
     - 12,457
   * - R4
     - 12-21 01:10
     - bank
     - 22f1452
     - routed, ECO
     - -5.2 (sign-off +13.4)
     - -118
     - 9.6 (sign-off 11.7)
     - 0
     - 0
     - 34,140
     - 5,078
   * - R2
     - 12-21 00:42
     - slice
     - 06f566c, RTL of 22f1452
     - routed, not clean
     - -857.5 (on the routing guides)
     - -2,032,479
     - 10.9
     - 89
     - 275,003
     - 
     - 
   * - R3
     - 12-21 01:00
     - slice
     - 06f566c
     - routed, not clean
     - -985.3 (on the routing guides)
     - -1,366,308
     - 7.8
     - 175
     - 7,916
     - 
     - 
   * - R4
     - 12-21 01:28
     - slice
     - 251f71f
     - routed, not clean
     - -418.3 (on the routing guides)
     - -177,827
     - -8.5
     - 81
     - 2,181
     - 
     - 
   * - R5
     - 12-21 01:53
     - slice
     - 8057b74
     - routed, not clean
     - -329.9 (on the routing guides)
     - -105,927
     - 11.2
     - 25
     - 45
     - 
     - 
   * - R6
     - 12-21 01:57
     - slice
     - 4da4e47
     - routing stopped
     - 
     - 
     - 
     - 
     - 52,418 after three rounds
     - 63,362
     - 9,277
   * - R7
     - 12-21 02:18
     - slice
     - 4da4e47, registers held at partition pins, partitions R4 and R7
     - routed, not clean
     - -737.9 (on the routing guides)
     - -995,312
     - 8.8
     - 559
     - 16,821
     - 62,757
     - 9,334
   * - R8
     - 12-21 02:55
     - slice
     - 4da4e47, partitions R4 and R7
     - routed, ECO, not clean
     - -174.8 (on the routing guides)
     - -2,552
     - 4.5
     - 737
     - 4,946
     - 57,551
     - 10,596
   * - R9
     - 12-21 02:57
     - slice
     - as R8, placement density 0.35
     - routed, ECO, not clean
     - -308.0 (on the routing guides)
     - -41,718
     - 9.3
     - 601
     - 4,497
     - 60,255
     - 10,724
   * - R8
     - 12-21 03:17
     - controller
     - 8167891
     - routed, ECO
     - -2.1 (sign-off +2.0)
     - -3.4
     - 9.6 (sign-off 10.8)
     - 0
     - 0
     - 70,858
     - 12,371
   * - R10
     - 12-21 03:55
     - slice
     - 8167891, partitions R4 and R8
     - routed, ECO
     - -338.5 (extracted; flat -337.9)
     - -42,318
     - 2.5 (flat +0.3)
     - 73
     - 0
     - 63,039
     - 10,564
   * - R5
     - 12-21 06:48
     - bank
     - 9f68846 with straps every 5.4 um
     - routed, ECO
     - -48.6
     - -232
     - 11.5
     - 0
     - 0
     - 34,332
     - 5,116
   * - R6
     - 12-21 07:14
     - bank
     - d1a7c77 (read-data registers within 80 um)
     - routed, ECO
     - -0.7 (sign-off +12.1)
     - -1
     - 8.7 (sign-off 10.8)
     - 0
     - 0
     - 34,217
     - 5,093
   * - R9
     - 12-21 06:26
     - controller
     - c6cf9cb (R8 with the ECO slew margin)
     - routed, ECO
     - -2.1
     - -3
     - 9.6
     - 0
     - 0
     - 70,859
     - 12,371
   * - R10
     - 12-21 06:48
     - controller
     - 9f68846 with straps every 5.4 um
     - routed, ECO
     - -4.0
     - -44
     - 7.9
     - 0
     - 0
     - 70,261
     - 12,362
   * - R11
     - 12-21 07:44
     - controller
     - d1a7c77 (macro straps)
     - routed, ECO
     - +1.6 (sign-off in runs/l2s_ctrl-signoff-r11.txt)
     - 0
     - 7.9
     - 0
     - 0
     - 71,068
     - 12,466
   * - R11
     - 12-21 09:00
     - slice
     - d1a7c77, partitions R6 and R11
     - routed, ECO
     - -451.0
     - -23,988
     - 5.5
     - 98
     - 0
     - 59,573
     - 10,305
   * - R12
     - 12-21 09:42
     - slice
     - e4360ce, partitions R6 and R11
     - routed, ECO
     - -344.8
     - -14,054
     - 13.0
     - 113
     - 0
     - 58,902
     - 10,280
   * - R12
     - 12-21 12:43
     - slice
     - 68563a0, every level rebuilt from a clean build folder on a new machine
     - routed, ECO
     - -344.8 (as R12)
     - -14,054
     - 13.0
     - 113
     - 0
     - 58,902
     - 10,280
   * - C5
     - 12-21 12:43
     - slice
     - 68563a0 with the controller's pins for near and far banks on separate spans
     - routed, ECO
     - -318.1
     - -15,604
     - 13.1
     - 128
     - 0
     - 57,853
     - 10,449
   * - R13
     - 12-21 14:14
     - slice
     - 6c698f9 (output buffers, memory-side reset copy)
     - routed, ECO
     - -288.9
     - -10,440
     - 13.6
     - 141
     - 0
     - 58,674
     - 10,265
   * - R14
     - 12-21 15:36
     - slice
     - a4afe4e (each buffered port keeps its net)
     - routed, ECO
     - -336.0
     - -10,810
     - 14.5
     - 141
     - 0
     - 58,580
     - 10,273
   * - C6
     - 12-21 17:58
     - slice
     - R14's tree with a repeater on each crossing led through the strip whose loads are partition pins
     - routed, ECO
     - -116.7
     - -1,294
     - 14.3
     - 141
     - 0
     - 
     - 
   * - C7
     - 12-21 18:27
     - slice
     - as C6, loads in one channel of any kind (the victim bus OR gates too)
     - routed, ECO
     - -0.4
     - -0.5
     - 13.7
     - 141
     - 0
     - 
     - 
   * - R15
     - 12-21 18:16
     - slice
     - f3dadc9 with outputs buffered where an inverter also drives logic
     - routed, ECO stopped
     - -286.8 (after routing)
     - -38,893
     - 11.4
     - 121
     - 1,054
     - 
     - 
   * - R16
     - 12-21 19:11
     - slice
     - cb3dfa5 (crossing repeaters), partitions R6 and R11 rebuilt
     - routed, ECO
     - -0.4 (as C7)
     - -0.5
     - 13.7
     - 141
     - 0
     - 
     - 
   * - R17
     - 12-21 19:10
     - slice
     - b067262 (crossing repeaters and output buffers), partitions R6 and R11 rebuilt
     - routed, ECO
     - -0.3
     - -0.3
     - 12.7
     - 121
     - 0
     - 58,268
     - 10,319
   * - R18
     - 12-21 20:18
     - slice
     - b067262 with the memory-side reset copy brought into the east strip
     - detailed route, stopped
     - -0.8 (after the tree)
     - -0.8
     - 10.4
     - 
     - 974
     - 
     - 
   * - R17b
     - 12-21 21:11
     - all
     - 37ae63c (the flow of b067262), every level rebuilt from an empty build folder
     - routed, ECO
     - bank -0.7, controller +1.6, slice -0.3 (as R6, R11, R17)
     - -0.3
     - 12.7
     - 121
     - 0
     - 58,268
     - 10,319
   * - R19
     - 12-22 04:37
     - all
     - ec06dc3 (partitions as R6 and R11, their GDS written without dates); the slice's ECO on the open extractor's parasitics, as E6 with bank 3's clock leaf buffer taken out
     - routed, ECO
     - bank -0.7, controller +1.6, slice -8.3 (open extractor)
     - -22.0
     - 12.5
     - 
     - 0
     - 58,009
     - 10,356
   * - E1
     - 12-21 21:46
     - slice
     - R17b's route, the ECO moving the memory-side reset copy and 4 cells of its output paths to the east pins
     - ECO
     - -16.7
     - -68.5
     - 12.7
     - 
     - 0
     - 
     - 
   * - E2
     - 12-21 21:47
     - slice
     - as E1, with 5 ps of setup margin in the ECO's repairs
     - ECO
     - -0.8
     - -0.8
     - 12.7
     - 
     - 0
     - 
     - 
   * - E3
     - 12-22 00:56
     - slice
     - R17b's route, the ECO's first repair timed on the open extractor's parasitics
     - ECO
     - -47.4 (open extractor; -0.3 on the router's)
     - -534.1
     - 12.5
     - 
     - 0
     - 
     - 
   * - E4
     - 12-22 01:06
     - slice
     - as E3, every extraction of the ECO by the open extractor, slew repair with 10% margin
     - ECO
     - -28.6 (open extractor)
     - -317.9
     - 12.5
     - 
     - 0
     - 
     - 
   * - E5
     - 12-22 03:11
     - slice
     - R17b's route; the ECO on the open extractor's parasitics throughout, with six slow clock leaves split, 396 cells of the crossings' held nets sized, slew repair at 5%
     - ECO
     - -18.7 (open extractor)
     - -142.2
     - 12.5
     - 
     - 0
     - 
     - 
   * - E6
     - 12-22 03:31
     - slice
     - as E5, with 10 ps of setup margin in the repairs and two rounds of sizing after the ECO's route
     - ECO
     - -25.7 (open extractor)
     - -101.0
     - 12.5
     - 
     - 0
     - 
     - 
   * - E7
     - 12-22 03:59
     - slice
     - as E6, with 15 and then 11 held nets widened (twice the width and spacing on M6 and M7) and buffering allowed in the first round after the route
     - detailed route, stopped
     - -26.8 (before the second route)
     - 
     - 12.0
     - 
     - 1,395
     - 
     - 
   * - F1
     - 12-21 13:40
     - slice
     - R13 with the controller's pins on the bank's x (controller -25.6 ps)
     - detailed route, stopped
     - -313.4 (global routes after placement)
     - -27,960
     - 
     - 0
     - 15,543
     - 
     - 
   * - F2
     - 12-21 14:20
     - slice
     - F1 with the bank's fill data in five parts (bank -3.1, controller -24.7 ps)
     - detailed route, stopped
     - -258.4 (global routes after placement)
     - -20,487
     - 
     - 0
     - 26,532
     - 
     - 
   * - F3
     - 12-21 15:00
     - slice
     - F1 with a part of the bank's edge for each data and tag row bit (bank -1.8, controller -24.4 ps)
     - routed, ECO
     - -341.6
     - -8,313
     - 14.6
     - 2
     - 0
     - 56,337
     - 10,081
   * - R20a
     - 12-23 00:08
     - bank, controller
     - 4208d28 (register block, line counts and the tag entry's owner copy mended), flow as R19
     - routed, ECO
     - bank -3.8, controller -11.2
     - bank -13.9, controller -968.1
     - bank 11.8, controller 9.9
     - 0
     - 0
     - 34,862 / 71,570
     - 5,244 / 12,502
   * - K1
     - 12-23 00:15
     - controller
     - R20a with the routed ECO's port register step (upsize, or move to an earlier leaf)
     - routed, ECO
     - -20.6
     - -158.4
     - 1.8
     - 0
     - 0
     - 72,212
     - 12,567
   * - K2
     - 12-23 00:21
     - controller
     - K1 with the leaf buffers of late port registers upsized first (bank: -2.5 ps, TNS -5.4 ps)
     - routed, ECO
     - -18.3
     - -83.9
     - -2.0
     - 0
     - 0
     - 72,186
     - 12,559
   * - K3
     - 12-23 00:27
     - controller
     - K2 with the tree's skew bound at 15 ps instead of 25 ps (10 ps gave the same tree)
     - routed, ECO
     - -1.5
     - -7.5
     - 10.9
     - 0
     - 0
     - 72,120
     - 12,545
   * - R20
     - 12-23 00:33
     - all
     - 0bab7b0 (K3's controller settings, leaf buffers upsized in both partitions' ECO); the slice as R19's flow, whose ECO found no clock leaf to split
     - routed, ECO
     - bank -2.5, controller -1.5, slice -2.9 (open extractor)
     - -5.4 / -7.5 / -4.6
     - 11.0 / 10.9 / 12.3
     - 0
     - 0
     - 34,836 / 72,120 / 60,453
     - 5,241 / 12,545 / 10,571
   * - T10
     - 12-23 06:15
     - slice
     - 1da79b6 with a relay in the far channel of every crossing whose sideways run there passes 20 um (``channel-relays.patch``)
     - routed, ECO
     - -25.9 (open extractor)
     - -189.7
     - 12.9
     - 9
     - 0
     - 62,117
     - 10,713
   * - E13
     - 12-23 07:05
     - slice
     - R20's route, ECO with trial E10's channel buffers on held nets and without E9's clock change (``slice-eco-e10.patch``)
     - ECO
     - -136.6 (open extractor)
     - -138.1
     - 12.8
     - 
     - 0
     - 
     - 
   * - E14
     - 12-23 17:40
     - slice
     - R20's route, ECO with every held crossing over a partition straightened (``crossing_relays.tcl`` of e8d7396 with ``crossing_relay_slew`` 0): 4,685 nets, 874 drivers moved, 1,095 relays
     - ECO, stopped in its first route
     - -92.5 (estimated, before the route)
     - 
     - 
     - 
     - 46
     - 
     - 
   * - E15
     - 12-23 18:08
     - slice
     - R20's route, ECO with the held crossings whose far loads see more than 300 ps straightened (e8d7396): 280 nets, 79 drivers moved, 96 relays
     - ECO
     - -1.8 (open extractor)
     - -2.4
     - 12.8
     - 
     - 0
     - 
     - 
   * - E16
     - 12-23 18:27
     - slice
     - E15, straightened again in each repair round after the ECO's route (``crossing-relays-rounds.patch``): 49 more nets, 8 drivers moved, 10 relays in the first round
     - ECO, stopped in its second route
     - -34.3 (open extractor, after the first route)
     - 
     - 12.8
     - 
     - 379
     - 
     - 
   * - R21
     - 12-23 19:05
     - slice
     - e8d7396 (E15's ECO in the flow) on R20's route, rebuilt from a clean build folder; the partitions came out byte for byte as R20
     - routed, ECO
     - -1.8 (open extractor)
     - -2.4
     - 12.8
     - 
     - 0
     - 60,433
     - 10,557

Bench runs (Verilator, the runs of ``design.json``, twelve from B5 to B7, eleven in B8 and twelve from B9):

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
   * - B3
     - 3635ca9, in CI's clean checkout
     - errors passes; no data, order, isolation or review error in any run; eight runs fail on hit status later than n+7 (1 to 35 hits a run, worst n+11; first read beat at most n+9); workload as B2
   * - B4
     - 7c422bc (the mover's replay spare and victim sector choice)
     - errors passes; no data, order, isolation or review error in any run; eight runs fail on hit status later than n+7; workload: fill 54.32, writeback 54.55 bytes a clock, the rest as B2
   * - B5
     - e85df9e with spaced gaps and victim pairs
     - every run passes but the workload's fill 54.86 and writeback 55.32 bytes a clock, also from all four random starts and in the four-state simulator; lookups, read and write as B2
   * - B6
     - 4da4e47 (``RSP_BEATS`` = 13), bench with the mixed windows and the beat check after a retry
     - every run passes but two, also from all four random starts and in the four-state simulator. test=workload: lookups, read and write as B2, fill and writeback as B5, and read hits mixed with one read miss in 4, 8 and 16 at 683, 768 and 801 lookups per 1,000 cycles against 800, 889 and 941. test=review3: the retried read of case 2 and the five reads behind it return their first beat at n+13 (limit 12)
   * - B7
     - 4da4e47, bench 5a7592b (the workload reports its rates for the sign-off goals, the mixed windows move to test=review3)
     - every run passes but test=review3: the beat after a retry (n+13) and the mixed windows at 681, 765 and 803 lookups per 1,000 cycles; the workload reports 1,000 lookups, read 64.00, write 64.00, fill 54.86 and writeback 55.32 bytes a clock
   * - B8
     - RTL as B7, bench with latency figures, three fill streams and test=review2 merged into test=review (eleven runs)
     - every run passes, 12.5 s in all, also from all four random starts and in the four-state simulator. Figures for the slice's goals: status after a retry n+11 and first beat n+13 (test=review3); worst status of untimed requests n+616 (test=stress, n+69 to n+541 in the others); mixed windows 680.8, 764.7 and 802.9 lookups per 1,000 cycles; workload fill and writeback 56.06 and 56.03 bytes a clock for read sector misses, 46.35 and 46.15 for misses of sector 0, 25.61 and 25.61 for line read misses, lookups, read and write as B7
   * - B9
     - 990609e, bench as B7 with the directed run test=faults added (thirteen runs)
     - every run passes but test=review3, as B7, and test=faults, which fails in each of its six items: 11 of the 576 reads after a racing SET_GROUP_0 write return memory's data (offsets 1 to 6, with 23 of the 24 register writes answered OKAY and LINES_0 at 25 or 26 against 24), both HIT_MASK_0 writes that remove a way answer OKAY while LINES_0 is 1, LINES_0 stays 1 after the tag error for each of the four bit pairs and SET_GROUP_0 is then refused, DATA_CE_COUNT reads 0x0000FFFF against 65,636, a read of REPART answers OKAY, and INJECT reads back 0x000000F8. test=faults fails the same 44 checks from all four random starts and in the four-state simulator, where the other runs were not repeated
   * - B10
     - 85288ec (register block and line count mended), bench as B8 with test=faults (twelve runs)
     - every run passes, 19.3 s in all; test=faults passes in all six items. The figures of every other run are those of B8
   * - B11
     - 71b3bce (directed sequences for the mutant survivors in test=errors and test=faults)
     - every run passes, 15.6 s in all at a load of about 7, also from all four random starts and in the four-state simulator; test=faults' worst untimed status is n+588, the other figures as B8. Coverage and mutants of runs M1 and M2 are in ``mutants-m2.rst``
   * - B12
     - 57e6780 (directed items for the controller's mutants 9 and 20 in test=faults)
     - every run passes, 14.4 s in all, also from all four random starts; the four-state simulator was not run. The controller's mutants of run M3 are in ``mutants-m3.rst``
   * - B13
     - 6644e30 (RTL and bench as B12)
     - every run passes, 30.5 s in all. Figures: workload 1,000 lookups, read and write 64.00, fill and writeback 56.06 and 56.03 for read sector misses, 46.35 and 46.15 for misses of sector 0, 25.61 and 25.61 for line read misses; test=review3 mixed hit streams 750 and 750, one-bank fills 25.02 and 24.83 (sector 0 alone 24.08 and 23.91), status after a retry n+11 and first beat n+13, mixed windows 680.8, 764.7 and 802.9; worst untimed status n+616 (test=stress, n+69 to n+588 in the others). The four-state simulator was not run

The slice's layouts R11 and R12 hold 58,902 to 59,573 cells of their own; their
partitions are counted in their own rows. R11 was routed before the grid and
stream fixes of 131876e, R12 after them and with the ECO stage's second hold
repair. Trial layouts D1 (``slice-drc.rst``), C1 to C4 (``slice-crossings.rst``)
and T1 to T6 (``slice-clock-trunk.rst``) started from R10, C6 and C7 from R14's
clock tree. R15 was stopped in its ECO stage once C7 had shown the crossing
repeaters, and R16 was stopped after its ECO stage, which gave C7's figures.
R18 was stopped in detailed routing, which stayed at about 974 violations from
its 14th round on.

R17b rebuilt every level from an empty build folder on a new machine and
reproduced R6, R11 and R17 to the tenth of a picosecond at every stage; its
whole sign-off run is ``l2s_slice-signoff.txt``. The project's own checks, run
again on R17b (12-22 02:00 to 02:17), gave R17's figures to the tenth of a
picosecond: flat setup -14.4 ps in ``func`` at SS, insertion 605.2 ps, skew
155.7 ps, partition ports 338.0 to 374.9 ps, the controller 230.2 ps behind
its port, hold +10.8 ps; floorplan 28 of 28, cells 7 of 7, the four-state
reset checks and the scan shift of 8, 32 and 91 chains pass, and every
self-test catches its cases. E1 and E2 started from R17b's
route and tried to bring the memory-side reset copy
(``u_clock_reset.main_reset_mem_q``, at x = 40 um in the west strip) to the
east pins in the ECO, with its inverter, two repeaters and an AND gate of its
output paths, on a clock leaf there (arrival 539.3 ps against 580.7 ps). The
moved register's hold loop and scan links then cross the slice instead, and
the only sideways room is in the channels: the first repair saw -2,715 ps on
that crossing, with wires of up to 180 fF, and set it apart, so that the route
after it read -306.9 ps and the second repair ended at -16.7 ps (E1) and
-0.8 ps (E2, with 5 ps of margin) on other paths. The move was not kept: a
crossing of the slice needs its repeaters from the placement's repair, as R18
tried, and R18 did not route. The trial scripts are in
``register-move.patch``.

The whole sign-off run on R17b read -53.6 ps of setup at SS (70 of 42,077
endpoints, u_bank3/ctrl_vd_data[15] to u_ctrl/bank_vd_data[15] through two
channel repeaters and a victim-bus OR gate) and 114 pins over the slew limit at
the ends of the controller's fill-data crossings to banks 0 and 3, where the
flow's own timing read -0.3 ps. The flow's timer, given sign-off's parasitics of
the same layout, reads the same -53.6 ps, so the gap lies in the extraction:
on that path's 170 um net the router's extractor gives 42.2 fF in 50 nodes,
and sign-off's 45.0 fF in 9. E3 and E4 therefore timed the ECO on parasitics
of the open extractor, run apart on the stage's DEF with the platform's via
resistances (``open-extraction.patch``), which give the same 45.0 fF. E3 did
so only for the routed layout and read -47.4 ps on the open extractor's
parasitics after the ECO; E4 for every extraction of the stage, with slew
repair, and read -28.6 ps on 51 endpoints and 100 pins over the slew limit.
Repair may not touch the crossing nets, whose repeaters the placement stage
plans, so the rest needs those repeaters sized or spaced for the sign-off
parasitics. Neither trial was kept.

E5 to E7 and R19 time the slice's ECO on the open extractor's parasitics
throughout (``flow/open_extract.tcl``): the routed layout, each round after the
ECO's own route and the final layout are written as DEF and extracted apart, as
sign-off does, so that the stage reads R17b's route at -285.5 ps (-319.4 ps on
the router's extraction). Three changes serve the misses of R17b's sign-off run.
The clock leaf nets whose sinks see more than 55 ps at the slow corner are cut at
their widest gap and the far group gets a buffer of its own (six nets; the one
that broke the clock slew limit at TT read 90.4 ps). The cells on the
crossings' held nets, which repair may neither buffer nor resize, are tried at
every strength and kept at the best score of setup slack and slew
(``flow/crossing_sizes.tcl``: 394 of 465 cells in E5's first repair; many stood
at BUFx2 and BUFx3 after the earlier stages). Slew repair keeps 5% in hand on the
other nets. E5 ended at -18.7 ps with one round of sizing after the route; E6,
with 10 ps of setup margin and two rounds, at -25.7 ps, on bank 3's victim data
into the controller: there the second repeater's stage took 127 ps at
BUFx12f, about 100 of them in the M7 wire over bank 2, and bank 3's clock pin
was reached 41 ps after the controller's (393.2 against 352.0 ps), while the
paths into bank 3 kept 39.1 ps and its outputs 121 ps of hold. E7 widened the
held nets of the paths still short (twice the width and spacing on M6 and M7)
and let the first round after the route buffer as well; its second route stayed
at 1,395 M7 shorts from the second iteration to the fifteenth and was stopped,
so widening is left off. R19 is E6 with bank 3's clock leaf buffer taken out,
which clocks that pin one buffer earlier: the ECO ended at -8.3 ps and -22.0 ps
in all on the open extractor's parasitics (bank 0's tag row 42 into the
controller, whose input path takes 371 ps of the period), hold +12.5 ps, no
router violation and 12 pins over the slew limit (worst 394.2 ps at
``u_bank0/ctrl_vb_error``), where R17b's sign-off run had read -53.6 ps and 114.
The partitions were rebuilt with R19's flow and came out byte for byte as
before but for the GDS, which is now written without dates, so that their sign-off
runs on it stay valid across rebuilds.

The whole sign-off run on R19 (12-22 09:36 to 11:58, 8,512 s, alone on the
machine, ``l2s_slice-signoff-r19.txt``) reads the ECO's figures on its own
parasitics: setup -8.3 ps at SS in ``func`` on ``u_bank0/ctrl_tr_row[42]`` into
the controller (12 endpoints, 19.6 ps in all), hold +12.5 ps, 12 pins over the
slew limit at SS (worst 392.4 ps at ``u_bank0/ctrl_vb_error``), against -53.6 ps
and 114 on R17b. The clock slew item now passes, and the routing, DRC, LVS, IR
drop and power checks pass as on R17b. The clock check fails on a new item, the
skew among the port registers: six request registers, led by
``u_request.slot[5].data[161]``, are clocked 57.7 ps after the mean at SS
against 41.7 ps. That register is also the latest sink of the flat insertion
check (636.6 ps against 605.2 ps on R17), so the added stage of the leaf splits
and the open extractor's heavier wires both reach it. An earlier run of the
other groups on R19 (12-22 05:18) was stopped by the machine when its memory ran
out while the controller's whole run ran beside it, so a slice run is now made
alone. The project's own checks on R19 (12-22 09:37, same build) repeat the
figures above them: flat setup -14.3 ps on ``mem_rd_valid``, whose launching
reset copy register is clocked at 589 ps through 17 buffers, and -7.6 ps on
bank 0's tag row; hold +10.8 ps; insertion 636.6 ps; skew 169.3 ps; ports 350.3
to 400.8 ps.

The next steps that these runs point to are a leaf split that adds a sibling
buffer on the leaf's own parent net rather than a stage, a balanced feed of the
partition clock ports, an earlier clock for the memory side's reset copy
register, and channel buffers on the 12 held nets that still break the slew
limit.

Sign-off's exceptions check asks for a proof or an assertion of the
functional multicycle path from ``scan_in``. The slice bench therefore drives
new noise on ``scan_in`` every clock of every run, from a generator of its own.
On 12-22 between 01:40 and 02:03, with ``--only`` runs in folders of their own:
a copy of the RTL in which ``scan_in[70]`` gated the memory-side reset failed
all 12 bench runs (``mem_link_up`` fell before the main domain took the
reset); the design's own RTL passed 14 of its 15 bench items, failing only
test=review3 as before, with the same workload figures (fill 54.86 and
writeback 55.32 bytes a clock); and both netlists of layout R17b passed 22 of
24 gate-level items, failing only test=review3 as before.

Records: ``slice-route.rst`` also holds the rebuild of R12 and layouts R13 to
R17, ``slice-crossings.rst`` also runs C5 to C7 and F1 to F3 (with
``facing-pins.patch``), ``partition-ir.rst`` (bank R4 to R6, controller R9 to R11),
``slice-ir.rst`` (the top's drop on R20), ``slice-crossing-relays.rst`` (E14 to E16 and R21, with
``crossing-relays-rounds.patch`` and the excerpts ``l2s_bank-signoff-r21.txt``, ``l2s_ctrl-signoff-r21.txt`` and
``l2s_slice-signoff-r21.txt``), ``first-synthesis.rst`` (S1, S2, S3), ``bank-placement.rst`` (P0, P1),
``slice-placement.rst`` (P1 of the slice), ``bank-route.rst`` (R1 and R2, with
``l2s_bank-signoff.txt`` from R2), ``ctrl-route.rst`` (R2 of the controller),
``fill-rate.rst`` (B4), ``slice-route.rst`` (P4 and R1 to R10 of the slice, with
``l2s_slice-signoff-r1.txt`` and ``-r10.txt``; ``l2s_slice-signoff.txt`` holds
the whole run on R17b; ``l2s_slice-signoff-r14.txt`` the group runs on R14), ``ctrl-input-buffers.rst`` (R7 of the
controller, with ``l2s_ctrl-signoff-r7.txt``; R8 is described in ``slice-route.rst``), ``bank-port-registers.rst`` (R4 of
the bank, with ``l2s_bank-signoff-r4.txt``) and ``reset-x-netlist.rst``.

P3 follows two fixes of placed paths: the bank's partial-write select (-48.5 to
-1.9 ps once clock gates were in) and the controller's victim window and age
ranking (-45.4 and -60.9 to +9.2 ps); the commit messages of 07c5b65, 3a38216
and 3635ca9 give the paths.

Build R20 lays out every level from the mended register block and line counts
(``ctrl-port-registers.rst`` for the controller's trials K1 to K3). Its whole
sign-off runs were made on one machine with 47 GB: the bank's passed
(``l2s_bank-signoff-r20.txt``); the slice's first two runs and the controller's
two runs beside them were ended by the out-of-memory killer, whose first
choice the controller's processes were then made, so that the slice's third
run could go on alone (``l2s_slice-signoff-r20.txt``).
The slice's sign-off process alone takes 18 GB. The controller's whole run was
then made without the slice's beside it (12-23 05:37 to 06:50), and passed
every check but the record of the figures, which still held layout R11's; the
run after it wrote them and gives SIGNOFF PASS with 27 checks
(``l2s_ctrl-signoff-r20.txt``). The slice's second whole run on R20
(12-23 08:05 to 10:30, alone) then gave SIGNOFF OPEN with 25 checks passed,
both partitions' levels among them, and its misses all under pending rows: the
same setup and slew figures as the first run, and a drop of 7.38% at the
controller, which its check now counts at 94.52 mW (``slice-ir.rst``,
``l2s_slice-signoff-r20.txt``).

T10 tried the channel buffer of trial E10 before placement instead of in the ECO.
On R20 the pins over the slew limit are the far loads of crossings whose
sideways run is made at the far end, where the run hangs on the end of the M7
wire over the partition (``u_bank0/ctrl_tw_row[9]``: a BUFx24 in the
controller's channel, 166 um of M7, 42 um of M4 and 24 um of M6, 396.2 ps).
T10 put 377 relays straight below or above the last channel buffer of such
nets, rebuilt the partitions byte for byte and laid out the slice again. The
global route's overflow fell from 180 to 9 gcells, and none of the tag row and
tag entry crossings stayed over the limit, but the ECO ended at -25.9 ps on the
crossbar's byte enables into the request register in the west strip, and 32
pins stood over the slew limit, 15 of them fill-data loads of banks 0 and 3,
whose crossings got no relay. The trial was not kept. E13 added E10's buffers
to R20 in the ECO instead, which rebuilt R20's route to the tenth of a
picosecond: 18 held nets got a buffer in their loads' channel and 14 pins
stayed over the slew limit, but the last route of the ECO left the controller's
tag row 239 to bank 1 with a wire of 377 ps behind a repair inverter, and the
stage ended at -136.6 ps. It was not kept either, so R20 stays the layout, with
its 23 pins over the limit after four attempts (sizing in E5, widening in E7,
buffers in the ECO in E10 and E13, relays at placement in T10).

Build R21 rebuilt every level from commit 6644e30 in a clean build folder on a
new machine (12-23 16:53 to 17:34, four threads): the bank, the controller and
the slice came out exactly as R20, with the slice's ECO at -2.9 ps and 23 slew
misses. The pins over the limit were read on that route
(``slice-crossing-relays.rst``): 19 of them hang at the far end of a held crossing
whose M7 wire the router put on a track up to 80 um from its driver and its
loads, so that the net carries a sideways run at both ends. E14 straightened
every such crossing in the ECO, moving its driver onto the x of its M7 wire and
relaying its far loads from that x, and its route of 9,256 nets did not close.
E15 straightened only the 280 crossings whose far loads saw more than 300 ps
after the route, and ended at -1.8 ps with 6 pins over the limit. E16 repeated
that in the rounds after the ECO's route and stopped at 379 M7 shorts. E15's
change is the flow of commit e8d7396, and R21 is the build of that commit: the
partitions came out byte for byte as R20 (netlists, DEF and GDS), and the slice's
ECO gave E15's figures exactly. The project's own checks on R21: flat setup
+2.3 ps at SS in ``func`` (R20 -2.8 ps), hold +24.5 ps at SS and +10.9 ps at FF;
insertion 620.4 ps, skew 144.3 ps, partition ports 361.9 to 390.2 ps, the
controller 221.9 ps behind its port; floorplan, cells, reset-x and scan shift
pass.

The whole sign-off runs in build R21 were made on a machine with 15 cores and
47 GB. The first runs, of all three levels side by side from 12-23 18:51, ran
short of memory: the bank's passed with 28 checks (``l2s_bank-signoff-r21.txt``),
the out-of-memory killer ended the controller's after 23 checks, and the end of
the session ended the slice's after 17. Run again alone, the controller's run
(12-23 23:05 to 12-24 01:25, ``l2s_ctrl-signoff-r21.txt``) passed with 28 checks,
every recorded figure equal to R20's, and the exceptions audits of its two modes
took two hours of it. ``make check-top-ir`` on R21, with both partitions' runs,
read 1.13% on VDD and 1.18% on VSS at the controller, as on R20, and its
self-test at four times the partitions' power failed as required (4.51% and
4.65%). The slice's run, alone from 12-24 01:25 (``l2s_slice-signoff-r21.txt``),
had passed 24 checks by 06:40, slack (setup met at every corner, +0.2 ps at SS),
power (each partition at its own run's power), grid, exceptions, clocks,
constrained, sdc, macros, DRC and LVS among them. It read 6 pins over the slew
limit at SS and 3 at TT and FF, and the drop check 7.38% on VDD and 6.66% on VSS
at the controller, both under their pending rows. Its six timing sessions ran
one after another from 02:02 to 03:26, the audits of ``shift`` (03:31 to 04:04)
and ``func`` (04:32 to 05:11) followed, and each rail's drop took about 25
minutes. The end of the session ended it at 06:40 in its routing check, which
had cut one window into 15 smaller ones, before its routing, levels, goals and
record checks reported. A run of the power, grid, ir, macros, routing,
levels and goals checks alone (``--only``, in a folder of its own), started
beside it at 03:43, lost its routing check to the out-of-memory killer and was
stopped at 04:25.

On the next machine (15 cores, 47 GB) build R21 was made again from commit
e8d7396 in a clean build folder (12-24 10:35 to 11:08, four threads), with the
flow figures of R21 at every level (slice final -1.8 ps, hold +12.8 ps, 60,433
cells). The partitions' whole runs, side by side at ``-j 8`` and ``-j 4``
(12-24 12:21 to 13:28), passed with 28 checks each, every recorded figure equal
to R20's (``l2s_bank-signoff-r21.txt``, ``l2s_ctrl-signoff-r21.txt``). The
slice's whole run, alone at ``-j 8`` from 14:00 (``l2s_slice-signoff-r21.txt``),
ran about twice as fast as the run at ``-j 14`` above and gave the same figures
where both reported. It ended at 16:49 with SIGNOFF OPEN: 26 checks pass and
slew (6 pins at SS), the drop check (7.38% and 6.66%, under its ``tool:`` row)
and the goals stay open. Setup is +0.2 ps at SS and hold +29.9, +19.2 and
+12.8 ps at SS, TT and FF; power counts each partition at its own run's power;
levels passes with both partitions' runs. The routing check ran the router's
checker on strips of the die, and two of its tiles were cut into nine strips
each (the first five strips of one held 14, 24, 17, 89 and 64 markers, none
over 44 nm across). It left every one of these markers out as an edge of its
own tiles, wrote no violation and passed, as the flow's router, which ended at
no violation, had read it. That check took 10,156 s from the run's start,
its strips running one after another beside the audits and the drop.

Known gaps of the bench, found while writing or reading it and not yet closed:

* The figure of the worst untimed status (n+616 in test=stress) mixes every
  cause of a late status, so a new late status elsewhere stays under its one
  pending row. Timed and strict sequences still fail their runs.
* First beats of hits that are not strict (``xbar_rsp_ready`` low, or older
  beats waiting) are not timed.
* The outcome of item 2 of test=faults (SLVERR at the hit-mask write) is written
  into the case, not predicted by the reference model, which stops counting
  lines once a fill mask changes.
* The merged test=review run starts its second part after a main reset only;
  the AXI4-Lite reset is not asserted between the parts.
* The rate of line-read hits, one every two clocks, is derived in the
  Specification from the acceptance rule and is not measured by a run.
* The reasons given for the mutants that survive (``mutants-m2.rst``,
  ``mutants-m3.rst``) come from reading the RTL and from trial sequences, not
  from a proof.
* A walker on its last error pass leaves a way with an uncorrectable tag error
  among the departing ways, and LINES_i keeps counting it until a later lookup
  of that set invalidates the way, so SET_GROUP_i stays refused until then.
  TAG_UE_COUNT does not count a way that a tag write clears on the last error
  pass. Both were found by reading the RTL, and no run shows them.
