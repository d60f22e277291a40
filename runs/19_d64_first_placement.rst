Derivative first synthesis and placement
========================================

These runs are the first synthesis of the D = 64 derivative
``lielupe_sbe_d64`` and two placements that decided where its bank column
stands. They were made at 4 threads on the sources of commit 70d8dd1, in a
build folder of their own, with ``make d64_synth`` and then ``make gplace
place groute picture`` with the derivative's settings (``make
d64_settings``). The sources are release 1.3's patched copy with
``d64/rtl.patch`` and ``d64/tb.patch`` after it, and every run's vectors
made at D = 64.

First synthesis
---------------

.. code-block:: text

   synth: 47284 cells without buffers, ties and pads, 737157 um2, 8109 flops
   floorplan: 53% of this netlist over the 1648.08 um core height gives a core width of 1970.88 um
   floorplan: the netlist needs 1721437 um2 of cells and macros, 53.0% of the frozen core
   floorplan: die 2681.28 x 2360.00 um, core 1970.88 x 1648.08 um
   floorplan: 8109 scan flops, chains not stitched

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (patched copy, D = 32)
     - Plan's estimate for D = 64
     - First synthesis at D = 64
   * - Logic cells without buffers, ties and pads
     - 38,921
     - about 49,000
     - 47,284
   * - Flops
     - 7,365
     - about 8,100
     - 8,109
   * - Cell area of those cells
     - 635,035 um2
     -
     - 737,157 um2
   * - Area the floorplan counts (flops as scan twins, macros included)
     - 1,608,146 um2 (release 1.2's netlist)
     - about 119,000 um2 more
     - 1,721,437 um2, 113,291 um2 more
   * - Core width at 53%
     - 1,836.96 um (frozen at the RTL freeze)
     - about 1.97 mm
     - 1,970.88 um
   * - Die
     - 2,547.36 x 2,360.00 um
     - about 2.68 x 2.36 mm
     - 2,681.28 x 2,360.00 um

The netlist came in 1,700 logic cells under the estimate and within 0.1% of
its flops. The flops grew by 744, close to the 760 that the plan's review
expected from the sort arrays less two bank line slots. ``CORE_WIDTH=1970.88``
is now the derivative's frozen setting, and the floorplan check holds it.

Bank column
-----------

The floorplan shares the width beside the column by the cell area of the
units on each side (``COLUMN_PLACE=balanced``). Mapped logic carries no unit
name, so each cell takes the unit of the nearest named register.

.. list-table::
   :header-rows: 1

   * - Unit
     - D = 32 (um2)
     - D = 64 (um2)
   * - Sorter
     - 160,265
     - 319,906
   * - Bank wrappers
     - 231,024
     - 183,404
   * - Receiver and parser
     - 35,956
     - 35,759
   * - Merge
     - 168,989
     - 168,467
   * - Boolean stage
     - 88,722
     - 88,404
   * - FIFO controller, transmitter, MBIST, clocks and resets
     - 56,340
     - 57,997

The first trial counted the bank wrappers half on each side, since their
cells stand at both ends of the channels. That gave the west strip 47.2% of
the free width, so the column stood at x 953.76 um, 35 um west of the
centre. Both strips then held about the same fill, 39.5% west and 37.8% east,
but only because the placer put the second sort array east of the column:

.. code-block:: text

   floorplan: 448831 um2 of the units west of the column and 502459 um2 east, so the west strip takes 47.2% of the free width
   core.sorter  e  77585
   core.sorter  w  79790
   groute: FAIL, 16 gcells overflow, 16 of them in the pin channels

Its insertion bus then crossed the column, and 16 gcells in three channels
between x 1289 and 1317 um overflowed on Metal5, each with a capacity of 0.
What took those gcells' capacity was not traced, since the second trial has
no overflow. The placed report of this trial was overwritten by the second
one before its register paths were read.

The bank wrappers are written from the sorter, and the plan puts them at the
channels' west mouths, so the second trial counts them on the west side. For
release 1.2's netlist this rule gives 51.1%, close to the centred column
that closed timing there. For the derivative it gives 56.8% and a column at
x 1075.68 um. The west strip is 720.5 um wide (release 1.2: 567.4 um) and
the east strip 547.6 um (566.8 um), so the added width went to the west, as
the plan's review expected.

.. image:: pictures/19_d64_placement.png
   :width: 420
   :alt: Placed derivative of the second trial: both sort arrays fill the wider west strip, the bank column stands east of the centre, and the merge and boolean stage fill the east strip with some room left below the output FIFO

.. code-block:: text

   floorplan: 540403 um2 of the units west of the column and 410887 um2 east, so the west strip takes 56.8% of the free width
   floorplan: bank column at x 1075.68 um, top 1735.96 um, FIFO channel 60.10 um above it
   core.sorter  w  156936
   core.sorter  e  441
   groute: PASS, no overflow
   worst slack max -0.113
   worst slack max -0.196

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (placed)
     - Trial 1 (47.2%)
     - Trial 2 (56.8%)
   * - West and east strip width (um)
     - 567.4, 566.8
     - 598.6, 669.5
     - 720.5, 547.6
   * - Cell fill of the west and east strip
     - 40.1%, 36.0%
     - 39.5%, 37.8%
     - 40.6%, 37.2%
   * - Sort arrays east of the column
     - none
     - one
     - none
   * - Global route overflow (``make groute``)
     - 0 gcells
     - 16 gcells
     - 0 gcells
   * - Placed setup WNS, func, ideal clocks, after repair and after detailed placement
     - +0.109, +0.041 ns
     - not read
     - -0.113, -0.196 ns

Release 1.2's strip figures come from the placed database of the release
1.3 build of record (b8fc02e), and its placed slack from the CI build of
77098d9, whose flow is the same.

The second trial's worst placed paths are the sort arrays' insertion paths,
from a group's key copy through the compare to an entry's ``drain_position``
register, 0.24 ns worse than the same paths at D = 32. The clock tree stage
was run on this trial as a check. Its repair took setup to +0.081 ns (release
1.2: +0.082 ns), with the core clock at 2.940 ns insertion and 0.241 ns skew
(release 1.2: 2.716 and 0.148 ns), so no RTL change was made for placed
timing.

.. code-block:: text

   worst slack max 0.081
   cts: repaired core_clk insertion 2.940 ns (latest), 2.804 ns (mean), skew 0.241 ns over 7598 clock pins
   hold: rst_n hold slack -1.968 ns before, 0.320 ns after 6 delay cells

Not run here: routing, the ECO and sign-off, which belong to the
derivative's first full build.
