Integration notes
=================

``ical_top`` is delivered as a hard block: a GDS, a LEF abstract, Liberty timing models for
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the routed netlist, its SPEF and
the constraints of both modes. ``make handoff`` writes them to ``build/ical_top/handoff/``.
Each timing model is written in a session with only its own corner loaded, so that the fast
model carries the fast clock-to-output.

Outline and layers
------------------

The block is 2,180.64 x 1,364.58 um. Signals use Metal1 to Metal5 and the block's grid uses
Metal5 and TopMetal1, so TopMetal2 is free for the chip. Signal pins sit on the edges that
the interface specification gives: ADC samples, ``adc_clk`` and ``adc_rst_n`` on the west
edge (the clock and reset at its south end), corrected samples on the east edge, the
sequencer link and ``temp_code`` on the north edge over the middle strip, and the test ports
on the south edge near the west.

Supply
------

The block's only supply pins are five TopMetal1 taps per rail, 20 x 8 um each, on the north
and south edges. The chip grid must land on all ten. Their centres, in um from the west
edge, are:

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD
     - VSS
   * - north
     - 348.44, 1,075.32, 1,802.20
     - 378.44, 1,105.32, 1,832.20
   * - south
     - 530.16, 1,620.48
     - 560.16, 1,650.48

At the peak workload (full-scale two tones at full rate while the estimator works a
snapshot and the table folds) the block draws 38.8 mW, 32.3 mA per rail. Its own static
drop is 0.35% on VDD and 1.53% on VSS, so the chip grid's share of the 2% budget at 1.25
times that power is what remains after 1.92% on VSS. The current through each tap at the
peak workload is given in the run record of the last sign-off run. Most of the VSS current
enters through the middle north tap.

Clocks and resets
-----------------

``adc_clk`` (117.5 MHz) enters at the southwest corner and has about 2.4 to 2.8 ns of
insertion delay at the slow corner, 1.1 to 1.3 ns at the fast corner. The port budgets
were met against the mean clock arrival at the port registers (2.42 ns at the slow corner),
so the chip's clock to the ADC and to the decimation filters must be balanced to that
arrival. ``seq_clk`` (80 MHz) is asynchronous to
``adc_clk``. Both resets are asynchronous, active low, and need at least 16 ``seq_clk``
periods (200 ns) with both clocks running.

Test
----

In scan test ``test_mode`` is 1. Shift runs at 25 MHz on both clock ports with ``scan_en``
at 1, and every SRAM is then disabled. Chains 0 to 7 run on ``adc_clk`` (789 or 790 flops
each) and chain 8 on ``seq_clk`` (338 flops). ``scan_out[8]`` is unknown after reset until
the first shift, because chain 8 ends on a FIFO word register, which has no reset. The
SRAMs' BIST ports are tied off inside the block.
