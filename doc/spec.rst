Specification
=============

lielupe-sbe is the scanline boolean engine of a laser mask writer. It takes
the polygon spans of eight mask layers, one scanline at a time, and turns them
into the coverage transitions of one boolean result. Each line arrives as
eight layer-lines of unsorted span endpoints on a 16-bit input link. The chip
sorts every layer-line into the SRAM bank of its layer, merges the eight banks
in x order, and looks up a 256-entry truth table on the coverage of the eight
layers at each x. The result leaves on a 16-bit output link as the x positions
at which it changes, followed by one delimiter word per line.

The chip is built in IHP SG13G2 with a 140 MHz core, about 32,000 cells and
nine two-port 256x32 SRAMs, inside a 64-pad ring. It is signed off as one flat
level. The top module ``lielupe_sbe`` contains the pad cells and one instance
``core`` of ``sbe_core``. There is no hardened partition, so the static IR-drop
limit is not shared between levels and the sign-off timing is already flat.

Interface specifies what is seen at the pins and registers. Floorplan and
power grid gives the macro placement, the pad positions and the grid.

Units
-----

=====================  ================  =================================================
Unit                   Clock             Function
=====================  ================  =================================================
``sbe_link_rx``        link, core        Receive FIFO of 16 words, ``rx_ready``
``sbe_parser``         core              Decodes headers, checks counts, feeds the sorter
``sbe_sorter``         core              Two ``sbe_sort_array`` of D entries in ping-pong
``sbe_bank`` (8)       core              SRAM ring of sorted layer-lines, line check
``sbe_merge``          core              Eight ``sbe_merge_leaf``, seven ``sbe_merge_node``
``sbe_boolean``        core              Depths, coverage, truth table, output words
``sbe_out_fifo``       core, FIFO read   SRAM FIFO of 256 words
``sbe_link_tx``        link              Output words and the forwarded clock
``sbe_ring_slave``     ring              Ring frames and the toggle handshake
``sbe_regs``           core              Registers and the truth tables
``sbe_mbist``          core              March C- on all nine macros
``sbe_clock_reset``    all               Clock muxes, reset synchronizers, soft resets
=====================  ================  =================================================

SRAMs, clock gates, synchronizers and clock muxes are instantiated only
through the wrappers ``sbe_sram_2p``, ``sbe_clock_gate``, ``sbe_sync``,
``sbe_reset_sync`` and ``sbe_clock_mux``. No other module instantiates a kit
cell.

Data formats
------------

The input and output words are defined in Interface. Inside the core an
endpoint keeps its input form, ``[15]`` direction and ``[14:0]`` x. The merge
adds a 3-bit layer tag and an end-marker flag, and an end marker compares above
every x.

A bank word holds two endpoints of one layer-line in x order, the lower one in
``[15:0]`` and the next in ``[31:16]``. An output FIFO entry holds one output
word in ``[15:0]`` with ``[31:16]`` written as zero. One word per entry is
deliberate. With two words per entry a line's last word would wait in a half
entry until the next line started, and the last line of a run would never
leave.

Operation
---------

Input link and parser
~~~~~~~~~~~~~~~~~~~~~

Every word on a rising edge of ``rx_clk`` with ``rx_valid`` high is written
into the receive FIFO. ``rx_ready`` is a register in the link domain, and it
must be low at the pin from the edge after the write that leaves fewer than
nine of the 16 entries free. The free count uses the synchronized read
pointer, which lags and makes the count err low. The eight words that the
sender may still send therefore always fit.

The parser takes one word every core cycle, headers included. A header with a
count above D sets ``ERROR.COUNT_OVER``. The parser then reads and drops that
many endpoints and hands the sorter an empty layer-line, so the stream stays
in step. The parser passes the header's line field on less ``RESTART_LINE``,
so the banks count their lines from 0 after every reset.

Sorter
~~~~~~

