Integration
===========

lielupe-sbe is a standalone part in a 64-pad ring on a die of 2547.36 by
2360.00 um. It needs a core supply, an IO supply, a 140 MHz core clock from
the board, a link sender that forwards its own 100 MHz clock, a link receiver,
and a register ring master at 10 MHz. The ports and registers are specified in
Interface, and the floorplan and the power grid in Floorplan and power grid.

These notes describe release 1.4. Unless a section names another source,
the figures come from the release 1.4 build of record, one ``make signoff`` of
commit 357e356 (run record "TopMetal2 ring spacing: builds of record"), from
its sign-off run and from the project's own checks on the same final
database. The release run of the sign-off command on that build gives
SIGNOFF PASS, with every gate-level run of the final netlist passing from
every start, and the nine own checks of ``scripts/signoff.sh`` pass on the
same database. Release 1.4 keeps the floorplan, pads, power grid and clock structure of releases 1.1 to
1.3, but with its two core rings 5.0 um apart instead of 4.0 um. It has
``ERROR.FIRST_LAYER`` in its RTL, and resets the output FIFO's read side also
while ``rx_clk`` is stopped. The earlier releases, which send stale words
after a soft reset made with ``rx_clk`` stopped, are listed in the README
with their commits and run records. What remains is listed under Known
weaknesses.

Pad ring and supplies
---------------------

The pads below are listed from the final database by ``make pad_list``. The
bond pads are 70 by 70 um, and their centres are given in die coordinates with
the origin at the southwest corner of the die.

West edge, 21 pads, south to north:

========  ===============  =======================  =============
Position  Pad              Cell                     Bond pad (um)
========  ===============  =======================  =============
1         ``rx_data[0]``   ``sg13g2_IOPadIn``       105.0, 360.0
2         ``rx_data[1]``   ``sg13g2_IOPadIn``       105.0, 440.0
3         ``rx_data[2]``   ``sg13g2_IOPadIn``       105.0, 520.0
4         ``rx_data[3]``   ``sg13g2_IOPadIn``       105.0, 600.0
5         ``rx_data[4]``   ``sg13g2_IOPadIn``       105.0, 680.0
6         ``rx_data[5]``   ``sg13g2_IOPadIn``       105.0, 760.0
7         ``rx_data[6]``   ``sg13g2_IOPadIn``       105.0, 840.0
8         ``rx_data[7]``   ``sg13g2_IOPadIn``       105.0, 920.0
9         IOVSS            ``sg13g2_IOPadIOVss``    105.0, 1010.0
10        ``rx_valid``     ``sg13g2_IOPadIn``       105.0, 1100.0
11        ``rx_clk``       ``sg13g2_IOPadIn``       105.0, 1180.0
12        ``rx_ready``     ``sg13g2_IOPadOut16mA``  105.0, 1260.0
13        IOVDD            ``sg13g2_IOPadIOVdd``    105.0, 1350.0
14        ``rx_data[8]``   ``sg13g2_IOPadIn``       105.0, 1440.0
15        ``rx_data[9]``   ``sg13g2_IOPadIn``       105.0, 1520.0
16        ``rx_data[10]``  ``sg13g2_IOPadIn``       105.0, 1600.0
17        ``rx_data[11]``  ``sg13g2_IOPadIn``       105.0, 1680.0
18        ``rx_data[12]``  ``sg13g2_IOPadIn``       105.0, 1760.0
19        ``rx_data[13]``  ``sg13g2_IOPadIn``       105.0, 1840.0
20        ``rx_data[14]``  ``sg13g2_IOPadIn``       105.0, 1920.0
21        ``rx_data[15]``  ``sg13g2_IOPadIn``       105.0, 2000.0
========  ===============  =======================  =============

East edge, 20 pads, south to north:

========  ===============  =======================  ==============
Position  Pad              Cell                     Bond pad (um)
========  ===============  =======================  ==============
1         ``tx_data[0]``   ``sg13g2_IOPadOut16mA``  2442.0, 400.0
2         ``tx_data[1]``   ``sg13g2_IOPadOut16mA``  2442.0, 480.0
3         ``tx_data[2]``   ``sg13g2_IOPadOut16mA``  2442.0, 560.0
4         ``tx_data[3]``   ``sg13g2_IOPadOut16mA``  2442.0, 640.0
5         ``tx_data[4]``   ``sg13g2_IOPadOut16mA``  2442.0, 720.0
6         ``tx_data[5]``   ``sg13g2_IOPadOut16mA``  2442.0, 800.0
7         ``tx_data[6]``   ``sg13g2_IOPadOut16mA``  2442.0, 880.0
8         ``tx_data[7]``   ``sg13g2_IOPadOut16mA``  2442.0, 960.0
9         IOVSS            ``sg13g2_IOPadIOVss``    2442.0, 1050.0
10        ``tx_valid``     ``sg13g2_IOPadOut16mA``  2442.0, 1140.0
11        ``tx_clk``       ``sg13g2_IOPadOut16mA``  2442.0, 1220.0
12        IOVDD            ``sg13g2_IOPadIOVdd``    2442.0, 1310.0
13        ``tx_data[8]``   ``sg13g2_IOPadOut16mA``  2442.0, 1400.0
14        ``tx_data[9]``   ``sg13g2_IOPadOut16mA``  2442.0, 1480.0
15        ``tx_data[10]``  ``sg13g2_IOPadOut16mA``  2442.0, 1560.0
16        ``tx_data[11]``  ``sg13g2_IOPadOut16mA``  2442.0, 1640.0
17        ``tx_data[12]``  ``sg13g2_IOPadOut16mA``  2442.0, 1720.0
18        ``tx_data[13]``  ``sg13g2_IOPadOut16mA``  2442.0, 1800.0
19        ``tx_data[14]``  ``sg13g2_IOPadOut16mA``  2442.0, 1880.0
20        ``tx_data[15]``  ``sg13g2_IOPadOut16mA``  2442.0, 1960.0
========  ===============  =======================  ==============

South edge, 12 pads, west to east:

========  =============  =====================  =============
Position  Pad            Cell                   Bond pad (um)
========  =============  =====================  =============
1         ``core_clk``   ``sg13g2_IOPadIn``     432.0, 105.0
2         ``rst_n``      ``sg13g2_IOPadIn``     584.0, 105.0
3         ``test_mode``  ``sg13g2_IOPadIn``     736.0, 105.0
4         ``scan_en``    ``sg13g2_IOPadIn``     888.0, 105.0
5         VDD            ``sg13g2_IOPadVdd``    1040.0, 105.0
6         VSS            ``sg13g2_IOPadVss``    1192.0, 105.0
7         VDD            ``sg13g2_IOPadVdd``    1344.0, 105.0
8         VSS            ``sg13g2_IOPadVss``    1496.0, 105.0
9         IOVDD          ``sg13g2_IOPadIOVdd``  1648.0, 105.0
10        IOVSS          ``sg13g2_IOPadIOVss``  1800.0, 105.0
11        VDD            ``sg13g2_IOPadVdd``    1952.0, 105.0
12        VSS            ``sg13g2_IOPadVss``    2104.0, 105.0
========  =============  =====================  =============

