Interface
=========

lielupe-sbe is seen through four groups of pins: the input link, the output
link, the register ring and the test and reset pins. This document gives what
each port does, the register map and the outcome wherever two requests can
meet on one resource. Every figure that the testbench checks is given here
once.

Ports
-----

Every signal port is a pad of the 64-pad ring. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - (clock)
     - Core clock, 140 MHz. Also the scan clock (20 MHz) in test mode.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Hold low for at least 64 ``core_clk``
       cycles with ``core_clk`` running (see Resets).
   * - ``test_mode``
     - in
     - static
     - 1 selects the scan modes. Held at 0 in functional use.
   * - ``scan_en``
     - in
     - ``core_clk``
     - Scan shift enable, in test mode only. Held at 0 in functional use.
   * - ``rx_clk``
     - in
     - (clock)
     - Forwarded input link clock, 100 MHz, asynchronous to ``core_clk``.
       While it runs it must run at 100 MHz; it may stop only as Resets
       describes.
   * - ``rx_valid``
     - in
     - ``rx_clk``
     - A word is transferred on every rising edge of ``rx_clk`` with ``rx_valid`` high.
   * - ``rx_data[15:0]``
     - in
     - ``rx_clk``
     - Input word. ``rx_data[7:0]`` are the scan inputs in test mode.
   * - ``rx_ready``
     - out
     - async
     - Flow-control level toward the sender.
   * - ``tx_clk``
     - out
     - (clock)
     - The link clock forwarded back out.
   * - ``tx_valid``
     - out
     - ``tx_clk``
     - High for every cycle that carries a word.
   * - ``tx_data[15:0]``
     - out
     - ``tx_clk``
     - Output word. ``tx_data[7:0]`` are the scan outputs in test mode.
   * - ``ring_clk``
     - in
     - (clock)
     - Register ring clock, asynchronous. It must run at 10 MHz, because the
       core soft reset timing in Resets relies on it.
   * - ``ring_in``
     - in
     - ``ring_clk``
     - Request frames, sampled on the rising edge of ``ring_clk``.
   * - ``ring_out``
     - out
     - ``ring_clk``
     - Response frames, changed after the rising edge of ``ring_clk``.

Input link
----------

Words arrive on the rising edge of ``rx_clk``. The data is valid from 4.0 ns
after an ``rx_clk`` edge at the pins until the next edge.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - Header
     - ``[15:13]`` layer, ``[12:6]`` count, ``[5:0]`` line
     - Starts a layer-line of ``count`` endpoints for bank ``layer``.
   * - Endpoint
     - ``[15]`` direction, ``[14:0]`` x
     - Direction 1 is a rising edge (the span covers x onward), 0 a falling
       edge (the span ends before x).

A line consists of eight layer-lines, one for each layer, in any order. The
sender must send all eight layer-lines of a line before any layer-line of the
next line. The endpoints of a layer-line may come in any order.

The count may be 0 to D, where D is ``SORT_DEPTH`` (32, read from the ``ID``
register). A header with a count above D sets ``ERROR.COUNT_OVER``. Its
endpoints are read and discarded, and the layer-line is stored as an empty
one as soon as its header is read, so its line can come out before the
dropped endpoints arrive. The stream stays in step.

Each bank counts the lines that it has stored. A header whose line field
differs from that bank's count (modulo 64) sets ``ERROR.LINE_MISMATCH``, and
the layer-line is stored as the bank's next line all the same. A layer that
appears twice in one line is therefore taken as that layer's next line.

``rx_ready`` is a level for the sender's flow control, not a handshake. When
it falls, the sender must stop within eight words. The receive FIFO holds
16 words and lowers ``rx_ready`` while fewer than nine entries are free,
counting the word captured on the same edge, so eight more words always fit. A word that arrives with the FIFO full is lost.
``rx_ready`` is low while the link domain, the core datapath or either FIFO is
in reset, and while MBIST runs or holds the datapath. After every reset it
stays low until the ring writes RESUME (see Resets). Words that arrive while
``rx_ready`` is low because of a reset, or while the link waits for RESUME,
are discarded.