Each ``sbe_sort_array`` is a systolic sorted array of D entries. An incoming
endpoint is broadcast to the whole inserting array, and every entry decides in
the same cycle whether to keep its value, take the new one or shift. The key
is copied into one register for each group of eight entries, so each key net
drives at most eight comparators. The draining array sends its two smallest
entries a cycle to port A of the layer's bank.

A full layer-line takes D + 1 parser cycles and the other array drains in
D / 2 cycles, so back-to-back full layer-lines do not stall the parser. A
short layer-line after a full one can. The parser then waits up to D / 2 core
cycles for the draining array (24 cycles or 171 ns at D = 48). About 17 link
words arrive in that time, more than the eight entries below the threshold,
so ``rx_ready`` falls and the sender's eight-word allowance takes the rest.
This is ordinary flow control and loses no word.

Banks
~~~~~

Each ``sbe_bank`` keeps its SRAM as a ring of layer-lines, with a write
pointer, a read pointer and a table of the endpoint count of every line that
it holds. Port A writes from the sorter and port B reads for the merge leaf.
The bank counts the lines that it has stored. A header whose line field
differs from that count (modulo 64) sets ``ERROR.LINE_MISMATCH``, and the
layer-line is stored as the bank's next line all the same. Every reset
empties every bank.

Errors
~~~~~~

``sbe_regs`` sets the two bits of ``ERROR`` from the parser's COUNT_OVER pulse
and from the OR of the eight banks' line-mismatch pulses. From release 1.3 it
also keeps the layer of the first error in ``ERROR.FIRST_LAYER``, a 3-bit
register ``first_layer`` that is cleared with ``ERROR``. The layer of a
COUNT_OVER is the parser's header layer register, which is loaded on the same
edge as the pulse. The layer of a LINE_MISMATCH comes from the eight bank
pulses through an OR encoder. Only one bank stores in a cycle, so at most one
pulse is set and the encoder needs no priority. A bank checks a layer-line's
line number when it stores it, after the parser has read later headers, so
LINE_MISMATCH takes precedence when both errors arrive on one edge. The
rules, with every case in which two errors or an error and a clear meet, are
given in Interface, section ``ERROR.FIRST_LAYER``.

Merge
~~~~~

The merge starts line n once all eight banks hold it. A leaf asks its bank for
a word whenever its buffer has room for two more endpoints. The request is
registered in the bank, read by the SRAM on the next edge, captured in the
flops beside the ``DOUT`` pins and written into the leaf buffer, four cycles in
all. A leaf that wins every cycle uses four endpoints during one refill, and
two requests of two endpoints can be on the way, so a buffer of eight
endpoints never runs dry. An empty layer presents only its end marker.

Each node holds one candidate from each child, sends the smaller one to a
two-entry buffer toward its parent and refills the winning side in the same
cycle. This compare-and-refill is the only one-cycle loop in the tree, because
every buffer registers the ready signal that it returns.

Every leaf presents exactly one end marker per line, after its last endpoint.
A node passes an end marker only when both of its sides hold one, and then
takes both. One end marker therefore reaches the root per line, and none is
left behind to be mistaken for the next line's. The line ends when the root
passes its end marker.

Boolean stage
~~~~~~~~~~~~~

The boolean stage keeps a 7-bit signed winding depth per layer (-64 to 63),
cleared at the start of every line. A rising endpoint adds 1 and a falling one
subtracts 1. The counter saturates instead of wrapping, which can happen only
at D = 64 on a layer-line of 64 rising endpoints, and that layer then stays
covered to the end of the line as it should.

All endpoints of one x are applied before the table is read, so the order of
equal x does not matter and at most one transition is emitted for each x. Bit
i of the coverage vector is 1 while layer i has a depth above zero, and the
vector indexes the active truth table through a pipelined lookup. A transition
word is written whenever the result differs from the one before. The result
before the first endpoint is entry 0 of the table, which is also the start
level in the delimiter.

The table is double-buffered. Ring writes go to the shadow table, and the
COMMIT bit copies it into the active table at the next line boundary. A line
therefore always uses one whole table, even when a new table takes many ring
frames to write.

