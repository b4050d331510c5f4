Pearlfish-ICAL implementation plan
==================================

Pearlfish-ICAL (``ical_top``) sits between a four-way time-interleaved 12-bit ADC and the
decimation filters of a 77 GHz radar receive channel. It corrects the offset, gain and
timing skew of each sub-ADC at 470 MS/s aggregate and tracks the mismatch blindly over
temperature. It is one flat block in IHP SG13G2 with twelve SRAM macros, clocked at
117.5 MHz. The ports, registers and arithmetic are defined in the interface specification;
this document covers the architecture, floorplan, clocking and the derivation of the main
sizes and margins.

Architecture
------------

Samples flow west to east through four correction lanes, one per sub-ADC. The lanes take
their coefficients from shadow registers that the interpolator loads from the temperature
table, and all four swap to the new set at a chirp start. In the background the snapshot
unit captures 512 corrected samples of each lane, the blind estimator derives the residual
offset, gain and skew from them, and the table folds the result into the bin of the
temperature at which the snapshot was taken. The sequencer reaches the registers and the
table through an asynchronous link on its own clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - correction lane (4)
     - ``ical_lane``
     - offset, gain, lane exchange, Farrow branch filters and Horner evaluation, shadow and
       active coefficients
   * - snapshot
     - ``ical_snapshot``
     - capture of 512 outputs per lane into four 512x16 SRAMs, with the coefficient set and
       temperature in use
   * - estimator
     - ``ical_estimator``
     - sums, powers and adjacent cross-correlations with two multipliers, residuals by a
       sequential divider
   * - table
     - ``ical_table``, ``ical_table_slice`` (4)
     - initialization, arbitration, fold and blend; slice k holds the even and odd bin SRAMs
       of sub-ADC k
   * - interpolator
     - ``ical_interp``
     - start events, blend request, shadow load and the ready flag
   * - sequencer interface
     - ``ical_seq_link``, ``ical_packet``, ``ical_regs``
     - crossing FIFOs and reset crossing, packet decoder, register file
   * - wrappers
     - ``ical_sram_512x16``, ``ical_sram_64x64``, ``ical_clock_gate``, ``ical_sync``,
       ``ical_reset_sync``
     - macro and cell boundaries

Correction pipeline
~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge that registers a sample at the west port. The latency
limit of 13 cycles counts to the downstream register, one edge after the output register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register at the west edge, chirp register, swap strobe formed
   * - 1
     - offset subtract, shadow or active set selected by the swap strobe
   * - 2, 3
     - gain multiply
   * - 4
     - exchange: every lane registers the neighbours' samples that its window needs
   * - 5
     - window complete (cycles n-1, n and n+1)
   * - 6, 7
     - branch filters c1 and c2
   * - 8 to 11
     - Horner evaluation, two multiplies of two stages
   * - 12
     - round and saturate into the output register at the east edge
   * - 13
     - taken by the decimation filter

There is no spare stage. A stage added anywhere on this path must be paid for by merging
two others.

Branch filter length
~~~~~~~~~~~~~~~~~~~~

``BRANCH_TAPS`` sets the length L of both branch filters. The window of sample m is
m - floor((L - 1) / 2) to m + ceil((L - 1) / 2), which stays within one cycle either side
for L from 4 to 8, so L changes the cell count and the filter response but never the
throughput or the latency. The design uses L = 6.

Size and branch filter length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the complete RTL (slow corner, flat, registers kept as written)
gives these cell counts, buffers and ties included, with ``BRANCH_TAPS`` = 6:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - correction lanes (4)
     - 27,556 (6,824 to 6,949 each)
     - 18,400
   * - table (arbiter 588, four slices of 3,039 to 3,063, SRAM wrappers 264)
     - 13,069
     - 2,400
   * - estimator
     - 5,141
     - 5,000
   * - snapshot, with SRAM wrappers
     - 490
     - 600
   * - interpolator
     - 112
     - 1,000
   * - sequencer link, packet decoder, registers
     - 2,857
     - 2,600
   * - top, synchronizers, clock gates
     - 176
     -
   * - total
     - 49,401
     - 31,000

The three multiplies of a lane take about 60% of its logic and the two constant branch
filters about 25%, so each lane is 1.5 times its estimate. Each table slice holds 128 read
flops and three 17 x 6 multiply-adds that serve both fold and blend, which the estimate did
not allow for. The interpolator is small because the blend arithmetic sits in the slices.

``BRANCH_TAPS`` moves the total as follows:

.. list-table::
   :header-rows: 1

   * - BRANCH_TAPS
     - Lanes
     - Total
   * - 4
     - 23,201
     - 45,169
   * - 6
     - 27,556
     - 49,401
   * - 8
     - 31,002
     - 52,848

No setting comes near 31,000 cells: the nearest, L = 4, is still 46% over. L = 6 is kept,
because at L = 4 the closed loop on the second input of the design review's R3 (two tones
near 0.05 and 0.45 of the rate) no longer settles its residuals within 600 folds in the
model, so L = 4 would cut the tracker's function for 4,200 cells. The design is therefore
about 59% over the planned size, well inside the locked ceiling of 62,000 cells, and the
floorplan is sized from the measured netlist.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - snapshot
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4
     - 236.8 x 191.34
   * - temperature table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8
     - 784.48 x 64.36

The slow-corner clock-to-output of the macros is 5.2 ns (64x64) and 6.3 ns (512x16). Of
the 8.26 ns left after the 250 ps setup uncertainty, a read leaves 3.0 ns and 1.9 ns for
wire, clock skew and the capture flop's setup. Read data therefore goes straight into a
flop beside the macro, and every computation on it starts in the next cycle. On the input
side the slow-corner Liberty asks for 0.8 to 1.05 ns of hold on address and data, against
about 0.37 ns of clock-to-output from a neighbouring flop. Each driven SRAM input needs
about 0.75 ns of hold delay at the slow corner, about 700 delay cells in all, so hold repair
runs with the slow corner loaded.

Timing budgets
--------------

The sign-off corner for setup is slow (1.08 V, 125 C) with maximum RC, 250 ps of
uncertainty and 5% OCV on cells and nets. Hold is checked at the slow and fast corners with
50 ps. A register-to-register stage has 8.26 ns less the capture flop's setup, the derate
on the launch path and the scan multiplexer of the capture flop (about 0.2 ns), so each
stage is designed for about 6.5 ns of logic and wire.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left inside the block
   * - west inputs (``adc_sample``, ``adc_chirp``)
     - 3.4 ns after ``adc_clk``
     - 4.86 ns from pin to the input register, which sits at the west edge
   * - east outputs (``cor_*``)
     - 4.3 ns before the next ``adc_clk``
     - 3.96 ns for clock-to-output and the wire from the output register at the east edge
   * - ``temp_code``
     - 4.6 ns after ``adc_clk``
     - 3.66 ns from the north pins to their register in the middle strip
   * - sequencer link
     - 5.6 ns on ``seq_clk``
     - 6.65 ns, including the ``seq_rsp_ready`` path into the response register's load
       enable and the FIFO read pointer
   * - scan ports
     - 40% of the period in each mode
     - 60% of the period

Port budgets count from the mean clock arrival at the port registers, so the input and
output registers of each edge are clocked from one leaf region of the tree.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The logic is estimated at 0.66 mm2 of cells: about 6,000 scan flops of 63.5 um2
(``sg13g2_sdfrbpq_1``) make 0.38 mm2, and the combinational logic, tie cells for the 1,900
tied SRAM pins and the SRAM hold delays make the rest. The twelve macros take 0.585 mm2
(4 x 45,309 um2 and 8 x 50,489 um2). At 52% starting utilization the core is
(0.66 + 0.585) / 0.52 = 2.39 mm2, which at 1.6:1 gives 1,960 x 1,225 um. The outline is
fixed at RTL freeze from the netlist of that time.

The frozen netlist holds 0.736 mm2 of cells with 6,656 flops. The scan swap adds
0.097 mm2 and the planned 700 hold delays 0.011 mm2, so cells take 0.845 mm2 and macros
0.585 mm2. At 52% the core is 2.752 mm2, 2,160.48 x 1,273.86 um. The north and south edges
carry two supply bars each and the taps, so the die is 2,180.64 x 1,364.58 um (2.976 mm2,
1.598:1). Placement fills 52.7% of the core. The flow keeps that core for every later
netlist: revision B's 49,477 cells would give a core one site wider, and a die of
2,976,310 um2, over the 2,976,000 um2 limit.

.. list-table:: Supply taps (TopMetal1, 20 x 8 um, drawn centres in um from the die's west edge)
   :header-rows: 1

   * - Edge
     - Position
     - VDD
     - VSS
   * - north
     - 1/6
     - 348.515
     - 378.515
   * - north
     - 1/2
     - 1,075.32
     - 1,105.32
   * - north
     - 5/6
     - 1,802.125
     - 1,832.125
   * - south
     - 1/4
     - 530.16
     - 560.16
   * - south
     - 3/4
     - 1,620.48
     - 1,650.48

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - north
     - 486.28 um
     - two columns of table SRAMs at the west and east ends (slices 0 and 1 west, 2 and 3
       east), each slice the pair (k, 0) R0 above (k, 1) MX around a 100 um channel with
       the slice's flops, hold delays and fold and blend datapath; between the columns a
       591.52 um strip with the sequencer interface, registers, table arbiter and
       interpolator, under the north pins
   * - middle
     - about 550 um
     - the four lanes as horizontal strips, input registers west, output registers east
   * - south
     - about 245 um
     - the four snapshot SRAMs side by side (MX, pins north), their channel with hold
       delays and read flops above them, the estimator beside and above; the reset
       synchronizers and the clock entry at the southwest corner

A column is 784.5 um wide and two of them with the middle strip take 1,959 um. Two slices
of 2 x 64.36 um plus their channels give about 460 um of the north band. The channel was
planned at 70 um, but at that width 446 nets leave each slice against 326 free tracks at
the channel's mouth and global routing failed, so it is 100 um. The four snapshot
macros take 947 um of the south band's width and 191 um of its height.

Only the blended offset, gain and skew (48 bits per sub-ADC), the fold inputs and the
preload and readback words leave a slice, so no net has to cross a macro. The north pins
sit over the middle strip only, since no upright route crosses a macro. The scan pins sit
on the south edge near the west.

Clocking
--------

``adc_clk`` enters at the southwest corner. Insertion delay must stay at or below 3.0 ns
and skew at or below 0.6 ns at every corner over all sinks, macro clock pins included. The
farthest sinks, the northeast table SRAMs and the east output registers, lie about 3.1 mm
of Manhattan distance from the root. The tree is therefore a placed trunk on Metal4 and
Metal5 with double-width, double-spacing wires from the corner to a tap in the middle of
the core, and from there one tap for each region, with the tree builder run below the taps.
With a repeater about every 350 um (about 140 ps each at the slow corner) the trunk takes
about 1.3 ns, and three or four levels below the taps about 0.8 ns, which leaves about
0.9 ns of the insertion limit for the corner and load spread.

``seq_clk`` enters on the north edge and serves only the middle strip of the north band.
The swap strobe is one register that reaches every lane's coefficient flops within the
cycle, so the lanes' coefficient registers share the middle band's leaf regions.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - cell rails, 0.44 um
   * - Metal5
     - horizontal straps, at least two over each macro's supply pins (VDD on the lower
       39 um of a table SRAM, VDDARRAY on the upper 19 um), and one 16 um bar for each
       rail along the north and south edges, VSS outboard at 10 to 26 um from the die
       edge and VDD inboard at 28 to 44 um
   * - TopMetal1
     - vertical straps from edge to edge, and the taps

Every TopMetal1 strap crosses both edge bars and is joined to its own rail's bar at each
edge by a TopVia1 array, so no rail crosses the other rail's bar. The regular straps are
3 um wide at a pitch of 75.6 um for each rail, VDD and VSS alternating every 37.8 um.

