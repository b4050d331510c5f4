Release 1.1
===========

Release 1.1 is commit 7c3230b. It holds two layouts of the frozen netlist: the block, whose
default build is release 1.0's layout, and the compact derivative (``VARIANT=compact``).
These runs judged it, one after the other, in a clean checkout of that commit with an
empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started (UTC)
     - Time
     - Verdict
   * - compact sign-off
     - ``make signoff VARIANT=compact``
     - 2026-12-24 17:49
     - 36 min
     - SIGNOFF PASS, 30 checks; own checks pass
   * - compact release
     - ``signoff run signoff/ical_top_compact.toml --release -j 12``
     - 2026-12-24 18:25
     - 19 min
     - SIGNOFF PASS, 31 checks, the eight faults caught
   * - block sign-off
     - ``make signoff``
     - 2026-12-24 18:44
     - 46 min
     - SIGNOFF PASS, 30 checks; own checks pass
   * - block release
     - ``signoff run signoff/ical_top.toml --release -j 12``
     - 2026-12-24 19:30
     - 18 min
     - SIGNOFF PASS, 31 checks, the eight faults caught

Two earlier attempts, each in a clean checkout with an empty build folder, did not pass:

- Commit 35c0c3f: ``make signoff VARIANT=compact`` failed only its record check, because
  ``aggregate_msps`` of the derivative was missing from ``runs/signoff.csv``. The figure
  was recorded by a run that adds the goals check (commit 1c140d6).
- Commit 1c140d6: ``make signoff VARIANT=compact`` gave SIGNOFF PASS with 30 checks and the
  own checks passing, but its release run failed the faults check. The three fault entries
  of the hand-off views failed their command without the fault, since the views check read
  the sign-off run's folder, which the release run empties and rewrites. Commit 7c3230b
  keeps the timing that the check compares with beside the build.

Compact derivative
------------------

``make signoff VARIANT=compact`` synthesized the RTL, built the derivative to GDS, ran the
whole sign-off command, wrote the hand-off views from that run and ran the project's own
checks. Its verdict lines:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 486 s
   PASS  drc          3 of 3 items passed, 1693 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS
   grid current: PASS
   scan flush: PASS
   reset: PASS
   views: PASS

The release run applied the release bars to the same build, with the eight fault entries
planted each in a copy of the project and its build:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 581 s
   PASS  drc          3 of 3 items passed, 623 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 504 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top-compact: 31 passed; not applicable: frozen, rebuilt, levels

Block
-----

``make signoff`` built the default layout in the same checkout. Its routed netlist and DEF
have the SHA-256 sums 4d1936c130dfa952c6de14b4fe9015272bc379f0695aabb585e96b607aba6359
(``ical_top.v``) and e3eda052381455d8465a559ec841d54ddae92aaa70eb9bcdcaba53752f0adb2f
(``ical_top.def``), which are release 1.0's. Its verdict lines:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 749 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS
   grid current: PASS
   scan flush: PASS
   reset: PASS
   views: PASS

The block's release run then applied the release bars to the same build, with the same
eight fault entries:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 646 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 403 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, rebuilt, levels

Before and after
----------------

The block's figures are those of release 1.0, which this run repeated, and the
derivative's come from the compact runs above. Global-route overflow counts the tracks
over the router's adjusted capacity after placement; every such edge kept free tracks in
both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact derivative
   * - die
     - 2,180.64 x 1,364.58 um, 2,975,658 um2
     - 1,944.96 x 1,217.16 um, 2,367,328 um2
   * - core
     - 2,160.48 x 1,273.86 um, 2,752,170 um2
     - 1,924.80 x 1,126.44 um, 2,168,172 um2
   * - starting utilization (plan)
     - 52.7% (52%)
     - 67.4% (66%)
   * - final utilization
     - 56.2%
     - 72.3%
   * - cells placed (synthesized)
     - 60,995 (49,407)
     - 62,571 (49,407)
   * - cell area
     - 962,478 um2
     - 981,625 um2
   * - wire length
     - 3,390,220 um
     - 3,455,609 um
   * - global-route overflow
     - 797 tracks on 391 edges
     - 53 tracks on 53 edges
   * - detailed-route markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - setup / hold, func, slow
     - +0.448 / +0.362 ns
     - +0.847 / +0.378 ns
   * - setup / hold, func, typical
     - +2.473 / +0.235 ns
     - +2.674 / +0.240 ns
   * - setup / hold, func, fast
     - +3.063 / +0.140 ns
     - +3.016 / +0.141 ns
   * - setup / hold, shift, slow
     - +8.941 / +0.362 ns
     - +9.682 / +0.378 ns
   * - setup / hold, shift, typical
     - +11.715 / +0.235 ns
     - +12.133 / +0.239 ns
   * - setup / hold, shift, fast
     - +13.243 / +0.140 ns
     - +13.506 / +0.141 ns
   * - adc_clk insertion / skew, all sinks, slow
     - 2.835 / 0.409 ns
     - 2.794 / 0.440 ns
   * - adc_clk insertion / skew, all sinks, fast
     - 1.331 / 0.271 ns
     - 1.301 / 0.270 ns
   * - static drop, VDD / VSS
     - 3.87 / 3.84 mV (0.32%)
     - 4.29 mV (0.36%) / 3.79 mV (0.32%)
   * - worst current density at 1.25 times
     - Metal1 VSS rail, 0.376 mA/um, 38% of the LEF limit
     - Metal1 VSS rail, 0.389 mA/um, 39% of the LEF limit
   * - peak-workload power
     - 39.2 mW
     - 39.6 mW
   * - hand-off models, largest gap
     - 1.6 ps
     - 2.6 ps
   * - hand-off constraints, largest port-slack gap
     - 2.5 ps
     - 3.8 ps