Output link
~~~~~~~~~~~

``sbe_link_tx`` reads the output FIFO on the FIFO read clock, which is the
link clock in functional use, registers ``tx_data`` and ``tx_valid`` on it and
forwards it on ``tx_clk``. It keeps the line field of the last delimiter that
it sent, plus 1, in a register that only ``rst_n`` clears, and ``sbe_regs``
loads that value into ``RESTART_LINE`` in every cycle in which the core
datapath is in reset. While ``rx_clk`` runs, the transmitter's read side
follows the datapath reset within three link cycles, so the value stands
still for the rest of the reset, and the last load is the one that counts. The boolean stage adds
``RESTART_LINE`` to its own line count in every delimiter. The transmitter
closes a part-sent line with an abort delimiter, and sends one after every
``rst_n`` too, because ``rst_n`` clears the pins at once and can cut a word.
A soft reset reaches the read side through a two-stage synchronizer on the
read clock, so the FIFO's read pointer, the pins and the kept line state all
take it at the same edge, and a word already on the pins keeps its whole
cycle.

A stopped ``rx_clk`` cannot take the read side into reset. The datapath
reset therefore lasts until ``sbe_clock_reset`` sees the read side in reset,
and when the read side has not followed about 64 core cycles after the
reset began, the core resets the read side's synchronizer at once. The clock is
stopped then, so no edge can cut a word, and since the sender stops
``rx_clk`` only after every line has left, the read side holds no word and
no open line. Both hold only for a clock that runs at 100 MHz or stops: a
running clock whose second edge comes more than about 440 ns after the
reset, below about 4.5 MHz, lets the force meet a live edge. A clock
started again right at the force meets it too, which is harmless only
because the read side is then empty. The integration notes
therefore allow ``rx_clk`` to run at 100 MHz or to stop, and nothing in
between. The force ends with the datapath reset. When ``rx_clk`` runs
again, the read side is still in reset on its first edge, which clears the
kept line state as a synchronous reset would, and it leaves reset on the
second edge with both pointers at 0, so the FIFO is empty on both sides.
A soft reset made while ``rx_clk`` is stopped lasts up to about 70 core
cycles longer than its stated length, and ``RESTART_LINE`` stands still
through it, since a stopped read side sends nothing.

The receiver's ``rx_ready`` is also gated by a level from ``sbe_regs`` that is
low from the start of every reset until the ring writes RESUME, synchronized
into the link domain. The receiver keeps no word until it has seen
``rx_ready`` high once after its reset, so the words that a sender sends while
it waits are discarded.

Register ring
~~~~~~~~~~~~~

``sbe_ring_slave`` shifts a request frame in, flips its request toggle and
holds the request fields stable until the answer arrives. ``sbe_regs``
synchronizes the toggle into the core, carries out the access and flips its
own answer toggle, which the ring synchronizes back. While a core soft reset
is active, the ring slave answers busy by itself, because the core side of the
handshake is held in reset. ``HOLD`` leaves the handshake running, so that
MBIST results can be read and ``HOLD`` cleared.

A write of CORE_RESET is answered before its reset starts. The reset is
delayed by 128 core cycles (914 ns) because the answer needs up to about
400 ns to be taken by the ring slave's state machine, and an earlier reset
would clear the handshake under it. The reset then lasts 1,024 core cycles
(7.3 us), longer than the 35-bit answer frame (3.5 us), so a ring master that
sends its next request at once sees the busy answer.

Throughput
----------

A line of full layer-lines carries 8(D + 1) input words and gives at most 8D
transitions and one delimiter. At D = 32 the stages take:

=============================  ==================  =======  =============
Stage                          Work per line       Clock    Time per line
=============================  ==================  =======  =============
Input link                     264 words           100 MHz  2.64 us
Parser and sorter insertion    264 cycles          140 MHz  1.89 us
Merge and boolean stage        at most 280 cycles  140 MHz  2.00 us
Output link                    at most 257 words   100 MHz  2.57 us
=============================  ==================  =======  =============

