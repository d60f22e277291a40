Third routed build
==================

This build is the committed flow of commit 57bde90, built by ``make signoff``
at 4 threads (routing at 8) in an empty build folder, from synthesis to the
GDS and the views. It is the first build of the RTL that flushes the whole
datapath on every reset and waits for RESUME, and the first with the scan
chains started in the link domain, the MBIST channel buffers, the pad delay
on ``rst_n`` in the test modes, the read-clock gates beside their mux, the
row cut under the SRAM pin edges and the routed-tree balancing in the ECO
stage. The sign-off run with ``--record`` (``runs/signoff.csv``) and the
project's own checks ran on its final database. The README's figures come
from this build.

.. image:: pictures/08_routed.png
   :width: 420
   :alt: Routed chip with signal and clock wiring shown

Flow
----

.. code-block:: text

   synth: 38725 cells without buffers, ties and pads, 631613 um2, 7327 flops
   floorplan: die 2547.36 x 2360.00 um, core 1836.96 x 1648.08 um
   scan: chain 0, 916 flops, 2 lockup latches, 3 domains
   cts: repaired core_clk insertion 3.255 ns (latest), 2.931 ns (mean), skew 0.608 ns over 6766 clock pins
   hold: rst_n hold slack -3.112 ns before, 0.614 ns after 8 delay cells
   route: 0 routing markers left, 0 nets break the antenna rules
   timing: 6_route func slow WNS -0.841 ns, TNS -27.035 ns, hold WNS 0.302 ns
   eco: extracted core clock 2.462 to 3.266 ns, skew 0.803 ns over 6764 clock pins
   eco: balanced core clock 2.766 to 3.266 ns, skew 0.499 ns over 6764 clock pins
   eco: 1932 new, resized or moved cells, 3770 nets to route again
   timing: 6_eco func slow WNS -0.026 ns, TNS -0.062 ns, hold WNS 0.303 ns
   timing: 6_eco func fast WNS 2.612 ns, TNS 0.000 ns, hold WNS 0.085 ns
   timing: 6_eco shift fast WNS 11.765 ns, TNS 0.000 ns, hold WNS -0.017 ns

The RTL change removed the banks' partial-line drop and the output FIFO's
discard logic, so the core has 7,327 flops against 7,472 and is 24.5 um
narrower at the same 53% utilization. The worst routed path before the ECO
was in leaf 6 of the merge, from its head register through the buffer's
select logic and a chain of three ``sg13g2_buf_1`` fan-out buffers, at
-0.841 ns. The ECO stage's sizing of 21 cells took the whole design to
+0.049 ns on its own estimate and to -0.009 ns at sign-off.

Sign-off
--------

.. code-block:: text

   figures: synth_cells=50858 die_area_um2=6.0118e+06 core_area_um2=3.0275e+06
     cell_area_um2=9.4517e+05 wire_length_um=3.1882e+06 power_mw=87.16
     setup_slack_ns=-0.009432 hold_slack_ns=-0.016768
   SIGNOFF OPEN lielupe_sbe (not signed off): 25 passed; open: routing, drc,
     slack, electrical

Hold figures other than the worst of each mode come from the flow's ECO reports.