The chip grid lands at five TopMetal1 taps per rail, the block's only supply pins: three on
the north edge centred near 1/6, 1/2 and 5/6 of the die width, two on the south edge at 1/4
and 3/4, with VDD 15 um west of each centre and VSS 15 um east. Each tap continues as a
20 um TopMetal1 column over both bars, joined to its own bar by a TopVia1 array of at least
13 cuts, and then into the core as a 6 um strap of its own rail. Regular straps within
20 um of a tap's strap are left out. The 20 um channels between the snapshot SRAMs hold one
strap of each rail, 5.5 um from the channel's sides, so that the rails in them are fed
from straps that reach both edges.

Current and drop
~~~~~~~~~~~~~~~~

The peak workload is planned at about 60 mW (flop clock pins 18 mW, clock nets 5, logic
25, four 512x16 reads each cycle 12), or 50 mA per rail at 1.2 V. The static drop limit is
2% at 1.25 times that power. A static drop scales with current, so the limit is held as
1.6% of 1.2 V (19.2 mV) at the peak workload's own power, and the grid is planned for
under 10 mV of it.

The current-density limit is 70% of the technology LEF's DC limit at 1.25 times the peak
power, 62.5 mA per rail:

.. list-table::
   :header-rows: 1

   * - Conductor
     - LEF limit
     - 70%
     - Consequence at 62.5 mA per rail
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - a tap carries about 12.5 mA (a fifth of its rail), so the 20 um column and the
       6 um strap below it have eight and two times the margin
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA
     - at least 13 cuts where a tap or a strap joins its bar; a tap gets 414 and a 3 um
       strap 54
   * - Metal5
     - 2 mA/um
     - 1.4 mA/um
     - a 16 um bar carries 22.4 mA, more than a tap's current flowing to one side
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA
     - rail and macro-pin via stacks carry well under 0.1 mA each
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
     - a rail fed from straps 37.8 um apart carries its cells' current, under 0.01 mA,
       unless straps on one rail stand at different potentials

The drop is made of three parts, each taken at the planned 50 mA per rail:

- Along the straps. A 3 um TopMetal1 strap is 7 mOhm/um, 8.9 Ohm over the core's
  1,274 um. Each of the 30 straps of a rail carries about 1.7 mA, fed at both ends and
  loaded evenly, so it drops I R / 8 = 1.9 mV at its middle.
- Along the bars. A 16 um Metal5 bar is 6.4 mOhm/um. On the south edge each tap feeds
  545 um of bar to either side with about 5 mA each way. Drawn evenly along a bar alone,
  that would drop I R L / 2 = 8.8 mV at the far end, and on the north edge, with taps
  727 um apart, 3.5 mV. The straps and rails carry much of this current across to the
  other edge, so the true figure is lower. The grid analysis of the placed block gives it.
- The taps and cuts. A tap column drops 0.5 mV and its cuts 0.1 mV. The rails and via
  stacks add under 1 mV.

The grid analysis of the placed block, fed at the taps with the instance powers of the
peak workload (29.5 mW of the 38.8 mW of the routed block, since the tree and repairs
are not placed yet), gives 3.8 mV on VDD and 3.9 mV on VSS, with every tap carrying 13 to
31% of its rail. Scaled to the planned 60 mW that is 7.9 mV, under the 10 mV plan.

No cell group needs its own via stacks or strap. The densest Metal1 segment of the routed
block is the VSS rail just above snapshot SRAM 1, beside the via stack of the strap at
x = 633.78 um, at 38% of the LEF limit at 1.25 times (``runs/signoff-4.rst``). The cells on
the rows beside it draw about half of its current, and the rest passes along the rail
between straps. The largest single loads, the clock trunk's ``sg13g2_buf_16`` cells, draw
at most 36 uW (30 uA) each, which a rail fed from straps 37.8 um apart carries at a small
fraction of its limit.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1``. Eight chains run on ``adc_clk``, balanced to within
10% in length, and one on ``seq_clk`` (chain 8), no longer than they are. The ``seq_clk``
domain holds too few flops for a tenth of the total, so the balance applies to the
``adc_clk`` chains alone. Chains are stitched by placement after a first global placement,
and none ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with the
test enable on ``scan_en``. In test mode the reset synchronizers are bypassed, and every
SRAM is disabled while ``scan_en`` is 1.

RTL freeze
----------

The RTL is frozen at commit 91dab21, the first commit at which the complete RTL met timing
through the layout. From there on an RTL change needs a reason from a report, a review
row or a failing test, and the outline above stays as it is.

Compact derivative
------------------

The compact derivative is the frozen netlist laid out again on a smaller outline, for chips
that carry several of these blocks. Its function, netlist, pins, clocks, modes and limits
are those of the block above, with one more bar: the die must not exceed 2,380,000 um2,
80% of the block's. The same floorplan, grid and trunk scripts build it. Only the starting
utilization, the placement density, the table channel and a slew bound for the flow's
repairs are set for the derivative, and every position is derived from the outline that
results.

Outline and width floor
~~~~~~~~~~~~~~~~~~~~~~~

The frozen netlist plans 0.844 mm2 of cells (scan swap and 700 hold delays included) and
0.585 mm2 of macros. At 66% starting utilization the core is 2.165 mm2. With the block's
die margins (10.08 um east and west, 45.36 um north and south for the edge bars) and an
aspect of 1.6:1, the core comes out at 1,924.80 x 1,126.44 um on the site grid and the die
at 1,944.96 x 1,217.16 um (2,367,328 um2, 1.598:1).

The two table columns stand flush with the core's west and east edges and take
2 x 784.48 = 1,568.96 um of its width, and the middle strip needs at least 250 um for the
sequencer interface, registers, arbiter and interpolator (about 0.072 mm2 of cells). The
least core width is therefore 1,818.96 um. With the die held at 1.6:1 that core is
1,058.73 um tall (1.926 mm2, 280 rows), so the width floor binds from 74.2% starting
utilization, a die of about 2.114 mm2. At 66% the strip runs from x = 794.56 um to
1,150.40 um, 355.84 um wide, against 591.52 um in the block. The macro halo of 4 um lies
inside these widths. The floor is one of area alone: the outline trials show that the
routing at the channel mouths binds well before it.

No upright layer crosses a table SRAM, so every net between the north band and the rest
of the core crosses the band's lower edge in the strip, on Metal2 and Metal4. The strip
gives them 2 x 355.84 / 0.48 = 1,482 tracks. In the placed derivative 509 nets cross that
edge (946 in the block, on 2,465 tracks), so the edge itself is at a third of its tracks.
The tight places are the channel mouths, where every net of a slice turns into the
strip.

Table channels
~~~~~~~~~~~~~~

A slice brings about 48,000 um2 of cells with its scan flops and hold delays, and 15 to
20% more after repair. The block's 100 um channel has about 72,000 um2 of rows between the
macro halos, so at the derivative's placement density of 0.70 the repaired slice does not
fit, and part of it is placed in the strip. Its nets then compete there with the traffic from the other slices and the
strip's own logic, and global routing overflowed at every outline below the block's with
the 100 um channel (the run record of the outline trials gives the figures). A wider
channel keeps each slice in its channel and gives the nets that leave at the mouth more
horizontal tracks. At 66%, channels of 130, 160, 190 and 210 um left 5,969, 2,577, 164 and
194 tracks of global-route overflow; from 190 um on, every crowded edge has free tracks.
The channel is 190 um.

.. list-table::
   :header-rows: 1

   * - Band
     - Block
     - Derivative
   * - north, two slices of 2 x 64.36 um with their channels and a 10 um gap
     - 486.28 um (channel 100 um)
     - 667.72 um (channel 190 um), from y = 504.08 um
   * - middle, the lanes
     - 596.24 um
     - 267.38 um, with the lanes also beside the snapshot row
   * - south, snapshot SRAMs with their channel
     - 191.34 um of macros
     - 191.34 um of macros

The north band takes 59% of the core's height. Below it, the middle band and the south
band beside the snapshot macros have 0.702 mm2 of rows. The lanes, the estimator and the
snapshot logic need about 0.58 mm2 before repair, 83% of those rows against a placement
density of 0.70, so about 0.09 mm2 of them must go into the north band. In the placed
derivative 0.10 mm2 of the named lane, estimator and snapshot cells (35% of them) lie
above the band's lower edge, in the strip and the channels, most of them from lanes 2
and 3 and the estimator. Nothing in the netlist changes, so every pipeline stage keeps its
register and cycle, and the sign-off timing of both modes at every corner judges the
longer nets. Where a cell lands in a channel away from its fan-out, its nets go round the
column's end, about 1.6 mm; the placed timing of some trials showed this (the run record
of the outline trials gives the paths), and the repair after global routing buffers
them.

Snapshot row
~~~~~~~~~~~~

Each 20 um channel between snapshot SRAMs holds a strap of each rail from edge to edge. In
the block the row starts 200 um from the core's west edge. At the derivative's width the
north tap at 1/2 would fall on the third channel and the south tap at 1/4 on the first, so
the floorplan script moves the row by the least step either way that keeps every channel
5 um clear of the tap columns: 161.60 um from the west edge.

Grid and taps
~~~~~~~~~~~~~

The taps stay at the same fractions of the die width, VDD 15 um west and VSS 15 um east of
each centre:

.. list-table:: Supply taps of the derivative (drawn centres in um from the die's west edge)
   :header-rows: 1

   * - Edge
     - Position
     - VDD
     - VSS
   * - north
     - 1/6
     - 309.225
     - 339.225
   * - north
     - 1/2
     - 957.48
     - 987.48
   * - north
     - 5/6
     - 1,605.735
     - 1,635.735
   * - south
     - 1/4
     - 471.24
     - 501.24
   * - south
     - 3/4
     - 1,443.72
     - 1,473.72

The straps keep the block's width and pitch, 3 um every 75.6 um for each rail. The grid
script counts 27 VDD and 28 VSS straps, tap and channel straps included. At 1.25 times the
planned peak (62.5 mA a rail) a strap that carries twice its share takes 4.63 mA, for
which 0.44 um of TopMetal1 is enough at 70% of the LEF limit. A tap carries 12.5 mA and a
16 um bar 22.4 mA, as in the block. The straps are 1,126 um long instead of 1,274 um and
the bars 1,925 um instead of 2,160 um, so the drop along both is lower than in the block
for the same current, while the cell current per unit area rises by 27%.

Clock trunk
~~~~~~~~~~~

The trunk is laid as in the block, from the southwest corner along the channel above the
snapshot row to the middle of the core and from there to one tap for each region, with
regions and taps taken from the placed macros and the sinks. The farthest sinks lie about
3.0 mm of Manhattan distance from the root, against 3.1 mm, with buffers every 350 um.

Below the taps, buffers ahead of each tap bring the middle of each region's arrivals to the
latest region's. The block judges the regions on placement estimates. In the derivative
part of the lanes lies in the table columns (see "Table channels"), and the trees there
detour round the SRAMs more than placement estimates see. With spares in release 1.2 the
derivative balanced on those estimates reached 3.100 ns of insertion and 0.704 ns of skew
at the slow corner at sign-off, the east column being 0.46 ns later than its estimate, so
the derivative judges its regions on global routes (2.852 and 0.485 ns). The block keeps
placement estimates: on global routes its regions came out later than its extracted trees
and the balance raised its insertion from 2.778 to 2.915 ns on the flow's own extraction.

Repair slew
~~~~~~~~~~~

In the derivative the flow's repairs work to a slew bound of 0.9 ns on every pin, set in
the flow alone. Without it the five worst ``adc_clk`` paths at the slow corner ended 0.82
to 0.90 ns positive, and the fifth, from the table's state register to the enable of the
lower west slice's odd SRAM, ran through three stages with 1.02 to 1.42 ns at their
inputs: a long net from the middle strip to the far column driven by small cells. With
the bound the repair buffers such nets where they are long, and no stage on the worst
paths of either clock sees more than 1 ns.

Spare cells and decoupling
--------------------------

From release 1.2 on, both layouts carry spare cells and decoupling capacitance in their base
layers, so that later fixes, the sequencer port's window after ``adc_rst_n`` first (review
finding R25), can be made by changing metals only. The function and the netlist of the
logic do not change.