At D = 48 the same stages take 3.92, 2.80, 2.91 and 3.85 us.

The input link binds. A line of E endpoints needs E + 8 link cycles on the
input and at most E + 24 core cycles in the merge, so the merge keeps pace with
the link for every line of more than 32 endpoints. The output link needs at
most E + 1 words against the input's E + 8, so it always keeps up. A run of
nearly empty lines is limited by the merge fill instead, and the banks absorb
the difference until ``rx_ready`` falls.

===  ===========  ==========  ============  ==========  ============
D    Input words  Input link  Merge cycles  Merge time  Output words
===  ===========  ==========  ============  ==========  ============
32   264          2.64 us     280           2.00 us     257
48   392          3.92 us     408           2.91 us     385
64   520          5.20 us     536           3.83 us     513
===  ===========  ==========  ============  ==========  ============

The sustained workload measures these figures with eight full layers of random
endpoints a line, XOR as the function and both links at line rate. The
testbench prints three figures:

- ``FIGURE rx_stall_cycles N``, the link cycles after the first word in which
  the sender held a word back because ``rx_ready`` was low.
- ``FIGURE merge_cycles N``, read from ``MERGE_CYCLES`` at the end of the run.
- ``FIGURE sort_depth N``, read from ``ID``.

The goals are ``rx_stall_cycles`` = 0 and ``merge_cycles`` at most 8D + 24.
The 24 cycles of fill cover the first refill of the leaves, the three tree
levels, the boolean pipeline and the FIFO write.

Memories
--------

============================  ============================  ====================================
Instance                      Port A                        Port B
============================  ============================  ====================================
``bank[0]`` to ``bank[7]``    sorter write, ``core_clk``    leaf read, ``core_clk``
``out_fifo``                  boolean write, ``core_clk``   transmitter read, FIFO read clock
============================  ============================  ====================================

Each is a ``RM_IHPSG13_2P_256x32_c2_bm_bist`` inside ``sbe_sram_2p``.

Capacity
~~~~~~~~

A bank holds 256 words of two endpoints, 512 in all. Every line gets a fixed
slot of D / 2 words, rounded up, and the bank makes the end marker from the
line's count instead of storing it. The ring therefore holds floor(512 / D)
lines at an even D, which is 10 at D = 48, 16 at D = 32 and 8 at D = 64.
Because the merge keeps pace with the input on any line of more than 32
endpoints, the ring normally holds one or two lines. Its depth matters only
during a run of nearly empty lines.

The output FIFO must hold the largest backlog between the boolean stage, which
can write a word every core cycle, and the transmitter, which reads a word
every link cycle. In the worst full line every endpoint gives a transition and
the words are written back to back. The backlog then reaches
(8D + 1) - 8D x 100 / 140 words, plus about three words while the first write
crosses to the read side. That is 114 words at D = 48 and 150 at D = 64, so
256 entries leave more than 100 spare at every accepted D.

A sender can still fill the FIFO by following a full line with shorter and
shorter ones, so that the merge runs several lines back to back. The full
FIFO then stalls the boolean stage, which loses nothing and does not occur in
the sustained workload.

The receive FIFO holds 16 words. Eight are the sender's allowance after
``rx_ready`` falls. The other eight let words queue behind a short delay on the
read side, such as the pointer synchronizers, without lowering ``rx_ready``.

SRAM timing
~~~~~~~~~~~

These figures are read from the kit's Liberty for the macro at the slow corner
(``slow_1p08V_125C``) and the fast corner (``fast_1p32V_m55C``), for a clock
slew of at most 0.19 ns at the macro and a capture flop as the load (5 fF).

