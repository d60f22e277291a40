Floorplan and power grid
========================

lielupe-sbe is laid out as one flat block inside its 64-pad ring. Data flows
west to east: the receiver, parser and sorter sit in the west strip, the nine
SRAM macros stand in a column near the middle, and the merge leaves, merge
tree, boolean stage, FIFO controller and transmitter sit in the east strip.
The floorplan is built by ``flow/floorplan.tcl`` from the synthesized netlist
inside the die outline that was frozen at RTL freeze. It finds the pads and
macros by name and master, so their places follow the netlist and the kit's
views rather than fixed coordinates. Unless a figure names another run, it
comes from the release 1.2 build of record (commit 79b3762, run record
"Release 1.2 build of record"). Its netlist and floorplan are those of
releases 1.0 and 1.1, and its placement and scan chains add the spare
cells.

You build the stages with make, each from the checkpoint of the one before:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint in ``build/lielupe_sbe``
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - ``gplace``
     - ``flow/gplace.tcl``, ``flow/report_timing.tcl``
     - ``4_gplace.odb``, ``reports/4_gplace_func.rpt``, ``reports/4_gplace_mbist.rpt``
   * - ``spares``
     - ``flow/spares.tcl``
     - ``4_spares.odb``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``4_scan.odb``, ``reports/scan_chains.txt``
   * - ``place``
     - ``flow/place.tcl``, ``flow/report_timing.tcl``
     - ``4_place.odb``, ``reports/4_place_func.rpt``, ``reports/4_place_mbist.rpt``
   * - ``groute``
     - ``flow/groute.tcl``
     - ``reports/5_groute.rpt`` (no database)
   * - ``picture``
     - ``scripts/layout_picture.tcl``
     - ``reports/4_place.png``
   * - ``check_floorplan``, ``check_floorplan_final``
     - ``scripts/check_floorplan.tcl``, on ``4_place.odb`` and ``6_final.odb``
     - (report only)
   * - ``scan_shift``
     - ``scripts/scan_shift/run.sh``
     - ``scan_shift/netlist.v``, ``logs/scan_shift.log``
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/link_outputs.tcl`` (once at the slow and once at the fast corner), ``flow/hold.tcl`` (once each in mbist, shift and capture), ``flow/report_tree_timing.tcl``
     - ``5_cts.odb``, ``reports/5_cts_MODE_CORNER.rpt``
   * - ``route``
     - ``flow/route.tcl``, ``flow/report_tree_timing.tcl``
     - ``6_route.odb``, ``reports/6_route_func_slow.rpt``
   * - ``eco``
     - ``flow/eco.sh`` with ``flow/eco_groute.tcl``, ``flow/eco.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_summary.tcl`` and ``flow/report_tree_timing.tcl``
     - ``6_eco.odb``, ``reports/6_eco_MODE_CORNER.rpt``, ``6_eco_MODE_CORNER.spef``, ``reports/6_eco_summary.rpt``
   * - ``finish``
     - ``flow/finish.tcl``, the kit's ``sealring.py`` and ``filler.py``, ``flow/fill.py``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``: GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner
   * - ``signoff``
     - ``scripts/signoff.sh``
     - the sign-off run in ``build/signoff/lielupe_sbe`` and the project's own checks

A stage is rebuilt when the content of its scripts, constraints or inputs
changes, or when an earlier stage is rebuilt. Dates do not matter, so a fresh
checkout of unchanged sources rebuilds nothing. ``THREADS`` (default 4) sets
the thread count of every OpenROAD run and is part of the stage hash, so a run
repeats exactly only at the same setting. Detailed routing runs on
``ROUTE_THREADS`` (default 8), which is part of the routing stage's hash.

Die and core
------------

The die height is set by the west pad row, the longer of the two side rows.

.. list-table::
   :header-rows: 1

   * - Height item
     - um
   * - Seal ring and bond pad, 2 x (70 + 70)
     - 280
   * - Corner cells, 2 x 180
     - 360
   * - West pads, 21 x 80
     - 1,680
   * - I/O fillers beside the two supply pads, 4 x 10
     - 40
   * - Die height
     - 2,360

Every supply pad has a 10 um I/O filler on each side, because some of the
kit's supply pads break its rules where they abut another pad. The east row
holds 20 pads and 4 filler gaps (1,640 um) and is centred on its edge.

The core starts 35 um inside the pads' inner edge. The gap holds the core
ring (4 um offset, a 10 um VSS ring, 5 um spacing and a 10 um VDD ring, 29 um
in all) and at least 6 um of clearance to the pads. The rings' spacing is
the kit's TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um over a
parallel run of more than 50 um, which the north and south sides, on
TopMetal2, run for their whole length. With the origin snapped to the track
grid, the core holds 436 rows of 3.78 um, 1,648.08 um.

The outline is frozen. Its core width was set so that the cells and macros
of the RTL freeze (commit 8f8ad39, SORT_DEPTH 32) fill 53% of the core, and
the floorplan now takes that width for every netlist. The area of a netlist
is counted with every flop as its scan twin (``sg13g2_sdfrbpq_1``), the
macros included and the mapping buffers, which the floorplan removes, left
out.

.. list-table::
   :header-rows: 1

   * - Width item
     - Value
   * - Cells and macros of the frozen netlist
     - 1,604,532 um2
   * - Width at 53% over the 1,648.08 um core height
     - 1,836.94 um
   * - Core width, rounded up to whole 0.48 um sites (3,827)
     - 1,836.96 um
   * - Die width, 2 x 355.20 um of pad ring and margin added
     - 2,547.36 um
   * - Die, 2,547.36 x 2,360.00 um
     - 6,011,770 um2

