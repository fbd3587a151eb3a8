Slice placement: congestion in the west strip and bank-to-controller wires
===========================================================================

Run P1 of ``l2s_slice``, 2026-12-20 16:04, on the working tree between commits
efc3961 and 359fb01, placed against the partitions' placement views at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
   * - WNS / TNS
     - -165.0 ps / -6,750 ps
   * - global placement overflow
     - 235,768
   * - placed cells (own)
     - 62,545 (23,395 after synthesis)
   * - outline
     - 317.2 x 817.6 um (2.6:1, about 2:1 required)

The worst paths run from bank 0 and bank 3 to the controller over the top's
OR of the four victim beat buses::

    u_bank0/ctrl_vd_data[390] (l2s_bank)           616.2
    load_slew37244/Y (BUFx2_ASAP7_75t_R)  154 ps slew  778.8
    load_slew37246/Y (BUFx2_ASAP7_75t_R)               1061.9
    _31991_/Y (OR4x1_ASAP7_75t_SL)                      1211.0
    u_ctrl/bank_vd_data[390] (l2s_ctrl)                 1218.6
    slack (VIOLATED)                                    -165.0

Each such wire crosses a whole bank on M7, where the partition's abstract
leaves no room for a repeater, and the west strip, 40 um wide, carries the
crossbar registers, write-data slots and response buffer of 13,000 flops,
which is where the overflow sits (horizontal congestion at x = 40 um).

The partitions came out taller than planned (bank 159 um, controller 113 um),
so the outline is 818 um instead of 660. Fixes for the next floorplan, none
tried yet: repeater lanes through the banks, a pipeline register on the
bank-to-controller buses in the channels, the controller's own input path
shortened, and a wider west strip or the write-data slots moved into the
controller's height.