Output link
-----------

The transmitter sends one word on every ``tx_clk`` cycle in which the output
FIFO holds a word, with ``tx_valid`` high. There is no flow control back from
the receiver. At the pins, ``tx_data`` and ``tx_valid`` change between 0 and
5.0 ns after a rising edge of ``tx_clk``, and the receiver samples them on the
next rising edge.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - Transition
     - ``[15]`` = 0, ``[14:0]`` x
     - The result level toggles at x, so pixel x differs from pixel x - 1.
   * - Delimiter
     - ``[15]`` = 1, ``[14]`` abort, ``[13]`` start level, ``[12:6]`` = 0, ``[5:0]`` line
     - Ends a line. Start level is the result for pixels below the first
       transition.

Transitions of a line come in increasing x, at most one for each x. Every line
ends with exactly one delimiter, also a line with no transition. Lines come
out in the order in which they complete on the input. The delimiters are
numbered from ``RESTART_LINE`` upward, modulo 64, so they carry the line
numbers of the input headers.

Function
--------

For each line, each layer keeps a winding depth, cleared to 0 at the start of
the line. At a rising edge the depth is incremented and at a falling edge
decremented. A layer covers a pixel when its depth, after every endpoint of
that layer with x at most the pixel's, is above 0. Bit i of the coverage
vector is layer i. The result for a pixel is bit ``coverage`` of the active
truth table. A transition is emitted at x when the result for pixel x differs
from the result for pixel x - 1, where the result below the first endpoint is
the table's entry 0. The depth counter holds -64 to 63 and saturates at
either end instead of wrapping. Only a layer-line of more than 63 endpoints of
one direction can reach a limit.

The order of endpoints with equal x, in one layer or across layers, does not
change the output.

Register ring
-------------

The ring carries one request at a time. ``ring_in`` and ``ring_out`` idle at
0. Bits are sent most significant first.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits, in order
   * - Request (42 bits)
     - start (1), write (1 = write), address (8), data (32, ignored for a read)
   * - Response (35 bits)
     - start (1), status (2), data (32: the register for a read, 0 for a write
       and for a busy answer)

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 00
     - Done.
   * - 01
     - Busy: the core was in a core soft reset, and the access had no effect.
   * - 10
     - No such register: a read returns 0 and a write has no effect.

The response starts within 16 ``ring_clk`` cycles after the last bit of the
request. A request that starts before the previous response has ended is
ignored. While ``rst_n`` is low the ring slave is in reset and sends nothing.
It leaves reset on the second rising edge of ``ring_clk`` after ``rst_n``
rises, so the start bit of the first request may be sampled on the third.

Registers
---------

