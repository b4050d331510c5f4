# Pearlfish-ICAL

Pearlfish-ICAL (`ical_top`) is the offset, gain and timing-skew corrector and blind mismatch
tracker of a four-way time-interleaved 12-bit radar ADC. Each 117.5 MHz cycle it corrects one
sample from each of the four sub-ADCs (470 MS/s aggregate) with an offset, a gain and a
second-order Farrow skew filter, and in the background it estimates the residual mismatch
from snapshots of its own output and folds it into a 128-bin temperature table. It is one
flat block in IHP SG13G2 with twelve SRAM macros, 2,180.64 x 1,364.58 um.

![layout](runs/ical_top.png)

**Status: signed off.** `make signoff` from a clean checkout of commit 579bed1 gave SIGNOFF
PASS, and the project's own checks passed on the same layout (`runs/signoff-3.rst`). The
weak points that remain are listed under "Open items".

The RTL is frozen at commit 91dab21 (the plan, "RTL freeze").

## Targets and results

Figures come from sign-off run 3 and the project's checks on the same layout, unless the last
column names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| throughput | 4 samples per cycle, 470 MS/s | 4.0, 470 MS/s | testbench, sustained workload run |
| latency, ADC input to downstream register | at most 13 cycles | 13 | testbench, every run |
| estimate, last capture write to fold | under 3,500 cycles | 2,228 | testbench |
| setup slack, slow corner, 250 ps uncertainty, 5% OCV | at least 0 | +0.515 ns | sign-off run 3 |
| hold slack, slow and fast corners, 50 ps | at least 0 | +0.373 ns slow, +0.123 ns fast | sign-off run 3 |
| sample clock insertion delay, all sinks | at most 3.0 ns | 2.765 ns slow, 1.262 ns fast | project clock-tree check |
| sample clock skew, all sinks | at most 0.6 ns | 0.364 ns slow, 0.214 ns fast | project clock-tree check |
| static IR drop at the peak workload | at most 1.6% per rail | VDD 0.35%, VSS 1.53% | sign-off run 3 |
| DC current density at 1.25 x peak power | below 70% of the LEF limit | 49% (Metal1 rail) | project current-density check |
| peak-workload power | about 60 mW planned | 38.8 mW | sign-off run 3 |
| starting utilization | 52% | 52.7% | CI floorplan check |
| size | about 31,000 cells | 49,407 | synthesis; see the plan, "Size and branch filter length" |
| line and branch coverage | 90% | 98.3%, 96.8% | sign-off run 3 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off run 3 |
| DRC, LVS | no marker | clean, clean | sign-off run 3 |
| scan chains | eight adc_clk chains within 10%, chain 8 no longer | 789 to 790, and 338 | project scan-flush simulation |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ical_top` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its checks and the generator of `tests/cases/` |
| `tests/` | generated test cases, and the scan-shift and reset simulations of the routed netlist |
| `constraints/` | SDC for the functional and the scan-shift mode |
| `flow/` | the layout scripts, one per stage, in OpenROAD's commands |
| `scripts/` | the project's own checks: floorplan and scan targets, clock tree, grid current, scan flush |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the verification plan |
| `runs/` | the run table, the run records and the layout picture |
| `tools/` | which tool runs each step, their versions and their own scripts |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT` and the flow platform under
`$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists, Verilator, Yosys, OpenROAD, KLayout and Python 3 with NumPy, and the machine's
sign-off command, `signoff`, which judges every result.

| Command | Result |
|---|---|
| `make ci` | the test command: model checks, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through scan stitching, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make gds` | the routed block and its GDS in `build/ical_top/final/` |
| `make handoff` | GDS, LEF abstract, Liberty for the slow and fast corners, netlist, SPEF and SDC in `build/ical_top/handoff/` |
| `make signoff` | the whole sign-off run, then the project's own checks |

`.ci/run` installs the system packages it uses and runs `make ci`.

## Open items

- The block is 59% over its planned size: the lanes' multiplies and the table slices' fold
  and blend datapaths are larger than estimated. No branch filter length brings it near
  31,000 cells (the plan gives the figures).
- Skew correction near 0.45 of the aggregate rate is limited by the three-cycle window of the
  branch filters (review finding R23): two tones near 0.05 and 0.45 keep images at about
  -25 dBc in the model's closed loop.
- The VSS grid keeps only 0.07 points of drop margin at the peak workload, and most of its
  current enters through one tap (`runs/signoff-2.rst`).
- Three mutants survive: the SRAMs' disable during scan shift, which no functional test
  raises, and the suppression of an interpolation after a `seq_clk` reset cuts a preload
  (`doc/verification.rst`).
- `scan_out[8]` is unknown after reset until the first shift, because chain 8 ends on a
  response FIFO word, which has no reset.
