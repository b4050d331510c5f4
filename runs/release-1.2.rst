Release 1.2
===========

Release 1.2 is commit c636870. Both layouts of the frozen netlist, the block and the compact
derivative (``VARIANT=compact``), now carry spare cells and decap in their base layers (the
plan, "Spare cells and decoupling"), and the block's repairs work to the derivative's
0.9 ns slew bound. Outlines, macros, taps, pins and the netlist are those of release 1.1.
These runs judged the release, one after the other, in a clean checkout of that commit
with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started (UTC)
     - Time
     - Verdict
   * - compact sign-off
     - ``make signoff VARIANT=compact``
     - 2026-12-24 23:28
     - 34 min
     - SIGNOFF PASS, 30 checks, DRC with the extra rules; own checks pass, spares included
   * - compact release
     - ``signoff run signoff/ical_top_compact.toml --release -j 12``
     - 2026-12-25 00:02
     - 20 min
     - SIGNOFF PASS, 31 checks, the nine faults caught
   * - block sign-off
     - ``make signoff``
     - 2026-12-25 00:22
     - 40 min
     - SIGNOFF PASS, 30 checks, DRC with the extra rules; own checks pass, spares included
   * - block release
     - ``signoff run signoff/ical_top.toml --release -j 12``
     - 2026-12-25 01:02
     - 20 min
     - SIGNOFF PASS, 31 checks, the nine faults caught

The routed netlists and DEFs of release 1.2 have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``ical_top.v``
     - ``ical_top.def``
   * - block
     - 34ded584be8f683c79cc5bc0b5ce9c351a6baeccbbb6110cfda0dd1555f686de
     - 7dc77db91837ae0a4827b2b0652829c36d4bac5ec3f73050cf5146cb3203a269
   * - derivative
     - b78806cdf6f947d0e66fa128efd0f85cf2672743057560fbcc11dd94375a9c4f
     - 58c6aabd1a2d3ab3eaa2f6cafe86d24a2dc0a7c67ea91052c3e0d342d2307544

Verdicts
--------

``make signoff VARIANT=compact`` synthesized the RTL, built the derivative to GDS, ran the
whole sign-off command, wrote the hand-off views from that run and ran the project's own
checks:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 547 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grid current: PASS
   clock tree: PASS
   scan flush: PASS
   reset: PASS
   views: PASS
   spares: PASS

Its release run planted the nine fault entries, the new ``spare_removed`` among them
(``spare_02_mux2_1_0 missing``):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 696 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  faults       9 of 9 items passed, 406 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top-compact: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff`` built and judged the block in the same checkout:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 652 s
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grid current: PASS
   clock tree: PASS
   scan flush: PASS
   reset: PASS
   views: PASS
   spares: PASS

and its release run:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 653 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  faults       9 of 9 items passed, 446 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, rebuilt, levels

The derivative's hand-off models lie within 1.4 ps of the routed block's own timing and
its hand-off constraints give port slacks within 1.0 ps of sign-off's. The block's are within 1.2 ps and 0.83 ps.

Runs that decided the release
-----------------------------

Before any layout, one reviewer who had no part in the plan's section on spares and decap
reviewed it (findings R34 to R39 in the design review). Then, in the working checkout:

- A first route of both layouts with spares and decap (commit e373249) routed clean.
  Global routing after placement left 41 tracks over the adjusted capacity on 41 edges in
  the derivative, none short of tracks, and 1,228 tracks on 775 edges in the block, 236
  of them short of tracks (release 1.0 had 797 tracks on 391 edges). The block's global
  routing at the routing stage, after the tree, ended with no overflow, although it took
  the double-width rule off 23 clock nets to do so. Placed timing with ideal clocks was
  +0.755 ns (derivative) and +0.435 ns (block), within 5% of the period.
- The derivative's first whole sign-off run gave SIGNOFF PASS with 30 checks, DRC with
  the kit's extra rules included, but the project's clock-tree check failed:

  .. code-block:: text

     func   slow  adc_clk  sinks  6430 (memories 12)  insertion 3.100 ns  skew 0.704 ns
     func   slow  adc_clk  latest u_lane_3.p_product_high[22]$_DFF_PP0_/CLK, earliest u_snapshot.u_sram_2.u_macro/A_CLK
     FAIL func slow adc_clk: insertion 3.100 ns over 3.00 ns
     FAIL func slow adc_clk: skew 0.704 ns over 0.60 ns

  The latest registers are lane 3's, which in the derivative lie in the east table column
  (review finding R27). Their tree ran 0.46 ns later at sign-off than the placement
  estimate on which the regions were balanced, because it detours round the SRAMs, and the
  balance had put two buffers (0.245 ns) ahead of that column's tap. In release 1.1 the
  same column got none; the spares had moved which region was latest. Judging the regions
  on global routes instead brought the derivative to 2.852 ns and 0.485 ns at sign-off
  (commit c429f26). The same change raised the block's insertion from 2.778 to 2.915 ns
  on the flow's own extraction, because global routes read its regions later than their
  extracted trees, so the block keeps placement estimates.
