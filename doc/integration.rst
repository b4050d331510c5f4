Integration notes
=================

``ical_top`` is delivered as a hard block: a GDS, a LEF abstract, Liberty timing models for
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the routed netlist, the
parasitics of each corner, the constraints of both modes and the current through each
supply tap.

Hand-off views
--------------

``make handoff`` writes the block's views to ``build/ical_top/handoff/``, and ``make
handoff VARIANT=compact`` those of the compact derivative to
``build/ical_top_compact/handoff/``. The two sets have the same files and ports. The
parasitics and the tap currents are taken from the sign-off run of the same layout, so
``make signoff`` runs the sign-off command on the GDS first, then writes the views and runs
the project's own checks. ``make handoff`` alone stops when there is no sign-off run or when
that run judged another GDS. An earlier release's views are written from its own commit:
release 1.3's from aa2cee2, which put them in ``build/ical_top_eco/handoff/`` and
``build/ical_top_compact_eco/handoff/``, and release 1.2's from c636870.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ical_top.gds``
     - the layout that the sign-off run judged
   * - ``ical_top.gds.sha256``
     - the SHA-256 checksum of the GDS, as the sign-off run recorded it
   * - ``ical_top.lef``
     - the abstract
   * - ``ical_top_slow_1p08V_125C.lib``, ``ical_top_fast_1p32V_m40C.lib``
     - the timing model of each corner
   * - ``ical_top.v``
     - the routed netlist, with fill cells and without supply connections
   * - ``ical_top_slow_1p08V_125C.spef``, ``ical_top_fast_1p32V_m40C.spef``
     - the parasitics of each corner, as the sign-off run extracted them
   * - ``ical_top_func.sdc``, ``ical_top_shift.sdc``
     - the constraints of the functional and the scan-shift mode, self-contained
   * - ``ical_top_taps.csv``
     - the current through each supply tap from the sign-off run's grid analysis: rail,
       edge, x of the tap centre in um from the west edge, and the current in mA at the
       peak workload and at 1.25 times it

The abstract's only supply pins are the ten TopMetal1 taps (see Supply), and ``adc_clk``
and ``seq_clk`` are marked as clock pins. The signal pins lie on the edges and layers that
the pin table of the interface specification gives.

Metal1 to TopMetal1 are obstructed over the whole block except for a cut-out of one routing
pitch around each pin. A whole-layer obstruction would cover the pins, and the chip router
would then find no access to them. TopVia2 and TopMetal2 carry no obstruction.

Each model is written in a session with only its own corner loaded, so that the fast model
carries the fast clock-to-output. It is written from that corner's sign-off parasitics and
the functional constraints, with ``test_mode`` and ``scan_en`` held at 0. The driving cell
of the constraints is kept off the clock ports, because the model would count its delay into
every arc. The setup and hold arcs contain the block's 5% on-chip variation, while the
clock-to-output arcs do not, so the chip derates them as it derates any cell delay. The
models leave out the path exceptions that end at a clock, which are the bounds between the
two clocks. The view check below shows that no port's timing depends on them.

From release 1.5 on, each model also carries the arcs from the fall of ``adc_rst_n`` to
``seq_cmd_ready`` and ``seq_rsp_valid`` (early and late, fall only), so that the chip can
time the port's closing (see Resets). These arcs run through clear pins, which the timer
leaves out unless its clear arcs are turned on. A model written with them on would also
carry arcs from both resets to every other output and would let the synchronizers' outputs
fall at a clock edge, which lengthens the clock-to-output falls (``cor_valid`` from 1.356 to
3.289 ns in the fast model). The session therefore copies only the two closing arcs from
such a second model into the model. The chip should not turn on clear arcs when it loads the
models. The two arcs are ordinary arcs in the models, so a chip path from the register that
drives ``adc_rst_n`` through them to a register that samples ``seq_cmd_ready`` or
``seq_rsp_valid`` is timed like any data path: it is real, and the chip times or excepts it
as it does its own reset assertion paths.

