Design review
=============

The plan of lielupe-sbe was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it in three passes: ordinary operation, then
limits, errors and mode changes, then the area, timing and power budgets. Each
finding below was shown with a failing case and checked against the kit's
data. The plan was changed for every finding, and the documents Specification,
Interface, and Floorplan and power grid are written from the changed plan.

A test is named by its ``+test`` name. Several tests share one bench run
where the sign-off command's limit of twelve runs calls for it. Every covering
run named below passes: the twelve bench runs in the sign-off run of the
build of record (commit e6f91dd, run record "Build of record"), on the RTL
and on both netlists, and ``scripts/check_floorplan`` in ``make ci`` from
commit 1469512 on, which ``make check_floorplan_final`` repeats on the final
database of the build of record. The global route of the first floorplan with
no overflow is that of run record "Placement after the path and channel
fixes", on commit 16ff896, and the route stage of the build of record also
ends its global route with no overflow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The output FIFO packed two words per entry. A line of 384 transitions
       ends with its delimiter in a half entry, which waits for the next
       line's first transition, about 560 core cycles after the merge start
       against a goal of 408 at D = 48. The last line of a run is never sent.
     - One word per entry with the upper half zero, 256 words. The FIFO
       covers the peak backlog of a full line at every accepted D.
     - ``+test=workload`` checks ``merge_cycles`` against 8D + 24
       and waits for the last delimiter of the run.
   * - R2
     - high
     - Between lines, a node with end markers on both sides passed one and
       refilled one side. Line n's other marker stayed in the node, so the
       endpoints of line n + 1 on that side were held behind it and came out
       in line n + 2.
     - One end marker per leaf per line. A node passes a marker only when both
       sides hold one, and then takes both.
     - ``+test=uneven`` sends layers empty in line n and full in
       line n + 1, and the reverse, and checks them word for word.
   * - R3
     - high
     - MBIST started over the ring while line 12 merges. ``B_MEN`` stays high
       across the ``BIST_EN`` change, a plain mux can cut a ``B_CLK`` pulse
       below 0.4 ns, drained writes are lost while pointers advance, and after
       the test the stale pointers send test patterns as data.
     - MBIST holds the core and link datapaths in reset for the whole test,
       holds ``MEN`` and ``BIST_MEN`` low one cycle each side of a
       ``BIST_EN`` change, switches a glitch-free read-clock mux only while
       the read side is in reset, and leaves the datapath in reset until the
       ring releases it.
     - ``+test=mbist`` starts MBIST in mid-traffic, resumes traffic
       and checks that no pattern word reaches ``tx_data``. The ``MEN``
       assertion in ``sbe_sram_2p`` is active in every run.
   * - R4
     - high
     - A link soft reset cleared the receive FIFO's write pointer to 0 while
       the core's read pointer stayed at 5. The core then saw 27 words in a
       16-word FIFO and read old words as new. A core reset during transmission
       made the transmitter send stale FIFO contents in the same way.
     - Each side's reset, synchronized into the other domain, clears both
       pointers. The side not in reset sees the FIFO empty, and ``tx_valid``
       stays low until both sides are out of reset.
     - ``+test=core_reset``, ``+test=link_reset`` and ``+test=chip_reset``
       apply each reset alone in mid-traffic, check both links for
       stale or duplicated words, and make an access in the first cycle after
       the reset ends.
   * - R5
     - high
     - A link reset after 20 of 48 endpoints of layer 5 of line 12. The
       parser still expects 28 endpoints and reads the next header as one. A
       restart of line 12 banks layers 0 to 4 twice, and a cut output line
       runs into the next.
     - Words in flight are discarded, the parser restarts at a header,
       ``RESTART_LINE`` gives the line to resend, and a cut output line ends
       with an abort delimiter. The banks first kept the lines complete in
       all eight banks. Since the second review (S2, S3) every reset empties
       the whole datapath and the input waits for RESUME.
     - ``+test=link_reset`` and ``+test=core_reset`` check
       ``RESTART_LINE``, the abort delimiter and the lines that follow.
   * - R6
     - medium
     - After a core soft reset the ring's request toggle stayed 1 while the
       core's answer toggle was cleared to 0. The core replayed the last
       access, for example MBIST start, or the soft reset itself, which then
       never ended.
     - The core reset clears the ring's request toggle through a reset
       synchronizer in the ring domain, and the ring answers busy while the
       core is in reset.
     - ``+test=core_reset`` resets the core after an odd number of
       accesses and checks the value and status of a read in the first ring
       cycle after the reset.
   * - R7
     - medium
     - A new truth table takes eight ring writes of 42 bits, at least
       33.6 us against 3.92 us a line. Swapping tables at every line boundary
       applied about seven half-written tables, for example with entry 3 new
       and entry 35 old.
     - Writes go to the shadow table only. COMMIT copies it at the next line
       boundary and reads 1 until the copy is done.
     - ``+test=table`` rewrites the table in mid-traffic and checks
       every line against exactly the old or the new function.
   * - R8
     - medium
     - ``rx_ready`` as a plain valid/ready handshake. After a short
       layer-line the parser waits about 20 core cycles for the draining
       array, the FIFO passes its threshold, and a standard sender holds its
       word, which the receiver then writes again on every cycle.
     - A word is transferred on every ``rx_clk`` edge with ``rx_valid`` high.
       ``rx_ready`` is flow control, and the sender stops within eight words
       after it falls. The stall figure counts held-back words.
     - ``+test=flow_control`` mixes short and long layer-lines
       from a sender that keeps this rule, and checks that no word is lost
       or duplicated. ``+test=workload`` gives
       ``rx_stall_cycles``.
   * - R9
     - medium
     - Four face-to-face bank pairs with 80 um channels, plus the FIFO and its
       own channel, need 4 x (2 x 136.97 + 80) + 136.97 + 80 = 1,632.7 um of
       a 1,630 um core. Back-to-back macros also need a gap, because the
       Metal2 obstruction reaches within 0.03 um of the macro edge. The core
       width was quoted as 1.65 mm where 53% utilization gives 1.67 mm.
     - Channels of 60 to 70 um, the FIFO at the northeast corner with its own
       south-facing channel, 2 um between back-to-back macros, a height of
       1,539 to 1,589 um, and a core 1.67 mm wide. If the channels fail global
       route, the column moves west, the FIFO stands beside it and the
       channels widen to 80 um.
     - Global route of the first floorplan with no overflow in the
       channels. ``scripts/check_floorplan`` in CI holds channel widths, gaps
       and orientations.

