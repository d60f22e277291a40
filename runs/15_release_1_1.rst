Release 1.1 first build
=======================

This was the first build of record of release 1.1. Its views read-back
failed, and the run record "Release 1.1 build of record" replaces it with a
build of commit 100480c, which fixes the timing model and the ECO's repeated
hold changes and repeats this build's placed, tree and routed databases.
The figures below are this build's.

This build is one ``make signoff THREADS=4`` with ``SIGNOFF_JOBS=12`` on a
clean clone of commit 7ef26f4, in an empty build folder. It carries the
release 1.1 changes: the core clock from two taps beside the bank column
with its buffers sized to their loads, the output link's data window
centred, ``scan_en`` timed in ``capture``, no buffer left driving only
antenna diodes, and Metal3 fill. The RTL is unchanged since the freeze at
a766f06, and the netlist, the placed database and the scan chains are byte
for byte those of release 1.0.

.. image:: pictures/15_release_1_1.png
   :width: 420
   :alt: Routed chip of this build: pad ring, bank column, output FIFO, signal wiring

.. code-block:: text

   cts: core_trunk trunk of 4 buffers, (432 365) (432 865) (579 1218) (1274 1218)
   cts: core_west trunk of 2 buffers, (1274 1218) (819 1218)
   cts: core_east trunk of 2 buffers, (1274 1218) (1725 1218)
   cts: core.sorter.array\[0\].sort.array_gate.gate, 545 clock pins from 2.788 to 2.681 ns, 1 levels up, target 2.666 ns
   route: core clock on the global routes 2.481 to 2.676 ns, skew 0.195 ns over 6782 clock pins
   timing: 6_route core clock 2.3737 to 2.6130 ns, skew 0.2393 ns over 6799 pins
   eco: balanced core clock 2.374 to 2.613 ns, skew 0.239 ns over 6799 clock pins
   eco_hold: func fast hold -0.135 ns before, 0.061 ns after 11 new buffers and 0 resized cells
   eco: round 1 summary: 0 targets missed
   SIGNOFF PASS lielupe_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 8 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan antennas), 1 failed (views)
   strict_antenna: 0 markers in all, 31 rules run

Core clock tree
---------------

The release 1.0 tree ran from one tap in the middle pin channel and drove
leaves on both sides of the 703 um bank column. On the routed database of
release 1.0 (``scripts/clock_tree/structure.tcl`` with the route stage's
extraction), 228 pins after 3.05 ns sat under 11 branch buffers at the
column's west edge or over its north end, each driving 0.56 to 2.15 mm of
routed net. The wire to the leaf input added up to 0.256 ns there, and 81
leaf buffers had an input net over 600 um. Every level was
``sg13g2_buf_16``, and the tree took 44.9 of the workload's 90.1 mW.

The new trunk splits in the middle of the column and reaches a tap on each
side over branches of equal length, and each side has a tree of its own
(Clock trees and routing, section Core clock). The figures at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - Tree, placement estimate
     - 2.706 to 3.142 ns, skew 0.436 ns
     - 2.563 to 2.736 ns, skew 0.173 ns
   * - Routed, extracted, before the ECO
     - 2.673 to 3.330 ns, skew 0.657 ns
     - 2.374 to 2.613 ns, skew 0.239 ns
   * - After the ECO (``make clock_tree``)
     - 2.791 to 3.322 ns, skew 0.530 ns
     - 2.374 to 2.614 ns, skew 0.240 ns
   * - ECO balance buffers
     - 64 (the whole budget)
     - 0 (budget 16)
   * - Pin to tap, routed
     - 1.531 ns
     - 1.336 ns west, 1.377 ns east
   * - Leaf buffers with an input net over 600 um, routed
     - 81
     - 25, all in the pin channels; none west or east of the column
   * - Core clock tree cells
     - 1,351 ``buf_16``, 36 ``buf_8``
     - 245 ``buf_16``, 32 ``buf_8``, 978 ``buf_4``
   * - Clock network power, typical corner (sign-off)
     - 44.9 mW
     - 21.7 mW
   * - Workload power, typical corner (sign-off)
     - 90.1 mW
     - 66.5 mW

