Read-clock switch and antenna repair: builds of record
======================================================

Release 1.4's sign-off was OPEN on one item. From random starts 1 and 2,
the gate-level runs of its final netlist stopped at the first core clock
edge on a zero-width pulse of the output FIFO's ``B_CLK``, which the SRAM
model's pulse check rejects. Release 2.0.1's sign-off failed on one net
over the antenna rule. Both parts were built again from commit 30cf545,
which holds a change to the read-clock switch and an antenna repair step
in the ECO stage.

Cause of the pulse
------------------

The core domain takes ``rst_n`` 31 to 32 core cycles late, so that a
running MBIST and the read-clock switch stop through their own states
(review row T5). Until then the switch ran from whatever state power-up gave
its registers, and the delayed core reset dropped the select
asynchronously. The reset is released from a core-domain flop, so it asserts
just after a core clock edge. With the select high and the core gate open,
the select fell in the same edge that the gate passed, which in the
zero-delay gate-level model is a pulse of no width. Synthesis had recoded the
switch's state one-hot, so a random start could also hold several states at
once.

A bench that starts the switch from every combination of its registers and
inputs under ``rst_n`` (``scripts/powerup``, 8,192 starts at four phases of
``rx_clk`` in its first version) showed how wide the hazard was. Release
1.4's switch passed 4,463 of the 8,192 starts. A first trial (commit
abc4035, reverted in bc078b6) kept the state binary and dropped the select
from the core clock only after the core gate had been shut for a cycle. It
passed 4,553, because most failing starts were cut by the delayed reset
itself or switched beside an open link gate.

Fix
---

Commit 30cf545 changes ``sbe_clock_reset`` only:

- The switch's state machine sets ``select_request``. ``read_clock_select``
  has no reset and follows the request only at a core clock edge after a
  whole cycle with ``core_enable`` low, when the core gate passes nothing.
  The delayed core reset clears the request and ``core_enable`` at once, and
  the select follows at the next edge.
- The link side of the gate enable, ``link_enable_to_link``, resets to 0,
  and its reset synchronizer takes ``core_rst_n & rst_n_in``. ``rst_n``
  therefore shuts the link gate at once and keeps it shut until the core
  domain has left reset, so the select never moves beside an open link gate
  under reset.

Reachable states move the select as before, one core edge later in each
direction and still with both gates shut. The FIFO read side now leaves
reset a few link cycles after the core domain, since its clock gate opens
only then. The bench passes 17 of 17 runs at D = 32 and at D = 64, the
four-state check passes on the RTL and on the synthesized netlist, and the
mutants draw of sign-off is unchanged (three survivors, as before).

The power-up bench, in its final form (commit 9501ccc), runs every
combination of the switch's registers and inputs, the new request included,
at four ``rx_clk`` phases (16,384 starts), and 20,000 random starts that
also draw the reset delay bits, the core reset stages, ``rx_clk`` running
or stopped low or high, and an MBIST select input that changes every cycle.
It passes 36,384 of 36,384. ``make powerup_test`` runs it on a copy whose
select the delayed reset drops at once, where it passes 27,787, and CI runs
both. The change was read after it was made (design review, section
"Review of the read-clock switch change", rows G1 to G8).

Antenna repair
--------------

In release 2.0.1 the ECO stage's last round left ``net13197`` at a
cumulative Metal3 ratio of 428.9 against 200 at ``fanout13390/A``, an
``sg13g2_buf_1`` at the end of a 540 um wire. The round's three repair
passes had put five diodes on the net, the nearest 26 um from the gate, and
the router joined each of them on Metal4, above the gate's own piece of
Metal3, so ``check_antennas`` counted none of them.

