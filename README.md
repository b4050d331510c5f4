# Pearlfish-ICAL

Pearlfish-ICAL (`ical_top`) is the offset, gain and timing-skew corrector and blind mismatch
tracker of a four-way time-interleaved 12-bit radar ADC. Each sample-clock cycle it corrects
one sample from each of the four sub-ADCs with an offset, a gain and a second-order Farrow
skew filter, and in the background it estimates the residual mismatch from snapshots of its
own output and folds it into a 128-bin temperature table. It is one flat block in IHP SG13G2
with twelve SRAM macros, in three layouts of one RTL: the block at 117.5 MHz (470 MS/s),
2,180.64 x 1,364.58 um; its compact derivative, the same netlist on 1,944.96 x 1,217.16 um
for chips that carry several of them; and the speed grade `ical_top_125` at 125 MHz
(500 MS/s), a netlist of its own on the block's outline.

| Block | Compact derivative | 125 MHz grade |
|---|---|---|
| ![layout](runs/ical_top.png) | ![compact layout](runs/ical_top-compact.png) | ![125 MHz layout](runs/ical_top-125.png) |

**Status: release 1.7 is commit 7a58b4e. The block, the compact derivative and the 125 MHz
grade are signed off, with every own check passing.** In one clean checkout of 7a58b4e with
an empty build folder, `make signoff`, `make signoff VARIANT=compact` and
`make signoff VARIANT=125` each rebuilt their layout and gave SIGNOFF PASS (30 checks), and
`signoff run --release` of each configuration gave SIGNOFF PASS (31 checks) with all
fourteen fault entries caught; the lock check passed in every run (the run record
"Release 1.7"). Release 1.7 changes the grade alone: after routing, an input pin over
0.85 ns of slew on a setup path near the worst gets a buffer halfway along its wire (the
plan, "Routed buffers in the grade"), which clears release 1.6's slow-stage miss at the
data input of `u_table.u_slice_1.even_q[29]`. The block's and the derivative's routed
netlists and DEFs are release 1.6's, bit for bit. Release 1.6 (c293865) is revision D of
the block and the derivative and added the grade (the plan, "Speed grade 125 MHz"), with
two mends: a chirp start that meets the end of a `TABLE_WRITE`'s interpolation takes the
completed set (commit 33141a0), and the placement gate stops on a single unconstrained
endpoint and on an unclocked register (commit 1f4d5d8). Kept figures that release 1.7
misses, and the causes, are listed under the open items.

| Layout | release | routed netlist `ical_top.v`, SHA-256 | routed DEF `ical_top.def`, SHA-256 |
|---|---|---|---|
| block | 1.6, 1.7 | 837d87a852ef6ca2b28b93f68e4d501c018c1a4386647f5b6d7bf2d9541a3f9f | a09d530d1e80c239b92e5d9f23ddedb11d7c92d32e976d3a0a62eed0ef82bd81 |
| compact derivative | 1.6, 1.7 | 1b9603807dd30b50bda8f390334ea1ddda6a898fd76ff1db170e6e21d25e5ec2 | a200a7f41197d346dfa8d260371f0ddce7b6109745e8f4d79b5e3d2e26daa8a2 |
| 125 MHz grade | 1.7 | 58c788c21e9f7deccc4a9ec09eb3365eadf5b42199f3dcdb2ab689350cf8bc3b | 77aecc32a4c3d5e23cc0e1ba8cc5273fed48d891156f279022b552e3550ff698 |
| 125 MHz grade | 1.6 | 52292dda1ef8d2b1e301dc7bb72a286e4a58101424306de6dd614706e5862cd6 | d539cba2fd394249edf54971134685556bd83f602589e9af279a605308f23d1a |
| block | 1.5 | 563046a29c718dc61706c86c15faf9888e4afd96804265152881ef2d91c23649 | 71e305a9fa716dc65900b48433f116129220c01ddb9423865a021a8e35e9d8bf |
| compact derivative | 1.5 | 3b5b6129e9dfbff8cbd79ac86168a7789464d9a22770ef67dbc01f634c84cd1c | c647d00b44bf57e05fe079f82d7903e7d356e47f9eb1cf70399fa055f8ca7d61 |
| block | 1.4 | 78cd174ad9a97f6040a0a6b6ba18102ea7fd644ad121a321221388e342786040 | 78a2d6507a8c67e09bfd394eb282cc68d248713772265256963601301a8709d5 |
| compact derivative | 1.4 | 07312c5f9f69e1b2d6dcac32908e6188970e06325ad003bae3cb6e49375f270c | 8bd835d28cc4ac02814cf2318b3850c3ac8469e8b0cca6e47e75f746b0a6a4ba |
| block | 1.3 | 04fd0f45074f08b36c096e63570043cd2c997452742dd3f64b4ab420f6bcecb3 | 172f47e787d2dfba0f405dc7521ce78c75f3f849ecfba895acf68962099018cc |
| compact derivative | 1.3 | 50c40c8c7ec6387b987ed3fafed998fedac5ba2d66ac87cdeaa4f25db495875d | e5460a5179f93e09c519e2316d9fe7b480f314d073fab55182cb3b09874c7ad8 |