The hand-off constraints hold the clocks, cases, drivers, loads and port budgets of the
specification, and source no file. The block's own constraints take each clock's port
budgets from the mean clock arrival at its registers, which differs by corner. A chip
cannot load that, so each hand-off SDC writes one register clock pin per clock as the
``-reference_pin`` of every port delay: the one whose arrival lies nearest its clock's
mean at both corners. Its arrivals and the means are written beside it. On the block the
pin lies within 2.5 ps of the mean at either corner.

``make check_views``, one of the project's own checks, reads the abstract and both models
with the routed netlist. It checks every port of the interface specification's port table
against that specification's pin table, the taps and the obstructions. At each corner it compares the
setup time of every input and the clock-to-output of every output of the model with the
routed block's own timing. The block is timed from the netlist with that corner's
parasitics and the functional constraints, with no clock uncertainty and zero port delays.
A model's figure must lie within 2% or 10 ps of the block's, whichever is larger, and so
must each closing arc against the project's closing check at the same corner. The check
then loads each hand-off SDC in the router and in the timer with no sign-off helper
defined. Every port delay must equal sign-off's, each with a reference pin that is a
register clock pin of its clock, and every port's setup and hold slack at each corner must
lie within 10 ps of sign-off's.

The figures below come from the models of release 1.0 (commit ef89dd8), where the
largest gap between a model and the block was 1.6 ps. Times are in ns from the clock edge
at the port. The setup times of the ``adc_clk`` inputs are negative because the clock
reaches their registers over 2 ns after the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Figure
     - Slow
     - Fast
   * - ``adc_sample``
     - ``adc_clk``
     - setup
     - -0.436
     - -0.302
   * - ``adc_chirp``
     - ``adc_clk``
     - setup
     - -0.943
     - -0.508
   * - ``temp_code``
     - ``adc_clk``
     - setup
     - -1.102
     - -0.530
   * - ``seq_cmd_valid``
     - ``seq_clk``
     - setup
     - 0.238
     - 0.079
   * - ``seq_cmd_data``
     - ``seq_clk``
     - setup
     - 0.219
     - 0.073
   * - ``seq_rsp_ready``
     - ``seq_clk``
     - setup
     - 1.517
     - 0.573
   * - ``cor_sample``
     - ``adc_clk``
     - clock-to-output
     - 5.132
     - 2.002
   * - ``cor_valid``
     - ``adc_clk``
     - clock-to-output
     - 3.903
     - 1.591
   * - ``cor_chirp``
     - ``adc_clk``
     - clock-to-output
     - 3.564
     - 1.476
   * - ``seq_cmd_ready``
     - ``seq_clk``
     - clock-to-output
     - 1.725
     - 0.705
   * - ``seq_rsp_valid``
     - ``seq_clk``
     - clock-to-output
     - 1.715
     - 0.706
   * - ``seq_rsp_data``
     - ``seq_clk``
     - clock-to-output
     - 1.855
     - 0.740

``seq_cmd_data[25:24]`` are reserved and unread, so they have no setup time.

Speed grades
------------

The block comes in two speed grades with the same RTL, ports, outline, pins, taps, layers
and macros. A chip whose ADC runs at 470 MS/s uses ``ical_top`` (117.5 MHz sample clock), and
one at 500 MS/s uses ``ical_top_125`` (125 MHz, 8.0 ns). The grade's netlist is synthesized
and laid out for 8.0 ns, so its routed netlist, GDS and parasitics differ from the block's,
and its views are written by ``make handoff VARIANT=125`` to
``build/ical_top_125/handoff/``. The files keep the names ``ical_top.*``, so the chip takes
the grade's folder in place of the block's.

.. list-table::
   :header-rows: 1

   * - View
     - Difference in the grade
   * - functional SDC
     - ``adc_clk`` period 8.0 ns; test-port delays 3.2 ns (40% of the period), the bound on
       the reset ports 4.0 ns (half the period) and on the crossings 8.0 ns
   * - shift SDC
     - none: scan shift stays at 25 MHz
   * - Liberty models
     - the grade's own arcs, from its own layout and parasitics
   * - tap currents
     - at the peak workload at 125 MHz
   * - every other port delay, the 1.2 ns slew limit, the sequencer clock
     - none

