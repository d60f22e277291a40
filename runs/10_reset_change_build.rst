Build of the reset-change RTL with the previous flow
====================================================

This build is commit 43ac784 by ``make signoff`` from an empty folder: the RTL
of the review of the reset change (cases T1 to T5) with the flow of the third
routed build, and the testbench before its update for the new reset rules.
It was made to see the new netlist through every stage while the flow changed.

.. image:: pictures/10_reset_change_routed.png
   :width: 420
   :alt: Routed chip of this build

.. code-block:: text

   synth: 38904 cells without buffers, ties and pads, 7362 flops
   floorplan: the netlist needs 1608146 um2 of cells and macros, 53.1% of the frozen core
   scan: 0 flops left off, their reset follows a register in shift mode
   cts: repaired core_clk insertion 3.672 ns (latest), skew 0.762 ns over 6801 clock pins
   timing: 6_route func slow WNS -1.457 ns, TNS -43.083 ns, hold WNS 0.202 ns
   eco: balanced core clock 2.910 to 3.410 ns, skew 0.500 ns over 6799 clock pins
   timing: 6_eco func slow WNS -0.027 ns, capture slow hold WNS -0.783 ns
   SIGNOFF FAIL lielupe_sbe (not signed off): 17 passed; failed: bench, coverage,
     mutants, gatesim, power, ir, drc, clocks, goals; open: slack, electrical

The bench, coverage, mutants, gatesim, power, ir and goals failed because the
testbench of that commit did not yet expect the abort delimiter after
``rst_n``; the testbench of commit 84fc543 passes all twelve runs on the same
RTL. ``drc`` failed only on the pending row: no TM1.b marker is left, so the
pdn fix of commit cfe4664 holds, and the row is removed. ``crossings`` passed
with the new reset nets, and so did ``scan_shift_test``, ``mbist_sim_test``,
``xcheck_test`` and ``clock_tree_test`` on this netlist.

Two findings went into the flow. Setup repair in the tree stage had
rebuffered the core clock trunk with ``sg13g2_buf_1`` cells, one a 1.07 ns
stage into the ring clock mux, so capture hold missed by 0.695 ns at sign-off
(``core.answer_data[28]_reg`` to ``core.ring_slave.response_bits[28]_reg``);
every repair now runs with the clock nets held (commit e19b53d). One SRAM
capture flop's clock pin had 152 ps of slew at the typical corner against
150 ps.

Sign-off's remaining misses: setup -0.033 ns in func and mbist
(``core.regs.access_address[1]_reg`` to ``core.answer_data[27]_reg``), and 24
slew and 17 capacitance misses at the slow corner on the MBIST compare flops
and the SRAM capture outputs.