Budgets found sound
-------------------

The budget pass recomputed these figures and found no fault in them: the pad
count of each edge (21, 20, 12 and 11), the macro area, the SRAM read path
(about 0.8 ns of setup slack at the slow corner with a capture flop at each
pin), the SRAM input hold (one or two delay cells a pin), both link budgets
through the pad cells into 5 pF, the ring and scan ports, and a core clock
insertion of about 2.6 to 3.1 ns on a 2.1 mm trunk. It also found a static IR
drop of about 0.8% at 1.25 times an estimated 80 mW, and current density well
under 70% of the LEF limit. These two rest on an estimated power, not on the
sustained workload's activity. The other passes found no fault in the data
formats, the receive FIFO's eight-word margin, the bank ring capacity or the
layer order within a line.

A later change to the architecture gets the same review, and its findings are
added to the table above.

Second review
-------------

A second review read the plan and the requirements again after RTL freeze and
worked five cases through them. Each held for the plan as written. Three were
already handled by the design, whose specification settles the behaviour that
the plan left open. Two were faults of the design as well, and both were fixed
at their cause in the RTL and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - The plan gives the winding depth no width and lets it saturate, and
       orders endpoints by x only. A zero-width span on layer 0 (rising and
       falling at x = 100) with the falling endpoint first would saturate at
       0, then rise to 1, and leave the layer covered to the end of the line.
       A narrow counter would also lose a deeply nested span.
     - Already handled. The depth is a signed 7-bit counter (-64 to 63) and
       every endpoint of one x is applied before the table is read, so the
       order at equal x never matters. A layer-line holds at most D = 32
       endpoints, so no valid input reaches a limit.
     - ``review_depth`` in the bench run ``+test=review_depth,review_commit,review_mbist_stopped`` against the reference model, and the model's own
       cases for zero-width spans and the deepest nesting.
   * - S2
     - high
     - A sender paused by a core soft reset in mid-line goes on with its next
       endpoint once ``rx_ready`` rises. No bit tells a header from an
       endpoint, so the parser takes the endpoint as a header and framing is
       lost. ``RESTART_LINE`` cannot help, because one ring access lasts
       hundreds of link words.
     - Fixed. After every reset ``rx_ready`` stays low and arriving words are
       discarded until the ring writes ``CONTROL.RESUME``. The host reads
       ``RESTART_LINE`` and rewinds the sender first.
     - ``review_resume`` in the bench run ``+test=review_resume,review_restart``, and the RESUME step in every reset run.
   * - S3
     - high
     - A link soft reset just after line 7's delimiter was written into the
       output FIFO cleared the FIFO with most of line 7 in it. The banks had
       already given up line 7 and kept only complete lines, so the sender
       restarted at line 8 and line 7 was never produced.
     - Fixed. Every reset empties the whole datapath, and ``RESTART_LINE``
       is the line after the last delimiter that left on ``tx_data``, held in
       flops that only ``rst_n`` clears. The banks and the delimiters number
       their lines from it. A line cut on ``tx_data`` is closed by an abort
       delimiter first.
     - ``review_restart`` in the bench run ``+test=review_resume,review_restart``, ``+test=link_reset`` and
       ``+test=core_reset``, each checking that every line arrives exactly
       once and in order.
   * - S4
     - medium
     - The plan copies a committed table at the first line boundary after
       the commit. A host that commits before it starts the sender and polls
       ``COMMIT`` would wait forever if a boundary meant the end of a line,
       and the first line would use the old table.
     - Already handled. A line boundary is any cycle in which the boolean
       stage holds no line, so an idle commit takes effect at once and the
       first line uses the new table.
     - ``review_commit`` in the bench run ``+test=review_depth,review_commit,review_mbist_stopped``.
   * - S5
     - medium
     - MBIST at power-up with ``rx_clk`` stopped. A glitch-free mux releases
       its present clock only on an edge of that clock, so the FIFO's read
       clock would never switch to ``core_clk``.
     - Already handled. The switch waits at most 255 core cycles for the link
       clock's acknowledgement and then goes ahead. A stopped clock cuts no
       pulse, and the read side is held in reset during both switches, so the
       single edge that a clock stopped high gives at the switch back does
       nothing.
     - ``review_mbist_stopped`` in the bench run ``+test=review_depth,review_commit,review_mbist_stopped``, with ``rx_clk`` held low and held
       high.