Every release is built from its own commit, each in a clean checkout:

| Release | Commit | Command |
|---|---|---|
| 1.0 | ef89dd8 | `make signoff` |
| 1.1 | 7c3230b | `make signoff`, and `make signoff VARIANT=compact` for the derivative |
| 1.2 | c636870 | `make signoff`, `make signoff VARIANT=compact` |
| 1.3 | aa2cee2 | `make signoff`, `make signoff VARIANT=compact` (release 1.2's layouts rebuilt, then the ECO, whose files `eco/` keeps) |
| 1.4 | bdb88d1 | `make signoff`, `make signoff VARIANT=compact` |
| 1.5 | b2e0f71 | `make signoff`, `make signoff VARIANT=compact` |
| 1.6 | c293865 | `make signoff`, `make signoff VARIANT=compact`, `make signoff VARIANT=125` |
| 1.7 | 7a58b4e | `make signoff`, `make signoff VARIANT=compact`, `make signoff VARIANT=125` |

The RTL was frozen at commit 91dab21 (the plan, "RTL freeze") and changed twice since: for
R25 at commit 4f59fa0, and at commit 33141a0 so that a chirp start at the end of a
`TABLE_WRITE`'s interpolation takes the completed set. The testbench is the locked one,
whose preload run sweeps a chirp over that end, and the test cases are those of commit
ef89dd8.

## Targets and results

Figures of release 1.7 come from the `make signoff` run of each layout in the clean checkout
of 7a58b4e and the project's checks in the same run (the run record "Release 1.7"), unless
the last column names another source. The routing logs and decap come from the same
checkout. Global routing after placement and the starting utilization come from the same
flow in a copy of the tree at 7a58b4e (stages `9_route_global` and the floorplan check of
the block and the grade), and for the derivative from release 1.6's runs, whose layout
release 1.7 repeats bit for bit.

### Block

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput | 4 samples per cycle, 470 MS/s | 4.0, 470 MS/s | testbench, sustained workload run |
| latency, ADC input to downstream register | at most 13 cycles | 13 | testbench, every run |
| estimate, last capture write to fold | under 3,500 cycles | 2,228 | testbench |
| setup slack, slow corner, 250 ps uncertainty, 5% OCV | at least 0, and +0.5 ns kept | +0.527 ns | sign-off |
| shift-mode setup slack, slow corner | at least release 1.4's +10.341 ns | +13.404 ns, set by the reset distribution | sign-off |
| hold slack, slow and fast corners, 50 ps | at least 0, and +0.1 ns kept at fast | +0.384 ns slow, +0.136 ns fast | sign-off |
| `adc_clk` reset distribution | every clear pin within 3.0 ns of the synchronizer, slow corner | 2.226 ns (`u_table.u_slice_2.even_q[43]`), 162 region stages; recovery there +5.255 ns, worst removal +0.342 ns at fast | project reset-distribution check; timer on sign-off's parasitics |
| slew | at most 1.2 ns in every mode and corner | 1.103 ns worst, both modes | sign-off |
| stages over 1 ns of slew near the worst setup paths | none within 1 ns of the worst, both modes | none | project slow-stage check |
| sample clock insertion delay, all sinks | at most 3.0 ns, 2.9 ns kept | 2.783 ns slow, 1.234 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns, 0.5 ns kept | 0.398 ns slow, 0.205 ns fast | project clock-tree check |
| static IR drop at the peak workload | at most 1.6% per rail, 0.5% kept | VDD 0.34% (4.08 mV), VSS 0.33% (3.93 mV) | sign-off |
| DC current density at 1.25 x peak power | below 70% of the LEF limit, 50% kept | 43.6% (Metal1 VSS rail, 0.436 mA/um) | project current-density check |
| current per tap at the peak workload | at least 5% of its rail | 14.7% to 29.6% | project tap-current view |
| peak-workload power | about 60 mW planned | 39.8 mW | sign-off |
| die area | at most 2,976,000 um2 | 2,975,658 um2 (2,180.64 x 1,364.58 um) | sign-off |
| starting utilization | 52% | 53.6% with spares | floorplan check |
| size | about 31,000 cells | 49,466 | synthesis; see the plan, "Size and branch filter length" |
| spare cells | 1% to 2% of the cell area, every cell within 500 um of a cluster, none in a channel mouth | 56 clusters, 1,232 cells, 1.74%, every cell within 452 um of one, none in a mouth, all unused | project spare check |
| decap | twice each region's switched capacitance | 521 pF in 12,691 cells, 2.24 times 232.5 pF; every region 2.01 (north strip) to 3.81 (table west) | flow and `scripts/switched_capacitance.py` |
| global routing after placement (K1) | every edge free | missed: 1,328 tracks over, 77 edges short of tracks, in slice 1's channel and its mouth and in the die margin west of slice 1 | router's last lines, stage `9_route_global` |
| clock nets losing their rule in routing (GRT-0273) | none | missed: 14 clock nets of the west table column in the routing stage | routing logs |
| line and branch coverage | 90% | 98.3%, 97.1% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off |
| sequencer port closed after `adc_rst_n` falls | within 3 ns (specification), 2.7 ns kept | 2.288 ns, slow corner, sign-off's parasitics | project closing check |
| crosstalk estimate of the layout tool | no net ahead of a set or clear pin flagged after the final routing repair, no closing net flagged from the clock tree on | none in any stage | layout logs |
| DRC, LVS | no marker | clean, clean (DRC with the kit's extra rules) | sign-off |
| scan chains | eight adc_clk chains within 10%, chain 8 no longer | 789 to 790, and 340; no SRAM enabled during shift | project scan-flush simulation |
| hand-off views | models within 2% or 10 ps of the block, closing arcs within 2% or 10 ps of the closing check | largest gap 1.2 ps; closing arcs within 1.1 ps at both corners | project view check |
| hand-off constraints | load with no helper, port slacks within 10 ps of sign-off's | load with no helper, largest gap 4.2 ps | project view check |

### Compact derivative

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput, latency, estimate | as the block | 470 MS/s, 13 cycles, 2,228 cycles | testbench |
| setup slack, slow corner | at least 0, and +0.5 ns kept | +0.590 ns | sign-off |
| shift-mode setup slack, slow corner | at least release 1.4's +10.110 ns | +12.513 ns, set by the reset distribution | sign-off |
| hold slack, slow and fast corners | at least 0, and +0.1 ns kept at fast | +0.387 ns slow, +0.141 ns fast | sign-off |
| `adc_clk` reset distribution | every clear pin within 3.0 ns of the synchronizer, slow corner | 2.078 ns (`u_lane_3.skew_line[118]`), 136 region stages; recovery there +5.402 ns, worst removal +0.259 ns at fast | project reset-distribution check; timer on sign-off's parasitics |
| slew | at most 1.2 ns in every mode and corner | 1.061 ns worst, both modes | sign-off |
| stages over 1 ns of slew near the worst setup paths | none within 1 ns of the worst, both modes | none | project slow-stage check |
| sample clock insertion delay, all sinks | at most 3.0 ns, 2.9 ns kept | missed: 2.931 ns slow (2.9 ns kept), 1.357 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns, 0.5 ns kept | 0.428 ns slow, 0.269 ns fast | project clock-tree check |
| static IR drop at the peak workload | at most 1.6% per rail, 0.5% kept | VDD 0.38% (4.55 mV), VSS 0.33% (3.97 mV) | sign-off |
| DC current density at 1.25 x peak power | below 70% of the LEF limit, 50% kept | 33.4% (Metal1 VDD rail, 0.334 mA/um) | project current-density check |
| current per tap at the peak workload | at least 5% of its rail | 14.0% to 29.0% | project tap-current view |
| peak-workload power | about 60 mW planned | 41.6 mW | sign-off |
| die area | at most 2,380,000 um2 | 2,367,328 um2 (1,944.96 x 1,217.16 um) | sign-off goal |
| starting utilization | 66% | 67.9% with spares | floorplan check |
| size | about 31,000 cells | 49,466 (the block's netlist) | synthesis |
| spare cells | as the block | 51 clusters, 1,122 cells, 1.59%, every cell within 376 um of one, none in a mouth, all unused | project spare check |
| decap | twice each region's switched capacitance | 536 pF in 12,690 cells, 2.20 times 243.3 pF; every region 2.20 to 2.21 | flow and `scripts/switched_capacitance.py` |
| global routing after placement (K1) | at most release 1.4's 110 tracks, every edge free | 50 tracks, every edge free | router's last lines, stage `9_route_global` |
| clock nets losing their rule in routing (GRT-0273) | none | none in any routing stage | routing logs |
| sequencer port closed after `adc_rst_n` falls | within 3 ns (specification), 2.7 ns kept | 2.481 ns, slow corner, sign-off's parasitics | project closing check |
| crosstalk estimate of the layout tool | as the block | none in any stage | layout logs |
| DRC, LVS | no marker | clean, clean (DRC with the kit's extra rules) | sign-off |
| scan chains | as the block | 789 to 790, and 340; no SRAM enabled during shift | project scan-flush simulation |
| hand-off views and constraints | as the block | models: largest gap 2.6 ps, closing arcs within 0.6 ps; constraints load with no helper, port slacks within 5.5 ps | project view check |

### 125 MHz grade

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput, latency, estimate | 4 samples per cycle, 500 MS/s; 13 cycles; under 3,500 cycles | 500 MS/s, 13 cycles, 2,228 cycles | testbench at 8.0 ns |
| setup slack, slow corner | at least 0, and +0.25 ns kept | +0.325 ns | sign-off |
| shift-mode setup slack, slow corner | at least +10.341 ns | +13.349 ns, set by the reset distribution | sign-off |
| hold slack, slow and fast corners | at least 0, and +0.1 ns kept at fast | +0.375 ns slow, +0.141 ns fast | sign-off |
| `adc_clk` reset distribution | every clear pin within 3.0 ns of the synchronizer, slow corner | 2.289 ns (`u_table.u_slice_2.even_q[54]`), 161 region stages; recovery there +4.740 ns, worst removal +0.344 ns at fast | project reset-distribution check; timer on sign-off's parasitics |
| slew | at most 1.2 ns in every mode and corner | 1.097 ns worst, both modes | sign-off |
| stages over 1 ns of slew near the worst setup paths | none within 1 ns of the worst, both modes | none | project slow-stage check |
| sample clock insertion delay, all sinks | at most 3.0 ns, 2.9 ns kept | missed: 2.976 ns slow (2.9 ns kept), 1.349 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns, 0.5 ns kept | 0.438 ns slow, 0.247 ns fast | project clock-tree check |
| static IR drop at the peak workload at 125 MHz | at most 1.6% per rail, 0.5% kept | VDD 0.35% (4.19 mV), VSS 0.34% (4.11 mV) | sign-off |
| DC current density at 1.25 x peak power | below 70% of the LEF limit, 50% kept | 43.7% (Metal1 VDD rail, 0.437 mA/um) | project current-density check |
| current per tap at the peak workload | at least 5% of its rail | 14.3% to 29.1% | project tap-current view |
| peak-workload power at 125 MHz | about 60 mW planned | 42.6 mW | sign-off |
| die area | the block's outline | 2,975,658 um2 (2,180.64 x 1,364.58 um) | sign-off |
| starting utilization | 52% | 53.7% with spares | floorplan check |
| size | about 31,000 cells | 49,864 | synthesis at 8.0 ns |
| spare cells | as the block | 57 clusters, 1,254 cells, 1.77%, every cell within 491 um of one, none in a mouth, all unused | project spare check |
| decap | twice each region's switched capacitance at 125 MHz | 514 pF in 12,527 cells, 2.20 times 234.0 pF; every region 2.16 (table east) to 2.20 (lanes) | flow and `scripts/switched_capacitance.py` |
| global routing after placement (K1) | every edge free | missed: 1,629 tracks over, 256 edges short of tracks, in slice 1's channel and its mouth and in the die margins | router's last lines, stage `9_route_global` |
| clock nets losing their rule in routing (GRT-0273) | none | missed: 23 clock nets, most of the west table column, in the routing stage | routing logs |
| line and branch coverage, mutants | as the block | 98.3%, 97.3%; 28 of 30, 18 of 20 | sign-off |
| sequencer port closed after `adc_rst_n` falls | within 3 ns (specification), 2.7 ns kept | 2.277 ns, slow corner, sign-off's parasitics | project closing check |
| crosstalk estimate of the layout tool | as the block | none in any stage | layout logs |
| DRC, LVS | no marker | clean, clean (DRC with the kit's extra rules) | sign-off |
| scan chains | as the block | 789 to 790, and 340; no SRAM enabled during shift | project scan-flush simulation |
| hand-off views and constraints | as the block | models: largest gap 2.8 ps, closing arcs within 0.9 ps; constraints load with no helper, port slacks within 1.6 ps | project view check |

The run record "Release 1.7" gives the runs of this release and the grade's figures against
release 1.6; the record "Release 1.6" compares the three layouts with release 1.5 figure by
figure and gives the runs and causes of that release; the record "Release 1.5" gives the causes,
trials and crosstalk figures of revision C; the record "Release 1.4" gives the K1 runs; the
record "Release 1.3" gives the ECO's nets, spares and paths, and the record "Release 1.2"
the decap of each region against its switched capacitance. The record "Compact derivative:
outline trials" gives every outline that was tried for the derivative.

## Closed in release 1.7

- The grade's slow-stage check passes in both modes. In release 1.6 the data input of
  `u_table.u_slice_1.even_q[29]` read 1.011 ns of slew at the end of a 2,184 um wire
  that runs round slice 1's odd SRAM from a driver 517 um away; the routing repair judged
  the wire by its Steiner tree and only resized cells on it. In the grade each round of the
  routing repair now gives such a pin a buffer halfway along a path clear of the SRAMs
  (26 buffers), and its worst setup slack is +0.325 ns (release 1.6: +0.322 ns). The same
  buffers on the block cost its worst path some 0.04 ns in a trial, below the +0.5 ns kept,
  so the block and the derivative keep release 1.6's flow and layouts.

## Closed in release 1.6

- A chirp start that meets the end of a `TABLE_WRITE`'s interpolation takes the completed
  set (the interface specification, sections Coefficient swap and Requests that meet). The
  shadow set is ready in the first cycle in which the shadow registers hold it, and the
  lanes compare the shadow set with the active one in the cycle of a swap, so the
  capture's discard decision follows a swap in the cycle after a load. The locked
  testbench's preload run sweeps a chirp over 8 to 48 `adc_clk` cycles after a
  `TABLE_WRITE`'s last word; on release 1.5's RTL the chirp 19 cycles after kept the set
  of the chirp before, and now all 41 pass. The integration notes give chip teams the
  behaviour of releases 1.0 to 1.5.
- The flow's placement gate stops on a single unconstrained endpoint and on an unclocked
  register or latch pin, which it let through before; `make check_gate` shows it failing
  on both, and two fault entries keep it so.
- The 125 MHz speed grade `ical_top_125` has its own synthesis and layout at 8.0 ns on the
  block's outline. Its constraints and design description are written from the block's
  with the period changed, its limits are the locked ones at 8.0 ns and 500 MS/s, and its
  testbench passes at 8.0 ns. The plan's section "Speed grade 125 MHz" was reviewed before
  the layouts (findings R72 to R82).
- The `adc_clk` reset is a designed distribution in every layout: a root beside the
  synchronizer, `sg13g2_buf_16` repeaters at most 400 um apart round the SRAMs to a stage
  in each region of at most 64 clear pins, and `sg13g2_buf_4` below each stage, all held.
  Its latest clear pin is 2.2 to 2.3 ns after the synchronizer (release 1.5: 6.20 ns
  through 33 repair buffers), and shift-mode setup is above release 1.4's in every layout.
- Both modes' constraints set a 1.2 ns slew limit on the design, which sign-off's
  electrical check holds (release 1.5: 396 pins of the block and 1,010 of the derivative
  over 1.2 ns), and the slow-stage check runs in both modes of every layout.
- Decap stays out of the rows beside the edge bars, the closing path carries no repair
  buffers, every input has a buffer beside its pin, the routing repair runs a third round
  where the second leaves a miss, and the decap budgets come from trial layouts, the
  derivative's and the grade's from those of the mended netlist.
- Release 1.3's ECO, whose files had left the tree, is kept under `eco/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ical_top` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its checks and the generator of `tests/cases/` |
| `tests/` | generated test cases, the scan-shift and reset simulations of the routed netlist, and the damaging scripts of the fault entries |
| `constraints/` | SDC for the functional and the scan-shift mode; `grade125/` holds the 125 MHz grade's functional SDC, written by `scripts/speed_grade.py` |
| `designs/` | the 125 MHz grade's design description for sign-off, written by `scripts/speed_grade.py` |
| `flow/` | the layout scripts, one per stage, in OpenROAD's commands |
| `scripts/` | the project's own checks: floorplan and scan targets, spare clusters, clock tree, `adc_clk` reset distribution, grid current, scan flush, hand-off views and constraints, the sequencer port's closing after `adc_rst_n` falls, slow stages near the worst paths; the grid analysis of a placed block; the worst-path listing of a sign-off run; the switched capacitance and decap of each region, which also writes the flow's decap budget; the speed grade's constraints and design description |
| `signoff/` | the sign-off configurations of the block, the compact derivative and the 125 MHz grade, and the locked limits |
| `doc/` | the plan, the interface specification, the design review and the verification plan |
| `runs/` | the run table, the run records, the layout, floorplan and grid pictures and the recorded sign-off figures |
| `tools/` | which tool runs each step, their versions and their own scripts |
| `eco/` | release 1.3's metal-only ECO of release 1.2's layouts: its RTL and testbench patches, scripts, make rules and sign-off configurations, which the present layouts do not need; they run in a checkout of commit aa2cee2, where they stand at their paths, and neither the build nor CI reads them |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT` and the flow platform under
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists, Verilator, Yosys, OpenROAD, KLayout and Python 3 with NumPy, and the machine's
sign-off command, `signoff`, which judges every result.

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, the check that the grade's constraints follow the block's, the sign-off function checks (lock, design, bench, coverage, mutants), the placement gate on its small case, the flow through scan stitching and spare placement, whose global placement stops on an unconstrained endpoint, an unclocked register or a constraint that matches nothing, the floorplan, scan and spare check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design; then the derivative through the same stage with its floorplan, scan and spare check and early sign-off; then the grade's testbench at 8.0 ns, and the grade through the same stage with its checks and early sign-off |
| `make gds` | the routed block and its GDS in `build/ical_top/final/`; with `VARIANT=compact` the derivative in `build/ical_top_compact/final/`, with `VARIANT=125` the grade, synthesized at 8.0 ns, in `build/ical_top_125/final/` |
| `make signoff` | the routed layout, the whole sign-off run of its configuration, then the hand-off views and the project's own checks (clock tree, reset distribution, grid current and taps, scan flush, reset, views, spares, closing, slow stages in both modes); `VARIANT=compact` for the derivative, `VARIANT=125` for the grade |
| `make handoff` | from a sign-off run of the same GDS: GDS, LEF abstract, Liberty and SPEF for the slow and fast corners, netlist, self-contained SDC of both modes and the tap currents in `build/ical_top/handoff/` (`build/ical_top_compact/handoff/` for the derivative, `build/ical_top_125/handoff/` for the grade) |
| `make pictures` | the layout, floorplan and grid pictures in `runs/`, named after the variant |

`.ci/run` installs the system packages it uses and runs `make ci`.

## Closed in release 1.5

- The raw `adc_rst_n` net no longer carries a net that the layout tool's crosstalk estimate
  flags: release 1.4 flagged it at 0.75 to 0.80 of the supply in the block and 0.68 to 0.77
  in the derivative. The estimate follows wire length, so the net now runs through chains
  of `sg13g2_buf_16` repeaters at most 400 um apart on a path round the SRAMs (five in the
  block, six in the derivative), held from later repairs, and the cells from the
  synchronizer to the pins are sized for the closing. The port closes in 2.556 ns (block)
  and 2.278 ns (derivative), within the 2.7 ns kept, and no stage leaves a closing net
  flagged. The estimate is the layout tool's, not sign-off's.
- The slow-stage repair near the worst paths held the bus-bit nets that it listed, because
  it compared the timer's names with the database's: no stage over 1 ns of slew remains
  within 1 ns of the worst setup path in either layout (release 1.4: 33 and 20 pins).
- The hand-off timing models carry the arcs from the fall of `adc_rst_n` to
  `seq_cmd_ready` and `seq_rsp_valid` at both corners (R48), and the view check compares
  them with the closing check (within 0.8 ps and 3.1 ps) and fails on a missing arc.
- Decap budgets come from this netlist, and every region of both layouts holds 2.12 to
  2.22 times its switched capacitance (release 1.4: 1.41 to 2.04).
- The derivative's worst current density is 49.7% of the LEF limit (release 1.4: 50.5%),
  within the 50% kept but only just (see the open items).
- The plan's section "Revision C" was reviewed before the release layouts (findings R60
  to R71), and the release's `make signoff` and `--release` runs were made at the release
  commit.

## Closed in release 1.4

- The sequencer port's reset fix (review finding R25) is in the RTL: `u_adc_seq_reset`
  clears `seq_cmd_ready` and `seq_rsp_valid` through the AND with the `seq_clk` reset, as
  release 1.3's RTL patch had it. Both layouts close the port within 2.7 ns of the fall of
  `adc_rst_n` at the slow corner with sign-off's parasitics (2.579 ns and 2.082 ns), which
  the new closing check times on every final layout. Every spare cell is unused again.
- Review finding K1 is fixed in the block at its cause: the 0.9 ns repair slew bound acts
  only on nets of paths near the worst, no spare cluster stands in a table channel's mouth,
  and a density screen shapes global placement in the two lower mouths. The global router
  ends 499 tracks over after placement (release 1.2: 1,171), 141 of them in the west mouth
  (548), with every edge free, and no clock net loses its rule in any routing stage of
  either layout (22 in release 1.2's block).
- The plan's section "Revision B" was reviewed before layout (findings R49 to R59).
  Release 1.3's derivative, timed with sign-off's parasitics, closes the port in 3.041 ns,
  over the specification (R49); release 1.4 closes it in 2.082 ns.

## Closed in release 1.3

- The sequencer port closes within 3 ns of the fall of `adc_rst_n` (review finding R25):
  a reset synchronizer of `adc_rst_n` on `seq_clk` clears `seq_cmd_ready` and
  `seq_rsp_valid`, as `seq_rst_n`'s does. The specification's reset section gives the
  port closed from the first `seq_clk` edge 3 ns after the fall, and the integration notes
  give each behaviour with its releases.
- The fix is a metal-only ECO on release 1.2's base layers, made of five spares of one
  cluster in each layout, with both registers joined to scan chain 8 (review finding R34).
  Sign-off's `[frozen]` check shows no cell added, removed, moved or resized and only the
  nets whose pins changed routed again (14 and 13, the plan's bound).
- The plan's section on the fix was reviewed before the ECO was scripted (findings R40 to
  R48). The patched testbench fails on release 1.2's RTL and netlists and passes on release
  1.3's.
- Review finding K1 of release 1.2, the block's routing congestion, is diagnosed in the run
  record "Release 1.3": release 1.2's 0.9 ns slew bound and, on top of it, the spares
  added 374 tracks at the mouth of the west table column's lower channel. Release 1.2's
  record and this README gave the figures of an intermediate iteration (1,228 tracks, 236
  edges short of tracks) and 23 clock nets; the router's final line is 1,171 tracks with
  every edge below its tracks, and 22 nets lost their rule, none of them the trunk's
  double-width nets.

## Closed in release 1.2

- Both layouts carry spare cells and decap in their base layers, and the block's repairs
  work to the 0.9 ns slew bound (the run record "Release 1.2").

## Open items

- The mended netlist moved global placement in the block and the grade: slice 1's logic
  stands below its odd SRAM, and part of slice 0's logic in slice 1's channel, whose nets
  cross the channel's mouth (R75: the channel screens hold that channel to a third of
  what the plan meant). Global routing after placement then ends 1,328 tracks over in the
  block and 1,629 in the grade, with 77 and 256 edges short of tracks, where release 1.6's
  flow on release 1.5's RTL ends 1 track over; and 14 (block) and 23 (grade) clock nets
  of the west table column lose their rule in the routing stage. Detailed routing ends
  with no violation, and DRC and LVS are clean. A placement that keeps each slice's logic
  in its own channel was not tried.
- The `adc_clk` insertion reads 2.976 ns in the grade and 2.931 ns in the derivative at the
  slow corner, against the 2.9 ns kept (3.0 ns required); the block reads 2.783 ns. A trial
  with the grade's table channels as clock regions of their own read 2.999 ns and was
  dropped.
- The worst removal at the fast corner is +0.342 ns (block), +0.259 ns (derivative) and
  +0.344 ns (grade), at `u_link.seq_cmd_ready`, and hold repair cannot pad the held reset
  trees.
- The duplicates tool finds the search round the SRAMs of the `adc_clk` reset distribution
  (`flow/reset_tree.tcl`) repeating that of the closing chains; merging them would move
  the closing chains, so both stay.
- The block is 59% over its planned size: the lanes' multiplies and the table slices' fold
  and blend datapaths are larger than estimated. No branch filter length brings it near
  31,000 cells (the plan gives the figures).
- Skew correction near 0.45 of the aggregate rate is limited by the three-cycle window of the
  branch filters (review finding R23): two tones near 0.05 and 0.45 keep images at about
  -25 dBc in the model's closed loop.
- A command word can still pass at the one `seq_clk` edge that comes less than 3 ns after
  `adc_rst_n` falls, and is dropped (review finding R42). Sign-off does not time the
  clear arcs; the project's closing check and the models' closing arcs do, and no
  simulation with delays sweeps the fall.
- The raw `adc_rst_n` chains and the reset distribution lower the estimate of crosstalk at
  every clear pin, but each repeater passes on a glitch that crosses its threshold, the
  estimate's own threshold is not known and no sign-off check judges crosstalk. A low
  glitch at the clear pins of `u_adc_seq_reset` would drop both handshake outputs for two
  `seq_clk` edges (R65). No testbench case forces such a glitch.
- The decap budget is set by area, at 2.2 times each region's switched capacitance, not by
  a droop target, and no dynamic drop analysis was run (review finding R37). Why decap in
  the rows beside the edge bars raised the rail current was not found.
- Four mutants survive the locked testbench: a missing reset that no port can show, the
  suppression of an interpolation when a clear meets a `TABLE_WRITE`'s last write in the
  same cycle, which the ports cannot place, a table grant delayed by one cycle after a
  fold, and lane 3's estimator results loaded in every cycle of lane 3's work, which shows
  only while the specification lets those registers change (the verification plan).
- The hand-off SDCs give one reference pin per clock for both corners, while sign-off takes
  each corner's mean arrival, so their port slacks differ from sign-off's by a few
  picoseconds, within the views' 10 ps (the run record gives each layout's gap).
- About 0.10 mm2 of the derivative's named lane, estimator and snapshot logic sits in the
  north band, among the table slices (review finding R27), as in release 1.3.