Spare mix
~~~~~~~~~

Spares come in identical clusters. A cluster holds 17 cells and the tie cells for their
inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register with reset in the clock domain of its region
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - two-input gates
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - two-input gates without an inversion, and a compare
   * - ``sg13g2_inv_2``
     - 2
     - inverters
   * - ``sg13g2_buf_4``
     - 2
     - buffers for a net that a fix lengthens
   * - ``sg13g2_mux2_1``
     - 1
     - a multiplexer
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or-invert and or-and-invert gates
   * - ``sg13g2_tielo``
     - 5
     - the 39 inputs held low, at most 8 on each tie cell

A cluster takes 279.4 um2 of spares and 36.3 um2 of tie cells, 315.7 um2 in all.

The fixes that R25 allows, whether they shorten the window or close the port through the
reset, need at most two registers with reset on ``seq_clk``, two two-input gates and an
inverter beside the link's ``seq_clk`` side, and one gate in the ``adc_clk`` logic that
drives the link's status. The two clusters nearest to the ``seq_clk`` registers therefore
clock their registers from ``seq_clk``, which gives four such registers in the north
strip. Every other cluster clocks its registers from ``adc_clk``.

Clusters
~~~~~~~~

The core is divided into tiles of 200 x 200 um from its lower left corner. Every tile that
holds at least 150 cells after the first global placement gets one cluster, at the mean
position of those cells, or on the cell nearest to that mean where it falls on a macro.
Legalization then places the cluster's cells on the free sites around that point, and
they are fixed there (``FIRM``), so that no later legalization moves them. The rule
follows the logic wherever the outline puts it, so both layouts use it unchanged. The
spares are created after the only global placement, and the spare check fails on any
spare that ends more than 80 um from its cluster's centre at placement.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters
     - Spare and tie area
     - Share of the cell area
     - Largest distance after global placement
   * - block
     - 54
     - 17,048 um2
     - 1.8%
     - 437 um
   * - derivative
     - 52
     - 16,416 um2
     - 1.7%
     - 334 um

The counts come from the first global placement of release 1.1 and the cell areas from its
routed layouts (962,478 and 981,625 um2). Distances are Manhattan, from a cell to the nearest
cluster centre. The largest ones belong to repair buffers that timing-driven placement puts
at the core's west and east edges beside the table columns; the run record gives the
figure of the routed layouts.

The spares are created after the scan chains are stitched, so none joins a chain. A spare
register is held in reset until it is used, and in a chain it would hold the shift data at
0. A fix that uses one must keep full scan, so it also joins the register to the nearest
chain by metal: the link from the previous register's output to the next one's scan
input is cut, the spare's scan input and output are put into it, and its scan enable is
joined to the nearest net of ``scan_en``'s buffer tree. That chain grows by one register,
inside the 10% balance. Until then the project's scan checks count only the functional
registers. The spares' names start with ``spare_`` and give the cluster, the cell and its index
(``spare_07_nand2_1_0``); the tie cells are ``spare_07_tielo_0`` on the nets
``spare_07_tie_0``, so a later ``[frozen]`` table can name them all as ``spare_*``.

Spare registers
~~~~~~~~~~~~~~~

A spare register's clock pin is joined to its domain's clock from the start, so the trunk
and the tree builder place it among the sinks of its region. Its data, scan data, scan
enable and reset inputs are tied low, which holds it in reset with its output at 0. A fix
that uses it connects only data, output and reset, the reset to the synchronized reset net
of its domain (or to the reset port where the fix asks for an asynchronous assertion), and
leaves the tree as built, with its insertion delay and skew. The cost is 104 or 108 more
sinks, 1.6% of the 6,656 registers, which the clock-tree check includes over all sinks,
and their clock-pin power. The plan took about 3 uW each from the registers' mean power;
sign-off's instance power of release 1.2 gives 4.9 uW each, 0.53 mW for the block's 108.

Every spare but the registers is marked ``dont_touch`` when it is created, with its tie
nets, so that no later repair sizes or removes it. The registers are marked once the
tree is built: before that the trunk script and the tree builder must move their clock pins,
and the tree builder stops on a register that it may not touch. Until then the repairs
leave them, because no timing path passes through them. The project's spare check counts
every cluster and its mix after global placement and again in the routed layout.

Decoupling budget
~~~~~~~~~~~~~~~~~

The peak workload of release 1.1 draws 39.2 mW (block) and 39.6 mW (derivative) at the
typical corner, all but 14 uW of it dynamic. At 1.2 V and 117.5 MHz that is 334 pJ a cycle,
a switched capacitance of P / (V^2 f) = 232 pF, and 278 pC drawn from each rail in every
cycle. Clock and register power make 78% of it, drawn within a short time after each
``adc_clk`` edge.

The kit's decap cells are gate capacitors, a thin-oxide NMOS and PMOS with 1 um gates. Their
capacitance follows from the device sizes in the kit's cell netlist and the oxide
thickness in its device models (2.24 nm NMOS, 1.97 nm PMOS), as W L e_ox / t_ox:

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate area
     - Capacitance
     - Per cell area
   * - ``sg13g2_decap_8``, 3.36 um wide
     - 0.84 um2 NMOS, 2.0 um2 PMOS
     - 48.0 fF
     - 3.78 fF/um2
   * - ``sg13g2_decap_4``, 1.92 um wide
     - 0.42 um2 NMOS, 1.0 um2 PMOS
     - 24.0 fF
     - 3.31 fF/um2

These are oxide capacitances. Under bias the value is lower: an AC simulation of the
cell's two devices with the kit's typical models at 1.2 V gives 35.5 fF for
``sg13g2_decap_8``, 74% of its oxide value. ``scripts/switched_capacitance.py`` reads the
sizes and the oxide thickness from the kit and gives these values, and with ``--biased``
it runs that simulation. The budget below is counted in oxide capacitance.

The decap placed in each region is twice that region's switched capacitance per cycle, in
oxide capacitance, which is about 1.5 times under bias. The ratio is set by area, not by a
droop target. The derivative's lanes, its densest region, switch 103.6 pF a cycle over
150,800 um2 of free rows, and twice that takes about 55,000 um2 of ``sg13g2_decap_8``, 37%
of those rows. A ratio of 3 would take 55% and leave less than half for plain fill, which
the flow's repairs after routing and any later change of the base layers need. The ratio
is the same in every region and both layouts, so that decap stands where the charge is
drawn.

This decap cannot hold the supply on its own at an ``adc_clk`` edge. The edge draws about
217 pC from each rail (78% of 278 pC), which from the 0.34 nF of the budget under bias
alone would be a droop of over 0.6 V. Holding it to 5% of the supply would take about
3.6 nF, some 0.96 mm2 of decap, more than the derivative's 0.50 mm2 of free rows. The
block's grid is not the limit: its static drop is 3.8 to 4.3 mV at 32.7 mA per rail, so
the grid, the cells' own capacitance and the chip's supply network with its decap carry
the edge current between them. The block's decap adds to the chip's own budget, and the
integration notes give its figure so that the chip can count it.

Regions
~~~~~~~

The regions are the floorplan's bands, taken from the placed macros: the west and east
table columns and the north strip between them, the lanes in the middle band, and the
south band with the snapshot SRAMs and their channel up to 60 um above them. The clock
trunk is a region of its own, the rows within 15 um of each trunk buffer, because its
``sg13g2_buf_16`` cells draw the largest single currents at each edge. The tree below the
taps belongs to the region where its buffers stand.

.. list-table:: Switched capacitance per cycle at the peak workload and decap budget (pF),
   from release 1.1's sign-off power
   :header-rows: 1

   * - Region
     - Block, switched
     - Block, budget
     - Derivative, switched
     - Derivative, budget
   * - table west
     - 1.9
     - 3.9
     - 11.6
     - 23.3
   * - north strip
     - 16.2
     - 32.3
     - 21.7
     - 43.5
   * - table east
     - 2.1
     - 4.3
     - 25.6
     - 51.2
   * - lanes
     - 156.7
     - 313.4
     - 103.6
     - 207.2
   * - south
     - 48.1
     - 96.3
     - 65.2
     - 130.3
   * - clock trunk
     - 4.1
     - 8.2
     - 3.7
     - 7.4
   * - all
     - 229.2
     - 458.4
     - 231.5
     - 462.9

The derivative's table columns hold part of the lanes and the estimator (see "Table
channels" above), which is why they switch more there. The SRAMs' own 0.43 mW is left out.
The budget is generated by ``scripts/switched_capacitance.py`` from the routed layout and
sign-off power of release 1.1, and the flow reads it from ``flow/decap_budget.tcl`` and
``flow/decap_budget_compact.tcl``.

Placement of decap and fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last placement repair before detailed routing, every gap of four sites or more is
filled with decap cells. Those within 10 um of a macro are taken out again: the SRAM inputs
need about 0.75 ns of hold delay at the slow corner, and the repairs after routing place
those delay cells beside the pins. In each region the remaining gaps are thinned in row
order, a whole gap at a time, to the region's budget, and at most 60% of the decap
capacitance that the gaps could hold stays. Keeping or clearing whole gaps leaves plain fill
in gaps wide enough for the repairs' buffers and delay cells, which thinning cell by cell
would cut into pieces of four and seven sites. Plain fill then takes every other gap. The
decap cells are fixed (``FIRM``): the repairs after routing place their cells in plain
fill only, and remove and replace only plain fill. Decap goes in before detailed routing,
so the router sees it, and kit rule M1.b, the one that decap beside routed wires can
break, stays clean.

Cost
~~~~

Spares add about 17,000 um2 of cells after global placement: 0.6 points of utilization
in the block's core and 0.8 points in the derivative's. The placement density is not
changed, and legalization moves their neighbours by a few micrometres. Decap is placed after
the last placement, so it costs no placement density, and sign-off's utilization and cell
area leave it out. It takes about 125,000 um2 of each layout's free rows, 11% of the
block's 1.11 mm2 and 25% of the derivative's 0.50 mm2. Beside the macros nothing changes,
because decap stays 10 um clear of them. Liberty gives 0.79 nW of leakage for each
``sg13g2_decap_8`` at the typical corner, about 8 uW for the whole budget, under 0.1% of the
peak-workload power.

Sequencer port reset fix
------------------------

Release 1.3 closes the sequencer port at once when ``adc_rst_n`` falls (review finding
R25). It is a metal-only ECO on release 1.2's routed layouts: the RTL change is a patch that
make applies to a copy of the frozen RTL, and the layout change joins spare cells of one
cluster in each layout by new wires, with every cell and every other wire left where it is.

RTL change
~~~~~~~~~~

A third reset synchronizer takes ``adc_rst_n`` in the ``seq_clk`` domain, and its output
clears the two handshake registers of the port together with ``seq_rst_n``'s synchronized
reset. Only the synchronizer's two registers see the raw reset.

