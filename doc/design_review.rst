Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers
who had no part in it. Each finding below is a concrete failing case of the plan as it
stood, and the plan was changed as the fix column says. Findings R19 to R22 come from a
second review of the plan and were settled in the specification before the RTL was
written. Findings R24 to R26 were found in the signed-off layout and its records, and were
fixed in the layout and the specification without a change to the frozen RTL. Findings R27
to R33 come from the review of the plan's section on the compact derivative by one
reviewer who had no part in it, given only the requirements and the plan. That review came
after the outline trials at placement and global route, and after the chosen outline had
been routed once, but before its sign-off. Findings R34 to R39 come from the review of the
plan's section on spare cells and decoupling by one reviewer who had no part in it, given
the requirements, the plan, release 1.1's routed layouts and sign-off power, the kit, and
drafts of the spare and decap scripts. It came before any layout of that section; only a
trial of the spare and decap commands on a scratch copy of release 1.1's placed derivative
came before it. Findings R40 to R48 come from the review of the plan's section on the
sequencer port reset fix by one reviewer who had no part in it, given the requirements, the
plan, the specification, release 1.2's RTL and constraints, the RTL patch and release 1.2's
routed layouts. A first edit and routing of that fix on scratch copies of both layouts came
before it; the ECO's scripts, sign-off configurations and testbench patch came after.
Findings R49 to R59 come from the review of the plan's section on revision B by one
reviewer who had no part in it, given the requirements, the plan, the specification, the
RTL with the change, the flow and checks, release 1.3's layouts and sign-off runs and the
diagnosis of K1. Only trials of the density screen and the slew repair on scratch copies of
release 1.0's and 1.2's placements came before it. Findings R60 to R71 come from the review
of the plan's section on revision C by one reviewer who had no part in it, given the plan,
the change request, release 1.4's layouts and sign-off runs, the flow and checks, and the
trial builds and logs behind the section. Only those trials came before it. Findings R72
to R82 come from the review of the plan's section "Speed grade 125 MHz" by one reviewer who
had no part in it, given the plan, the change request, the specification, release 1.5's
layouts and sign-off runs with their timing at 8.0 ns, the flow and checks, and trial builds
of revision D of all three layouts with their partial sign-off runs, which were rebuilt
while the review ran. Those trials, a first trial of the grade through global routing
among them, came before it; the release layouts came after. The last column names the check
that covers each case and says where that check does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The swap strobe cannot come before the ``adc_chirp`` input flop, so the active
       registers load one edge after the first samples of a chirp pass the offset stage,
       and the first cycle of every chirp is corrected by the old set.
     - high
     - While the strobe is high, stage 1 takes the shadow set through a 2:1 select, and
       the active registers load at the next edge.
     - bench case ``swap``, bit-exact against the model
   * - R2
     - Near a chirp boundary the Farrow window holds neighbours corrected by both sets, so
       L - 1 outputs cannot match a one-set model.
     - high
     - Each window sample keeps its own offset and gain, and mu is the output's own; the
       specification, model and bench use this rule.
     - bench case ``swap``, bit-exact at every boundary output
   * - R3
     - A raw-sample skew estimate scales with the input's autocorrelation slope, so two
       inputs with equal powers give skew estimates 3.2 times apart.
     - high
     - The snapshot captures corrected outputs, the estimator measures the residual, and
       the fold moves the bin toward the applied value plus the residual.
     - model check of the closed loop on both inputs; bench cases ``converge`` and
       ``workload``
   * - R4
     - A readback cannot stream if ``seq_rsp_ready`` only enters a flop: with ready held
       high every word is taken twice, and with back-pressure one is lost.
     - high
     - ``seq_rsp_ready`` drives the response register's load enable and the FIFO read
       pointer directly.
     - bench readback bursts under every ready pattern, FIFO full and empty
   * - R5
     - A reset of one domain in mid-packet leaves the other mid-packet: a data word read
       as a header, a stale readback word, a Gray pointer that jumps.
     - high
     - Headers have bit 31 set and data words clear; the decoder drops words until a
       header after any reset; each domain's reset reaches the other through a
       synchronizer; a ``seq_clk`` reset clears the decoder and response path; a sticky
       status bit records an ``adc_clk`` reset.
     - bench reset tests at every word of a preload and of a readback, and an access in
       the first cycle after each reset
   * - R6
     - A fold between its read and write lets a preload of the same word in, and the fold
       then overwrites it from the old word, an outcome of neither order.
     - high
     - Per-operation arbitration: a fold holds its four macros from read to write, and
       preload and readback move whole words.
     - bench preload and readback swept over every cycle of a fold
   * - R7
     - The nearest bin for codes 4080 to 4095 is 128, whose address wraps to bin 0, and
       the zero-confidence rule is circular when both bins are empty.
     - medium
     - Fold bin min(b + c[4], 127); at b = 127 read bins 126 and 127 and use 127 alone;
       substitute only when exactly one bin is empty.
     - model check and bench case ``temperature`` at codes 0, 15, 16, 4063, 4064, 4079,
       4080 and 4095
   * - R8
     - A window of 4n+k-L/2+1 to 4n+k+L/2 has L - 1 samples for odd L and no centre
       sample for even L.
     - medium
     - Window m - floor((L-1)/2) to m + ceil((L-1)/2) with c0 the own sample.
     - model check at L = 4 to 8; bench at L = 6
   * - R9
     - The table fields can be read as measured errors or as corrections; a gain of 0.98
       stored as a measurement doubles the error.
     - medium
     - The fields are the lane's operands.
     - bench case ``mismatch``, an injected mismatch corrected by a preloaded table
   * - R10
     - With the output at input scale plus two fraction bits, any gain above 1.0 clips the
       full-scale two-tone workload.
     - medium
     - ``cor_sample`` is in half input LSBs, so twice the input's full scale fits.
     - ``SATURATION_COUNT`` checked on the sustained workload run
   * - R11
     - Counted from the input pins to the downstream register, the 12-edge pipeline is 13
       cycles, exactly the limit.
     - medium
     - Latency is defined that way, and an added stage must be paid for by merging two.
     - ``FIGURE latency_cycles`` in every bench run that measures it
   * - R12
     - The first chirp after reset or after a preload is never corrected, because a set
       computed at one chirp start is taken at the next.
     - medium
     - The interpolator also runs when table initialization or a preload ends.
     - bench: first chirp after reset and after a preload
   * - R13
     - For chirp periods under about 4,000 cycles the estimator still holds the snapshot
       memories, so snapshots are skipped.
     - medium
     - The estimator reads the snapshot once and releases the memories; a chirp start
       that finds them busy counts as skipped.
     - bench cases ``skip`` (chirps 300 to 1,000 cycles after a capture start) and
       ``release`` (chirps at c + 2,626 and c + 3,000, the first at the release bound),
       with ``SNAPSHOT_COUNT`` and ``SKIP_COUNT`` compared exactly
   * - R14
     - TopMetal1 edge bars for both rails on one layer enclose the other rail's straps,
       and a Metal5 fallback bar drops 12 mV of the 19.2 mV budget.
     - high
     - One TopMetal1 bar for each rail on each edge, one outboard of the other, with
       Metal5 jumpers sized for their current where a strap or tap crosses the other
       rail's bar. Replaced by the Metal5 bars of R24.
     - sign-off IR drop per rail; the project's current-density script
   * - R15
     - With all eight table SRAMs' data leaving one side of the table area, about 800
       nets need over 90% of the free Metal5 tracks.
     - high
     - Slices pair (k, 0) and (k, 1) across one channel and blend there, with the columns
       at the west and east ends.
     - global-route overflow at the first placement; floorplan check in CI
   * - R16
     - The slow-corner Liberty asks for 0.8 to 1.05 ns of hold on SRAM inputs against
       about 0.37 ns from a neighbouring flop, so about 700 inputs fail hold.
     - high
     - Hold repair with the slow corner loaded, about 700 delay cells budgeted in the
       channels.
     - sign-off hold at the slow and fast corners
   * - R17
     - The ``seq_clk`` domain holds 360 to 400 flops against about 700 per ``adc_clk``
       chain, so a 10% balance over nine chains always fails.
     - medium
     - The balance applies to the eight ``adc_clk`` chains; chain 8 is no longer.
     - chain lengths in the CI floorplan check; the scan-shift simulation
   * - R18
     - 0.60 mm2 of cells allows only about 5,400 scan flops, and tie and hold cells were
       left out, so the stated core ran at 54.5% and the bands overran its height.
     - medium
     - Core planned at about 2.39 mm2 (1,960 x 1,225 um), bands re-split, outline fixed
       at RTL freeze from the measured netlist.
     - placement utilization in the CI floorplan check
   * - R19
     - A reset of one domain asynchronously clears flops that drive running logic in the
       other: a table write can reach a wrong address, and the running sequencer sees
       ``seq_cmd_ready`` drop at any point of its cycle.
     - high
     - The other domain's reset reaches the running domain through a synchronizer as a
       synchronous clear; an issued table access completes, an incomplete bin is dropped.
     - bench resets swept over every cycle of a crossing
   * - R20
     - A fold weighted by an unbounded confidence count stops moving after about 1,000
       folds, so later drift is never corrected.
     - high
     - The fold weight is never below 1/16, and a lasting difference moves the field by
       at least one code.
     - model check after 1,000 folds
   * - R21
     - A swap during a capture or estimate gives the fold a wrong base value (aiming at
       200 codes for a true 100).
     - high
     - The capture saves the set in use at its start and the fold uses it; a swap that
       changes the set during a capture discards it.
     - bench case ``refold`` (the fold's base value after a swap); ``skip`` covers the
       discard and restart
   * - R22
     - A muted or very weak input folds undefined gain and skew estimates into a
       calibrated table.
     - medium
     - The estimate is invalid below a power limit or when one sub-ADC's power is under a
       quarter of the mean; then only the offset is folded.
     - model check and bench case ``muted``
   * - R23
     - Two tones near 0.05 and 0.45 of the aggregate rate (the second input of R3, moved
       off the exact values, which are each other's interleaving image): at 0.45 the
       six-tap Lagrange branch filters give 0.24 of the intended delay and a gain error
       of about -0.99 mu, so the loop settles where the estimator's correlation difference
       is zero while the images stay at about -25 dBc.
     - high
     - None within the architecture. The image power follows mu_rms^2 |H1 - jw|^2 / 2,
       and for -50 dBc at these skews the first branch filter must track the derivative
       to -25 dB at 0.45 of the rate. Within a window of one cycle either side the best
       least-squares taps reach -7 dB (L = 6) and -11 dB (L = 8), and settle the images
       at -28 and -33 dBc; about 17 taps would be needed. The Lagrange taps are kept,
       since they are the better of the two below 0.25 of the rate. Correction near the
       band edge is a stated limit of the block.
     - model closed-loop check, which prints the image level of both inputs
   * - R24
     - At the peak workload VSS entered through one tap (26.5 of 32.3 mA) and dropped
       18.4 mV of the 19.2 mV limit, against 4.2 mV on VDD. Nine VSS straps had no jumper
       to their bar, the taps fed bars instead of straps, and Metal1 rails carried the
       current between VSS straps at different potentials (0.49 mA/um at 1.25 times, 50
       times the plan's figure).
     - high
     - Both edge bars move to Metal5 under the TopMetal1 straps, so every strap joins its
       own rail's bar at both edges without crossing the other rail's bar. Each tap
       continues into the core as a strap of its own rail, and each channel between
       snapshot SRAMs holds a strap of each rail.
     - sign-off IR drop per rail; the grid analysis of the placed block; the project's
       current-density and tap-current check
   * - R25
     - ``adc_rst_n`` falls while the sequencer sends. The ``seq_clk`` side learns of it
       through a two-stage synchronizer, so ``seq_cmd_ready`` can stay 1 for up to four
       ``seq_clk`` edges and the words taken then are lost, although the requirements say
       that no port accepts a transfer while the logic behind it is in reset.
     - medium
     - None on a synchronous port. Closing it at once would change ``seq_cmd_ready`` and
       ``seq_rsp_valid`` asynchronously to ``seq_clk`` and let the reset reach running
       logic without a synchronizer (R19). The specification states the window (edges 1
       to 4 after the fall), words taken in it are dropped and not counted, and the item
       stays open against the requirement. Release 1.3 closes the port within 3 ns through
       a reset synchronizer of ``adc_rst_n`` on ``seq_clk``, made from spare cells by a
       metal-only ECO; R42 gives what remains.
     - bench reset sweeps, which check the port from the first edge; release 1.3's
       patched bench, which checks it from the first edge 3 ns after the fall
   * - R26
     - Scan chain 8 ended on a command FIFO word, which has no reset, so ``scan_out[8]``
       was unknown after reset and the reset simulation could not judge ``scan_out``.
     - low
     - The stitch ends every chain on a flop with a reset.
     - the four-state reset simulation of the routed netlist, which judges ``scan_out``
   * - R27
     - Below the north band the derivative has 0.702 mm2 of rows. The lanes, estimator and
       snapshot logic need about 0.58 mm2 before repair, 83% of those rows against a
       placement density of 0.70, so about 0.09 mm2 of it must sit in the north band, far
       more than the few lane cells that the section named.
     - high
     - The section now gives the band budget and the measured figure: 0.10 mm2 of the
       named lane, estimator and snapshot cells lie in the north band. The netlist and its
       pipeline registers are unchanged, so the longer nets are a timing matter.
     - sign-off slack of both modes at both corners on the derivative; global-route
       overflow and detailed-route markers in the run record
   * - R28
     - The crossing nets were given as 1,070 against 1,482 upright tracks in a 355.84 um
       strip, 72% before the strip's own wires, straps and trunk, and a 250 um strip
       could not hold them at all, so the width floor ignored routing.
     - high
     - The 1,070 came from a trial with the block's 100 um channel. With the 190 um
       channel 509 nets cross the band's lower edge (a third of its tracks), and the tight
       places are the channel mouths, which the channel width sets. The 250 um floor is
       stated as a floor of area, below which the outline fails for other reasons first.
     - global routing of the derivative (53 tracks over the adjusted capacity, every
       edge with free tracks) and zero detailed-route markers
   * - R29
     - The rail current density was not derived again, while the cell current per unit of
       row area below the north band rises 1.8 to 2.2 times. The block's worst Metal1
       segment (38% of the LEF limit at 1.25 times) would scale to 70 to 82%, against a
       limit below 70%.
     - high
     - The current-density check runs on the derivative's own grid analysis.
     - the project's current-density check on the derivative
   * - R30
     - The tap and bar sizing reuse an even share of 12.5 mA a tap, while the block's taps
       carry 13 to 31% of their rail; a south tap carrying over 36% to one side would put
       its 16 um Metal5 bar over the limit.
     - medium
     - The tap currents and every bar segment's density come from the derivative's own
       grid analysis.
     - the project's tap-current view and current-density check on the derivative
   * - R31
     - With lane logic in the table channels, the swap strobe and the lane stages may cross
       bands with nets of about 1.6 mm and up to the whole skew budget between leaf
       regions, in a pipeline with no spare stage.
     - medium
     - None in the layout. The netlist is unchanged, every such path is timed at sign-off,
       and the project's clock-tree check bounds the skew over all sinks.
     - sign-off slack of both modes at both corners; the project's clock-tree check
   * - R32
     - The block's band table gave a 390 um strip, which with the derivative's arithmetic
       would leave it about 155 um.
     - medium
     - The 390 um was the plan's first floorplan. The block's table now gives 591.52 um,
       and the derivative's section gives the columns' positions, flush with the core's
       edges, and the strip from x = 794.56 um to 1,150.40 um.
     - the floorplan check, which holds each column flush with its core edge
   * - R33
     - The width floor called a core 1,058.73 um tall a 1.6:1 core; at 1.6:1 a core
       1,818.96 um wide is 1,136.85 um tall.
     - low
     - The die, not the core, is held at 1.6:1; the section says so.
     - none needed
   * - R34
     - The spare registers stay off the scan chains, so a fix that uses one leaves a
       functional register without scan, against full scan. Stitching them as placed would
       not serve either: with the reset tied low a spare holds the shift data at 0.
     - medium
     - A fix that uses a spare register also joins it to the nearest chain by metal: one
       link is cut and the spare put into it, and its scan enable joins the nearest net of
       ``scan_en``'s tree. The chain grows by one register, inside the 10% balance.
     - the spare check (no spare in a chain until used); the scan-flush simulation of the
       fixed netlist, for any later metal fix
   * - R35
     - The spares are left ``PLACED`` with only tie nets and a clock, so any later global
       placement could move them anywhere, and the tile rule and distances would no
       longer describe the layout.
     - low
     - They are created after the only global placement and fixed once legalized. The
       spare check fails on any spare more than 80 um from its cluster's centre at placement.
     - the spare check of the routed layout against the placed one
   * - R36
     - The budget counts oxide capacitance. Under bias ``sg13g2_decap_8`` gives 35.5 fF,
       74% of 48.0 fF, so the ratio of 2 is about 1.5.
     - low
     - The plan states the budget in oxide capacitance and gives the value under bias.
     - ``scripts/switched_capacitance.py --biased``, an AC simulation with the kit's models
   * - R37
     - The ratio was argued as holding each region's charge, but no droop target sizes it.
       An edge draws about 217 pC, which from 0.34 nF alone would be a droop of over 0.6 V;
       5% would need about 3.6 nF, more than the derivative's free rows. The refill time
       constant was argued the wrong way, and the grid resistance is nearer 0.155 Ohm.
     - low
     - The ratio is set by area, the plan says that the decap cannot hold an edge alone,
       and the integration notes give the block's decap for the chip's own budget. The
       refill argument is gone.
     - none: the project has no dynamic drop analysis, and sign-off judges the static drop
   * - R38
     - Thinning cell by cell leaves plain fill in pieces of four and seven sites. In the
       derivative's lanes the free area falls by 37%, but the nine-site places for the hold
       delay cell fall by 76%.
     - low
     - The flow thins whole gaps, so the gaps that keep plain fill stay whole.
     - the decap report of the routing stage; hold and setup repair after routing in both
       layouts, judged by sign-off
   * - R39
     - The decap script builds its budget file's name from the variant, and stops with an
       unread variable when none is set.
     - low
     - The script takes an unset variant as the block and stops with the missing file's
       name when there is no budget for the layout.
     - none needed
   * - R40
     - The specification said that ``seq_rsp_data`` keeps its value after ``adc_rst_n``
       falls. ``seq_rsp_valid`` clears at once, but the link sees the reset only two
       ``seq_clk`` edges later, so at those edges the response load still moves the next
       FIFO words into ``seq_rsp_data`` with ``seq_rsp_valid`` at 0.
     - medium
     - The specification says that ``seq_rsp_data`` can change at ``seq_clk`` edges and
       carries nothing while ``seq_rsp_valid`` is 0; a word taken at the racing edge is
       complete because the data changes only at edges. The plan gives that reason.
     - patched bench: ``seq_rsp_data`` unchanged by the fall itself, and every response
       word taken must be the next word of the response
   * - R41
     - The spare check required every spare input on its tie net and every output open,
       so it failed on the ECO's layout, and the plan did not say how used spares count.
     - medium
     - The check takes the ECO's list of used spares, requires their outputs to drive
       nets and counts them as used; the other spares keep the old rule.
     - ``make check_spares`` on both ECO layouts; the ``spare_removed`` fault
   * - R42
     - ``adc_rst_n`` now clears two ``seq_clk`` registers that feed running logic
       asynchronously, which is the case that R19 settled the other way, and a fall 1 ns
       before an edge still lets one word pass, because the pins fall 2.4 to 2.9 ns later.
     - medium
     - The plan names the reversal of R19 for the two handshake registers, with the
       reason that everything they feed is cleared before the ``adc_clk`` side leaves
       reset, and names the racing edge as what remains of R25.
     - patched bench: the port sweep's falls under 3 ns before an edge and its checks
       after the reset; the ECO stage's report of the fall to the pins
   * - R43
     - The testbench required the handshake outputs to change only at rising edges and to
       be 0 from the fifth edge, and it sampled them at the falling edge, so a fall 4.25 ns
       before a rising edge would count a transfer that the specification rules out.
     - medium
     - The testbench patch allows the fall within 3 ns of ``adc_rst_n``, samples the pins
       again on a change while ``seq_clk`` is low, and requires the port closed from
       edge 1.
     - patched bench, which fails on release 1.2's RTL and passes on the patched RTL
   * - R44
     - In test mode ``adc_rst_n`` now also clears ``seq_cmd_ready`` and
       ``seq_rsp_valid`` on chain 8, against the specification's scan section.
     - low
     - The specification's scan section and the integration notes say so.
     - patched bench: the port test's pass in test mode
   * - R45
     - The plan took the scan enable from the nearest net of ``scan_en``'s tree, which is
       mostly inverters, so a net of the inverse polarity could be chosen.
     - low
     - The plan and the script take the net at the scan-enable pin of a ``seq_clk``
       register.
     - sign-off's equivalence check with ``scan_en`` held at 0; the scan flush of the ECO
       netlists
   * - R46
     - Only one shift-hold figure was given for the new chain links, and none for the
       derivative.
     - low
     - The run record gives the hold slack of every new link in both layouts.
     - sign-off's shift-mode timing
   * - R47
     - Equivalence has no map from the RTL's synchronizer registers to the spare
       registers' names.
     - low
     - None needed: sign-off's equivalence check pairs them without a map and proves both
       layouts' netlists.
     - sign-off ``equiv`` and ``rtl``
   * - R48
     - The integration notes still gave the late port closing for every release, and the
       hand-off timing models carry no arc from ``adc_rst_n`` to the handshake outputs.
     - low
     - The integration notes give each behaviour with its releases and the 3 ns at a
       10 fF load. From release 1.5 on, the models carry the two arcs at both corners.
     - the view check, which compares each model arc with the closing check at the same
       corner and fails on a missing arc; its fault entry ``closing_arc_removed``
   * - R49
     - Release 1.3's closing figures (2.430 and 2.888 ns) came from the ECO stage's own
       extraction. With sign-off's slow-corner parasitics the same layouts close in 2.569 ns
       (block) and 3.041 ns (derivative), so release 1.3's derivative is 0.041 ns over the
       specification, and revision B needs 0.34 ns less than it to keep 0.3 ns in hand.
     - high
     - The plan takes the sign-off parasitics figures as the baseline, and the README and the
       run record list release 1.3's derivative as over 3 ns.
     - the closing check on release 1.3's layouts (2.569 and 3.041 ns, failing the
       derivative) and on both revision B layouts
   * - R50
     - The plan split the path wrongly (its 1.1 and 2.04 ns were arrivals after the
       synchronizer and after the multiplexer) and bounded only the raw net. From the
       synchronizer's clear pin to the pins takes 1.7 to 1.9 ns, so a 1.0 ns bound on the
       raw net gives 2.7 to 2.9 ns. The clear arcs grow with slew (0.30 ns at 0.1 ns to
       0.92 ns at 2.5 ns), and the raw net also drives the bypass multiplexer.
     - high
     - The plan gives the pieces of the path. After the placement repairs the flow takes
       the repair buffers off the raw net, drives it from the port's buffer sized to
       ``sg13g2_buf_16`` and holds it from later repairs. Flow-only delay bounds were
       tried first and distorted the placement and the repairs (the plan's section).
     - the closing check on both layouts, which prints each piece
   * - R51
     - Repairing the slew bound only near the worst setup path leaves the reset nets at
       Liberty's 2.5 ns limit, since their paths have 2 to 3 ns of slack.
     - medium
     - The raw net is one wire from a strong driver, at about 0.5 ns of slew at the
       synchronizer; a 0.3 ns slew bound on the closing's nets was tried first and strung
       about 20 buffers on the raw net (4.4 ns to the pins), so it was dropped.
     - the closing check on both layouts
   * - R52
     - With clear arcs on, the 4.255 ns bound from ``adc_rst_n`` reads through every clear
       arc (slacks down to -9.4 ns). A flow bound on the closing, unmet at placement,
       becomes the worst slack that sets the slow-stage window.
     - medium
     - The closing check judges the two arrivals alone. The clear arcs stay off in every
       repair, and the slow-stage window is taken from the worst slack of the two clocks'
       own path groups.
     - the closing check's fault entry; the flow logs give the slack used
   * - R53
     - Nothing showed that a 40% density screen holds the buffers added after global
       placement, it pushes the east lower mouth below release 1.0's share, and the
       diagnosis's build without the slew bound already ended at 801 tracks.
     - medium
     - The screen was left out until the two other fixes had been built: the block then
       ended 1,019 to 1,123 tracks over. The screen (67%) now shapes global placement only
       and is removed before legalization, which treats it as full and emptied the mouths
       when it was kept; the lower mouths end at 33% and 34% of cell area.
     - the run record's K1 runs, with the mouth's share and buffers per run
   * - R54
     - The 0.6 ns difference between placement and sign-off slacks behind the 2 ns window
       had no source, and the post-route step adds buffers after the mouth is judged.
     - low
     - The plan gives release 1.2's figures (+0.635 ns placed, +0.577 ns signed off) and
       says the endpoint spread was not measured; the run record counts the post-route
       buffers.
     - ``scripts/slow_stages.tcl`` on both sign-off layouts
   * - R55
     - The targets rest on one run of each layout, the router stops at a varying iteration,
       and 6 of the 22 nets that lost their rule crossed no congested gcell.
     - medium
     - The plan names the next attempt, and the record counts GRT-0273 in every routing
       stage of both layouts and reads each net's rule back from the routed database; the
       derivative's routing-stage figure is given beside its stage 9 figure.
     - the run record's K1 table
   * - R56
     - Moving a cluster out of a mouth leaves about 10 um against the 500 um bound.
     - medium
     - The cluster stays in its tile, and the spare check now fails a cell farther than
       500 um from every cluster, a share outside 1% to 2% and a cluster centre in a mouth.
     - the spare check on both routed layouts
   * - R57
     - The list of what leaves main missed the Makefile's ECO names of the build, run and
       routed database, the ECO variables of both sign-off configurations, the tool notes
       and README, and the closing check had neither a make target nor a fault entry.
     - medium
     - The list is complete in the plan; the closing check runs in ``own_checks`` and has
       a fault entry that makes the wire into the synchronizer's clear pin resistive.
     - ``signoff run --release`` of both configurations, with ten fault entries
   * - R58
     - "Every target of release 1.3 holds" included the ECO's own targets, and the closing
       row named the handshake pins rather than the output pins.
     - low
     - The plan excepts the ECO's own targets and names the output pins and the
       parasitics.
     - the run record's table of release 1.3 against release 1.4
   * - R59
     - R27 was handled by a statement alone, with no figure.
     - low
     - R27 stays open with no target, and the run record gives its figure.
     - the run record's derivative table

   * - R60
     - The name fix of the slow-stage repair leaves one pin of the trial derivative at
       1.007 ns and the block's worst near pin at 0.994 ns, since the routed bound of 0.9 ns
       ends near 1.0 ns on sign-off's larger capacitance. No trial with the repeaters had
       the fix when the section was drafted.
     - high
     - The plan states that the bound ends near 1.0 ns at sign-off, that a 0.8 ns bound
       failed on a chain routed after the last check, and that a pin left in the derivative
       stays listed. The block's trial with every fix has none.
     - ``scripts/slow_stages.tcl`` on both sign-off runs; the repair logs, where nets listed
       and violations found now agree
   * - R61
     - Sign-off's slow parasitics are not the flow's extraction times 1.12: sign-off extracts
       its own and writes a unit of 1.12 pF, and its capacitance per net is 1.08 times the
       flow's at the median (1.00 to 1.23). The raw net's coupling share is 42% by the flow's
       extraction and 20% by sign-off's.
     - medium
     - The plan gives both extractions' figures for the raw net and the measured spread, and
       uses the flow's extraction with the 1.12 unit only for the closing path, where it
       read 2.592 ns against sign-off's 2.579 ns on release 1.4.
     - the closing check on both sign-off runs against the trial's figure
   * - R62
     - The block keeps 0.135 ns to the 2.7 ns target. A hold buffer on an output net takes
       about 0.12 ns, the ``_044761_`` branch adds 11 ps to one stage, and ``make signoff``
       judged the closing against 3 ns only.
     - high
     - The closing check in ``make signoff`` fails over 2.7 ns. The closing nets stay free so
       that a hold miss at the port can be repaired; the margin and what can take it are in
       the plan.
     - the closing check in ``make signoff`` of both layouts; its fault entry
   * - R63
     - The layout tool's crosstalk estimate names only the worst net, so a clean closing path
       cannot be read off its messages directly, and single trials flagged other nets in
       the routing stage.
     - high
     - The plan argues from the held nets: a flagged closing net would stay flagged after
       every repair of its stage, so a stage that ends with no flagged net has none on the
       closing path. Stage 10 runs no repair and prints no estimate. The run record gives
       the count before and after each stage's repairs.
     - the stage logs of both release layouts, in the run record's table
   * - R64
     - The 400 um step comes from placement trials. Routed, the chain nets run to 589 um (up
       to 47% detour) and the net that carries the ``_044761_`` branch to 643 um, and 600 um
       was flagged at placement.
     - medium
     - The criterion is the estimate itself in every stage after routing; the run record
       gives each chain net's routed length.
     - the routed lengths from the final DEF and the stage logs
   * - R65
     - Repeaters lower the far end's holding resistance but each passes on a glitch over its
       threshold, the estimate's threshold is not known, and no sign-off check judges
       crosstalk. A low glitch at the synchronizer's clear pins drops both handshake outputs
       for two ``seq_clk`` edges.
     - medium
     - Listed as a residual risk in the plan, the integration notes and the README.
     - not covered: no testbench case forces a glitch on the clear pins
   * - R66
     - Branching from the repeater nearest by straight distance made the derivative's chain
       to ``u_adc_reset`` run back beside the synchronizer's chain for 1,977 um, against the
       plan's one corridor, and groups could be 400 um across.
     - medium
     - A group branches from the tap whose own path round the SRAMs is shortest, and the
       plan states the grouping rule as built.
     - the flow's log of each chain (start, length) in the run record
   * - R67
     - The derivative's routing target of 110 tracks was release 1.4's failed figure with no
       reason, the decap budgets came from release 1.4 where the change request says the
       current netlist, and the path round the SRAMs departs from "along the line".
     - medium
     - The plan names the change request as the source of the 110, explains that release
       1.4's netlist is of the same RTL and gives the trial's ratios, and names the departure
       from the straight line with its reason.
     - ``scripts/switched_capacitance.py`` on both release 1.5 layouts
   * - R68
     - The current-density cause fitted only in part: the bottom rail carries current past
       the strap at 1,503 um and for 330 um and more along the bar.
     - medium
     - The plan gives the rail's profile before and after and the block's figure.
     - the grid current check on both sign-off runs
   * - R69
     - The trial derivative's setup after routing read 0.339 to 0.436 ns in the flow, under
       the +0.5 ns target.
     - medium
     - Judged on the derivative's sign-off run; the trial with every fix read +0.820 ns.
     - sign-off setup of both layouts
   * - R70
     - The held handshake registers and ``stage2_q`` cannot be resized by later repairs of
       ``seq_clk`` paths.
     - low
     - Judged on sign-off setup and hold of ``seq_clk``.
     - sign-off setup and hold of both layouts
   * - R71
     - The README cannot name the commit that it is part of.
     - low
     - A later commit names the release commit.
     - the README against the sign-off run folders
   * - R72
     - The derivative's clock tree, rebuilt under revision D, reads 3.007 ns of insertion
       and 0.717 ns of skew at the slow corner, over the 3.0 and 0.6 ns required; the
       section gives no derivative figure.
     - high
     - The tree builder joined sinks of two table channels and routed round the SRAMs
       between them; each table channel of the derivative is now a clock region with its
       tap at the channel's mouth (2.849 and 0.463 ns in the next trial).
     - ``make check_clock_tree`` on each layout's sign-off run
   * - R73
     - The block's closing reads 2.701 ns, over the 2.7 ns kept: four repair buffers stand
       on the two-pin clear net after the port's synchronizer.
     - high
     - The port's synchronizer, bypass and gate stand beside the port's registers, the
       buffers after the synchronizer come off, one ``sg13g2_buf_16`` drives the two clear
       pins, and the registers on the path drive only the next cell.
     - ``make check_closing`` (2.7 ns) on every layout
   * - R74
     - The lane path ``u_lane_3.exchange[17]`` to ``c2[16]`` and its neighbour read +0.211
       and +0.225 ns at 8.0 ns, short of the grade's +0.25 ns; the section's claim of no
       RTL change rests on synthesis's 0.16 ns.
     - medium
     - The section cites the grade's trial, whose repairs size the cone for 8.0 ns (data
       path 6.566 against 7.130 ns, +0.639 ns at sign-off).
     - sign-off setup of the grade, at least +0.25 ns kept
   * - R75
     - The channel screen's 42 is not the density it leaves: slice 1's channel holds 436
       cells (13%) at global placement in the grade, slice 1's registers stand partly below
       the SRAM, and the grade's worst path is a slice 1 write path.
     - medium
     - The section gives the measured counts and the cost; the figure is kept for its
       global routing (2 and 12 tracks over), and a figure that leaves more cells was not
       tried.
     - global routing's final line and sign-off setup of each layout; no count of channel
       cells is in a check
   * - R76
     - The slew limit's 5% rests on the wrong ratio: sign-off reads slews about 11% above
       the flow's extraction, and only the routed repair's 10% margin keeps sign-off under
       1.2 ns (the derivative's worst, 1.169 ns, by 31 ps).
     - medium
     - The section derives the margin from the measured ratio and states the routed
       repair's 1.08 ns target as part of the rule.
     - sign-off's electrical check at 1.2 ns in both modes of every layout
   * - R77
     - The targets table drops revision C's caps on global routing; the derivative's trial
       ends 179 tracks over against 110.
     - medium
     - The derivative's cap of 110 tracks stays a target, missed and listed.
     - the final line of stage ``9_route_global``, README
   * - R78
     - Shift mode is still set by the reset tree, removal shrinks to +0.29 to +0.42 ns with
       no estimate, and the reset check reads other Liberty views than sign-off and cannot
       see a clear pin hung elsewhere.
     - low
     - The section corrects shift and gives the removal figures; the check reads sign-off's
       views and fails on a clear pin of an ``adc_clk`` register outside the distribution
       (seen failing on nine moved pins).
     - ``make check_reset_tree``; sign-off's hold and removal at the fast corner
   * - R79
     - The east output path is explained by one 155 fF load, but it is set by wire from a
       register of ``u_lane_0`` away from the east edge.
     - low
     - The section describes the path and cites the grade's +1.33 ns.
     - sign-off setup at the slow corner
   * - R80
     - The busiest tap's share is given as 27% (the current density) instead of 28.4%, the
       least tap is not given, and drop and density are read at different powers without
       saying so.
     - low
     - The section gives both shares and the power at which each target is read.
     - ``make check_grid_current`` and sign-off's drop check
   * - R81
     - The decap rule for the rows beside the edge bars is shown by two builds that differ
       in more than that row.
     - low
     - The section cites an exchange of only those 158 decap cells on release 1.5's
       derivative (49.7% to 34.5%).
     - ``make check_grid_current``
   * - R82
     - The section misquotes the end of the 33-buffer chain, claims recovery lost more than
       the period, places release 1.2's 850 buffers in the west mouth, mixes inside and
       outside delays in the budgets, and sets an unused branch buffer.
     - low
     - The text is corrected and the unused setting removed.
     - review only