The compact derivative exists for the 117.5 MHz grade only.

Release 1.7 changes the grade's layout alone: the routing repair adds 26 buffers on long
wires near the worst paths, 11 of them on wires into or out of table slice 1's read-data
registers. The grade's
abstract is release 1.6's, and its constraints give the same port delays from another
reference register (``u_link.rsp_word_2[19]`` for ``adc_clk``); its netlist, GDS,
parasitics, timing models and tap currents are new. The block's and the derivative's views
are release 1.6's.

Coefficient swap after a TABLE_WRITE
------------------------------------

Every interpolation ends with a load of the shadow set. In releases 1.0 to 1.5 the set is
marked ready only in the second cycle after that load, so a chirp start whose registered
strobe falls in the first one keeps the active set of the chirp before, although a
completed set exists (the interface specification, sections Coefficient swap and Requests
that meet). Only an interpolation started by the end of a ``TABLE_WRITE``, or held behind
one, can meet a chirp there: seen from the ports, a chirp about 19 ``adc_clk`` cycles after
the packet's last data word is taken, give or take a cycle of the crossing, once for each
``TABLE_WRITE``. A chip on those releases keeps its chirp starts out of that window, or
sends its ``TABLE_WRITE`` packets at least 48 cycles before the next chirp start. From
release 1.6 on the set is ready in the cycle after its load, and such a chirp takes the
completed set.

Outline and layers
------------------

The block is 2,180.64 x 1,364.58 um. Signals use Metal2 to Metal5, and the block's grid
uses Metal1, Metal5 and TopMetal1, so TopMetal2 is free for the chip. The ADC samples,
``adc_clk`` and ``adc_rst_n`` enter on the west edge (the clock and reset at its south
end), the corrected samples leave on the east edge, the sequencer link and ``temp_code``
sit on the north edge over the middle strip, and the test ports on the south edge near the
west.

Supply
------

The block's only supply pins are five TopMetal1 taps per rail, 20 x 8 um each, on the north
and south edges. Each tap lies over the end of a TopMetal1 strap of its own rail, and the
chip grid must land on all ten. The currents below are those of the peak workload (two
full-scale tones at full rate while the estimator works a snapshot and the table folds),
from the release 1.2 runs of the block (commit c636870), and ``ical_top_taps.csv`` gives
them with the figures at 1.25 times. The derivative's taps carry 4.70 to 9.86 mA (the run
record "Release 1.2").

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Tap centre, um from the west edge
     - Current, mA
   * - VDD
     - north
     - 348.515
     - 5.44
   * - VDD
     - north
     - 1,075.32
     - 4.85
   * - VDD
     - north
     - 1,802.125
     - 6.92
   * - VDD
     - south
     - 530.16
     - 6.68
   * - VDD
     - south
     - 1,620.48
     - 9.60
   * - VSS
     - north
     - 378.515
     - 5.51
   * - VSS
     - north
     - 1,105.32
     - 5.02
   * - VSS
     - north
     - 1,832.125
     - 6.78
   * - VSS
     - south
     - 560.16
     - 6.63
   * - VSS
     - south
     - 1,650.48
     - 9.55

The block draws 40.2 mW at the peak workload, 33.5 mA per rail. Its own static drop, with
every tap held at the ideal supply, is 4.04 mV (0.34%) on VDD and 3.95 mV (0.33%) on VSS.
At 1.25 times that power the block takes 0.42% of the 2% budget and leaves 1.58% to the
chip's grid and package. At 1.25 times the densest conductor is a Metal1 rail at 48% of
the technology LEF's DC limit. The derivative draws 40.4 mW, with 4.33 and 3.86 mV of
drop.

Clocks
------

