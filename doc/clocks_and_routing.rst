Clock trees and routing
=======================

The core clock of lielupe-sbe enters at the ``core_clk`` pad beside the
southwest corner, while most of its registers and all nine SRAM macros sit in
the middle and east of the die. The clock therefore runs on a placed buffer
trunk from the pad to a tap in the middle pin channel of the bank column, and
the tree is built from that tap. The link clock has a trunk of its own from
the ``rx_clk`` pad on the west edge to the transmitter in the east. The
stages below take the placed database to a routed database and to a GDS with
the seal ring and fill.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output in ``build/lielupe_sbe``
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/report_tree_timing.tcl``
     - ``5_cts.odb``, ``reports/5_cts_<mode>_<corner>.rpt``
   * - ``route``
     - ``flow/route.tcl``, ``flow/report_tree_timing.tcl``
     - ``6_route.odb``, ``reports/6_route_<mode>_<corner>.rpt``
   * - ``eco``
     - ``flow/eco.sh``, which runs ``flow/eco_groute.tcl``, ``flow/eco.tcl``,
       ``flow/report_tree_timing.tcl``, ``flow/eco_hold.tcl`` and
       ``flow/eco_summary.tcl``
     - ``6_eco.odb``, ``reports/6_eco_<mode>_<corner>.rpt``,
       ``reports/6_eco_summary.rpt``
   * - ``finish`` (or ``gds``)
     - ``flow/finish.tcl``, then KLayout
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.gds``
   * - ``signoff``
     - ``signoff run signoff/lielupe_sbe.toml``
     - ``build/signoff/lielupe_sbe``

The modes are ``func``, ``mbist``, ``shift`` and ``capture``, and the corners
``slow`` and ``fast``, with ``typ`` as well in the ECO stage.
``make signoff`` builds everything up to ``6_final.gds`` first and takes hours.

Core clock
----------

The specification allows 3.5 ns of insertion delay from the ``core_clk`` pin
and 0.6 ns of skew at the slow corner. The project's own targets for the
routed tree are tighter: at most 3.35 ns and 0.55 ns before the ECO stage,
and 3.30 ns and 0.50 ns at the end, with the ECO's balance step adding at
most 16 buffers. The clock network must also stay within 28 mW of the
workload's 75 mW at the typical corner.

The bank column is 703 um wide and stands in the middle of the core, with a
third of the core clock's registers west of it, a third east of it and the
rest in its pin channels. One tree for the whole core, rooted in the middle
channel, drove about 40 leaf buffers east of the column over 600 to 1,054 um
of wire that crossed the macros on Metal5, and its routed skew missed
0.6 ns in every build. The clock therefore runs on a placed trunk to two
taps, one on each side of the column, and each tap gets a tree of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Route
     - Buffers
   * - Trunk
     - North from the pad along the west strip to the middle pin channel
       (between ``bank[4]`` and ``bank[5]``), then east through it to the
       middle of the column
     - Four ``sg13g2_buf_16``, 500 um apart
   * - West branch
     - Back west through the channel to the centre of the west side's clock
       pins
     - Two ``sg13g2_buf_16``
   * - East branch
     - On east through the channel to the centre of the east side's clock
       pins
     - Two ``sg13g2_buf_16``

Both branches are 455 um long and start from one buffer, so the two taps are
reached at the same time without any delay matching. A clock pin belongs to
the side of the column's middle line that it stands on, so each pin
channel's capture flops are split between the two trees. The tree builder
moves each tap to the root of its tree, the centre of its side's pins, which
is where the branch ends. The trunk buffers stand 500 um apart. At 300 um
their own delay made up most of the trunk, which took 1.4 ns from the pad to
the taps, and a ``sg13g2_buf_16`` still drives 500 um with a sharp edge.
The trunk buffers are marked as netlist cells and are ``dont_touch`` after
the tree is built, because the tree builder skips a net driven by a buffer
that it inserted itself and repair would otherwise resize them.

