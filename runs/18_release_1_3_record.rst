Release 1.3 build of record
===========================

This build is one ``make signoff THREADS=4`` with ``SIGNOFF_JOBS=8`` on a
clean clone of commit b8fc02e, in an empty build folder. The one command
built release 1.2 from the RTL to its GDS and views, ran release 1.2's
sign-off and own checks, and beside them made release 1.3 on release 1.2's
final database with ``make change``: the base check, the edit that maps
``ERROR.FIRST_LAYER`` onto spares (``eco/first_layer.tcl``), the incremental
routing (``eco/change.tcl``), and release 1.3's final database, GDS, timing,
new-path slack and views. It then ran release 1.3's sign-off
(``signoff/lielupe_sbe_eco.toml``) and own checks.

Both gave SIGNOFF PASS with ``signoff/pending`` empty. Release 1.2's ten
own checks and release 1.3's eleven passed. The rebuilt release 1.2
database and GDS have the digests of the release 1.2 build of record
(commit 79b3762), so release 1.2's figures are that record's. The sign-off
command compared no lock and no record in this clone outside the project's
checkout; the release runs below did both. The cell digest of release 1.3's
final database equals release 1.2's: every cell, fill included, keeps its
name, master, place and orientation.

.. image:: pictures/18_release_1_3_change.png
   :width: 420
   :alt: Final database of release 1.3 with the 38 used spares and the 35 new nets highlighted: from three west groups beside the bank column up the west side on Metal4 and across on Metal5 to the groups around the register block and over the column's north end

.. code-block:: text

   base_check: cells 60cf98372aa6...fa27 in build/lielupe_sbe/6_final.odb, recorded 60cf98372aa6...fa27
   base_check: gds f0232a7179bd...edcb in build/lielupe_sbe/6_final.gds, recorded f0232a7179bd...edcb
   base_check: pass, the rebuilt base is release 1.2 as recorded
   first_layer: 38 spares used, 35 nets created, 49 nets changed
   change: every cell of the base keeps its master, place and orientation after the edit
   change: 84 nets to route, 49 of them taken up
   change: 46 long nets guided up to Metal5
   change: net net6793 breaks the antenna rules on the guides up to Metal5, routed again on the global routes
   change: 0 routing markers left, 0 nets break the antenna rules
   change: every cell of the base keeps its master, place and orientation after routing
   SIGNOFF PASS lielupe_sbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 10 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest), 0 failed (none)
   SIGNOFF PASS lielupe_sbe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   signoff.sh: 11 passed (command scan_shift mbist_netlist xcheck clock_tree ir_em floorplan views antennas base_digest change_paths), 0 failed (none)
   check_floorplan: spares pass (444 spares in 35 groups, 1.13% of 39158 logic cells, 38 wired in;
     reach 216.6 um from the logic, 4 groups within 79.0 um of the register block, channel ends 86.5 um)
   base_digest: cells 60cf98372aa6...fa27  build/lielupe_sbe_eco/6_final.odb
   base_digest: gds d56a8846d00b...ecb6  build/lielupe_sbe_eco/6_final.gds

First trials
------------

Before this build, ``eco/change.tcl`` routed the 84 changed nets on the
global router's guides, on copies of the release 1.2 databases in scratch
folders. The router left no marker, but four nets broke the cumulative
antenna rule on a gate (ratios 215 to 463 against the limit of 200, lowered
to 195 for the repair): a spare flop's ``Q``, ``first_layer_mismatch_layer_0``,
``first_layer_new_inverted_0_far`` and ``first_layer_read_valid``. The
cumulative rule counts the lower metal on a gate's side of the net until a
higher layer joins it to the driver, and these nets of 350 to 880 um had
long stretches of it. No diode can be added in metal, and three rounds of
``repair_antennas -jumper_only`` inserted no jumper, before or after
detailed routing.

``eco/change.tcl`` therefore writes its own guides for every changed net
over 100 um (46 nets): horizontal stretches on Metal5 in each pin's row of
global routing cells and the rows beside it, vertical stretches on Metal4 in
one column joined to the driver, and Metal1 to Metal3 only in a pin's own
cell. The three trials of this took the violations from 4 to 1:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides
     - Nets over the antenna limit
   * - 1
     - Metal4 column at the driver, Metal5 in each sink's row
     - 1, ``net6792`` into ``_45258_/B``: the sink stands on the row above
       ``core.bank[7]``, and the router ran Metal3 and Metal4 beside it
   * - 2
     - the column moved off a macro where one blocks Metal4
     - 1, ``net6793`` into ``_45258_/A``, the same sink, reached by 135 um of
       Metal3 off the guides
   * - 3
     - Metal4 and Metal5 also in the rows above and below each pin
     - 1, ``net6793`` again