===================================  ===============  ===============
Arc                                  Slow             Fast
===================================  ===============  ===============
Clock to ``DOUT``                    5.19 to 5.33 ns  1.89 to 1.94 ns
Setup, ``MEN`` and ``WEN``           up to 0.97 ns    up to 0.51 ns
Setup, ``ADDR`` and ``DIN``          below 0 ns       up to 0.12 ns
Hold, ``DIN`` and ``BM``             up to 1.09 ns    up to 0.42 ns
Hold, ``ADDR``                       up to 1.02 ns    up to 0.43 ns
Hold, ``MEN``, ``WEN`` and ``REN``   up to 0.57 ns    up to 0.28 ns
Minimum clock pulse width            0.40 ns          0.12 ns
===================================  ===============  ===============

With 0.2 ns of setup uncertainty, the 5% late derate on the macro and 0.40 ns
of setup for a ``sg13g2_sdfrbpq_1`` at a data slew of 0.2 ns, the read path
from a macro to its capture flop leaves at the slow corner

   7.14 - 0.20 - 1.05 x 5.33 - 0.40 = 0.94 ns.

Allowing 0.1 ns of local skew between the macro's clock pin and the flop
leaves about 0.8 ns. That covers a short wire across the pin channel and no
logic, so every ``DOUT`` bit goes straight into a capture flop beside its pin,
clocked with the macro. The Liberty times ``DOUT`` only from ``A_CLK`` and
``B_CLK``, so each ``*_BIST_CLK`` pin shares its port's clock net. ``*_DLY``
is tied high, as the datasheet requires.

The inputs have setup to spare, and the wrapper's input registers are placed at
the west mouth of each pin channel. Their outputs must hold for up to 1.09 ns
at the slow corner and 0.43 ns at the fast one, plus 50 ps of hold
uncertainty, while a flop launches after at least 0.27 ns (slow) and 0.12 ns
(fast). Each address, data and control pin therefore needs one or two
``sg13g2_dlygate4sd3_1`` cells in the channel. The write masks are tied high
and the BIST data comes from a few shared nets, so their hold delay is placed
once at the root of each net rather than at every pin.

Note that the kit has the macro's fast view only at -55 C, while the standard
cells' fast corner is at -40 C. Fast-corner figures on the macro paths
therefore come from a view 15 C colder than the rest of the chip.

Clocks and modes
----------------

============  =============================  =======  ==============================
Clock         Source                         Period   Used by
============  =============================  =======  ==============================
``core_clk``  ``core_clk`` pad               7.14 ns  Core, MBIST, FIFO write sides
``link_clk``  ``rx_clk`` pad                 10.0 ns  Receiver, transmitter, FIFO
                                                      read side
``tx_clk``    generated on ``tx_clk`` port   10.0 ns  ``link_clk`` forwarded out
``ring_clk``  ``ring_clk`` pad               100 ns   Ring slave
``scan_clk``  ``core_clk`` pad               50 ns    Every domain in the test modes
============  =============================  =======  ==============================

``core_clk``, ``link_clk`` and ``ring_clk`` are mutually asynchronous. The
core clock enters at the pad beside the southwest corner and runs on a placed
buffer trunk to the tree's tap point east of the bank column. The trunk is
budgeted at 1.5 ns so that insertion stays within 3.5 ns from the pad and skew
within 0.6 ns.

===========  =============  ===========  ====================================================
Mode         ``test_mode``  ``scan_en``  What is timed
===========  =============  ===========  ====================================================
``func``     0              0            Every functional clock, FIFO read on ``link_clk``
``mbist``    0              0            As ``func``, FIFO read on ``core_clk`` by case
                                         analysis
``shift``    1              1            Every domain on ``scan_clk`` through the muxes
``capture``  1              live         As ``shift``, through the functional paths, with
                                         ``scan_en`` timed as an input into every ``SCE``
                                         pin and clock gate test enable
===========  =============  ===========  ====================================================

Crossings
~~~~~~~~~

