Placement runs
==============

placement-1 and placement-2 took the complete RTL through the floorplan, pins, scan swap,
power grid, global placement, scan stitching and detailed placement, and timed the result
at the slow corner with ideal clocks, 5% derates and 250 ps of uncertainty.

Table channel
-------------

With the 70 um channel of the plan between the two SRAMs of a slice, global routing failed:
446 nets leave each slice's channel, against 326 free tracks at its mouth. The channel was
widened to 100 um in the floorplan settings. The plan's band heights still allow for it,
because the core was sized from the measured netlist.

Worst paths
-----------

placement-1 missed setup by 0.306 ns (TNS -1.43 ns) on the table slices' fold datapath
into the SRAM data inputs. After the table's write register was added (see the sign-off
records), placement-2 met setup with these worst paths:

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Slack (ns)
   * - adc_clk
     - ``u_table.u_slice_0.parity_q`` to ``u_table.u_slice_0.write_q[8]``
     - +0.207
   * - seq_clk
     - ``seq_rsp_ready`` to ``u_link.seq_rsp_data``
     - +4.3
   * - adc_clk, recovery
     - ``u_adc_reset.stage2_q`` to slice 0 registers
     - +2.26

About 3 ns of the worst adc_clk path are two long nets between a slice's channel and the
middle strip, each driven by a weak cell (2.1 and 0.9 ns). Before the hold stage the SRAM
data inputs miss hold by up to 0.576 ns at the slow corner, which the hold repair with the
slow corner loaded removes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - placement-2
   * - core
     - 2,160.5 x 1,273.9 um
   * - die
     - 2,180.6 x 1,364.6 um (1.598:1)
   * - utilization
     - 52.7% at the first placement (plan 52%)
   * - global-route overflow after placement
     - 845
   * - scan chains
     - eight of 789 or 790 flops on adc_clk, one of 338 on seq_clk