Review of the reset change
--------------------------

The change that empties the whole datapath on every reset, keeps the restart
line in flops that only ``rst_n`` clears and holds the input until RESUME was
reviewed in the same way. The specification, the interface and the
integration notes were read against the requirements, and each case was then
confirmed in the RTL of commit 8f8ad39. A directed test was written for each
case and run on the RTL as it stood (commit 90fd617, the same RTL) before any
fix. The result on that RTL is given in each row, and every test passes on the
RTL of the fix (commits 4721a5b to 815fcaa) with the testbench of commit
84fc543, and again in the sign-off run of the build of record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Line 7's transitions have left and its delimiter heads the read
       queue. LINK_RESET asserts the read side's reset asynchronously just
       before a link clock edge. The queue clears at once, inside the setup
       window of the pin flops, while ``sent_line_next`` and ``line_open``
       take the reset on that edge. Line 7 is then sent twice, or its
       delimiter never leaves and it runs into line 8.
     - Fixed. Every soft reset reaches the FIFO read side and the
       transmitter through a two-stage synchronizer on the read clock, so the
       queue, the pins and the kept state take it at the same edge. The
       crossing is in the sign-off configuration and the constraints.
     - ``reset_link_phase`` in the bench run
       ``+test=link_reset,reset_link_phase`` writes LINK_RESET at 53 steps of
       0.5 ns over the link clock around a delimiter and checks every line
       once and in order. It passes on the old RTL as well, because the
       simulation has no delays and settles the race in one order, so the
       fix rests on the sign-off ``crossings`` check, which finds the read
       side's reset behind a two-stage synchronizer, and on the timed
       recovery of the read side's flops.
   * - T2
     - medium
     - ``rst_n`` falls with ten of line 40's transitions on ``tx_data``. The
       pins clear at once and no abort follows, so the receiver joins line 0
       to the cut line 40.
     - Fixed. The transmitter sends the abort delimiter as its first word
       after every ``rst_n``, at power-up too, and the interface states that
       ``rst_n`` can cut the word on the pins.
     - ``reset_chip_abort`` in the bench run
       ``+test=chip_reset,reset_chip_abort``. On the old RTL: "no abort
       delimiter on tx_data after rst_n". Every run now expects the abort
       after each ``rst_n``, power-up included.
   * - T3
     - medium
     - After a link soft reset the ring writes CONTROL with CORE_RESET and
       RESUME together. The core reset starts 128 cycles later, but RESUME is
       taken at once, so ``rx_ready`` rises for about 88 link cycles and a
       paused sender goes on in mid-line.
     - Fixed. RESUME is ignored in a write that sets CORE_RESET and while a
       core soft reset waits to start.
     - ``reset_resume_core`` in the bench run
       ``+test=core_reset,reset_resume_core``. On the old RTL: "rx_ready rose
       before RESUME was written". The write in the 128 waiting cycles cannot
       be made by a separate ring access, which takes longer, so only the
       write together with CORE_RESET is tested.
   * - T4
     - medium
     - The interface gave ``RESTART_LINE`` three outcomes: kept through a
       core soft reset by the Resets table, the line after the last delimiter
       by the paragraph below it, and cleared by the register list. A bench
       written from the table fails a correct design.
     - Specification only. ``RESTART_LINE`` is loaded at every reset with
       the line after the last delimiter that left, an abort delimiter
       leaves it unchanged, and the interface states this once.
     - ``reset_restart_line`` in the bench run
       ``+test=counts,reset_restart_line`` reads ``RESTART_LINE`` after each
       reset alone and after a link reset that cuts a line followed by a
       core reset. It passes on the old RTL, whose behaviour was right.
   * - T5
     - medium
     - ``rst_n`` falls during MBIST's port B pass. ``BIST_EN`` and
       ``BIST_MEN`` fall together, and the read-clock select falls in the
       high phase of the core clock, which cuts the output FIFO's ``B_CLK``
       pulse to about 0.2 ns against its 0.4 ns minimum.
     - Fixed. The core domain takes ``rst_n`` through its reset
       synchronizer and a 32-cycle delay. In that time the MBIST controller
       leaves through the states of a normal end and the switch moves the
       read clock's select back to the link clock. ``rst_n`` must stay low
       for 64 core cycles with the clock running. Since release 1.4 the
       select has no reset of its own and moves only after a cycle with the
       core gate shut, and ``rst_n`` shuts the link gate at once (section
       "Review of the read-clock switch change").
     - ``reset_mbist`` in the bench run ``+test=table,reset_mbist`` asserts
       ``rst_n`` in the port A and the port B pass with the macro assertions
       on, and a stuck cell planted in the output FIFO's model. On the old
       RTL: "B_CLK pulse of 0.200 ns" and "port A active around a BIST_EN
       change".

