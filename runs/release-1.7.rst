Release 1.7
===========

Release 1.7 changes the 125 MHz grade alone. Release 1.6's grade failed the project's
slow-stage check in the functional mode: the data input of ``u_table.u_slice_1.even_q[29]``
read 1.011 ns of slew (1.0 ns allowed) on a path 0.46 ns from the worst. In the grade the
routing repair now gives such a pin a buffer halfway along its wire (the plan, "Routed
buffers in the grade"). The block and the derivative keep release 1.6's flow, and their
routed netlists and DEFs are release 1.6's, bit for bit.

Release 1.7 is commit 7a58b4e: 0c01b31 changes the flow and 7a58b4e removes the grade's
row from the pending list. The block, the derivative and the grade are signed off.

Release runs
------------

The runs went one after the other in one clean checkout of 7a58b4e with an empty build
folder, and the lock check passed in each; the three layouts were built side by side first
(four threads each), 13:50 to 13:59.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Started
     - Time
     - Verdict
   * - grade sign-off
     - ``make signoff VARIANT=125``
     - 13:59
     - 45 min
     - SIGNOFF PASS, 30 checks (DRC with the kit's extra rules); every own check passes,
       the slow-stage check in both modes
   * - block sign-off
     - ``make signoff``
     - 14:44
     - 42 min
     - SIGNOFF PASS, 30 checks; every own check passes; every figure as in release 1.6
   * - derivative sign-off
     - ``make signoff VARIANT=compact``
     - 15:26
     - 38 min
     - SIGNOFF PASS, 30 checks; every own check passes; every figure as in release 1.6
   * - grade release
     - ``signoff run signoff/ical_top_125.toml --release -j 12``
     - 16:04
     - 30 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - block release
     - ``signoff run signoff/ical_top.toml --release -j 12``
     - 16:34
     - 21 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - derivative release
     - ``signoff run signoff/ical_top_compact.toml --release -j 12``
     - 16:55
     - 19 min
     - SIGNOFF PASS, 31 checks, all fourteen fault entries caught
   * - lock
     - ``signoff lock``
     - 17:14
     - under a minute
     - LOCK PASS

CI, ``.ci/run`` in a fresh clone with an empty home, passed at commit 7a58b4e in 10 min,
beside the grade's sign-off run, and again at 2573e28, which adds these records.

.. list-table::
   :header-rows: 1

   * - Layout
     - routed netlist, SHA-256
     - routed DEF, SHA-256
     - GDS, SHA-256
   * - block
     - 837d87a852ef6ca2b28b93f68e4d501c018c1a4386647f5b6d7bf2d9541a3f9f
     - a09d530d1e80c239b92e5d9f23ddedb11d7c92d32e976d3a0a62eed0ef82bd81
     - dbab835a7627a6a7f20d6278a180898c7be3c337a9b062241ef35782a936b73f
   * - derivative
     - 1b9603807dd30b50bda8f390334ea1ddda6a898fd76ff1db170e6e21d25e5ec2
     - a200a7f41197d346dfa8d260371f0ddce7b6109745e8f4d79b5e3d2e26daa8a2
     - 8b02231ac9f4c60346dd6a27f970dee0d9f95b5f2a2628fd21d2c5d25d8c0f73
   * - grade
     - 58c788c21e9f7deccc4a9ec09eb3365eadf5b42199f3dcdb2ab689350cf8bc3b
     - 77aecc32a4c3d5e23cc0e1ba8cc5273fed48d891156f279022b552e3550ff698
     - 79c5fca05c1ad88b0ba6fdd5b0a68838eabc09fe13d8a0343087476e11d7504d

The block's and the derivative's routed netlists and DEFs are release 1.6's. Their GDS
hashes differ from release 1.6's because the GDS header carries the time it was written
(13:56 and 13:59 here). The grade's layout equals that of the trial below (the same
netlist and DEF hashes), and the grade's layout and floorplan pictures are drawn from the
trial's copy. Global routing after placement comes from stage ``9_route_global`` of the
block and the grade in a copy of the tree at 7a58b4e: 1,328 and 1,629 tracks over, as in
release 1.6. ``runs/signoff.csv`` keeps release 1.6's figures, and the record check of
every run found release 1.7's within its 2%.

The wire
--------

The register ``u_table.u_slice_1.even_q[29]`` takes the read data of slice 1's even SRAM
through a repair inverter (``rebuffer16975``, ``inv_4``) at the west end of slice 1's
channel, at 11.7, 984.5 um. The register stands below the odd SRAM, at 339.3, 795.5 um:
517 um away, but the routed wire is 2,184 um long, with a bounding box from 11.9, 614.3 to
962.6, 984.2 um. It leaves the channel at its mouth and runs round the odd SRAM's inner
end, because the die margin at the SRAMs' outer end carries slice 1's write-data nets and
has no track left. The flow's extraction read 0.897 ns at the pin, under the routed bound
of 0.9 ns, and sign-off's 1.011 ns, 13% more. The repair judges a wire by its Steiner tree,
which here is 517 um, so a bound of 0.85 ns in the trial of release 1.6 only resized cells.

In the grade each round of the routing repair now lists, on its own extraction and before
its other repairs, every input pin over 0.85 ns on a setup path within 1.5 ns of the worst
clock slack, and gives the pins of each net one ``buf_4`` halfway along the shortest path
from the driver to their centre on the 10 um grid that keeps 15 um from every SRAM. The
third round runs while such a pin remains. In the clean checkout's grade the first round
added 24 buffers and the second 2 (one on ``net16686``, and one on the driver's side of a
buffer of the first round); the third found none and stopped. 19 of the 26 stand at the
inner end of slice 1's SRAMs (x = 795 to 820 um) and 4 more in slice 1's channel within
50 um of it.

Trials
------

Each trial rebuilt the layouts from their synthesis in a copy of the tree, with the buffers
on in every layout, and timed them with sign-off's slack and electrical checks
(``signoff run --only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Buffers
     - Setup, slow corner
     - Result
   * - buffer halfway along an L-shaped path from driver to pins
     - grade
     - 24, 4 and 5 in three rounds
     - +0.395 ns by the flow's extraction
     - on ``even_q[29]`` the place lay south of the odd SRAM, so the first half still ran
       round the inner end, and each round added a buffer to the same chain; not timed
       by sign-off
   * - halfway along a path clear of the SRAMs
     - grade
     - 24 and 2
     - +0.325 ns (release 1.6: +0.322 ns)
     - slack and electrical pass; no pin over 1 ns within 1 ns of the worst in either mode
       (timed with release 1.6's hand-off constraints); the same layout as release 1.7's
   * - the same
     - block
     - 20 and 3
     - +0.488 ns (release 1.6: +0.527 ns)
     - under the +0.5 ns kept. The worst path, slice 2's write path from ``shift[0]`` into
       ``write_q[47]`` (+0.552 ns in release 1.6), has no new buffer: rerouting the changed
       nets moved it
   * - the same
     - derivative
     - 2 and 3
     - +0.584 ns (release 1.6: +0.590 ns)
     - slack and electrical pass

The buffers are therefore on in the grade alone, whose sign-off found such a stage.

The grade against release 1.6
-----------------------------

From the ``make signoff`` runs of c293865 and 7a58b4e and the project's checks in them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, functional mode, slow / typical / fast
     - +0.322 / +2.067 / +2.524 ns
     - +0.325 / +2.069 / +2.524 ns
   * - worst setup path
     - a table slice path
     - ``u_table.u_slice_1.even_q[6]`` to ``u_table.u_slice_1.write_q[15]``
   * - hold, slow / fast
     - +0.372 / +0.141 ns
     - +0.375 / +0.141 ns
   * - shift-mode setup, slow
     - +13.349 ns
     - +13.349 ns
   * - worst slew, both modes
     - 1.083 ns
     - 1.097 ns (``hold16351/A``)
   * - slow-stage check, functional / shift mode
     - one pin (``even_q[29]`` D, 1.011 ns) / none
     - none / none
   * - ``adc_clk`` insertion and skew, slow
     - 2.976 / 0.439 ns
     - 2.976 / 0.438 ns
   * - latest clear pin after the synchronizer, recovery there
     - 2.289 ns, +4.739 ns
     - 2.289 ns, +4.740 ns
   * - closing
     - 2.277 ns
     - 2.277 ns
   * - power
     - 42.59 mW
     - 42.59 mW
   * - static drop VDD / VSS
     - 0.35 / 0.34%
     - 0.35 / 0.34%
   * - current density, worst
     - 43.7% of the LEF limit
     - 43.7%
   * - decap, least region
     - 2.16 (table east)
     - 2.16 (table east); 514 pF in 12,527 cells, 2.20 times 234.0 pF
   * - global routing after placement
     - 1,629 tracks over, 256 edges short
     - 1,629, 256 (a copy of the tree at 7a58b4e)
   * - clock nets losing their rule (GRT-0273)
     - 23 in the routing stage
     - 23 in the routing stage, none in the repair
   * - placed cells
     - not recorded
     - 64,350
   * - models: largest gap, closing arcs; constraints' port slacks
     - 2.8, 0.8; 1.7 ps
     - 2.8, 0.9; 1.6 ps