Addresses are word addresses. Registers are 32 bits wide, and unlisted bits
read 0. A write to a read-only register is answered done and has no effect. Reset values are those read once ``rst_n`` has been released and the chip is
idle. Registers marked *config* keep their
value through core and link soft resets and MBIST. All others are cleared by a
core soft reset as well, except ``RESTART_LINE``, which every reset loads (see
Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5BE0_0020
     - ``[7:0]`` D (``SORT_DEPTH``), ``[31:8]`` 0x5BE000
   * - 0x01
     - ``CONTROL``
     - RW, config
     - 0x20
     - See below.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` link ready (the level of ``rx_ready``), ``[1]`` MBIST busy,
       ``[2]`` line in merge
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0
     - ``[0]`` LINE_MISMATCH, ``[1]`` COUNT_OVER. Sticky; a write of 1 clears a bit.
       ``[6:4]`` FIRST_LAYER, read-only, from release 1.3 (see
       ``ERROR.FIRST_LAYER``). Releases 1.0 to 1.2 read 0 in ``[6:4]``.
   * - 0x04
     - ``RESTART_LINE``
     - RO
     - 0
     - ``[5:0]`` the line at which the sender must restart after a reset
   * - 0x05
     - ``LINES_OUT``
     - RO
     - 0
     - ``[15:0]`` delimiters written to the output FIFO, modulo 65,536
   * - 0x06
     - ``WORDS_IN``
     - RO
     - 0
     - ``[15:0]`` input words taken by the parser, modulo 65,536
   * - 0x07
     - ``MERGE_CYCLES``
     - RO
     - 0
     - ``[15:0]`` the most core cycles that any line took from its merge start
       to its delimiter written into the output FIFO. While the output FIFO
       has room, a line of E endpoints takes at most E + 24 cycles.
   * - 0x08
     - ``MBIST_RESULT``
     - RO, config
     - 0
     - ``[8:0]`` fail flag of each macro (bit 8 is the output FIFO),
       ``[16]`` done, ``[17]`` busy
   * - 0x10 to 0x17
     - ``TABLE0`` to ``TABLE7``
     - RW, config
     - 0
     - Shadow truth table. Bit j of ``TABLEk`` is entry 32k + j.
   * - 0x18 to 0x1F
     - ``ACTIVE0`` to ``ACTIVE7``
     - RO, config
     - 0
     - Active truth table, laid out as the shadow table.
   * - 0x20 to 0x28
     - ``MBIST_FAIL0`` to ``MBIST_FAIL8``
     - RO, config
     - 0
     - First failure of macro m (0 to 7 the banks of layers 0 to 7, 8 the
       output FIFO):
       ``[7:0]`` address, ``[8]`` port (1 = B), ``[9]`` valid

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - CORE_RESET
     - Write 1: a core soft reset. It starts 128 core cycles after the write
       and lasts 1,024 core cycles (7.3 us). Reads 0.
   * - 1
     - LINK_RESET
     - Write 1: a link soft reset of 16 core cycles, longer while ``rx_clk``
       is stopped (see Resets). Reads 0.
   * - 2
     - COMMIT
     - Write 1: copy the shadow table into the active table at the next line
       boundary. Reads 1 until the copy is done.
   * - 3
     - MBIST_START
     - Write 1: start MBIST. Ignored while MBIST is busy. Reads 0.
   * - 4
     - HOLD
     - While 1, the core datapath and the link domain are held in reset.
       MBIST sets it at its start, and a write of 0 is ignored while MBIST is
       busy.
   * - 5
     - RESUME
     - Write 1: the link accepts words again after a reset. Reads 1 from the
       start of every reset until a write of 1 is taken. A write made while a
       reset is still active or a core soft reset waits to start, or together
       with CORE_RESET, is ignored.

A line boundary is any cycle in which the boolean stage holds no line, that is
after a line's delimiter and before the next line's first endpoint, and every
cycle in which the core datapath is in reset. A line therefore always uses
exactly one table. A commit written while no line is in the boolean stage, for
example before the sender starts, takes effect within a few core cycles, so
``COMMIT`` reads 0 again at once and the next line uses the new table. Writes to ``TABLEk`` while ``COMMIT`` reads 1 may or may
not be part of the copy, so wait for ``COMMIT`` to read 0 first.

ERROR.FIRST_LAYER
~~~~~~~~~~~~~~~~~

From release 1.3, ``ERROR[6:4]`` gives the layer of the layer-line whose
check set the first error bit while ``ERROR[1:0]`` read 0. For COUNT_OVER it
is the layer field of the header. For LINE_MISMATCH it is the bank that
flagged the layer-line, which is also the layer field of its header.
FIRST_LAYER reads 0 while ``ERROR[1:0]`` is 0 and keeps its value while
either bit is set, so a later error does not change it and clearing one of
two bits leaves it. A write to ``[6:4]`` has no effect. ``rst_n``, a core
soft reset and ``HOLD`` clear it together with ``ERROR[1:0]``, and a link
soft reset keeps it.

ERROR and FIRST_LAYER change only on a rising edge of ``core_clk``. For one
edge, let E be ``ERROR[1:0]`` before the edge, W the data bits ``[1:0]`` of a
write to ``ERROR`` that takes effect on this edge (0 when there is none), and
N the error bits set on this edge, ``{COUNT_OVER, LINE_MISMATCH}``. A write
takes effect before its answer reaches the ring. Then:

- While a core soft reset is active or ``HOLD`` is 1, ``ERROR[1:0]`` and
  FIRST_LAYER become 0, and a new error on that edge is lost.
- Otherwise ``ERROR[1:0]`` becomes (E & ~W) | N, so a new error in the
  cycle of its clearing write stays set.
- FIRST_LAYER keeps its value if (E & ~W) is not 0.
- Otherwise it takes the bank's layer if N contains LINE_MISMATCH, the
  header's layer if N contains COUNT_OVER alone, and 0 if N is 0.

When both errors are new on one edge, FIRST_LAYER takes the bank of
LINE_MISMATCH, because that layer-line came earlier in the input. Two banks
never flag on one edge, because the sorter stores one layer-line at a time.

The table gives the outcome of every case in which two errors, or an error
and a clear, meet on one edge. ``c`` is the layer of a header with a count
above D, ``m`` the bank that flags a line mismatch and ``a`` the value that
FIRST_LAYER held. A read of ``ERROR`` returns FIRST_LAYER x 16 plus
``ERROR[1:0]``.

.. list-table::
   :header-rows: 1

   * - Case
     - E, FIRST_LAYER
     - On the edge
     - ``ERROR[1:0]``, FIRST_LAYER after
   * - COUNT_OVER alone
     - 00, 0
     - COUNT_OVER from layer c
     - 10, c
   * - LINE_MISMATCH alone
     - 00, 0
     - LINE_MISMATCH from bank m
     - 01, m
   * - Both errors in one cycle
     - 00, 0
     - COUNT_OVER from layer c, LINE_MISMATCH from bank m
     - 11, m
   * - New error while a bit is set
     - 01, a
     - COUNT_OVER from layer c
     - 11, a
   * - Clear meeting a new error
     - 01, a
     - write of 0x1, COUNT_OVER from layer c
     - 10, c
   * - Clear of one of two bits
     - 11, a
     - write of 0x1
     - 10, a
   * - Clear of one of two bits, with a new error
     - 11, a
     - write of 0x2, COUNT_OVER from layer c
     - 11, a
   * - Clear of both bits
     - 11, a
     - write of 0x3
     - 00, 0
   * - Clear of the last bit, set again on the same edge
     - 01, a
     - write of 0x1, LINE_MISMATCH from bank m
     - 01, m
   * - Clear of a bit that is set again, the other bit set
     - 11, a
     - write of 0x1, LINE_MISMATCH from bank m
     - 11, a
   * - Write to ``[6:4]`` only
     - 01, a
     - write of 0x70
     - 01, a
   * - Core soft reset or ``HOLD`` meeting an error
     - any
     - any error, any write
     - 00, 0
   * - Link soft reset
     - 01, a
     - link soft reset
     - 01, a

FIRST_LAYER follows the order in which the checks are made, which is not
always the order of the layer-lines in the input. The count check of a
layer-line is made when the parser reads its header. Its line check is made
when its bank stores it, after the sorter has drained it, and by then the
parser can have read the headers of the next two layer-lines. With ERROR at
0, this gives:

- A COUNT_OVER comes first when its layer-line is the same as, or earlier
  than, the one with the line mismatch.
- A LINE_MISMATCH comes first, or on the same edge, when the COUNT_OVER is
  from the third or a later layer-line after it.
- When the COUNT_OVER is from one of the next two layer-lines, the order is
  free. It depends on the timing of the input and on when the bank has room,
  and FIRST_LAYER can name either layer.
- Two LINE_MISMATCH errors, or two COUNT_OVER errors, are set in the order
  of their layer-lines in the input.

Resets
------

The chip has four reset sources. Each is held for the whole of its stated time
and then released through a reset synchronizer in each clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - Everything. The link and ring domains enter reset at once, the core
       domain 31 to 32 core cycles later.
     -
   * - Core soft reset
     - The core datapath (parser, sorter, banks, merge, boolean stage),
       both FIFOs whole with the receiver and the transmitter, the status,
       error and counter registers, and the core side of the ring handshake.
     - Config registers, MBIST and the ring slave.
   * - Link soft reset
     - The core datapath, both FIFOs whole with the receiver and the
       transmitter.
     - Every register but ``RESTART_LINE``, and the ring handshake.
   * - ``HOLD``
     - As a core soft reset, except the ring handshake.
     - Config registers, MBIST, the ring slave and the ring handshake, so that
       registers stay accessible while it is set.

Every reset empties the whole datapath, so no part of a line survives it. A
FIFO that crosses two domains is reset whole: a reset of either side clears
both pointers, and the other side sees the FIFO empty. No port accepts a
transfer while the logic behind it is in reset. ``tx_valid`` is low until
every domain and both FIFOs are out of reset, and so is ``rx_ready``, except
after a RESUME written before ``rx_clk`` runs (below).

At every reset, ``rst_n`` included, ``RESTART_LINE`` is loaded with the line
after the last delimiter that left on ``tx_data``: that delimiter's line field
plus 1, modulo 64, or 0 if no delimiter has left since ``rst_n``. An abort
delimiter leaves it unchanged. It keeps that value until the next reset.
Every bank expects that number in its next header, and the boolean stage
numbers its delimiters from it. A line whose delimiter had not left when the
reset began is therefore produced again once the sender resends it, and the
receiver sees every line exactly once and in order.

A soft reset takes the output side two to three link clock cycles after
``rx_ready`` falls, because it passes a two-stage synchronizer on the link
clock. Words that leave in those cycles are counted in ``RESTART_LINE`` like
any other.

While ``rx_clk`` is stopped the output side cannot take a soft reset on an
edge. The chip then resets it at once, about 64 core cycles (460 ns) after
the reset began, and keeps the core datapath in reset until it has done so,
so a soft
reset or ``HOLD`` made with ``rx_clk`` stopped lasts up to about 70 core
cycles longer. The sender may stop ``rx_clk`` only after every line has left
(Integration, section Clocks), so nothing is cut. When ``rx_clk`` runs again,
the output side leaves reset on its second edge with the FIFO empty, and no
word leaves until the resent input has passed the datapath.

A line that a reset cut on ``tx_data`` is closed first by an abort delimiter
(``0xC000``: abort set, start level 0, line 0), sent as the transmitter's
first word after the reset. A soft reset that cuts no line sends no abort
delimiter. A soft reset reaches the output side through a
synchronizer on the link clock, so the word on ``tx_data`` when it begins is
held for its whole ``tx_clk`` cycle and the line after it is sent whole or not
at all. ``rst_n`` clears ``tx_data`` and ``tx_valid`` at once and can cut the
word on the pins, so an abort delimiter is sent after every ``rst_n``,
including the first after power-up. The receiver must therefore drop any
part-line that it holds when an abort delimiter arrives.

``rst_n`` must stay low for at least 64 ``core_clk`` cycles with ``core_clk``
running. The link, FIFO read and ring domains enter reset at once, so
``rx_ready`` and ``tx_valid`` fall and the ring slave stops. The core domain
enters reset 31 to 32 core cycles after ``rst_n`` falls, so that a running
MBIST can stop in order (see MBIST). Nothing that the core does in those
cycles reaches a port.

After every reset, ``rst_n`` included, the link waits for the ring:
``rx_ready`` stays low and every word that arrives is discarded until
``CONTROL.RESUME`` is written. No bit of the input word tells a header from an
endpoint, so the sender must not go on from where it paused. To restart the
input:

1. Wait until the reset is over (a soft reset by its length, ``HOLD`` by
   writing it 0, MBIST by ``MBIST_RESULT`` done).
2. Read ``RESTART_LINE``.
3. Rewind the sender to the first header of that line.
4. Write RESUME. ``rx_ready`` rises within a few link cycles.

A RESUME written while a reset is still active is ignored, and ``CONTROL``
then still reads RESUME as 1. So is a RESUME written together with CORE_RESET,
LINK_RESET or MBIST_START, or while ``HOLD`` is 1, also in the write that
clears it, and one written in the 128 cycles between a CORE_RESET write and
the start of its reset. After ``rst_n`` the sequence is the same, with
``RESTART_LINE`` at 0, and a table can be written and committed before
RESUME. After ``rst_n``, a RESUME written before ``rx_clk`` runs is taken,
and ``rx_ready`` rises within a few link cycles once it runs. The output
FIFO's read side then leaves reset up to three link cycles after
``rx_ready`` rises, long before a word taken then can reach it.

``WORDS_IN`` and ``LINES_OUT`` count every word
and delimiter again when a line is resent after a link soft reset, because a
link soft reset keeps them.

The ring slave and the core share a toggle handshake. A core soft reset clears
the ring's request toggle through a reset synchronizer in the ring domain,
so no access is replayed after the reset. Every request that arrives while a
core soft reset is active is answered with status busy and has no effect. The first
request after the reset ends is carried out normally. A write that sets
CORE_RESET is answered with status done, because its reset begins only after
the answer has crossed back to the ring. The reset lasts longer than a
response frame, so a request sent right after that answer is answered busy.
A request whose last bit is sampled 1,400 core cycles or more after the
CORE_RESET write's last bit is carried out normally.

MBIST
-----

A write of MBIST_START sets ``HOLD``, clears ``MBIST_RESULT`` and every
``MBIST_FAIL`` register, and starts the controller. It waits until
the core datapath and both FIFOs are in reset, switches the output FIFO's read
clock to ``core_clk`` while the read side is in reset, and runs March C-
through port A and then port B of all nine macros in parallel. It holds every
``MEN`` and ``BIST_MEN`` low for one cycle on each side of a ``BIST_EN``
change. When it ends, it switches the read clock back to the link clock, sets
``MBIST_RESULT`` done and clears busy. ``HOLD`` stays 1 until the ring writes
0, so the banks and FIFOs start empty and no test pattern reaches
``tx_data``. The input then waits for RESUME, as after any reset. The test
takes about 5,200 core cycles (37 us).

MBIST does not need ``rx_clk``. The switch of the read clock waits for the
read side to enter reset and then for the link clock to acknowledge. If
either takes more than 255 core cycles, because ``rx_clk`` is stopped, it goes
ahead, and the read side is held in reset while the read clock is switched
away. With ``rx_clk`` stopped the test therefore takes up to about 520 core
cycles more, and its result is the same.

When ``rst_n`` asserts during a test, the controller leaves through the states
of a normal end: ``MEN`` and ``BIST_MEN`` fall first, ``BIST_EN`` falls six
cycles later, and the read clock's select returns to the link clock, all
before the core domain enters reset. ``rst_n`` keeps the link clock's gate
shut until the core domain has left reset, so the controller waits in its
last state until the core reset clears it. No ``B_CLK`` pulse is cut. ``MBIST_RESULT`` and the
``MBIST_FAIL`` registers read 0 after the reset.

Test mode
---------

With ``test_mode`` high, every domain is clocked from ``core_clk``, the reset
synchronizers are bypassed so that ``rst_n`` resets every register directly,
``rx_data[7:0]`` feed the eight scan chains and ``tx_data[7:0]`` show their
ends. ``scan_en`` selects shift. With ``scan_en`` low (capture), every
register still runs its own function on ``core_clk``, so a ring access clocked
by ``core_clk`` works, but the links are not defined in test mode.