Review of the release 1.0 hand-off
----------------------------------

Release 1.0, the build of record of commit e6f91dd as rebuilt from commit
95d5395, was reviewed as an integrator reviews a hand-off. The README, the
run records "Build of record" and "Single-command build from an empty
folder", the layout picture, the constraints, the floorplan, tree, route and
ECO scripts, and the floorplan, clock and integration notes were read. No
flow was run for the review itself. The figures of H8 come from the sign-off
power run of a clean rebuild of commit 0ebdd5d, which gave the figures of the
single-command build. The chip passed sign-off, and the findings concern its
margins, power, robustness and hand-off. Each row is covered by the release
1.1 build of record (run record "Release 1.1 build of record") or by the
check that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - Core clock skew was met only by the ECO's balance buffers. The routed
       tree missed 0.6 ns in every routed build (0.610 to 0.803 ns). In the
       build of record the ECO spent all 64 of its buffers on 297 early
       pins, and its 0.55 ns window set the final 0.530 ns. The tree stage
       could pad a gated branch with up to 24 ``sg13g2_buf_4`` in series
       (the build of record used none on the gates and five on the link
       receiver). Any
       change of netlist or placement could need more than 64 buffers and
       leave skew failing with nothing left to fix it.
     - The tree stage builds the balance from the floorplan (H4), with the
       SRAM clock pins' latency in it and without buffer chains. The ECO's
       balance step stays as a small trim.
     - Run record "Release 1.1 build of record": skew 0.173, 0.239 and
       0.240 ns and insertion 2.736, 2.613 and 2.614 ns after the tree,
       route and ECO stages, no balance buffer in the ECO, and no gated
       branch delayed by more than its move up the tree.
   * - H2
     - high
     - Output link hold at the pins was 0.034 ns at the fast corner
       (``tx_data[12]``), while setup had 2.079 ns to spare at the slow
       corner. The placement, tree, hold and route stages false-path the
       ``tx`` ports, so only the ECO and sign-off timed them, and fixed
       delay cells before the pads were the whole fix. A receiver with any
       hold time, or a board with any clock-to-data skew, fails.
     - The data window is centred in the 5.0 ns budget. The pins must have
       0.3 ns of hold at the fast corner and keep 1.0 ns of setup margin at
       the slow corner, and every stage of the flow times them.
     - Sign-off ``slack`` with ``set_output_delay -min -0.3`` against
       ``tx_clk``: hold +0.051 ns at the fast corner (``tx_data[0]``) and
       setup +1.668 ns at the slow one (``tx_data[15]``). The window is in
       the integration notes, from run record "Release 1.1 build of record".
   * - H3
     - medium
     - The integration notes left the cut layers' current limits to the
       integrator. The floorplan notes' hand estimate, at most 0.02 mA
       through a follow-pin's via stack, lay about 40 times below the grid
       check's 14.1% of 0.4 mA, taken on each of 14 cuts.
     - The notes cite the kit's "SG13G2 Process Specification", section
       2.15 "Maximum Current Densities", which gives the technology LEF's
       figures per via (0.4 mA on Via1 to Via4, 1.4 mA on TopVia1, 10 mA on
       TopVia2). The hand figure is an average and is now given as one. The
       floorplan notes compare it with the heaviest via stack that the
       solver's currents give, and show that the 14.1% is one solver row
       charged to 1.75 of the array's 14 cuts.
     - ``make grid_check``, whose report the grid tables of the integration
       notes and the via stack figures in Floorplan and power grid, section
       Power grid, follow.
   * - H4
     - medium
     - One tree from the corner pad crossed the 700 um bank column. About 40
       leaf buffers east of the column were driven over 600 to 1,054 um of
       wire. The pad-to-tap trunk figure in the clock notes (1.61 ns against
       a 1.5 ns budget) came from commit d45bc35 and was not measured again.
       This is the cause of H1.
     - A trunk to taps on both sides of the column, each side balanced on
       its own.
     - Run record "Release 1.1 build of record": the trunk measured on the
       routed database (1.336 and 1.377 ns from the pin to the west and east
       taps), and no leaf buffer west or east of the column with an input
       net over 450 um.
   * - H5
     - medium
     - ``scan_en`` was held by case analysis in all four modes, so its
       roughly 7,400 scan-enable pins and the clock gates' test enables were
       never timed for setup or hold, and the integration notes gave no
       tester rule for it. A hold miss at a scan-enable pin corrupts the
       last shift or the capture.
     - ``scan_en`` is timed as a live input against the scan clock in
       capture, and the integration notes give the tester rule.
     - Sign-off ``slack`` in ``capture`` with ``scan_en`` not held, in run
       record "Release 1.1 build of record": hold +0.068 ns and setup
       +8.378 ns at worst over every capture path.
   * - H6
     - low
     - The functional constraints build the scan-hop bounds in a loop that
       works only once OpenSTA's scenes are defined, and the clock notes
       said that ``::clock_tree_built`` made the port budgets follow the
       tree, although no constraint file reads that variable. An integrator
       who reads a mode file once, or in another tool, loses those bounds.
     - The integration notes send integrators to the SDC view of each mode,
       which names every bounded pin, and give each view's count of bounds.
       The clock notes say what the flow does.
     - ``make views_check``, which compares each view's bounds, scan data
       pins, false paths and case analyses with the mode file read after its
       scene is defined (the counts are in Integration, section Hand-off
       views), and ``make views_check_test``, which fails on a func view with
       one bound deleted.
   * - H7
     - low
     - Six buffers of the final netlist drove only antenna diodes (25
       diodes), and the stricter antenna deck marked ``hold10717`` at a
       ratio of 202.6 against 200.
     - No buffer is left driving only diodes, and the net of ``hold10717``
       is repaired.
     - ``make antennas``, which now fails on a diode on a net without a
       gate (``make antennas_test``), and ``make strict_antenna``, on the
       release 1.1 build of record: 0 diodes on gateless nets, and 0 markers of the stricter deck.
   * - H8
     - high
     - The clock network took 44.9 of the workload's 90.1 mW at the typical
       corner. The routed tree held 1,467 ``sg13g2_buf_16`` (about
       66,500 um2, 7% of the cell area), one for about five clock pins. Each
       loads its driver with 17 fF and spends about 0.08 pJ of internal
       energy a toggle, against 3.7 fF and 0.02 pJ for ``sg13g2_buf_4``, so
       the leaf level alone drew about 38 mW.
     - The tree's buffers are sized to their loads, the leaves to their
       clusters and the strongest cells on the trunk, with the tree of H1
       and H4.
     - Sign-off ``power`` in run record "Release 1.1 build of record": the
       clock network 21.7 mW of 66.5 mW (44.9 of 90.1 mW before), with 245
       ``sg13g2_buf_16``, 32 ``sg13g2_buf_8`` and 978 ``sg13g2_buf_4`` on
       the core clock tree.