The specification's limit on the die area is this outline. The plan expected
0.58 mm2 of cells and a 1.67 mm core, but the smallest accepted SORT_DEPTH
already gives 38,904 logic cells.

The floorplan prints the share of the frozen core that the netlist needs
(53.0% for the frozen netlist and 53.1% for the build of record, 53.6% once
the ties are added and the buffers removed) and stops with an error when it
is above 60%. Placement and repair add to it. ``make check_floorplan``
allows at most 60% on the placed database, and ``make
check_floorplan_final`` allows 65% on the final one, because the clock trees,
hold cells, repair buffers and antenna diodes come after placement. The
final database is at 58.6%, so a netlist that grows much beyond the frozen
one needs a new outline.

Pad ring
--------

Pads are named ``pad_<port>`` or ``pad_<port>_<bit>``, and the supply pads
``pad_<edge>_<supply>_<index>``. The west and east rows run south to north,
and the north and south rows west to east. The north and south pads are spread
evenly along their edge, so ``core_clk`` is the first pad east of the
southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in order
   * - West (21)
     - ``rx_data[7:0]``, IOVSS, ``rx_valid``, ``rx_clk``, ``rx_ready``, IOVDD,
       ``rx_data[15:8]``
   * - East (20)
     - ``tx_data[7:0]``, IOVSS, ``tx_valid``, ``tx_clk``, IOVDD,
       ``tx_data[15:8]``
   * - South (12)
     - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS, VDD, VSS,
       IOVDD, IOVSS, VDD, VSS
   * - North (11)
     - VDD, VSS, ``ring_clk``, ``ring_in``, ``ring_out``, VDD, VSS, IOVDD,
       IOVSS, VDD, VSS

Each pad has a ``bondpad_70x70`` over its outer edge, the corners hold
``sg13g2_Corner`` and the gaps are filled with I/O fillers. Each top-level
port has two pins on TopMetal2, one on its bond pad and one on the ``pad`` pin
of its pad cell. The nets between the pads and the ports are marked so that no
tool puts a buffer on them, and they have no wires, because the bond pad and
the pad cell meet at their pins.

Macro column
------------

The eight banks stand in one column of four face-to-face pairs, centred in the
core. In each pair the lower macro is MX and the upper one R0, so both pin
edges face the channel between them. The output FIFO macro is R0 in the
northeast corner of the core, above the column, with its own channel below it
toward the transmitter. The banks are taken in the order of their names
(``core.bank[0]`` at the bottom).

.. list-table::
   :header-rows: 1

   * - Height item
     - um
   * - Nine macros, 9 x 136.97
     - 1,232.73
   * - Five pin channels, 5 x 70
     - 350.00
   * - Three back-to-back gaps, 3 x 2
     - 6.00
   * - Total
     - 1,588.73
   * - Left between the column and the FIFO channel, of 1,648.08
     - 59.35

Back-to-back macros stand at least 2 um apart, because the Metal2 obstruction
reaches within 0.03 um of the macro edge. Positions are snapped to the
0.48 um by 0.42 um track grid, so a gap is between 2 and 2.4 um and a
channel between 69.6 and 70 um. The four bank channels are 69.67 um high, the
FIFO's is 70.00 um, and the FIFO channel starts 60.10 um above the column.

A channel is 70 um, the top of the plan's range. Every macro pin is on Metal2
at the pin edge, and Metal1 to Metal4 are blocked over the macros, so the nets
of a pair run along their channel on Metal3 and Metal5. A pair brings in the
port A write data and address and the port B address from the west (about
110 nets), the shared BIST bus (about 46) and takes out both ports' captured
read data (128), about 280 nets against 333 horizontal tracks in 70 um. If the
channels fail global routing, the column moves west so that the FIFO stands
beside it, and the channels widen to 80 um.

Channel contents
----------------

Only the capture flops, the tie cells of the macros' mask and delay pins, and
later the hold buffers stand in a channel. The floorplan places each capture
flop in the rows beside its ``DOUT`` pin and each tie cell beside its pin,
every macro's cells in its half of the channel, and fixes them. Placement
blockages then cover every other site of the channel. The halo around each
macro is 5 um on its sides and 2 um on its pin and back edges, where no rows
are made. The clock tree stage must remove the channel blockages before hold
repair, so that the hold buffers can go next to the macro inputs.

Without the blockages the legalizer treats the free channel sites as the
nearest room for any cell that repair has grown or added nearby, and the
second routed build ended with 23 logic gates in the channels. The tree,
routing and ECO stages therefore check the channels after every
legalization. A cell may stay in a
channel if it is a buffer, delay, tie, decap, fill or diode cell, if it carries
only clock and supply nets, or if it connects to one of the channel's macros,
as ``make check_floorplan`` allows. Any other cell is moved out beside the
channel, and the design is legalized again with the channel cells held in
place and the channels blocked. Each stage prints how many cells it found.

The SRAM draws n-well 0.225 um beyond its pin edge, and a standard cell draws
it 0.39 um beyond the VDD edge of its row. NW.b1 asks 1.8 um between n-wells
on different nets, so a row whose VDD edge faces a pin edge within 2.415 um
breaks the rule along the whole macro. Which rows do so depends on the row
parity at each channel, and in this floorplan it is only the row under
``bank[5]`` (R0 rows have VDD on top). The tree stage cuts such a row along
the macro and its 5 um side halos, legalizes the capture flops that stood in
it into the rows beside it, and fixes them again. A 3 um halo on every pin
edge also cleared the rule, but it took a row from every channel and the
legalizer then failed in one of them.