Commit e0e84a3 adds ``flow/antenna_resize.tcl`` to each ECO round after the
repair passes. A gate that is still over the rule is resized to the
smallest drive of the same function whose gate area, from the cells' LEF,
brings every violated ratio under 90% of the limit. The resized cells are
legalized with every other cell held in place, and their nets are routed
again. On release 2.0.1's ECO database, run by hand, it took
``fanout13390`` from ``sg13g2_buf_1`` to ``sg13g2_buf_8`` (2.20 times the
limit, gate area 0.18 to 0.73 um2), and left 0 antenna nets and 0 routing
markers. A gate with no larger drive, or none that is large enough, is
reported and left, as the derivative's first round did with an
``sg13g2_mux2_1`` pin (its net was mended by the next round's routing).

Builds
------

Both parts were built side by side on 15 cores, each in a clean clone of
commit 30cf545 with an empty build folder: ``env SIGNOFF_JOBS=6 make signoff
THREADS=4`` for release 1.4 and ``make signoff_d64`` for release 2.0.1, the
derivative's routing and ECO at six threads as its settings give. Release
1.4 reached the end of its own checks in 2 h 57 min and release 2.0.1 in
4 h 13 min, with other runs on the machine beside them. Both clones had the
pending row of the gate-level runs, and release 2.0.1's also the row of the
antenna net. Every gate-level run passed and no antenna net was left, so each
run's ``gatesim`` or ``antenna`` check reported a row with nothing under it
and gave SIGNOFF FAIL for that alone. The rows were removed (commit 2215212),
and ``signoff run --release`` ran from the project's checkout, with
``build/lielupe_sbe`` and ``build/lielupe_sbe_d64`` linked to the two build
folders. It compared the lock and the figures that each build's
``--record`` had written.

.. code-block:: text

   eco: target: setup slack at least 0.020 ns in every mode and corner, worst 0.093 ns in func slow: met
   eco: target: hold slack at least 0.020 ns in every mode and corner, worst 0.044 ns in shift fast: met
   eco: target: core clock skew at most 0.6 ns, 0.464 ns over 6864 pins: met
   FAIL  gatesim      24 of 25 items passed, 1648 s
           fail pending/final/*: nothing fails under the pending row lielupe_sbe:gatesim:final/*: remove the row
   signoff.sh: 9 passed (scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 1 failed (command)
   PASS  gatesim      24 of 24 items passed, 1739 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   strict_antenna: 0 markers in all, 31 rules run

   eco: target: setup slack at least 0.020 ns in every mode and corner, worst 0.187 ns in func slow: met
   FAIL  antenna      1 of 2 items passed, 392 s
           fail pending/nets: nothing fails under the pending row lielupe_sbe_d64:antenna:nets: remove the row
   PASS  gatesim      24 of 24 items passed, 2234 s
   SIGNOFF PASS lielupe_sbe_d64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   strict_antenna: 0 markers in all, 31 rules run

The extra-rules DRC deck (``signoff/lielupe_sbe_extra_rules.toml`` and
``signoff/lielupe_sbe_d64_extra_rules.toml``, ``--only drc -j 3``) passed on
both GDS, in 52 and 57 minutes.

.. image:: pictures/23_release_1_4.png
   :width: 420
   :alt: Release 1.4, final layout, 2547.36 by 2360.00 um, with the bank column in the middle and the output FIFO in the northeast corner

.. image:: pictures/23_release_2_0_1.png
   :width: 420
   :alt: Release 2.0.1, final layout, 2681.28 by 2360.00 um, with the bank column east of the centre and the output FIFO in the northeast corner

Release 1.4's ECO stage needed two rounds, with 16 balance buffers in the
first (the project's limit is 16) and 14 hold buffers in the second.
Release 2.0.1's needed two rounds with no balance buffer and 13 hold
buffers and 5 resizes in the second, and its antenna step found nothing
left to resize.

Two other builds were started for this record and stopped. Clones of abc4035,
the first trial, were stopped in their routing stage once the power-up
bench showed that the trial was no fix. A build of the derivative from
bc078b6, release 1.4's switch with the antenna step, was started from the
routed database of the earlier release 2.0.1 build, whose stages matched by
content. Its third ECO round resized ``fanout13390`` from ``sg13g2_buf_1``
to ``sg13g2_buf_8`` as in the trial by hand and left 0 antenna nets, and it
was stopped in its sign-off once the build of 30cf545 had passed its ECO
stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, build of 5eb7ad5
     - Release 1.4
     - Release 2.0.1, build of 5eb7ad5
     - Release 2.0.1
   * - Sign-off
     - OPEN, 27 passed, ``gatesim`` pending
     - PASS, 30 passed (``--release``)
     - FAIL, 27 passed, ``antenna`` failed
     - PASS, 30 passed (``--release``)
   * - Gate-level runs of the final netlist
     - 12 of 24 fail (starts 1 and 2)
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Own checks of ``scripts/signoff.sh``
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - Logic cells
     - 39,176
     - 39,072
     - 47,683
     - 47,873
   * - Setup, func and mbist, slow corner
     - +0.132 ns
     - +0.094 ns
     - +0.147 ns
     - +0.187 ns
   * - Hold, every mode and corner
     - +0.021 ns
     - +0.044 ns
     - +0.036 ns
     - +0.047 ns
   * - Core clock insertion and skew
     - 2.802 and 0.400 ns
     - 2.820 and 0.464 ns
     - 2.941 and 0.371 ns
     - 2.992 and 0.427 ns
   * - Scan clock port skew
     - 1.362 ns
     - 0.766 ns
     - 0.603 ns
     - 0.566 ns
   * - ECO rounds, balance buffers
     - 2, 0
     - 2, 16
     - 3, 0
     - 2, 0
   * - Workload power, typical corner
     - 67.2 mW
     - 67.2 mW
     - 69.8 mW
     - 69.4 mW
   * - Static IR drop at 1.25 x peak power, VDD / VSS
     - 0.66% / 0.72%
     - 0.65% / 0.67%
     - 0.79% / 0.83%
     - 0.63% / 0.73%
   * - Antenna nets, stricter deck markers
     - 0, 0
     - 0, 0
     - 1, 10
     - 0, 0

What went unchecked
-------------------

- The fix of the zero-width pulse rests on the power-up bench and on the
  gate-level runs of this one netlist. A gate-level run with cell delays, in
  which an asynchronous change of the link gate's enable could meet the
  gate latch's window (review row G2), was not made.
- No project bench asserts ``rst_n`` during MBIST with ``rx_clk`` stopped.
  The review's own bench did, at 24 points, and found no short pulse.
- The bench runs took 51 to 59 s, over the 40 s of the sign-off command's
  note.
- The wider routed core clock skew of release 1.4 (0.464 ns, with all 16
  balance buffers used) was not traced.