Review of the spare-cell and metal-only change plan
---------------------------------------------------

The plan for releases 1.2 and 1.3 (spare cells in the base, and
``ERROR.FIRST_LAYER`` made in metal only on them) was read against the
requirements' rule for changes made as an ECO, the sign-off command's
``frozen`` and ``equiv`` checks and its notes on ECOs, and the release 1.1
RTL, flow and checks. Nothing was run for the review. The plan was changed
for every finding. The make targets named in these rows are those of commit
ab71c09, where releases 1.2 and 1.3 still build; release 1.4 builds
``lielupe_sbe`` from its RTL without them. Release 1.2 is covered by its build of record (run record
"Release 1.2 build of record"), and release 1.3 by the build that made both
releases in one command (run record "Release 1.3 build of record").

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Every spare was to be dont_touch and inserted before the chains are
       stitched. The scan stage disconnects and reconnects the ``SCD`` pin
       of every scan flop, and the database refuses both on a dont_touch
       cell (ODB-0370, ODB-0369), so ``make scan`` would stop, and CI with
       it. The tree stage reconnects every core clock pin as well, and a
       used spare would refuse its new connection in release 1.3.
     - The spare flops are left free of dont_touch, and only the
       combinational spares and the tie cells carry it. Their supplies are
       connected before the mark is set, since ``global_connect`` skips a
       dont_touch cell. The change clears the mark on each spare that it
       uses.
     - ``make ci`` and the release 1.2 build of record pass through scan
       and the tree stage with the spares, and ``make check_floorplan_final``
       finds every spare flop on a chain and clocked from the core clock.
       ``eco/first_layer.tcl`` prints each spare that it frees and uses;
       in the release 1.3 build it used three spare flops on the chains, and
       the chains, the tree and the frozen clock tree passed on release 1.3.
   * - E2
     - high
     - The change needs about 40 cells when mapped onto the group's cell
       types from register pins, and two or three groups give only 36 gates
       and 6 multiplexers. The patched copy's synthesized netlist uses other
       cell types and anonymous nets that do not exist in the 1.2 database,
       so it cannot be copied.
     - Four groups stand within 100 um of the register block, one of them
       with four multiplexers and four NOR gates, and every group has tie
       cells of both levels. The change maps only the new logic onto spare
       types, from register pins found by query, and ``equiv`` proves it
       against the patched copy.
     - The release 1.2 record lists the groups beside the register block by
       cell, and ``make check_floorplan_final`` fails when they are removed
       (``tests/cases/spares_removed.tcl``). On a copy of the release 1.2
       final database, ``eco/first_layer.tcl`` maps the change onto 38
       spares, and the sign-off ``equiv`` check proves it against the
       patched copy's synthesis (6 of 6) and fails on the unedited
       database. On the routed release 1.3 of its build of record, ``equiv``
       passes 6 of 6 and ``frozen`` 6 of 6, with no cell added, removed,
       resized or moved.
   * - E3
     - medium
     - The bench already has twelve runs, the most that sign-off allows, so
       a thirteenth run for the change fails the ``design`` check. A
       configuration that kept the frozen design description would have
       ``bench`` and ``rtl`` judge the frozen RTL, and ``rtl`` would fail on
       the answer's bits [6:4].
     - The new cases go into the registers run through the testbench and
       vector patch. ``make eco_source`` applies the patches to a copy and
       points the copy's design description at the copy, since the sign-off
       command names files and starts every run from the project root, and
       the testbench reads its vectors from the folder given by ``+cases``.
     - ``make ci`` runs the change configuration's ``design`` and ``bench``
       on the copy (17 of 17, the registers run checking FIRST_LAYER).
       Release 1.3's sign-off passes ``bench``, ``rtl`` and ``equiv`` on the
       copy and its layout.
   * - E4
     - medium
     - The ``frozen`` reference and the change's start would be the same
       rebuild of release 1.2, so the check would only show that the
       change left the cells alone. Detailed routing depends on the thread
       count, and a rebuild that differs would give a release 1.3 whose
       metal does not fit the release 1.2 masks, with every check passing.
     - ``make base_digest`` writes a digest of every cell's name, master,
       place and orientation in ``6_final.odb`` and the GDS digest, and the
       release 1.2 record keeps both. The change compares the rebuilt base
       with them before it edits, and stops on a difference.
     - The digests in the release 1.2 record, ``make eco_base_check``
       (passes on that build) and ``make eco_base_check_test`` (fails on
       it with one cell moved by a site). The release 1.3 build of record
       rebuilt release 1.2 from an empty folder, and its base check found
       both digests equal before the change was made.
   * - E5
     - low
     - A bank's capture flops stand along its whole pin channel, up to
       about 350 um from the column's edge, and a logic group cannot stand
       in a channel, because the channel rule moves out any cell that is
       not a buffer, delay, tie, fill, decap or diode cell. A change on an
       SRAM read path would have its spares 350 um away.
     - The reach is stated for the cells outside the channels, and a group
       of two buffers and two delay cells stands at both ends of every
       channel.
     - The release 1.2 record's spare map and reach figures, from ``make
       check_floorplan_final``.