The routed skew is 0.2 ns wider than the placement estimate's, as in every
build. Three attempts on the placed tree decided the design, each judged on
the structure report: with the gates' clock pins hung on the taps the two
sides' trees came out one level apart and the skew rose to 0.554 ns; with the
split copies at half drive a ``sg13g2_buf_4`` took 0.44 ns into eight tree
buffers; and with a leaf buffer given to every register on a net that also
drove buffers, the tree builder's load-less buffers on leaf nets put 122
registers a level too deep. The build keeps the gates on the tree and moves
a late gated branch up a level, keeps the driver's cell on split copies, and
counts only loaded buffers. On the global routes the tree's skew was 0.195
ns, against 0.603 ns in release 1.0.

Output link, scan enable and antennas
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - Output hold at the pins, fast corner
     - +0.034 ns against a minimum of 0
     - +0.051 ns against a minimum of -0.3 ns (``tx_data[0]``)
   * - Output setup at the pins, slow corner
     - +2.079 ns
     - +1.668 ns (``tx_data[15]``)
   * - ``capture`` hold, with ``scan_en`` live
     - not timed at ``SCE``
     - +0.068 ns at the fast corner
   * - Diodes on nets without a gate (``make antennas``)
     - 25
     - 0
   * - Stricter antenna deck (``make strict_antenna``)
     - 1 gate at 202.6
     - 0 markers

The tree stage's one-corner sessions (``flow/link_outputs.tcl``) put 40 delay
cells in front of the output pads. The route stage's repair then buffered the
long nets from the scan output muxes, and ``tx_data[0]`` to ``[5]`` came
0.015 to 0.135 ns short of hold in the ECO's first round. The ECO's
functional hold session at the fast corner added 11 more cells, bounded by
the round's setup slack. ``scan_en`` got five cells behind its pad in the
capture hold pass (hold slack -0.366 ns before, +0.305 ns after, on the
placement). The route stage took out one buffer that drove only diodes and
the ECO four, whose 18 diodes went back onto the nets that had fed them.

Two faults were met on the way to this build. The first build of the new
flow, of commit 27e2544, crashed in the ECO's antenna repair (signal 11 in
``insertDiode``), because removing diodes left gaps in the names that
``repair_antennas`` counts. Its continuation with the fixes of 16d780b and
3811dcc, from the same routed database, failed sign-off on one density
window (``M3Fil.h`` at 24.95% of Metal3 in the window from (400, 800) um), and
the stricter antenna deck marked a gate behind ``A_MEN`` of ``bank[0]`` at
216.2, whose diode the ECO's net split had left on the old net. Commit
7ef26f4 adds Metal3 fill tiles and moves each SRAM pin's diode with its pin.
With the Metal3 tiles, the kit's density deck gave no marker on that
layout. This build repeats the placed, tree and routed databases of that
continuation byte for byte.

Grid and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS, ``func`` and ``mbist`` (sign-off)
     - +0.127 ns
     - +0.131 ns
   * - Hold WNS, every mode and corner (sign-off)
     - +0.034 ns
     - +0.051 ns
   * - Static drop at 1.25 times the fast corner's power (``make grid_check``)
     - VDD 1.05%, VSS 1.07%
     - VDD 0.62%, VSS 0.69%
   * - Static drop at the workload, typical corner (sign-off)
     - 0.68%, 0.69%
     - 0.45% at worst
   * - Routed utilization (``make check_floorplan_final``)
     - 60.2%
     - 58.6%
   * - Antenna diodes (``make antennas``)
     - 3,713
     - 3,724

Found and not fixed
-------------------

The ECO applies each mode and corner's hold changes in turn, and five
sessions of the first round proposed the same delay cell in front of one hold
buffer on the ``rx_data[0]`` path. The second round put in all five, so that
path holds five ``sg13g2_dlygate4sd3_1`` where one was asked for, and the
input link's worst setup slack at the slow corner is +0.836 ns, against
+2.391 ns in release 1.0. It meets the specification's budget. The replay
does not yet merge equal changes from different sessions.

Time
----

The build started at 07:48 and its last own check ended at 09:50, 2 h 2 min
from the empty folder, with the sign-off command on 12 cores.

The views read-back failed: reading the slow corner's Liberty model back,
its session gives every ``tx_data`` and ``tx_valid`` port a hold slack of
about -2e26 ns, against 1.63 to 2.00 ns from the netlist with its SPEF. The
fast and typical models read back within their limits, and the same check
passed on the continuation build of 3811dcc. The cause was not looked into.

Not run: the kit's DRC deck with its extra rules on this GDS, dynamic IR
drop, ATPG and a capture-mode simulation.