``adc_clk`` (117.5 MHz) enters at the southwest corner and drives 6,434 sinks in the block,
12 of them SRAM clock pins and 104 spare registers, through a trunk of ``sg13g2_buf_16``
and a tree below six taps. Its insertion delay from the port to the sinks is at most
2.823 ns at the slow corner and 1.288 ns at the fast corner, with 0.405 and 0.229 ns of
skew (release 1.2). The timing models carry this latency in
their arcs, so the chip balances the block by the models' setup and clock-to-output
figures above and not by a separate latency. ``seq_clk`` (80 MHz) is asynchronous to
``adc_clk`` and serves the flops near the north edge and four spare registers, with
1.13 ns of insertion delay at the slow corner (release 1.2). In release 1.4 it serves 340
flops, the two registers of the port's reset synchronizer included, against 338 up to
release 1.2. Release 1.3 made that synchronizer from two of the spare registers and left
both trees as they were.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held for at least 16 ``seq_clk`` periods
(200 ns) with both clocks running, and either may be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``adc_rst_n``
     - Clears the whole ``adc_clk`` domain at once: outputs, coefficients, captures,
       estimates and the registers. It also closes the sequencer port, as the next table
       gives for each release. On release the table is initialized in 64 cycles and the
       first chirp takes a blended set.
   * - ``seq_rst_n``
     - Closes the sequencer port at once and clears the link on both sides within three
       ``adc_clk`` edges. An issued table access completes, a cut packet is lost as a
       whole, and the registers, table, lanes, snapshot and estimator keep their state.

The closing of the sequencer port after ``adc_rst_n`` falls depends on the release (review
findings R25 and R42). Closing times are at the slow corner with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Releases 1.0 to 1.2
     - Release 1.3
     - Releases 1.4 to 1.7
   * - ``seq_cmd_ready`` and ``seq_rsp_valid`` after the fall
     - can stay 1 for up to four ``seq_clk`` edges
     - 0 within 3 ns in the block, and 3.041 ns in the derivative
     - 0 within 3 ns
   * - words that can still pass
     - at those four edges, lost and not counted
     - at the racing edge only, dropped
     - at the racing edge only, dropped
   * - port reset synchronizer
     - none
     - five spare cells of one ``seq_clk`` cluster, joined by a metal-only ECO
     - ``u_adc_seq_reset`` in the base layers, placed near the link in the north strip
   * - closing, sign-off's slow-corner parasitics
     - not applicable
     - 2.569 ns block, 3.041 ns derivative
     - release 1.4: 2.579 ns block, 2.082 ns derivative; release 1.5: 2.556 ns block,
       2.278 ns derivative; releases 1.6 and 1.7: 2.288 ns block, 2.481 ns derivative,
       2.277 ns grade
   * - closing arcs in the timing models
     - none
     - none
     - releases 1.5 to 1.7, both corners
   * - spare cells in use
     - none
     - five in each layout
     - none

From release 1.3 on, the port is closed from the first ``seq_clk`` edge that comes 3 ns
after the fall plus the sequencer's setup time. A word taken at the racing edge before it
is dropped, so the sequencer should hold its transfers around the fall. Release 1.3's own
record gave 2.430 ns (block) and 2.888 ns (derivative) from its ECO stage's extraction.
Timed with sign-off's slow-corner parasitics, as release 1.4 times every final layout,
release 1.3's derivative is 0.041 ns over the specification.

In release 1.4 the ``adc_rst_n`` pin drives an ``sg13g2_buf_16`` input buffer, which drives
the raw reset net to both reset synchronizers with no repair buffer on the way to the port's
synchronizer. In the block the ``adc_clk`` reset synchronizer ``u_adc_reset`` is fixed
beside the pin, and in the derivative it is placed by the placer.

In release 1.5 the input buffer drives chains of ``sg13g2_buf_16`` repeaters, named
``closing_repeater*``, at most 400 um apart on a path that keeps 15 um from every SRAM, so
that the layout tool's estimate of crosstalk flags no net ahead of a clear pin. That
estimate is the layout tool's, not sign-off's, and no sign-off check judges crosstalk. The
floorplan pictures draw the chains.