.. list-table::
   :header-rows: 1

   * - Object
     - Change
   * - ``u_adc_seq_reset`` in ``ical_top``
     - new instance of the reset synchronizer wrapper, clocked by ``seq_clk`` from
       ``adc_rst_n``, with registers ``u_adc_seq_reset.stage1_q`` and ``stage2_q`` and the
       ``test_mode`` bypass multiplexer; its output is ``adc_rst_seq_n``
   * - ``port_rst_n`` of ``ical_seq_link``
     - new input, driven by ``adc_rst_seq_n``
   * - ``port_clear_n`` in ``ical_seq_link``
     - new AND of ``seq_rst_n`` (the link's synchronized ``seq_clk`` reset) and
       ``port_rst_n``
   * - ``u_link.seq_cmd_ready``, ``u_link.seq_rsp_valid``
     - the asynchronous clear moves from ``seq_rst_n`` to ``port_clear_n``; the next-state
       logic is unchanged

The specification's section Resets gives the new behaviour at the pins. The two handshake
outputs go to 0 within 3 ns of the fall of ``adc_rst_n`` (slow corner), so the port is
closed from the first ``seq_clk`` edge that comes 3 ns after the fall plus the sequencer's
setup time. The edge before it is the racing edge. A command word taken there is dropped
with the rest of the link's command state, and a response word taken there is complete,
because ``seq_rsp_data`` changes only at ``seq_clk`` edges. So a word can still pass at the
one edge that falls within 3 ns of the reset, where release 1.2 let words pass at four
edges; that edge is what remains of R25.

The release is not changed. ``adc_rst_seq_n`` rises two ``seq_clk`` edges after
``adc_rst_n``, while ``seq_cmd_ready`` and ``seq_rsp_valid`` can rise only once the link's
own synchronizer reports the ``adc_clk`` side running again. That takes two ``adc_clk``
edges for ``u_adc_reset``, two more for the link's copy of ``seq_rst_n`` and two
``seq_clk`` edges back, at least 38 ns, while ``adc_rst_seq_n`` rises within 25 ns.

The clear reaches running logic in one place. ``cmd_offered_q`` samples ``seq_cmd_ready``,
and ``seq_rsp_valid`` enters the response load that advances ``rsp_rptr_q`` and loads
``seq_rsp_data``, so a fall close to a ``seq_clk`` edge can leave those registers with
either value or metastable for up to a period. Whatever they take is discarded. The link's
synchronizer reports the reset within four ``seq_clk`` edges and then clears the command
write pointer and the response read pointer, while the ``adc_clk`` side, which reads them,
is held in reset for at least the 200 ns minimum reset length. Until then the response
load can still move words from the FIFO into ``seq_rsp_data`` with ``seq_rsp_valid`` at 0,
and those words are lost with the rest of the FIFO. This reverses the rule of review
finding R19 for these two registers only: the other domain's reset reaches them
asynchronously, as ``seq_rst_n`` always has, and the fix adds no synchronizer on the paths
behind them.

Spares
~~~~~~

The ECO takes the five cells that it needs from one cluster. Every cell of that cluster
stays in place; only its pins are joined to new nets.

.. list-table::
   :header-rows: 1

   * - RTL object
     - Spare
     - Connections
   * - ``u_adc_seq_reset.stage1_q``
     - ``sdfrbpq_1_0``
     - data from the constant 1, reset from the raw ``adc_rst_n`` net, clock as placed
   * - ``u_adc_seq_reset.stage2_q``
     - ``sdfrbpq_1_1``
     - data and scan data from ``stage1_q``, reset from the raw ``adc_rst_n`` net
   * - constant 1
     - ``inv_2_0``
     - input left on the cluster's tie net, output to ``stage1_q``'s data
   * - bypass multiplexer
     - ``mux2_1_0``
     - ``stage2_q`` when ``test_mode`` is 0, the raw reset when it is 1
   * - ``port_clear_n``
     - ``and2_1_0``
     - the multiplexer and the ``seq_clk`` reset net at ``seq_cmd_ready``'s clear pin,
       output to the clear pins of both handshake registers

The ECO script finds everything by query. A cluster is a set of cells named
``spare_NN_*``; it is on ``seq_clk`` when the timer finds that clock at its registers' clock
pins, and complete when every input of its cells lies on its own tie nets and no output but
the tie cells' drives a net. Of the complete clusters on ``seq_clk`` it takes the one whose
mean cell position is nearest to the mean of the two handshake registers. An output pin of
a spare has never been wired, so another net's wire can pass over it. Where the router
finds such a pin shut in while every other wire is held, the script takes the next
cluster. The raw reset is
the net at the clear pin of ``u_adc_reset.stage1_q``, which carries only ``adc_rst_n``
through buffers. ``test_mode`` is the select net of the multiplexer behind
``u_seq_reset.stage2_q``. A first edit of release 1.2's databases, on scratch copies, gave
these choices:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cluster taken
     - Distance to the handshake registers
     - Other cluster on ``seq_clk``
   * - block
     - 35
     - 71 um
     - 28, 121 um
   * - derivative
     - 24, then 30
     - 130 um, 142 um
     - none left

In the derivative the router found cluster 24's ``sdfrbpq_1_0`` output and multiplexer
output under two other nets' Metal2 wires once those were held, so the ECO uses cluster
30; the first edit had moved those wires aside. The run record "Release 1.3" gives the
ECO's own figures.

The constant 1 costs no wire to the tie cell: the spare inverter's input is already on a
tie net, so its output is 1. No cell of the cluster keeps an input open or an output
driving two nets.

Scan
~~~~

Both new registers join chain 8, the ``seq_clk`` chain, as review finding R34 asks. The
script takes the ``seq_clk`` register nearest to ``stage1_q`` that is not a synchronizer's
first stage, and puts the pair in front of it: ``stage1_q``'s scan data takes that
register's old scan data net, ``stage2_q``'s scan data is ``stage1_q``'s output, and the
register's scan data becomes ``stage2_q``'s output. The chain grows from 338 to 340
registers and still ends on the register it ended on. Both scan enables join the nearest
net at the scan-enable pin of a ``seq_clk`` register, among those with at most six loads,
which keeps it within Liberty's fanout of 8. The pin gives the net's polarity: most of
``scan_en``'s tree is inverters, and a net taken from the tree by position alone could
carry its inverse. In shift mode ``test_mode`` is 1, so the bypass gives the port
registers the raw reset, which is held high; shifting therefore never clears them, and the
two new registers shift like any other.

Timing
~~~~~~

The constraints need no change. Each new path falls under a rule that is already there:

.. list-table::
   :header-rows: 1

   * - Path
     - Rule
     - First edit, block / derivative
   * - ``adc_rst_n`` to the clear pins of ``stage1_q`` and ``stage2_q``
     - the 4.255 ns bound on every path from ``adc_rst_n``; no removal check, since the
       release is resolved by ``stage2_q``
     - arrival 0.53 / 1.09 ns, slack 3.38 / 2.72 ns
   * - ``stage2_q`` through the multiplexer and the AND to the handshake registers' clears
     - recovery and removal on ``seq_clk``
     - recovery slack 9.61 / 10.27 ns, removal slack 0.36 / 0.32 ns
   * - ``stage2_q`` to the next register's scan data
     - shift-mode hold on ``seq_clk``
     - hold slack 0.14 ns (block)
   * - ``seq_cmd_ready`` and ``seq_rsp_valid`` clock-to-output
     - the 5.6 ns output budget on ``seq_clk``
     - registers, buffers and wires unchanged; coupling to the new wires only
   * - fall of ``adc_rst_n`` to 0 at ``seq_cmd_ready`` and ``seq_rsp_valid``
     - the specification's 3 ns, through the clear arcs, which sign-off does not time
     - 2.17 / 2.54 ns

The ECO stage reports the last path with the timer's clear arcs turned on, and holds it to
3 ns.

Wires
~~~~~

The first edit rerouted these nets, with cluster 24 in the derivative. The raw reset runs
from the southwest corner, where ``adc_rst_n`` enters, to the north strip, and is by far
the longest.

.. list-table::
   :header-rows: 1

   * - Net
     - Block
     - Derivative
   * - raw ``adc_rst_n`` net
     - 225 to 2,225 um
     - 128 to 1,442 um
   * - ``test_mode`` branch
     - 2,036 to 2,428 um
     - 901 to 856 um
   * - ``port_clear_n``
     - 312 um
     - 139 um
   * - ``scan_en`` branch
     - 42 to 69 um
     - 56 to 138 um
   * - the chain link that was cut
     - 85 to 94 um
     - 75 to 113 um
   * - ``stage1_q``, ``stage2_q``, constant 1, bypass output
     - 10 to 42 um each
     - 11 to 64 um each

The router moves other nets' wires to make way, which that edit did on one net in the
block and on five in the derivative, a clock net among them. The ECO therefore routes in a
copy of the layout in which every other net is drawn as fixed shapes, and then puts the new
routes into the full layout, so that only the nets whose pins change get new wires.

Targets
~~~~~~~

Every target of release 1.2 holds, and the ECO adds its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - cells added, removed, moved or resized
     - 0
   * - nets rerouted
     - at most 14 (block), 13 (derivative)
   * - base layers, clock tree, pins, ports, outline, top metals
     - as release 1.2
   * - fall of ``adc_rst_n`` to 0 at the handshake outputs, slow corner
     - at most 3 ns

The net bound counts five new nets (the constant, ``stage1_q``, ``stage2_q``, the bypass
output and ``port_clear_n``) and the nets whose pins change: the raw reset, ``test_mode``,
the ``scan_en`` branch, the cut chain link, three of the cluster's tie nets (those of the
registers, the AND and the multiplexer) and the ``seq_clk`` reset nets at the two handshake
registers, which are two nets in the block and one in the derivative.

The ECO starts from release 1.2's routed database as make rebuilds it, and its build stops
unless the routed netlist and DEF have release 1.2's hashes. Its sign-off configuration has
the same limits, a ``[frozen]`` table with these targets, the patched RTL resynthesized as
the reference for equivalence, and the patched testbench.

Revision B
----------

Release 1.4 rebuilds the base layers of both layouts from the RTL. It carries release 1.3's
fix of the sequencer port's reset in the RTL, so that the port closes within 3 ns of the
fall of ``adc_rst_n`` (review finding R25) with cells that the flow places, sizes and
buffers like any other, and it fixes the block's routing congestion at the mouth of the
west table column's lower channel (review finding K1) at its cause. No target and no
function changes from release 1.3.

RTL change
~~~~~~~~~~