North edge, 11 pads, west to east:

========  ============  =======================  ==============
Position  Pad           Cell                     Bond pad (um)
========  ============  =======================  ==============
1         VDD           ``sg13g2_IOPadVdd``      445.0, 2255.0
2         VSS           ``sg13g2_IOPadVss``      610.0, 2255.0
3         ``ring_clk``  ``sg13g2_IOPadIn``       775.0, 2255.0
4         ``ring_in``   ``sg13g2_IOPadIn``       940.0, 2255.0
5         ``ring_out``  ``sg13g2_IOPadOut16mA``  1105.0, 2255.0
6         VDD           ``sg13g2_IOPadVdd``      1270.0, 2255.0
7         VSS           ``sg13g2_IOPadVss``      1435.0, 2255.0
8         IOVDD         ``sg13g2_IOPadIOVdd``    1600.0, 2255.0
9         IOVSS         ``sg13g2_IOPadIOVss``    1765.0, 2255.0
10        VDD           ``sg13g2_IOPadVdd``      1930.0, 2255.0
11        VSS           ``sg13g2_IOPadVss``      2095.0, 2255.0
========  ============  =======================  ==============

======  ======================  ============  ==========================
Supply  Pads                    Nominal       Sign-off range
======  ======================  ============  ==========================
VDD     6, three north and      1.2 V         1.08 V to 1.32 V
        three south
VSS     6, as VDD               0 V
IOVDD   4, one on each edge     3.3 V         3.0 V to 3.6 V
IOVSS   4, one on each edge     0 V
======  ======================  ============  ==========================

The core supply enters only through the six VDD and six VSS pads, so give
each of them its own low-impedance connection to the board planes.

The power of the sustained workload was computed at every corner from the
activity that the sign-off run recorded, on the sign-off run's extracted
parasitics (``make grid_check``, which runs ``scripts/grid_check/workload_power.tcl``).
It is highest at the fast corner. The glitch power is left out, because the
activity comes from a simulation without cell delays.

==================  ============  ============  ===================
Corner              Total (mW)    Pad cells     Core, without pads
==================  ============  ============  ===================
slow_1p08V_125C     53.98         7.68          46.30
typ_1p20V_25C       67.26         9.41          57.85
fast_1p32V_m40C     82.22         11.43         70.80
==================  ============  ============  ===================

The sign-off power check, which runs at the typical corner only, gave
67.19 mW, 0.1% less, of which 21.99 mW is drawn by the clock network. The
project's session leaves 1,728 pins without the recorded activity, all of
them SRAM outputs and the capture flops behind them.

Inputs are ``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA``
cells. The input pads have no pull resistor, so no input may be left open on
the board.

Clocks
------

============  ==========  ===================================================
Pin           Frequency   Source
============  ==========  ===================================================
``core_clk``  140 MHz     Board oscillator at the southwest corner. In test
                          mode the tester's scan clock at 20 MHz.
``rx_clk``    100 MHz     The link sender, forwarded with ``rx_data``. It
                          must run at 100 MHz or stop low: a running clock
                          below about 10 MHz can meet the core's reset of
                          the output side, which assumes a stopped clock
                          after 460 ns (Interface, section Resets), and a
                          clock stopped high keeps the read clock's link
                          gate open.
``tx_clk``    100 MHz     ``rx_clk`` forwarded back out with ``tx_data``.
``ring_clk``  10 MHz      The register ring master. It must run at 10 MHz,
                          because the core soft reset timing in Interface,
                          section Resets, relies on it.
============  ==========  ===================================================

The three input clocks are mutually asynchronous, and no phase relation
between them is needed. ``core_clk`` is the first pad of the south row, beside
the southwest corner, and the chip's clock trunk starts there. Place the
oscillator close to that corner and route it on the shortest path to the pad.

Note that the output link has no clock of its own. ``tx_clk`` runs only while
the sender drives ``rx_clk``, so the sender must keep ``rx_clk`` running for
as long as output is expected, even when it has nothing to send.

The core clock runs from its pad on a trunk of four buffers into the middle
pin channel of the bank column. There it splits into two branches of two
buffers each, which end at a tap on each side of the column, and each tap
drives its own tree (Clock trees and routing, section Core clock). The
figures below are at the slow corner on the extracted wires. The core clock's
insertion and skew come from ``make clock_tree`` and the others from the
sign-off run's clocks check, which measures each port register's clock
against the mean of its clock's registers.

===========================================  ===============  ==============
Figure                                       Limit            Measured
===========================================  ===============  ==============
Core clock insertion from the pin, latest    3.5 ns           2.819 ns
Core clock skew over 6,864 clock pins        0.6 ns           0.499 ns
Link clock port registers from their mean    0.5 ns           0.359 ns
Ring clock port registers from their mean    3 ns             0.018 ns
Scan clock port registers from their mean    1.5 ns           0.780 ns
Clock pin slew, typical corner               150 ps           85.5 ps
===========================================  ===============  ==============

At the typical and fast corners the link clock's port registers stand 0.220
and 0.143 ns from their mean. The scan clock's latest port register is the
first stage of the FIFO read side's reset synchronizer, 0.780 ns after the
mean, since the read side's tree hangs below the link clock mux and the
read-clock mux in the test modes too.

What the board must provide
---------------------------

Every port budget assumes a board driver equivalent to ``sg13g2_buf_4`` on
each input and a load of 5 pF on each output (``constraints/board.sdc``). The
chip was timed with 0.2 ns of setup and 0.05 ns of hold uncertainty on every
clock and 5% on-chip variation on cells and wires. The port slacks under Port
timing hold for that driver and load.

The link sender must keep the ``rx_ready`` rule. Every word sent on a rising
edge of ``rx_clk`` with ``rx_valid`` high is taken, and ``rx_ready`` is not a
handshake for that word. The sender synchronizes ``rx_ready`` into its own
clock domain and stops within eight words after it falls. A sender with a
two-flop synchronizer and one output register stops within four words. A word
that arrives beyond the eight is lost. A sender that treats ``rx_ready`` as a
handshake, and holds a word with ``rx_valid`` high while ``rx_ready`` is low,
has that word taken again on every cycle.

``test_mode`` and ``scan_en`` must be tied low on the board for functional
use, and ``rst_n`` must come from a source that can hold it low until every
clock is running and then for at least 64 ``core_clk`` cycles more.

Port timing
-----------

