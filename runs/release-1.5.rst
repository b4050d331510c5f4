Release 1.5
===========

Release 1.5 is commit b2e0f71, revision C of both layouts (the plan, "Revision C"). The RTL
and testbench are release 1.4's. The raw ``adc_rst_n`` net gets chains of repeaters, the
slow-stage repair no longer holds the nets that it lists, the hand-off models carry the
closing arcs, the edge straps' stubs are widened and the decap budgets come from this
netlist. These runs judged the release, one after the other, in one clean checkout of
b2e0f71 whose build folder was empty before the first of them (times on 2026-12-25, UTC).
Documents and records came after that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started
     - Time
     - Verdict
   * - block sign-off
     - ``make signoff``
     - 16:57
     - 39 min
     - SIGNOFF PASS, 30 checks (DRC with the kit's extra rules); own checks pass
   * - compact sign-off
     - ``make signoff VARIANT=compact``
     - 17:36
     - 33 min
     - SIGNOFF PASS, 30 checks; own checks pass
   * - block release
     - ``signoff run signoff/ical_top.toml --release -j 12``
     - 18:09
     - 16 min
     - SIGNOFF PASS, 31 checks, the eleven fault entries caught
   * - compact release
     - ``signoff run signoff/ical_top_compact.toml --release -j 12``
     - 18:25
     - 15 min
     - SIGNOFF PASS, 31 checks, the eleven fault entries caught

Each ``make signoff`` rebuilt its layout from synthesis. The routed netlists and DEFs equal
bit for bit those of the last trial in the working tree (run 6 below), whose global routing
after placement gives the K1 figures. CI (``.ci/run``, which runs ``make ci``) passed in
4 min 26 s in a fresh clone of 5e93c39, the commit after these records, with an empty
build folder and HOME; it covers the lock, design, bench, coverage and mutants, both
layouts through scan stitching with their floorplan, scan and spare checks and early
sign-off, and the equivalence of the block's stitched netlist with the RTL (no difference
found).

The crosstalk estimate
----------------------

The layout tool's repairs estimate how far switching neighbours could move each net ahead of
a set or clear pin and print the count that they found, then the count still flagged after
the repair with the worst net's estimate (the tool notes give the lines). Release 1.4's
block flagged its raw net (``net8544``) at 0.80, 0.80, 0.76 and 0.75 of the supply after the
clock tree, hold, routing and routing repair stages, and the derivative's at 0.74 to 0.77,
then 0.68. The raw net ran 2,240 um in the block (Metal4 1,114, Metal5 973, Metal2 108,
Metal3 46 um) and 1,787 um in the derivative (Metal4 874, Metal5 729, Metal2 163, Metal3
21 um) from one ``sg13g2_buf_16``.

Trials on release 1.4's block after the hold stage, each rerunning that stage's repair with
the placement's wires, decided the fix:

.. list-table::
   :header-rows: 1

   * - Raw net in the trial
     - Flagged after the repair, worst
     - To the synchronizer's clear pin
   * - as built (one wire, 2.2 mm)
     - 2 nets, raw net 0.80
     - 0.820 ns
   * - near loads on their own ``buf_8``
     - 2, raw net 0.78
     - 0.715 ns
   * - one ``buf_8`` repeater 25 um before the synchronizer
     - 2, raw net 0.78 (it drives only two buffers)
     - 1.045 ns
   * - one ``buf_16`` at the middle
     - 3, second half 0.74
     - 0.777 ns
   * - two ``buf_4`` or ``buf_8`` on the straight line
     - 3 or 4, 0.74 to 0.76
     - 0.845 to 1.081 ns
   * - 5, 7 or 9 ``buf_8`` on the straight line, across the SRAMs
     - 2 or 3, 0.73 to 0.74 (the near branch)
     - 1.263 to 1.766 ns
   * - three ``buf_16`` round the SRAMs, about 600 um apart
     - 1, 0.64
     - 2.693 ns closing, sized
   * - four or five ``buf_16`` round the SRAMs, 350 to 500 um apart
     - none
     - 2.753 to 2.811 ns closing, sized
   * - free, repaired by the tool
     - none, 32 buffers about 250 um apart
     - 2.128 ns