=========================  ===================  ==========================================
Crossing                   Between              Scheme
=========================  ===================  ==========================================
Receive FIFO pointers      link and core        Gray code through ``sbe_sync``
Output FIFO pointers       core and FIFO read   Gray code through ``sbe_sync``
Ring access                ring and core        Toggles through ``sbe_sync``, held fields
Resets and soft resets     every domain         ``sbe_reset_sync`` in the receiving domain
Soft reset of FIFO read    core and FIFO read   Level through ``sbe_sync``, both edges
Forced reset of FIFO read  core and FIFO read   Resets that ``sbe_sync`` at once, released through it
Chip reset into the core   pad and core         ``sbe_reset_sync``, then a 32-cycle delay
RESUME level               core and link        Level through ``sbe_sync``
Restart line               FIFO read and core   Static, sampled only during a reset
``rx_ready``               link and sender      Level, synchronized by the sender
=========================  ===================  ==========================================

No other signal crosses a domain. Each crossing is bounded by a
``set_max_delay`` of at most 7.14 ns with ``set_false_path -hold``. The bits of
a Gray pointer then arrive within one period of the faster clock, and the
receiving side cannot see a mix of two updates. ``rx_ready`` leaves the chip
as an asynchronous output and is bounded the same way.

Resets
------

``rst_n`` asserts the link, FIFO read and ring domains at once. The core
domain takes it through its own ``sbe_reset_sync`` and a 32-cycle delay, so that
MBIST and the read-clock switch stop through their own states first, and
enters reset 31 to 32 core cycles after ``rst_n`` falls. ``rst_n`` must
therefore stay low for at least 64 core cycles with ``core_clk`` running.
Each domain leaves reset through its own ``sbe_reset_sync`` on the second
edge of its clock. ``rst_n`` also clears the enable of the FIFO read clock's
link gate at once and holds it clear until the core domain has left reset,
so the FIFO read side leaves reset last, a few link cycles after the core
domain. The ring sets a
core soft reset, a link soft reset and ``HOLD`` through ``CONTROL``.
``sbe_clock_reset`` combines the sources into these nets:

=========================  ===========  =============================================
Net                        Domain       Asserted by
=========================  ===========  =============================================
``core_rst_n``             core         ``rst_n``, 31 to 32 core cycles late
``datapath_rst_n``         core         ``core_rst_n``, core soft reset, link soft
                                        reset, ``HOLD``, each held until the FIFO
                                        read side is in reset
``fifo_link_rst_n``        link         ``rst_n`` at once, or ``datapath_rst_n``,
                                        released through the link clock
``fifo_rd_rst_n``          FIFO read    ``datapath_rst_n``, asserted and released on
                                        the read clock, at once when the read clock
                                        has not taken it after about 64 core
                                        cycles, and at once while the read clock
                                        is switched to ``core_clk``
``fifo_rd_chip_rst_n``     FIFO read    ``rst_n``
``ring_rst_n``             ring         ``rst_n``
``ring_core_rst_n``        ring         core soft reset, synchronized to the ring
=========================  ===========  =============================================

``core_rst_n`` resets only the configuration registers, ``RESTART_LINE``, MBIST
and the soft-reset generator. ``datapath_rst_n`` also resets the write side of
both FIFOs, and the link and read sides release only after it, so a side that
leaves reset never sees the other side's pointers moving. A FIFO that crosses
two domains is always reset whole, because a reset of one side alone would
leave the other side's pointer on old words. ``ring_core_rst_n`` clears the ring's request toggle so that no access
is replayed after a core reset. The outcome of each reset at the ports and
registers, with the restart rules for the sender, is given in Interface,
section Resets.

In test mode every reset net follows the ``rst_n`` pad directly, so the tester
controls every flop reset.

Test
----

Scan
~~~~

Synthesis maps every flop to a scan flop (``sg13g2_sdfrbpq_*``) before the
power grid is built, so that placed timing carries their cost. Eight chains
are stitched by location after global placement and balanced to within 10% in
length. In test mode every domain runs on ``core_clk`` through the test-mode
muxes, ``rx_data[7:0]`` feed the chains and ``tx_data[7:0]`` show their ends
through a mux in the top. Shift runs at 20 MHz.

A chain that passes from one clock domain to another does so through a lockup
latch (``sg13g2_dllrq_1``), because the domains keep separate trees even on
one clock. No chain ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``, used only on large
groups of registers that stay idle for long, such as the sort arrays.

