Sign-off run 2
==============

The second whole sign-off run judged the layout that the flow builds at commit d82cefa,
with the configuration of commit e1bb0dd, and wrote its figures to ``runs/signoff.csv``.
It ended SIGNOFF PASS in both modes at the slow, typical and fast corners.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 616 s
   PASS  drc          3 of 3 items passed, 1877 s
   SIGNOFF PASS ical_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Changes since run 1
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 1
     - Run 2
     - Change
   * - setup, slow corner
     - -0.149 ns
     - +0.515 ns
     - table SRAMs written from a register; routed repair on the extracted wires
   * - hold, worst corner
     - +0.055 ns
     - +0.123 ns
     - routed repair with 0.15 ns of hold margin
   * - DRC markers
     - 5 (Slt.c.M5)
     - 0
     - edge jumpers laid as Metal5 fingers of at most 25 um
   * - power, peak workload
     - 39.05 mW
     - 38.77 mW
     -
   * - static drop, worst rail (VSS)
     - 1.51%
     - 1.53% (18.4 mV)
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.515 / +2.613 / +3.141 ns
   * - hold slack, func, slow / typical / fast
     - +0.373 / +0.225 / +0.123 ns
   * - setup and hold slack, shift, slow
     - +9.625 / +0.373 ns
   * - adc_clk latency and skew at the registers (sign-off)
     - 2.42 ns, 0.30 ns; port registers within 0.17 ns of the mean
   * - peak-workload power
     - 38.77 mW, of it 9.08 mW in the clock network
   * - static drop, VDD / VSS
     - 0.35% (4.2 mV) / 1.53% (18.4 mV), limit 1.6%
   * - cells in the synthesized netlist
     - 49,407 (48,387 logic cells)
   * - placed cells, cell area, final utilization
     - 60,080, 0.961 mm2, 56.2%
   * - wire length, vias
     - 3.38 m, 440,453
   * - coverage, lines / branches
     - 98.3% / 96.8%
   * - mutants, all / control
     - 28 of 30 / 19 of 20

The project's own checks were run on the same layout and on this run's parasitics and
current files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, adc_clk, slow corner
     - insertion 2.765 ns, skew over all 6,330 sinks (12 SRAM clock pins) 0.364 ns, worst
       clock-pin slew 0.242 ns; fast corner 1.262 ns and 0.214 ns; PASS in both modes
   * - current density at 1.25 times the workload's power
     - worst Metal1 rail 0.488 mA/um, 49% of the LEF limit; TopMetal1 15%, Metal5 16%,
       vias at most 8%; PASS
   * - scan flush
     - eight adc_clk chains of 789 or 790 flops and one seq_clk chain of 338; PASS
   * - four-state reset simulation
     - no control or data output unknown for 400 cycles after both resets; PASS

Tap currents
------------

At the peak workload (38.8 mW), as the sign-off grid analysis reports them:

.. list-table::
   :header-rows: 1

   * - Rail
     - North 1/6
     - North 1/2
     - North 5/6
     - South 1/4
     - South 3/4
   * - VDD (mA)
     - 4.20
     - 4.75
     - 5.60
     - 7.52
     - 10.24
   * - VSS (mA)
     - 0.57
     - 26.46
     - 0.01
     - 2.71
     - 2.56

Weak points
-----------

The VSS drop is four times the VDD drop, and 26 of VSS's 32 mA enter through the middle
north tap. VSS is the outboard rail, so its straps reach its edge bar only over Metal5
jumpers, and nine of them get no jumper at all. The likely cause, not yet confirmed in the
layout, is that the middle north VSS tap joins a VSS strap directly while the other VSS
taps feed only the bar. Every drop limit is met, but VSS keeps only 0.07 points of the 1.6%
margin. Placing a strap of each rail under each of its taps would share the current, and is
the first change to make if the workload's power rises.

The clock check's early-to-late spread at the slow corner, the latest derated arrival
against the earliest, is 0.633 ns; the skew that the target names, over the late arrivals,
is 0.364 ns.

Not run in this record: the whole ``make signoff`` from a clean checkout (this run judged
a copy of the flow's build folder), and the sign-off command's fault injection, which has
no ``[[fault]]`` entries in this project.
