Release 1.1 build of record
===========================

This build is one ``make signoff THREADS=4`` with ``SIGNOFF_JOBS=12`` on a
clean clone of commit 100480c, in an empty build folder. It carries the
release 1.1 changes of the first build (run record "Release 1.1 first
build", commit 7ef26f4) and two fixes to it:

- ``flow/views.tcl`` drops a delay table of the timing model when all of its
  values are negative or above 1e6 ns. On the first build the slow corner's
  model writer had filled the ``tx_clk`` falling-edge arc's rising output,
  which no path has, with about 2e26 ns instead of a negative value, so the
  old filter kept it and the views read-back gave every ``tx`` port a hold
  slack of about -2e26 ns.
- ``flow/eco.tcl`` makes a hold buffer once when several mode and corner
  sessions ask for the same cell on the same loads. On the first build five
  sessions each asked for one ``sg13g2_dlygate4sd3_1`` in the ``rx_data[0]``
  path, and all five were made.

The RTL is unchanged since the freeze at a766f06. The netlist, the placed,
tree and routed databases (``1_synth.v``, ``4_place.odb``, ``5_cts.odb``,
``6_route.odb``) are byte for byte those of the first build; the ECO and the
stages after it differ.

.. image:: pictures/16_release_1_1_record.png
   :width: 420
   :alt: Routed chip of this build: pad ring, bank column, output FIFO, signal wiring

.. code-block:: text

   eco_hold: func fast hold -0.135 ns before, 0.061 ns after 11 new buffers and 0 resized cells
   eco: 11 hold buffers and 0 resized cells from 5 change files, 4 copies of an earlier file's buffer left out
   eco: round 1 summary: 0 targets missed
   views: wrote lielupe_sbe_slow.spef and lielupe_sbe_slow.lib, 1 empty delay tables dropped
   SIGNOFF PASS lielupe_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 9 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas), 0 failed (none)
   clock_tree: skew target pass, 0.240 ns against at most 0.50 ns
   $ signoff run signoff/lielupe_sbe.toml --release -j 10
   SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   strict_antenna: 0 markers in all, 31 rules run

Figures against the first build
-------------------------------

Every figure of the first build's record stands except these (sign-off and
own checks of both builds).

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (7ef26f4)
     - This build (100480c)
   * - Input link setup slack at the pins, slow / typ / fast (ns)
     - 0.836 / 2.773 / 3.827 (``rx_data[0]``)
     - 2.511 / 3.832 / 4.535 (``rx_valid``)
   * - Input link hold slack at the pins, slow / typ / fast (ns)
     - 0.908 / 0.519 / 0.316
     - 0.872 / 0.470 / 0.269 (``rx_data[0]``)
   * - ``sg13g2_dlygate4sd3_1`` in the final netlist
     - 950
     - 946
   * - ``mbist`` setup slack, typ / fast (ns)
     - 1.576 / 2.139
     - 1.567 / 2.131
   * - Clock slew, typical corner (sign-off)
     - 69.5 ps
     - 69.7 ps
   * - Antenna diodes (``make antennas``)
     - 3,724, 0 on nets without a gate
     - 3,728, 0 on nets without a gate
   * - Current density at 1.25 times the fast corner's power, worst
     - 49.2% (VSS Metal1 cell pin)
     - 49.1% (VSS Metal1 cell pin)
   * - Views read-back (``make views_check``)
     - fails at the slow corner (``tx`` hold -2e26 ns)
     - passes at all three corners
   * - Own checks (``scripts/signoff.sh``)
     - 8 of 9
     - 9 of 9

Unchanged, from this build: setup WNS +0.131 ns and hold WNS +0.051 ns
(``tx_data[0]``, ``func``, fast corner, against ``set_output_delay -min
-0.3``); output link setup +1.668 ns at the slow corner; ``capture`` hold
+0.068 ns; core clock insertion 2.614 ns and skew 0.240 ns after the ECO,
0.239 ns routed; 0 ECO balance buffers; clock network power 21.7 mW and
workload power 66.5 mW at the typical corner; link clock port skew 0.404 ns,
scan clock 0.739 ns; static drop at 1.25 times the fast corner's power VDD
0.62%, VSS 0.69%; drop at the workload 0.45%; routed utilization 58.6%.

GDS
---

``make gds_digest`` on this build's ``6_final.gds`` (11,981,788 records, 316
structures, 317 date records masked):

.. code-block:: text

   1494812eb0ba879b4ea12003981a0da55c7c69bc1fcfb18774c4fdc18e158234

A rebuild is compared with this build by that digest. No rebuild of commit
100480c was made. This build's ``6_final.odb`` and ``6_final.v`` have MD5
sums starting c0d499c4fd22 and 42ee82c72ec5.

Runs on the final GDS
---------------------

``make strict_antenna`` ran the stricter antenna deck on this build's
``6_final.gds`` in 1,000 s and counted 0 markers over 31 rules.

``signoff run signoff/lielupe_sbe_extra_rules.toml --only drc --out
build/signoff_extra_rules -j 4`` ran the kit's DRC deck with its extra rules
on the same GDS in 1,597 s, alongside the release run, and passed (3 of 3
items). It did not count 822 markers inside the kit's black boxes, where a
bond pad meets its I/O cell (``Pad.fR`` on Metal2 to TopMetal2), and it does
not look inside the kit's pad cells, bond pads and SRAM.

Time
----

The build started at 10:46 and its last own check ended at 13:00, 2 h 14 min
from the empty folder, with the sign-off command on 12 cores.

``signoff run signoff/lielupe_sbe.toml --release -j 10`` then ran from the
project's checkout with ``build`` linked to this build folder, from 13:44 to
13:59, and gave SIGNOFF PASS with 30 passed, the lock and the record among
them (the run in the clean clone gives those two N/A, as it has no lock
beside it). Its figures equal those of the build's own sign-off run, all
but the RTL simulation time.

Not run: dynamic IR drop, ATPG and a capture-mode simulation.