The trees are built with ``clock_tree_synthesis -clk_nets`` on the two tap
nets and on the outputs of the clock gates and clock muxes, so the trunk is
not buffered again. The kit's Liberty limits every net to a fanout of 8,
clock nets included, so leaf clusters hold at most 8 sinks within 60 um.
Each buffer is sized to what it drives. The leaves are ``sg13g2_buf_4``, the
inner levels ``sg13g2_buf_8``, and ``sg13g2_buf_16`` is used only on the
trunk, at each tree's root and on the level above the leaves, which the
tree builder sizes itself. With ``sg13g2_buf_16`` on every level, as in
release 1.0, the clock network took 44.9 of the workload's 90.1 mW.

Four steps after the tree builder even out what it leaves:

#. A register that the tree builder leaves on a net of its upper levels,
   beside the buffers there, gets a ``sg13g2_buf_4`` leaf of its own. Such
   registers were clocked up to 0.3 ns early. The load-less buffers that the
   tree builder adds to some leaf nets do not count.
#. Some branch points drive up to 16 buffers. Their loads are cut, from west
   to east, into the fewest groups of at most eight and of equal size, and
   each group but the first gets a copy of the driving buffer beside it on
   the same input net. The copies keep the driver's cell. With half the
   drive, a ``sg13g2_buf_4`` in place of a ``sg13g2_buf_8`` took 0.44 ns
   into eight tree buffers, against 0.23 ns for the rest of its level.
#. The tree builder roots each gated branch (the two sorter arrays) at its
   clock gate, and the gate's clock pin is a sink of its tap's tree, so the
   tree below the gate comes on top and the gated registers were clocked
   0.1 ns late. A gated branch that is more than 75 ps late is moved up the
   tree, one level at a time, onto the input net of the buffer that drove
   its gate, and one that is early gets up to four ``sg13g2_buf_4`` in front
   of its gate. Each sorter gate moved up one level.
#. The SRAM clock pins are detached before the tree is built, because the
   tree builder would put the macros on a separate macro tree. Afterwards
   each port (``A_CLK`` with ``A_BIST_CLK``, and ``B_CLK`` with
   ``B_BIST_CLK``) is driven by a copy of the leaf buffer that clocks the
   port's capture flop nearest the clock pin, on the same parent net. The
   copy stands in the pin channel 8 um from the pins. Each macro is thus
   clocked with its own ``DOUT`` capture flops.

The split buffers and their nets are named after the driver with its brackets
replaced by underscores. With the escaped brackets kept, the routed SPEF
named these nets in a form that the timer did not find again, so the sorter
branches and the ring tree were timed without their wires.

``scripts/clock_tree/structure.tcl`` reports the tree of a database: its
buffers by cell and level, the leaf wires, the trunk's delay from the pad and
the earliest and latest clock pins with their paths. ``make
clock_structure`` runs it on the final database with its extraction.

Touch-up on the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage touches the core clock up on the extracted wires in its first
round, before its timing repair:

#. Every register clock pin with an edge slower than 0.22 ns at the slow
   corner (about 150 ps at the typical corner) gets a ``sg13g2_buf_4`` beside
   it.
#. If the skew is above 0.45 ns (the project's 0.50 ns less 50 ps), the pins
   earlier than 0.45 ns before the latest are delayed, the net with the
   earliest pin first. A gated branch that is early as a whole gets up to
   four ``sg13g2_buf_4`` cells in front of its clock gate. Other early pins
   get one buffer for each net that drives them, at their centre. The stage
   puts in at most 16 such buffers.

The limit keeps the touch-up a trim, so that a tree which misses the skew
stays the tree stage's work and shows in the stage's figures. The stage
prints the core clock's range before and after, as the project's check counts
it, and its summary gives the skew of the routed database and of the ECO's
result on fresh extractions.