MBIST
~~~~~

``sbe_mbist`` runs March C- through port A and then port B of all nine macros
in parallel from one shared BIST bundle. The patterns are solid, so one
expected bit travels with the reads. Each ``sbe_sram_2p`` retimes it beside
its pins and compares every byte of its captured read data in its own flop,
because the data pins spread along the whole 700 um of the macro. The
controller then ORs the four byte flags of each port. March C- makes 10 accesses per address, so the accesses of both
ports take 2 x 10 x 256 = 5,120 core cycles (37 us). The controller records a
fail flag and the first failing address and port of each macro.

The controller starts only when the core datapath is in reset through
``HOLD``. It switches the output FIFO's read clock to ``core_clk`` once the
read side is in reset, through two ``sbe_clock_gate`` and one
``sbe_clock_mux``. The mux select has no reset and moves only at a core
clock edge after a whole cycle with the core gate shut, while the link gate
is shut, so no ``B_CLK`` pulse is cut below its 0.4 ns minimum. This holds
also from the unknown state in which the switch runs for the 31 to 32 core
cycles between power-up and the delayed core reset.
With ``rx_clk`` stopped the read side is forced into reset about 64 core
cycles after ``HOLD`` (see Output link), the switch waits at most 255 core
cycles for the link clock's acknowledgement, and it holds the read side in
reset directly once both gated clocks are stopped. When ``rst_n`` asserts during a
test, the controller leaves through the states of a normal end and the switch
moves the select back to the link clock before the delayed core reset
arrives. Both then wait, the controller for the switch and the switch for the
link gate that ``rst_n`` holds shut, until the core reset clears them.
It holds every ``MEN`` and ``BIST_MEN`` low for one cycle on each side of a
``BIST_EN`` change, as the datasheet requires, and an assertion in
``sbe_sram_2p`` checks that rule at every macro in simulation. ``HOLD`` stays
set after the test until the ring clears it, so the banks and FIFOs start empty
and no test pattern reaches ``tx_data``. The register sequence is given in
Interface, section MBIST.

In the testbench each macro is the kit's behavioural array inside a model of
the project's own (``tb/sram_2p_model.sv``). The model reports every clock
pulse of either port shorter than 0.4 ns, high or low. A bench run can also
plant one cell stuck at 0 in one macro with ``+stuck_macro``,
``+stuck_address`` and ``+stuck_bit``. The run
``+test=table,reset_mbist`` plants bit 18 of address 165 of the output FIFO,
which no data word uses because the upper half of every entry is written as
zero, and every MBIST in that run must report it in ``MBIST_FAIL8`` as
0x2A5, port A, address 165.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off mutant check on the testbench and RTL of commit 3d8be31 caught
27 of the 30 mutants drawn over all modules (two others were proved
equivalent) and all 20 of those in control logic. None of the three survivors
changes what you can see at a port or a register, for these reasons.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port or register shows it
   * - ``sbe_regs``: ``delimiter_written`` stuck at 1 in
       ``delimiter_written && line_cycles > merge_cycles``
     - The boolean stage loads ``line_cycles`` and raises
       ``delimiter_written`` in the same cycle, once per delimiter, so the
       two conditions differ only while ``line_cycles`` is above
       ``MERGE_CYCLES`` between delimiters. ``MERGE_CYCLES`` is cleared only by
       ``rst_n``, a core soft reset and ``HOLD``, and each of them also holds
       the boolean stage in reset until after the clear has ended, so
       ``line_cycles`` is 0 then. A read of ``MERGE_CYCLES`` while a line
       merges returns the same value with the mutant.
   * - ``sbe_core``: ``datapath_rst_n`` stuck at 0 in ``!datapath_rst_n``,
       the MBIST wait for the datapath reset
     - MBIST_START sets ``HOLD`` in the cycle of the start pulse, and the
       datapath enters reset one cycle later, before the controller first
       tests the condition. ``HOLD`` cannot be cleared while MBIST is busy,
       and ``rst_n`` stops the test through its own stop input, so the
       condition is always true where it is tested.
   * - ``sbe_reset_sync``: ``stage1`` of ``fifo_link_reset_sync`` never
       reset
     - The receive side then leaves a reset one link clock edge early. Its
       assertion, which lowers ``rx_ready`` at once, is unchanged. After the
       release the receive side keeps ``rx_ready`` low and discards every
       word until RESUME has been synchronized into it, and the ring can
       write RESUME only after the datapath reset has ended, at least one
       ring frame later, so the early edge never reaches ``rx_ready`` or the
       received words.

