Runs
====

Each row is one run of the flow that decided something. Setup slack is at the
slow corner in mode ``func``, with ideal clocks before the clock tree and
propagated clocks after it. Hold is the worst of any mode at the fast corner
unless a mode is named. Area is the standard-cell area after the stage,
without the macros. A dash means the stage
that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - `Trial synthesis and the choice of SORT_DEPTH <01_trial_synthesis.rst>`_
     - ab17361
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.690 (D = 48), 0.645 (D = 32)
   * - `First placement <02_first_placement.rst>`_
     - ab17361
     - placement
     - -3.847
     - -76.815
     - -0.582
     - -
     - -
     - 0.87
   * - `Placement after the path and channel fixes <03_placement_repair.rst>`_
     - 1635873
     - placement
     - -0.616 (ports), -0.205 (registers)
     - -8.890
     - -0.566
     - 0 (global route)
     - -
     - 0.82
   * - `Scan chains <04_scan.rst>`_
     - 16ff896
     - placement with scan
     - -0.678 (ports)
     - -5.987
     - -0.580
     - -
     - -
     - 0.82
   * - `Clock tree and routing trial <05_clock_tree_and_route_trial.rst>`_
     - 1635873 (trial scripts)
     - detailed route, no database written
     - +0.040
     - 0
     - +0.002
     - 0
     - 0 router markers, 82 antenna nets
     - -
   * - `Clock tree and routing trial <05_clock_tree_and_route_trial.rst>`_ (committed tree stage)
     - d45bc35
     - clock tree
     - -0.154
     - -1.056
     - -0.236 (mbist)
     - -
     - -
     - -
   * - `First routed chip and first whole sign-off run <06_first_signoff.rst>`_
     - ef8dac5 (trial build)
     - GDS, whole sign-off
     - -0.396 (sign-off), +0.119 (flow, nominal RC)
     - -9.906 (sign-off)
     - -0.105 (capture, sign-off)
     - 0
     - 0 router markers, 4 DRC markers (M2Fil.h, M4Fil.h, NW.b1)
     - 0.968
   * - `Second routed build <07_second_routed_build.rst>`_
     - 9249042
     - GDS, whole sign-off
     - -0.002 (sign-off)
     - -0.003 (sign-off)
     - -1.958 (shift, slow, sign-off)
     - 0
     - 0 router markers, 1 DRC marker (NW.b1)
     - 0.969
   * - `Third routed build <08_third_routed_build.rst>`_
     - 57bde90
     - GDS, whole sign-off
     - -0.009 (sign-off)
     - -0.009 (sign-off)
     - -0.017 (shift, fast, sign-off)
     - 0
     - 0 router markers, 1 DRC marker (TM1.b)
     - 0.945
   * - `Timing correlation and ECO trials <09_timing_and_eco_trials.rst>`_
     - 57bde90 netlist, trial flows
     - detailed route, one ECO round
     - -0.041 (first trial, routed)
     - -0.082
     - -0.135 (capture, fast, routed)
     - 0
     - -
     - -
   * - `Build of the reset-change RTL with the previous flow <10_reset_change_build.rst>`_
     - 43ac784
     - GDS, whole sign-off
     - -0.033 (sign-off)
     - -0.106 (sign-off)
     - -0.695 (capture, slow, sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - -
   * - `Closure build, stopped in the ECO stage <11_closure_build.rst>`_
     - 80cd460 to da8c570
     - detailed route
     - -0.094 (routed, flow)
     - -0.465
     - +0.370 (func, slow, routed)
     - 0
     - 0 router markers
     - -
   * - `Closure build through sign-off <12_closure_build_signoff.rst>`_
     - 113e1cb
     - GDS, whole sign-off, own checks
     - +0.107 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.957
   * - `Build of record <13_build_of_record.rst>`_
     - e6f91dd
     - GDS, whole sign-off and release run (SIGNOFF PASS), own checks
     - +0.127 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.956
   * - `Single-command build from an empty folder <14_single_command_build.rst>`_
     - 95d5395
     - GDS, whole sign-off and release run (SIGNOFF PASS), own checks, in one command
     - +0.127 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.956
   * - `Release 1.1 first build <15_release_1_1.rst>`_
     - 7ef26f4
     - GDS, whole sign-off (SIGNOFF PASS), own checks (8 of 9 pass) in one command
     - +0.131 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.907
   * - `Release 1.1 build of record <16_release_1_1_record.rst>`_
     - 100480c
     - GDS, whole sign-off and release run (SIGNOFF PASS), own checks (9 of 9 pass) in one command
     - +0.131 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.907
   * - `Release 1.2 build of record <17_release_1_2_record.rst>`_
     - 79b3762
     - GDS with spare cells, whole sign-off and release run (SIGNOFF PASS), own checks (10 of 10 pass) in one command
     - +0.085 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.916
   * - `Release 1.3 build of record <18_release_1_3_record.rst>`_
     - b8fc02e
     - Release 1.2 rebuilt to the same digests and release 1.3 made on it in metal only, both signed off (SIGNOFF PASS) and released, own checks (10 of 10 and 11 of 11 pass) in one command
     - +0.084 (sign-off, 1.3)
     - 0
     - +0.045 (sign-off, 1.3)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.916
   * - `Derivative first synthesis and placement <19_d64_first_placement.rst>`_
     - 70d8dd1
     - D = 64 synthesis, two column placements, the clock tree of the second
     - -0.196 placed (registers, ideal clocks), +0.081 after the tree
     - -14.276 placed (link outputs included)
     - +0.103 after the tree's hold repair (capture)
     - 16 gcells (trial 1), 0 (trial 2)
     - -
     - 0.954
   * - `Derivative first full build <20_d64_first_build.rst>`_
     - c34cacb, 33afb64 from the ECO
     - GDS and views, sign-off (SIGNOFF FAIL, 27 passed, one capacitance miss in capture), own checks
     - +0.117 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 1.048
   * - `Derivative build of record <21_d64_build_of_record.rst>`_
     - ab71c09
     - GDS and views from an empty folder in one command, signed off (SIGNOFF PASS) and released, own checks (10 of 10) pass; releases 1.2 and 1.3 of the same commit rebuilt to their databases and signed off
     - +0.097 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 1.048
   * - `Read-side reset fix: builds of record <22_read_side_reset_fix.rst>`_, release 1.4
     - 5eb7ad5
     - GDS and views, sign-off OPEN (27 passed, ``gatesim`` of the final netlist pending), own checks (9 of 9) pass
     - +0.132 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.920
   * - `Read-side reset fix: builds of record <22_read_side_reset_fix.rst>`_, release 2.0.1
     - 5eb7ad5
     - GDS and views, SIGNOFF FAIL (27 passed, ``antenna`` failed on one net, pending after the run), own checks (9 of 9) pass
     - +0.147 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 1.053
   * - `Read-clock switch and antenna repair: builds of record <23_read_clock_switch.rst>`_, release 1.4
     - 30cf545
     - GDS and views, SIGNOFF PASS (``--release``, 30 passed), own checks (9 of 9) pass
     - +0.094 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.920
   * - `Read-clock switch and antenna repair: builds of record <23_read_clock_switch.rst>`_, release 2.0.1
     - 30cf545
     - GDS and views, SIGNOFF PASS (``--release``, 30 passed), own checks (9 of 9) pass
     - +0.187 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 1.056
   * - `TopMetal2 ring spacing: builds of record <24_ring_spacing.rst>`_, release 1.4
     - 357e356
     - GDS and views, SIGNOFF PASS (``--release``, 30 passed, TM2.bR deck included), own checks (9 of 9) pass
     - +0.213 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 0.920
   * - `TopMetal2 ring spacing: builds of record <24_ring_spacing.rst>`_, release 2.0.1
     - 357e356
     - GDS and views, SIGNOFF PASS (``--release``, 30 passed, TM2.bR deck included), own checks (9 of 9) pass
     - +0.134 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers
     - 1.057