Both links are timed at the pins against their forwarded clocks. The input
link is timed against ``rx_clk`` at the ``rx_clk`` pin, and the output link
against ``tx_clk`` at the ``tx_clk`` pin, which carries ``rx_clk`` through the
chip. The ring ports are timed against ``ring_clk`` at its pin. The table
gives the budgets of the specification and the worst slack against them in
mode ``func`` at each corner, as the sign-off run measured them and the
views check read them back.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the pins
     - Setup slack, slow / typ / fast (ns)
     - Hold slack, slow / typ / fast (ns)
   * - ``rx_data[15:0]``, ``rx_valid``
     - Valid from 4.0 ns after a rising ``rx_clk`` edge until the next edge
     - 2.307 / 3.673 / 4.425
     - 0.913 / 0.525 / 0.329
   * - ``tx_data[15:0]``, ``tx_valid``
     - Change between 0.3 and 5.0 ns after a rising ``tx_clk`` edge
     - 1.640 / 2.841 / 3.502
     - 1.175 / 0.430 / 0.041
   * - ``ring_in``
     - Valid from 40 ns after a rising ``ring_clk`` edge until the next edge
     - 55.159 / 56.971 / 57.953
     - 2.429 / 1.453 / 0.942
   * - ``ring_out``
     - Change within 40 ns after a rising ``ring_clk`` edge
     - 54.062 / 56.313 / 57.439
     - 4.640 / 2.618 / 1.684

The worst input setup at the slow corner is ``rx_valid`` into the flow
control's flop (``core.link_rx.ready_sync.d_reg``), behind the delay cells
that hold repair put on it for the fast corner, and the worst input hold is
``rx_data[13]`` at the fast corner. The worst output setup at the slow corner
is ``tx_data[8]``, and the worst output hold at the fast corner is
``tx_data[4]``.

The output link's data window follows from these slacks. The minimum output
delay is -0.3 ns and the hold uncertainty 0.05 ns, so a word changes at the
pins 0.35 ns plus its hold slack after the ``tx_clk`` edge. The maximum output
delay is 5.0 ns in the 10 ns period, with 0.2 ns of setup uncertainty, so it
has changed at the latest 4.8 ns less its setup slack after the edge that
launched it.

=================  ==========================  ========================
Corner             Earliest change after the   Latest change after the
                   edge (ns)                   launching edge (ns)
=================  ==========================  ========================
slow_1p08V_125C    1.525                       3.160
typ_1p20V_25C      0.780                       1.959
fast_1p32V_m40C    0.391                       1.298
=================  ==========================  ========================

The receiver samples each word on the rising edge of ``tx_clk`` that follows
the one that launched it. Over all three corners, a word is therefore stable
at the pins from 3.160 ns after its launching edge until 0.391 ns after the
sampling edge. Of those 0.391 ns, the constraints set 0.3 ns aside for the
receiver's own hold time and the board's clock-to-data skew together. Route
``tx_clk`` and ``tx_data`` with matched delay, and keep the receiver's hold
time and that skew within 0.3 ns.

``rx_ready`` and ``rst_n`` are asynchronous. ``rst_n`` meets a reset
synchronizer in every domain, and the sender synchronizes ``rx_ready``. In the
test modes every port is timed against the scan clock with a budget of 10 ns
at the pins.

Reset and bring-up
------------------

``rst_n`` is asynchronous and active low. Hold it low for at least 64
``core_clk`` cycles (460 ns) with ``core_clk`` running. The link and ring
domains enter reset at once, so ``rx_ready``, ``tx_valid`` and ``ring_out``
fall at once. The core domain enters reset 31 to 32 core cycles later, which
lets a running MBIST stop in order. Each clock domain leaves reset on the
second edge of its own clock after ``rst_n`` rises, the core domain four core
cycles after it. The output FIFO's read side leaves last, a few link cycles
after the core domain, because ``rst_n`` keeps its clock gate shut until the
core domain is out of reset. Every reset also reaches a domain whose clock is stopped:
it enters reset at once, the output FIFO's read side within about 64 core
cycles of a soft reset, and leaves reset on the second edge of its clock once
that clock runs. ``rx_ready`` and ``tx_valid`` stay low until every domain is out
of reset.

``rst_n`` clears ``tx_data`` at once and can cut a word on the pins, so the
first word that the chip sends after every ``rst_n``, at power-up too, is the
abort delimiter 0xC000. The receiver must drop any part-line that it holds
when an abort delimiter arrives.

Bring the chip up in this order:

1. Apply VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk`` and ``ring_clk``, and have the sender start ``rx_clk``
   with ``rx_valid`` low.
3. Release ``rst_n``, at least 64 ``core_clk`` cycles after ``core_clk``
   starts. The slowest domain, the ring, is out of reset within two
   ``ring_clk`` cycles (200 ns). The abort delimiter 0xC000 leaves on
   ``tx_data`` soon after.
4. Read ``ID``. Bits ``[31:8]`` must read 0x5BE000, and bits ``[7:0]`` give D,
   the largest count that the sender may put in a header.
5. Write the truth table into ``TABLE0`` to ``TABLE7``, then write ``CONTROL``
   with only COMMIT set (0x0000_0004). Read ``CONTROL`` until COMMIT reads 0.
   The datapath holds no line after reset, so the copy is done at once. You
   can compare ``ACTIVE0`` to ``ACTIVE7`` with what you wrote.
6. Write ``CONTROL`` with only RESUME set (0x0000_0020). Read ``STATUS``
   until bit 0 (link ready) is 1, then start the stream at line 0, the value
   that ``RESTART_LINE`` reads after ``rst_n``.

The input waits for RESUME after every reset, ``rst_n`` included, so a
sender that was paused in mid-line can never go on from there.

A ring access takes at most 42 + 16 + 35 = 93 ``ring_clk`` cycles (9.3 us),
so polling the registers during traffic costs little. ``ERROR``,
``WORDS_IN``, ``LINES_OUT`` and ``MERGE_CYCLES`` show the state of the
stream.

Every write to ``CONTROL`` writes ``HOLD`` as well. Write ``CONTROL`` with only
the bits that you mean to set, and with ``HOLD`` at the value that it should
keep.

Some truth tables, with bit i of the coverage index standing for layer i:

==========================  ===============  ===============  ===============
Function                    ``TABLE0``       ``TABLE1``       ``TABLE2`` to
                                                              ``TABLE7``
==========================  ===============  ===============  ===============
Union of all layers         0xFFFF_FFFE      0xFFFF_FFFF      0xFFFF_FFFF
Layer 0 without layer 1     0x2222_2222      0x2222_2222      0x2222_2222
Layer 0 alone               0xAAAA_AAAA      0xAAAA_AAAA      0xAAAA_AAAA
==========================  ===============  ===============  ===============

XOR of all eight layers, the function of the sustained workload, is
0x9669_6996 in ``TABLE0``, ``TABLE3``, ``TABLE5`` and ``TABLE6``, and
0x6996_9669 in ``TABLE1``, ``TABLE2``, ``TABLE4`` and ``TABLE7``.

To replace the table during traffic, write the new ``TABLE0`` to ``TABLE7``
and then COMMIT. The change takes effect at a line boundary, and every line
uses either the old or the new table whole. Wait for COMMIT to read 0 before
you write the shadow table again.