The estimate follows the wire's length and not the driver: a ``buf_2`` and a ``buf_16`` gave
the same figure on the same wire. A net that drives only repeaters on the way to a clear pin
is flagged too. Closing figures in the table are the placement's wires', which read about
0.6 ns over sign-off's on the unrepeated wire and about 0.25 ns over on the chains.

The block's second flagged net in the final stage is ``_002018_``, the output of the
``adc_clk`` reset bypass multiplexer ``_044761_``. In a copy of the final stage, with the
raw net's loads taken off in turn and the stage's repair rerun: all but the local buffer off
left no net flagged; ``_044761_`` off left the raw net alone (0.75); the synchronizer's pins
off left none; ``_002018_``'s loads off left the raw net alone.

Revision C's flow gives the raw net chains of ``sg13g2_buf_16`` repeaters at most 400 um
apart along a path round the SRAMs, held from later repairs, and sizes the cells from the
synchronizer to the pins (the plan, "Revision C"). In both release layouts no net is left
flagged after any stage's repairs on the closing path, and none at all after the final
routing repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - Block 1.4
     - Block 1.5
     - Derivative 1.4
     - Derivative 1.5
   * - placement repairs: found, left
     - 44, none
     - 44, none
     - 57, none
     - 57, none
   * - clock tree: left after the setup repair
     - 2, raw net 0.80
     - none
     - 2, raw net 0.74
     - 3, worst ``net6200`` 0.69 (reset tree buffers)
   * - hold: left
     - 2, raw net 0.80
     - none
     - 1, raw net 0.77
     - none
   * - routing: found, left
     - 13, 2, raw net 0.76
     - 7, none
     - 27, 2, ``net15864`` 0.76
     - 24, 1, ``net15687`` 0.77 (reset tree buffers)
   * - routing repair: found, left
     - none found, 2, raw net 0.75
     - none
     - 1, 1, raw net 0.68
     - none

Stage 10 runs no repair and prints no estimate. A held net that is flagged stays flagged
after every repair of its stage, so a stage that ends with none flagged has none on the
closing path. The derivative's clock-tree stage ends with three nets flagged after its setup
repair (the worst ``net6200``, 0.69, a chain of repair buffers in the ``adc_clk`` reset tree);
the hold stage, on the same placement's wires and with the same held nets, ends with none,
so none of the three is a chain net. The nets named in the routing stages are repair
buffers of the ``adc_clk`` reset tree, which the final repair mends.

