Sign-off run 1
==============

The first whole sign-off run judged the layout of commit 4687ccf with the configuration of
commit 71e3bcd. Twenty-seven checks passed. Three failed: slack, drc and record.

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.14928 ns (at least 0),
         u_table.u_slice_1.weight[1]$_DFF_PP0_/Q to u_table.u_slice_1.u_even.u_macro/A_DIN[45];
         2 of 13514 endpoints miss, by 0.2974 ns in all
   FAIL  drc          3 of 4 items passed, 1868 s
         fail rule/Slt.c.M5: 5 of 'Max. Metal5 width without requiring a slit = 30.00'
         at (1069.80, 1340.52) in ical_top, (1792.93, 1340.52) in ical_top, ...
   ERROR record       runs/signoff.csv has no row for ical_top

Setup
-----

The two failing endpoints were SRAM data inputs of table slice 1. A fold's new word came
from the slice's multiply-add straight into ``A_DIN``, through the hold delays that every
SRAM input needs at the slow corner. The slice now registers the word it writes
(``write_q``), so every SRAM input comes from a flop beside the macro, as the plan assumes.
A fold and a sequencer write each take one cycle more, and ``ESTIMATOR_CYCLES`` rose from
2,227 to 2,228.

DRC
---

All five markers lay on the north edge, at the Metal5 jumpers that take each tap of the
inboard rail across the outboard rail's bar. Each jumper was one shape 44.65 um wide, sized
for the whole rail's current at 70% of the LEF limit, and Metal5 wider than 30 um needs a
slit. The jumpers are now fingers of at most 25 um with 2 um gaps, and the TopVia1 cuts of
all fingers together are held to the whole rail's current at each end.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - peak-workload power
     - 39.05 mW
   * - static drop, VDD
     - 0.36% (4.35 mV)
   * - static drop, VSS
     - 1.51% (18.2 mV), limit 1.6%
   * - hold slack
     - +0.055 ns
   * - LVS
     - passed
   * - mutants
     - 28 of 30 and 19 of 20 caught

The VSS drop is four times the VDD drop. Four straps of VSS on the north edge and five on
the south edge get no jumper to their bar, because it would collide with a tap's jumper,
and reach the taps only through the rails and the other edge. This was not changed in the
run that followed and stays the weakest margin of the grid.

While this run's DRC was in progress, a later flow run rewrote the layout files in the same
folder. The DRC markers lie on shapes that both layouts share, and later runs judge a copy
of the layout made for the run.

Not run in this record: the project's own current-density check, which needs the sign-off
run's current files of the final layout.
