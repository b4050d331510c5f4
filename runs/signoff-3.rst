Sign-off run 3
==============

``make signoff`` ran from a clean checkout of commit 579bed1, in an empty build folder, in
35 minutes. It synthesized the RTL, built the layout and the hand-off views, ran the whole
sign-off command and then the project's own checks. Every step passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1806 s
   SIGNOFF PASS ical_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS
   grid current: PASS
   scan flush: PASS
   reset: PASS

The routed netlist is the same, byte for byte, as the one that sign-off run 2 judged. Every
figure equals run 2's, and this run's ``record`` check held them to ``runs/signoff.csv``:
setup +0.515 ns, hold +0.123 ns, 38.77 mW, VSS drop 1.53%, adc_clk insertion 2.765 ns and
skew 0.364 ns at the slow corner over all sinks. The tap currents and the weak points are
as ``runs/signoff-2.rst`` gives them.

Not run: the sign-off command's fault injection, since the project lists no
``[[fault]]`` entries, and a release run (``--release``).
