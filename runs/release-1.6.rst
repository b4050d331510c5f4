Release 1.6
===========

Release 1.6 adds the 125 MHz speed grade ``ical_top_125`` on the block's outline and is
revision D of the block and the compact derivative (the plan, "Speed grade 125 MHz"): a
designed ``adc_clk`` reset distribution, a 1.2 ns slew limit in every mode's constraints,
density screens over the lower table channels and no decap beside the edge bars, with the
closing path, the derivative's clock regions, the decap budgets, one spare cluster, the
input ports' buffers and the last routing repair mended on the way. It also carries two
mends: a chirp start that meets the end of a ``TABLE_WRITE``'s interpolation takes the
completed set (commit 33141a0, the RTL's second change since the freeze), and the flow's
placement gate stops on a single unconstrained endpoint and on an unclocked register
(commit 1f4d5d8). Every layout was laid out again with the mended RTL.

Release 1.6 is commit c293865. The block and the derivative are signed off. The grade has
SIGNOFF PASS and its release run, but its slow-stage check fails in the functional mode on
one pin, so it is not signed off.

Release runs
------------

The runs went one after the other in one clean checkout of c293865 with an empty build
folder, and the lock check passed in each; the three layouts were built side by side first
(four threads each), 09:31 to 09:36.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started
     - Time
     - Verdict
   * - grade sign-off
     - ``make signoff VARIANT=125``
     - 09:36
     - 37 min
     - SIGNOFF PASS, 30 checks (DRC with the kit's extra rules). Own checks: clock tree,
       grid current, scan flush, reset, views, spares, closing and reset distribution pass;
       the slow-stage check fails in the functional mode (one pin, below), and make stops
       there. The same check in the shift mode, run by hand in the same checkout on the
       same run, passes
   * - block sign-off
     - ``make signoff``
     - 10:13
     - 38 min
     - SIGNOFF PASS, 30 checks; every own check passes
   * - derivative sign-off
     - ``make signoff VARIANT=compact``
     - 10:51
     - 36 min
     - SIGNOFF PASS, 30 checks; every own check passes
   * - grade release
     - ``signoff run signoff/ical_top_125.toml --release -j 12``
     - 11:27
     - 30 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - block release
     - ``signoff run signoff/ical_top.toml --release -j 12``
     - 11:57
     - 22 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - derivative release
     - ``signoff run signoff/ical_top_compact.toml --release -j 12``
     - 12:19
     - 19 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - lock
     - ``signoff lock``
     - 12:38
     - under a minute
     - LOCK PASS

CI, ``.ci/run`` in a fresh clone with an empty home, passed at commit 2acbb7b in 8.5 min;
at c293865 it stops at the model's case comparison (see the last section).

The routed netlists and DEFs of the clean checkout equal those of the working tree at
c293865 (SHA-256 below), whose runs gave the trial figures, global routing after placement
and the decap check.

.. list-table::
   :header-rows: 1

   * - Layout
     - routed netlist, SHA-256
     - routed DEF, SHA-256
     - GDS, SHA-256
   * - block
     - 837d87a852ef6ca2b28b93f68e4d501c018c1a4386647f5b6d7bf2d9541a3f9f
     - a09d530d1e80c239b92e5d9f23ddedb11d7c92d32e976d3a0a62eed0ef82bd81
     - dda3672b2d035a5443a5595645eaea884229faa2f094f4643d80fa6563d8bc8b
   * - derivative
     - 1b9603807dd30b50bda8f390334ea1ddda6a898fd76ff1db170e6e21d25e5ec2
     - a200a7f41197d346dfa8d260371f0ddce7b6109745e8f4d79b5e3d2e26daa8a2
     - 95aaa68646f4d03f2593269d9b26fd7a14387bd749c73464ca906caf25daf276
   * - grade
     - 52292dda1ef8d2b1e301dc7bb72a286e4a58101424306de6dd614706e5862cd6
     - d539cba2fd394249edf54971134685556bd83f602589e9af279a605308f23d1a
     - fc33455d0c47a7783af60813a4e31fa680d16ddf0080111bd387dbcec2f142a4

Earlier starts of the release runs, each in a clean checkout and each stopped on a failure
that the next commit mends:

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
       that run passes. At d7671d1 the block's ``make signoff`` in the same checkout gave
       SIGNOFF PASS and every own check passed, with the lock check not applicable in that
       checkout

The swap at the end of an interpolation
---------------------------------------

Every interpolation ends with ``shadow_load``. The ready flag of the shadow set was cleared
by that load and set again only by a register one cycle later, which gave the lanes'
registered compare of the shadow and active sets a cycle to follow the new set. In that one
cycle no set was ready, and a chirp start whose registered strobe fell in it kept the active
set of the chirp before, although a completed set existed. Runs started by a chirp end
within 20 cycles and the next chirp comes at least 32 cycles later, so only a run started
by a ``TABLE_WRITE`` end, or held behind one, meets a chirp there.

The mend sets the flag with the load, so the set is ready in the first cycle in which the
shadow registers hold it, and a swap without a load clears it; a swap in the cycle of a
load takes the set before it, and the loaded set is ready. The lanes' compare is now
combinational, so the capture's discard decision at a swap reads the set being taken. The
compare stays in the stage-0 cycle of the swap strobe; sign-off's worst setup paths of the
three layouts are table slice paths, not this compare.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Preload sweep: completed set / preloaded set / no set
     - Verdict
   * - ``signoff run --only design,bench`` with the locked testbench
     - f59be8b (before the mend)
     - 11 / 29 / 1
     - bench FAIL, 15 of 16: "a chirp 19 cycles after a preload's last word kept the set of
       the chirp before"
   * - ``make function`` (lock, design, bench, coverage, mutants)
     - 33141a0
     - 11 / 30 / 0
     - every check passes; lines 98.335%, branches 97.065%, mutants 28 of 30 and 18 of 20

The RTL change redrew the mutants; control mutant 110, a stuck ``lane_write`` in lane 3's
result gate, is new and survives, for the reason the verification plan gives.

The placement gate
------------------

The gate at global placement matched ``unconstrained endpoints|no clock`` in the timer's
setup check. The timer words one endpoint as "There is 1 unconstrained endpoint." and an
unclocked register as "There is 1 unclocked register/latch pin.", so neither stopped the
flow. On the gate's small case (``tests/cases/gate``), dropping the output delay left one
unconstrained endpoint, and dropping the second clock one unclocked pin and no
unconstrained endpoint; both passed the old gate and both stop the new one, and the clean
case passes. The two damaged constraints are fault entries of every configuration.

The layouts of the mended netlist
---------------------------------

The mended RTL changed synthesis by a few cells (49,466 in the block and derivative,
49,864 in the grade), and global placement with them. Three things followed.

- Decap. At the old budgets the grade's east table column held 1.42 times its switched
  capacitance and the derivative's north strip 1.92. Decap goes in before detailed routing,
  after the cells are placed, so both budgets were regenerated from these layouts and their
  sign-off power at 2.2 times (commit c293865); every region then holds 2.16 to 2.20 times
  (grade) and 2.20 to 2.21 times (derivative). The block's budget was kept: its least region
  holds 2.01 times.
- Global routing after placement. In the block and the grade, slice 1's logic now stands
  below its odd SRAM and part of slice 0's logic in slice 1's channel: at the block's global
  placement the channel holds 43 of slice 0's named registers and 23 of slice 1's, where
  with the RTL of f59be8b it held 142 of slice 1's and none of slice 0's. Nets of both slices cross the mouth of slice 1's channel, and the router ends
  1,328 tracks over in the block (77 edges short, nearly all in slice 1's channel, its mouth
  and the die margin west of it) and 1,629 in the grade (256 short). The same flow on the
  RTL of f59be8b ends 1 track over with every edge free. 14 (block) and 23 (grade) clock
  nets of the west table column lose their rule in the routing stage. The derivative ends
  50 tracks over, every edge free, with none.
- A slow stage in the grade. One wire from slice 1's even SRAM output, through two
  inverters to ``u_table.u_slice_1.even_q[29]`` below the odd SRAM, reads 0.897 ns of slew
  at the register on the flow's extraction and 1.011 ns on sign-off's slow parasitics,
  which load it 12% more (0.402 against 0.360 pF). The flow's slow-stage bound is 0.9 ns,
  so the repair left it, and the slow-stage check fails on it (path slack +0.782 ns, the
  worst +0.322 ns). A trial in the working tree bounded the routed repair at 0.85 ns, the
  check's 1.0 ns less the 15% margin of the routed design repair, and made the last round
  repeat while such a net remained: the repair found the net in each round, resized three
  cells, inserted no buffer, and the net stayed. The block and the derivative changed under
  that trial without a gain that a check measures, so it was dropped.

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
     - Release 1.6: worst removal of the sequencer port's clears, fast
     - Scan shift, 1.5 / 1.6
   * - block
     - 6.20 ns, +1.181 ns
     - 162, 2.226 ns (``u_table.u_slice_2.even_q[43]``), +5.255 ns
     - +0.342 ns
     - +9.743 / +13.404 ns
   * - derivative
     - 5.24 ns, +2.016 ns
     - 136, 2.078 ns (``u_lane_3.skew_line[118]``), +5.402 ns
     - +0.259 ns
     - +9.378 / +12.513 ns
   * - grade (at 8.0 ns)
     - 6.20 ns, +0.670 ns (release 1.5's block)
     - 161, 2.289 ns (``u_table.u_slice_2.even_q[54]``), +4.739 ns
     - +0.344 ns
     - none / +13.349 ns

Release 1.6's figures come from the ``make signoff`` runs at c293865: latest clear pins
from ``make check_reset_tree`` on each layout's sign-off parasitics, recovery at that pin
from the timer on the same parasitics with the hand-off constraints, and removal and scan
shift from sign-off (release 1.5's from its sign-off run). The trials that decided the structure, each a block build through placement with the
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

Release 1.5's figures are those of its record; release 1.6's come from the ``make signoff``
runs at c293865 and the project's checks in them, global routing and decap from the
working tree's build of the same commit. The grade has no release 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.5
     - Block 1.6
     - Derivative 1.5
     - Derivative 1.6
     - Grade 1.6 (8.0 ns)
   * - setup, func, slow / typical / fast
     - +0.721 ns slow
     - +0.527 / +2.442 / +3.020 ns
     - +0.595 ns slow
     - +0.590 / +2.727 / +3.037 ns
     - +0.322 / +2.067 / +2.524 ns
   * - setup, shift, slow (recovery included)
     - +9.743 ns
     - +13.404 ns
     - +9.378 ns
     - +12.513 ns
     - +13.349 ns
   * - hold, slow / typical / fast (both modes)
     - +0.378 / not recorded / +0.140 ns
     - +0.384 / +0.235 / +0.136 ns
     - +0.345 / not recorded / +0.143 ns
     - +0.387 / +0.237 / +0.141 ns
     - +0.372 / +0.243 / +0.141 ns
   * - latest ``adc_clk`` clear pin after the synchronizer, recovery there
     - 6.20 ns, +1.181 ns
     - 2.226 ns, +5.255 ns
     - 5.24 ns, +2.016 ns
     - 2.078 ns, +5.402 ns
     - 2.289 ns, +4.739 ns
   * - worst slew, slow, both modes (limit 1.2 ns from 1.6)
     - 1.98 ns (396 pins over 1.2 ns)
     - 1.103 ns (0)
     - 2.03 ns (1,010)
     - 1.061 ns (0)
     - 1.083 ns (0)
   * - stages over 1 ns within 1 ns of the worst setup path
     - none, both modes
     - none, both modes
     - none, func (shift not run)
     - none, both modes
     - one in func (1.011 ns), none in shift
   * - ``adc_clk`` insertion / skew, slow
     - 2.793 / 0.336 ns
     - 2.783 / 0.398 ns
     - 2.708 / 0.389 ns
     - 2.931 / 0.428 ns
     - 2.976 / 0.439 ns
   * - closing, slow; models' closing arcs within
     - 2.556 ns; 0.8 ps
     - 2.288 ns; 1.1 ps
     - 2.278 ns; 3.1 ps
     - 2.481 ns; 0.6 ps
     - 2.277 ns; 0.8 ps
   * - static drop VDD / VSS
     - 0.38 / 0.31%
     - 0.34 / 0.33%
     - 0.44 / 0.32%
     - 0.38 / 0.33%
     - 0.35 / 0.34%
   * - worst current density at 1.25 x peak
     - 27.2%
     - 43.6%
     - 49.7%
     - 33.4%
     - 43.7%
   * - taps, least / most share of the rail
     - 14.2 / 28.4%
     - 14.7 / 29.6%
     - 14.0 / 28.9%
     - 14.0 / 29.0%
     - 14.3 / 29.1%
   * - decap, least region
     - 2.12 times
     - 2.01 times (north strip)
     - 2.12 times
     - 2.20 times
     - 2.16 times (table east)
   * - global routing after placement
     - 476 tracks, every edge free
     - 1,328 tracks, 77 edges short
     - 168 tracks, every edge free
     - 50 tracks, every edge free
     - 1,629 tracks, 256 edges short
   * - clock nets losing their rule (GRT-0273)
     - none
     - 14
     - none
     - none
     - 23
   * - spares
     - 56 clusters, 1.80%, 493 um
     - 56 clusters, 1.74%, 452 um
     - 52 clusters, 1.67%, 375 um
     - 51 clusters, 1.59%, 376 um
     - 57 clusters, 1.77%, 491 um
   * - power
     - 39.55 mW
     - 39.79 mW
     - 41.02 mW
     - 41.62 mW
     - 42.59 mW (125 MHz)

What failed or was not run
--------------------------

- At c293865 ``make ci`` fails in a fresh clone: ``make model`` compares the cases that the
  model writes with all of ``tests/cases``, and the placement gate's case (commit 1f4d5d8),
  written by hand, counted as missing from the model's. Commit 2acbb7b leaves that folder
  out of the comparison; no built result changes. The release runs do not run that target.

- The grade's slow-stage check fails in the functional mode on one pin (above), so the grade
  is not signed off; the miss stands in ``signoff/pending``.
- Global routing after placement leaves edges short of tracks in the block and the grade,
  and clock nets lose their rule there, after the mended netlist moved global placement; a
  placement that keeps each slice's logic in its own channel was not tried.
- The grade's insertion (2.976 ns) and the derivative's (2.931 ns) miss the 2.9 ns kept.
- No simulation with delays sweeps the fall of ``adc_rst_n``, and no dynamic drop analysis
  was run, as before.
- The recovery at each layout's latest clear pin was read with the hand-off constraints by
  the timer on sign-off's parasitics, not by sign-off, which reports the worst recovery of
  each mode and corner only.

Excerpts
--------

The grade's own checks in its ``make signoff`` run, each check's last lines:

.. code-block:: text

   clock tree: PASS
   grid current: PASS
   scan flush: PASS
   reset: PASS
   views: PASS
   spares: PASS
   CLOSING PASS the port closes 2.277 ns after adc_rst_n falls, within 2.700 ns
   reset tree: PASS
   SLOW_STAGES worst 0.3217 ns
   SLOW_STAGES 13 pins over 1.0 ns
   SLOW_STAGES near u_table.u_slice_1.even_q[29]$_DFF_PP0_/D slew 1.011 ns, path slack 0.7816 ns, u_table.u_slice_1.u_even.u_macro/A_DOUT[29] -> u_table.u_slice_1.even_q[29]$_DFF_PP0_/D
   SLOW_STAGES 1 pins over 1.0 ns on paths within 1.0 ns of the worst
   SLOW_STAGES FAIL

The last lines of the six runs:

.. code-block:: text

   SIGNOFF PASS ical_top_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ical_top-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  faults       14 of 14 items passed, 1071 s
   SIGNOFF PASS ical_top_125: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       14 of 14 items passed, 590 s
   SIGNOFF PASS ical_top: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       14 of 14 items passed, 431 s
   SIGNOFF PASS ical_top-compact: 31 passed; not applicable: frozen, rebuilt, levels
