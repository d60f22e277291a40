Derivative first full build
===========================

This is the first build of the D = 64 derivative ``lielupe_sbe_d64`` to its
GDS, views and sign-off. It was one ``make signoff_d64 THREADS=4`` with
``SIGNOFF_JOBS=6`` on a clean clone of commit c34cacb, in an empty build
folder, run beside ``make signoff`` of releases 1.2 and 1.3 on the same 15
cores. The derivative routes on 6 threads, pinned in its settings. The
build stopped in the ECO stage, was fixed, and went on from that stage on
commit 33afb64, whose earlier stages have the same inputs.

The sign-off run gave SIGNOFF FAIL, 27 passed, with one check failed: a
capacitance miss on one net in mode ``capture`` at the slow corner. Every
other check passed, and so did the goals on power and die area.

.. image:: pictures/20_d64_first_build.png
   :width: 420
   :alt: Final layout of the derivative, 2681.28 by 2360.00 um, with the bank column east of the centre and the output FIFO in the northeast corner

.. code-block:: text

   spares: 2 groups added for reach, every logic cell within 213.2 um of a logic group
   scan: chain 0, 1022 flops, 1 lockup latches, 2 domains
   cts: repaired core_clk insertion 2.951 ns (latest), 2.806 ns (mean), skew 0.263 ns over 7612 clock pins
   route: 0 routing markers left, 3 nets break the antenna rules
   eco: round 2 summary: 1 targets missed
   eco: target: no capacitance miss at any corner, capture slow 1 pins: missed
   FAIL  electrical   36 of 37 items passed, 1178 s
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout10689/X 328.6 fF (at most 300)
   PASS  slack        84 of 84 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL lielupe_sbe_d64 (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   strict_antenna: 0 markers in all, 31 rules run

First attempt
-------------

The ECO stage stopped in its first round, in the hold session of ``func``
at the fast corner:

.. code-block:: text

   Total Placement Failures:          2
   [ERROR DPL-0036] Detailed placement failed.
   eco_hold: tx_data[15] hold -0.009 to 0.077 ns with 1 delay cells, 0.901 ns of slow setup room left
   [ERROR EST-0104] inconsistent parasitics state

The session puts each output link delay cell 10 um inside the core's east
edge, at the height of its pad. ``tx_data[14]`` and ``tx_data[15]`` stand
beside the output FIFO in the northeast corner, so the cell for
``tx_data[15]`` landed on the macro, and the legalizer found no place within
its reach. Release 1.2 never needed a cell on those two outputs. Commit
33afb64 moves such a cell south of every macro with its halo and every
channel blockage that holds its place. Release 1.2's six outputs with delay
cells, ``tx_data[0]`` to ``tx_data[5]``, stand clear of every keep-out on
its routed database, so their cells keep their places. On the derivative the
round then gave:

.. code-block:: text

   eco_hold: tx_data[15] hold -0.009 to 0.104 ns with 1 delay cells, 0.832 ns of slow setup room left
   eco_hold: tx_data[4] hold -0.055 to 0.135 ns with 2 delay cells, 0.546 ns of slow setup room left
   eco_hold: tx_data[3] hold -0.016 to 0.068 ns with 1 delay cells, 1.086 ns of slow setup room left
   eco_hold: tx_data[0] hold -0.184 to 0.062 ns with 1 delay cells, 0.999 ns of slow setup room left

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, func slow (ns)
     - Hold, worst (ns)
     - Other targets missed
   * - Routed database
     - +0.007
     - +0.229
     - 
   * - 0
     - -0.153, datapath reset into ``merge.leaf[0]``
     - -0.184, ``tx_data[0]``
     - capacitance, ``capture`` slow and typical, 1 pin
   * - 1
     - +0.017
     - -0.019, ``tx_data[0]``
     - capacitance, ``capture`` slow and typical
   * - 2
     - +0.117
     - +0.050, ``shift`` fast
     - capacitance, ``capture`` slow, 1 pin

The ECO added no clock balance buffer. The core clock stayed within 2.62 to
3.02 ns, with 0.396 ns of skew on the routed database and 0.403 ns after
the ECO.

The one pin over its limit is the output of ``fanout10689``, an
``sg13g2_buf_1`` of a repair fanout tree at (1079.0, 854.3) um beside the
column's west edge, with 328.6 fF against 300 fF. It counts only in
``capture``, and the ECO rounds repair setup in ``func`` and hold per mode,
so no round took it up. It stands in ``signoff/pending`` with its figure.
The fix, a scripted resize of such drivers in the ECO's own sessions, is
open.

Cost against release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (build of record)
     - Derivative (this build)
   * - Logic cells synthesized, without buffers, ties and pads
     - 38,921 (patched copy)
     - 47,284
   * - Flops, synthesized
     - 7,365
     - 8,109
   * - Scan flops and chains
     - 7,412 in 8 chains of 926 to 927
     - 8,173 in 8 chains of 1,021 to 1,022
   * - Spares
     - 444 in 35 groups, 38 used
     - 556 in 42 groups
   * - Die
     - 2,547.36 x 2,360.00 um, 6.01 mm2
     - 2,681.28 x 2,360.00 um, 6.33 mm2
   * - Core utilization, placed
     - 56.0%
     - 56.1%
   * - Setup, worst of every mode, slow corner
     - +0.084 ns
     - +0.117 ns
   * - Hold, worst of every mode and corner
     - +0.045 ns
     - +0.050 ns (``shift``, fast corner)
   * - Core clock insertion and skew (``make clock_tree``)
     - 2.611 ns, 0.213 ns
     - 3.022 ns, 0.403 ns
   * - Routed tree before the ECO
     - 2.599 ns, 0.201 ns
     - 3.019 ns, 0.396 ns
   * - Clock network and workload power, typical corner
     - 21.7 mW, 66.9 mW
     - 22.5 mW, 69.3 mW (goals 31 and 80 mW)
   * - Output link at the pins
     - hold +0.045 ns beyond 0.3 ns, setup 1.664 ns
     - hold +0.062 ns beyond 0.3 ns, setup 1.518 ns
   * - Link clock port skew
     - 0.401 ns
     - 0.361 ns
   * - Static IR drop at the workload, typical corner
     - 0.44%
     - 0.49%
   * - Cell area, utilization (sign-off)
     - 916,100 um2, 58.9%
     - 1,047,658 um2, 58.9%
   * - Mutants caught
     - 90% (27 of 30), 100% (20 of 20)
     - 86.7% (26 of 30), 100%
   * - Line and branch coverage
     - 98.1%, 97.4%
     - 98.1%, 97.9%
   * - Stricter antenna deck
     - 0 markers
     - 0 markers, 33 minutes

The extra-rules DRC deck (``signoff run
signoff/lielupe_sbe_d64_extra_rules.toml --only drc -j 3``) passed on the
final GDS, 3 of 3 items in 3,343 s, with the 822 uncounted markers inside
the kit's pad cells that every release shows.

The workload power came in at 69.3 mW against the 71.2 mW estimated from
release 1.3's breakdown, and the clock network at 22.5 mW against 24.1 mW.

Four mutants survived, one more than on release 1.x: the three that the
specification discusses, and number 31, ``core.sorter.array[0].sort.key``
never reset. The key registers are read only while their ``key_valid`` is
set, which is reset, so the mutant may be equivalent. That was not proved,
and no test for it was written yet, so it is listed as open.

Own checks
----------

``scripts/signoff.sh`` ran the own checks with the derivative's make
settings and without release 1.3's ``change_paths``:

.. code-block:: text

   signoff.sh: scan_shift pass in 137 s
   signoff.sh: mbist_netlist FAIL in 126 s
   mbist_sim:     9.02 us, ID reads 0x5be00040, expected 0x5be00020
   mbist_sim: FAIL, 0 of 9 macros failed (), 1 other errors
   signoff.sh: xcheck pass in 51 s
   clock_tree: insertion target pass, 3.022 ns against at most 3.30 ns
   clock_tree: skew target pass, 0.403 ns against at most 0.50 ns
   grid_check: PASS, VDD and VSS within 2% drop and 70% of the DC current limit at 1.25 times the fast corner's workload power
   check_floorplan: spares pass (556 spares in 42 groups, 1.17% of 47585 logic cells, 0 wired in; reach 213.0 um
     from the logic, 4 groups within 79.5 um of the register block, channel ends 86.1 um)

MBIST passed on all nine macros, but the run expected release 1.x's ``ID``
of 0x5BE0_0020 and so failed on the derivative's 0x5BE0_0040. The run now
takes the expected depth from ``SORT_DEPTH``, 32 unless a part's settings
give another (64 in ``make d64_settings``). Commit 1801310's ``make
mbist_sim_test`` then passed on this build's final netlist, with both
injected faults reported where they were put, and ``make mbist_sim`` on the
release 1.2 netlist of the ``make signoff`` build of 03c3f06 still read
0x5BE0_0020 and passed. The other own checks passed in the build:

.. code-block:: text

   mbist_sim: PASS, 9 macros
   mbist_sim_test: the simulation fails on each stuck bit and reports it where it was put, as it must
   signoff.sh: 8 passed (scan_shift xcheck clock_tree ir_em floorplan views antennas base_digest), 2 failed (command mbist_netlist)
   antennas: 3916 diodes in all, 0 nets with jumpers
   antennas: pass, every diode is on a net with a gate

The views check read back ``lielupe_sbe_d64.lef`` (macro ``lielupe_sbe_d64``,
2681.28 by 2360 um), the GDS, the netlist with its SPEF, the Liberty model at
each corner and the SDC of each mode, and failed as it must on its four bad
copies.

Time
----

The build started at 07:32. The ECO stopped at 09:21 and went on from
09:36, the GDS was ready at 11:30, the sign-off run took 43 minutes from
11:48, and the own checks ended at about 12:50, so about 5 h 20 min in all
with the stop and restart, beside ``make signoff`` of releases 1.2 and 1.3
until 10:19.

Not run: ``signoff run --release`` on this build, because it does not pass,
and the build of record from an empty folder on the release commit.
Dynamic IR drop, ATPG and a capture-mode simulation were not run.