``rtl/`` takes release 1.3's change as its RTL patch had it, unchanged: the instance
``u_adc_seq_reset`` of the reset synchronizer wrapper on ``seq_clk`` from ``adc_rst_n``,
the input ``port_rst_n`` of ``ical_seq_link`` and the AND ``port_clear_n`` that clears
``u_link.seq_cmd_ready`` and ``u_link.seq_rsp_valid`` (the section "Sequencer port reset
fix", "RTL change", gives each object). The reason is R25 and the test that release 1.3
added, which fails five of twelve runs on release 1.2's RTL. The behaviour at the pins is
release 1.3's, including the racing edge (R42).

Synthesis maps the two new registers to ``sg13g2_dfrbpq_1`` with ``adc_rst_n`` at their
clear pins, and the bypass to a multiplexer on ``test_mode``, as in the other two
synchronizers. The netlist grows from 49,407 to 49,477 cells and from 6,656 to 6,658
registers. The layout flow treats the new cells as it treats every cell:

.. list-table::
   :header-rows: 1

   * - Step
     - Treatment
   * - scan
     - both registers are swapped to scan registers after the floorplan and stitched by
       place into chain 8, the ``seq_clk`` chain, which grows from 338 to 340 registers
       (release 1.3's length). The rule that no chain ends on a synchronizer's first stage
       (``*stage1_q*``) covers ``u_adc_seq_reset.stage1_q``. The ``adc_clk`` chains keep
       789 to 790 registers.
   * - placement
     - the placer puts the registers between their loads: the multiplexer and the AND
       lie beside the two handshake registers of ``u_link`` in the north strip, so the
       registers come to lie near the link, and the clock tree of ``seq_clk`` reaches them
       there.
   * - the raw ``adc_rst_n`` net
     - from the port at the southwest corner to ``u_adc_reset`` near it and to the two new
       registers in the north strip. The placement repairs buffer it, with its port buffer,
       like any long net. In release 1.3 the same net was one wire of 2,236 um (block) and
       1,656 um (derivative) on spare cells, with no buffer on the new part.
   * - timing
     - the constraints are unchanged: the 4.255 ns bound on every path from ``adc_rst_n``
       covers the new clear pins, recovery and removal on ``seq_clk`` cover the path from
       ``stage2_q`` through the multiplexer and the AND to the handshake registers' clear
       pins, and the 5.6 ns output budget covers the two outputs.

The closing runs from the port through the clear arc of ``stage2_q``, the bypass
multiplexer, the AND, the clear arc of a handshake register and its output buffers. Timed
with sign-off's slow-corner parasitics, release 1.3's layouts close in 2.569 ns (block) and
3.041 ns (derivative), so release 1.3's derivative is 0.041 ns over the specification; the
2.430 and 2.888 ns of its record came from the ECO stage's own extraction. The pieces, in
the block and the derivative:

.. list-table::
   :header-rows: 1

   * - Piece
     - Block
     - Derivative
   * - port to the clear pin of ``stage2_q``
     - 0.668 ns
     - 1.331 ns
   * - clear arc of ``stage2_q``
     - 0.51 ns
     - 0.60 ns
   * - multiplexer and AND
     - 0.58 ns
     - 0.49 ns
   * - clear arc of the handshake register
     - 0.40 to 0.48 ns
     - 0.40 ns
   * - output buffer, and in the block a hold buffer
     - 0.32 ns
     - 0.22 ns

A clear arc grows with the slew at its pin (0.30 ns at 0.1 ns, 0.58 ns at 0.64 ns and
0.92 ns at 2.5 ns for ``sg13g2_sdfrbpq_1``), and a repeater stage costs about 0.13 ns at
the slow corner, while 2 mm of wire driven hard costs less than 0.4 ns. After the placement
repairs the flow therefore takes every buffer off the path from ``adc_rst_n`` to
``stage2_q``'s clear pin and gives the port's own buffer the largest buffer cell
(``sg13g2_buf_16``). The raw net then runs as one wire to the two synchronizers and the
bypass multiplexer, and both it and its driver are held from later repairs, which would
buffer it again for slew. The multiplexer, the AND and the handshake registers are placed
together by their connections. With about 0.8 ns to the clear pin, 1.2 ns from the two
clear arcs, the multiplexer and the AND, and 0.5 ns from the handshake clear arc and the
output buffers, the budget comes to about 2.5 ns, inside the 2.7 ns that leaves 0.3 ns to
spare. The clear arcs stay off in every repair.

Three earlier forms of this failed in revision B's first builds. Bounds on the two timed
pieces (0.6 ns to the synchronizer, 1.2 ns on to the handshake clears), held in every step
with global placement included, were unmet there by up to 0.56 ns, became the worst slack
that timing-driven placement weights by, and the placement swapped the lanes 0 and 1
(3,395 tracks over); in the derivative the placement repair then removed 1,442 and added
1,015 buffers across the design. A 0.3 ns slew bound on the closing's nets strung about 20
buffers on the raw net, and the port closed 4.4 ns after the fall. The same bounds repaired
with every other net held could not undo the repair's chain (2.4 ns to the synchronizer)
and resized 1,948 cells on the way.

The new loads of ``adc_rst_n`` in the north strip also freed the ``adc_clk`` reset
synchronizer ``u_adc_reset``, which the net had held towards its pin. The placer put it in
the west table column's upper channel in both layouts, and in the block the root of every
``adc_clk`` reset then sent its tree across the west SRAMs (1,219 tracks over the SRAMs,
3,306 to 3,439 in all). Two measures restore the placement of release 1.2:

- The port's synchronizer and bypass multiplexer join ``adc_rst_n`` only after global
  placement, so that the placer sees the net from the pin to ``u_adc_reset`` alone.
- In the block the two registers of ``u_adc_reset`` are fixed beside the ``adc_rst_n`` pin,
  20 um inside the core, before global placement. The derivative places it freely: fixed
  by the pin, its lane 0 shadow logic moved to the north band's west end and its routing
  ended 590 to 647 tracks over, nearly all in the die margin beside the west table rows,
  against 53 to 90 with the register placed by the placer.

K1: cause and fix
~~~~~~~~~~~~~~~~~

Release 1.3's record ("Release 1.3", "Review finding K1") rebuilt the block through global
routing with one change of release 1.2 taken back at a time. The 0.9 ns repair slew bound
gave 273 of the 374 tracks that release 1.2 added over release 1.0 (797 to 1,171), and the
spares 101 more on top of it. The bound holds every pin of the design from timing-driven
global placement on: it added about 850 buffers by global routing (4,047 to 4,895), and the
repair buffers in the west mouth nearly doubled (44 to 83). Measured on the placed
databases of that diagnosis over the inner 170 um of each table channel, between its SRAMs:

.. list-table::
   :header-rows: 1

   * - Channel (block)
     - Release 1.0: cells, buffers, cell area
     - Release 1.2
   * - west, upper (slice 0)
     - 663, 48, 48.4%
     - 708, 38, 50.1%
   * - west, lower (slice 1)
     - 537, 31, 38.1%
     - 626, 63, 46.0%
   * - east, upper (slice 2)
     - 351, 53, 34.7%
     - 446, 38, 39.2%
   * - east, lower (slice 3)
     - 683, 52, 42.2%
     - 766, 120, 48.2%

The lower channels open onto the corner where the north strip meets the middle band, so
their mouths carry the slices' nets to the strip and the lanes' nets to the table at once;
the upper west channel holds more cells at a lower overflow (release 1.2: 54 tracks over all
the west column's other channels and SRAMs). The bound serves a few paths: on release 1.0's
layout, which had no bound, 188 pins over 1 ns lay on paths within 1 ns of the worst, chiefly
the nets from ``u_table.sub_adc`` and the slices' ``shift`` and ``parity`` registers to the
slices' write and read registers, and the derivative's fifth ``adc_clk`` path ran through
three stages of 1.02 to 1.42 ns. The fix:

1. **The slew bound where it serves.** Timing-driven global placement and every repair
   work to Liberty's limits, as in release 1.0. After the placement repairs, the flow lists
   every pin over 0.9 ns at the slow corner whose worst setup path lies within 2 ns of the
   worst setup slack of the two clocks, and repairs only those nets to 0.9 ns: every other
   net is held unchanged for that one repair. On the diagnosis's placement without the
   bound that window holds 375 pins on 149 nets, 9 of them in the west mouth. The window
   is twice sign-off's 1 ns because placement times ideal clocks on estimated wires;
   release 1.2's worst slack read +0.635 ns there and +0.577 ns at sign-off, and the
   spread of single endpoints was not measured. The same step runs again on the extracted
   wires after routing, with a 1.5 ns window, where a detour can slow a net that placement
   did not list; its buffers come after the mouth is judged, and the run record counts
   them. In the grade a routed pin over 0.85 ns also gets a buffer halfway along its wire
   (section "Routed buffers in the grade"). The purpose of the bound, no stage over 1 ns within 1 ns of the worst setup path,
   is then checked on the sign-off layout by ``scripts/slow_stages.tcl``, as in release
   1.2.
2. **No spare cluster in a channel mouth.** A cluster whose spread (a row width and five
   rows up and to the right of its point, with 30 um more for legalization) would reach
   the inner 170 um of a table channel, or whose spread would touch a macro, moves to the
   nearest logic cell of its tile where it would not (in release 1.2 the block's cluster 15
   sat at 721.8, 962.1 um, in the west lower mouth). The cluster stays in its tile. Because
   that can take a cluster away from the far end of a channel, a tile with fewer than 150
   cells now gets a cluster too when one of its cells lies more than 450 um from every
   other. The spare check fails a cluster centre in a mouth, at placement and in the routed
   layout, a share outside 1% to 2% of the cell area and a cell farther than 500 um from
   every cluster.

3. **A density screen in the block's two lower mouths.** With the two fixes above and the
   reset synchronizer fixed by its pin, the block still ended 1,019 to 1,123 tracks over,
   424 to 453 in the west mouth. Global placement left the lower mouths at about 41% of cell
   area, and the placement repairs, the ties of the SRAM pins and a spare cluster raised
   them to 49%, against 34% to 38% in release 1.0. A partial blockage of 67% maximum density
   over the inner 170 um of each lower channel shapes global placement and is removed
   before legalization; kept, the legalizer treats it as full and empties the mouths (854
   tracks over with no cell in either mouth). On a scratch copy of release 1.2's placement a
   blockage of 67% left 29% and 30% of the mouths to cells at global placement, and of 40%
   left 20%. The mouths then end at 33% and 34% after the placement repairs. The upper
   channels and the derivative's 190 um channels, with nearly twice the block's horizontal
   tracks, hold 50% to 67% of cell area at little overflow and get no screen.

The diagnosis's build without the bound but with the spares had ended at 801 tracks, which
the new netlist did not repeat: the run record "Release 1.4" gives every attempt.

Decap is placed before detailed routing, after this stage, and stays as in release 1.2,
from the same region budgets; its check against each region's switched capacitance is
repeated on the new layouts. In the derivative, the first two fixes act as in the block and the
target is its release 1.2 figure, 41 tracks; the run record also gives the routing stage's
figure, which was 419 tracks in release 1.2.

The figure is the global router's final line after placement (the stage ``9_route_global``),
its last iteration, not an intermediate report, and the mouth's share comes from the
router's congestion report over the box x 622.8 to 788.4 um, y 910.8 to 1,004.4 um (the
diagnosis's). The clock nets whose non-default rule the router drops (GRT-0273) were 22 in
release 1.2, all in the routing stage's incremental global route after the hold repair,
16 of them on nets that crossed the congested mouths and the north strip. Every routing
stage's log of both layouts is counted, and each listed net's rule is read back from the
routed database.

R27, the derivative's lane, estimator and snapshot logic in the north band, comes from its
outline: 0.70 mm2 of rows below the north band for about 0.58 mm2 of that logic at a
density of 0.70. Revision B keeps the outline, the netlist's size and the derivative's
placement density, so it does not remove the cause. R27 stays open with no target, and the
run record gives its figure again.

The 3 ns closing check
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_closing.tcl`` reads the routed DEF, the slow-corner parasitics that sign-off
extracted (kept as a hand-off view), the slow libraries and the functional constraints,
turns on the timer's clear arcs, and times the fall of ``adc_rst_n`` to ``seq_cmd_ready``
and ``seq_rsp_valid`` at their output pins. It judges the two arrivals alone, never a
slack, since with clear arcs on every reset path reads as violated. It fails over 3 ns, on a
path that does not pass through ``u_adc_seq_reset``, and on a missing input or path.
``make signoff`` runs it on each final layout, it is run once with a bound below the
measured figure to see it fail, and a fault entry makes the wire into ``stage2_q``'s clear
pin twenty times as resistive in a copy of the parasitics. It replaces the timing that
release 1.3's ECO stage did; the hand-off timing models still carry no clear arc (R48).

What leaves main
~~~~~~~~~~~~~~~~

Release 1.3 stays buildable from commit aa2cee2. These files served only its ECO on release
1.2's base layers and leave main:

.. list-table::
   :header-rows: 1

   * - File or part
     - Served
   * - ``eco/rtl.patch``, ``eco/tb.patch``
     - the patched copy of the sources; now in ``rtl/`` and ``tb/``
   * - ``eco/release-1.2.sha256``
     - the check of the ECO's start layout
   * - ``signoff/ical_top_eco.toml``, ``signoff/ical_top_compact_eco.toml``
     - the ECO's sign-off configurations, with ``[frozen]``, its goals and the spares'
       crossing
   * - ``flow/eco.tcl``, ``flow/eco_wires.py``
     - the ECO's edit, routing with other nets held, and splice
   * - ``scripts/eco_sources.py``, ``scripts/eco_nets.py``, ``scripts/eco_paths.py``
     - the patched copy, the list of rerouted nets, the ECO's new paths
   * - Makefile: ``ECO``, ``eco_sources``, ``eco_synth``, ``eco``, ``eco_gds``,
       ``eco_function`` and the ECO's parts of ``signoff``, ``pictures`` and
       ``check_spares``; ``make ci``'s ECO function checks
     - building and checking the ECO
   * - the spare check's list of used spares, the pictures' ECO wires and used spares
     - marking the ECO's cells
   * - the variables ``eco`` and ``spares_used`` in the fault entries of the views and
       spare checks and in both sign-off configurations
     - running those checks on the ECO's folder
   * - Makefile: the ECO's names of the build, run and routed database (``OUT``,
       ``SIGNED``, ``SIGNOFF_NAME``, ``ROUTED``)
     - pointing ``make signoff`` and the hand-off at the ECO's folder
   * - the ECO notes of the tool notes, and the README's ECO lines
     - describing the ECO

No fault entry served only the ECO: the nine stay, with the views check run without
``ECO=`` and the spare check without a used list, and the closing check adds a tenth. The
run records of release 1.3 stay, as records.

Targets
~~~~~~~

Every target of release 1.3 holds in both layouts, except the ECO's own (no cell added,
moved or resized, the rerouted nets, base layers as release 1.2), and revision B adds
these:

.. list-table::
   :header-rows: 1

   * - Target
     - Block
     - Derivative
   * - global routing after placement, final line
     - at most 850 tracks over, at most 297 in the west mouth, every edge with free tracks
     - at most 41 tracks over, every edge with free tracks
   * - GRT-0273 in any routing stage
     - none
     - none
   * - fall of ``adc_rst_n`` to 0 at the ``seq_cmd_ready`` and ``seq_rsp_valid`` output
       pins, sign-off's slow-corner parasitics
     - at most 2.7 ns (3 ns less 0.3 ns)
     - at most 2.7 ns
   * - functional setup, slow corner
     - at least +0.5 ns
     - at least +0.5 ns
   * - hold, fast corner
     - at least +0.1 ns
     - at least +0.1 ns
   * - ``adc_clk`` insertion and skew over all sinks
     - at most 2.9 ns and 0.5 ns
     - at most 2.9 ns and 0.5 ns
   * - static drop per rail; worst current density
     - at most 0.5%; at most 50% of the LEF limit
     - at most 0.5%; at most 50% of the LEF limit
   * - shift-mode setup, slow corner
     - at least +8.678 ns (release 1.2's +8.978 less 0.3)
     - at least +8.358 ns (+8.658 less 0.3)
   * - spares and decap
     - as release 1.2: 1% to 2% of cell area, every cell within 500 um of a cluster, two
       clusters on ``seq_clk``, no cluster in a channel mouth, decap at least twice each
       region's switched capacitance
     - as the block
   * - stages over 1 ns of slew within 1 ns of the worst setup path
     - none
     - none

Revision C
----------

Release 1.5 rebuilds the base layers of both layouts from release 1.4's RTL and testbench.
It makes the raw ``adc_rst_n`` net safe from crosstalk, puts the closing arcs into the
hand-off timing models, and restores the margins that revision B gave up (slow stages near
the worst paths, the derivative's current density, decap per region). No target and no
function changes, and the targets are release 1.4's with the changes in the table at the
end of this section. Each cause below was measured on release 1.4's databases (commit
bdb88d1), and each fix was tried on trial builds before this section was written.

The raw ``adc_rst_n`` net
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B drives the net from the port buffer (``sg13g2_buf_16``, at the southwest
corner) as one wire, held from every later repair. The layout tool estimates, for each net
ahead of a set or clear pin, how far switching neighbours could move it. It flags the raw
net in every stage from the clock tree on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Raw net
     - Wire (sign-off's extraction)
     - Loads
     - Estimate by stage (tree, hold, routing, repair)
   * - block
     - 2,240 um: Metal4 1,114, Metal5 973, Metal2 108, Metal3 46
     - 2.15 kOhm; 157 fF to ground and 113 fF to neighbours (42%) by the flow's
       extraction, 241 and 62 fF (20%) by sign-off's
     - ``u_adc_seq_reset`` (two clear pins) and its bypass multiplexer in the upper channel
       of slice 0; the ``adc_clk`` bypass multiplexer ``_044761_`` at (495, 575) um; the
       buffer of ``u_adc_reset``'s clear pins beside the port
     - 0.80, 0.80, 0.76, 0.75 of the supply
   * - derivative
     - 1,787 um: Metal4 874, Metal5 729, Metal2 163, Metal3 21
     - (not read)
     - as the block, with ``u_adc_reset`` placed in slice 0's channel
     - 0.74 to 0.77, 0.68 in the last stage

Trials on the block's hold-stage database, with the placement's wires, show what the
estimate follows:

- Length of the wire, not the driver. Repeaters of ``sg13g2_buf_2``, ``buf_8`` or
  ``buf_16`` on 900 to 1,000 um of wire read 0.74 to 0.80. A 600 um segment read 0.64,
  and segments of 350 to 500 um from a ``buf_16`` are not flagged.
- Nets that reach a clear pin through buffers count as well: the raw net was still flagged
  at 0.78 when it drove only two repeaters.
- The far end is held through about 2 kOhm of wire, whatever drives the near end. Double
  spacing lowers the coupling but leaves the far end weakly held, which is why release
  1.4's trial left the estimate at 0.74 to 0.80.
- With the net free, the repair itself cures it with a repeater every 250 um or so, but
  sizes the port buffer down and reaches the clear pin after 2.1 ns.

The tool names only the worst net. The block's second net in the last stage is
``_002018_``, the output of ``_044761_`` into the ``adc_clk`` reset tree: taking that
net's loads off in a trial leaves the raw net alone flagged, and taking the synchronizer's
clear pins off the raw net leaves no net flagged.

The fix gives the raw net a chain of repeaters of its own:

1. After the placement repairs the flow takes every buffer off the path from the port to
   ``stage2_q``'s clear pin, as in revision B, and keeps the port buffer at ``buf_16``.
2. The loads of the raw net are grouped by place: the synchronizer and every load within
   60 um of it, then groups of the other loads more than 400 um from the port, each
   within 200 um of its first load. Loads near the port stay on the raw net.
3. For each group a path is found on a 10 um grid that keeps 15 um from every SRAM, by a
   breadth-first search, and ``sg13g2_buf_16`` repeaters go at even steps of at most
   400 um along it. The change request asks for repeaters along the line from the pin to
   the synchronizer. That line crosses the west table column's SRAMs in both layouts, so
   the path runs round them (2,117 um against 1,842 um straight in the block). The
   synchronizer's chain comes first and starts at the port buffer. Every other group
   branches from the port buffer or the repeater whose own path to it is shortest, so
   that the chains share one corridor. Chosen by straight distance instead, the branch to
   ``u_adc_reset`` in the derivative ran back beside the synchronizer's chain for
   1,977 um.
4. Every repeater and its net are held from later repairs.
5. The cells between ``stage2_q`` and the two output pins each take the size of their
   family that closes the port soonest, timed through the clear arcs on the placement's
   wires, and are then held too, since a later repair shrank the AND to ``and2_1``.

In the block that gives five repeaters over 2,117 um to the synchronizer, with
``_044761_`` on a 330 um branch from one of them (11 ps on that stage). Sign-off extracts
its own parasitics and writes the slow corner's with a capacitance unit of 1.12 pF. Against
the flow's extraction, its capacitance per net is 1.08 times as large at the median (1.00 to
1.12 for 90% of the nets, up to 1.23). For the closing path the flow's extraction with the
same unit stands in well: 2.592 ns on release 1.4's block against sign-off's 2.579 ns. The
closing path after the fix, block, slow corner, in a trial built with every fix of this
section:

.. list-table::
   :header-rows: 1

   * - Piece
     - Placement's wires
     - Routed, sign-off's scale
   * - port and port buffer
     - 0.149 ns
     - 0.144 ns
   * - five repeaters
     - 0.887 ns
     - 0.727 ns
   * - clear arc of ``stage2_q`` (``sdfrbpq_2``) with the last wire
     - 0.315 ns
     - 0.296 ns
   * - bypass multiplexer (``mux2_2``) and AND (``and2_2``)
     - 0.496 ns
     - 0.499 ns
   * - two buffers to the handshake register (``buf_8``, ``buf_16``)
     - 0.331 ns
     - 0.294 ns
   * - clear arc of ``seq_rsp_valid`` (``sdfrbpq_2``)
     - 0.407 ns
     - 0.398 ns
   * - output buffer (``buf_4``)
     - 0.215 ns
     - 0.207 ns
   * - total
     - 2.800 ns
     - 2.565 ns

That leaves 0.135 ns to the 2.7 ns target and 0.435 ns to the specification. The sizes cut
about 0.2 ns; without them the repeaters would take the block to about 2.75 ns. The
derivative closes in 2.299 ns (``seq_cmd_ready``) by the same trial. A hold buffer on an
output net would take about 0.12 ns of the block's margin (release 1.3's block had one);
the nets are left free, since a hold miss at the port must stay repairable, and the
closing check of ``make signoff`` now fails over 2.7 ns, so that such a change cannot pass
unseen.

The estimate is printed by every repair, and it names only the worst net of those still
flagged after the repair. Since the repeaters and their nets are held, a flagged closing
net would stay flagged after every repair of its stage, so a stage whose repairs end
with no flagged net has none on the closing path. Stage 10 (the trunks of the clock tree)
runs no repair and prints no estimate. In the trial every stage from the clock tree on ends
with no flagged net in both layouts, although the routed chain nets run to 589 um
(a detour of up to 47% on the derivative's 400 um steps).

The fix lowers the resistance that holds each far end and so acts on the cause, but it
does not remove the hazard. Each repeater passes on a glitch that crosses its threshold,
the estimate's own threshold is not known (0.64 was flagged, 0.5 or so is not), and no
sign-off check judges crosstalk. A low glitch at the clear pins of ``u_adc_seq_reset``
clears the synchronizer, so ``seq_cmd_ready`` and ``seq_rsp_valid`` fall at once and stay
low until two edges of ``seq_clk`` later, and a response in flight can be lost without a
fall of ``adc_rst_n``. This stays listed as a residual risk for the chip team.

Slow stages near the worst paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/slow_stages.tcl`` on release 1.4's sign-off runs finds 33 pins (block) and 20
(derivative) over 1 ns of slew within 1 ns of the worst setup path. In the block they are
the read-data registers of table slice 1 (``even_q``, ``odd_q``) and the ``a22oi_1``
multiplexers that they drive towards ``write_q``, with a few of slice 3, at 1.0 to 1.51 ns.
Each is driven by the register itself (``sdfrbpq_1``, fanout 3).

The mouth screens did not move them. The registers sit 127 and 84 um (even, odd) from their
SRAM's data pins, against 108 and 73 um in release 1.3, and a global placement of release
1.4's netlist without the screens puts slice 1's loads in the same places (44 and 51 of
them south of the odd SRAM, mean distance 146 and 131 um). The rebuilt netlist's placement
put the multiplexers outside the channel, south of the odd SRAM, so that the routed
read-data nets run round its east end: 383 and 396 um on average (release 1.3: 116 and
136 um), up to 1,278 um. Placement sees 0.64 to 1.01 ns on these pins, the flow's
extraction 0.93 to 1.36 ns.

The repair near the worst paths listed them and then held them. It names each net by the
timer's name and holds every net whose database name is not on the list, and for a bus
bit the two differ (``u_table.u_slice_1.even_q[2]`` against
``u_table.u_slice_1.even_q\[2\]``). The logs show it as fewer violations found than nets
listed: 177 nets and 167 violations after placement, 88 and 71 and then 25 and 7 after
routing. A count in a rebuilt copy gives 10 bus-bit nets held after placement and 17 after
routing (11 ``even_q``, 6 ``odd_q``). None of the nets is held for another reason, and the
flow's worst slack (0.749 to 0.776 ns) is close to sign-off's 0.784 ns, so the window is
not the cause.

The fix lists each net by its database name. Stages 8 to 15 rebuilt from release 1.4's
scan-stitched databases with that change leave no such pin in the block and one in the
derivative (``_082381_/B``, 1.007 ns on a 1,355 um detoured net, 0.898 ns by the flow's
extraction), timed as sign-off does. Sign-off's slow parasitics are the flow's extraction
with every capacitance 1.12 times as large, so its slews read about 11% higher than the
flow's (``even_q[2]/Q``: 1.338 against 1.485 ns). The routed repair's bound of 0.9 ns
therefore ends near 1.0 ns at sign-off. A bound of 0.8 ns after routing was tried and
left the derivative with three pins, on a buffer chain that the last round added and
routed across a table SRAM after the last check, so it is not taken. The block's trial
with every fix of this section has no such pin; the derivative's is judged on its
sign-off run and stays listed if a pin remains. ``_061142_/A1`` of release 1.4's block
(1.001 ns) is not a bus bit, and only the difference between the two extractions put it
over.

Routed buffers in the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6's grade kept one such pin: the data input of ``u_table.u_slice_1.even_q[29]``
read 1.011 ns at sign-off (0.897 ns by the flow's extraction, under the routed bound of
0.9 ns) on a path 0.46 ns from the worst. Its driver, a repair inverter (``inv_4``) at the
west end of slice 1's channel, and the register, below the odd SRAM, are 517 um apart, but
the routed wire is 2,184 um long: it runs round the SRAM's inner end, since the die margin
at the outer end is full (section "Placement of the lower table channels"). The repair
judges a wire by its Steiner tree, so it resized cells on this one and never buffered it.

In the grade, each round of the routing repair therefore first gives every input pin over
0.85 ns (the check's 1 ns less the 15% by which sign-off reads slews above the flow's
extraction) on a setup path within the routed window a ``buf_4`` before it. The buffer
stands halfway along the shortest path from the net's driver to the pins' centre on the
10 um grid that keeps 15 um from every SRAM, the grid of the raw ``adc_rst_n`` net; a pin
inside an SRAM's outline starts from the nearest free grid row or column beside it.
Detailed placement makes the place legal and the changed nets are routed again, and the
last round runs once more while such a pin remains. A first trial put the buffer halfway
along either L-shaped path from driver to pin; on ``even_q[29]`` that place lay south of
the odd SRAM, the first half still ran round the inner end, and each round added another
buffer to a chain.

Trials in a copy of the tree, each layout rebuilt from its synthesis and timed by
sign-off's slack and electrical checks, with the buffers on in every layout:

* grade: 24 buffers in the first round and 2 in the second, none needed in the third; no
  pin over 1 ns within 1 ns of the worst in either mode; setup +0.3245 ns (release 1.6:
  +0.322 ns), hold +0.141 ns at the fast corner;
* block: setup +0.488 ns against the +0.5 ns kept (release 1.6: +0.527 ns). The worst
  path, slice 2's write path into ``write_q[47]``, has no new buffer: the rerouting of
  the changed nets moved it;
* derivative: setup +0.584 ns (release 1.6: +0.590 ns).

The buffers are on in the grade alone, whose sign-off found such a stage; the block and
the derivative, whose sign-off found none, keep release 1.6's flow.

The closing arcs in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer carries the arcs from the fall of ``adc_rst_n`` to ``seq_cmd_ready`` and
``seq_rsp_valid`` only with the timer's clear arcs on, and then it also adds 66 arcs from
``adc_rst_n`` and 35 from ``seq_rst_n`` to the other outputs and changes 160 existing arcs,
because the timer lets the synchronizers' outputs fall at a clock edge (the fast model's
clock-to-output of ``cor_valid`` went from 1.356 to 3.289 ns). The session therefore writes
the model as before, writes a second one with clear arcs on from the same database and
parasitics, and copies only the two ports' arcs from ``adc_rst_n`` (early and late, fall
only) into the first, after checking that each path passes ``u_adc_seq_reset``. The views
check times each arc through the model and compares it with the closing check at the same
corner, within its 2% or 10 ps, and fails on a missing arc, a value outside that and a
figure that it cannot measure. A fault entry removes the arc to ``seq_rsp_valid`` from the
slow model. On release 1.4's layouts the arcs come within 5.1 ps of the closing check.