Link and ring clocks
--------------------

The link clock leaves the test-mode mux near the ``rx_clk`` pad. The
receiver stays near the pad on a short trunk of two buffers, and the loads
east of the bank column (transmitter, read-clock gate of the output FIFO and
the ``tx_clk`` pad) go on a trunk of seven ``sg13g2_buf_16`` through the pin
channel between ``bank[6]`` and ``bank[7]``. The forwarded ``tx_clk`` is
driven from the east tree, next to the ``tx_data`` registers.

Both link ports are timed against the forwarded clock at the pin, and
sign-off holds the port registers of a clock within 0.5 ns of the mean
arrival of all its registers, the output FIFO's read side included. The
receiver's branch is delayed by buffers in front of its trunk until its
registers' mean arrival matches the transmitter's. The read side is clocked
through the read-clock gate and mux and arrives later, so it pulls the mean
away from the port registers.

The tree builder moves the read-clock mux to the centre of the read side's
registers, since it drives the root of their tree, but leaves the two clock
gates in front of it where placement put them. In run 07 they stood 480 um
from the mux, and the gate's output took 0.92 ns over that wire at the slow
corner. The tree stage therefore moves both gates next to the mux once the
tree is built.

In the scan modes every link and read-side register is clocked from
``core_clk`` through the link clock mux, the link trunk, the gate and the
read-clock mux. The tree stage takes the link clock mux's scan input from the
core trunk buffer nearest it (about 140 um away, 0.95 ns after the pad at the
slow corner), not from the core clock's tree. Hung on the tree, it received
the clock at 1.73 ns, and the read side's registers ended up 1.558 ns from
the mean of all scan port registers against a limit of 1.5 ns (run record
"Closure build through sign-off").

The output link's data window is set by delay cells in front of the
``tx_data`` and ``tx_valid`` pads. The functional constraints ask for 0.3 ns
of hold at the pins beyond the forwarded edge (``set_output_delay -min
-0.3``, a receiver hold time and board skew), and the project keeps at least
1.0 ns of setup slack at the slow corner on top of the specification's
5.0 ns. Without cells, the outputs change 0.05 to 0.53 ns too early for that
hold at the fast corner. ``flow/link_outputs.tcl`` sets the cells after the
tree, one corner a session as sign-off times the outputs. A session at the
slow corner notes each output's setup slack. A session at the fast corner
then adds ``sg13g2_dlygate4sd3_1``, ``sd2_1`` or ``sd1_1`` cells to each
output until it keeps 0.1 ns of hold beyond the 0.3 ns, as long as the
cells, taken at 2.5 times their fast delay, leave 1.05 ns of setup slack at
the slow corner. Repair cannot do this itself: ``repair_timing -hold`` adds
no buffer on a path from a flop straight into a pad cell (RSZ-0064). The
routing stage's repair later buffers the long nets from the scan output
muxes to the ``tx_data[7:0]`` pads, which makes some of these outputs up to
0.23 ns faster at the fast corner. The ECO stage's hold session for
``func`` at the fast corner therefore adds delay cells in the same way to
each output that is short of its hold margin, bounded by the output's setup
slack in the round's slow-corner report.

The ring clock runs at 10 MHz on a plain tree from its mux under the north
pads.

Wire parasitics
---------------

Every stage from global placement to routing estimates its wires with the
values of ``set_wire_parasitics`` in ``flow/setup.tcl``. They are fitted to
the kit's extraction of the routed database of run 08 (the rules that
sign-off extracts with, about 21,000 signal nets of 30 um or more), and each
scene takes the capacitance scaled as sign-off scales its corner: 1.12 at
the slow corner and 0.88 at the fast one. Resistance is not scaled. The
global routes are timed with the values per layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance, nominal (fF/um)
     - Platform values (ohm/um, fF/um)
   * - Metal2
     - 0.44
     - 0.135
     - 2.54, 0.169
   * - Metal3
     - 0.44
     - 0.175
     - 1.54, 0.183
   * - Metal4
     - 0.44
     - 0.134
     - 0.63, 0.166
   * - Metal5
     - 0.44
     - 0.191
     - 0.68, 0.086
   * - Via1 to Via4, a cut
     - 20
     - (none)
     - 2

