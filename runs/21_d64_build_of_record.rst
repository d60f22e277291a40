Derivative build of record
==========================

This build is one ``make signoff_d64 THREADS=4`` with ``SIGNOFF_JOBS=6`` on
a clean clone of commit ab71c09, in an empty build folder. The one command
built the D = 64 derivative ``lielupe_sbe_d64`` from its patched sources to
its GDS and views, ran its sign-off (``signoff/lielupe_sbe_d64.toml``, with
``--record``) and its own checks. Beside it, on the same 15 cores, one
``make signoff THREADS=4`` with ``SIGNOFF_JOBS=6`` on a second clean clone of
the same commit built releases 1.2 and 1.3 (section "Releases 1.2 and 1.3 of
the same commit").

The sign-off run gave SIGNOFF PASS, 28 passed, with ``signoff/pending``
empty, and the ten own checks passed. The goals on power and die area
passed with it. The sign-off command compared no lock and no record in this
clone outside the project's checkout; its ``--record`` run wrote the
derivative's 17 figures into the clone's ``runs/signoff.csv``, whose rows
were copied into the project, and the release run below compared both.

.. image:: pictures/21_d64_build_of_record.png
   :width: 420
   :alt: Final layout of the derivative, 2681.28 by 2360.00 um, with the bank column east of the centre, the sort arrays in the west strip and the output FIFO in the northeast corner

.. code-block:: text

   spares: 2 groups added for reach, every logic cell within 213.2 um of a logic group
   scan: chain 0, 1022 flops, 1 lockup latches, 2 domains
   cts: repaired core_clk insertion 2.951 ns (latest), 2.806 ns (mean), skew 0.263 ns over 7612 clock pins
   route: 0 routing markers left, 3 nets break the antenna rules
   eco: round 0 target: no capacitance miss at any corner, capture slow 1, capture typ 1 pins: missed
   eco_hold: capture slow fanout10689 resized from sg13g2_buf_1 to sg13g2_buf_2
   eco: round 2 summary: 0 targets missed
   PASS  electrical   37 of 37 items passed, 419 s
   PASS  slack        84 of 84 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 1991 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lielupe_sbe_d64: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)
   base_digest: cells a7c7599984f1...8ec0  build/lielupe_sbe_d64/6_final.odb
   base_digest: gds cdeae0b40c05...3584  build/lielupe_sbe_d64/6_final.gds

The change from the first full build
------------------------------------

The first full build (run record "Derivative first full build") left one
miss: ``fanout10689``, an ``sg13g2_buf_1`` of a repair fanout tree, drove
328.6 fF against its 300 fF limit in mode ``capture`` at the slow corner.
The net is live only in ``capture``, where the scan enable is free, and
each ECO round's repair session times one functional mode, so no round took
it up. Commit ab71c09 adds an electrical session to each ECO round: for
every mode and corner of the round's summary with a slew or capacitance
miss, ``flow/eco_hold.tcl`` with ``REPAIR=electrical`` steps each driver of
a miss up to the next drive of its cell family, and the next round makes
the resize with the hold changes. Release 1.2 has no such miss in any of its
ECO rounds, so it gets no such session, and its rebuilt base has its
recorded digests (below).

From the start of this build, the new ECO stage also ran by itself on a
copy of the first full build's routed database, whose ``6_route.odb`` has
the same MD5 as this build's (769c507d...), to see its result before this
build reached it. Round 0 was the first build's round 0, and the
electrical sessions of ``capture`` at the slow and typical corners each
resized ``fanout10689`` to ``sg13g2_buf_2``:

.. code-block:: text

   eco_hold: capture slow fanout10689 resized from sg13g2_buf_1 to sg13g2_buf_2
   eco_hold: capture slow 0 drivers of capacitance or slew misses left after 1 steps
   eco: round 1 target: no capacitance miss at any corner: met
   eco: round 2 summary: 0 targets missed

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes made in the round
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Other targets missed
   * - Routed database
     - 
     - +0.007
     - +0.229
     - 
   * - 0
     - 224 new, resized or moved cells
     - -0.153, ``func`` slow
     - -0.184, ``func`` fast (``tx_data[0]``)
     - capacitance, ``capture`` slow and typical, 1 pin
   * - 1
     - 10 hold buffers, ``fanout10689`` resized (two change files)
     - +0.075
     - -0.019, ``func`` fast (``tx_data[0]``)
     - none
   * - 2
     - 2 hold buffers
     - +0.097
     - +0.052, ``shift`` fast
     - none