Taps
----

Current through each tap at the peak workload, in mA, from the grid analysis of each
layout's sign-off run. The taps keep their fractions of the die width, so their positions
differ.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Position
     - Release 1.0 (mA)
     - Compact derivative (mA)
   * - VDD
     - north
     - 1/6
     - 5.30
     - 5.12
   * - VDD
     - north
     - 1/2
     - 4.73
     - 4.64
   * - VDD
     - north
     - 5/6
     - 6.71
     - 7.27
   * - VDD
     - south
     - 1/4
     - 6.54
     - 6.31
   * - VDD
     - south
     - 3/4
     - 9.40
     - 9.66
   * - VSS
     - north
     - 1/6
     - 5.32
     - 5.22
   * - VSS
     - north
     - 1/2
     - 4.91
     - 4.86
   * - VSS
     - north
     - 5/6
     - 6.64
     - 6.88
   * - VSS
     - south
     - 1/4
     - 6.48
     - 6.45
   * - VSS
     - south
     - 3/4
     - 9.33
     - 9.60

Each rail carries 32.7 mA in release 1.0 and 33.0 mA in the derivative; every tap carries
14.1% to 29.3% of its rail.

Closure reading
---------------

The five worst setup paths of each clock of the derivative at the slow corner, from the
functional mode's sign-off report, with the stage of largest delay on each
(``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ns)
     - Start and end
     - Dominant stage
   * - adc_clk
     - +0.847
     - ``u_lane_3.history[34]$_DFF_PP0_`` to ``u_lane_3.c1[16]$_DFF_PP0_``
     - ``u_lane_3.history[34]$_DFF_PP0_/Q`` (sg13g2_sdfrbpq_2), 0.490 ns at 0.081 ns input slew
   * - adc_clk
     - +0.876
     - ``u_lane_3.history[34]$_DFF_PP0_`` to ``u_lane_3.c1[10]$_DFF_PP0_``
     - ``u_lane_3.history[34]$_DFF_PP0_/Q`` (sg13g2_sdfrbpq_2), 0.490 ns at 0.081 ns input slew
   * - adc_clk
     - +0.884
     - ``u_lane_3.history[34]$_DFF_PP0_`` to ``u_lane_3.c1[17]$_DFF_PP0_``
     - ``u_lane_3.history[34]$_DFF_PP0_/Q`` (sg13g2_sdfrbpq_2), 0.490 ns at 0.081 ns input slew
   * - adc_clk
     - +0.892
     - ``u_table.u_slice_3.parity_q$_DFF_PP0_`` to ``u_table.u_slice_3.write_q[47]$_DFF_PP0_``
     - ``_057610_/Y`` (sg13g2_inv_1), 0.575 ns at 0.494 ns input slew
   * - adc_clk
     - +0.958
     - ``u_table.u_slice_3.parity_q$_DFF_PP0_`` to ``u_table.u_slice_3.difference_q[52]$_DFF_PP0_``
     - ``_060126_/Y`` (sg13g2_a22oi_1), 0.459 ns at 0.159 ns input slew
   * - seq_clk
     - +4.361
     - ``seq_rsp_ready`` to ``u_link.rsp_rptr_q[0]$_DFFE_PP0P_``
     - ``rebuffer3560/X`` (sg13g2_buf_1), 0.331 ns at 0.221 ns input slew
   * - seq_clk
     - +4.381
     - ``seq_rsp_ready`` to ``u_link.rsp_rptr_q[2]$_DFFE_PP0P_``
     - ``rebuffer3560/X`` (sg13g2_buf_1), 0.331 ns at 0.221 ns input slew
   * - seq_clk
     - +4.391
     - ``seq_rsp_ready`` to ``u_link.rsp_rptr_q[1]$_DFFE_PP0P_``
     - ``rebuffer3560/X`` (sg13g2_buf_1), 0.331 ns at 0.221 ns input slew
   * - seq_clk
     - +4.421
     - ``seq_rsp_ready`` to ``u_link.seq_rsp_valid$_DFFE_PP0P_``
     - ``rebuffer3560/X`` (sg13g2_buf_1), 0.331 ns at 0.221 ns input slew
   * - seq_clk
     - +4.512
     - ``seq_rsp_ready`` to ``u_link.seq_rsp_data[14]$_DFFE_PP0P_``
     - ``rebuffer8710/X`` (sg13g2_buf_1), 0.313 ns at 0.228 ns input slew

No stage on these paths has over 1 ns at its input. Over the whole design,
``scripts/slow_stages.tcl`` with the derivative's hand-off constraints finds
no pin over 1 ns at all, in either mode at the slow corner (worst slack
+0.847 ns functional, +9.682 ns shift). Without the 0.9 ns repair bound (the derivative's first sign-off run,
compact-first in the run table) the fifth ``adc_clk`` path, from ``u_table.state[0]`` to the
enable of ``u_table.u_slice_1.u_odd``, ran through three stages with 1.02 to 1.42 ns at
their inputs, the long net from the middle strip to the lower west SRAM being driven by an
``sg13g2_nor2b_2`` (1.24 ns) and an ``sg13g2_inv_1``. The repair now buffers that net. On
release 1.0's layout the same listing finds 188 pins over 1 ns on paths within 1 ns of its
worst slack, chiefly the nets from ``u_table.sub_adc`` and the slices' ``shift`` and
``parity`` registers to the slices' write and read registers. That layout is kept as
released.

Not run
-------

The release runs leave out the kit's extra DRC rules, as the sign-off command does for a
release of over 10,000 cells; the compact sign-off run and the block's sign-off run ran
them and found no marker. The hand-off views were written and checked after each
``make signoff``, not again after the release runs.