.. list-table::
   :header-rows: 1

   * - Layout
     - To ``u_adc_seq_reset`` and its bypass multiplexer
     - To the ``adc_clk`` side
     - Routed segments
   * - block
     - five repeaters over 2,117 um, from the input buffer
     - ``_044761_`` (the ``adc_clk`` bypass) on a branch of the third segment;
       ``u_adc_reset`` on a repair buffer beside the input buffer
     - 346 to 383 um, and 643 um for the segment with the branch
   * - derivative
     - four repeaters over 1,952 um, from the input buffer
     - two more repeaters from the last one, 806 um to ``u_adc_reset`` and ``_044761_``
       in slice 0's channel
     - 256 to 576 um

The repeaters, their nets and the cells from ``stage2_q`` to the two output pins are held
from the flow's later repairs, and those cells are sized for the closing (``sdfrbpq_2`` for
``stage2_q`` and ``seq_rsp_valid`` in the block, ``mux2_2`` for the bypass, ``buf_4``
output buffers). A chip-level ECO on these nets should keep the repeaters.

Test
----

Scan test holds ``test_mode`` at 1 throughout, which bypasses the reset synchronizers so
that each reset pin clears its domain's flops directly. From release 1.3 on, ``adc_rst_n``
also clears ``seq_cmd_ready`` and ``seq_rsp_valid``, which sit on chain 8. Shift runs with
``scan_en`` at 1 and both clock ports at up to 25 MHz, and capture with ``scan_en`` at 0.
Chains 0 to 7 shift on ``adc_clk`` (789 or 790 flops each, 6,318 in all) and chain 8 on
``seq_clk`` (340 flops, the port's two synchronizer registers included, and 338 up to
release 1.2).
Every chain ends on a flop with a reset, so ``scan_out`` is known after reset. While
``scan_en`` is 1 every SRAM is disabled, so shifting never changes the memories. The SRAMs
themselves are not tested by scan, and their BIST ports are tied off inside the block, so
a memory test runs through ``TABLE_WRITE`` and ``TABLE_READ`` in function.

Band-edge limit
---------------

The skew correction uses six-tap Lagrange branch filters whose window spans one input
cycle either side (review finding R23). In the model's closed loop a tone at 0.137 of the
aggregate rate settles with its images at -71.5 dBc, but two tones near 0.05 and 0.45 of
the rate settle with images at about -25 dBc, and no tap set within that window reaches
-50 dBc at 0.45 of the rate. Correction near the band edge is a stated limit of the
block.

Spare cells and base layers
---------------------------

From release 1.2 on, both layouts carry spare cells and decap in their base layers, so
that a later fix can be made by changing metal and via layers only. Such a fix keeps the
cells, spares, decap and fill of the base layers that it starts from. Every spare is unused
again in release 1.4.

The spares stand in clusters, and the floorplan pictures ring each one. Every 200 um tile
of the core that holds at least 150 cells gets a cluster. In release 1.4 a tile with fewer
cells also gets one when one of its cells lies more than 450 um from every other cluster,
and no cluster stands in the inner 170 um of a table channel (its mouth), where routing
tracks are scarcest. The spare check fails a cluster centre in a mouth, spares outside 1%
to 2% of the cell area and a cell farther than 500 um from every cluster. Each cluster
holds the same cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1``, scan register with reset
     - 2
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 2 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``sg13g2_tielo``, holding the other cells' inputs low
     - 5

.. list-table::
   :header-rows: 1

   * - Layout (release 1.4)
     - Clusters
     - Spare and tie cells
     - Clusters clocked from ``seq_clk``
   * - block
     - 56
     - 1,232 (17,680 um2, 1.78% of the cell area)
     - two, in the north strip
   * - derivative
     - 52
     - 1,144 (16,417 um2, 1.66%)
     - two, in the north strip

A spare is named after its cluster, cell and index (``spare_07_nand2_1_0``), its tie cells
``spare_07_tielo_0`` and their nets ``spare_07_tie_0``. Every input is tied low and every
output is open. The registers of the other clusters are clocked from ``adc_clk``. A spare
register's clock pin is already on the clock tree of its region, and its data, scan and
reset inputs are tied low, which holds it in reset.