A placed net has no route, so the placement is timed per length of its
Steiner tree, with values that also cover the vias and the detours of the
routed net: 1.1 ohm/um with 0.196 fF/um horizontally and 0.145 fF/um
vertically for signals, and 1.0 ohm/um with 0.152 fF/um for clocks (nominal
capacitance).

The platform's values read Metal5 at 45% of its extracted capacitance, and
Metal5 carries the nets that cross the bank column. With them the tree stage
of run 08 read -0.21 ns where its routed chip had -0.84 ns, and the same
tree timed with the fitted values reads -0.81 ns. The placement cannot see
the nets that the router takes around a macro, through a pin channel or
over the column on Metal5. These are mostly the shared MBIST nets and the
clock branches that span the column, and only the global routes show them.

Timing repair
-------------

After the tree the functional constraints are read again, and the clocks
are propagated, so that the port budgets follow the tree. The stage first
reads them before it defines its scenes. The scan-hop bounds of the
functional constraints are built from the clocks at the flops, which a mode
sees only once it has a scene, so the first read sets none of them, and in
OpenROAD it keeps none of the board's output loads either. The second read
sets both. The flow scripts also set ``::clock_tree_built`` before they read
the constraints, but no constraint file reads that variable, so it changes
nothing. Setup and hold are repaired in ``func`` at the slow and the fast
corner in one session. The tree stage loads no other mode: with two modes in
one session the timer propagates the clocks of the last mode alone and times
the others with ideal clocks, which the release 1.0 flow did to ``func`` in
this stage without showing it. The setup
margin is 0.1 ns, as in placement, where it covers the nets that the router
takes around the macros. The hold margin is 0.15 ns, because that session
reads some hold paths up to 0.1 ns better at the fast corner than a session
with the fast corner alone. Placement leaves the link outputs out of its
repair, because with ideal clocks the forwarded ``tx_clk`` lacks its pad's
delay and they look 0.8 ns late.

With both corners loaded, the timer gives the generated ``tx_clk`` the slow
corner's latency in the fast scene too, and reads hold misses of up to
3.4 ns on ``tx_data`` that a one-corner session does not show. The sessions
with both corners (the tree, hold and routing stages) therefore time the link
outputs against ``link_clk`` at the ``tx_clk`` pad, with the same budgets
(``time_link_outputs`` in ``flow/setup.tcl``). That arrival carries no late
derate, so these sessions read the outputs somewhat better than sign-off.
The one-corner sessions of ``flow/link_outputs.tcl``, of the timing reports
and of the ECO stage time them as sign-off does. The paths that only
``mbist``, ``shift`` and ``capture`` time are not seen in the tree stage, so
``flow/hold.tcl`` repairs hold once more in each of these modes alone, at
both corners, with setup kept.

The scan modes time every input against ``scan_clk`` at the pin, with no
allowance for the 3 ns clock tree. Each hop from a scan input into the first
flop of its chain therefore needs about 3 ns of hold cells. Every chain
starts on the flop of the link clock domain nearest its ``rx_data`` pad (a
receiver flop). In the functional modes that hop is then a link clock path
with the whole 10 ns period, and the hold cells fit. Only the hops that pass
a lockup latch into another clock keep the crossings' bound of 7.14 ns. When
the chains started on core clock flops, that bound left about 3 ns for the
hop after the input link's 4 ns, and repair on the global routes took the
hold cells out again.