The fourth survivor of the run before this change, bit 2 of the output
FIFO's port A compare flags stuck at 0, is caught by the stuck cell above,
which it moves to port B.

The D = 64 derivative's mutant run (run record "Derivative first full
build") draws its own mutants from its patched sources. It caught 26 of 30
over all modules, with 2 proved equivalent, and all 20 in control logic. Its
survivors are the three above and one of its own:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port or register shows it
   * - ``sbe_sort_array``: ``key`` of ``core.sorter.array[0]`` never reset
     - A group's ``key`` is read only where an entry compares it
       (``greater``) or takes it in, and both happen only in an entry's
       update while ``key_valid`` of the reading entry's group is set (the
       first entry of a group reads the compare of the entry below it,
       whose ``key`` is the lower group's). ``key_valid`` keeps its reset,
       and every group's ``key_valid`` and ``key`` are loaded by the same
       ``insert_valid`` in the same cycle, so ``key_valid`` is set only in
       the cycle after ``key`` was written. The first read after any reset therefore finds the inserted
       endpoint, not the reset value. The proof of sign-off's mutant check
       stopped undecided at its time limit, so this is reasoning, not a
       proof, and no bench run can show the difference.

Known hazards
-------------

=====================================  =========================================================
Hazard                                 Handling
=====================================  =========================================================
Clock trunk from the southwest pad     Placed trunk with its own 1.5 ns budget
Sorter broadcast to D entries          Key register copied for every eight entries
Node compare-and-refill loop           Registered ready through two-entry buffers
Leaf refill within four cycles         Four-stage refill path and an eight-entry leaf buffer
SRAM clock to ``DOUT`` of 5.3 ns       Capture flop at every ``DOUT`` pin
SRAM input hold of up to 1.09 ns       Shared mask and BIST nets, delay cells on the rest
Metal5 over the macros                 Grid straps leave half of the Metal5 tracks free
Antennas on the trunk and pad nets     Jumpers and ``sg13g2_antennanp`` near the receiving gates
FIFO read-clock switch for MBIST       Glitch-free switch, only while the read side is in reset
Read-clock switch before core reset    Select moved only with both gates shut, link gate shut by ``rst_n``
``rst_n`` during MBIST                 Core reset delayed 32 cycles, the test stops in order first
Soft reset near a link clock edge      Read side takes the reset through a synchronizer
Reset of one side of a crossing FIFO   Both pointers cleared by either side's reset
=====================================  =========================================================

Choice of SORT_DEPTH
--------------------

D is the parameter ``SORT_DEPTH`` of ``lielupe_sbe``, passed down to
``sbe_core``. Any value from 32 to 64 is accepted, and D is set to the value
whose cell count comes nearest the planned 32,000. The first synthesis gave
44,142 cells at D = 48 and 40,037 at D = 32 (logic cells without buffers, ties
and pads, run record "Trial synthesis and the choice of SORT_DEPTH"), so D is
32. The two sort arrays and the bank slots grow with D, and the rest of the
design hardly does. Note that even D = 32 is 25% above the planned count, so
the core outline is set from the synthesized area, not from the plan's
estimate.

The figures above are derived for the whole range, and no other unit needs
a change for any accepted D. The testbench checks D in the ``ID`` register
against the D of its vectors. If you change D, regenerate the test vectors and
rerun the sustained workload, because the ``merge_cycles`` goal moves with D.
