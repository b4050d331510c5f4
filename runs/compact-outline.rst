Compact derivative: outline trials
==================================

The compact derivative must fit a die of at most 2,380,000 um2, which at 1.6:1 and the
block's die margins means 66% starting utilization. Each outline below was taken from the
frozen netlist through the floorplan, pins, scan swap, grid, global placement, scan
stitching, detailed placement and global routing, and judged there: no global-route
overflow (every crowded edge keeps free tracks) and a worst setup slack at the slow corner
of at least -0.426 ns (5% of the period) with scan, clock gates, OCV and uncertainty in and
ideal clocks. The congestion report and the floorplan were read for each.

All trials ran on the block's flow with only the settings named changed, on uncommitted
trees on top of commit 2d77f7d. Overflow is the router's last overflow line, in tracks.

Trials with the block's 100 um table channel
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Utilization, die
     - Change from the block's settings
     - Setup WNS (ns)
     - Overflow
     - Verdict
   * - compact-1
     - 66%, 2,367,328 um2
     - placement density 0.60
     - -1.040
     - 8,824, 5.6% of the die over capacity
     - fails
   * - compact-2
     - 66%
     - density 0.70
     - +0.010
     - 4,939
     - fails
   * - compact-3
     - 66%
     - density 0.70, each slice fenced to its column (exclusive regions)
     - -0.671
     - 9,564, 9.2%
     - fails
   * - 66a
     - 66%
     - density 0.70, layer adjustments 0.15, 0.15, 0, 0.05 on Metal2 to Metal5
     - -0.171
     - 3,375, 5.8%
     - fails
   * - 66c
     - 66%
     - density 0.70, snapshot row centred
     - -0.801
     - 3,853, 6.7%
     - fails
   * - 66k
     - 66%
     - density 0.70, 150 um placement blockages at each channel mouth
     - -4.036
     - 5,218, 8.5%
     - fails
   * - 62, 60
     - 62% (2,507,365 um2), 60% (2,593,171 um2)
     - density 0.70
     - -0.808, -0.578
     - 4,106, 3,335
     - fail
   * - 60a, 60c, 60k
     - 60%
     - as 66a, 66c, 66k
     - -0.429, -1.082, -0.385
     - 2,293, 3,107, 2,846
     - fail
   * - 58, 56
     - 58% (2,675,082 um2), 56% (2,768,107 um2)
     - density 0.60 or 0.70, with and without the layer adjustments
     - -1.06 to -1.43
     - 2,467 to 3,922
     - fail
   * - 54, 54a
     - 54% (2,865,300 um2)
     - stock; layer adjustments as 66a
     - -0.113, not read
     - 3.6% of the die over capacity; 582
     - fail
   * - 53
     - 53%
     - stock
     - -3.202
     - 4,087
     - fails

In every one of these the tightest edges lay at the mouth of the lower west channel
(x = 700 to 800 um) and along the middle strip. No upright layer crosses a table SRAM, so
every net between the north band and the rest of the core passes there. The picture of
compact-2 shows part of each slice placed outside its channel, in the strip.

Trials with a wider table channel
---------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Utilization
     - Channel (um)
     - Setup WNS (ns)
     - Overflow
     - Verdict
   * - 54c
     - 54%
     - 130
     - -1.205
     - 287, free tracks on every edge but one
     - fails on timing
   * - 56c130
     - 56%
     - 130
     - -0.143
     - 1,794
     - fails
   * - 56c150
     - 56%
     - 150
     - -1.263
     - 824, all with free tracks
     - fails on timing
   * - 58c130
     - 58%
     - 130
     - +0.323
     - 3,251
     - fails
   * - 60c130, 60c160
     - 60%
     - 130, 160
     - +0.295, -2.323
     - 3,683, 1,637
     - fail
   * - 62c170
     - 62%
     - 170
     - -2.808
     - 1,326
     - fails
   * - 66c130, 66c160
     - 66%
     - 130, 160
     - -0.482, -4.923
     - 5,969, 2,577
     - fail
   * - 66c190
     - 66%
     - 190
     - -0.700
     - 164, all with free tracks
     - fails on timing; routed to see the grid
   * - 66c210
     - 66%
     - 210
     - -1.806
     - 194, all with free tracks
     - fails on timing
   * - compact-first
     - 66%, 2,367,328 um2
     - 190, snapshot row clear of the taps
     - -0.007
     - 3, all with free tracks
     - passes
   * - compact
     - 66%, 2,367,328 um2
     - as compact-first, and a repair slew bound of 0.9 ns
     - +0.697
     - 53, all with free tracks
     - passes

The failing slacks of the wider channels come from a few nets each. In 54c the worst path
ends at ``u_lane_0.gain_product_low[19]``, whose driver (an ``sg13g2_xor2_1``) was placed
in the lower west channel, 83 um above its flop, with the SRAM between them. The route goes
round the column's end and loads the cell with 321 fF (2.92 ns). 56c150 shows the same on
``u_lane_0.gain_product_high[24]`` (an ``sg13g2_a22oi_1`` at 348 fF). The detailed
placement repair sizes these nets by their estimated length and misses the detour, and the
repair after global routing buffers them, so the slack at the end of the flow is not
limited by them.

66c190 was taken through detailed routing. Timing closed in the flow (+0.402 ns setup,
+0.140 ns hold), but 92 markers were left on TopVia1 and TopMetal1 at x = 965 um on the
north edge and x = 461 um on the south edge. There the strap of a snapshot channel ran
through a tap's column: at this width the north tap at 1/2 lands on the third channel and
the south tap at 1/4 on the first. The floorplan script now moves the snapshot row by the
least step that keeps every channel 5 um clear of the tap columns (161.60 um from the
core's west edge in the derivative, unchanged at 200 um in the block). That is the outline
named compact-first above, whose placement also met timing. Its sign-off run passed every
check but the record, which had no figures of the derivative yet, and the project's own
checks passed on it. Its closure reading found stages with over 1 ns of input slew on the
worst paths, so the derivative's flow now repairs to a slew bound of 0.9 ns (compact),
which the sign-off record of the derivative describes.

The densest outline judged is 66% (2,367,328 um2), which passed with the 190 um
channel.
