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

<img src="runs/pictures/13_build_of_record.png" width="420" alt="Routed chip: pad ring, bank column of four SRAM pairs, output FIFO in the northeast corner, signal wiring">

**The chip is signed off.** One `make signoff` of commit 95d5395, from an
empty build folder in a single command, built the RTL to a filled and sealed
GDS and the hand-off views, gave SIGNOFF PASS with nothing pending, and every
own check of `scripts/signoff.sh` passed on the same build (run record
"Single-command build from an empty folder"). Its netlist and its placed,
tree, routed and first-ECO databases are byte for byte those of the earlier
build of commit e6f91dd, which has the same flow inputs, and its sign-off
figures are the same (run record "Build of record"). The release run of the sign-off command on
that build also gave SIGNOFF PASS, with the lock and the recorded figures
compared (see Release 1.0).

## Targets and results

Every figure below comes from the single-command build of commit 95d5395
(run record "Single-command build from an empty folder"), its sign-off run and
the own checks on its final database; the build of e6f91dd gave each of them
too. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and extracted
parasitics, hold at every corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock setup, func and mbist | slack not negative | +0.127 ns | sign-off `slack` |
| Hold, every mode and corner | not negative | +0.034 ns | sign-off `slack` |
| Input link, output link, ring | budgets of the specification | met in func and mbist | sign-off `slack` |
| Link clock port skew | 0.5 ns | 0.348 ns | sign-off `clocks` |
| Scan clock port skew | 1.5 ns | 0.738 ns | sign-off `clocks` |
| Clock slew | 150 ps | 94.8 ps (typical corner) | sign-off `clocks` |
| Core clock insertion from the pad | at most 3.5 ns | 3.322 ns | `make clock_tree` |
| Core clock skew | at most 0.6 ns | 0.530 ns | `make clock_tree` |
| Static IR drop at 1.25 x peak power | at most 2% per rail | VDD 1.05%, VSS 1.07% at 1.25 x the fast corner's power (the highest) | `make grid_check` |
| Static IR drop at the workload, typical corner | 1.6% per rail | VDD 0.68%, VSS 0.69% | sign-off `ir` |
| Current density at 1.25 x peak power | at most 70% of the LEF DC limit | 50.4% at worst (a VSS Metal1 follow-pin) | `make grid_check` |
| Workload power | | 90.1 mW at the typical corner | sign-off `power` |
| Slew, capacitance, fanout | Liberty limits | no miss | sign-off `electrical` |
| Scan chains | 8, balanced within 10% | 8 chains of 920 to 921 flops, 13 lockup latches; shift passes on the final netlist | `make check_floorplan_final`, `make scan_shift_test` |
| MBIST on the final netlist | every macro | 9 of 9 pass; injected faults reported where put | `make mbist_sim_test` |
| Input link stalls, sustained workload | 0 | 0 | bench, `+test=workload` |
| Merge cycles per line | at most 8D + 24 = 280 | 269 | bench, `+test=workload` |
| DRC, LVS | no marker | 0, clean | sign-off `drc`, `lvs` |
| Routing, antennas | no marker | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna` |
| Core utilization | 53% at RTL freeze | 53.6% at floorplan, 60.2% routed | floorplan log, `make check_floorplan_final` |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30 caught, 2 equivalent), 100% (20 of 20) | sign-off `mutants` |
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

Closed: every target of the specification, at SIGNOFF PASS of one
`make signoff` of commit 95d5395 from an empty build folder with an empty
`signoff/pending`, and the own checks on the same build (scan shift through
all eight chains, MBIST on all nine macros with injected faults, the
four-state check, core clock insertion and skew, IR drop and current density
at 1.25 times the fast corner's workload power, the floorplan and scan
targets, the hand-off views' read-back, and the antenna and pad lists). The
kit's DRC deck with its extra rules, which the sign-off run leaves out for a
design of over 10,000 cells, was run on the same GDS by
`signoff/lielupe_sbe_extra_rules.toml` and passed (run record
"Single-command build from an empty folder").

Open, or not run:

- The stricter antenna deck of the sign-off notes (`make strict_antenna`)
  marks one gate: input A of the hold buffer `hold10717`, on the net
  `core.bank[0].layer_bank.bist_a_wen`, at a cumulative Metal1 to Metal3
  ratio of 202.6 against 200. The notes let up to 220 stand under that deck,
  and the kit's own deck and sign-off's antenna check pass it; it was not
  repaired.
- Three mutant survivors change nothing at any port or register; the
  reasoning is in the specification's section on them.
- IR drop is static only; no dynamic drop, AC or signal electromigration
  analysis was run. ATPG and a capture-mode simulation were not run.

## Release 1.0

Release 1.0 is the chip as `make signoff` builds it from commit 95d5395 and
later (the flow inputs are those of e6f91dd): the GDS with seal ring and
fill, and the hand-off views of `make views` (LEF abstract, final netlist,
SPEF and Liberty at each corner, SDC of each mode). No view is committed. The
integration notes describe each view and how it was read back.

One `make signoff THREADS=4` of commit 95d5395, on a clean clone in an empty
build folder, ran to the end in 2 h 13 min. It gave SIGNOFF PASS, and all 9
steps of `scripts/signoff.sh` passed. `signoff run signoff/lielupe_sbe.toml
--release` was then run on that build from the repository at commit 062e73a,
whose flow inputs are the same and whose `signoff/pending` is empty. Its last
line was `SIGNOFF PASS lielupe_sbe: 30 passed; not applicable: frozen,
rebuilt, levels, faults` (run record "Single-command build from an empty
folder").

What is closed and what is open is listed under Status.

## Using the repository

Test command: `make ci`

`make ci` runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the flow through placement with the scan chains,
the early sign-off of the placed database and the floorplan check with its
bad-input cases. Run by `.ci/run` on a clean clone of commit 0cc74d2 with an
empty HOME, it took about 15 minutes (5 passed, 0 failed).

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off views, then runs the sign-off command and the project's own checks
(`scripts/signoff.sh`). On commit 95d5395, with `THREADS=4` and
`SIGNOFF_JOBS=12` on 15 cores, it took 1 h 44 min from an empty build folder
to the GDS and views, 19 minutes for the sign-off command and 10 for the own
checks (run record "Single-command build from an empty folder"). Every stage
is rebuilt when the content of its inputs changes; `build` may be a link to a
folder outside the checkout. Two runs on the final GDS are kept out of
`make signoff` for their time: the kit's extra DRC rules (`signoff run
signoff/lielupe_sbe_extra_rules.toml --only drc --out
build/signoff_extra_rules`, about 32 minutes on 8 cores) and
`make strict_antenna` (about 20 minutes).

| Target | Result in `build/lielupe_sbe/` |
|---|---|
| `synth`, `floorplan`, `pdn`, `gplace`, `scan`, `place` | placed database with scan chains |
| `cts` | clock trees, with hold repaired in each mode |
| `route`, `eco` | routed database, and its last setup repair |
| `finish` (`gds`) | `6_final.odb`, `.def`, `.v` and `6_final.gds` with seal ring and fill |
| `views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner, in `views/` |
| `signoff` | all of the above, the sign-off run and the own checks |
| `strict_antenna` | the stricter antenna deck's markers on the final GDS, in `reports/strict_antenna.rpt` |

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ihp-sg13g2
kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
The everyday sign-off run leaves out the kit's extra DRC rules, as a release
of over 10,000 cells does; `signoff/lielupe_sbe_extra_rules.toml` runs them.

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
| `make strict_antenna_test` | The stricter antenna deck's run (`make strict_antenna`): markers counted on an inverter with a 400 um input strip, none on the bare inverter, a stop on a missing GDS |
| `python3 model/test_sbe_model.py` | The reference model against hand-worked cases |