Review of the D = 64 derivative plan
------------------------------------

The plan for release 2.0 (the derivative ``lielupe_sbe_d64``, release 1.3's
function at ``SORT_DEPTH`` = 64) was read against the requirements, the
sign-off command's function notes, and the release 1.3 RTL, flow, own-checks
script and Makefile. Nothing was run for the review. The plan was changed
for every finding. The rows name the commands of commit ab71c09, release
2.0's commit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium
     - CI took about 18 minutes for releases 1.2 and 1.3. The derivative's
       chain (lock, design and bench on lines twice as long, placement of
       about 25% more cells, its early run and its floorplan check with the
       bad-input cases) would bring CI to about 28 minutes if run after
       them, against the 20 that CI aims at.
     - ``scripts/ci.sh`` runs the derivative's chain beside release 1.2's,
       since the two share no files, and prints the time of each chain.
     - ``.ci/run`` on a clean clone of a453b20, the derivative's release
       commit: 877 s for release 1.2's chain (7 passed) and 553 s for the
       derivative's (6 passed), about 15 minutes in all.
   * - D2
     - medium
     - The bench does not override parameters, and ``design``, ``bench``,
       ``equiv``, coverage and mutants build the top from the file list with
       its default ``SORT_DEPTH`` of 32. A synthesis parameter of 64 would
       give a netlist that ``equiv`` cannot prove against the RTL, and the
       RTL bench would stop in its depth check.
     - ``d64/rtl.patch``, applied after ``eco/rtl.patch`` to the
       derivative's own copy, sets the default to 64, and the copy's design
       description names that top.
     - ``make d64_source``, and sign-off ``design`` (14 of 14) and
       ``bench`` (17 of 17, ``sort_depth`` 64) on the copy in CI. In the
       derivative's build of record, ``equiv`` (6 of 6), ``rtl`` (6 of 6)
       and ``gatesim`` (24 of 24) passed on its layout (run record
       "Derivative build of record").
   * - D3
     - medium
     - ``scripts/signoff.sh`` took any design other than ``lielupe_sbe`` for
       the metal-only change. On the derivative it would add ``ECO=1`` and
       run ``make change_paths``, which stops with "no used spare", so its
       own checks would fail.
     - Release 1.3's metal-only checks are chosen by ``METAL_ONLY=1``, which
       only ``make signoff`` passes for release 1.3. The derivative's make
       settings reach the own checks through ``MAKE_SETTINGS``.
     - Release 1.3's eleven own checks and release 1.2's ten passed in
       ``make signoff`` of ab71c09, and the derivative's ten, without
       ``change_paths``, in ``make signoff_d64`` of the same commit (run
       record "Derivative build of record").
   * - D4
     - low
     - The plan scaled cells and area linearly from the D = 32 to 48 step,
       which is the sort arrays' growth less six bank line slots. From 48
       to 64 the banks lose only two, so the flops grow by about 488, not
       272. The bank wrappers shrink, so none of the added width belongs at
       the channels' west mouths.
     - The estimate was restated as provisional, the outline is derived
       from the derivative's own netlist, and the column's place from the
       units' cell area on each side.
     - Run record "Derivative first synthesis and placement": 47,284 logic
       cells and 8,109 flops, a 1,970.88 um core, and the west strip 720.5
       um wide against 567.4 um.
   * - D5
     - low
     - The Makefile names the views after the top module, which would stay
       ``lielupe_sbe`` in the copy, so the derivative's GDS top cell, LEF
       macro and Liberty cell would carry release 1.x's name at another
       size.
     - ``d64/rtl.patch`` renames the top module to ``lielupe_sbe_d64``, and
       the copy's file list names it.
     - The derivative's build of record wrote ``lielupe_sbe_d64.gds``,
       ``.lef`` (macro ``lielupe_sbe_d64``, 2681.28 by 2360 um), ``.v`` and
       the Liberty, SPEF and SDC views, and ``make views_check`` read them
       back in its own checks (run record "Derivative build of record").