Recovery
~~~~~~~~

If the input stream is lost, write ``CONTROL`` with LINK_RESET set (0x0000_0002).
If the core itself must be cleared, write CORE_RESET (0x0000_0001) and wait
10 us for its reset to end. Do not set RESUME in the same write: RESUME is
ignored beside CORE_RESET and in the 128 core cycles before a core soft reset
starts. Then, in both cases:

1. Stop the sender.
2. Read ``RESTART_LINE``.
3. Rewind the sender to the first header of that line.
4. Write ``CONTROL`` with only RESUME set, and read ``CONTROL`` until RESUME
   reads 0. A RESUME written during the reset is ignored, so write it again
   if it still reads 1.
5. Read ``STATUS`` until link ready is 1 and restart the stream.

Every reset empties the banks, and at every reset ``RESTART_LINE`` is loaded
with the line after the last delimiter sent on ``tx_data``, so the receiver
gets every line exactly once and in order. An abort delimiter leaves it
unchanged. A soft reset reaches the output two to three ``tx_clk`` cycles
after ``rx_ready`` falls, and a line that it cuts on the output is closed
first by an abort delimiter (0xC000). The truth table is kept in both cases.
Interface, section Resets, gives the rules.

MBIST
-----

MBIST tests all nine SRAMs at the core clock and takes about 37 us (5,200
core cycles). It clears
the banks and both FIFOs, so run it with the stream stopped, at power-up or
between jobs.

1. Stop the sender at a line boundary.
2. Write ``CONTROL`` with only MBIST_START set (0x0000_0008). ``HOLD`` is set,
   ``rx_ready`` falls and the output link stops.
3. Read ``MBIST_RESULT`` until done (bit 16) is 1 and busy (bit 17) is 0.
4. Bits ``[8:0]`` of ``MBIST_RESULT`` flag the failing macros, bit 8 being the
   output FIFO. For each flagged macro m, ``MBIST_FAILm`` gives the first
   failing address and port.
5. Write ``CONTROL`` as 0 to clear ``HOLD``, then restart the input as in
   Recovery, from step 2. The truth table is kept.

MBIST does not need ``rx_clk``, so it can run before the sender starts its
clock. The read-clock switch then waits up to twice 255 core cycles for the
stopped link clock before it goes ahead.

``rst_n`` may be asserted during a test. The controller then leaves through
the states of a normal end, ``MEN`` and ``BIST_MEN`` fall before ``BIST_EN``
and the read clock's select returns to the link clock, all before the core
domain enters reset. Run MBIST again after such a reset, because it clears the
results.

A line that was cut on the output ends with an abort delimiter before any new
word, and no test pattern is ever sent on ``tx_data``.

The results are read over the ring.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``MBIST_RESULT`` (0x08)
     - ``[8:0]``
     - Fail flag of each macro, 0 to 7 the banks of layers 0 to 7, 8 the
       output FIFO
   * -
     - ``[16]``, ``[17]``
     - Done, busy
   * - ``MBIST_FAIL0`` to ``MBIST_FAIL8`` (0x20 to 0x28)
     - ``[7:0]``
     - First failing address of macro m
   * -
     - ``[8]``, ``[9]``
     - Port of that failure (1 = B), valid

The result registers keep their values through core and link soft resets.
MBIST_START and ``rst_n`` clear them. ``make mbist_sim_test`` runs MBIST on the final
netlist through the ring, and a stuck bit put into bank 5 and into the output
FIFO is reported in exactly its macro, address and port.

Test mode and scan
------------------

=================  ======================================================
Pin                Test use
=================  ======================================================
``test_mode``      1 in both scan modes. Every domain then runs on
                   ``core_clk`` and the function is not defined.
``scan_en``        1 to shift, 0 to capture.
``core_clk``       Scan clock, 20 MHz (50 ns).
``rst_n``          Drives every flop reset directly.
``rx_data[7:0]``   Scan inputs, one chain per bit.
``tx_data[7:0]``   Scan outputs, one chain per bit.
=================  ======================================================

``rx_clk`` and ``ring_clk`` are not used in test mode, and can be held low.
Hold ``test_mode`` at 1 for the whole test and release ``rst_n`` before the
first shift. Each chain starts on a flop of the link domain next to its
``rx_data`` pad and leaves through the test-mode mux in front of its
``tx_data`` pad. A bit shifted in appears on the scan output after as many
``core_clk`` cycles as the chain has flops.

``scan_en`` may change from 0 ns after a rising ``core_clk`` edge at the pins
and must be stable 10 ns after it, until the next rising edge. Lower it in
that window after the last shift edge, and raise it in the window after the
capture edge. Mode ``capture`` times ``scan_en`` with these figures (an input
delay of 0.0 ns minimum and 10.0 ns maximum against ``scan_clk``) into the
``SCE`` pin of every scan flop and the test enable of every clock gate, the
same budget that every other input has in the test modes.

=====  ===================  ===================  =====  ==============
Chain  Scan in              Scan out             Flops  Lockup latches
=====  ===================  ===================  =====  ==============
0      ``rx_data[0]``       ``tx_data[0]``       929    2
1      ``rx_data[1]``       ``tx_data[1]``       929    4
2      ``rx_data[2]``       ``tx_data[2]``       929    1
3      ``rx_data[3]``       ``tx_data[3]``       928    1
4      ``rx_data[4]``       ``tx_data[4]``       928    1
5      ``rx_data[5]``       ``tx_data[5]``       928    1
6      ``rx_data[6]``       ``tx_data[6]``       928    1
7      ``rx_data[7]``       ``tx_data[7]``       928    1
=====  ===================  ===================  =====  ==============

Every domain has its own clock tree, also in test mode, so a chain changes
domain only through a lockup latch (``sg13g2_dllrq_1``, named
``scan_lockup_<chain>_<n>``). The latch is open while the launching clock is
low and adds no shift cycle. The order of every chain is in
``reports/scan_chains.txt`` of the build. ``make scan_shift_test`` shifts 600
bits through every chain of the final netlist with no mismatch.

Every flop is on a chain, the 54 spare flops too. The scan stage leaves off only a flop whose reset a
register can reach in shift mode, and in this netlist there is none (Floorplan
and power grid, section Flops left off the chains). No ATPG patterns were made
for the chip.

Spare cells
-----------

From release 1.2 the chip carries spare cells, so that a change of function
can be made in the metal and via layers alone, on the same base masks.
Release 1.4 has 476 spare cells in 37 groups, with 173 tie cells.
Floorplan and power grid, section Spare cells, gives their cells, names and
places. In short:

- 27 logic groups of 16 cells: two scan flops, two each of ``mux2``,
  ``nand2``, ``nor2``, ``a21oi`` and ``o21ai``, and one each of ``xnor2``,
  ``inv_2``, ``buf_4`` and ``dlygate4sd3``. They stand on a grid over both
  sides of the bank column and over its north end, with two more where the
  grid left logic cells beyond reach, and four of them stand around the
  register block, one of those with four ``mux2`` and four ``nor2``.
