# Pearlfish-ICAL

Pearlfish-ICAL (`ical_top`) is the offset, gain and timing-skew corrector and blind mismatch
tracker of a four-way time-interleaved 12-bit radar ADC. Each 117.5 MHz cycle it corrects one
sample from each of the four sub-ADCs (470 MS/s aggregate) with an offset, a gain and a
second-order Farrow skew filter, and in the background it estimates the residual mismatch
from snapshots of its own output and folds it into a 128-bin temperature table. It is one
flat block in IHP SG13G2 with twelve SRAM macros. One netlist is laid out on two outlines:
the block, 2,180.64 x 1,364.58 um, and its compact derivative, 1,944.96 x 1,217.16 um,
for chips that carry several of them.

| Block | Compact derivative |
|---|---|
| ![layout](runs/ical_top.png) | ![compact layout](runs/ical_top-compact.png) |

**Status: release 1.1, signed off.** Release 1.1 is commit 7c3230b. Its default build is
release 1.0's layout, unchanged: the routed netlist and DEF have the SHA-256 sums
4d1936c130dfa952c6de14b4fe9015272bc379f0695aabb585e96b607aba6359 and
e3eda052381455d8465a559ec841d54ddae92aaa70eb9bcdcaba53752f0adb2f, as release 1.0's. It adds
the compact derivative (`VARIANT=compact`) and hand-off constraints that a chip team can
load without this machine's sign-off helper, for both layouts. From a clean checkout of
7c3230b, `make signoff VARIANT=compact` and `make signoff` each gave SIGNOFF PASS with the
project's own checks passing, and `signoff run --release` gave SIGNOFF PASS for each
layout with all eight fault entries caught (the run record "Release 1.1"). The items that
remain open are listed below.

The RTL is frozen at commit 91dab21 (the plan, "RTL freeze"), and the testbench and its
cases at commit ef89dd8.

## Targets and results

### Block

Figures come from the release runs of commit ef89dd8 (sign-off run 5 and the release run)
and the project's checks on the same layout, unless the last column names another source.
Release 1.1's runs of the same layout gave the same figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput | 4 samples per cycle, 470 MS/s | 4.0, 470 MS/s | testbench, sustained workload run |
| latency, ADC input to downstream register | at most 13 cycles | 13 | testbench, every run |
| estimate, last capture write to fold | under 3,500 cycles | 2,228 | testbench |
| setup slack, slow corner, 250 ps uncertainty, 5% OCV | at least 0 | +0.448 ns | sign-off |
| hold slack, slow and fast corners, 50 ps | at least 0 | +0.362 ns slow, +0.140 ns fast | sign-off |
| sample clock insertion delay, all sinks | at most 3.0 ns | 2.835 ns slow, 1.331 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns | 0.409 ns slow, 0.271 ns fast | project clock-tree check |
| static IR drop at the peak workload | at most 1.6% per rail | VDD 0.32% (3.87 mV), VSS 0.32% (3.84 mV) | sign-off |
| DC current density at 1.25 x peak power | below 70% of the LEF limit | 38% (Metal1 rail) | project current-density check |
| current per tap at the peak workload | at least 5% of its rail | 14.5% to 28.8% | project tap-current view |
| peak-workload power | about 60 mW planned | 39.2 mW | sign-off |
| die area | at most 2,976,000 um2 | 2,975,658 um2 (2,180.64 x 1,364.58 um) | sign-off |
| starting utilization | 52% | 52.7% | CI floorplan check |
| size | about 31,000 cells | 49,407 | synthesis; see the plan, "Size and branch filter length" |
| line and branch coverage | 90% | 98.3%, 96.8% | sign-off |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off |
| DRC, LVS | no marker | clean, clean | sign-off |
| scan chains | eight adc_clk chains within 10%, chain 8 no longer | 789 to 790, and 338; no SRAM enabled during shift | project scan-flush simulation |
| hand-off views | models within 2% or 10 ps of the block | largest gap 1.6 ps | project view check |
| hand-off constraints | load with no helper, port slacks within 10 ps of sign-off's | load with no helper, largest gap 2.5 ps | project view check, release 1.1 |

### Compact derivative

