# lielupe-sbe

lielupe-sbe is the scanline boolean engine of a laser mask writer, a standalone
chip in IHP SG13G2. It takes the span endpoints of eight mask layers from a
16-bit source-synchronous input link, sorts each layer-line into its own SRAM
bank, merges the eight banks in x order, and looks up a 256-entry truth table
on the layers' coverage at every x. The coverage transitions of the result
leave on a second 16-bit link, one delimiter word after each line. The core
runs at 140 MHz, the links at 100 MHz and the register ring at 10 MHz. The
chip has about 39,000 logic cells, nine 256x32 two-port SRAMs and a 64-pad
ring on a 2.55 x 2.36 mm die.

<img src="runs/pictures/08_routed.png" width="420" alt="Routed chip: pad ring, bank column of four SRAM pairs, output FIFO in the northeast corner, signal wiring">

**The chip is not signed off.** The committed flow builds it from the RTL to a
filled and sealed GDS in one `make signoff`. The last whole sign-off run on a
layout of the current RTL gave SIGNOFF FAIL (run record "Build of the
reset-change RTL with the previous flow", commit 43ac784): its failures in
the bench and the checks that run the bench came from a testbench that did not
yet expect the new reset rules, and setup, capture hold, electrical and one
clock slew are open. The closure build of the current flow was stopped in its
ECO stage at the end of the working session (see Status).

## Targets and results

Figures come from the build of commit 57bde90 (run record "Third routed
build"), the last whole sign-off run on a coherent commit, unless a row names
another run. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and
extracted parasitics, hold also at the fast corner. The RTL has changed since
(review of the reset change); its builds are in run records "Build of the
reset-change RTL with the previous flow" and "Closure build, stopped in the
ECO stage".

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func and mbist | slack not negative | -0.009 ns (1 endpoint, a leaf-to-bank request path) | sign-off `slack` |
| Hold, func and mbist | not negative | +0.085 ns (fast corner) | sign-off `slack` |
| Hold, shift and capture | not negative | shift -0.017 ns (1 endpoint, fast corner); capture met | sign-off `slack` |
| Input link, output link, ring | budgets of the specification | met in func and mbist | sign-off `slack` |
| Clock port skew and slew | link 0.5 ns, scan 1.5 ns, slew 150 ps | 0.385 ns, 1.365 ns, 99 ps | sign-off `clocks` |
| Core clock insertion from the pad | at most 3.5 ns | 3.260 ns | `make clock_tree` |
| Core clock skew | at most 0.6 ns | 0.517 ns | `make clock_tree` |
| Static IR drop at 1.25 x peak power | at most 2% per rail | VDD 0.85%, VSS 0.93% at 1.25 x the fast corner's power (the highest) | `make grid_check` on the sign-off run's files of 57bde90 |
| Current density at 1.25 x peak power | at most 70% of the LEF DC limit | 39.7% at worst (a VSS Metal1 follow-pin), same basis | `make grid_check` |
| Workload power | | 87.2 mW at the typical corner | sign-off `power` |
| Scan chains | 8, balanced within 10% | 8 chains of 915 to 916 flops, 12 lockup latches; shift passes on the final netlist | `make check_floorplan_final`, `make scan_shift_test` |
| MBIST on the final netlist | every macro | 9 of 9 pass; injected faults reported where put | `make mbist_sim_test` |
| Input link stalls, sustained workload | 0 | 0 | bench, `+test=workload` |
| Merge cycles per line | at most 8D + 24 = 280 | 269 | bench, `+test=workload` |
| DRC, LVS | no marker | LVS clean; DRC 1 marker (TM1.b, fixed in the flow after this build) | sign-off `drc`, `lvs` |
| Routing, antennas | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna` |
| Core utilization | 53% at RTL freeze | 53.5% at floorplan, 59.8% routed | floorplan log, `make check_floorplan_final` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 100% | sign-off `mutants` |
| Coverage | 90% of lines and branches | pass | sign-off `coverage` |

## RTL freeze

The RTL is frozen at commit a766f06. The freeze at 8f8ad39 was lifted once
more for the review of the reset change (cases T1 to T5 in
`doc/design_review.rst`): a soft reset now reaches the output FIFO's read side
through a synchronizer on the read clock, an abort delimiter follows every
`rst_n`, RESUME is ignored beside or ahead of a core reset, and the core takes
`rst_n` through a 32-cycle delay so that MBIST and the read-clock switch stop
in order. The die outline is frozen at 2547.36 x 2360.00 um (core
1836.96 x 1648.08 um), the outline that 53% utilization of the netlist of
8f8ad39 gives; the netlist of a766f06 fills 53.1% of it at the floorplan.

## Status

Closed: the specification and interface with the reset rules of the second
and third reviews, the review table, the RTL and its freeze, the testbench
with twelve runs against the reference model (every review case included;
bench, coverage and mutants pass in CI, mutants 27 of 30 and 20 of 20 on
commit 84fc543), constraints for the four modes with their crossings listed,
every flop on the scan chains, the frozen outline, the floorplan check's trace
of the signal layers, the hand-off views with their read-back check, and the
grid figures at 1.25 times the fast corner's workload power. In the build of
commit 43ac784 the sign-off checks design, size, structure, antenna, equiv,
crossings, placement, macros, routing, grid, rtl, parasitics, corners,
exceptions, sdc and constrained pass, DRC has no marker, and the own scan
shift, MBIST, four-state and clock tree checks pass on its final netlist.

Open, each in `signoff/pending` with its figure:

- `slack`: setup -0.033 ns on 5 ring-register endpoints, and capture hold
  -0.695 ns from a tree-stage repair that rebuffered the clock trunk (now held
  out of repair by the flow), in the build of 43ac784.
- `electrical`: 24 slew and 17 capacitance misses at the slow corner on the
  MBIST compare flops and the SRAM capture outputs, in that build.
- `clocks`: one clock pin at 152 ps of slew at the typical corner, in that
  build.
- The closure build of the current flow (commit da8c570) reached detailed
  routing with -0.094 ns of setup before its ECO, against -1.457 ns with the
  previous flow on the same RTL, and was stopped in the ECO stage. No GDS,
  sign-off run or release of the current flow exists yet. Release 1.0 has not
  been made.
- Three mutant survivors change nothing at any port or register; the
  reasoning is in the specification's section on them.

## Using the repository

Test command: `make ci`

`make ci` runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the flow through placement with the scan chains,
the early sign-off of the placed database and the floorplan check with its bad-input
cases. It took about 12 minutes on a clean clone of commit 80cd460 (5 passed, 0 failed). `make signoff` rebuilds every stage from a
clean checkout to the GDS and the hand-off views, then runs the sign-off
command and the project's own checks (`scripts/signoff.sh`). On commit
57bde90 it ran from an empty build folder to the GDS and views in about 70
minutes, and the sign-off command took another 29; the own checks were then
run on the same files by hand (run record "Third routed build" says why). Every stage is rebuilt when the content of its inputs changes;
`build` may be a link to a folder outside the checkout.

| Target | Result in `build/lielupe_sbe/` |
|---|---|
| `synth`, `floorplan`, `pdn`, `gplace`, `scan`, `place` | placed database with scan chains |
| `cts` | clock trees, with hold repaired in each mode |
| `route`, `eco` | routed database, and its last setup repair |
| `finish` (`gds`) | `6_final.odb`, `.def`, `.v` and `6_final.gds` with seal ring and fill |
| `views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner, in `views/` |
| `signoff` | all of the above, the sign-off run and the own checks |

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ihp-sg13g2
kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
The everyday sign-off run leaves out the kit's extra DRC rules, as a release
of over 10,000 cells does.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lielupe_sbe` is the top with the pads |
| `tb/` | The self-checking top-level testbench (twelve runs) |
| `model/` | The reference model and the generator of the test vectors |
| `tests/cases/` | Test vectors and check inputs written by the project |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one for each stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, floorplan and power grid, clocks and routing, review, integration notes |
| `runs/` | The table of runs, a record of each, and the figures of the last recorded sign-off run (`signoff.csv`) |

## Own checks

Besides the sign-off command, the project keeps these checks of its own. Each
has been seen to fail on a bad input.

| Command | What it checks |
|---|---|
| `make check_floorplan`, `make check_floorplan_final` | The placed or final design against the floorplan targets: utilization, keep-outs, pin sides, macro orientation and gaps, channel widths, routing layers, scan chain balance |
| `make scan_shift_test` | A shift of 600 bits through each of the eight scan chains of the latest netlist (Verilator, cells from the kit's Liberty) |
| `make mbist_sim_test` | MBIST on all nine macros in the latest netlist, started and read over the ring, and one run per injected memory fault that must report it exactly |
| `make xcheck_test` | A four-state Icarus simulation of the final netlist in which no control output is unknown after reset (`scripts/xcheck/xcheck.sh` alone runs it on the RTL) |
| `make clock_tree_test` | Core clock insertion from the pad and skew over every register and SRAM clock pin of the routed tree, slow corner |
| `make grid_check_test` | Static drop and current density of every strap and via at 1.25 times the workload's power, from the sign-off run's files |
| `python3 model/test_sbe_model.py` | The reference model against hand-worked cases |
