Runs
====

Each row is one run of the flow and the checks that judged it. Slack is at the slow corner
(setup) and the worst corner (hold), in ns. Overflow is the global router's at the stage
named. DRC counts the kit deck's markers in the sign-off run. Area is the cell area without
macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - placement-1
     - c437ceb
     - global route after placement, ideal clocks
     - -0.306
     - -1.43
     - -0.369 (before the tree)
     - not recorded
     - not run
     - 862,070
   * - placement-2
     - 91dab21
     - global route after placement, ideal clocks
     - +0.207
     - 0
     - not recorded
     - 845
     - not run
     - not recorded
   * - signoff-1
     - 71e3bcd
     - GDS, whole sign-off run
     - -0.149
     - -0.297
     - +0.055
     - 0 after detailed routing
     - 5
     - 928,800
   * - routed-2
     - 06768c3
     - GDS, sign-off timing, clock and electrical checks
     - +0.234
     - 0
     - +0.038
     - 0 after detailed routing
     - not run
     - 959,657
   * - signoff-2
     - d82cefa
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.515
     - 0
     - +0.123
     - 0 after detailed routing
     - 0
     - 960,674
   * - signoff-3
     - 579bed1
     - make signoff from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.515
     - 0
     - +0.123
     - 0 after detailed routing
     - 0
     - 960,674
   * - placement-3
     - e78599d
     - placement with the Metal5 edge bars, grid analysis only
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - signoff-4
     - e392cd7
     - make signoff from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.448
     - 0
     - +0.140
     - 0 after detailed routing
     - 0
     - 962,480
   * - signoff-5
     - ef89dd8
     - make signoff from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.448
     - 0
     - +0.140
     - 0 after detailed routing
     - 0
     - 962,480
   * - release-1.0
     - ef89dd8
     - signoff run --release after signoff-5, SIGNOFF PASS
     - +0.448
     - 0
     - +0.140
     - 0 after detailed routing
     - 0
     - 962,480
   * - compact outline trials
     - uncommitted, on 2d77f7d
     - global route after placement, ideal clocks; the outlines of the outline trials record, 53% to 66%
     - -4.923 to +0.323
     - not recorded
     - not recorded
     - 3 to 9,564
     - not run
     - not recorded
   * - 66c190
     - uncommitted, on 2d77f7d
     - routed in the flow, 190 um channels
     - +0.402 (flow)
     - not recorded
     - +0.140 (flow)
     - 164 at global route; 92 router markers at two taps
     - not run
     - not recorded
   * - compact-first
     - uncommitted, on 2d77f7d
     - GDS, whole sign-off run: all checks but record pass; own checks pass
     - +0.815
     - 0
     - +0.139
     - 3 at global route; 0 after detailed routing
     - 0
     - 960,300
   * - compact-record
     - layout of 35c0c3f
     - sign-off run with --record, size to routing and goals
     - +0.847
     - 0
     - +0.141
     - 53 at global route; 0 after detailed routing
     - not run
     - 981,625
   * - compact-sign-off, 35c0c3f
     - 35c0c3f
     - make signoff VARIANT=compact from a clean checkout, record fails
     - +0.847
     - 0
     - +0.141
     - 0 after detailed routing
     - 0
     - 981,625
   * - compact-release, 1c140d6
     - 1c140d6
     - make signoff VARIANT=compact passes; release run fails on three view faults
     - +0.847
     - 0
     - +0.141
     - 0 after detailed routing
     - 0
     - 981,625
   * - compact-sign-off-1.1
     - 7c3230b
     - make signoff VARIANT=compact from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.847
     - 0
     - +0.141
     - 0 after detailed routing
     - 0
     - 981,625
   * - compact-release-1.1
     - 7c3230b
     - signoff run --release of the derivative, SIGNOFF PASS, eight faults caught
     - +0.847
     - 0
     - +0.141
     - 0 after detailed routing
     - 0
     - 981,625
   * - signoff-6
     - 7c3230b
     - make signoff from a clean checkout, SIGNOFF PASS, own checks pass, layout equal to release 1.0's
     - +0.448
     - 0
     - +0.140
     - 0 after detailed routing
     - 0
     - 962,480
   * - release-1.1
     - 7c3230b
     - signoff run --release of the block, SIGNOFF PASS, eight faults caught
     - +0.448
     - 0
     - +0.140
     - 0 after detailed routing
     - 0
     - 962,480
   * - spares-placed, derivative
     - e373249
     - global route after placement, ideal clocks, with spares
     - +0.755
     - 0
     - -0.628 (before the tree)
     - 41 at global route
     - not run
     - 1,008,162 after routing
   * - spares-placed, block
     - e373249
     - global route after placement, ideal clocks, with spares
     - +0.435
     - 0
     - -0.595 (before the tree)
     - 1,228 at global route, 236 edges short
     - not run
     - 1,001,772 after routing
   * - compact-1.2-first
     - e373249
     - whole sign-off of the derivative with spares and decap, SIGNOFF PASS; own clock-tree check fails (3.100 ns insertion, 0.704 ns skew)
     - +0.553
     - 0
     - +0.127
     - 0 after detailed routing
     - 0
     - 1,008,162
   * - compact-1.2-balanced
     - c429f26
     - sign-off timing, power, drop and routing of the derivative balanced on global routes; clock-tree check passes
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - not run
     - 997,802
   * - block-1.2
     - c429f26
     - sign-off timing, power, drop and routing of the block with spares and decap; clock-tree check passes
     - +0.577
     - 0
     - +0.128
     - 0 after detailed routing
     - not run
     - 1,001,772
   * - compact-sign-off-1.2
     - c636870
     - make signoff VARIANT=compact from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - compact-release-1.2
     - c636870
     - signoff run --release of the derivative, SIGNOFF PASS, nine faults caught
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - signoff-7
     - c636870
     - make signoff from a clean checkout, SIGNOFF PASS, own checks pass
     - +0.577
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - release-1.2
     - c636870
     - signoff run --release of the block, SIGNOFF PASS, nine faults caught
     - +0.577
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - eco-block-1
     - a0e2fb4
     - the block's ECO, whole sign-off run with --record: SIGNOFF FAIL on gatesim alone (the testbench patch's sampling from an all-ones start); every other check passed, [frozen] 0 cells changed and 14 nets
     - +0.595
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - eco-compact-1
     - 8ee51fb
     - the derivative's ECO, whole sign-off run with --record: SIGNOFF PASS; own checks pass
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - signoff-8
     - 2c61cb3
     - make signoff of the block's ECO from a clean checkout: SIGNOFF PASS, 31 checks; own checks pass
     - +0.595
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - compact-signoff-3
     - 2c61cb3
     - make signoff VARIANT=compact of the derivative's ECO from the same checkout: SIGNOFF PASS, 31 checks; own checks pass
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - release-1.3-a
     - 2c61cb3
     - signoff run --release of the block's ECO: SIGNOFF FAIL on three fault entries whose clean copies lacked the views check's timing tables
     - +0.595
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - release-1.3
     - aa2cee2
     - signoff run --release of the block's ECO: SIGNOFF PASS, 32 checks, nine faults caught
     - +0.595
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - compact-release-1.3
     - aa2cee2
     - signoff run --release of the derivative's ECO: SIGNOFF PASS, 32 checks, nine faults caught
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - signoff-9
     - aa2cee2
     - make signoff of the block's ECO, the same checkout: SIGNOFF PASS, 31 checks; own checks pass
     - +0.595
     - 0
     - +0.128
     - 0 after detailed routing
     - 0
     - 1,001,772
   * - compact-signoff-4
     - aa2cee2
     - make signoff VARIANT=compact of the derivative's ECO, the same checkout: SIGNOFF PASS, 31 checks; own checks pass
     - +0.663
     - 0
     - +0.142
     - 0 after detailed routing
     - 0
     - 997,802
   * - k1-final
     - 4dac1c9
     - make gds of the block in the working tree, revision B (the run record "Release 1.4" gives the K1 runs before it)
     - +0.719 (flow's extraction)
     - 0
     - +0.145 (flow's extraction)
     - 499 after placement, 0 after detailed routing
     - not run
     - 991,735
   * - signoff-10
     - 4dac1c9
     - make signoff of the block in a clean checkout: SIGNOFF PASS, 30 checks; own checks pass
     - +0.784
     - 0
     - +0.141
     - 499 after placement, 0 after detailed routing
     - 0
     - 991,735
   * - compact-signoff-5
     - 4dac1c9
     - make signoff VARIANT=compact in the same checkout: SIGNOFF PASS, 30 checks; own checks pass
     - +0.577
     - 0
     - +0.143
     - 110 after placement, 0 after detailed routing
     - 0
     - 986,669
   * - release-1.4
     - 4dac1c9
     - signoff run --release of the block, the same checkout: SIGNOFF PASS, 31 checks, ten faults caught
     - +0.784
     - 0
     - +0.141
     - 499 after placement, 0 after detailed routing
     - 0
     - 991,735
   * - compact-release-1.4-a
     - 4dac1c9
     - signoff run --release of the derivative, the same checkout: SIGNOFF FAIL on the closing fault entry, whose damage missed sign-off's parasitics
     - +0.577
     - 0
     - +0.143
     - 110 after placement, 0 after detailed routing
     - 0
     - 986,669
   * - release-1.4-b
     - bdb88d1
     - signoff run --release of the block, the same checkout and build: SIGNOFF PASS, 31 checks, ten faults caught
     - +0.784
     - 0
     - +0.141
     - 499 after placement, 0 after detailed routing
     - 0
     - 991,735
   * - compact-release-1.4
     - bdb88d1
     - signoff run --release of the derivative, the same checkout and build: SIGNOFF PASS, 31 checks, ten faults caught
     - +0.577
     - 0
     - +0.143
     - 110 after placement, 0 after detailed routing
     - 0
     - 986,669
   * - trial-c6
     - working tree of b2e0f71
     - make placed gds of both layouts in the working tree, revision C (the run record "Release 1.5" gives runs 1 to 6)
     - +0.751 / +0.753 (flow's extraction, block / derivative)
     - 0
     - +0.143 / +0.144 (flow's extraction)
     - 487 (10 edges short) / 168 after placement, 0 after detailed routing
     - not run
     - 983,604 / 984,308
   * - signoff-11
     - b2e0f71
     - make signoff of the block in a clean checkout: SIGNOFF PASS, 30 checks; own checks pass
     - +0.721
     - 0
     - +0.140
     - 487 after placement, 0 after detailed routing
     - 0
     - 983,604
   * - compact-signoff-6
     - b2e0f71
     - make signoff VARIANT=compact in the same checkout: SIGNOFF PASS, 30 checks; own checks pass
     - +0.595
     - 0
     - +0.143
     - 168 after placement, 0 after detailed routing
     - 0
     - 984,308
   * - release-1.5
     - b2e0f71
     - signoff run --release of the block, the same checkout and build: SIGNOFF PASS, 31 checks, eleven faults caught
     - +0.721
     - 0
     - +0.140
     - 487 after placement, 0 after detailed routing
     - 0
     - 983,604
   * - compact-release-1.5
     - b2e0f71
     - signoff run --release of the derivative, the same checkout and build: SIGNOFF PASS, 31 checks, eleven faults caught
     - +0.595
     - 0
     - +0.143
     - 168 after placement, 0 after detailed routing
     - 0
     - 984,308
   * - grade-gr-1
     - working tree after 1abc1e6
     - 125 MHz grade, global route after placement, before the channel screens
     - not recorded
     - not recorded
     - not recorded
     - 2,786 on 1,006 short edges
     - not run
     - not recorded
   * - trial-d-block
     - working tree of b9e0c14
     - block, routed; sign-off slack, electrical, clocks, power, drop, routing (``--only``)
     - +0.903
     - 0
     - +0.141
     - 12 after placement
     - not run
     - 1,011,947
   * - trial-d-compact
     - working tree of b9e0c14
     - derivative, routed; the same subset
     - +0.667
     - 0
     - +0.141
     - 179 after placement
     - not run
     - 1,012,239
   * - trial-d-125
     - working tree of b9e0c14
     - 125 MHz grade, routed; the same subset, at 8.0 ns
     - +0.771
     - 0
     - +0.140
     - 2 after placement
     - not run
     - 1,013,400
   * - signoff-125-1
     - 5b2a118
     - make signoff VARIANT=125 in a clean checkout: SIGNOFF FAIL on slack and record
     - +0.730
     - 0
     - -0.030 (fast, an SRAM input)
     - not recorded
     - 0
     - 1,014,800 (as the run rounds it)
   * - signoff-125-2
     - 1d3fd7d
     - make signoff VARIANT=125 in a clean checkout: SIGNOFF PASS, 29 checks; the reset-distribution check failed, and passed at d7671d1
     - +0.731
     - 0
     - +0.131
     - not recorded
     - 0
     - 1,014,954
   * - trial-e
     - working tree of 1f4d5d8
     - block, routed, with the mended RTL; sign-off subset (bench, size, placement, routing, power, ir, slack, clocks, electrical, constrained, exceptions, goals), each a pass
     - +0.527
     - 0
     - +0.136
     - 1,328 after placement, 77 edges short
     - not run
     - 1,013,948
   * - trial-e-compact
     - working tree of 1f4d5d8
     - derivative, routed; the same subset, each a pass; north strip decap 1.92 times
     - +0.589
     - 0
     - +0.140
     - 50 after placement
     - not run
     - 1,015,180
   * - trial-e-125
     - working tree of 1f4d5d8
     - 125 MHz grade, routed; the same subset at 8.0 ns, each a pass; east table column decap 1.42 times
     - +0.346
     - 0
     - +0.141
     - 1,629 after placement, 256 edges short
     - not run
     - 1,014,211
   * - gr-old-rtl
     - working tree of c293865 with the RTL and testbench of f59be8b
     - block, global route after placement
     - not recorded
     - not recorded
     - not recorded
     - 1 after placement, every edge free
     - not run
     - not recorded
   * - routed-bound-0.85
     - working tree of c293865 with the routed slow-stage bound at 0.85 ns and a further round while a slow stage remains
     - 125 MHz grade, routed: the same slow stage left after every round; dropped
     - +0.459 (the flow's extraction)
     - 0
     - +0.140 (the flow's extraction)
     - not recorded
     - not run
     - not recorded
   * - signoff-125-1.6
     - c293865
     - make signoff VARIANT=125 in a clean checkout: SIGNOFF PASS, 30 checks; every own check passes but the slow-stage check in the functional mode
     - +0.322
     - 0
     - +0.141
     - 1,629 after placement, 0 after detailed routing
     - 0
     - 1,014,139
   * - signoff-1.6
     - c293865
     - make signoff in the same checkout: SIGNOFF PASS, 30 checks, every own check passing
     - +0.527
     - 0
     - +0.136
     - 1,328 after placement, 0 after detailed routing
     - 0
     - 1,013,948
   * - compact-signoff-1.6
     - c293865
     - make signoff VARIANT=compact in the same checkout: SIGNOFF PASS, 30 checks, every own check passing
     - +0.590
     - 0
     - +0.141
     - 50 after placement, 0 after detailed routing
     - 0
     - 1,015,162
   * - release-125-1.6
     - c293865
     - signoff run --release of the grade, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.322
     - 0
     - +0.141
     - 1,629 after placement, 0 after detailed routing
     - 0
     - 1,014,139
   * - release-1.6
     - c293865
     - signoff run --release of the block, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.527
     - 0
     - +0.136
     - 1,328 after placement, 0 after detailed routing
     - 0
     - 1,013,948
   * - compact-release-1.6
     - c293865
     - signoff run --release of the derivative, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.590
     - 0
     - +0.141
     - 50 after placement, 0 after detailed routing
     - 0
     - 1,015,162
   * - trial-f-125-l
     - a copy of the tree at aacd57a with routed buffers on in every layout, each halfway along an L-shaped path
     - 125 MHz grade, routed: 24, 4 and 5 buffers in three rounds, chains on the same nets; stopped before sign-off
     - +0.395 (the flow's extraction)
     - 0
     - +0.140 (the flow's extraction)
     - not recorded
     - not run
     - not recorded
   * - trial-f-125
     - a copy of the tree at aacd57a with routed buffers on in every layout, each halfway along a path clear of the SRAMs
     - 125 MHz grade, routed: 26 buffers; sign-off's slack and electrical checks, each a pass; the slow-stage check passes in both modes (with release 1.6's hand-off constraints)
     - +0.325
     - 0
     - +0.141
     - not recorded
     - not run
     - not recorded
   * - trial-f-block
     - the same copy
     - block, routed: 23 buffers; sign-off's slack and electrical checks, each a pass; setup under the +0.5 ns kept, on slice 2's write path
     - +0.488
     - 0
     - +0.136
     - not recorded
     - not run
     - not recorded
   * - trial-f-compact
     - the same copy
     - derivative, routed: 5 buffers; sign-off's slack and electrical checks, each a pass
     - +0.584
     - 0
     - +0.141
     - not recorded
     - not run
     - not recorded
   * - signoff-125-1.7
     - 7a58b4e
     - make signoff VARIANT=125 in a clean checkout: SIGNOFF PASS, 30 checks, every own check passing
     - +0.325
     - 0
     - +0.141
     - 1,629 after placement, 0 after detailed routing
     - 0
     - 1,015,355
   * - signoff-1.7
     - 7a58b4e
     - make signoff in the same checkout: SIGNOFF PASS, 30 checks, every own check passing; release 1.6's layout, bit for bit
     - +0.527
     - 0
     - +0.136
     - 1,328 after placement, 0 after detailed routing
     - 0
     - 1,013,948
   * - compact-signoff-1.7
     - 7a58b4e
     - make signoff VARIANT=compact in the same checkout: SIGNOFF PASS, 30 checks, every own check passing; release 1.6's layout, bit for bit
     - +0.590
     - 0
     - +0.141
     - 50 after placement, 0 after detailed routing
     - 0
     - 1,015,162
   * - release-125-1.7
     - 7a58b4e
     - signoff run --release of the grade, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.325
     - 0
     - +0.141
     - 1,629 after placement, 0 after detailed routing
     - 0
     - 1,015,355
   * - release-1.7
     - 7a58b4e
     - signoff run --release of the block, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.527
     - 0
     - +0.136
     - 1,328 after placement, 0 after detailed routing
     - 0
     - 1,013,948
   * - compact-release-1.7
     - 7a58b4e
     - signoff run --release of the derivative, the same checkout and build: SIGNOFF PASS, 31 checks, fourteen faults caught
     - +0.590
     - 0
     - +0.141
     - 50 after placement, 0 after detailed routing
     - 0
     - 1,015,162