The chip reset reaches all 7,500 reset pins through the test-mode muxes. It
gets a chain of delay cells behind its pad instead of hold cells at the far
ends, until its hold and removal slack is 0.25 ns. The margin is for the
output FIFO's read-side reset synchronizer, which the scan modes clock 2 ns
late through the read-clock gate and mux, and which lost 0.06 ns of removal
slack to routing in run 09. In the functional modes ``rst_n`` is
asynchronous and meets a reset synchronizer, but its bound of 7.14 ns must
hold the pad (about 1 ns), the chain and the reset tree together. The chain
of eight ``sg13g2_dlygate4sd3_1`` that the former target of 0.5 ns asked for
took 5.1 ns at the slow corner, and in run 09 the functional bound was
missed by 1.2 ns after the tree. The chain therefore stands at the centre of the pad
net's loads, so that the pad and not the last delay cell drives the long
wire, and its last cell is the shorter ``sg13g2_dlygate4sd2_1`` when less
than 0.4 ns is missing. The routing stage keeps the chain ``dont_touch``,
so that its setup repair speeds up the reset tree instead of removing it.

``scan_en`` is held in ``func``, ``mbist`` and ``shift`` (at 0, 0 and 1),
and is a live input in ``capture``, with the same tester budget and no
allowance for the clock tree. The buffer tree that the placement stage
builds for it reaches the nearest ``SCE`` pins before their clock edge, so
the capture pass gives ``scan_en`` the same treatment as ``rst_n``. A
``sg13g2_buf_4`` goes in front of the tree's roots and delay cells in front
of it, until every ``SCE`` pin and clock gate test enable keeps 0.25 ns of
hold at the fast corner. The buffer drives the roots, which lie over a
millimetre of wire apart, because a delay cell may drive only 0.3 pF. The
cells stand at the centre of the roots, unless that falls on the bank column
or the output FIFO with their pin channels, as it does in this floorplan.
They then stand beside the nearest edge of it. The delay costs only capture
setup, since the other modes hold ``scan_en``.

The shared MBIST nets reach the same BIST pin of all nine macros, and their
pins are spread along the 700 um of each pin channel. Before hold repair in
``mbist``, every group of up to eight pins of one such net in one channel
gets a ``sg13g2_buf_4`` among the pins, and the nets above are repaired.
With the drivers at the channel mouths, the routed pins missed their slew
limit of 0.6 ns by up to 0.45 ns. The buffers cannot be made ``dont_touch``,
because hold repair then stops with RSZ-3009 where it puts a cell in front
of one.

In ``capture`` the output FIFO's read port is clocked 2 ns after its write
port. The shared nets therefore need more hold delay in front of its
``B_BIST_*`` pins than anywhere else, and no mode of the routing stage times
these pins. Before hold repair each of them gets delay cells until it keeps
0.3 ns of hold. The late port is found by comparing the two clock pins of
each macro. When this came after hold repair, the repair had already put
1.8 ns of delay cells at the root of the shared MBIST data net, in front of
every macro, and the functional setup of the BIST inputs of ``bank[7]``
was missed on the routed chip.

``flow/report_tree_timing.tcl`` then times each mode and corner in a session
of its own, as sign-off does.

Exceptions inside one clock
---------------------------