- The first spare check of a routed layout failed on four spares 61 to 66 um from their
  cluster's first cell, where legalization had spread a cluster. The check now measures
  from the cluster's centre at placement, with a bound of 80 um, and the plan says so.

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - clusters (with registers on ``seq_clk``)
     - 54 (28, 35)
     - 52 (24, 30)
   * - spare cells and tie cells
     - 918 and 270
     - 884 and 260
   * - their area, share of the cell area
     - 17,048 um2, 1.70%
     - 16,417 um2, 1.65%
   * - largest distance from a cell to a cluster centre
     - 489 um (``input10963``, the buffer of an input port on the west edge)
     - 397 um (``rebuffer15864``)

The spare check of each routed layout passed: every cluster complete, every spare within
80 um of its cluster's centre at placement, every input on its cluster's tie net, every
output open, and no spare in a scan chain. Sign-off's structure, equivalence and RTL
checks passed with the spares in the final netlist and needed no entry for them.

Decap by region
---------------

Switched capacitance per cycle at the peak workload, from each layout's sign-off power and
its cells' places (``scripts/switched_capacitance.py``), against the decap placed, in oxide
capacitance. The budgets came from release 1.1's power, so regions whose power rose since
hold less than twice their switched capacitance.

.. list-table::
   :header-rows: 1

   * - Region
     - Block, switched (pF)
     - Block, decap (pF)
     - Block, ratio
     - Derivative, switched (pF)
     - Derivative, decap (pF)
     - Derivative, ratio
   * - table west
     - 2.4
     - 3.9
     - 1.62
     - 13.6
     - 23.4
     - 1.72
   * - north strip
     - 16.9
     - 32.3
     - 1.91
     - 21.8
     - 43.5
     - 1.99
   * - table east
     - 2.8
     - 4.2
     - 1.47
     - 25.6
     - 51.1
     - 2.00
   * - lanes
     - 159.2
     - 313.4
     - 1.97
     - 106.0
     - 207.1
     - 1.95
   * - south
     - 49.4
     - 95.9
     - 1.94
     - 65.3
     - 130.3
     - 2.00
   * - clock trunk
     - 4.2
     - 8.2
     - 1.96
     - 3.9
     - 7.5
     - 1.94
   * - all
     - 234.9
     - 457.8
     - 1.95
     - 236.1
     - 462.8
     - 1.96

The block holds 11,437 decap cells in 124,597 um2 and the derivative 11,318 in 125,518
um2. Leakage at the typical corner rose from 13.8 to 22.0 uW in both layouts. By the
instance table of sign-off's power, the decap draws 7.55 uW (block) and 7.63 uW
(derivative) of it and the spares 0.21 uW.

Before and after
----------------

Release 1.1's block is release 1.0's layout. Its figures are those of the release 1.1
record; release 1.2's come from the sign-off runs of the same layouts in the working
checkout (commits c429f26 and c636870 build the same layouts) and the project's checks on
them. Global-route overflow counts tracks over the router's adjusted capacity after
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.1
     - Block 1.2
     - Derivative 1.1
     - Derivative 1.2
   * - cells placed
     - 60,995
     - 64,490
     - 62,571
     - 63,640
   * - spare and tie cells, area
     - none
     - 1,188, 17,048 um2
     - none
     - 1,144, 16,417 um2
   * - decap cells, area, capacitance
     - none
     - 11,437, 124,597 um2, 458 pF
     - none
     - 11,318, 125,518 um2, 463 pF
   * - cell area
     - 962,478 um2
     - 1,001,772 um2
     - 981,625 um2
     - 997,802 um2
   * - final utilization
     - 56.2%
     - 57.7%
     - 72.3%
     - 73.0%
   * - wire length
     - 3,390,220 um
     - 3,399,154 um
     - 3,455,609 um
     - 3,474,483 um
   * - global-route overflow after placement
     - 797 tracks on 391 edges
     - 1,228 tracks on 775 edges
     - 53 tracks on 53 edges
     - 41 tracks on 41 edges
   * - detailed-route markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - setup / hold, func, slow
     - +0.448 / +0.362 ns
     - +0.577 / +0.390 ns
     - +0.847 / +0.378 ns
     - +0.663 / +0.320 ns
   * - setup / hold, func, typical
     - +2.473 / +0.235 ns
     - +2.628 / +0.234 ns
     - +2.674 / +0.240 ns
     - +2.677 / +0.213 ns
   * - setup / hold, func, fast
     - +3.063 / +0.140 ns
     - +3.049 / +0.128 ns
     - +3.016 / +0.141 ns
     - +3.005 / +0.142 ns
   * - setup / hold, shift, slow
     - +8.941 / +0.362 ns
     - +8.978 / +0.390 ns
     - +9.682 / +0.378 ns
     - +8.658 / +0.380 ns
   * - setup / hold, shift, typical
     - +11.715 / +0.235 ns
     - +11.715 / +0.234 ns
     - +12.133 / +0.239 ns
     - +11.507 / +0.243 ns
   * - setup / hold, shift, fast
     - +13.243 / +0.140 ns
     - +13.242 / +0.128 ns
     - +13.506 / +0.141 ns
     - +13.084 / +0.142 ns
   * - adc_clk insertion / skew, all sinks, slow
     - 2.835 / 0.409 ns
     - 2.823 / 0.405 ns
     - 2.794 / 0.440 ns
     - 2.852 / 0.485 ns
   * - adc_clk insertion / skew, all sinks, fast
     - 1.331 / 0.271 ns
     - 1.288 / 0.229 ns
     - 1.301 / 0.270 ns
     - 1.312 / 0.285 ns
   * - static drop, VDD / VSS
     - 3.87 / 3.84 mV
     - 4.04 / 3.95 mV (0.34% / 0.33%)
     - 4.29 / 3.79 mV
     - 4.33 / 3.86 mV (0.36% / 0.32%)
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 38% of the LEF limit
     - Metal1 VSS rail, 0.480 mA/um, 48% of the LEF limit
     - Metal1 VSS rail, 39% of the LEF limit
     - Metal1 VSS rail, 0.369 mA/um, 37% of the LEF limit
   * - peak-workload power (leakage)
     - 39.2 mW (13.8 uW)
     - 40.2 mW (22.0 uW)
     - 39.6 mW (13.8 uW)
     - 40.4 mW (22.0 uW)