The chains, as routed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.4
     - Block 1.5
     - Derivative 1.4
     - Derivative 1.5
   * - raw net (port buffer's output)
     - 2,240 um to five loads
     - 349 um to the first repeater and ``u_adc_reset``'s buffer
     - 1,787 um to six loads
     - 391 um to the first repeater
   * - repeaters (``sg13g2_buf_16``)
     - none
     - five
     - none
     - six (four to the synchronizer, two on to ``u_adc_reset``)
   * - routed segments
     - none
     - 346 to 383 um, 643 um with the ``_044761_`` branch
     - none
     - 256 to 576 um
   * - raw net and segments by layer, um
     - Metal4 1,114, Metal5 973, Metal2 108, Metal3 46
     - Metal4 1,238, Metal5 912, Metal2 220, Metal3 75
     - Metal4 874, Metal5 729, Metal2 163, Metal3 21
     - Metal4 978, Metal5 1,481, Metal2 227, Metal3 68

Slow stages
-----------

The repair near the worst paths named each net by the timer's name and then held every net
whose database name was not on its list. For a bus bit the two differ
(``u_table.u_slice_1.even_q[2]`` against ``u_table.u_slice_1.even_q\[2\]``), so release
1.4's block listed 177 nets after placement and found 167 violations, then 88 and 71, 25
and 7 after routing. Slice 1's read-data nets were among those held. Their registers sit
where release 1.3 had them (127 and 84 um from their SRAM's data pins, against 108 and
73 um), and a placement without the mouth screens puts their loads in the same places, so
the screens are not the cause; the rebuilt netlist's placement put the ``a22oi_1``
multiplexers south of the odd SRAM, and the routed nets run round its east end (383 and
396 um on average, release 1.3: 116 and 136 um). Release 1.5's block lists 177 nets after
placement and finds 177 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.4
     - Block 1.5
     - Derivative 1.4
     - Derivative 1.5
   * - after placement: nets listed, violations found
     - 177, 167
     - 177, 177
     - 79, 75
     - 79, 79
   * - after routing, two rounds
     - 88, 71; 25, 7
     - 60, 59; 2, 2
     - 92, 88; 15, 6
     - 96, 104; 4, 4
   * - pins over 1 ns within 1 ns of the worst, sign-off
     - 33
     - none (none in shift)
     - 20
     - none

The closing
-----------

``make signoff`` now fails the closing over 2.7 ns. With sign-off's slow parasitics:

.. code-block:: text

   block:      CLOSING seq_cmd_ready falls 2.320 ns after adc_rst_n
               CLOSING seq_rsp_valid falls 2.556 ns after adc_rst_n
               CLOSING PASS the port closes 2.556 ns after adc_rst_n falls, within 2.700 ns
   derivative: CLOSING PASS the port closes 2.278 ns after adc_rst_n falls, within 2.700 ns

The block's path to ``seq_rsp_valid``: port and input buffer 0.144 ns, five repeaters
0.727 ns, clear arc of ``stage2_q`` (``sdfrbpq_2``) 0.296 ns, bypass multiplexer and AND
0.499 ns, two buffers 0.294 ns, clear arc of ``seq_rsp_valid`` (``sdfrbpq_2``) 0.398 ns and
the output buffer (``buf_4``) 0.207 ns, as the plan's budget has it. No hold buffer was
added on the closing path.

The models' closing arcs
------------------------

The view check times each arc through the model with the constraints' drive and a 10 fF
load and compares it with the closing check at the same corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port
     - Slow, check / model
     - Fast, check / model
   * - block
     - ``seq_cmd_ready``
     - 2.320 / 2.320 ns
     - 0.977 / 0.976 ns
   * - block
     - ``seq_rsp_valid``
     - 2.556 / 2.556 ns
     - 1.073 / 1.073 ns
   * - derivative
     - ``seq_cmd_ready``
     - 2.278 / 2.275 ns
     - 0.967 / 0.964 ns
   * - derivative
     - ``seq_rsp_valid``
     - 2.236 / 2.233 ns
     - 0.954 / 0.951 ns

The largest gap is 3.1 ps. The fault entry ``closing_arc_removed`` takes the arcs to
``seq_rsp_valid`` out of the slow model, and the view check then fails with ``FAIL  slow:
closing fall of adc_rst_n to seq_rsp_valid, closing check 2.579 ns, no arc in the model``
(on release 1.4's block, before this release); both release runs catch it. A model with
the late arc 3% longer failed as well (+72.8 ps), and so did a view check whose closing
check could not run. Only the late arc is compared, since the closing check gives late
figures alone.

Current density and decap
-------------------------

Release 1.4's derivative read 0.505 mA/um (50.5% of the LEF limit) on the bottom row's
Metal1 VDD rail at 1,461 um, east of the south-east tap's strap. The rail carried 0.178 mA
beside the VDD edge bar from the tap's strap towards the straps at 1,503 and 1,579 um,
through a row of decap cells. With the stubs widened, a trial (run 2) read 28.3% (VDD) and
30.4% (VSS), and the bottom rail 0.049 to 0.079 mA; that trial had plain fill in that row.
The release layout has decap there again and reads 0.497 mA/um at 1,510 um (49.7%), with
0.157 to 0.175 mA along the rail. The 50% kept is met by 0.3 points; the row of decap, not
the stubs, decides it. Decap budgets from a revision C trial at 2.2 times put every region
at 2.12 to 2.22 times its switched capacitance:

.. list-table::
   :header-rows: 1

   * - Region
     - Block 1.4
     - Block 1.5
     - Derivative 1.4
     - Derivative 1.5
   * - table west
     - 1.41
     - 2.22
     - 1.44
     - 2.20
   * - north strip
     - 1.90
     - 2.20
     - 1.93
     - 2.22
   * - table east
     - 1.70
     - 2.12
     - 1.74
     - 2.18
   * - lanes
     - 2.00
     - 2.20
     - 1.95
     - 2.20
   * - south
     - 1.91
     - 2.19
     - 2.04
     - 2.21
   * - clock trunk
     - 1.95
     - 2.20
     - 1.94
     - 2.12

Trials
------

Every trial rebuilt both layouts in the working tree from the floorplan; each was judged
at global routing and on the repair logs, the closing by the flow's extraction with
sign-off's capacitance unit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Block K1, edges short
     - Derivative K1
     - Result
   * - 1
     - chains, sizes, 6 um stubs, Metal5 bars 17.5 um wide, budgets from release 1.4
     - 537, 17
     - 146
     - wider bars changed global placement; derivative current 37.5% but a north tap
       without current in the grid check (FAIL)
   * - 2
     - bars back to 16 um
     - 501, 0
     - 218
     - global placement as release 1.4's; derivative current 28.3% (plain fill by the tap)
   * - 3
     - other groups branch from any repeater, one corridor
     - 484, 0
     - 96
     - derivative setup +0.430 ns in the flow, slow stages as release 1.4
   * - 4
     - slow-stage repair by database names
     - 487, 10
     - 186
     - block: setup +0.721 ns, no slow stage, current 27%, table west decap 1.89 (sign-off
       subsets)
   * - 5
     - branch from the repeater with the shortest path
     - not built: a syntax error in the flow stopped it at the floorplan
     -
     -
   * - 6
     - run 5 fixed, budgets from run 4's layouts
     - 487, 10
     - 168
     - the release layouts, bit for bit

Four more builds of the derivative from run 2's scan-stitched database and flow, through global
routing only, separated the changes after placement: neither chains nor sizes 110 tracks,
chains alone 147, sizes alone 49, one corridor with sizes 96. The block's and derivative's
overflow in runs 4 to 6 sits in the 10 um die margins beside the lowest table SRAMs: in
the block 10 gcells of 9 tracks carry 12 west of slice 1's odd SRAM, used by slice 1's
write-data buffers below the SRAM on their way to its pins.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of its record; release 1.5's come from the runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.4
     - Block 1.5
     - Derivative 1.4
     - Derivative 1.5
   * - setup, func, slow / typ / fast
     - +0.784 / +2.463 / +3.051 ns
     - +0.721 / +2.505 / +3.027 ns
     - +0.577 / +2.597 / +3.005 ns
     - +0.595 / +2.521 / +3.035 ns
   * - hold, func, slow / typ / fast
     - +0.309 / +0.236 / +0.141 ns
     - +0.378 / +0.243 / +0.140 ns
     - +0.371 / +0.239 / +0.143 ns
     - +0.345 / +0.232 / +0.143 ns
   * - setup, shift, slow / typ / fast
     - +10.341 / +12.506 / +13.729 ns
     - +9.743 / +12.129 / +13.474 ns
     - +10.110 / +12.341 / +13.600 ns
     - +9.378 / +11.883 / +13.319 ns
   * - hold, shift, slow / typ / fast
     - +0.358 / +0.239 / +0.141 ns
     - +0.378 / +0.243 / +0.140 ns
     - +0.385 / +0.245 / +0.143 ns
     - +0.356 / +0.245 / +0.143 ns
   * - ``adc_clk`` insertion / skew, slow
     - 2.788 / 0.442 ns
     - 2.793 / 0.336 ns
     - 2.828 / 0.489 ns
     - 2.708 / 0.389 ns
   * - ``adc_clk`` insertion / skew, fast
     - 1.239 / 0.220 ns
     - 1.257 / 0.192 ns
     - 1.261 / 0.264 ns
     - 1.206 / 0.213 ns
   * - ``seq_clk`` insertion / skew, slow
     - 1.085 / 0.061 ns
     - 1.093 / 0.077 ns
     - 1.112 / 0.052 ns
     - 1.248 / 0.066 ns
   * - closing, slow
     - 2.579 ns
     - 2.556 ns
     - 2.082 ns
     - 2.278 ns
   * - closing arcs in the models
     - none
     - within 0.8 ps
     - none
     - within 3.1 ps
   * - crosstalk estimate of the raw net, worst stage
     - 0.80
     - not flagged
     - 0.77
     - not flagged
   * - flagged nets left after the final routing repair
     - 2
     - none
     - 1
     - none
   * - slow stages near the worst paths
     - 33
     - none
     - 20
     - none
   * - static drop VDD / VSS
     - 0.35% / 0.32%
     - 0.38% / 0.31%
     - 0.45% / 0.33%
     - 0.44% / 0.32%
   * - worst current density, share of the LEF limit
     - 33.1% (VSS)
     - 27.2% (VSS)
     - 50.5% (VDD)
     - 49.7% (VDD)
   * - tap shares
     - 14.5% to 28.3%
     - 14.2% to 28.4%
     - 14.1% to 28.8%
     - 14.0% to 28.9%
   * - power
     - 39.93 mW
     - 39.55 mW
     - 41.33 mW
     - 41.02 mW
   * - decap, total and lowest region
     - 458 pF, 1.96 times; 1.41
     - 508 pF, 2.20 times; 2.12
     - 462 pF, 1.91 times; 1.44
     - 527 pF, 2.20 times; 2.12
   * - spares
     - 56 clusters, 1,232 cells, 1.78%, 493 um
     - 56, 1,232, 1.80%, 493 um
     - 52, 1,144, 1.66%, 375 um
     - 52, 1,144, 1.67%, 375 um
   * - K1, tracks over after placement
     - 499, every edge free
     - 487, 10 edges short
     - 110, every edge free
     - 168, every edge free
   * - west mouth of the block (x 600 to 900, y 900 to 1100 um)
     - 148 tracks on 81 gcells
     - 131 on 70
     -
     -
   * - GRT-0273 in any routing stage
     - none
     - none
     - none
     - none
   * - routed netlist, SHA-256
     - 78cd174a...6040
     - 563046a2...3649
     - 07312c5f...270c
     - 3b5b6129...cd1c
   * - routed DEF, SHA-256
     - 78a2d650...09d5
     - 71e305a9...d8bf
     - 8bd835d2...a4ba
     - c647d00b...7d61

Release 1.4's west-mouth figure here comes from a global routing of its placed block run
again in this release (499 tracks, as its record); its record gives 141 tracks for a box
that it does not state.

What failed or was not run
--------------------------

- Shift-mode setup misses the 0.3 ns kept against release 1.4 in both layouts (0.598 and
  0.732 ns lower). The path runs from ``adc_rst_n`` through the ``adc_clk`` bypass
  multiplexer into the reset tree, which the repairs build as chains of small buffers. In
  the block the chain adds 0.05 ns up to the multiplexer and the tree's deepest end moved
  from lane 0 (5.42 ns) to table slice 2 (6.00 ns); in the derivative the multiplexer now
  hangs off the synchronizer's chain and is reached after 1.25 ns (release 1.4: about
  0.6 ns). No fix was tried.
- K1: the block ends with 10 edges short of tracks and the derivative 168 tracks over
  against release 1.4's 110. The best figures reached were 484 with every edge free (run
  3) and 96 (run 3), both before the slow-stage repair was fixed. No setting was swept.
- The derivative's current density meets the 50% kept by 0.3 points; the row of decap
  beside the VDD edge bar that carries the current was found after the release build.
- The estimate names only the worst net, so the record reads the counts and the held
  nets; stage 10 prints no estimate. The estimate's threshold is not known, and no check
  judges crosstalk at sign-off. The glitch case at the synchronizer's clear pins has no
  testbench case (R65).
- The derivative's slow-stage check ran in the functional mode only: the shift timing
  folder of its sign-off run held no files for the check to read.
- ``runs/signoff.csv`` held release 1.4's figures at the release commit, and the record
  check of both release runs passed against them (within 2%). It was recorded again from
  the same layouts afterwards.
