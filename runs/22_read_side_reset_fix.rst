Read-side reset fix: builds of record
=====================================

Releases 1.3 and 2.0 send stale words after a soft reset or ``HOLD`` made
while ``rx_clk`` is stopped. The sender may stop ``rx_clk`` once every line
has left (Integration, section Clocks), so the case is legal. With lines 0
to 5 sent and the output FIFO drained, a LINK_RESET written with the clock
stopped, and ``rx_clk`` started again after the reset had ended, the chip
sent 452 words: the FIFO's old contents, then lines 0 to 5 again, while
``RESTART_LINE`` read 6. CORE_RESET and ``HOLD`` failed the same way.

Cause
-----

The soft reset reached the output FIFO's read side and the transmitter's
line state only through ``fifo_read_reset_sync``, an ``sbe_sync`` on the
gated ``rx_clk`` that samples ``datapath_rst_n``. With the clock stopped it
never sampled the reset, and when the clock started after the reset had
ended it sampled ``datapath_rst_n`` already high. The write side had been
reset to 0 while the read side's ``issue_pointer`` still held the number of
words sent since ``rst_n``, so once ``written_sync`` carried the write
pointer across, the read side read out every old entry. MBIST did not show
it, because the read-clock select holds the read side in reset directly.
The synchronizer came with the review of the reset change (review row T1),
which needs the read side to take a soft reset at one read clock edge while
the clock runs.

Fix
---

Commit 2eff323 changes ``sbe_clock_reset`` only:

- The datapath reset request also holds while the datapath is in reset and
  the core does not yet see the read side in reset
  (``read_reset_lagging``), so the write side cannot leave reset against
  stale read pointers.
- A 6-bit counter, ``read_reset_wait``, counts the core cycles of a datapath
  reset in which the read side has not followed. At 63, ``read_reset_force``
  resets ``fifo_read_reset_sync`` at once. A running link clock takes the
  read side into reset within three link cycles, so the force is set only
  while ``rx_clk`` is stopped, when no edge can cut a word on the pins. The
  force ends with the datapath reset, and the synchronizer then releases the
  read side on its second read clock edge. The first edge after ``rx_clk``
  starts still sees the read side in reset, which clears ``line_open`` as
  before.
- In test mode the force is blocked, so ``rst_n`` alone resets the
  synchronizer.

While ``rx_clk`` runs nothing changes, so the T1 case (a soft reset near a
link clock edge around a delimiter) keeps its behaviour, and the bench's
``reset_link_phase`` run, which sweeps LINK_RESET over the link clock's
phase, passes. ``func.sdc`` bounds the force's path into the synchronizer
with a ``set_max_delay`` and ``set_false_path -hold``, and the three sign-off
configurations list the force as a reset crossing. The bound from
``sent_line_next`` to ``RESTART_LINE`` and its static crossing are restated:
a read side whose clock stops during the reset sends nothing, so the value
stands still throughout.

``ERROR.FIRST_LAYER``, release 1.3's metal-only change, was taken into
``rtl/`` in the same step (commit 7fc194d), so that ``lielupe_sbe`` is built
from its RTL and the metal-only chain is no longer needed.

Test
----

``stopped_clock/tb.patch``, applied after the locked bench patches, adds the
``stopped_clock`` test to the ``flow_control`` run at D = 32 and D = 64. It
sends five lines, then, for LINK_RESET, CORE_RESET and ``HOLD`` alone, stops
``rx_clk`` once every line has left, makes the reset, starts ``rx_clk`` only
after the reset has ended, checks that no word leaves for 8 us and through
the register reads before RESUME, rewinds the sender to ``RESTART_LINE`` and
checks that the resent lines arrive once and in order with no abort
delimiter. On the RTL of 7fc194d (before the fix) the bench gives 16 of 17:

.. code-block:: text

     458.428 us  rx_clk stopped low with lines up to 4 received
     466.518 us  link soft reset over with rx_clk stopped
     468.518 us  rx_clk started with nothing to send
     468.583 us  ERROR  word 496f (x 18799) on tx_data while no line can be in the datapath
     468.593 us  ERROR  word 4a72 (x 19058) on tx_data while no line can be in the datapath
   BENCH FAIL

The bench stops a run after three errors, so that run ends in its first
case. CORE_RESET and ``HOLD`` alone, each in a scratch copy of the bench
that ran only that case, failed the same way, with the first stale word 65
ns after ``rx_clk`` started, at D = 32 and at D = 64. With the fix the bench
gives 17 of 17 at both depths:

.. code-block:: text

     476.518 us  no word on tx_data 8.0 us after rx_clk started
     522.798 us  lines 5 to 7 received once and in order after the link soft reset
     556.818 us  no word on tx_data 8.0 us after rx_clk started
     618.518 us  lines 8 to 10 received once and in order after the core soft reset
     644.718 us  no word on tx_data 8.0 us after rx_clk started
     706.928 us  lines 11 to 13 received once and in order after the HOLD
   BENCH PASS

The test adds about 450 us of simulated time and 2.4 s of run time to the
``flow_control`` run.

Builds
------

Both parts were built side by side on 15 cores with ``THREADS=4``, each in a
clean clone with an empty build folder, from commit a6f3690, which holds the
fix, the constraint and configuration changes and the new build of
``lielupe_sbe`` from ``rtl/``: ``make build/lielupe_sbe/6_final.gds eco
views`` and the derivative's ``make $(make -s d64_settings)
build/lielupe_sbe_d64/6_final.gds eco views``. Release 1.4 reached its views
in 1 h 57 min, and ``make signoff`` of d4a90ff in the same folder ran its
first sign-off: SIGNOFF FAIL, 27 passed, ``gatesim`` failed, and nine of ten
own checks passed, the command being the tenth. The derivative stopped in
its third ECO round (section "The ECO stop"). The bench patch came in d4a90ff, and synthesis hashes only the
top and the sources, so the stages up to the routed database stayed valid
in both folders. With the ECO fix of 5eb7ad5 each clone was brought to that
commit, and ``make signoff`` and ``make signoff_d64`` rebuilt the ECO stage
and everything after it, then ran the sign-off and the own checks. Before
its sign-off step the release 1.4 clone was brought to 9c1d1a6, which adds
only the ``signoff/pending`` row below. The derivative's clone stayed at
5eb7ad5, whose ``signoff/pending`` is empty.

At 5eb7ad5 the ECO stage of release 1.4 gave the same ``6_eco.odb`` and
``6_final.odb`` as at a6f3690 (MD5 e8a8000b... and b6f68771...) and a GDS
with the same digest once its dates are masked (21eb60c4...). Its sign-off
gave the same figures, now SIGNOFF OPEN. The extra-rules DRC
(``signoff/lielupe_sbe_extra_rules.toml``, 34 minutes, pass) and the
stricter antenna deck (21 minutes, 0 markers) ran on the GDS of a6f3690,
which is the same layout. On the derivative's GDS they took 53 and 30
minutes; the extra rules passed, and the deck marked only the antenna net
below.

.. code-block:: text

   eco: round 1 summary: 0 targets missed
   clock_tree: insertion pass, 2.802 ns against at most 3.5 ns
   clock_tree: skew target pass, 0.400 ns against at most 0.50 ns
   grid_check: PASS, VDD and VSS within 2% drop and 70% of the DC current limit at 1.25 times the fast corner's workload power
   check_floorplan: spares pass (476 spares in 37 groups, 1.20% of 39512 logic cells, 0 wired in; reach 216.4 um from the logic, 5 groups within 80.6 um of the register block, channel ends 86.1 um)
   OPEN  gatesim      12 of 24 items passed, 1367 s
   SIGNOFF OPEN lielupe_sbe (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)
   strict_antenna: 0 markers in all, 31 rules run
   PASS  drc          3 of 3 items passed, 2014 s