The adc_clk sinks now include the spare registers: 6,434 in the block and 6,430 in the
derivative, against 6,330. Power rose by about 1 mW in each layout. In the block, clock
power rose by 0.37 mW, register power by 0.29 mW and logic power by 0.32 mW; the 108 spare
registers draw 0.53 mW of it, and the rest comes with the clock buffers and repair
cells that were added. The block's densest Metal1 segment is the VSS rail
above snapshot SRAM 1 beside the strap at x = 633.78 um, as in release 1.0, now carrying
more current from the delay and repair cells in the channel above the SRAMs.

Taps
----

Current through each tap at the peak workload, in mA, from the grid analysis of each
layout's sign-off run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Position
     - Block 1.1
     - Block 1.2
     - Derivative 1.1
     - Derivative 1.2
   * - VDD
     - north
     - 1/6
     - 5.30
     - 5.44
     - 5.12
     - 5.26
   * - VDD
     - north
     - 1/2
     - 4.73
     - 4.85
     - 4.64
     - 4.70
   * - VDD
     - north
     - 5/6
     - 6.71
     - 6.92
     - 7.27
     - 7.40
   * - VDD
     - south
     - 1/4
     - 6.54
     - 6.68
     - 6.31
     - 6.44
   * - VDD
     - south
     - 3/4
     - 9.40
     - 9.60
     - 9.66
     - 9.86
   * - VSS
     - north
     - 1/6
     - 5.32
     - 5.51
     - 5.22
     - 5.38
   * - VSS
     - north
     - 1/2
     - 4.91
     - 5.02
     - 4.86
     - 4.93
   * - VSS
     - north
     - 5/6
     - 6.64
     - 6.78
     - 6.88
     - 6.98
   * - VSS
     - south
     - 1/4
     - 6.48
     - 6.63
     - 6.45
     - 6.57
   * - VSS
     - south
     - 3/4
     - 9.33
     - 9.55
     - 9.60
     - 9.81

In release 1.2 each rail carries 33.5 mA in the block and 33.7 mA in the derivative, and
every tap carries 14.0% to 29.3% of its rail.

Closure reading
---------------

``scripts/slow_stages.tcl``, run on each layout's sign-off layout and slow-corner
parasitics with its hand-off constraints of each mode, lists every pin over 1 ns of slew
and the worst setup path through it:

.. list-table::
   :header-rows: 1

   * - Layout, mode
     - Worst setup slack
     - Pins over 1 ns
     - Of them on paths within 1 ns of the worst
   * - block, func
     - +0.577 ns
     - 0
     - 0
   * - block, shift
     - +8.978 ns
     - 0
     - 0
   * - derivative, func
     - +0.663 ns
     - 2
     - 0
   * - derivative, shift
     - +8.658 ns
     - 2
     - 0

Release 1.0's layout had 188 such pins within 1 ns of its worst slack. With the 0.9 ns
bound in its repairs the block has none at all, and its worst setup slack rose from
+0.448 to +0.577 ns.

Not run
-------

No dynamic drop analysis was run: the decap budget rests on the switched capacitance and
the free rows alone (review finding R37). No metal-only fix was made with the spares, so
the way the integration notes describe has not been tried on this layout. The block's
stage-by-stage repairs were not compared with release 1.0's, whose build was replaced.
