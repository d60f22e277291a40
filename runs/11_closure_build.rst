Closure build, stopped in the ECO stage
=======================================

This build is ``make signoff`` of the merged flow (the fitted wire values and
repair margins, the ECO rounds on fresh extractions, clock nets held out of
repair) on the RTL of the reset change, in an empty folder. It did not finish
in the working session: it was stopped in the ECO stage's first round, so it
has no GDS and no sign-off run.

Its route stage failed twice and was fixed in place, so the stages up to the
tree come from commit 80cd460 and the rest from commit da8c570:

- repair_design on the global routes stopped with RSZ-3006, because the
  fixed channel cells were marked dont_touch and it could not buffer the
  nets that they load (commit ef7a932);
- it then stopped with ODB-0359, because a FIRM cell cannot be resized. The
  fixed cells are now released for that repair and put back with their
  masters, places and status after it (commit da8c570).

.. code-block:: text

   cts: repaired core_clk insertion 3.101 ns (latest), 2.861 ns (mean), skew 0.433 ns over 6801 clock pins
   worst slack max 0.151   (global routes, after repair)
   worst slack min 0.104
   route: core clock on the global routes 2.693 to 3.336 ns, skew 0.643 ns over 6782 clock pins
   route: 0 routing markers left, 0 nets break the antenna rules
   timing: 6_route core clock 2.6451 to 3.2817 ns, skew 0.6365 ns over 6799 pins
   timing: 6_route func slow WNS -0.094 ns, TNS -0.465 ns, hold WNS 0.370 ns

.. list-table::
   :header-rows: 1

   * - Figure, same RTL
     - Previous flow (run record "Build of the reset-change RTL with the previous flow")
     - This build
   * - Core clock after the tree, insertion and skew
     - 3.672 ns, 0.762 ns
     - 3.101 ns, 0.433 ns
   * - Routed setup, func slow, before the ECO
     - -1.457 ns, TNS -43.083 ns
     - -0.094 ns, TNS -0.465 ns
   * - Routed hold, func slow
     - 0.202 ns
     - 0.370 ns

The estimate on the global routes (+0.151 ns) still read 0.245 ns better than
the routed extraction. Not run: the ECO rounds, the GDS, the views, the
sign-off run and the own checks on this build.
