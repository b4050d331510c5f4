Release 1.6
===========

Release 1.6 adds the 125 MHz speed grade ``ical_top_125`` on the block's outline and is
revision D of the block and the compact derivative (the plan, "Speed grade 125 MHz"): a
designed ``adc_clk`` reset distribution, a 1.2 ns slew limit in every mode's constraints,
density screens over the lower table channels and no decap beside the edge bars, with the
closing path, the derivative's clock regions, the decap budgets, one spare cluster, the
input ports' buffers and the last routing repair mended on the way. The RTL and testbench
are release 1.5's.

Release 1.6 is not signed off yet. Its release runs go one after the other in one clean
checkout with an empty build folder; four starts were stopped, each on a failure that the
next commit mends, and the fifth candidate's runs remain to be made:

.. list-table::
   :header-rows: 1

   * - Commit
     - Run reached
     - Stopped on
   * - bc63166
     - the block's layout
     - the decap of two regions of the block (1.91 and 1.97 times their switched
       capacitance) and of the derivative's trunk (1.53), found on the trial layouts; the
       budgets were regenerated from revision D
   * - 1fadfc6
     - the block's ``make signoff``: SIGNOFF PASS, 30 checks; the view check failed
     - the models' setup of ``adc_sample[33]`` 23.3 ps (slow) and 16.6 ps (fast) from the
       block's own, against 10 ps. That input drove a buffer 718 um inside over 142 fF of
       wire, as eleven other west inputs did: timing-driven placement with the slew limit
       had buffered them far from their pins, and ``buffer_ports`` adds no buffer to a port
       that drives one. Every input whose loads lie over 50 um from its pin now gets a buffer
       beside the pin
   * - 5b2a118
     - the grade's ``make signoff``: SIGNOFF FAIL on slack and record
     - hold at ``u_table.u_slice_1.u_odd.u_macro/A_DIN[31]``, -0.030 ns at the fast corner
       (-0.011 ns typical), left by the wires that the second routing repair round rerouted;
       a third round now runs where those leave a miss
   * - 1d3fd7d
     - the grade's ``make signoff``: SIGNOFF PASS, 29 checks; own checks pass up to the
       reset-distribution check
     - that check did not find the scan bypass, whose select now comes through the
       ``test_mode`` port's new buffer; with the check mended (d7671d1) every own check of
       that run passes, but the grade's insertion reads 2.956 ns against the 2.9 ns kept and
       its west table column holds 1.97 times its switched capacitance, and a trial of the
       derivative at d7671d1 reads 1.206 ns of slew at one scan input in sign-off

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started
     - Time
     - Verdict
   * - grade sign-off at 1d3fd7d
     - ``make signoff VARIANT=125``, clean checkout, empty build folder
     - 00:14
     - 36 min
     - SIGNOFF PASS, 29 checks (DRC with the kit's extra rules); own checks pass up to the
       reset-distribution check, which failed
   * - grade own checks at d7671d1
     - ``make handoff own_checks VARIANT=125`` in the same checkout and build
     - 00:51
     - 6 min
     - every own check passes (clock tree, grid current, scan flush, reset, views, spares,
       closing, reset distribution, slow stages in both modes)
   * - block sign-off at d7671d1
     - ``make signoff`` in the same checkout, the grade's build kept
     - 00:57
     - 35 min
     - SIGNOFF PASS, 29 checks; every own check passes (views largest model gap 5.3 ps,
       closing 2.472 ns, reset distribution 2.090 ns). The lock check was not applicable,
       because that checkout had no lock folder beside it; ``signoff lock`` passes in the
       working tree. Later commits changed the block's routing margin and decap budget

Release 1.5 at 8.0 ns
---------------------

Release 1.5's routed block and derivative were timed by the sign-off timer's own sessions
with their sign-off parasitics and the functional constraints at 8.0 ns; the same sessions
at 8.51 ns repeat sign-off's figures to the picosecond. No endpoint fails in either layout.
The plan's section "Speed grade 125 MHz" gives the tables by class and unit and the worst
paths; in brief (block / derivative):

.. list-table::
   :header-rows: 1

   * - Figure at 8.0 ns
     - Block
     - Derivative
   * - setup, slow, worst and failing endpoints
     - +0.211 ns (``u_lane_3.exchange[17]`` to ``c2[16]``), none
     - +0.085 ns (``u_lane_2``), none
   * - endpoints within 0.5 ns of failing
     - 20
     - 52
   * - hold, fast
     - +0.140 ns
     - +0.143 ns
   * - east outputs, slack and share of the 3.45 ns inside
     - +0.956 ns, 2.49 ns used
     - +0.963 ns
   * - ``adc_clk`` reset: recovery, slow / removal, fast
     - +0.670 / +0.656 ns
     - +1.505 / +0.342 ns
   * - latest clear pin after the synchronizer, buffers on the way
     - 6.20 ns, 33 (3 ``buf_1``, 12 ``buf_2``)
     - 5.24 ns, 19 (10 ``buf_1``, 3 ``buf_2``)
   * - pins over 1.2 ns of slew (over 1.0 ns)
     - 396 (909)
     - 1,010 (1,784)
   * - power scaled to 125 MHz
     - 42.1 mW
     - 43.6 mW

The grade therefore needed no RTL change, its own repairs at 8.0 ns sized the lane cones
(the grade's worst path reads +0.771 ns at sign-off), and the reset tree, built by the
repairs, was the one structure to design.

The reset distribution
----------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.5: latest clear pin, recovery at 8.51 ns
     - Release 1.6: stages, latest clear pin, recovery there
     - Release 1.6: worst removal, fast
     - Scan shift, 1.5 / 1.6
   * - block
     - 6.20 ns, +1.181 ns
     - 160, 2.066 ns (``u_table.u_slice_3.odd_q[51]``), +5.500 ns
     - +0.383 ns
     - +9.743 / +13.572 ns
   * - derivative
     - 5.24 ns, +2.016 ns
     - 139, 1.911 ns (``u_lane_1.p[15]``), +5.620 ns
     - +0.417 ns
     - +9.378 / +12.861 ns
   * - grade (at 8.0 ns)
     - 6.20 ns, +0.670 ns (release 1.5's block)
     - 162, 2.036 ns (``u_table.u_slice_3.even_q[51]``), +4.937 ns
     - +0.415 ns
     - none / +13.583 ns

Latest clear pins come from ``make check_reset_tree`` on each layout's sign-off parasitics;
recovery and removal from the timer on the same parasitics (release 1.5's from its sign-off
run). The trials that decided the structure, each a block build through placement with the
latest clear pin by the placement's wires:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest clear pin
   * - 1
     - regions of at most 512 pins, a ``buf_8`` and ``buf_4`` tree below each stage, only the
       stages held
     - 4.36 ns before legalization: the repairs took the lower levels apart into chains of
       small buffers
   * - 2
     - the whole structure held
     - 3.06 ns; a ``buf_8`` drove 0.23 pF across two table channels (0.73 ns)
   * - 3
     - regions of at most 64 pins
     - 3.16 ns; trunk repeaters drove up to eight loads, 0.3 ns each
   * - 4
     - at most four loads a repeater, groups parted by the SRAMs below them
     - 3.06 ns; two repair buffers between the synchronizer and the bypass, ten
       repeaters on the way
   * - 5
     - the bypass on the synchronizer's output, each chain from the tap with the fewest
       repeaters to its stage
     - 2.61 ns; 2.25 ns on the flow's extraction, 2.30 ns on sign-off's

The ``seq_clk`` reset (96 pins, 1.65 ns, recovery +9.9 ns at 8.0 ns) showed no such fault
and is left to the repairs.

The other causes
----------------

The first trial of the grade through global routing after placement ended 2,786 tracks over
on 1,006 short edges, 995 of them at the mouth of slice 1's channel: timing-driven placement
at 8.0 ns had put 2,040 cells in that channel. With both lower channels screened at global
placement, the grade ends 2 tracks over and the block 12 (530 in a block trial without the
screens, with the reset distribution). The screen leaves 436 cells in the grade's slice 1
channel at global placement and 1,120 after the repairs (release 1.5's block: 2,098).

Release 1.5's record read the block's K1 from the last iteration's line of the global
router, 487 tracks and 10 edges short. The final line, for the routes that are kept, had 476
tracks and every edge free. The short edges of that iteration lay over slice 1's odd SRAM and
belonged to one scan hop, pushed out of the die margin west of the SRAM, which slice 1's 32
write-data nets fill to its last track in every release, by one slow-stage buffer placed
251 um west of its driver. This release reads the final line and reports both.

With the reset distribution, the derivative's tree builder joined sinks of two table
channels and routed round the SRAMs between them: 3.007 ns of insertion and 0.717 ns of skew
(trial ``so_compact_1``). Each table channel of the derivative is now a clock region.

The block closed in 2.701 ns in one trial: the repairs had strung four buffers on the
two-pin clear net after the port's synchronizer. Moving the synchronizer beside the port's
registers and taking the buffers off gave 2.411 ns, but the gate then drove the wire to both
registers, and the layout tool's crosstalk estimate flagged that net at 0.65 of the supply
after the clock tree and hold stages; a ``sg13g2_buf_16`` now drives it (2.479 ns, nothing
flagged).

Revision C's decap budgets left the block's west table column at 1.91 and its north strip at
1.97 times their switched capacitance under revision D, and the derivative's trunk at 1.53
with every gap within 15 um filled. The budgets now come from revision D trials at 2.2 times,
and the derivative counts decap within 20 um of its trunk. With the slew limit, the
derivative's global placement put one spare cluster's fallback point at a mouth's edge and
its centre 11 um inside; such a point now moves past the mouth's open end.

Release 1.5 against release 1.6
-------------------------------

Release 1.5's figures are those of its record; release 1.6's come from the runs above and
the project's checks on the same layouts. The grade has no release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.5
     - Block 1.6 trial
     - Derivative 1.5
     - Derivative 1.6 trial
     - Grade 1.6 trial (8.0 ns)
   * - setup, func, slow
     - +0.721 ns
     - +0.856 ns
     - +0.595 ns
     - +0.705 ns
     - +0.730 ns
   * - setup, shift, slow
     - +9.743 ns
     - +13.547 ns
     - +9.378 ns
     - +12.866 ns
     - +13.573 ns
   * - hold, fast
     - +0.140 ns
     - +0.141 ns
     - +0.143 ns
     - +0.133 ns
     - +0.131 ns
   * - latest ``adc_clk`` clear pin after the synchronizer
     - 6.20 ns
     - 2.090 ns
     - 5.24 ns
     - 1.895 ns
     - 2.041 ns
   * - worst slew, slow (pins over 1.2 ns)
     - 1.98 ns (396)
     - 1.077 ns (0)
     - 2.03 ns (1,010)
     - 1.172 ns (0)
     - 1.020 ns (0)
   * - ``adc_clk`` insertion / skew, slow
     - 2.793 / 0.336 ns
     - 2.864 / 0.367 ns
     - 2.708 / 0.389 ns
     - 2.621 / 0.354 ns
     - 2.956 / 0.357 ns
   * - closing, slow
     - 2.556 ns
     - 2.472 ns
     - 2.278 ns
     - 2.406 ns
     - 2.419 ns
   * - worst current density at 1.25 x peak
     - 27.2%
     - 36.3%
     - 49.7%
     - 46.5%
     - 37.9%
   * - decap, least region
     - 2.12 times
     - 1.20 times (table east), missed
     - 2.12 times
     - 2.07 times
     - 2.17 times
   * - global routing after placement, final line
     - 476 tracks, every edge free
     - 1 track, every edge free
     - 168 tracks, every edge free
     - 137 tracks, every edge free
     - 6 tracks, every edge free
   * - power
     - 39.55 mW
     - 40.54 mW
     - 41.02 mW
     - 40.97 mW
     - 43.35 mW (125 MHz)

The trials are the layouts that the working tree of commit 569a41e builds, judged by sign-off
runs of the named checks only (``--only slack,electrical`` and ``--only power,ir``; the
derivative's also ``clocks``), with the project's clock-tree, reset-distribution, closing,
grid-current and switched-capacitance checks on the same parasitics and power. DRC, LVS,
the views, scan flush, spares and the hand-off were not run on them.

What failed or was not run
--------------------------

- The derivative's global routing after placement ends 137 tracks over, against the 110
  kept since revision C (release 1.5: 168); every edge has free tracks.
- The first start of the release runs at bc63166 was stopped (see above); nothing of it is
  reported.
- The channel screen's figure was taken as the density it would leave and leaves less; a
  figure that keeps more of slice 1 in its channel was not tried (R75).
- No simulation with delays sweeps the fall of ``adc_rst_n``, and no dynamic drop analysis
  was run, as before.
- The slow-stage check runs in both modes of every layout from this release on; release
  1.5's derivative shift mode was not run.
- Release 1.6's release runs were not made, and the grade's insertion misses the 2.9 ns
  kept (2.956 ns).
- The block's layout changed with the 15% routing repair margin, but its worst setup and
  hold read the same as at 10%.
