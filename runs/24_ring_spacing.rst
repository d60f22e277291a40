TopMetal2 ring spacing: builds of record
========================================

The final GDS of release 1.4 from commit 30cf545 breaks the kit's rule
TM2.bR twice, at (1273.68, 339.32) and (1273.68, 2019.40) um. The rule asks
5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run
side by side for more than 50 um. The sign-off run had not shown it. Both
parts were built again from commit 357e356, and the sign-off configurations
now run a deck of the project's own for the rule.

Cause and fix
-------------

The core ring is a 10 um VSS ring inside a 10 um VDD ring, with their
north and south sides on TopMetal2. ``flow/pdn.tcl`` set them 4.0 um apart,
the spacing that suits TopMetal1 and narrow TopMetal2 lines, so each side
broke TM2.bR over its whole 1,865 um length. The two markers are the middles
of those two gaps. Commit 357e356 sets the spacing of both layers to 5.0 um.
The VSS ring keeps its place 4 um outside the core and the VDD ring moves
1 um outward, which leaves 6.2 to 7.6 um to the pads. The core, rows,
straps and pad straps are unchanged.

The kit's deck holds TM2.bR among its recommended rules. Run here with
``run_drc.py --table=topmetal2``, it marked nothing on two 10 um TopMetal2
lines 4 um apart over 100 um. ``scripts/tm2_wide_space/tm2_wide_space.drc``
writes the rule out, and all four sign-off configurations run it as an own
deck (``decks.own``), so that each sign-off run's ``drc`` check now counts
its markers (item ``own/tm2_wide_space/TM2.bR``). ``make
tm2_wide_space_test``, which CI runs, sees it mark two 10 um lines 4 um
apart and a 4 um line 3 um beside a 10 um line, pass a clean layout and
stop on a missing GDS.

To see the deck on the real grid, the old and the new ``flow/pdn.tcl`` ran
on the floorplan of the new release 1.4 build, which the change does not
touch, and the TopMetal2 shapes of each result were streamed alone. The old
grid gives exactly the two places that the rule was broken at:

.. code-block:: text

   tm2_wide_space: 38 TopMetal2 shapes, 4 wide, 2 markers
   'TM2.bR' edge-pair: (341.2,337.32;2206.16,337.32)|(2206.16,341.32;341.2,341.32)
   'TM2.bR' edge-pair: (341.2,2017.4;2206.16,2017.4)|(2206.16,2021.4;341.2,2021.4)
   tm2_wide_space: 38 TopMetal2 shapes, 4 wide, 0 markers

A probe GDS of the placed new build, streamed with the pads, bond pads,
seal ring and the kit's metal fill, also gave 0 markers (127 TopMetal2
shapes, 86 of them wide).

Builds
------

Both parts were built side by side on 15 cores, each in a clean clone of
commit 357e356 with an empty build folder: ``env SIGNOFF_JOBS=6 make signoff
THREADS=4`` for release 1.4 and ``make signoff_d64`` for release 2.0.1.
Release 1.4 reached the end of its own checks in 2 h 48 min and release
2.0.1 in 4 h 3 min. The clones' configurations did not yet hold the own
deck.
``signoff run --release`` then ran from commit 1f2e78d's checkout, with
``build/lielupe_sbe`` and ``build/lielupe_sbe_d64`` linked to the two build
folders, and compared the lock and the figures that each build's
``--record`` had written.

.. code-block:: text

   eco: target: setup slack at least 0.020 ns in every mode and corner, worst 0.213 ns in func slow: met
   eco: target: hold slack at least 0.020 ns in every mode and corner, worst 0.041 ns in func fast: met
   eco: target: core clock skew at most 0.6 ns, 0.499 ns over 6864 pins: met
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)
   PASS  drc          4 of 4 items passed, 1235 s
   SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   strict_antenna: 0 markers in all, 31 rules run

   eco: target: setup slack at least 0.020 ns in every mode and corner, worst 0.134 ns in func slow: met
   eco: target: hold slack at least 0.020 ns in every mode and corner, worst 0.051 ns in func fast: met
   eco: target: core clock skew at most 0.6 ns, 0.460 ns over 7620 pins: met
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)
   PASS  drc          4 of 4 items passed, 1485 s
   SIGNOFF PASS lielupe_sbe_d64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   strict_antenna: 0 markers in all, 31 rules run

The ``drc`` check of each release run lists ``own/tm2_wide_space`` (1 rule
ran) among its passed items. The extra-rules DRC deck passed on both GDS,
in 38 and 44 minutes.

.. image:: pictures/24_release_1_4.png
   :width: 420
   :alt: Release 1.4, final layout, 2547.36 by 2360.00 um, with the bank column in the middle and the output FIFO in the northeast corner

.. image:: pictures/24_release_2_0_1.png
   :width: 420
   :alt: Release 2.0.1, final layout, 2681.28 by 2360.00 um, with the bank column east of the centre and the output FIFO in the northeast corner

Placement and routing came out different from the builds of 30cf545 (release
1.4's routed core clock skew before the ECO is 0.511 ns, where it was
0.493 ns), though the floorplan is the same. That was not traced. Release
1.4's ECO stage needed three rounds, with 16 balance buffers in the first
(the project's limit is 16), 14 hold buffers in the second and a setup
repair in the third. Its core clock skew ends at 0.499 ns against the
project's 0.50 ns. Release 2.0.1's needed three rounds with no balance
buffer, 12 hold buffers and 3 resizes in the second and 8 resizes in the
third, for slew and capacitance in the test modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, build of 30cf545
     - Release 1.4
     - Release 2.0.1, build of 30cf545
     - Release 2.0.1
   * - Core ring spacing
     - 4.0 um
     - 5.0 um
     - 4.0 um
     - 5.0 um
   * - TM2.bR markers (project's deck)
     - 2 (on the grid alone)
     - 0
     - not run
     - 0
   * - Sign-off, ``--release``
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - Own checks of ``scripts/signoff.sh``
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - Logic cells
     - 39,072
     - 39,072
     - 47,873
     - 47,873
   * - Setup, func and mbist, slow corner
     - +0.094 ns
     - +0.213 ns
     - +0.187 ns
     - +0.134 ns
   * - Hold, every mode and corner
     - +0.044 ns
     - +0.041 ns
     - +0.047 ns
     - +0.051 ns
   * - Routed core clock skew before the ECO
     - 0.493 ns
     - 0.511 ns
     - 0.470 ns
     - 0.449 ns
   * - Core clock insertion and skew
     - 2.820 and 0.464 ns
     - 2.819 and 0.499 ns
     - 2.992 and 0.427 ns
     - 2.993 and 0.460 ns
   * - Workload power, typical corner
     - 67.2 mW
     - 67.2 mW
     - 69.4 mW
     - 69.4 mW
   * - Worst static drop at 1.25 x peak power
     - VSS 0.67%
     - VSS 0.67%
     - VSS 0.73%
     - VSS 0.73%
   * - Extra-rules DRC, ``-j 3``
     - pass, 52 min
     - pass, 38 min
     - pass, 57 min
     - pass, 44 min
   * - Stricter antenna deck
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers

Not run or open
---------------

- The builds of 30cf545 and of every earlier release keep the 4.0 um
  spacing and break TM2.bR. They were not built again.
- The kit's own TM2.bR was not traced further than the test layout above.
- The core clock skew of release 1.4 meets the project's 0.50 ns by 1 ps.
  Its cause was not traced.