.. image:: pictures/22_release_1_4.png
   :width: 420
   :alt: Release 1.4, final layout, 2547.36 by 2360.00 um, with the bank column in the middle and the output FIFO in the northeast corner

.. image:: pictures/22_release_2_0_1.png
   :width: 420
   :alt: Release 2.0.1, final layout, 2681.28 by 2360.00 um, with the bank column east of the centre and the output FIFO in the northeast corner

The ECO stop
------------

The derivative's third ECO round applied six electrical change files, ten
resizes of ``fanout10767`` and ``core.bank[0].layer_bank.b_dout[11]_reg``,
and stopped in its first ``repair_design``:

.. code-block:: text

   eco: 0 hold buffers and 10 resized cells from 6 change files, 0 copies of an earlier file's buffer left out
   [ERROR EST-0104] inconsistent parasitics state

Run by hand on the same database, the round stopped with any one resize and
with a resize to the cell's own master, and passed with no change file. The
sign-off notes and the tool's sources show why: a resize made outside the
resizer once the parasitics are loaded leaves the net pending, and the next
repair refuses to start. The second round had made its resizes after three
hold buffers, whose insertion had left the parasitics tracking on, so it
passed. Commit 5eb7ad5 makes every resize of the change files before the
round loads its global routes and extraction, after the fillers are removed
and the placement is checked. On the third round's database it then
repaired and routed: 0 routing markers, 0 nets over the antenna rules. The
first and second rounds, which had passed, are made again by the new order.

Gate-level runs from random starts
----------------------------------

Sign-off's ``gatesim`` on release 1.4's final netlist failed 12 of 24
items, every run of the final netlist from random starts 1 and 2:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 1297 s
   final/test=workload,cases=cases: fails from seed1, seed2: %Error: sram_2p_model.sv:111: ...
       B_CLK pulse of 0.000 ns at 4.470 ns, below 0.40 ns

A copy of the simulation with a probe on the read-clock switch shows the
state at the first core clock edge, 4.47 ns after the start, before any
reset has reached the core domain (``rst`` is ``core_rst_n``):

.. code-block:: text

   PROBE 4460 sel=1 core_en=1 latch=1 coregclk=0 linkgclk=0 bclk=0 rst=1 st=111000
   PROBE bclk 1 at 4470 sel=1 coregclk=1 linkgclk=0
   PROBE sel 0 at 4470
   PROBE bclk 0 at 4470 sel=0 coregclk=1 linkgclk=0

The switch starts with three state bits set, its select high and its core
gate open, and drops the select in the same edge that the gate passes. The
core domain takes ``rst_n`` 31 to 32 core cycles late on purpose, so that a
running MBIST and the switch stop through their own states (review row T5),
and until then the switch runs from whatever state power-up gave it. Every
one of the 24 failing runs, repeated with the model's errors allowed to
continue, reports that one error and ends in BENCH PASS. Starts 3 and all
ones, and every start of the synthesized netlist, pass. The earlier
releases have the same switch, and their gate-level runs drew other states.

A trial that shut both read clock gates while ``rst_n`` is low, released
through a reset synchronizer on each gate's clock, removed the pulse, but
the bench's ``reset_mbist`` run then failed the wrapper's rule that no port
is active around a ``BIST_EN`` change: ``rst_n`` during MBIST stopped the
FIFO's clock in the middle of the test, so the macro's last access and the
``BIST_EN`` change had no idle cycle between them. The trial was dropped.
The item stands in ``signoff/pending``, and release 1.4's sign-off is OPEN.

The derivative's final netlist passed every gate-level run from every start
(24 of 24), since its random starts put the switch in other states.

Antenna miss of the derivative
------------------------------