A fix uses a spare by cutting the tie connection of each input it needs and wiring the
inputs and the output in metal. A spare register keeps its clock connection, so the tree
is unchanged. Its reset goes to the synchronized reset of its domain, or to the reset port
where the fix asks for an asynchronous assertion, and it joins the nearest scan chain: the
link between two registers of that chain is cut and the spare put into it, and its scan
enable is joined to the nearest net of ``scan_en``'s buffer tree. The database marks every
spare ``dont_touch`` and fixes its place, so the layout tools keep them.

Release 1.3 is the only such fix so far. On release 1.2's base layers it made the port's reset
synchronizer of ``adc_rst_n`` from five spares of one ``seq_clk`` cluster (35 in the block,
30 in the derivative): its two registers, an inverter for the constant 1, the ``test_mode``
bypass and the AND with the ``seq_clk`` reset at the clears of ``seq_cmd_ready`` and
``seq_rsp_valid``. No cell was added, removed, moved or resized, and 14 nets were rerouted
in the block and 13 in the derivative. Release 1.4 carries the same logic in the RTL and
rebuilds the base layers of both layouts, so the synchronizer's registers are ordinary
cells on chain 8.

Decap fills part of the free rows of every region, to twice the region's switched
capacitance per cycle at the peak workload. Releases 1.6 and 1.7 place it from budgets of 2.2 times
the switched capacitance of trial layouts, and every region holds 2.01 to 3.81 times in the
block (521 pF), 2.20 to 2.21 times in the derivative (536 pF) and 2.16 to 2.20 times at
125 MHz in the grade (514 pF). Release 1.5 placed it from budgets of 2.2 times the
switched capacitance of its own netlist, and every region of both layouts held 2.12 to
2.22 times (508 pF in the block, 527 pF in the derivative). Release 1.4 placed it from
the same region budgets as release 1.2. In release 1.2 the block held 458 pF of decap in oxide capacitance
(11,437 cells, 124,597 um2) and the derivative 462 pF (11,317 cells, 125,413 um2), about
340 pF under bias at 1.2 V, against a switched capacitance of about 232 pF a cycle. This is
part of the chip's on-die decoupling and can be counted in its budget. It does not hold an
``adc_clk`` edge's current alone.

Open items
----------

- The netlist of release 1.4 holds 49,477 cells, 60% over the planned 31,000 and under the
  ceiling of 62,000. No branch filter length brings it near the estimate.
- Skew correction near 0.45 of the aggregate rate is limited as described above (R23).
- Release 1.5 closes the sequencer port within 3 ns of the fall of ``adc_rst_n`` (R25), as
  releases 1.4 and 1.3 do in the block (release 1.3's derivative takes 3.041 ns), but a
  word can still pass at the racing edge and is dropped (R42). Releases 1.0 to 1.2 take and
  drop words at the first four edges after the fall.
- The repeaters of the raw ``adc_rst_n`` net lower the layout tool's crosstalk estimate
  below its flag on every net ahead of a clear pin, but each passes on a glitch that
  crosses its threshold, and no sign-off check judges such noise. A low glitch at the clear
  pins of ``u_adc_seq_reset`` clears the port's synchronizer, so that ``seq_cmd_ready``
  and ``seq_rsp_valid`` fall at once and stay low until two ``seq_clk`` edges later, and a
  response in flight can be lost without a fall of ``adc_rst_n``. The chip should keep
  strong aggressors off the chains' routes.
- From release 1.5 on the timing models carry the two closing arcs (R48); the models of
  releases 1.0 to 1.4 do not, and for those the project's closing check and the section
  Resets give the figures.
- Four mutants survive the testbench, which is held unchanged: a missing reset of
  ``u_estimator.operand_first`` that no port can show, the suppression of an interpolation
  when a clear meets the last write of a ``TABLE_WRITE`` in the same cycle, which the ports
  cannot place, a table grant delayed by one cycle after a fold, which no specified
  latency bounds closely enough, and lane 3's estimator results loaded in every cycle of
  lane 3's work, which shows only in the last 200 cycles of an estimate, while the
  registers may change.