Four false paths end on pins that their own clock also launches from, so the
timer cannot tell that they are false. Each rests on the structure of the
netlist, as follows. The sign-off command lists them as needing a proof.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Modes
     - Why no such path can carry data
   * - False path to every ``SCD`` pin, hold only
     - ``func``, ``mbist``
     - ``sg13g2_sdfrbpq_1`` takes ``SCD`` only while ``SCE`` is 1. Every
       ``SCE`` pin is driven from the ``scan_en`` pad through non-inverting
       buffers and delay cells only (the scan stage connects them, and
       repair adds only these), and these modes hold ``scan_en`` at 0. The
       setup of these pins stays timed, so that a hop between two clocks
       keeps its bound.
   * - False path to every ``SCD`` pin
     - ``capture``
     - ``scan_en`` is live in capture, but a flop takes ``SCD`` only at the
       shift edges before and after the capture edge, while ``scan_en`` is
       high. Every path into ``SCD`` is a shift path, and ``shift`` times it
       on the same scan clock and tree. The ECO stage repairs the hold of
       each mode apart on one database, so a path timed in both modes could
       get hold buffers twice.
   * - False path to every ``D`` pin of a scan flop
     - ``shift``
     - The same cell takes ``D`` only while ``SCE`` is 0, and shift holds
       ``scan_en`` at 1.
   * - False path to the SRAM inputs
     - ``shift``
     - The SRAMs are written at random while the chains shift. Their
       ``DOUT`` pins drive only the ``D`` pins of their capture flops, which
       shift does not take (row above), so no SRAM bit reaches a chain
       during shift. The capture cycle that follows reads the SRAMs as
       unknown.

Routing
-------

Signals and clocks route on Metal2 to Metal5, and Metal1 carries the cell pins
and the follow-pins. TopMetal1 and TopMetal2 carry only the grid and the pad
connections. The global router keeps 40% of the Metal2 tracks, 30% of
Metal3 and 15% of Metal4 and Metal5 for the detailed router. It must end with
no overflow, or the stage stops.

The SRAM abstract has no antenna values, so before global routing a
``sg13g2_antennanp`` diode is put beside every macro input and beside every
gate that a macro output drives. The trunk buffers' inputs and the loads of
pad input nets with up to eight loads get a diode as well, because these
nets run up to 300 um on one layer into a single gate.

Every legalization in the routing stage keeps logic out of the SRAM pin
channels, as described in "Floorplan and power grid", section "Channel
contents". The first one, before the diodes, moves the cells that hold
repair in the tree stage has put there.

After global routing, the design is repaired again on the global routes
(slew and capacitance with a margin of 25%, fanout, then setup with a margin
of 0.15 ns and hold with 0.1 ns, ``func`` at both corners), and the changed
nets are routed again incrementally. The shared MBIST nets need this step.
They run the height of the bank column, and on routed lengths they missed
the SRAM pins' slew limit of 0.6 ns by up to 1.3 ns and setup by up to
4.7 ns. So do the nets that cross the column, which the router takes around
the macros and through the pin channels. Their buffers may stand in the
channels.

This repair holds data slews to 1.0 ns, well inside the Liberty limit of
2.5 ns that sign-off judges, because near 1 ns of slew a weak buffer's delay
follows its load so closely that small errors of the global routes add up.
The setup margin of 0.15 ns covers the spread between the global routes'
estimate and the extraction of the routed chip. The fixed cells (the capture
flops and tie cells in the channels) are ``dont_touch`` during this repair,
because a flop that grows overlaps its fixed neighbour and the legalizer
cannot move either. The stage writes the globally routed database
(``6_groute.odb``) and its estimated parasitics (``6_groute_func_slow.spef``,
``6_groute_func_fast.spef``) before detailed routing, so that the estimate
can be compared with the extraction of ``6_route.odb``.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 100 pF in all) are
placed after global routing where the grid's drop is highest, before
detailed routing, because decap placed after routing breaks M1.b against the
signal wires.

Every port has one pin on its bond pad and one on the pad cell's edge. The
detailed router accepts only one pin a port, so the two are merged into one
pin with two shapes before detailed routing. Detailed routing runs with the
thread count of ``ROUTE_THREADS`` (8), which is part of the stage's hash.

One round of ``repair_antennas`` after global routing did not end within a
quarter of an hour on this design, so antennas are checked once on the
routed wires instead. If a net still breaks the rule,
``repair_antennas`` adds jumpers and diodes for one round and the changes are
routed again. The empty sites are then filled with ``sg13g2_fill_*`` cells,
without decap.

ECO stage
---------