The remaining net is one of the base's nets that the change reroutes. The
script now gives a net that still breaks the rule on these guides the global
router's guides again, and the other way round, and routes it once more.
On the global router's guides ``net6793`` passed, and this build routes
that way.

Spares used
-----------

``eco/first_layer.tcl`` finds the nets that the new logic reads by query
(``ERROR``'s kept bits, the status clear, the core soft reset, the bank
flags, the parser's layer field and the register read decode) and maps the
new logic onto 38 spares. By cell: 13 ``mux2_1``, 7 ``nand2_1``, 6
``nor2_1``, 4 ``a21oi_1``, 3 ``buf_4``, 2 ``inv_2`` and 3 ``sdfrbpq_1``.
By group: 10 in ``spare_regs_0``, 8 in ``spare_regs_2``, 2 in
``spare_regs_3``, 1 in ``spare_regs_1``, 3 in ``spare_north_0``, and 5, 8
and 1 in ``spare_west_5``, ``spare_west_7`` and ``spare_west_9`` beside the
bank flags and the parser. It created 35 nets and changed 49, and printed
each spare with its place and function:

.. code-block:: text

   spare_west_5_nor2_1_1 sg13g2_nor2_1 at (793.9, 1166.1) um: first_layer_none_3_7 = !(bank 3 | bank 7)
   spare_west_5_nor2_1_0 sg13g2_nor2_1 at (775.7, 1173.7) um: first_layer_none_1_5 = !(bank 1 | bank 5)
   spare_west_5_a21oi_1_1 sg13g2_a21oi_1 at (768.2, 1185.0) um: first_layer_none_2_6 = !(bank 2 | bank 6)
   spare_west_5_nand2_1_1 sg13g2_nand2_1 at (774.7, 1169.9) um: first_layer_mismatch_layer_0 = bank 1 | 3 | 5 | 7
   spare_west_5_nand2_1_0 sg13g2_nand2_1 at (752.6, 1173.7) um: first_layer_mismatch_layer_1 = bank 2 | 3 | 6 | 7
   spare_west_7_nand2_1_0 sg13g2_nand2_1 at (753.6, 1502.5) um: first_layer_line_mismatch = any bank
   spare_west_7_mux2_1_0 sg13g2_mux2_1 at (783.4, 1495.0) um: first_layer_count_only = count_over & !line_mismatch
   spare_west_7_a21oi_1_0 sg13g2_a21oi_1 at (755.8, 1502.5) um: first_layer_new_inverted_0 = !(mismatch_layer[0] | count_only & token_layer[0])
   spare_west_7_a21oi_1_1 sg13g2_a21oi_1 at (770.2, 1506.3) um: first_layer_new_inverted_1 = !(mismatch_layer[1] | count_only & token_layer[1])
   spare_west_7_nand2_1_1 sg13g2_nand2_1 at (776.2, 1506.3) um: first_layer_count_layer_inverted_2 = !(count_only & token_layer[2])
   spare_west_7_mux2_1_1 sg13g2_mux2_1 at (795.4, 1495.0) um: first_layer_new_inverted_2 = !(mismatch_layer[2] | count_only & token_layer[2])
   spare_west_7_buf_4_0 sg13g2_buf_4 at (782.9, 1506.3) um: first_layer_new_inverted_0_far = first_layer_new_inverted_0
   spare_west_9_buf_4_0 sg13g2_buf_4 at (782.9, 1839.0) um: first_layer_new_inverted_1_far = first_layer_new_inverted_1
   spare_west_7_inv_2_0 sg13g2_inv_2 at (767.0, 1510.1) um: first_layer_new_2_wire = !first_layer_new_inverted_2
   spare_regs_2_inv_2_0 sg13g2_inv_2 at (1316.6, 1842.8) um: first_layer_new_inverted_2_far = !first_layer_new_2_wire
   spare_regs_0_buf_4_0 sg13g2_buf_4 at (1333.0, 1767.2) um: first_layer_address_error = address == 0x03
   spare_regs_0_nor2_1_0 sg13g2_nor2_1 at (1299.8, 1759.6) um: first_layer_read_early = !access_write & !core_soft_reset
   spare_regs_2_mux2_1_0 sg13g2_mux2_1 at (1327.7, 1827.6) um: first_layer_read_valid = access_valid & first_layer_read_early
   spare_regs_0_mux2_1_2 sg13g2_mux2_1 at (1307.5, 1755.8) um: first_layer_answer_4_B1 = first_layer_answer_4_inverted ? _33287_ : 0
   spare_regs_0_nand2_1_0 sg13g2_nand2_1 at (1336.8, 1752.0) um: first_layer_answer_4_early = !(first_layer_read_valid & first_layer[0])
   spare_regs_0_mux2_1_3 sg13g2_mux2_1 at (1319.5, 1755.8) um: first_layer_answer_4_inverted = !(read of ERROR & first_layer[0])
   spare_regs_0_mux2_1_0 sg13g2_mux2_1 at (1331.5, 1755.8) um: first_layer_answer_5_A1 = first_layer_answer_5_inverted ? _33194_ : 0
   spare_regs_0_mux2_1_1 sg13g2_mux2_1 at (1343.5, 1752.0) um: first_layer_answer_5_A2 = first_layer_answer_5_inverted ? net2828 : 0
   spare_regs_0_nand2_1_1 sg13g2_nand2_1 at (1341.1, 1755.8) um: first_layer_answer_5_early = !(first_layer_read_valid & first_layer[1])
   spare_regs_2_mux2_1_1 sg13g2_mux2_1 at (1343.5, 1831.4) um: first_layer_answer_5_inverted = !(read of ERROR & first_layer[1])
   spare_north_0_mux2_1_1 sg13g2_mux2_1 at (1077.6, 1861.7) um: first_layer_answer_6_B1 = first_layer_answer_6_inverted ? _33193_ : 0
   spare_north_0_nand2_1_1 sg13g2_nand2_1 at (1048.3, 1865.4) um: first_layer_answer_6_early = !(first_layer_read_valid & first_layer[2])
   spare_north_0_mux2_1_0 sg13g2_mux2_1 at (1070.4, 1861.7) um: first_layer_answer_6_inverted = !(read of ERROR & first_layer[2])
   spare_regs_2_a21oi_1_0 sg13g2_a21oi_1 at (1306.3, 1835.2) um: first_layer_keep = error_kept != 0 & !status_clear
   spare_regs_2_nor2_1_0 sg13g2_nor2_1 at (1322.4, 1842.8) um: first_layer_new_0 = new layer bit 0 & !status_clear
   spare_regs_3_mux2_1_0 sg13g2_mux2_1 at (1431.4, 1846.5) um: first_layer_next_0 = keep ? first_layer[0] : first_layer_new_0
   spare_regs_2_sdfrbpq_1_0 sg13g2_sdfrbpq_1 at (1313.5, 1827.6) um: first_layer[0] = spare_regs_2_sdfrbpq_1_0_q
   spare_regs_2_nor2_1_1 sg13g2_nor2_1 at (1335.4, 1831.4) um: first_layer_new_1 = new layer bit 1 & !status_clear
   spare_regs_3_mux2_1_1 sg13g2_mux2_1 at (1443.4, 1839.0) um: first_layer_next_1 = keep ? first_layer[1] : first_layer_new_1
   spare_regs_2_sdfrbpq_1_1 sg13g2_sdfrbpq_1 at (1325.5, 1831.4) um: first_layer[1] = spare_regs_2_sdfrbpq_1_1_q
   spare_regs_0_nor2_1_1 sg13g2_nor2_1 at (1316.2, 1763.4) um: first_layer_new_2 = new layer bit 2 & !status_clear
   spare_regs_1_mux2_1_0 sg13g2_mux2_1 at (1451.5, 1755.8) um: first_layer_next_2 = keep ? first_layer[2] : first_layer_new_2
   spare_regs_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 at (1313.5, 1748.2) um: first_layer[2] = spare_regs_0_sdfrbpq_1_0_q

``eco/change.tcl`` found every cell of the base with its master, place and
orientation after the edit and after routing, and routed the 84 changed
nets again: 46 of them over 100 um on its own guides, and ``net6793``, which
broke the antenna rule on them, once more on the global router's guides.
The sign-off ``frozen`` check counts 90 nets rerouted against the 84 that
the script took up. The other six are base nets that the detailed router
ripped up and routed again to clear a violation against a changed net. A
later rerun of ``eco/change.tcl`` on the same base at 2 threads, which gave
the same routes for all 53,061 nets, kept the router's markers after each
iteration: each of the six had a marker against a changed net after the
first or second iteration, and none was left after the third. Their guides
are the same in both releases, and none is a tie, fill or supply net or
shares a pin with a spare.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before and after (um)
     - Marker that moved it
   * - ``core.merge.leaf[6].prefetch.buffer[40]``
     - Metal2 7.14 to 7.62, Metal3 6.72 to 6.24
     - Metal3 spacing to ``first_layer_new_inverted_0``
   * - ``core.regs.write_table[7]``
     - Metal3 24.00 to 6.24, Metal5 457.02 to 471.36
     - Metal5 short to ``first_layer_answer_5_A2``
   * - ``net11852`` (between two ``buf_8`` repeaters)
     - Metal5 620.64 to 609.06, Metal3 0 to 12.00
     - Metal5 short to ``spare_regs_0_sdfrbpq_1_0_q``
   * - ``net3488``
     - Metal2 72.36 to 58.26, Metal4 0 to 11.76
     - Metal2 short over the output pin of ``spare_west_7_a21oi_1_0``
   * - ``net7624``
     - the same lengths, one Metal3 jog moved 1.26 um
     - Metal2 spacing to ``first_layer_mismatch_layer_0``
   * - ``net7844``
     - Metal5 441.60 to 347.46, Metal3 115.38 to 209.94
     - Metal5 shorts to ``net6793`` and ``net6792``

Slack of the new paths
----------------------

``make change_paths`` (``eco/change_paths.tcl``) times each used spare's
output pins and a used flop's ``D`` pin, one mode and corner a session, on
the extracted wires of the routed timing report of the same mode and corner
(``reports/change_paths.rpt``, worst over the 41 pins):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typ / fast (ns)
     - Hold, slow / typ / fast (ns)
     - Untimed pins
   * - ``func``
     - 0.807 / 3.358 / 4.782
     - 1.031 / 0.602 / 0.361
     - 0
   * - ``mbist``
     - 0.807 / 3.358 / 4.782
     - 1.031 / 0.602 / 0.361
     - 0
   * - ``shift``
     - 48.419 / 48.992 / 49.312
     - 0.726 / 0.416 / 0.242
     - 38
   * - ``capture``
     - 43.667 / 46.218 / 47.642
     - 1.031 / 0.602 / 0.361
     - 0

The worst setup path runs through ``first_layer_keep``
(``spare_regs_2_a21oi_1_0``) and the next-value multiplexer
(``spare_regs_1_mux2_1_0``) into the FIRST_LAYER[2] flop
(``spare_regs_0_sdfrbpq_1_0``); the chip's worst setup path, +0.084 ns,
passes through no spare. The worst hold, 0.361 ns at the fast corner, is
into the FIRST_LAYER[0] flop. No hold repair was needed, so no spare
buffer or delay cell was used for it. In ``shift`` mode ``scan_en`` holds
every flop on its scan input, so the combinational spares and the flops'
``D`` pins carry no timed path there; only the three flops' ``Q`` pins are
timed, along their chains. ``make change_paths_test`` shows the report
stopping on release 1.2's database, where no spare is used.

Layers changed
--------------

``make change_layers`` (``eco/layers_changed.py``) compared the two final
GDS files of this build layer by layer, each flattened and merged, by XOR
(run from the project's checkout on this build folder, 10 minutes):

.. list-table::
   :header-rows: 1

   * - Layer (kit map)
     - Area that differs (um2)
   * - Metal1 (8/0)
     - 0.361
   * - Via1 (19/0)
     - 3.727
   * - Metal2 (10/0), its fill (10/22)
     - 262.004, 703.688
   * - Via2 (29/0)
     - 14.858
   * - Metal3 (30/0), its fill (30/22)
     - 494.568, 1,282.486
   * - Via3 (49/0)
     - 7.798
   * - Metal4 (50/0), its fill (50/22)
     - 1,250.472, 9,566.691
   * - Via4 (66/0)
     - 9.350
   * - Metal5 (67/0), its fill (67/22)
     - 1,891.401, 3,904.000

The other 44 layers of the files are equal, among them Activ (1/0) and
GatPoly (5/0) with their fill, Cont (6/0), the wells and implants, Metal1's
fill, TopVia1, TopMetal1, TopVia2 and TopMetal2. Metal1 differs by 0.361 um2
in all; where was not traced. The metal fill was made anew on the new GDS,
so it differs beside the new wires. The sign-off ``frozen`` check of
``base_layers`` found 0 changes.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off and own checks)
     - Release 1.2
     - Release 1.3
   * - Placed cells, cell area, utilization
     - 56,903, 916,100 um2, 58.9%
     - the same
   * - Wire length, vias
     - 3,183,699 um, 415,420
     - 3,196,237 um, 415,929
   * - Setup WNS, slow corner
     - +0.085 ns
     - +0.084 ns (the same reset path, through no spare)
   * - Hold WNS, fast corner
     - +0.045 ns (``tx_data[1]``)
     - +0.045 ns (``tx_data[1]``)
   * - Output link setup, slow / typ / fast
     - 1.664 / 2.856 / 3.512 ns
     - 1.664 / 2.856 / 3.512 ns
   * - Input link setup, slow corner
     - 2.486 ns
     - 2.486 ns
   * - Core clock skew and insertion (``make clock_tree``)
     - 0.211 ns, 2.609 ns
     - 0.213 ns, 2.611 ns
   * - Link clock and scan clock port skew
     - 0.401 ns, 0.743 ns
     - 0.401 ns, 0.743 ns
   * - Clock slew, typical corner
     - 71.9 ps
     - 71.9 ps
   * - Workload power, clock network power, typical corner
     - 66.9 mW, 21.7 mW
     - 66.9 mW, 21.7 mW
   * - Static drop at 1.25 times the fast corner's power
     - VDD 0.62%, VSS 0.67%
     - VDD 0.62%, VSS 0.67%
   * - Current density, worst
     - 39.2%
     - 39.2%
   * - Antenna diodes
     - 3,703, 0 on nets without a gate
     - 3,703, 0 on nets without a gate
   * - Stricter antenna deck
     - 0 markers (run record "Release 1.2 build of record", same GDS digest)
     - 0 markers, 1,372 s
   * - Line and branch coverage, mutants caught
     - 98.1%, 97.3%; 90%, 100%
     - 98.1%, 97.4%; 90%, 100% (patched copy)
   * - Synthesized cells (``files.synth``)
     - 51,047
     - 51,092 (patched copy)

The change adds no cell, so it costs no area or leakage, and the workload
power is the same to 0.01 mW. The core clock's latest pin is
``core.regs.shadow_words[29]_reg/CLK`` in both releases, at 2.609267 ns on
release 1.2 and 2.611039 ns on release 1.3, 1.8 ps later on the same tree
(``frozen`` found its cells, places and sinks unchanged). Its leaf net
``clknet_3_5_0_core_east_tap_regs`` keeps its wires, but the extracted
capacitance rose from 97.11 to 99.30 fF: 2.19 fF of new coupling to
``first_layer_answer_5_early``, whose Metal4 wire runs on the next track
beside the clock net's Metal4 at x 1341.12 um for 25.6 um, and 0.12 fF to
``first_layer_address_error``. ``clkbuf_3_5_0`` is 1.10 ps slower and
``clkbuf_7_85`` 0.52 ps slower through the slower slew. The trunk net
``core_trunk_310008`` also gained 0.06 fF (0.04 ps), which was not traced
further.

Time
----

The build started at 23:25 and its last own check ended at 02:40, 3 h 15
min from the empty folder, with ``SIGNOFF_JOBS=8`` on 15 cores. Release 1.2
reached its views at 01:35. Its sign-off and own checks then ran beside
``make change`` (about 30 minutes to release 1.3's views), and release
1.3's sign-off took 24 minutes and its own checks 17.

From the project's checkout, with ``build`` linked to this build folder,
``signoff run --release -j 5`` then ran on each configuration with its own
``--out``, both at once, from 02:27 to 03:14, and compared the lock and the
record (``runs/signoff.csv``, whose rows for both configurations this
build's ``--record`` wrote):

.. code-block:: text

   SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lielupe_sbe_eco: 31 passed; not applicable: rebuilt, levels, faults

``make strict_antenna BUILD=build/lielupe_sbe_eco ECO=1`` counted 0 markers
over 31 rules on release 1.3's GDS in 1,372 s. Release 1.2's GDS has the
digest of its build of record, on which the deck counted 0 markers.
``make change_layers`` ran as above.

Extra DRC rules
---------------

Later, from the checkout with ``build`` linked to this build folder, the
kit's DRC deck with its extra rules ran on both final GDS files, each with
its own ``--out`` and ``-j 4``, both at once:

.. code-block:: text

   signoff run signoff/lielupe_sbe_extra_rules.toml --only drc -j 4 --out build/signoff_extra_rules_1_2
   PASS  drc          3 of 3 items passed, 1833 s
   signoff run signoff/lielupe_sbe_extra_rules.toml -D build=build/lielupe_sbe_eco --only drc -j 4 --out build/signoff_extra_rules_1_3
   PASS  drc          3 of 3 items passed, 1858 s
   note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Each ran 863 rules with density and counted no marker. The 822 markers that
are not counted lie where the kit's bond pad meets its own I/O cell, as on
every earlier release.

Not run: dynamic IR drop, ATPG and a capture-mode simulation.