Placement
---------

Global placement sees the channel blockages, the halos and the macros only as
density, so it stops with a few cells left in them. The cells that pull hardest
into a channel are the ones that read the capture flops. Timing repair then puts
its wire and fanout buffers on the straight path of a net, which for the nets
that cross the column lies over the macros and in the channels. In the first
placement (run record "First placement"), detailed placement moved such cells
up to 385 um after repair had timed them in place, and setup went from
-1.53 ns after repair to -3.85 ns after legalization.

The placement scripts therefore move every cell that overlaps a keep-out to
the nearest free place beside it, before each timing step: after global
placement and after ``repair_design`` and ``repair_timing``. Repair thus times
every cell where it will stay, and detailed placement only settles local
overlaps. The scripts print how many cells were moved and how far.

.. list-table::
   :header-rows: 1

   * - Step (4 threads)
     - Cells moved off the keep-outs
     - Farthest move
   * - After global placement
     - 154
     - 311.2 um
   * - After ``repair_design`` (7,781 buffers added)
     - 688
     - 627.5 um
   * - After ``repair_timing``
     - 0
     - 0.0 um
   * - Detailed placement
     - 46,273 cells legalized
     - 37.3 um

Setup WNS in func with ideal clocks is -2.877 ns before ``repair_timing``, at
the boolean stage's active truth table, +0.109 ns after it and +0.042 ns
after detailed placement. Repair works to a margin of 0.1 ns and leaves the
link outputs out, because with ideal clocks these paths leave out the
forwarded clock's own pad and look late (run record "Placement after the
path and channel fixes"). The tree stage times them with the clocks
propagated. The figures are before the clock tree, so hold is not yet
meaningful.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a later change
of function can be made in the metal and via layers alone. The ``spares``
stage (``flow/spares.tcl``) adds them to the globally placed database, before
the scan chains are stitched, so that the spare flops join the chains like
any other flop. Detailed placement then legalizes them with the rest.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Where
   * - Logic group, 25
     - 2 ``sg13g2_sdfrbpq_1``, 2 ``sg13g2_mux2_1``, 2 ``sg13g2_nand2_1``,
       2 ``sg13g2_nor2_1``, 2 ``sg13g2_a21oi_1``, 2 ``sg13g2_o21ai_1``,
       1 ``sg13g2_xnor2_1``, 1 ``sg13g2_inv_2``, 1 ``sg13g2_buf_4``,
       1 ``sg13g2_dlygate4sd3_1``
     - 20 on a grid of five rows on each side of the bank column
       (``spare_west_*``, ``spare_east_*``), with as many columns as keep
       each group's cell at most 300 um wide, two on this outline; one over
       the column's north end west of the register block
       (``spare_north_0``); four around the register block
       (``spare_regs_*``); and one on the farthest logic cell while any
       logic cell outside the channels is more than 230 um from a group
       (``spare_reach_*``, none on this outline)
   * - Register block group
     - as a logic group, with 4 ``sg13g2_mux2_1`` and 4 ``sg13g2_nor2_1``
     - ``spare_regs_0``, one of the four
   * - Mouth group, 10
     - 2 ``sg13g2_buf_4``, 2 ``sg13g2_dlygate4sd3_1``
     - beside both ends of every pin channel (``spare_mouth_<channel>_west``
       and ``_east``). The FIFO channel ends on the core edge, so its east
       group stands below the channel's east end.

The mix of a logic group follows the netlist's own use. Its most used
functions are the flop (7,362), ``o21ai`` (6,691), ``nand2`` (6,614),
``a21oi`` (4,202), the inverter (3,869) and ``nor2`` (2,382). The
multiplexers and the ``xnor2`` cover selects and compares, and the buffer and
the delay cell cover a long wire and a hold repair.

A spare is named ``spare_<region>_<group>_<cell>_<n>``, so a script finds it
by name and master. Every input is tied through tie cells of the group
(``spare_<region>_<group>_tie_lo_<n>`` and ``_tie_hi_<n>``, at most eight
pins each): the flops' ``RESET_B`` high, every other input low. A change can
therefore retie a pin to either level within the group. The combinational
spares, the tie cells and the tie nets are marked dont_touch, so no repair
stage sizes, moves or removes them. The spare flops are not, because scan
stitching and the tree builder reconnect their pins, and the database refuses
a new connection on a dont_touch cell. Each spare flop is clocked from the
core clock pad's net, ahead of every clock gate, and takes the scan enable of
the other core clock flops. It is stitched into a chain, so using it later
changes neither the clock tree nor a chain. A change that uses a spare must
clear its dont_touch mark first.

``make check_floorplan`` and ``make check_floorplan_final`` count the spares
by cell and region and check their inputs, their clock and their reach:

- the logic spares are 0.8 to 1.5% of the logic cells, buffers, delay cells,
  ties and fill aside;
- every logic cell outside the pin channels has a logic group within 250 um;
- four or more logic groups stand within 100 um of the register block's
  centre (the median place of its flops), one of them with four
  multiplexers and four NOR gates;
- both ends of every pin channel have a group of two buffers and two delay
  cells within 100 um;
- the spares' inputs are on tie cells, their outputs open, and the
  combinational ones dont_touch (a change's own check sets ``ECO=1`` to
  allow spares that are wired in).

On the final database of the build of record the check gives:

.. code-block:: text

   check_floorplan: spares by cell: a21oi_1 50, buf_4 45, dlygate4sd3_1 45, inv_2 25, mux2_1 52,
     nand2_1 50, nor2_1 52, o21ai_1 50, sdfrbpq_1 49, sdfrbpq_2 1, xnor2_1 25
   check_floorplan: spares by region: east 160, mouth 40, north 16, regs 68, west 160
   check_floorplan: spares pass (444 spares in 35 groups, 1.13% of 39158 logic cells, 0 wired in;
     reach 216.6 um from the logic, 4 groups within 79.0 um of the register block, channel ends 86.5 um)

The 161 tie cells come on top of the 444 spares. One spare flop left the
route stage's repair as ``sg13g2_sdfrbpq_2``, because spare flops are not
dont_touch. The farthest channel end from its group is the FIFO channel's
east end, whose group stands below the channel. The groups beside the
register block stand 60 to 79 um from its centre at (1389.0, 1791.5) um.
Against the release 1.1 build of record the final database has 601 more
placed cells, 8,891 um2 more cell area, 0.3 points more utilization
(58.9%) and 0.36 mW more workload power. Its worst setup slack is 0.085 ns
against 0.131 ns, on the datapath reset's path to ``table_active[16]``,
which no spare touches, so the loss comes from the placement that the
spares shift (run record "Release 1.2 build of record").

Scan chains
-----------

The floorplan swaps every flop for ``sg13g2_sdfrbpq_1`` and parks each scan
input on its own output. The ``scan`` stage (``flow/scan.tcl``) then stitches
the flops into eight chains from the globally placed database, so that each
chain follows the placed cells, and timing repair and detailed placement see
the finished chains. Chain *i* enters on the core side of the ``rx_data[i]``
input pad and leaves through the test-mode mux on ``tx_data[i]``. The end of
the chain replaces the tie cell that holds ``scan_out[i]`` low in the RTL.
The stage writes the order of every chain to ``reports/scan_chains.txt``.

Every flop belongs to the clock domain of the cell at the root of its clock
net. In shift mode every domain runs from ``core_clk``, but each has its own
tree, so the chains change domain only through a lockup latch.

.. list-table::
   :header-rows: 1

   * - Domain (root of the clock net)
     - Clock
     - Scan flops
   * - ``pad_core_clk``
     - ``core_clk``
     - 5,727, the 50 spare flops among them
   * - ``core.sorter.array[0].sort.array_gate.gate``
     - ``core_clk`` behind the sort array's clock gate
     - 544
   * - ``core.sorter.array[1].sort.array_gate.gate``
     - ``core_clk`` behind the sort array's clock gate
     - 544
   * - ``core.clock_reset.link_clock_mux.mux``
     - link clock
     - 311 and the 8 chain heads
   * - ``core.clock_reset.read_clock_mux.mux``
     - output FIFO read clock
     - 178
   * - ``core.clock_reset.ring_clock_mux.mux``
     - ring clock
     - 100

Each chain starts on a flop of the link domain, the one nearest its
``rx_data[i]`` pad among the receiver's capture and FIFO entry flops. The
scan-in hop is then a link clock path in functional mode, with the input
link's 10 ns period, and has room for the hold delay that shift mode needs.
A first flop in the core domain would have to meet the crossing bound of one
core period from the same pin.

After the heads are taken, the stage lays the domains end to end, the smaller
ones from west to east and the core clock last, and cuts the sequence into
eight equal parts. A domain that falls into several chains is shared out in
bands from south to north. Within a chain, each domain's flops are taken in
40 um columns from west to east, up one column and down the next. Every chain
therefore changes domain at least once, from its link-domain head, and chains
0 and 1 also pass through the other small domains.

At each domain change an ``sg13g2_dllrq_1`` latch (``scan_lockup_<chain>_<n>``)
stands between the last flop of one domain and the first of the next. Its
``GATE_N`` is on the launching flop's clock net and its ``RESET_B`` on its own
tie-high cell. The latch is open while the launching clock is low, so it holds
the bit over the next rising edge and adds no shift cycle.

A synchronizer's first stage (``stage1_reg`` of an ``sbe_sync`` or
``sbe_reset_sync``) never ends a chain and never stands in front of a lockup
latch, because the sign-off crossing check fails a chain that ends there. The
stage moves such a flop away from the end of its segment.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, scan out
     - Flops
     - Lockup latches
   * - 0
     - ``rx_data[0]``, ``tx_data[0]``
     - 927
     - 2
   * - 1
     - ``rx_data[1]``, ``tx_data[1]``
     - 927
     - 5
   * - 2 and 3
     - ``rx_data[i]``, ``tx_data[i]``
     - 927 each
     - 1 each
   * - 4 to 7
     - ``rx_data[i]``, ``tx_data[i]``
     - 926 each
     - 1 each

The chains hold all 7,412 flops and 13 lockup latches, and the longest is
0.1% longer than the shortest.

Flops left off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

A flop whose asynchronous reset a register can reach in shift mode must stay
off the chains, because every 1 that shifts through that register would clear
the flop in the middle of its chain. Such a flop keeps its scan input parked on
its own output, and scan can neither load nor observe it.

The stage finds these flops by query in two steps, so it needs no list of
names. It first traces the fan-in of every reset pin through the arcs that the
shift-mode case analysis (``constraints/shift.sdc``) leaves enabled. For each
pin that the trace takes back to a register, it then holds ``rst_n`` at 1 and
at 0 with the same constants and reads the logic value that sta propagates to
the pin. A pin that reads 1 and then 0 is driven by ``rst_n`` alone, and its
flops join the chains. Any other flop stays off, and the stage prints it and
writes a ``left_off`` line to ``reports/scan_chains.txt`` with the register
and the two values. The constant propagation is safe in one direction only: a
pin it shows constant is constant whatever the registers hold, but a pin it
cannot resolve stays off the chains.