- 10 groups of two ``buf_4`` and two ``dlygate4sd3`` beside both ends of
  every pin channel, for changes on an SRAM path, whose capture flops stand
  in the channels.

A spare's inputs are tied through tie cells of its own group, the flops'
resets high and every other input low, and its outputs are open. The spare
flops are clocked from the core clock tree ahead of every clock gate and are
on the scan chains, so they shift and capture like any other flop and a
change that uses one alters neither the clock tree nor a chain. The
combinational spares, the tie cells and the tie nets are marked dont_touch in
the database.

To use a spare, clear its dont_touch mark (and that of the tie net that you
take a pin from), disconnect the pins that the change needs from their tie
nets, connect them to the design's nets, route the changed nets again and
stream a new GDS. No cell is added, moved, resized or removed, so every base
layer stays as it is. A spare flop needs its ``RESET_B`` moved from its tie
cell to the reset net of the register it joins. A pin that the change leaves
unused stays on its tie net. ``make base_digest`` gives the digests that
identify the base: the cells by name, master, place and orientation, and
the GDS.

Release 1.4 uses no spare. Release 1.3 made ``ERROR.FIRST_LAYER`` on 38 of
release 1.2's spares in metal only, with the scripts in ``eco/``: a base
check against recorded digests, the mapping of the new logic from register
pins found by query (``eco/first_layer.tcl``), and the routing of the
changed nets, with the long ones guided onto Metal5 and Metal4 so that no
gate sits on a long island of lower metal (``eco/change.tcl``). Those
scripts run at commit ab71c09. Release 1.4 has the field in its RTL. A later
metal-only change on release 1.4 can follow the same scripts, with the base
digests of its build of record.

Power grid
----------

The sign-off ir check solved each core rail at the typical corner's workload
power without the pad cells (57.85 mW), fed at the twelve supply pads. Its
currents are scaled here to 1.25 times the fast corner's power of 70.80 mW,
that is by 1.25 x 70.80 / 57.85 = 1.530. The scaling assumes the same share
of current among the cells at every corner and the grid resistance of the
typical run. The power is taken as drawn at 1.2 V, so the currents are about
10% higher than the fast corner's own 1.32 V supply would give. The figures
come from ``make grid_check`` on the sign-off run of the build of record.

======  ==========  ==================  =============================
Rail    Limit       Drop                Place
======  ==========  ==================  =============================
VDD     2% (24 mV)  0.65% (7.8 mV)      (1850.4, 1364.6) um
VSS     2% (24 mV)  0.67% (8.0 mV)      (1889.3, 1224.7) um
======  ==========  ==================  =============================

