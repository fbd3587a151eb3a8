Slice power grid: static drop at the top
========================================

The slice's whole sign-off run on layout R20 was the first to count each bank
with the power of its own whole run (80.04 mW) instead of its timing view, and
its drop check read 4.42% on VDD and 3.78% on VSS against the top's share of
1.2% (8.4 mV), worst at ``u_bank0`` and ``u_bank3``. The run on R19, with the
partitions at their views' power, had read 1.00% and 1.15%.

Cause
-----

The check's current table (``ir/VDD.current.csv`` of the R20 run) shows where the
bank's current enters the top's grid. Of the 690 M6 segments of VDD over bank 0,
the ones that carry current are those that join x = 227.886 um on each of the
bank's 30 VDD pins to the nearest M7 strap, 2.6 to 4.3 mA each. The check gives
a partition's whole current to one point of each of its supply pins, the middle
of the pin shape, and the bank's pins are full-width M6 straps, so 114 mA enters
in one line of 30 points down the bank's middle, and a few M7 straps carry it
all. Inside the bank the current spreads over the whole area through the bank's
own M5 and M6 straps, and enters the top's grid through every M6 to M7 via
along the pins, which is how the top's grid was sized (Specification, Power).

The check of the project (``make check-top-ir``) solves the same routed slice
with each partition's supply pins cut into pieces one top strap pitch long
(10.8 um), so that each piece takes its share of the partition's current where
the top's straps meet it. Each partition counts with its own whole run's
power, the top's cells with the power that the timer gives them from Liberty at its
default activity, and both nets are fed at the
slice's 1,000 bump points.

.. list-table::
   :header-rows: 1

   * - Model of the partition current
     - VDD
     - VSS
     - Worst place
   * - At the middle of each pin (first sign-off run on R20, controller at its view's power)
     - 4.42%
     - 3.78%
     - ``u_bank0`` and ``u_bank3``, 31.0 and 26.4 mV
   * - Along each pin, every 10.8 um (``make check-top-ir`` on R20, 12-23 08:05, controller at its R20 run's 94.52 mW)
     - 1.13%
     - 1.18%
     - ``u_ctrl``, 7.9 and 8.2 mV
   * - At the middle of each pin (whole run on R21, 12-24 01:25, each partition at its own run's power)
     - 7.38%
     - 6.66%
     - ``u_ctrl``, 51.7 and 46.6 mV
   * - Along each pin, every 10.8 um (``make check-top-ir`` on R21, 12-24 01:50)
     - 1.13%
     - 1.18%
     - ``u_ctrl``, 7.9 and 8.2 mV

The grid is left as it is, because the current that the command's check puts on
that middle line does not flow there, and the sign-off item stays open with a
reason that starts with ``tool:``. The self-test of the check runs it with each partition at
four times its power and must fail (4.51% on VDD and 4.65% on VSS).

The second whole run on R20 (12-23 08:05 to 10:30), once the controller had
a run of its own, counted it at 94.52 mW the same way and read 7.38% on VDD and
6.66% on VSS at ``u_ctrl``. No dynamic drop was checked.