The ECO added no clock balance buffer. The core clock stayed within 2.62 to
3.03 ns, with 0.396 ns of skew on the routed database and 0.406 ns after the
ECO. Round 0 is the same in both builds, as the routed databases are; the
first build's rounds 1 and 2 gave +0.017 and +0.117 ns of setup and -0.019
and +0.050 ns of hold.

Cost against release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (build of record)
     - Derivative (this build)
   * - Logic cells synthesized, without buffers, ties and pads
     - 38,921 (patched copy)
     - 47,284 (+21.5%)
   * - Flops, synthesized
     - 7,365
     - 8,109
   * - Scan flops and chains
     - 7,412 in 8 chains of 926 to 927
     - 8,173 in 8 chains of 1,021 to 1,022
   * - Spares
     - 444 in 35 groups, 38 used
     - 556 in 42 groups, none used
   * - Die
     - 2,547.36 x 2,360.00 um, 6.01 mm2
     - 2,681.28 x 2,360.00 um, 6.33 mm2 (+5.3%)
   * - Cell area and utilization (sign-off)
     - 916,100 um2, 58.9%
     - 1,047,620 um2 (+14.4%), 58.9%
   * - Setup, worst of every mode, slow corner
     - +0.084 ns
     - +0.097 ns (a reset recovery path into ``bank[1]``)
   * - Hold, worst of every mode and corner
     - +0.045 ns
     - +0.052 ns (``shift``, fast corner)
   * - Core clock insertion and skew (``make clock_tree``)
     - 2.611 ns, 0.213 ns
     - 3.022 ns, 0.406 ns
   * - Routed tree before the ECO
     - 2.599 ns, 0.201 ns
     - 3.019 ns, 0.396 ns
   * - Clock network and workload power, typical corner
     - 21.7 mW, 66.9 mW
     - 22.5 mW, 69.3 mW (goals 31 and 80 mW)
   * - Output link at the pins
     - hold +0.045 ns beyond 0.3 ns, setup 1.664 ns
     - hold +0.062 ns beyond 0.3 ns, setup 1.518 ns
   * - Input link setup, slow corner
     - 2.486 ns
     - 2.622 ns
   * - Link and scan clock port skew
     - 0.401 ns, 0.743 ns
     - 0.361 ns, 0.535 ns
   * - Static IR drop, workload and 1.25 x peak
     - 0.44%; VDD 0.62%, VSS 0.67%
     - 0.49%; VDD 0.68%, VSS 0.76%
   * - Mutants caught
     - 90% (27 of 30), 100% (20 of 20)
     - 86.7% (26 of 30), 100% (20 of 20)
   * - Line and branch coverage
     - 98.1%, 97.4%
     - 98.1%, 97.9%
   * - Merge cycles a line, workload
     - 269 (limit 280)
     - 525 (limit 536)

The setup figure is the worst of every check of sign-off's ``slack``,
here the recovery of a datapath reset into ``bank[1]``; the worst register
setup path has +0.117 ns.

The four surviving mutants are the first build's: the three of release 1.x
and the sorter key of ``array[0]`` never reset, for which the
specification's section on mutant survivors now gives the reasoning. It was
not proved, and no bench run can show it.

Own checks
----------

``scripts/signoff.sh`` ran the own checks with the derivative's make
settings and without release 1.3's ``change_paths``:

.. code-block:: text

   signoff.sh: scan_shift pass in 103 s
   signoff.sh: mbist_netlist pass in 108 s
   signoff.sh: xcheck pass in 58 s
   signoff.sh: clock_tree pass in 68 s
   signoff.sh: ir_em pass in 136 s
   signoff.sh: floorplan pass in 123 s
   signoff.sh: views pass in 476 s
   signoff.sh: antennas pass in 8 s
   signoff.sh: base_digest pass in 11 s
   mbist_sim: PASS, 9 macros
   mbist_sim_test: fault 5:0x9c:B:17:1 reported as MBIST_FAIL5 0x0000039c
   mbist_sim_test: fault 8:0x03:A:0:0 reported as MBIST_FAIL8 0x00000203
   xcheck: 2802 core cycles checked, 0 with an unknown control output
   clock_tree: insertion target pass, 3.022 ns against at most 3.30 ns
   clock_tree: skew target pass, 0.406 ns against at most 0.50 ns
   grid_check: VDD  drop        0.68% of 1.2 V (limit 2%), 8.18 mV at FILLER_172_1475/VDD (1063.6800, 1009.2600)  pass
   grid_check: VSS  drop        0.76% of 1.2 V (limit 2%), 9.07 mV at FILLER_171_1472/VSS (1063.6800, 1005.4800)  pass
   check_floorplan: scan chains pass (8 chains of 1021 to 1022 flops, 13 lockup latches, 0 flops left off, ...)
   check_floorplan: spares pass (556 spares in 42 groups, 1.17% of 47585 logic cells, 0 wired in; reach 213.0 um
     from the logic, 4 groups within 79.5 um of the register block, channel ends 86.1 um)
   views_check_test: 4 passed, 0 failed
   antennas: 3914 diodes in all, 0 nets with jumpers
   antennas: pass, every diode is on a net with a gate

The bad-input cases of the floorplan, clock tree, four-state, MBIST and
views checks failed as they must.

Layout decks beyond sign-off
----------------------------

The GDS of this build has the digest cdeae0b4...3584 (dates masked). The
same GDS was made first from the ECO trial's database above, whose
``6_eco.odb`` and ``6_final.odb`` have the MD5 of this build's, and the two
decks ran on that copy while this build went on:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2758 s
   strict_antenna: deck ran in 1524 s
   strict_antenna: 0 markers in all, 31 rules run

The first is ``signoff run signoff/lielupe_sbe_d64_extra_rules.toml --only
drc -j 3``, the kit's DRC deck with its extra rules, and the second ``make
strict_antenna``'s script on the final GDS.

Releases 1.2 and 1.3 of the same commit
---------------------------------------

``make signoff THREADS=4`` with ``SIGNOFF_JOBS=6`` on the second clone of
ab71c09 ran from 13:31 to 16:41, beside this build. Its ECO stage took the
new electrical sessions into account and found no slew or capacitance miss
in any round, so it made the same changes as before:

.. code-block:: text

   base_check: cells 60cf98372aa6...fa27 in build/lielupe_sbe/6_final.odb, recorded 60cf98372aa6...fa27
   base_check: gds f0232a7179bd...edcb in build/lielupe_sbe/6_final.gds, recorded f0232a7179bd...edcb
   base_check: pass, the rebuilt base is release 1.2 as recorded
   SIGNOFF PASS lielupe_sbe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff.sh: 11 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest change_paths), 0 failed (none)
   SIGNOFF PASS lielupe_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)

Release 1.2's ``6_eco.odb`` and release 1.3's ``6_final.odb`` have the same
MD5 as those of the release 1.3 build of record (commit b8fc02e), and
release 1.3's cell and GDS digests are that build's (cells 60cf9837...,
GDS d56a8846...). The ``--record`` runs wrote the same 17 figures of each
configuration into ``runs/signoff.csv``, so the file did not change, and
the figures of releases 1.2 and 1.3 in the README stand as they were.

Release runs
------------

From the project's checkout, with ``build`` linked to a folder that holds
this build and the releases 1.2 and 1.3 of the second clone,
``signoff run signoff/lielupe_sbe_d64.toml --release -j 10 --out
build/signoff_release/lielupe_sbe_d64`` ran from 17:42 to 18:07 and
compared the lock and the record (``runs/signoff.csv``, with the rows that
this build's ``--record`` wrote):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lielupe_sbe_d64: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its bench runs took 51 s in all, over the 40 s that the command's note asks
for; that is a note, not a failure. Releases 1.2 and 1.3 of this commit
have the databases of their builds of record, on which their release runs
passed (run record "Release 1.3 build of record"); they were not run again.

Time
----

Both builds started at 13:31. The derivative's routed database was ready
at 14:54, its ECO at 16:30, its GDS at 16:36 and its views at 16:49; the
sign-off run took 33 minutes and the own checks 18, so the command ended
at 17:41, 4 h 10 min from the empty folder. Releases 1.2 and 1.3 ended at
16:41. The ECO trial on the copy and the two layout decks ran beside them
on the same 15 cores.

Not run: dynamic IR drop, ATPG and a capture-mode simulation, as for
release 1.x.