The first sign-off run of this build, from ``scripts/signoff.sh``, also failed
``crossings`` on one unlisted path in MBIST mode (the read side's chip reset
synchronizer into the transmitter's pins, which now reset from it) and
``clocks`` on a pending row with nothing left under it. The configuration and
``signoff/pending`` were brought up to date and the run above repeated on the
same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07
     - This run
   * - setup, func and mbist, slow
     - -0.002 ns, 4 endpoints
     - -0.009 ns, 1 endpoint (leaf 2 to bank 2 request path)
   * - hold, shift, slow and fast
     - -1.958 ns and -0.931 ns, 8 scan-in hops
     - +0.151 ns and -0.017 ns, 1 endpoint in bank 7
   * - hold, capture, fast
     - -0.112 ns, 10 pins
     - +0.066 ns
   * - removal, shift and capture
     - -0.140 ns, 2 pins
     - met
   * - link clock port skew, slow
     - 0.652 ns
     - 0.385 ns
   * - scan clock port skew, slow
     - 2.22 ns
     - 1.365 ns
   * - clock slew, typical
     - 253 ps
     - 99 ps
   * - electrical, slow corner
     - 76 slew, 24 capacitance
     - 23 slew, 17 capacitance
   * - DRC
     - NW.b1 (1)
     - TM1.b (1)
   * - power, typical corner
     - 95.2 mW
     - 87.2 mW
   * - static IR drop, VDD and VSS
     - 0.62% at worst
     - 0.55% and 0.60%
   * - mutants, all and control
     - 86.7%, 95%
     - 86.7% (26 of 30), 100% (20 of 20)

The TM1.b marker is new. The strap from ``pad_south_vss_0`` to the VSS ring
stood 0.8 um from a VDD core strap on TopMetal1, because the narrower core
moved the straps and the pad strap search tested only overlap. Commit
cfe4664 widens that test by 2 um, and at the pdn stage the nearest shape of
the other net on a pad strap's layer is then 4.0 um away. No build after that
commit has reached DRC, so the marker stays listed.

The electrical misses are the MBIST compare flops in banks 4 and 6, SRAM
capture flops whose outputs run across the bank column to the leaves, and a
few gates on long nets. The new channel buffers serve the BIST inputs only.

Own checks
----------

.. code-block:: text

   scan_shift: chain 0, 916 shift cycles, 2 lockup latches, 600 bits compared, 0 mismatches
   scan_shift: PASS
   scan_shift_test: the simulation fails on a wrong length and on a cut chain, as it must
   mbist_sim: PASS, 9 macros
   mbist_sim_test: fault 5:0x9c:B:17:1 reported as MBIST_FAIL5 0x0000039c
   mbist_sim_test: fault 8:0x03:A:0:0 reported as MBIST_FAIL8 0x00000203
   xcheck: 2802 core cycles checked, 0 with an unknown control output
   clock_tree: insertion pass, 3.260 ns against at most 3.5 ns
   clock_tree: skew pass, 0.517 ns against at most 0.6 ns
   check_floorplan: keep-outs pass (17324 cells in the channels)
   check_floorplan: scan chains pass (8 chains of 915 to 916 flops, 12 lockup latches, 4 flops left off)
   grid_check: VDD  drop        0.69% of 1.2 V (limit 2%), 8.25 mV
   grid_check: VSS  drop        0.75% of 1.2 V (limit 2%), 8.97 mV
   grid_check: VSS  Metal1     32.02% of 1 mA/um (limit 70%), followpin
   grid_check: PASS, VDD and VSS within 2% drop and 70% of the DC current limit at 1.25 times the run's currents

``make check_floorplan_final`` first failed the scan chains: three of the
eight ``tx_data`` output muxes had been built by synthesis from two or three
gates, and the check wanted one ``sg13g2_mux2`` cell in front of each pad.
Commit 1469512 lets it search three gates deep, and the figures above are from
that version. Its new failure paths (no ``test_mode`` in the cone, no single
chain end) have not been seen to fail on a bad input. The cut-chain and
flipped-bank cases still fail as they must.

The first run of the own checks from ``scripts/signoff.sh`` was stopped. The
pdn change of commit cfe4664 was committed while the build's make was still
running, so the next make target saw a new pdn hash and started to rebuild
the stages from pdn in the same folder. It was stopped during routing, before
it wrote a routed database, and the own checks above were run with
``make -o`` on the final files of this build, which were left untouched. The
placed databases in that folder now belong to the later flow.

Not run: the kit's extra DRC rules, a fast-corner check of the hold effect of
the ECO stage's clock balancing other than sign-off's own, and any build of
commits after 57bde90 beyond the pdn stage.