``make eco`` repairs the routed database in rounds, until a fresh extraction
of every mode and corner keeps at least 20 ps of setup and of hold slack and
shows no slew, capacitance or fanout miss, or until three rounds are done.
Each round runs these sessions, each with its log in ``logs/``:

.. list-table::
   :header-rows: 1

   * - Session
     - Script
     - Work
   * - Global route
     - ``flow/eco_groute.tcl``
     - Routes every net of the round's database globally, without its wires,
       and writes the routes to ``6_eco_round<n>.segs``. No database is
       written.
   * - Repair
     - ``flow/eco.tcl``
     - Loads those routes and the fresh extraction at the slow corner,
       touches up the core clock (first round only), makes the hold changes
       of the round before (a buffer that several mode and corner sessions
       ask for on the same loads is made once), repairs slew, capacitance, fanout and setup with
       buffers and sizing in two passes, legalizes, and routes the changed
       nets in detail. Writes ``6_eco_round<n>.odb``.
   * - Timing
     - ``flow/report_tree_timing.tcl``
     - Extracts the new database afresh for each mode at the slow, typical
       and fast corners, one mode and corner a session, and writes
       ``reports/6_eco_round<n>_<mode>_<corner>.rpt``.
   * - Hold
     - ``flow/eco_hold.tcl``
     - For each mode and corner with less than 20 ps of hold, repairs hold to
       a margin of 50 ps on that extraction and writes the new buffers as
       commands for the next round's repair session.

The next round repairs setup in ``func`` or ``mbist``, whichever has less
setup slack at the slow corner. Repair aims at 80 ps of setup on its own
estimate, because the nets that it changes are estimated from global routes
and read differently once they are routed and extracted. The last round's
database, reports and extractions become ``6_eco.odb``,
``reports/6_eco_<mode>_<corner>.rpt`` and ``6_eco_<mode>_<corner>.spef``, and
``reports/6_eco_summary.rpt`` gives each mode and corner's worst setup and
hold slack and its slew, capacitance and fanout misses, with a line for each
target that says met or missed. A missed target does not stop the build,
because sign-off judges slack and the electrical limits. A crash, a missing
report or a figure line that the summary cannot read stops it, and
``make eco_summary_test`` checks that the summary fails on such reports.

The extraction is that of sign-off: OpenROAD's rules for the kit, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
recovery, removal and clock gating checks enabled, and one mode and corner a
session. Electrical misses are counted as sign-off counts them, without the
antenna diodes and without the output pads' outside pins, which drive the
board load under their own tables.

Several things in this stage need care:

- The routed database keeps the detailed router's guides, and these carry
  no vias between layers. A global route rebuilt from them falls into one
  piece a layer, so buffering on the routed database stopped with RSZ-0074
  on the first net whose route reached only some of its pins. The ECO
  therefore routes every net globally from scratch in a session of its own
  and reads those routes into the repair session.
- The split clock nets of the tree stage are named like their buffers, and
  the SPEF reader takes a node such as ``clkbuf_4_2_0_split_8:14`` for a pin
  of the buffer (STA-1652). Every session of the stage and every routed
  timing report therefore renames such a net with the suffix ``_net``, as
  ``flow/finish.tcl`` does, and the ECO stage keeps the new names.
- Extraction in a session that writes the database drops the router's
  patches, so the repair session reads the extraction of a separate timing
  session.
- ``insert_buffer`` legalizes each new cell while global routes are loaded,
  and stops with a floating point exception unless ``check_placement`` has
  set the legalizer up.
- The tree stage fixes the SRAM capture flops and their tie cells beside the
  pins. A fixed cell that repair makes larger may move for the legalization
  and is fixed again after it.
- Hold is repaired one mode and corner a session, because a session with
  several modes keeps the functional case analysis and one with both corners
  mixes a generated clock's latencies. The changes are made in the next
  repair session, between its incremental global routes, so that a round
  routes in detail once.