The derivative's sign-off failed ``antenna`` on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 129 s
   fail nets: 1 nets break an antenna rule: net13197 on Metal3 at fanout13390/A (ratio 428.86, at most 200.00)
   strict_antenna: Ant.b_Metal3: 2 markers, worst cumulative ratio 429.6, at (1826.94, 490.09) (1826.94, 488.22)
   SIGNOFF FAIL lielupe_sbe_d64 (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The third ECO round's check found the net, and its three repair passes
inserted 1, 20 and 2 diodes without bringing it under the rule. The round
is the stage's last, and the stage does not count antenna nets among its
targets, so the build went on. The net is listed in ``signoff/pending``
after the run; the run was not repeated with the row. A scripted antenna
repair on the routed database, with a jumper or a diode beside
``fanout13390``, is open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (build of record)
     - Release 1.4
     - Release 2.0 (build of record)
     - Release 2.0.1
   * - Sign-off
     - PASS, 28 passed
     - OPEN, 27 passed, ``gatesim`` pending
     - PASS, 28 passed
     - FAIL, 27 passed, ``antenna`` failed (pending after the run)
   * - Own checks of ``scripts/signoff.sh``
     - 11 of 11 (with the metal-only change's)
     - 9 of 9
     - 10 of 10
     - 9 of 9 (the command fails)
   * - Logic cells synthesized, without buffers, ties and pads
     - 38,921 (patched copy)
     - 39,176
     - 47,284
     - 47,683
   * - Setup, worst of every mode, slow corner
     - +0.084 ns
     - +0.132 ns
     - +0.097 ns
     - +0.147 ns
   * - Hold, worst of every mode and corner
     - +0.045 ns
     - +0.021 ns (``shift``, fast)
     - +0.052 ns
     - +0.036 ns (output link, fast)
   * - Output link hold beyond 0.3 ns, fast corner; setup, slow corner
     - +0.045 ns; 1.664 ns
     - +0.037 ns; 1.670 ns
     - +0.062 ns; 1.518 ns
     - +0.036 ns; 1.383 ns
   * - Input link setup, slow corner
     - +2.486 ns
     - +1.040 ns
     - +2.622 ns
     - met
   * - Core clock insertion and skew, final
     - 2.611 ns, 0.213 ns
     - 2.802 ns, 0.400 ns
     - 3.022 ns, 0.406 ns
     - 2.941 ns, 0.371 ns
   * - Scan clock port skew
     - 0.743 ns
     - 1.362 ns
     - 0.535 ns
     - 0.603 ns
   * - Workload and clock network power, typical corner
     - 66.9 mW, 21.7 mW
     - 67.2 mW, 22.0 mW
     - 69.3 mW, 22.5 mW
     - 69.8 mW, 22.9 mW
   * - Static IR drop at the workload; at 1.25 x peak, VDD and VSS
     - 0.44%; 0.62%, 0.67%
     - 0.47%; 0.66%, 0.72%
     - 0.49%; 0.68%, 0.76%
     - 0.54%; 0.79%, 0.83%
   * - Utilization, routed
     - 58.9%
     - 59.0%
     - 58.9%
     - 59.1%
   * - Mutants caught
     - 90%, 100% (patched copy)
     - 90%, 100%
     - 86.7%, 100%
     - 86.7%, 100%
   * - Merge cycles, stalls
     - 269, 0
     - 269, 0
     - 525, 0
     - 525, 0

Not run or open
---------------

- ``signoff run --release`` of release 1.4, which needs nothing open.
- A fix of the switch's power-up state (section above).
- The cause of the core clock's routed skew of 0.400 ns on release 1.4,
  against 0.211 ns on release 1.2 with the same flow and 0.187 ns at the
  tree stage of this build.
- ATPG, dynamic IR drop and a capture-mode simulation, as for every release.
- The repair of the derivative's antenna net, and a sign-off run of the
  derivative with its pending row.
- ``signoff run --release`` of the derivative, which needs nothing open.