Review of the read-side reset fix
---------------------------------

The fix for a soft reset made while ``rx_clk`` is stopped (commit 2eff323:
the datapath reset lasts until the output FIFO's read side has followed,
and a read side that has not followed after about 64 core cycles has its
reset synchronizer reset by the core) was read after it was made, against
the requirements, the plan, the earlier review rows T1 to T5, the RTL, the
constraints, the crossing list and the specification, interface and
integration notes. The bench was run with probes on a copy, with ``rx_clk``
at 1 MHz, 4 MHz and 2.5 MHz and with MBIST started while it was stopped.
The fix itself was not changed after the review, since both parts had been
laid out with it. The findings are answered in the documents or listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - A running ``rx_clk`` slower than about 4.5 MHz lets the force fire
       during traffic. With ``rx_clk`` at 1 MHz and a LINK_RESET written,
       ``read_reset_force`` fell 457 ns after ``datapath_rst_n`` with the
       clock still running. Landing in the setup window of a link edge
       while a delimiter heads the queue, it can let the pins send the
       delimiter while the kept line state takes the reset, so the line is
       sent twice, or lose the delimiter.
     - The interface and the integration notes allow ``rx_clk`` to run at
       100 MHz or to stop, and nothing in between, and the specification
       says why. A design that detects a stopped clock from a toggle on
       ``link_clk`` instead of a wait would remove the limit; it needs a
       new layout and is not made.
     - The review's bench run at 1 MHz. No run of the project's bench
       covers a slow clock, since the documents exclude it.
   * - F2
     - low
     - ``rx_clk`` started again right at the force meets it as in F1. It
       does no harm only because the sender stops ``rx_clk`` once every line
       has left, so the read side is empty.
     - The specification states that condition.
     - The ``stopped_clock`` test, with ``rx_clk`` started after the reset.
   * - F3
     - low
     - Older than the fix, found by reading and not shown in simulation:
       ``rst_n`` during an MBIST started with ``rx_clk`` stopped, while the
       read-clock switch waits in its link-stopping state, may let the
       switch select the core clock after MBIST has dropped its request and
       give the FIFO one gated core clock pulse that the delayed core reset
       cuts, the case of row T5.
     - Fixed by the read-clock switch change of release 1.4: ``rst_n``
       clears the link gate's enable at once, so the switch leaves its wait,
       and the delayed core reset no longer moves the select under an open
       core gate.
     - Simulated outside the project's bench only (row G4 of the switch
       change's review).
   * - F4
     - low
     - The MBIST length with ``rx_clk`` stopped is now about 320 core cycles
       more, within the stated "up to about 520". ``tx_valid`` keeps its
       last level while ``rx_clk`` is stopped, which is 0 under the sender's
       rule. "Within three link cycles" holds at 100 MHz only.
     - The documents give upper bounds and the 100 MHz rule (F1).
     - Reading only.

Cases that held, as read or run on the copy: T1 at 100 MHz, where the read
side is seen in reset about 6 core cycles after the reset; T2 and T3; T4,
with the last load of ``RESTART_LINE`` at least three core cycles after
``sent_line_next`` stops; T5 for ``rst_n`` during the March passes;
``rx_clk`` stopped before the reset, after the first synchronizer edge,
during the wait, while the force is held and after it is released;
back-to-back soft resets; MBIST with ``rx_clk`` stopped; RESUME and
``rx_ready``; power-up, where an unknown force is masked while ``rst_n`` is
low; the test modes, where ``test_mode`` blocks the force; and the
constraints and crossing list. No path was found by which an old word left
in the FIFO reaches ``tx_data``.

Review of the read-clock switch change
--------------------------------------

