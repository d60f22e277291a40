Build of record
===============

This build is ``make signoff`` of commit e6f91dd, which takes the link clock
mux's scan clock from the core trunk (run record "Closure build through
sign-off"). Synthesis, floorplan, grid, placement and scan had the same
inputs as that build, by content hash, so their checkpoints were taken from it
and make started at the tree stage. Everything from the clock trees to the
sign-off run and the own checks was built here.

.. image:: pictures/13_build_of_record.png
   :width: 420
   :alt: Routed chip of the build of record

.. code-block:: text

   cts: link clock mux takes the scan clock from core_trunk_410002, 140 um away
   cts: repaired core_clk insertion 3.121 ns (latest), 2.880 ns (mean), skew 0.433 ns over 6801 clock pins
   route: core clock on the global routes 2.710 to 3.314 ns, skew 0.603 ns over 6782 clock pins
   route: 0 routing markers left, 0 nets break the antenna rules
   timing: 6_route func slow WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.368 ns
   eco: balanced core clock 2.795 to 3.382 ns, skew 0.587 ns over 6799 clock pins
   eco: round 0 target: hold slack at least 0.020 ns in every mode and corner, worst -0.029 ns in capture fast: missed
   eco: round 1 summary: 0 targets missed
   pass port_skew/shift/slow_1p08V_125C/scan_clk: 0.73819 ns (at most 1.5),
     core.clock_reset.read_chip_reset_sync.stage1_reg/CLK at 3.47, mean 2.731; 0 of 6665 port registers over
   SIGNOFF PASS lielupe_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The change did what it was meant to do. The read side's latest scan clock
arrival fell from 4.309 to 3.470 ns, and the scan clock's port skew from
1.558 to 0.738 ns. The functional clocks did not move. Routing differed from
run 12 from the tree stage on, and the routed database met setup before the
ECO (+0.055 ns). The ECO spent its full budget of 64 balance buffers in
round 0, on 297 early clock pins, and needed a second round for 10 hold
buffers in ``shift`` and ``capture`` at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (commit 113e1cb)
     - This build
   * - Sign-off verdict
     - SIGNOFF FAIL (scan clock port skew, and two pending rows with nothing under them)
     - SIGNOFF PASS
   * - Scan clock port skew, slow corner, sign-off
     - 1.558 ns
     - 0.738 ns
   * - Link clock port skew, slow corner, sign-off
     - 0.328 ns
     - 0.348 ns
   * - Setup WNS, ``func`` and ``mbist``, sign-off
     - +0.107 ns
     - +0.127 ns
   * - Hold WNS, every mode and corner, sign-off
     - +0.034 ns
     - +0.034 ns
   * - Routed setup before the ECO, flow
     - -0.094 ns
     - +0.055 ns
   * - Core clock skew, routed and after the ECO
     - 0.636 ns, 0.551 ns
     - 0.657 ns, 0.530 ns
   * - Static drop per rail at the workload, sign-off
     - VDD 0.66%, VSS 0.65% (limit 1.6%)
     - VDD 0.68%, VSS 0.69%
   * - Workload power, typical corner
     - 89.9 mW
     - 90.1 mW
   * - Standard-cell area
     - 0.957 mm2
     - 0.956 mm2

The own checks of ``scripts/signoff.sh`` ran on this build after the
sign-off command and all passed:

.. code-block:: text

   clock_tree: insertion pass, 3.322 ns against at most 3.5 ns
   clock_tree: skew pass, 0.530 ns against at most 0.6 ns
   grid_check: VDD  drop        1.05% of 1.2 V (limit 2%), 12.6 mV at FILLER_260_1162/VDD (913.4400, 1341.9000)  pass
   grid_check: VSS  drop        1.07% of 1.2 V (limit 2%), 12.8 mV at FILLER_249_1145/VSS (905.0400, 1300.3200)  pass
   check_floorplan: utilization pass (60.2%)
   scan_shift: PASS
   mbist_sim: PASS, 9 macros
   antennas: 3713 diodes in all, 0 nets with jumpers
   signoff.sh: 9 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas), 0 failed (none)

The scan shift and MBIST simulations run on the final netlist without delays
(no SDF), and MBIST runs on the project's behavioural model of the SRAM macro,
so they show the chains' and the controller's function and not
their timing, which sign-off times in ``shift`` and ``mbist``. Not run on this build:
the kit's extra DRC rules, which the sign-off command leaves out for a design
of over 10,000 cells, and the stricter antenna deck of the sign-off notes.

Release run
-----------

``signoff run signoff/lielupe_sbe.toml --release`` was then run from the
repository at commit 53b1f7a on the files of this build, with an empty
``signoff/pending``. It compared the locked limits and the figures recorded in
``runs/signoff.csv`` as well.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 202 s
   PASS  clocks       26 of 26 items passed, 338 s
   PASS  drc          3 of 3 items passed, 1014 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1329 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Empty-folder rebuild
--------------------

To show that the carried checkpoints change nothing, ``make signoff`` of
commit 53b1f7a, whose flow inputs are those of e6f91dd, was then started in
an empty folder of a clean clone, in one command. It was stopped by the end
of the working session in the ECO stage's second round. Up to there it wrote the same files
byte for byte:

.. code-block:: text

   8599290ef3110545eaa754b8bfb1bff7  1_synth.v     (both builds)
   d12f35ee45f1966cd24bc2705461a6f0  4_place.odb   (both builds)
   7dedc60b90289da43665e4fa210e0d16  5_cts.odb     (both builds)
   21668db277f9523493de291e251b1a63  6_route.odb   (both builds)
   743e5476dd34856e1487c4e345328027  6_eco_round0.odb (both builds)
   timing: 6_route func slow WNS 0.055 ns, TNS 0.000 ns, hold WNS 0.368 ns

Its last ECO round, GDS, sign-off run and own checks were not reached.
