Integration
===========

lielupe-sbe is a standalone part in a 64-pad ring. It needs a core supply, an
IO supply, a 140 MHz core clock from the board, a link sender that forwards its
own 100 MHz clock, a link receiver, and a register ring master at 10 MHz. The
ports and registers are specified in Interface, and the pad positions and the
power grid in Floorplan and power grid.

Pad ring and supplies
---------------------

The west and east rows run from south to north, and the north and south rows
from west to east.

=======  =====  ==========================================================================
Edge     Pads   Order
=======  =====  ==========================================================================
West     21     ``rx_data[7:0]``, IOVSS, ``rx_valid``, ``rx_clk``, ``rx_ready``, IOVDD,
                ``rx_data[15:8]``
East     20     ``tx_data[7:0]``, IOVSS, ``tx_valid``, ``tx_clk``, IOVDD,
                ``tx_data[15:8]``
South    12     ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS, VDD, VSS,
                IOVDD, IOVSS, VDD, VSS
North    11     VDD, VSS, ``ring_clk``, ``ring_in``, ``ring_out``, VDD, VSS, IOVDD, IOVSS,
                VDD, VSS
=======  =====  ==========================================================================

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
each of them its own low-impedance connection to the board planes. The first
estimate of core power is about 80 mW. That figure will be replaced by the
power of the sustained workload after the first routed run.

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
``rx_clk``    100 MHz     The link sender, forwarded with ``rx_data``.
``tx_clk``    100 MHz     ``rx_clk`` forwarded back out with ``tx_data``.
``ring_clk``  10 MHz      The register ring master.
============  ==========  ===================================================

The three input clocks are mutually asynchronous, and no phase relation
between them is needed. ``core_clk`` is the first pad of the south row, beside
the southwest corner, and the chip's clock trunk starts there. Place the
oscillator close to that corner and route it on the shortest path to the pad.

Note that the output link has no clock of its own. ``tx_clk`` runs only while
the sender drives ``rx_clk``, so the sender must keep ``rx_clk`` running for
as long as output is expected, even when it has nothing to send.

What the board must provide
---------------------------

The link windows at the pins are given in Interface. ``ring_in`` must be
valid from 40 ns after a rising edge of ``ring_clk`` until the next rising
edge, and ``ring_out`` changes within 40 ns after a rising edge. In the test
modes the same rule holds for every pin with 10 ns against the scan clock.
Every port budget assumes a board driver equivalent to ``sg13g2_buf_4`` and a
load of 5 pF per pin.

The link sender must keep the ``rx_ready`` rule. Every word sent on a rising
edge of ``rx_clk`` with ``rx_valid`` high is taken, and ``rx_ready`` is not a
handshake for that word. The sender synchronizes ``rx_ready`` into its own
clock domain and stops within eight words after it falls. A sender with a
two-flop synchronizer and one output register stops within four words. A word
that arrives beyond the eight is lost. A sender that treats ``rx_ready`` as a
handshake, and holds a word with ``rx_valid`` high while ``rx_ready`` is low,
has that word taken again on every cycle.

The link receiver samples ``tx_data`` and ``tx_valid`` on the rising edge of
``tx_clk`` that follows the one that launched them. The outputs may change as
early as 0 ns after a ``tx_clk`` edge at the pins, so the receiver has no hold
margin at the pins. Route ``tx_clk`` and ``tx_data`` with matched delay, and
give the receiver a hold time of 0 ns or less at its pins, or delay its data
to meet its hold.

``test_mode`` and ``scan_en`` must be tied low on the board for functional
use, and ``rst_n`` must come from a source that can hold it low until every
clock is running.

Reset and bring-up
------------------

``rst_n`` is asynchronous and active low. It clears every flop at once, and
each clock domain leaves reset on the second edge of its own clock after
``rst_n`` rises. A domain whose clock is stopped stays in reset. ``rx_ready``
and ``tx_valid`` stay low until every domain is out of reset.

Bring the chip up in this order:

1. Apply VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk`` and ``ring_clk``, and have the sender start ``rx_clk``
   with ``rx_valid`` low.
3. Release ``rst_n``. The slowest domain, the ring, is out of reset within two
   ``ring_clk`` cycles (200 ns).
4. Read ``ID``. Bits ``[31:8]`` must read 0x5BE000, and bits ``[7:0]`` give D,
   the largest count that the sender may put in a header.
5. Write the truth table into ``TABLE0`` to ``TABLE7``, then write ``CONTROL``
   with only COMMIT set (0x0000_0004). Read ``CONTROL`` until COMMIT reads 0.
   The datapath holds no line after reset, so the copy is done at once. You
   can compare ``ACTIVE0`` to ``ACTIVE7`` with what you wrote.
6. Write ``CONTROL`` with only RESUME set (0x0000_0020). Read ``STATUS``
   until bit 0 (link ready) is 1, then start the stream at line 0.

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
10 us for its reset to end. Then, in both cases:

1. Stop the sender.
2. Read ``RESTART_LINE``.
3. Rewind the sender to the first header of that line.
4. Write ``CONTROL`` with only RESUME set, and read ``CONTROL`` until RESUME
   reads 0. A RESUME written during the reset is ignored, so write it again
   if it still reads 1.
5. Read ``STATUS`` until link ready is 1 and restart the stream.

Every reset empties the banks, and ``RESTART_LINE`` is the line after the
last delimiter sent on ``tx_data``, so the receiver gets every line exactly
once and in order. A line cut on the output is closed first by an abort
delimiter (0xC000). The truth table is kept in both cases. Interface, section
Resets, gives the rules.

MBIST
-----

MBIST tests all nine SRAMs at the core clock and takes about 43 us. It clears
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
clock. The read-clock switch then waits 255 core cycles for the stopped link
clock before it goes ahead.

A line that was cut on the output ends with an abort delimiter before any new
word, and no test pattern is ever sent on ``tx_data``.

Test mode
---------

=================  ======================================================
Pin                Test use
=================  ======================================================
``test_mode``      1 in both scan modes. Every domain then runs on
                   ``core_clk`` and the function is not defined.
``scan_en``        1 to shift, 0 to capture.
``core_clk``       Scan clock, 20 MHz.
``rst_n``          Drives every flop reset directly.
``rx_data[7:0]``   Scan inputs, one chain per bit.
``tx_data[7:0]``   Scan outputs, one chain per bit.
=================  ======================================================

``rx_clk`` and ``ring_clk`` are not used in test mode, and can be held low.

Hand-off views
--------------

``make views`` builds every view below from the final routed database into
``build/lielupe_sbe/views/``, one OpenROAD session for each corner. The timing
views cover the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The extraction is the flow's nominal one, scaled by 1.12
at the slow corner and 0.88 at the fast one.

=========  ===============================================================================
View       Contents
=========  ===============================================================================
GDS        The full die with seal ring and fill (a copy of ``6_final.gds``)
LEF        Die outline, bond pad pins and obstructions
Liberty    Timing model of the ports in mode ``func``, one file per corner
Netlist    Final Verilog of the chip with its pad cells, scan chains and hold cells
SPEF       Extracted parasitics, one file per corner
SDC        The ``func`` constraints as read by the timer (all modes: ``constraints/``)
=========  ===============================================================================