The change that keeps the output FIFO's read clock whole from any power-up
state (commit 30cf545) was read after it was made, against the
requirements, the plan, rows T1 to T5 and F1 to F4, the RTL of the switch,
the MBIST controller, the transmitter and the output FIFO, the constraints
and the crossing list. Before it, the switch ran from its power-up state for
the 31 to 32 core cycles until the delayed core reset, and that reset
dropped the select asynchronously at a core clock edge that an open core
gate passed, a zero-width ``B_CLK`` pulse in sign-off's gate-level runs from
random starts. After it, the select has no reset and follows a select
request only at an edge after a whole cycle with the core gate shut, and
``rst_n`` clears the link gate's enable at once and holds it clear until the
core domain has left reset. The review ran the bench, the power-up bench,
the four-state check on the RTL, a synthesis, the gate-level runs of the
synthesized netlist, and benches of its own on a copy: ``rst_n`` at 200
points of functional use and at 72 points of MBIST with ``rx_clk`` running,
stopped low and stopped high, the read side's release, and 2 x 30,000
random power-up starts. The change was not altered after the review, since
both parts were being laid out with it. The findings are answered in the
documents or listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Finding
     - Answer
     - Covered by
   * - G1
     - medium
     - The documents still described the old switch: row T5's link-side
       reset, row F3 as open, every domain leaving reset on its second
       edge, and MBIST leaving through its normal end after ``rst_n``.
     - The specification, interface, integration notes and rows T5 and F3
       now describe the change.
     - Reading only.
   * - G2
     - low
     - ``rst_n`` now clears the link gate's enable at a time unrelated to
       ``rx_clk``. In a sweep of 200 functional resets it changed as close
       as 0.061 ns before a rising edge. Inside the gate latch's window this
       could pass a runt to ``B_CLK`` and the read side, which ``rst_n``
       holds in reset at the same time. No short pulse was seen in the
       zero-delay models, which cannot show one.
     - Accepted. The clear is what keeps the power-up window safe, and the
       read side's data is discarded. A synchronized shut needs the core
       side to hold the select until it has seen the link gate shut, which
       is a further change.
     - Listed in the integration notes.
   * - G3
     - low
     - After ``rst_n`` with ``rx_clk`` stopped and RESUME written before it
       runs, ``rx_ready`` rose three link cycles before the output FIFO's
       read side left reset (simulated). Before the change the read side
       left first. No word can reach the output FIFO in that time.
     - The interface states the case.
     - The review's bench only.
   * - G4
     - low
     - The first version of the power-up bench set no select request, held
       the reset delay and MBIST's select input still, and never stopped
       ``rx_clk``. No project bench asserts ``rst_n`` during MBIST with
       ``rx_clk`` stopped.
     - The power-up bench now covers the select request, the delay bits,
       a stopped ``rx_clk`` at either level and a select input that changes
       every cycle. The ``rst_n``-during-MBIST case with ``rx_clk`` stopped
       ran only in the review's bench.
     - ``make powerup_test``.
   * - G5
     - low
     - The core-gate condition on the select matters only from power-up
       states, so a mutant that drops it behaves the same in every run of
       the sign-off bench.
     - None in the RTL. The sign-off draw did not pick the line. With the
       condition dropped by hand, the power-up bench fails (32,835 of
       36,384 starts pass).
     - ``make powerup`` on that copy, run once.
   * - G6
     - low
     - With ``rx_clk`` stopped high the link gate's latch is closed and its
       output stays high, so ``rst_n`` does not shut it, and the select moves
       under a high link clock. This gives one long pulse, and a runt only
       if ``rx_clk`` starts again within 0.4 ns. It is older than the
       change, and the RTL comments that say the gate is shut hold for a
       clock stopped low.
     - The integration notes ask the sender to stop ``rx_clk`` low.
     - The review's bench (stopped high).
   * - G7
     - low
     - The crossing reasons and the ``func`` constraint comment said the
       select moves only in MBIST. It now also moves under ``rst_n``, with
       the read side held in reset.
     - The crossing reasons of the three sign-off configurations are
       restated. The constraint comment is left as built, with the
       exception unchanged.
     - Reading only.
   * - G8
     - low
     - The new RTL comments run to seven and eight lines, and the first
       bench files opened with summaries.
     - The bench files were cut to titles and moved to ``scripts/powerup``.
       The RTL is left as laid out.
     - Reading only.

Cases that held, as read or run on the copy: power-up under ``rst_n``
(16,384 and 20,000 starts of the project's bench, 2 x 30,000 of the
review's); normal MBIST start and end with ``rx_clk`` running or stopped,
where the select now moves one core edge later in each direction and the
link gate opens at least two link edges after it; ``rst_n`` during MBIST at
every point tried, with ``bist_en``, every ``MEN``, the select and the core
enable low at the core reset; the soft resets, ``HOLD``, the read-side reset
force and T1, whose paths the change does not touch; the release of the read
side after ``rst_n`` with ``rx_clk`` running; the test modes, where the
select is masked, the core gate shut and the link gate open; and four-state
reset, where the select is unknown until the core reset and known after it.