The second step is there for the reset synchronizers. In test mode
``sbe_reset_sync`` resets its stages from the chip reset pin, but synthesis
can build that mux from ``sg13g2_a21oi_1`` and ``sg13g2_nand2_1`` gates, and
an arc from the soft-reset request flop then stays enabled although the mux
output no longer depends on it. The trace alone would leave such a flop off.

In the build of record no reset pin traces back to a register, so every flop
is on a chain:

.. code-block:: text

   scan: 7412 scan flops
   scan: 0 flops have a register in their reset fan-in but follow rst_n alone in shift mode
   scan: 0 flops left off, their reset follows a register in shift mode

On a copy of the globally placed database in which one flop is reset from
another flop's output (``tests/cases/scan_reset_from_register.tcl``), the
stage leaves that flop off and prints it with its register and the values X
and X.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan_shift`` writes the netlist of the latest database (the first of
``6_final.odb``, ``6_route.odb``, ``5_cts.odb`` and ``4_place.odb`` that
exists) and shifts a pattern through every chain with Verilator. The cell
models are built by Yosys from the kit's slow Liberty. The clock gate and the
pad ring's corner, filler and bond pad cells have their own models in
``scripts/scan_shift/cells.v``.
The SRAM is an empty shell, because shift never reads it. The testbench
holds ``test_mode`` and ``scan_en`` at 1, pulses ``rst_n``, runs ``core_clk``
at 50 ns, and drives 600 pseudo-random bits into each ``rx_data[i]``. Every
bit must come out on ``tx_data[i]`` exactly as many cycles later as the chain
has flops, as read from ``reports/scan_chains.txt``.

``make scan_shift_test`` runs the simulation twice on bad input and fails
unless both runs fail: once with chain 0 expected one cycle late, and once on
the netlist of ``tests/cases/scan_chain_cut.tcl``, in which chain 4 is cut in
the middle.

.. list-table::
   :header-rows: 1

   * - Netlist (4 threads)
     - Result
     - Time
   * - ``6_final.odb``
     - 8 chains, 600 bits each, no mismatch
     - 42 s compiling
   * - Chain 0 expected one cycle late
     - Chain 0 fails, 274 mismatches
     -
   * - Chain 4 cut at its middle flop
     - Chain 4 fails, 289 mismatches
     - 41 s compiling

Timing
~~~~~~

The kit's scan flops check ``SCD`` against ``CLK`` with no condition on
``SCE``, so case analysis on ``scan_en`` does not remove the scan-in paths.
When the chains were first stitched with every ``SCD`` pin timed as an
ordinary path, the placed func WNS went from -0.616 ns to -6.149 ns and
repair spent its effort on the scan-in nets (run record "Scan chains").

The constraints now time the scan data pins by mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``SCD`` setup
     - ``SCD`` hold
   * - func, mbist
     - A hop within one clock is an ordinary path. A hop that enters a clock
       from another, through its lockup latch, is bounded by 7.14 ns, the
       crossings' bound
     - Not timed, because with ``scan_en`` at 0 no flop takes ``SCD``
   * - shift
     - Timed against ``scan_clk``
     - Timed against ``scan_clk``
   * - capture
     - Not timed, because every path into ``SCD`` is a shift path, which
       shift times on the same clock and tree
     - Not timed

Because each chain starts in the link domain, the scan-in hop from
``rx_data[i]`` is a link clock path in func and needs no bound of its own.

Power grid
----------