Layout
------

``flow/finish.tcl`` checks the routed database for placement, supplies and
antennas, and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v``.
KLayout then streams the DEF with the kit's standard cell, I/O, bond pad and
SRAM layouts. The technology file is written into the build folder, because
KLayout finds the LEF files relative to the DEF. The SRAM layout leaves some
of its bit cells empty, as the kit ships it, and only those may be empty.

The kit's ``sealring.py`` adds the seal ring on the die outline and
``filler.py`` adds the metal fill inside it, without its Activ and GatPoly
step, which runs for over half an hour on a die of this size.
``flow/fill.py`` then adds Activ and GatPoly tiles around every cell, and
Metal2 and Metal4 tiles where the kit's fixed grid leaves room between the
wires, because beside the SRAM column those two layers stayed under the 25%
window density (22.1% and 24.4% in run 06). It takes about two minutes.

Results
-------

The figures below are from the release 1.1 build of record (commit 100480c,
run record "Release 1.1 build of record"), on the routed and extracted
database at the slow corner unless stated otherwise. The sign-off run's own
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Value
   * - Core clock insertion, latest register or SRAM pin (``make clock_tree``)
     - 3.5 ns (specification), 3.30 ns (project)
     - 2.614 ns
   * - Core clock skew over its 6,799 register and SRAM pins (``make clock_tree``)
     - 0.6 ns (specification), 0.50 ns (project)
     - 0.240 ns
   * - Core clock skew of the routed tree before the ECO stage
     - 0.55 ns (project)
     - 0.239 ns
   * - Balance buffers added by the ECO stage
     - at most 16 (project)
     - 0
   * - Pin to tap, routed (``scripts/clock_tree/structure.tcl``)
     - 1.5 ns
     - 1.336 ns (west tap), 1.377 ns (east tap)
   * - Link clock, port registers from their mean (sign-off)
     - 0.5 ns
     - 0.404 ns
   * - Scan clock, port registers from their mean (sign-off)
     - 1.5 ns
     - 0.739 ns
   * - Clock pin slew, typical corner (sign-off)
     - 150 ps
     - 69.7 ps
   * - Clock network power, typical corner, workload (sign-off)
     - 28 mW (project)
     - 21.69 mW
   * - Setup WNS, ``func`` and ``mbist`` (sign-off)
     - 0
     - +0.131 ns
   * - Hold WNS, every mode and corner (sign-off)
     - 0
     - +0.051 ns, the output hold of ``tx_data[0]`` in ``func`` at the fast
       corner
   * - Output link setup, slow corner (sign-off)
     - 1.0 ns (project)
     - +1.668 ns (``tx_data[15]``)
   * - Detailed route markers, antenna violations
     - 0
     - 0, 0

The core clock tree holds 245 ``sg13g2_buf_16`` (8 on the trunk, the rest at
the trees' roots and on the level above the leaves), 32 ``sg13g2_buf_8`` and
978 ``sg13g2_buf_4``, where release 1.0 had 1,351 ``sg13g2_buf_16`` and 36
``sg13g2_buf_8``. The clock network's power fell from 44.9 to 21.7 mW and the
workload's from 90.1 to 66.5 mW. On the placed tree, ``sg13g2_buf_8`` in
place of the 277 ``sg13g2_buf_16`` that drive less than 80 fF saved another
2.6 mW but raised the skew from 0.17 to 0.29 ns, so it was not done.

Antenna repair took two rounds in the route stage (5 nets, then none). The
routed tree's skew was 0.239 ns, below the ECO's window of 0.45 ns, so the
ECO added no balance buffer and left the tree as routed. Its first round
made the setup and slew repairs, and its second the hold changes that the
link outputs and ``capture`` at the fast corner asked for (-0.135 ns and
-0.126 ns after the first round). Five sessions had asked for the same
delay cell in the ``rx_data[0]`` path, and it was made once.