Figures come from release 1.1's runs of the derivative (`make signoff VARIANT=compact` and
the release run) and the project's checks on the same layout.

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput, latency, estimate | as the block | 470 MS/s, 13 cycles, 2,228 cycles | testbench |
| setup slack, slow corner | at least 0 | +0.847 ns (shift +9.682 ns) | sign-off |
| hold slack, slow and fast corners | at least 0 | +0.378 ns slow, +0.141 ns fast | sign-off |
| sample clock insertion delay, all sinks | at most 3.0 ns | 2.794 ns slow, 1.301 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns | 0.440 ns slow, 0.270 ns fast | project clock-tree check |
| static IR drop at the peak workload | at most 1.6% per rail | VDD 0.36% (4.29 mV), VSS 0.32% (3.79 mV) | sign-off |
| DC current density at 1.25 x peak power | below 70% of the LEF limit | 39% (Metal1 rail) | project current-density check |
| current per tap at the peak workload | at least 5% of its rail | 14.1% to 29.3% | project tap-current view |
| peak-workload power | about 60 mW planned | 39.6 mW | sign-off |
| die area | at most 2,380,000 um2 | 2,367,328 um2 (1,944.96 x 1,217.16 um) | sign-off goal |
| starting utilization | 66% | 67.4% | CI floorplan check |
| size | about 31,000 cells | 49,407 (the block's netlist) | synthesis |
| DRC, LVS | no marker | clean, clean | sign-off |
| scan chains | as the block | 789 to 790, and 338; no SRAM enabled during shift | project scan-flush simulation |
| hand-off views and constraints | as the block | models: largest gap 2.6 ps; constraints load with no helper, port slacks within 3.8 ps | project view check |

The run record "Release 1.1" compares the two layouts figure by figure, and the run record
"Compact derivative: outline trials" gives every outline that was tried for the derivative.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ical_top` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its checks and the generator of `tests/cases/` |
| `tests/` | generated test cases, the scan-shift and reset simulations of the routed netlist, and the damaging scripts of the fault entries |
| `constraints/` | SDC for the functional and the scan-shift mode |
| `flow/` | the layout scripts, one per stage, in OpenROAD's commands |
| `scripts/` | the project's own checks: floorplan and scan targets, clock tree, grid current, scan flush, hand-off views and constraints; the grid analysis of a placed block; the worst-path and slow-stage listings of a sign-off run |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the verification plan |
| `runs/` | the run table, the run records, the layout, floorplan and grid pictures and the recorded sign-off figures |
| `tools/` | which tool runs each step, their versions and their own scripts |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT` and the flow platform under
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists, Verilator, Yosys, OpenROAD, KLayout and Python 3 with NumPy, and the machine's
sign-off command, `signoff`, which judges every result.

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through scan stitching, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design; then the derivative through scan stitching with its floorplan and scan check and early sign-off |
| `make gds` | the routed block and its GDS in `build/ical_top/final/`; with `VARIANT=compact`, the derivative in `build/ical_top_compact/final/` |
| `make signoff` | the layout, the whole sign-off run, then the hand-off views and the project's own checks; `VARIANT=compact` for the derivative |
| `make handoff` | from a sign-off run of the same GDS: GDS, LEF abstract, Liberty and SPEF for the slow and fast corners, netlist, self-contained SDC of both modes and the tap currents in `build/ical_top/handoff/` (`build/ical_top_compact/handoff/` for the derivative) |
| `make pictures` | the layout, floorplan and grid pictures in `runs/`, named after the variant |

`.ci/run` installs the system packages it uses and runs `make ci`.

## Closed in release 1.1

- The compact derivative meets its die-area goal (2,367,328 of 2,380,000 um2) and every
  target of the requirements, with 190 um table channels, the snapshot row moved clear of
  the supply taps and a 0.9 ns slew bound in the flow's repairs (the plan, "Compact
  derivative").
- The hand-off SDCs of both layouts are self-contained: every port delay counts from a
  named register clock pin, and nothing is sourced. The views check loads them with no
  helper and fails on a copy that still sources it.
- The derivative's five worst setup paths of each clock have no stage with over 1 ns of
  input slew, and no pin over 1 ns lies on a setup path within 1 ns of the worst.

## Open items

- The block is 59% over its planned size: the lanes' multiplies and the table slices' fold
  and blend datapaths are larger than estimated. No branch filter length brings it near
  31,000 cells (the plan gives the figures).
- Skew correction near 0.45 of the aggregate rate is limited by the three-cycle window of the
  branch filters (review finding R23): two tones near 0.05 and 0.45 keep images at about
  -25 dBc in the model's closed loop.
- After `adc_rst_n` falls, the sequencer port can still take words at the first four
  `seq_clk` edges and drops them (review finding R25). This is open against the
  requirement that no port accepts a transfer while the logic behind it is in reset,
  because closing the port at once would change a synchronous output asynchronously.
- Three mutants survive: a missing reset that no port can show, the suppression of an
  interpolation when a clear meets a `TABLE_WRITE`'s last write in the same cycle, which the
  ports cannot place, and a table grant delayed by one cycle after a fold
  (the verification plan).
- The hand-off SDCs give one reference pin per clock for both corners, while sign-off takes
  each corner's mean arrival, so their port slacks differ from sign-off's by up to 3.8 ps
  (within the views' 10 ps).
- Release 1.0's layout keeps its stages with over 1 ns of input slew near the worst paths
  (188 pins within 1 ns of the worst slack at the slow corner), since it must stay byte for
  byte as released. Its setup slack is +0.448 ns.
- About 0.10 mm2 of the derivative's lane, estimator and snapshot logic sits in the north
  band, among the table slices (review finding R27). Sign-off timing covers its longer
  nets, and no check of its own bounds them.
- The derivative's plan section was reviewed after its outline trials and after the chosen
  outline had been routed once, not before any layout of it.