Current density in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's derivative reads 0.505 mA/um on the bottom row's Metal1 VDD rail east of
the south-east tap's strap (1,461 um). The rail carries 0.178 mA out of the tap's strap
along a row of decap cells that draw none, and still 0.157 mA past the strap at 1,503 um,
0.102 mA to about 1,740 um and 0.068 mA beyond 1,790 um. The bottom rows' rails run in
parallel with the VDD edge bar and take a share of the current that the bar carries away
from the tap, because each regular strap is joined to the bar by a 3 um TopMetal1 stub
with three columns of TopVia1 cuts and feeds little into the rails. Every stub now has the
tap strap's 6 um width and six columns of cuts, in both layouts. The rail then carries
0.079, 0.049, 0.037 and 0.016 mA at the same places. The bars keep their width and place, because wider Metal5 bars changed
global placement (the derivative's routing went from 110 to 146 tracks over). With the
stubs alone, sign-off's grid analysis of a trial derivative reads 28.3% of the LEF limit on
VDD and 30.4% on VSS, and every tap carries current.

That trial had plain fill in the bottom row east of the tap. The release layout has decap
there, as release 1.4 had, and the row of decap cells carries 0.175 mA beside the bar
again: 49.7% of the limit, within the 50% kept by 0.3 points. The wider stubs therefore
cure little where the bottom row holds decap; keeping decap out of the rows beside the edge
bars is the next step, and the item stays listed.

Decap per region
~~~~~~~~~~~~~~~~

The budgets are generated again by ``scripts/switched_capacitance.py`` from the routed
layouts and sign-off power of release 1.4 (commit bdb88d1), whose netlist comes from the
same RTL, at 2.2 times each region's switched capacitance. The margin over 2.0 covers what
the repeaters, sizes and slow-stage buffers add, which the switched capacitance of the
trial block measures (the run record gives it); release 1.1's budgets at 2.0 left five
regions at 1.41 to 1.95. The clock trunk region of the block needs 9.2 pF against 48.5 pF
of gaps, so the share of gaps (60%) does not bind.

Release commit
~~~~~~~~~~~~~~

``make signoff`` and ``signoff run --release`` of both layouts are run at release 1.5's
commit in a clean checkout. A later commit names it in the README, with the documents and
records.

Targets
~~~~~~~

Revision B's targets hold, with these changes:

.. list-table::
   :header-rows: 1

   * - Target
     - Block
     - Derivative
   * - global routing after placement, final line
     - at most 850 tracks over, at most 297 in the west mouth, every edge with free tracks
     - at most 110 tracks over (release 1.4's figure, as the change request sets it), every
       edge with free tracks
   * - fall of ``adc_rst_n`` at the output pins, sign-off's slow parasitics
     - at most 2.7 ns, failed by the closing check in ``make signoff``
     - as the block
   * - nets flagged by the layout tool's crosstalk estimate
     - none ahead of a set or clear pin after the final routing repair, none on the
       closing path from the clock tree on
     - as the block
   * - closing arcs in the timing models
     - both ports, both corners, within 2% or 10 ps of the closing check
     - as the block
   * - decap
     - at least twice each region's switched capacitance, budgets from the current netlist
     - as the block

Speed grade 125 MHz
-------------------

The next chip runs its ADC at 500 MS/s aggregate, so release 1.6 adds a speed grade of the
block, ``ical_top_125``, with the sample clock at 125 MHz (8.0 ns). The RTL, testbench,
outline, macros, taps, layers and every other limit are the block's. The grade has its own
netlist, synthesized against its own functional constraints, which
``scripts/speed_grade.py`` writes from the block's with the period changed. Its testbench
runs at 8.0 ns from its own design description, written by the same script. The same
release gives every layout (block, derivative and grade) a designed ``adc_clk`` reset
distribution and a design-wide slew limit (revision D).

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Block, 8.51 ns
     - Grade, 8.0 ns
   * - stage: period less the setup uncertainty
     - 8.26 ns
     - 7.75 ns
   * - stage: logic and wire, after clock-to-output, setup, scan multiplexer and 5% OCV
     - about 6.5 ns
     - about 6.0 ns
   * - SRAM read: left after the macro's 6.65 to 6.68 ns clock-to-output at the slow corner
     - 1.58 ns
     - 1.07 ns
   * - west inputs (3.4 ns outside): wire and setup inside the block
     - 4.86 ns
     - 4.35 ns
   * - east outputs (4.3 ns outside): clock-to-output and wire inside the block
     - 3.96 ns
     - 3.45 ns
   * - ``temp_code`` (4.6 ns outside): inside the block
     - 3.66 ns
     - 3.15 ns
   * - sequencer link on ``seq_clk``
     - 12.5 ns clock, 5.6 ns outside
     - unchanged
   * - test ports (40% of the period outside): inside the block
     - 4.86 ns
     - 4.55 ns
   * - reset bound (half the period) from ``adc_rst_n`` and ``seq_rst_n``
     - 4.26 ns
     - 4.00 ns
   * - crossing bound (the shorter period)
     - 8.51 ns
     - 8.00 ns

Scan shift stays at 25 MHz in every layout, so the shift constraints are the block's.

Release 1.5 at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's routed block and derivative (commit b2e0f71) were timed by the sign-off
timer's own sessions, one corner each, with their sign-off parasitics and the functional
constraints at 8.0 ns. The same sessions at 8.51 ns give sign-off's figures exactly. No
endpoint of either layout fails at 8.0 ns, in any class (setup, recovery, output, clock
gate at the slow corner; hold, removal at the fast corner). Every ``adc_clk`` setup check
loses exactly 0.51 ns, hold and removal do not move.

.. list-table::
   :header-rows: 1

   * - Class, slow corner, 8.0 ns
     - Endpoints
     - Block worst, ns
     - Derivative worst, ns
   * - register to register
     - 12,552
     - 0.211 (``u_lane_3``)
     - 0.085 (``u_lane_2``)
   * - SRAM to register
     - 568
     - 0.482
     - 0.728
   * - recovery at a clear pin
     - 6,162
     - 0.670
     - 1.505
   * - register to output port
     - 101
     - 0.956
     - 0.963
   * - input port to register
     - 141
     - 1.628
     - 1.628
   * - register to SRAM pin
     - 696
     - 1.704
     - 0.786
   * - clock-gate enable
     - 67
     - 2.868
     - 2.210
   * - hold at the fast corner, all classes
     - 20,278
     - 0.140
     - 0.143

The block's 20 worst setup paths are multiply and add chains of 31 to 42 cells in the
lanes and two reads of ``u_snapshot.u_sram_3``, whose clock-to-output is 95% of the path.
No path is set by a wire. Only 20 endpoints of the block (52 of the derivative) lie within
0.5 ns of failing. The worst, ``u_lane_3.exchange[17]`` to ``u_lane_3.c2[16]``, is 36 cells,
32 of them of size 1, with 0.026 ns of wire: 0.463 ns clock-to-output, 6.667 ns of logic and
0.344 ns of setup, +0.211 ns at 8.0 ns and +0.225 ns to ``c2[15]``, both short of the grade's
+0.25 ns. Release 1.5's repairs stopped at their margin at 8.51 ns and never sized the cone
for 8.0 ns. The grade's own synthesis met 8.0 ns by its layout estimate with 0.16 ns to spare
(49,924 cells against the block's 49,489), and its repairs target 8.0 ns from placement on. A
trial of the grade sized the same cone (``exchange[1]`` to ``c2[10]``, cells of sizes 2 and
4) to a data path of 6.566 ns against 7.130 ns, and read +0.639 ns on it at sign-off and
+0.589 ns worst (a slice 1 write path). The grade therefore needs no RTL change.

The east outputs use 2.49 ns of their 3.45 ns inside the block (``cor_sample[7]``, slack
0.956 ns), counted from the design's mean clock arrival. The path is set by wire, from a
register of ``u_lane_0`` away from the east edge: 1.02 ns of clock-to-output into its wire, a
``buf_2`` into 203 fF (0.81 ns) and two ``buf_1`` (0.57 ns). The budget holds without change,
and the grade's trial reads +1.33 ns at sign-off.

The reset trees, at 8.0 ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clear pins
     - Recovery, slow
     - Removal, fast
     - Latest clear pin after the synchronizer
   * - ``adc_clk``, from ``u_adc_reset.stage2_q``
     - 6,060
     - 0.670 / 1.505 ns
     - 0.656 / 0.342 ns
     - 6.20 / 5.24 ns
   * - ``seq_clk``, from ``u_seq_reset.stage2_q``
     - 96
     - 9.89 / 10.05 ns
     - 0.371 / 0.333 ns
     - 1.65 / 1.44 ns
   * - sequencer port, from ``u_adc_seq_reset.stage2_q``
     - 2
     - 10.81 / 10.92 ns
     - 0.340 / 0.320 ns
     - 0.80 / 0.59 ns

(block / derivative). The block's ``adc_clk`` tree runs from the synchronizer through the
scan bypass multiplexer ``_044761_`` and 33 buffers (3 ``sg13g2_buf_1``, 12 ``buf_2``, 7
``buf_4``, 10 ``buf_8``, 1 ``buf_16``) to ``u_table.u_slice_2.odd_q[46]``, and its worst
recovery ends at ``write_q[61]``. The same tree sets the worst path of scan shift in both
layouts (``adc_rst_n`` to a clear pin under the 16 ns bound, +9.743 / +9.378 ns). Recovery
loses exactly the 0.51 ns of the period, as setup does, but its 6.2 ns is set by the
repairs that build the tree: each splits the 6,060-pin net where it finds a violation, and
later repairs lengthen the chains. The fix is the designed distribution below. The ``seq_clk`` tree (96 pins, 1.65 ns)
and the sequencer port's two pins show no such fault and are left to the repairs.

Reset distribution
~~~~~~~~~~~~~~~~~~

The ``adc_clk`` reset is built as a structure of its own, in the placement stage ahead of
the repairs, by ``flow/reset_tree.tcl``:

- the scan bypass takes the synchronizer's output directly and stands beside it, and a
  root stage (``sg13g2_buf_16``) stands beside the bypass;
- the clear pins behind the bypass are found by walking the net through any buffers, and
  are split first by band of the floorplan and by the SRAMs below them (so that the two
  channels of a table column never share a group), then halved across the wider spread
  into regions of at most 64 pins;
- each region gets a stage (``sg13g2_buf_16``) at the centre of its pins, moved to the
  nearest point clear of the SRAM halos, and one level of ``sg13g2_buf_4`` below it, each
  driving at most eight pins;
- the stages are joined to the root by chains of ``sg13g2_buf_16`` repeaters, at most
  400 um apart, along paths that keep 15 um from every SRAM. A chain branches from the tap
  that leaves the fewest repeaters to its stage, then the shortest way from the root; every
  tap drives at most four loads and every chain has at least one repeater.

The repairs took the levels below the stages apart into chains of small buffers in the
first trial (4.4 ns to the latest pin), so the whole structure is held from the later
repairs, like the clock trunk. A trunk repeater with four loads takes 0.15 to 0.26 ns at
the slow corner. The farthest regions, in the east table column, lie about 3.1 mm from the
root along the paths, about eight repeaters, so the latest clear pin is expected at about
2.3 ns on extracted wires: 0.23 ns bypass, 0.17 ns root, 1.5 ns of trunk, 0.15 ns stage,
0.18 ns leaf. A trial of the block measured 2.25 ns on the flow's extraction.

At the top of the measured repeater range, eight repeaters take 2.1 ns and the total
2.8 ns, so the bound holds by 0.2 ns at worst. ``scripts/reset_tree.tcl`` (``make
check_reset_tree``) checks every layout with sign-off's Liberty views on its sign-off
parasitics at the slow corner: every clear pin of an ``adc_clk`` register lies behind a
region's stage unless it is a synchronizer's or tied off, no ``sg13g2_buf_1`` or ``buf_2``
stands on the way to a stage, and the latest clear pin is within 3.0 ns of the
synchronizer's output. Recovery and removal are sign-off's timing checks in every mode and
corner. Removal shrinks with a faster tree, which hold repair cannot pad since the tree is
held: the trials read +0.29 to +0.42 ns at the fast corner (release 1.5: +0.34 to +0.66 ns),
against the +0.1 ns of hold kept. Scan shift is still set by the reset tree, now through the
designed distribution (about 2.4 ns from the port), at +12.8 to +13.6 ns against release
1.4's +10.341 ns (block and grade) and +10.110 ns (derivative).

Slew limit
~~~~~~~~~~

The constraints set no slew limit in release 1.5, so Liberty's 2.507 ns applies to the
cells (the SRAM inputs have their own 0.595 ns). The library's delay tables take the input
slew at 0.641, 1.263 and 2.507 ns, and its setup and hold tables at 0.516, 1.263 and
2.507 ns, so above 1.263 ns every delay and check is interpolated over its coarsest step of
1.24 ns. The limit must therefore stay at or below 1.263 ns at the slow corner, in every
mode, and it is set at 1.2 ns, 15% of the grade's period. Sign-off's maximum RC reads slews
about 11% above the flow's extraction (revision C), so the flow's last repair on extracted
wires keeps its 10% slew margin and works to 1.08 ns. Both modes' constraints of every
layout set the limit on the design, and sign-off's electrical check holds every pin to it.

On release 1.5's layouts, 396 pins of the block and 1,010 of the derivative are over
1.2 ns (909 and 1,784 over 1.0 ns), the same in both modes. None is driven by the reset
trees, the ``scan_en`` tree or an SRAM: register outputs into long scan-chain wires (106 /
461), logic gates (131 / 211) and other buffers (159 / 338). The repairs meet 1.2 ns
everywhere, and their cost is judged at global routing after placement. Release 1.2's
0.9 ns bound on every net added some 850 buffers to the block's west mouth. The slow-stage
bound stays at 0.9 ns in the
repairs and 1 ns in the check near the worst paths, which now runs in both modes of every
layout (``make check_slow_stages``).

Placement of the lower table channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table channel (100 um by 784 um in the block) opens only at its mouth, and at the west
or east die margin. The first trial of the grade through global routing overflowed by
2,786 tracks on 1,006 short edges, 995 of them at the mouth of slice 1's channel: its
timing-driven placement at 8.0 ns put 2,040 cells in that channel at global placement
against 1,430 in a block trial, and 649 nets then had to leave through 428 tracks. Global
placement therefore screens the whole of each lower channel (slices 1 and 3) besides the
mouth screens. The screen's figure of 42 was taken as the density it would leave, 0.60 times
1,430 / 2,040, but the placer leaves less: at global placement slice 1's channel holds 436
cells (13% of its area) in the grade and 686 (17%) in the block, and 1,120 and 1,402 after
the repairs (release 1.5: 2,098, 40%). Slice 1's registers then stand partly below the odd
SRAM (34 of 64 ``odd_q`` in the grade), and the grade's worst path is a slice 1 write path.
With the screens the grade's global routing after placement ends at 2 tracks over on 2
edges, and the block's at 12 on 12 (a block trial without them: 530, 10 edges short in the
last iteration). A figure that leaves more cells in the channel was not tried. The
derivative's channels are 190 um wide and are not screened.

Release 1.5's record read the block's 10 short edges from the last iteration's line of the
global router. Its final line, which describes the routes that are kept, had every edge
with free tracks. The short edges of that iteration lay over slice 1's odd SRAM and
belonged to one scan hop, pushed out of the full die margin west of the SRAM by one
slow-stage repair buffer. The margin's 43 vertical tracks carry slice 1's 32 write-data
nets round the SRAM's west end in every release. Targets read the final line.

Decap beside the edge bars
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 met the derivative's current density by 0.3 points, and the worst Metal1 rail
was the row of decap beside the VDD edge bar. With only the 158 decap cells of the first and
last rows of release 1.5's derivative swapped for fill, sign-off's grid analysis reads
0.345 mA/um (34.5%) against 0.497 mA/um. Decap therefore stays out of the first and last
row of the core in every layout. Why decap there raises the rail current was not found.

After the review
~~~~~~~~~~~~~~~~

The trials and the first release runs after the review changed five more things in the
layouts:

- each table channel of the derivative is a clock region of its own, with its tap at the
  channel's mouth, because the tree builder joined sinks of two channels and routed round
  the SRAMs between them (R72);
- the sequencer port's synchronizer, bypass and gate stand beside the port's registers,
  the repair buffers after the synchronizer come off, a ``sg13g2_buf_16`` drives the two
  clear pins and the registers on the path drive only the next cell (R73);
- the decap budgets come from trial layouts at 2.2 times each region's switched
  capacitance, since revision C's left two regions of the block under 2.0: the block's
  from a revision D trial, the derivative's and the grade's from the layouts of the mended
  netlist, which had moved their regions' switched capacitance; and the derivative counts
  decap within 20 um of its longer trunk;
- a spare cluster whose fallback point would leave its spread in a channel's mouth moves
  just past the mouth's open end, since the slew limit moved the derivative's global
  placement and put one cluster's centre 11 um inside a mouth;
- every input whose loads lie over 50 um from its pin gets an ``sg13g2_buf_4`` beside the
  pin, and the wires from the pins to their port buffers are held, since timing-driven
  placement with the slew limit left eleven to thirteen west inputs driving a buffer 700 um
  inside. The hand-off models lump such a wire into the pin, and the view check failed on
  the block by 23.3 ps (10 ps allowed).

Power and grid at 125 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the sample clock, so release 1.5's block at 125 MHz would draw
about 42.1 mW (39.55 mW at 117.5 MHz), and its static drop and rail currents scale alike:
0.40% of drop on VDD at the peak workload's power, a worst current density of about 29% of
the LEF limit at 1.25 times that power, and 9.9 mA (12.4 mA at 1.25 times) through the
busiest tap, the south VDD tap at 1,620 um, which carries 28.4% of its rail. The least tap
carries 14.2%, against the 5% kept. The grade's drop is read at its own peak power at
125 MHz, and its current density and tap shares at 1.25 times that power. The switched capacitance P / (V^2 f) does not change with the clock,
so the grade starts from the block's decap budget and takes its own from its first power
run at 125 MHz.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Grade
     - Block and derivative
   * - functional setup, slow corner
     - at least +0.25 ns
     - at least +0.5 ns
   * - hold, fast corner
     - at least +0.1 ns
     - as the grade
   * - ``adc_clk`` reset
     - every clear pin within 3.0 ns of the synchronizer at the slow corner, no
       ``buf_1`` or ``buf_2`` before a region's stage
     - as the grade
   * - scan shift setup
     - at least +10.341 ns, or the path that sets it recorded
     - +10.341 ns block, +10.110 ns derivative
   * - slew
     - at most 1.2 ns everywhere; no stage over 1 ns within 1 ns of the worst setup path,
       both modes
     - as the grade
   * - insertion and skew over all sinks
     - at most 2.9 and 0.5 ns
     - as the grade
   * - static drop, current density, taps
     - at most 0.5% a rail, at most 50% of the LEF limit, every tap at least 5% of its rail
     - as the grade
   * - closing, crosstalk, models
     - release 1.5's targets
     - as the grade
   * - global routing after placement, final line
     - every edge with free tracks
     - every edge with free tracks; the derivative at most 110 tracks over (release 1.4's
       figure, kept from revision C)
   * - spares and decap
     - release 1.5's targets, decap at least twice each region's switched capacitance at
       125 MHz
     - release 1.5's targets
