Bank placement: from -74 ps to -16 ps
=====================================

Runs P0 and P1 of ``l2s_bank``, 2026-12-20 15:01 to 15:59, on the bank RTL of
commit 579775a (synthesis without clock gates, 28,213 cells), placed at the slow
corner with scan flops, stitched chains, 5% derates, 10% on the SRAMs, 25 ps
uncertainty and the 240 ps insertion budget standing in for the tree.

The first placement (15:01) missed by 74 ps. Every failing path ran from a data
SRAM through the SEC-DED decode into the capture register of the read beat
(``hold_data``, ``west_rd_data``, ``ctrl_vd_data``)::

    Startpoint: u_data.g_group[0].u_group.g_macro[3].u_data_ram.u_macro
    Endpoint:   u_data.hold_data[221]
    slack (VIOLATED)  -74.1

The macro's 218 ps access with the 10% derate leaves about 450 ps for five or
six XOR levels, the column match, the correction and the beat select, and the
first placement put the decode logic of the far columns 150 um from their
macros.

Fixes, each in the next run:

* SLVT cells allowed in repair (share 22.6 to 27.8%, limit 35%).
* Pins placed again after the first global placement, so that each bus leaves
  the partition next to the logic that drives it.
* Data macros paired by column, the two sector groups of a column facing one
  pin channel, so a beat's decode sits between its two macros.
* The bank grown by the measured 27% from synthesis to placement, to hold 52%.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - P0, 15:01
     - -74.1
     - -41,780
     - 39,665
     - 53.5%
   * - 15:07, SLVT, pins again
     - -5.7
     - -5.7
     - 40,591
     - 53.4%
   * - 15:28, taller bank at 52%
     - -39.0
     - -148.6
     - 40,265
     - 51.7%
   * - P1, 15:59, macros paired by column
     - -16.3
     - -388.6
     - 40,067
     - 51.6%

In P1 only output ports miss: a QN-only scan flop and its inverter take 90 to
110 ps against the 95 ps that the 713 ps output budget left. The budget was
rederived as 688 ps (the sender keeps 120 ps after the 25 ps uncertainty) and
the routed bank meets it (see the bank routing record).

Not checked in these runs: hold (no clock tree), and any figure that rests on
the SRAM views, which are abstract and single-corner, so all SRAM timing is an
estimate.