The grid is sized for 80 mW, the first estimate of the workload's power, times
1.25, which is 83.3 mA per rail at 1.2 V. The specification allows 2% static
drop per rail at that power (24 mV, the 1.6% at the workload's own power) and
70% of the technology LEF's DC current density in every strap and via.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - TopMetal2
     - Core ring (north and south sides), east-west straps
     - 10 um ring, 4 um straps
     - 100 um
   * - TopMetal1
     - Core ring (east and west sides), north-south straps
     - 10 um ring, 6 um straps over the bank column, 4 um elsewhere
     - 100 um
   * - Metal5
     - Straps across each macro, four per net
     - 2 um
     - 34 um
   * - Metal1
     - Follow-pins on the rows
     - 0.44 um
     - 7.56 um

Current enters only through the three VDD and three VSS pads on each of the
north and south edges. Each pad is joined to its ring by a 10 um strap: VDD,
the outer ring, on TopMetal2 from the pad's own TopMetal2 pin, and VSS, the
inner ring, on TopMetal1 from the pad cell's VSS bus, under the VDD ring, with
a via array onto the ring. The north-south straps then carry the current from
both rows to the middle of the die, so each is fed from both ends.

.. list-table::
   :header-rows: 1

   * - Path at 83.3 mA per rail
     - Current
     - Drop
   * - Pad strap, 10 x 55 um
     - 13.9 mA a pad
     - 1.5 mV
   * - Ring, up to 400 um of 10 um TopMetal2 from a pad
     - 7 mA
     - 2.0 mV
   * - TopMetal1 strap, 1,648 um, fed from both ends
     - 4.4 mA (4 um), 6.5 mA (6 um)
     - 4.8 mV, 4.7 mV
   * - Metal1 follow-pin between straps and its via stack
     - 0.02 mA on average
     - 0.3 mV
   * - Total
     -
     - 8.6 mV, 0.7%

A TopMetal1 strap carries the current of a 100 um column of the core,
0.044 mA per um of width. Its largest drop is a 1,648 um strap's current times
its resistance divided by 8 (0.021 ohm per square). The straps over the bank
column are 1.5 times wider, because the macros and the capture flops in the
channels draw more than the average there. For current density the widest
need is far below the widths chosen: 0.3 um of TopMetal1 for a strap end
(10.5 mA per um at 70%) and 1.3 um of TopMetal2 for a pad strap (11.2 mA per
um). A via stack joins a follow-pin to every strap of its net that crosses
it, so each stack feeds 100 um of follow-pin and 756 um2 of core. Spread
evenly over the 3.03 mm2 core, 83.3 mA gives a stack 0.02 mA, against
0.28 mA for one Via1 cut, 70% of the 0.4 mA per via that the kit's "SG13G2
Process Specification", section 2.15 "Maximum Current Densities", gives. The
widths are set by the drop and by the via arrays they carry.

These are hand figures, and the runs on the routed design decide. The
workload draws 66.60 mW at the typical corner and 81.45 mW at the fast one.
Sign-off measured a static drop of 0.41% on VDD and 0.45% on VSS at the
workload's typical power, against its 1.6%. ``make grid_check`` gave 0.62% on
VDD and 0.69% on VSS at 1.25 times the fast corner's power, with 29.0% of the
DC current limit at worst, on a VSS Metal1 follow-pin (Integration, section
Power grid).

The solver's currents bear out the average through a via stack, and the
heaviest stacks carry five to six times as much. The rows of the ir run's
``VDD.current.csv`` and ``VSS.current.csv`` were summed for every Via1 array,
taking the rows whose ends lie on it. For VSS they give 48.05 mA over 3,211
arrays, 0.015 mA an array at the typical corner's power and 0.026 mA at the
83.3 mA of the hand figures, and VDD gives the same. The average is a little
above the hand figure because no follow-pin runs over the macros, so a net
has 3,211 stacks instead of the 4,000 that the whole core would hold. The
heaviest array, the VDD array at (1083.2, 1546.0) um under a 6 um strap in
the pin channel between ``bank[6]`` and ``bank[7]``, takes 0.085 mA, which
is 0.130 mA at the check's factor of 1.531. Two ``sg13g2_buf_16`` of the west
tree's level above the leaves stand within 30 um of it
(``clkbuf_6_52__f_core_west_tap_regs`` and
``clkbuf_6_54__f_core_west_tap_regs``). The heaviest VSS arrays are 10-cut
arrays under 4 um straps in the east strip, the first at (1875.2, 945.0) um
beside two ``sg13g2_buf_8`` of the east tree, with 0.083 mA.

Shared evenly among its 14 cuts, 0.130 mA is 0.0093 mA a cut, 2.3% of
0.4 mA. ``make grid_check`` reports 4.8% for the 14-cut VDD arrays, on the
array at (983.2, 1538.5) um in the same channel, because the solver gives
that array nine rows and the check charges its heaviest row, 0.0296 mA, to
1.56 of the 14 cuts. That share holds for the cuts that one row stands for,
and the whole array carries 0.083 mA, not 14 times 0.019 mA. With each
array's current shared evenly among its cuts, no Via1 cut carries more than
0.0127 mA (3.2%), in the 10-cut VSS array at (1875.2, 945.0) um.

Each macro takes Metal5 straps that cross its ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4 and join the TopMetal1 straps above. A VDD strap lies
outside the 47.0 to 53.4 um gap between the ``VDD!`` and ``VDDARRAY!`` pins in
both orientations. Sized for both ports accessing every cycle (33.4 pJ an
access, 9.8 mA at 1.25 times), a strap segment carries at most 1.2 mA against
2.8 mA allowed. The eight straps cover 16 um of the 136.97 um macro height
(11.7%), so far more than half of the Metal5 tracks stay free for signals.
``make check_floorplan_final`` holds every macro of the final database to at
most half.

Routing layers
--------------

Signals and clocks route on Metal2 to Metal5, and Metal1 carries the cell pins
and the follow-pins. TopMetal1 and TopMetal2 carry only the grid and the pad
connections. Over the macros Metal5 is shared between the straps and signals.
The placement and clock tree stages set Metal2 to Metal5 for signals and
clocks, and the database keeps that setting.

The route stage's global route ended with no overflow after 14 extra
iterations. The detailed routes put no wire on TopMetal1 or TopMetal2. The
table gives the global route's usage in the route stage and the signal wire
of the final database as the sign-off run counts it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route usage
     - Routed signal wire
   * - Metal2
     - 26.38%
     - 1,038 mm
   * - Metal3
     - 24.68%
     - 1,337 mm
   * - Metal4
     - 7.55%
     - 421 mm
   * - Metal5
     - 6.16%
     - 392 mm

``make groute`` routes the placed database globally on Metal2 to Metal5, with
30% of every layer's tracks held back for the detailed router, and fails on
any overflowing gcell. It writes ``reports/5_groute.rpt`` with the count of
overflowing gcells, and how many of them lie in the pin channels. The check
fails as it should on a copy in which the column above the first bank has
been moved down 60 um, so that the first channel is only about 10 um high.
Expect a run of many minutes when the check fails, because the router keeps
trying to clear the overflow.

``make picture`` writes ``reports/4_place.png``, an 800 pixel view of the
placed database with the grid and the wiring hidden.

Checks
------

The global placement stage stops with an error on an unconstrained endpoint,
an unclocked register or a loop in either timed mode, on a constraint name
that matches nothing, on a macro that is not fixed, outside the core, off the
0.005 um grid, overlapping another or in an orientation other than R0 or MX,
and on a supply pin that is not on a supply net. The place stage repeats the
supply check and also checks the follow-pins under the legal cells.

``make ci`` runs the landing checks in this order and stops at the first
failure:

#. The sign-off command's lock, design, bench, coverage and mutant checks,
   into ``build/signoff/ci-function``.
#. ``make gplace place``, with the checks above.
#. The sign-off command's early run on ``4_place.odb``, into
   ``build/signoff/ci-early``. The scan hop bounds match paths only once the
   chains are stitched, so it reads the database after the scan stage.
#. ``make check_floorplan`` and ``make check_floorplan_test``.

Each step prints one line with its command, its result and its time, and
keeps its output in ``logs/ci_<step>.log``. The last line counts the steps
that passed and failed. In a run at 4 threads on a build folder that was
already placed, the function checks took 382 s, the early run 76 s,
``make check_floorplan`` 17 s and ``make check_floorplan_test`` 87 s. A build
through placement from an empty folder adds a few minutes.

``make check_floorplan`` holds the placed database to these rules, and
``make check_floorplan_final`` holds the final database to the same rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Macro orientation
     - Lower bank of each pair MX, upper R0, FIFO R0, all fixed
   * - Channels and gaps
     - Banks in one column, channels 60 to 70 um, back-to-back gaps of 2 um
       or more, FIFO at the northeast corner with 60 um free below it
   * - Keep-outs
     - No cell in a macro halo. In a channel only cells connected to its
       macros, tie cells and buffers
   * - Pad sides
     - Every pad on its edge in the order above, 64 pads, a bond pad on each
   * - Utilization
     - Cells and macros cover 45 to 60% of the core (65% on a routed
       database), every cell placed
   * - Routing layers
     - Signals and clocks set to route up to Metal5, grid wires only on
       Metal1, Metal5, TopMetal1 and TopMetal2, Metal5 straps on every macro
       taking at most half of it
   * - Signal layers
     - No wire, via or patch of a signal or clock net above Metal5 (on
       TopMetal1, TopMetal2, TopVia1 or TopVia2), and no port pin above Metal5
       other than on its bond pad and its pad cell's own pin
   * - Scan flops
     - Every flop a scan flop
   * - Scan chains
     - Eight chains, chain *i* from ``rx_data[i]`` to ``tx_data[i]``, lengths
       within 10%, a lockup latch at every change of clock domain and nowhere
       else, no synchronizer first stage at a chain end or in front of a
       lockup latch, and off the chains exactly the flops whose reset follows
       a register in shift mode

The signal layers item decodes the wires of every net that is not a supply
net. A placed database has no wires, so on ``4_place.odb`` the check prints
that it found no routed wires to trace, says that the item is not judged
there, and passes on the other items. ``make check_floorplan_final`` sets
``ROUTED=1``, so that a final database without wires fails. The pad nets have
no wires, because each bond pad meets its pad cell at their pins, and the
check counts them apart. The port pins on TopMetal2 are the cell geometry of
those pads and are not wiring. On the final database the item passes:

.. code-block:: text

   check_floorplan: signal layers pass (52796 nets traced, 915962 wire and via shapes,
     0 above Metal5, 44 pad nets without wires, 88 port pins on the pads)

The scan chains item repeats the scan stage's reset test. A flop parked off
the chains whose reset follows ``rst_n`` alone fails, and so does a chained
flop whose reset follows a register. The final database passes it:

.. code-block:: text

   check_floorplan: scan chains pass (8 chains of 926 to 927 flops, 13 lockup latches,
     0 flops left off, 0 with a register in their reset fan-in that follow rst_n alone)

``make check_floorplan_test`` runs the check on six bad copies of the placed
database and fails unless the check rejects each with the expected line:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Made by
     - Line the check must print
   * - The upper bank of the first pair flipped into its channel
     - ``tests/cases/floorplan_flipped_bank.tcl``
     - ``macro orientation FAIL``, ``channels and gaps FAIL``
   * - The flop halfway along chain 4 parked on its own output
     - ``tests/cases/scan_chain_cut.tcl``
     - ``scan chains FAIL``
   * - The ``test_mode`` inputs of the output mux of ``tx_data[4]`` tied low
     - ``tests/cases/scan_output_mux.tcl``, ``FAULT=test_mode``
     - ``the output mux of pad_tx_data_4 is not selected by test_mode``
   * - The output mux of ``tx_data[6]`` fed from the flop before its chain end
     - ``tests/cases/scan_output_mux.tcl``, ``FAULT=chain_end``
     - ``0 chain ends reach the output mux of pad_tx_data_6``
   * - A chained flop reset from the output of another flop
     - ``tests/cases/scan_reset_from_register.tcl``
     - ``... is on chain N, but its reset follows ... in shift mode``
   * - The combinational spares and tie cells of the four groups beside
       the register block deleted, their flops kept
     - ``tests/cases/spares_removed.tcl``
     - ``spares FAIL``, ``spare groups stand within 100 um of the register block``

The output mux of ``tx_data[4]`` is built from two gates, so the first of the
mux cases also covers the search three gates deep. ``make
check_floorplan_final_test`` adds a 50 um TopMetal1 wire beside the pin of
``pad_tx_data_0`` to a copy of the final database
(``tests/cases/signal_wire_top_metal.tcl``), and the check must fail the
signal layers item with that wire. It also runs the register block case
above on the final database:

.. code-block:: text

   check_floorplan: signal layers FAIL (52796 nets traced, 915963 wire and via shapes,
     1 above Metal5, 44 pad nets without wires, 88 port pins on the pads)
       eco_hold_1_11944 has a wire on TopMetal1 at (2180.32, 400.00)

The D = 64 derivative
---------------------

The derivative ``lielupe_sbe_d64`` is built by the same scripts from its own
synthesized netlist, with three settings that only its make runs pass
(``make d64_settings``). Release 1.x keeps the defaults, and its floorplan
database is byte for byte what it was before the settings existed.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.x
     - Derivative
   * - ``CORE_WIDTH``
     - 1836.96
     - 1970.88
   * - ``COLUMN_PLACE``
     - ``centre``
     - ``balanced``
   * - ``ROUTE_THREADS``
     - 8
     - 6

Outline
~~~~~~~

The die height stays 2,360 um, set by the west pad row. The core width was
derived by the floorplan with ``CORE_WIDTH=derive`` from 53% utilization of
the derivative's first synthesis (run record "Derivative first synthesis and
placement"), and is frozen in its settings. ``make check_floorplan`` holds
the core to that width and the die to the pad row's height.

.. list-table::
   :header-rows: 1

   * - Width item
     - Value
   * - Cells and macros of the netlist, flops as scan twins
     - 1,721,437 um2
   * - Width at 53% over the 1,648.08 um core height
     - 1,970.88 um, whole 0.48 um sites (4,106)
   * - Die width, 2 x 355.20 um of pad ring and margin added
     - 2,681.28 um
   * - Die, 2,681.28 x 2,360.00 um
     - 6,327,821 um2

The die area is a goal of the derivative's configuration. The north and south
pads are spread by the same rule over the longer edge.

Bank column
~~~~~~~~~~~

With ``COLUMN_PLACE=balanced`` the floorplan shares the free width, the core
width less the column's, between the strips in proportion to the cell area of
the units that stand on each side. West are the receiver, parser, sorter and
bank wrappers, which are written from the sorter and stand at the channels'
west mouths. East are the merge, boolean stage, FIFO controller with its
macro, transmitter, MBIST controller and clock and reset block. The register
block and ring slave stand north of the column and count on neither side.
Mapped logic carries no unit name, so each cell takes the unit of the
nearest named register, found breadth first over nets of up to 32 pins. The
log lists the area of each unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Derivative
   * - Units west, units east (um2)
     - 427,906, 410,093
     - 540,403, 410,887
   * - West strip's share of the free width
     - 51.1% (the rule, not used), 50% (centred)
     - 56.8%
   * - Column west edge
     - 922.56 um
     - 1,075.68 um
   * - West strip, east strip
     - 567.4 um, 566.8 um
     - 720.5 um, 547.6 um

The 134 um of added width and 19 um of the east strip went to the sort
arrays in the west strip. With the bank wrappers counted half on each side,
the column stood 35 um west of the centre, the placer put one sort array east
of the column, and the channels overflowed (run record "Derivative first
synthesis and placement"). The clock trunk, its taps, the TopMetal1 straps
and the spare grid are found by query from the outline and the column, as
for release 1.x.

Spares and scan chains
~~~~~~~~~~~~~~~~~~~~~~

The west strip is 720.5 um wide, so the spare grid takes three columns
there and two in the east strip. The register block stands west of the
column's middle, at (1096.4, 1867.6) um, and the strip above the column's
east half was then more than 230 um from every group, so the stage added
two ``spare_reach`` groups. The placed database holds 556 spares in 42
groups, 1.18% of 47,297 logic cells, with every logic cell outside the
channels within 212.2 um of a group and four groups within 79.2 um of the
register block. The eight chains hold 1,021 to 1,022 flops each, with 13
lockup latches (``make check_floorplan`` in CI on commit c34cacb).

Power goals
~~~~~~~~~~~

The derivative's goals for the typical corner were set from release 1.3's
workload power before its first routed build, and are not raised
afterwards. Release 1.3 draws 66.96 mW with the workload, as release 1.2
does. Split by unit with the same nearest-register rule on the final database
of its build of record, with the sign-off run's activity and typical
parasitics, it is made up as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 (mW)
     - Derivative, estimate (mW)
   * - Clock tree cells
     - 20.75
     - 23.01, scaled by 7,598 clock pins against 6,851
   * - Pad cells
     - 9.42
     - 9.42
   * - Bank wrappers
     - 14.99
     - 14.99, none taken off for the slots they lose
   * - Merge and boolean stage
     - 11.88
     - 11.88, the same endpoint rate
   * - Sorter
     - 1.94
     - 3.88, twice the entries clocked and shifted for each insertion
   * - Everything else
     - 7.98
     - 7.98
   * - Workload, in all
     - 66.96
     - 71.16

The clock network figure of the sign-off run (21.7 mW on release 1.3) scales
with the clock pins to 24.1 mW. The goals keep release 1.x's margins over its
own figures (75 mW over 66.5 mW and 28 mW over 21.7 mW): 80 mW for the
workload and 31 mW for the clock network. The grid is checked at 1.25 times
the derivative's own peak power by ``make grid_check``.

The build of record (run record "Derivative build of record") drew 69.3 mW
with the workload and 22.5 mW in the clock network at the typical corner,
below the estimate and the goals. The same grid, found by query from the
wider outline, dropped at most 0.49% at the workload (sign-off ``ir``), and
at 1.25 times the fast corner's workload power, the highest of the three
corners (84.8 mW), 0.68% on VDD and 0.76% on VSS, with the densest current
at 39.0% of the DC limit, on a VSS Metal1 follow-pin (``make
grid_check``).