The table gives the worst current density of every class of strap and via,
as a share of the technology LEF's DC limit, against the specification's
70%. A class is one kind of shape of one width on one layer, or one size of
via array on one cut layer. The Via1 to Via4 arrays of 10, 14 and 24 cuts join
the follow-pins to the 4 um and 6 um TopMetal1 straps and to the 10 um
TopMetal1 ring, and the 10 um straps are the pad straps (VDD on TopMetal2, VSS
on TopMetal1). Both worst drops lie east of the bank column, among the cells
of the east tree. The sign-off ir check finds its worst drops at the same
places, at the tree buffers ``clkbuf_3_6_0_core_east_tap_split_8`` (VDD,
0.43% at the typical corner's power) and ``clkbuf_3_3_0_core_east_tap_split_8``
(VSS, 0.44%).

.. list-table::
   :header-rows: 1

   * - Class
     - LEF limit
     - VDD
     - VSS
   * - Metal1 follow-pin 0.44 um
     - 1 mA/um
     - 30.9%
     - 39.7%
   * - Via1, 10 cuts, 3.98 x 0.44 um
     - 0.4 mA/cut
     - 2.9%
     - 2.7%
   * - Via1, 14 cuts, 5.62 x 0.44 um
     - 0.4 mA/cut
     - 5.3%
     - 5.2%
   * - Via1, 24 cuts, 9.72 x 0.44 um
     - 0.4 mA/cut
     - 0.9%
     - 1.2%
   * - Via2, 10 cuts, 3.98 x 0.29 um
     - 0.4 mA/cut
     - 2.9%
     - 2.7%
   * - Via2, 14 cuts, 5.62 x 0.29 um
     - 0.4 mA/cut
     - 3.1%
     - 3.1%
   * - Via2, 24 cuts, 9.72 x 0.29 um
     - 0.4 mA/cut
     - 1.0%
     - 1.3%
   * - Via3, 10 cuts, 3.98 x 0.29 um
     - 0.4 mA/cut
     - 2.9%
     - 2.7%
   * - Via3, 14 cuts, 5.62 x 0.29 um
     - 0.4 mA/cut
     - 3.0%
     - 3.1%
   * - Via3, 24 cuts, 9.72 x 0.29 um
     - 0.4 mA/cut
     - 0.9%
     - 1.2%
   * - Metal4 macro pins 2.81 um
     - 2 mA/um
     - 3.9%
     - 2.1%
   * - Metal4 macro pins 4.42 um
     - 2 mA/um
     - 1.7%
     - 3.1%
   * - Via4, 10 cuts, 3.98 x 0.29 um
     - 0.4 mA/cut
     - 2.9%
     - 2.7%
   * - Via4, 14 cuts, 5.62 x 0.29 um
     - 0.4 mA/cut
     - 4.0%
     - 4.0%
   * - Via4, 24 cuts, 9.72 x 0.29 um
     - 0.4 mA/cut
     - 1.0%
     - 1.3%
   * - Via4, 24 cuts, 2.81 x 2 um (macro pins)
     - 0.4 mA/cut
     - 1.2%
     - 1.2%
   * - Via4, 36 cuts, 4.42 x 2 um (macro pins)
     - 0.4 mA/cut
     - 1.9%
     - 2.5%
   * - Metal5 strap 2 um
     - 2 mA/um
     - 8.3%
     - 8.5%
   * - TopVia1, 4 cuts, 4 x 1.26 um
     - 1.4 mA/cut
     - 2.0%
     - 1.9%
   * - TopVia1, 6 cuts, 6 x 1.26 um
     - 1.4 mA/cut
     - 2.3%
     - 2.3%
   * - TopVia1, 11 cuts, 10 x 1.26 um
     - 1.4 mA/cut
     - 0.4%
     - 0.6%
   * - TopVia1, 4 cuts, 4 x 2 um
     - 1.4 mA/cut
     - 6.0%
     - 8.9%
   * - TopVia1, 6 cuts, 6 x 2 um
     - 1.4 mA/cut
     - 5.2%
     - 9.7%
   * - TopMetal1 strap 4 um
     - 15 mA/um
     - 4.2%
     - 4.8%
   * - TopMetal1 strap 6 um
     - 15 mA/um
     - 4.7%
     - 4.0%
   * - TopMetal1 strap 10 um (pad straps)
     - 15 mA/um
     -
     - 10.2%
   * - TopMetal1 ring 10 um
     - 15 mA/um
     - 2.1%
     - 2.5%
   * - TopVia2, 4 cuts, 4 x 4 um
     - 10 mA/cut
     - 1.1%
     - 1.4%
   * - TopVia2, 6 cuts, 6 x 4 um
     - 10 mA/cut
     - 1.0%
     - 0.8%
   * - TopVia2, 10 cuts, 4 x 10 um
     - 10 mA/cut
     - 2.9%
     - 3.3%
   * - TopVia2, 10 cuts, 10 x 4 um
     - 10 mA/cut
     - 0.5%
     - 1.1%
   * - TopVia2, 15 cuts, 6 x 10 um
     - 10 mA/cut
     - 3.5%
     - 3.1%
   * - TopVia2, 25 cuts, 10 x 10 um
     - 10 mA/cut
     - 1.8%
     - 12.6%
   * - TopMetal2 strap 4 um
     - 16 mA/um
     - 1.8%
     - 2.0%
   * - TopMetal2 strap 10 um (pad straps)
     - 16 mA/um
     - 10.0%
     -
   * - TopMetal2 ring 10 um
     - 16 mA/um
     - 6.0%
     - 5.5%

The LEF's limits are the kit's own. The kit's "SG13G2 Process
Specification", section 2.15 "Maximum Current Densities", gives the same
figures, for 11 years of operation at 105 C:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um on lines over 0.36 um wide, 0.36 mA on lines 0.16 to 0.36 um
       wide
   * - Metal2 to Metal5
     - 2 mA/um on lines over 0.3 um wide, 0.6 mA on lines 0.2 to 0.3 um wide
   * - TopMetal1, TopMetal2
     - 15 mA/um, 16 mA/um
   * - Contact
     - 0.3 mA per contact
   * - Via1 to Via4
     - 0.4 mA per via
   * - TopVia1, TopVia2
     - 1.4 mA and 10 mA per via

The process specification gives the cut layers' limits per via, so the check
reads the ``DCCURRENTDENSITY`` of a cut layer as mA per cut. Its report also
gives each via's share read per square micrometre of cut, the LEF standard's
unit for a cut layer, which is not the kit's reading and is not judged. The
LEF gives each metal layer's limit per um of width only, and the check
applies it at every width. For the narrow lines, where the process
specification gives a fixed current instead, this is the stricter reading.

The metal of the via stacks stays under 2.2% of its layer's limit, the bond
pads and the port pins under 0.9%, and the pad cells' supply pins reach 4.0%.
The standard cells' own Metal1 rails carry up to 0.110 mA on 0.26 um, which
is 42% of 1 mA/um and 31% of the 0.36 mA that the process specification
gives a line of that width. They belong to the cell library and carry one
cell's current, so they are reported but not judged.

The via figures are estimates. The solver merges nearby nodes, and the check
shares a merged row's current equally among the cuts of its via, so one cut of
a large array can carry more than its share. ``scripts/grid_check/README.rst``
describes the method, and Floorplan and power grid, section Power grid,
compares the via arrays with the hand estimate.

Antenna protection
------------------

Plasma etching charges every exposed conductor, and a long wire whose only
connection is a gate can discharge through the gate oxide. The two standard
repairs are a diode on the net near the gate and a jumper that cuts the wire
near the gate and bridges the gap on a higher layer ("Antenna rules: charge
during etch", sections "How it works" and "Fixing it in the drawing";
"Antenna Effect in 16nm Technology Node", section 5, "Antenna Preventions",
and section 6, "Application"; "Process Antenna Effect (PAE)", section "What
can be done to improve the Antenna Ratio?").

The flow puts ``sg13g2_antennanp`` diodes in two ways. Before global routing
the route stage places one beside every SRAM input, beside every gate that an
SRAM output drives, beside each clock trunk buffer's input and beside every
load of a pad input net of up to eight loads. The SRAM abstract carries no
antenna values, so the router cannot see the charge on these nets. After
detailed routing, ``repair_antennas`` adds diodes on the nets that still break
a rule, in two rounds in the route stage and in one in each round of the ECO
stage. A buffer that is left driving nothing but diodes is taken out. The
route stage removes its diodes with it, and the ECO stage moves them onto
the net that fed the buffer. The counts below come from ``make antennas`` on
the final database.

.. list-table::
   :header-rows: 1

   * - Nets
     - Diodes
     - Nets
     - Placed before routing
     - Added by repair
     - To the nearest gate, median and worst (um)
   * - ``core_clk``, pad to the first branch of the trunk (at the link clock
       mux)
     - 5
     - 4
     - 5
     - 0
     - 4.1, 6.9
   * - ``rx_clk`` and ``ring_clk``, pad to the first branch
     - 3
     - 3
     - 3
     - 0
     - 5.2 to 6.3
   * - Pad-to-core nets
     - 29
     - 21
     - 29
     - 0
     - 4.2, 8.1
   * - SRAM pins
     - 3,283
     - 2,783
     - 3,283
     - 0
     - 16.4, 39.0
   * - Other clock nets (the rest of the core clock trunk and its two
       branches, the link clock trunk)
     - 12
     - 10
     - 10
     - 2
     - 4.9, 8.7
   * - Other nets
     - 278
     - 153
     - 28
     - 250
     - 11.8, 1304.9

In all the chip holds 3,610 diodes. No net carries a jumper, and every diode
stands on a net that reaches a gate. The route stage and the ECO stage take
out a buffer that drives nothing but diodes, and the ECO stage moves its
diodes onto the net that fed it. The sign-off antenna check found no net
over the rule. It cannot check the
inputs of ``sg13g2_IOPadOut16mA`` and of the bond pad, whose LEF gives no gate
area, and it sees the SRAMs only through their abstract.

The stricter copy of the kit's antenna deck that the sign-off notes give
(``make strict_antenna``) judges every net by the limit without a diode and
drops a layer's ratio only once a diffusion has joined the net at that layer
or below. On the final GDS of the release 1.4 build of record it ran for 24
minutes and marked nothing.

Hand-off views
--------------

``make views`` writes the views below from the final database into
``build/lielupe_sbe/views/``, in one OpenROAD session for each corner, each mode
and the abstract, so that no session holds the cells of two corners. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lielupe_sbe.gds``
     - The full die with seal ring and fill, a copy of ``6_final.gds``. Top
       cell ``lielupe_sbe``, 2547.36 by 2360.00 um. Compare two copies by
       the digest of ``make gds_digest``, which masks the write dates.
   * - ``lielupe_sbe.lef``
     - Abstract from ``write_abstract_lef``. The 48 pins (44 signal ports and
       VDD, VSS, IOVDD and IOVSS on every one of their pads) lie on the bond
       pads on TopMetal2, and every layer from Metal1 to TopMetal2 is
       obstructed inside a 70 um margin.
   * - ``lielupe_sbe.v``
     - Final netlist with the pad cells, scan chains, lockup latches, hold
       cells and antenna diodes, a copy of ``6_final.v``. It has no supply
       ports.
   * - ``lielupe_sbe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final database, extracted with the kit's OpenRCX
       rules. The slow corner's capacitances are scaled by 1.12 and the fast
       corner's by 0.88, as sign-off reads them. The typical file equals
       sign-off's typical parasitics line for line.
   * - ``lielupe_sbe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the ports in mode ``func``, from ``write_timing_model``
       with only that corner's cells loaded.
   * - ``lielupe_sbe_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
     - Each mode's constraints as the timer holds them after reading
       ``constraints/<mode>.sdc`` on the final database, with propagated
       clocks. Read one with the netlist and the SPEF of one corner.

The Liberty models have no clock of their own on ``tx_clk``. They give both
``tx_clk`` and ``tx_data`` as delays from ``rx_clk``, so you create the
forwarded clock on the model's pin, as the views check does:

.. code-block:: tcl

   create_clock -name link_clk -period 10.0 [get_ports rx_clk]
   create_generated_clock -name tx_clk -source [get_ports rx_clk] \
       -master_clock link_clk -divide_by 1 [get_ports tx_clk]
   set_propagated_clock [all_clocks]

The models include the board driver (``sg13g2_buf_4``) on every input, so set
no driving cell. The output delays are tables over a load of 1 to 15 pF. The
models hold no on-chip variation. Against sign-off's 5% OCV figures they read
every port slack 0.23 to 0.56 ns higher at the slow corner and 0.09 to
0.23 ns higher at the fast corner, so give them a derate of your own or keep
that margin. They also hold only the latest delay of each output, so take the
output hold of the link from Port timing, not from the models.

Take each mode's constraints from its SDC view, not from ``constraints/``.
The mode files build the bounds on the scan hops between clocks in a Tcl loop
that asks the timer which clock reaches each scan flop. OpenSTA answers only
once the mode has a scene, so a session that reads a mode file before it
defines the mode's scene holds none of these bounds, and a tool that does not
run the loop loses them too. In OpenROAD, ``write_sdc`` after such an early
read of ``constraints/func.sdc`` on the final database of the release 1.0
single-command build gave 21 of the 24 bounds and none of the 20 output
loads.
``flow/views.tcl`` reads each mode file into the default scene of a session
that holds the final database and writes it back with ``write_sdc``, so the
view names every bounded pin.

The views hold these exceptions, as the views check counts them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bounds (``set_max_delay``)
     - Scan-hop bounds among them
     - False paths
     - Case analyses
   * - ``func``
     - 25
     - 3, on 7,427 scan data pins
     - 14
     - 3
   * - ``mbist``
     - 16
     - 3, on 7,427 scan data pins
     - 8
     - 3
   * - ``shift``
     - 0
     - 0
     - 1
     - 2
   * - ``capture``
     - 0
     - 0
     - 1
     - 1

The counts are of commands as ``write_sdc`` writes them. It joins exceptions
of one kind that share their start points, so a view holds fewer false paths
than its mode files write. The three scan-hop bounds of a functional mode are
one for each clock that has scan flops (``core_clk``, ``link_clk`` and
``ring_clk``). The capture view holds only ``test_mode`` by case analysis,
because ``scan_en`` is a timed input in that mode.

``make views_check`` reads every view back and fails when one is missing or
disagrees beyond its tolerance. It needs the sign-off run of the same database
(``VIEWS_CHECK_SIGNOFF``, checked by the database's SHA-256 in the sign-off
report). For the SDC views it reads each mode's view, and the mode's own
``constraints/<mode>.sdc`` after its scene is defined, on the netlist in
OpenSTA, and fails unless the bounds, the scan data pins under them, the
false paths and the case analyses are the same in the view as written, in
the session that read the view and in the session that read the mode file.
``make views_check_test`` runs it on four bad copies (a LEF pin moved by
10 um, ``rx_data[5]`` removed from the slow Liberty, the capture SDC left
out, and one scan-hop bound deleted from the func SDC), and each fails as it
must. On the first build of release 1.1 (commit 7ef26f4) it failed on a real
fault: the slow model kept a ``tx_clk`` delay table of about 2e26 ns, which
no path fills. ``flow/views.tcl`` now drops such tables, and the build of
record drops one at each corner.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Tolerance
     - Result on the build of record
   * - LEF outline against the GDS top cell
     - 0.005 um
     - equal, 2547.36 by 2360 um
   * - LEF pin rectangles on the GDS pin shapes, and each GDS pin name on its
       LEF pin
     - exact
     - 48 pins, 108 rectangles, all on their shapes
   * - Ports of the LEF, the netlist and each Liberty model
     - exact
     - 48 LEF and Liberty pins, 44 signal ports in the netlist
   * - Loaded nets without parasitics in each SPEF
     - none
     - none
   * - Each mode's SDC read with the netlist in OpenSTA
     - no error
     - 4 modes read
   * - Bounds, scan data pins under them, false paths and case analyses of
       each mode's SDC against its mode file read after the scene is defined
     - exact
     - equal in 4 modes, as in the table above
   * - Netlist with SPEF and SDC in OpenSTA against sign-off's slack of every
       port endpoint, at each corner
     - 5 ps
     - 0.0 ps at most
   * - Liberty model against the netlist without derates, setup, and hold of
       the inputs
     - 10 ps
     - 4.3 ps at most
   * - Liberty model against the netlist without derates, output hold
     - 100 ps
     - 80.8 ps at most, the model's latest-delay optimism

Design rules beyond the sign-off run
------------------------------------

The sign-off run checks the kit's main DRC deck and leaves out its extra
rules, as it does for any design of over 10,000 cells. On the final GDS of
the build of record, ``signoff run signoff/lielupe_sbe_extra_rules.toml
--only drc`` ran the same deck with the extra rules in 38 minutes and
passed, with no marker counted, as on every earlier release. It noted 822
markers where the kit's bond pad meets its own I/O cell (Pad.fR on Metal2 to
TopMetal2), which the sign-off command does not count on any run, and it
does not look inside the kit's pad cells, bond pads and SRAM.

Every sign-off run also checks the kit's recommended rule TM2.bR with a deck
of the project's own (``scripts/tm2_wide_space``). The rule asks 5.0 um of
space beside a TopMetal2 line wider than 5.0 um over a parallel run of more
than 50 um. The kit's deck, run with ``run_drc.py --table=topmetal2``,
marked nothing on two 10 um lines 4 um apart over 100 um, so it cannot be
relied on for this rule. The two 10 um core rings stand 5.0 um apart for
the rule, and the project's deck marks nothing on the build of record. The
GDS of earlier releases has the rings 4.0 um apart and breaks the rule
along the north and south sides.

What was not run
----------------

- Static IR drop at the fast corner itself. Its figures are the typical run's,
  scaled. No dynamic drop, AC or RMS current, or signal electromigration
  analysis was run.
- ATPG and a capture-mode simulation. The scan shift and MBIST simulations of
  the final netlist pass.
- Liberty models of the test modes, and timing of the mode SDC views other
  than ``func`` in the views check, which reads them and counts their
  exceptions. Sign-off times all four modes on the database.

The D = 64 derivative
---------------------

The second part, ``lielupe_sbe_d64``, serves writers whose patterns carry up
to 64 endpoints per layer-line in a stripe. It is release 1.4's function at
``SORT_DEPTH`` = 64. The pads and their order, the links, clocks, modes,
registers, macros, port budgets and targets are those of release 1.4, and
so is everything in the sections above unless this section says otherwise.
``ID`` reads ``0x5BE0_0040``, and a layer-line may carry up to 64 endpoints
before ``COUNT_OVER`` is set. Its current release is 2.0.1, one ``make
signoff_d64`` of commit 357e356 (run record "TopMetal2 ring spacing: builds
of record"), with the read-clock switch, the antenna step and the ring
spacing of release 1.4's build. The release run of the sign-off command on
it gives SIGNOFF PASS. Its gate-level runs passed from every start, and its
nine own checks passed.
The outline and pad places below are those of every build of the
derivative, since its floorplan script takes them from the frozen core
width.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.0.1
   * - Top cell, LEF macro, Liberty cell, view files
     - ``lielupe_sbe``
     - ``lielupe_sbe_d64``, in ``build/lielupe_sbe_d64/views/``
   * - Die
     - 2,547.36 x 2,360.00 um
     - 2,681.28 x 2,360.00 um
   * - Core
     - 1,836.96 x 1,648.08 um
     - 1,970.88 x 1,648.08 um
   * - East bond pads, x
     - 2,442.0 um
     - 2,576.0 um
   * - Line slots in each bank
     - 16
     - 8
   * - Merge cycles a line, at most
     - 280
     - 536
   * - Build
     - ``make signoff``
     - ``make signoff_d64``

The west pads keep their places, and the east pads keep their y. The north
and south pads are spread evenly over the wider edges:

South edge of the derivative, 12 pads, west to east:

========  =============  =======================  =============
Position  Pad            Cell                     Bond pad (um)
========  =============  =======================  =============
1         ``core_clk``   ``sg13g2_IOPadIn``       443.0, 105.0
2         ``rst_n``      ``sg13g2_IOPadIn``       606.0, 105.0
3         ``test_mode``  ``sg13g2_IOPadIn``       769.0, 105.0
4         ``scan_en``    ``sg13g2_IOPadIn``       932.0, 105.0
5         VDD            ``sg13g2_IOPadVdd``      1095.0, 105.0
6         VSS            ``sg13g2_IOPadVss``      1258.0, 105.0
7         VDD            ``sg13g2_IOPadVdd``      1421.0, 105.0
8         VSS            ``sg13g2_IOPadVss``      1584.0, 105.0
9         IOVDD          ``sg13g2_IOPadIOVdd``    1747.0, 105.0
10        IOVSS          ``sg13g2_IOPadIOVss``    1910.0, 105.0
11        VDD            ``sg13g2_IOPadVdd``      2073.0, 105.0
12        VSS            ``sg13g2_IOPadVss``      2236.0, 105.0
========  =============  =======================  =============

North edge of the derivative, 11 pads, west to east:

========  =============  =======================  =============
Position  Pad            Cell                     Bond pad (um)
========  =============  =======================  =============
1         VDD            ``sg13g2_IOPadVdd``      456.0, 2255.0
2         VSS            ``sg13g2_IOPadVss``      632.0, 2255.0
3         ``ring_clk``   ``sg13g2_IOPadIn``       808.0, 2255.0
4         ``ring_in``    ``sg13g2_IOPadIn``       984.0, 2255.0
5         ``ring_out``   ``sg13g2_IOPadOut16mA``  1160.0, 2255.0
6         VDD            ``sg13g2_IOPadVdd``      1336.0, 2255.0
7         VSS            ``sg13g2_IOPadVss``      1512.0, 2255.0
8         IOVDD          ``sg13g2_IOPadIOVdd``    1688.0, 2255.0
9         IOVSS          ``sg13g2_IOPadIOVss``    1864.0, 2255.0
10        VDD            ``sg13g2_IOPadVdd``      2040.0, 2255.0
11        VSS            ``sg13g2_IOPadVss``      2216.0, 2255.0
========  =============  =======================  =============

``make signoff_d64`` writes the views of the derivative into
``build/lielupe_sbe_d64/views/`` by the same scripts, named after its top
cell: ``lielupe_sbe_d64.gds``, ``.lef``, ``.v``, the Liberty and SPEF files
of each corner and the SDC of each mode. The LEF macro ``lielupe_sbe_d64`` is
2681.28 by 2360 um. Read the views of one part together, since the two parts'
netlists share cell and net names.

Known weaknesses
----------------


.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Surviving mutants
     - 3 of 30, with 2 more proved equivalent: ``delimiter_written`` stuck
       at 1 in the ``MERGE_CYCLES`` update, ``datapath_rst_n`` stuck at 0
       into MBIST's datapath-in-reset wait, and a first synchronizer stage of
       ``fifo_link_reset_sync`` never reset. The derivative's own draw
       leaves a fourth, the sorter key of ``array[0]`` never reset (4 of
       30, 2 proved equivalent). The specification's section on mutant
       survivors gives the reasoning for each; none was proved.
   * - ``rst_n`` while ``rx_clk`` runs
     - ``rst_n`` clears the enable of the read clock's link gate at a time
       unrelated to ``rx_clk`` (review row G2), so that the gate is shut
       from power-up on. If the enable falls inside the gate latch's window
       at a rising ``rx_clk`` edge, the latch can pass a runt to the output
       FIFO's ``B_CLK`` and read side. ``rst_n`` holds the read side in reset
       at the same time, and the FIFO carries nothing across ``rst_n``.
   * - ``rx_ready`` after a RESUME written before ``rx_clk`` runs
     - ``rx_ready`` can rise up to three link cycles before the output
       FIFO's read side leaves reset (review row G3). No word can reach the
       output FIFO in that time.
   * - ``rx_clk`` stopped high
     - The read clock's link gate stays open, and the switch moves its
       select under the high clock (review row G6). That gives one long
       pulse, and a runt only if ``rx_clk`` starts again within 0.4 ns.
       Stop ``rx_clk`` low.
   * - ``rx_clk`` between stopped and 100 MHz
     - A running ``rx_clk`` below about 10 MHz can meet the core's reset of
       the output side (review row F1). Run it at 100 MHz or stop it.

None of these is a sign-off miss, and ``signoff/pending`` is empty. The
testbench passes on both netlists, and sign-off's gate-level runs pass on
both from every start.
