# lielupe-sbe

lielupe-sbe is the scanline boolean engine of a laser mask writer, a standalone
chip in IHP SG13G2. It takes the span endpoints of eight mask layers from a
16-bit source-synchronous input link, sorts each layer-line into its own SRAM
bank, merges the eight banks in x order, and looks up a 256-entry truth table
on the layers' coverage at every x. The coverage transitions of the result
leave on a second 16-bit link, one delimiter word after each line. The core
runs at 140 MHz, the links at 100 MHz and the register ring at 10 MHz. The
chip has about 39,000 logic cells, nine 256x32 two-port SRAMs and a 64-pad
ring on a 2.55 x 2.36 mm die. A derivative at D = 64, `lielupe_sbe_d64`,
stands on a 2.68 x 2.36 mm die with the same pads, links and registers.

**Release 1.4 of `lielupe_sbe` and release 2.0.1 of `lielupe_sbe_d64` are
signed off: `signoff run --release` gives SIGNOFF PASS on each, with the
lock and the recorded figures compared, and every own check passes on both
final databases.** Both are full-layer revisions of releases 1.3 and 2.0
with three fixes. A soft reset or `HOLD` made while `rx_clk` is stopped now
resets the output FIFO's read side, which in releases 1.3 and 2.0 kept its
old pointers and sent stale words once the clock ran again. The output
FIFO's read-clock switch now keeps every `B_CLK` pulse whole from any
power-up state, where before the delayed core reset could cut one (section
Release 1.4 and release 2.0.1). The two core rings now stand 5.0 um apart,
as the kit's rule TM2.bR asks beside wide TopMetal2 lines, where earlier
releases had 4.0 um. One `make signoff`
and one `make signoff_d64` of commit 357e356 built both parts from empty
folders and ran their sign-off and own checks (run record "TopMetal2 ring
spacing: builds of record").

<img src="runs/pictures/24_release_1_4.png" width="420" alt="Release 1.4: final layout, 2547.36 by 2360.00 um, with the bank column in the middle and the output FIFO in the northeast corner">

## Targets and results

Release 1.4's figures come from one `make signoff` of commit 357e356 and
release 2.0.1's from one `make signoff_d64` of the same commit, each in a
clean clone with an empty build folder, and the sign-off verdicts from
`signoff run --release` of commit 1f2e78d's configurations on those build
folders (run record "TopMetal2 ring spacing: builds of record"). Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics, hold at every corner.
Limits marked "project" are the project's own, tighter than the
specification. Release 2.0.1's targets are at D = 64.

| Target | Limit | Release 1.4 | Release 2.0.1, D = 64 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 passed (`--release`) | PASS, 30 passed (`--release`) | sign-off command |
| Core clock setup, func and mbist | slack not negative; 20 ps (project) | +0.213 ns | +0.134 ns | sign-off `slack` |
| Hold, every mode and corner | not negative; 20 ps (project) | +0.041 ns (`func` and `mbist`, fast corner) | +0.051 ns (output link, fast corner) | sign-off `slack` |
| Input link, output link, ring | budgets of the specification | met; input link setup +2.307 ns at the slow corner | met | sign-off `slack` |
| Output link hold at the pins, fast corner | 0.3 ns beyond the edge (project) | met, +0.041 ns against `set_output_delay -min -0.3` | met, +0.051 ns | sign-off `slack` |
| Output link setup at the pins, slow corner | 1.0 ns of slack (project) | 1.640 ns | 1.510 ns | sign-off `slack` |
| `scan_en` into every SCE pin and clock gate, capture | slack not negative | met, live input | met, live input | sign-off `slack` |
| Link clock port skew | 0.5 ns | 0.359 ns | 0.351 ns | sign-off `clocks` |
| Scan clock port skew | 1.5 ns | 0.780 ns | 0.575 ns | sign-off `clocks` |
| Clock slew | 150 ps | 85.5 ps (typical corner) | 78.5 ps | sign-off `clocks` |
| Core clock insertion from the pad | 3.5 ns; 3.30 ns (project) | 2.819 ns | 2.993 ns | `make clock_tree` |
| Core clock skew | 0.6 ns; 0.50 ns (project) | 0.499 ns | 0.460 ns | `make clock_tree` |
| Routed tree before the ECO | skew 0.55 ns, insertion 3.35 ns (project) | 0.511 ns, 2.807 ns | 0.449 ns, 2.995 ns | route stage timing report |
| ECO balance buffers | at most 16 (project) | 16 | 0 | ECO log |
| Clock network power, typical corner | at most 28 mW (project) | 22.0 mW | 22.5 mW (goal 31 mW) | sign-off `power` (goal) |
| Workload power, typical corner | at most 75 mW (project) | 67.2 mW | 69.4 mW (goal 80 mW) | sign-off `power` (goal) |
| Static IR drop at 1.25 x peak power | at most 2% per rail | VDD 0.65%, VSS 0.67% at 1.25 x the fast corner's power (the highest) | VDD 0.63%, VSS 0.73% at 1.25 x the fast corner's power | `make grid_check` |
| Static IR drop at the workload, typical corner | 1.6% per rail | 0.44% at worst | 0.48% at worst | sign-off `ir` |
| Current density at 1.25 x peak power | at most 70% of the LEF DC limit | 39.7% at worst (a VSS Metal1 follow-pin) | 35.1% at worst (a VDD Metal1 follow-pin) | `make grid_check` |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss | sign-off `electrical` |
| Scan chains | 8, balanced within 10% | 8 chains of 928 to 929 flops, the 54 spare flops among them, 12 lockup latches; shift passes on the final netlist | 8 chains of 1,022 to 1,023 flops, 12 lockup latches; shift passes | `make check_floorplan_final`, `make scan_shift_test` |
| MBIST on the final netlist | every macro | 9 of 9 pass; injected faults reported where put | 9 of 9 pass; faults reported | `make mbist_sim_test` |
| Read-clock switch from power-up states | no FIFO read clock pulse under 0.40 ns (project) | 36,384 of 36,384 starts pass on the RTL | the same RTL | `make powerup_test` |
| Input link stalls, sustained workload | 0 | 0 | 0 | bench, `+test=workload` |
| Merge cycles per line | at most 8D + 24 (280 at D = 32, 536 at D = 64) | 269 | 525 | bench, `+test=workload` |
| Gate-level runs of every bench run | pass from three random starts and all ones | pass from every start, on both netlists | pass from every start | sign-off `gatesim` |
| DRC, LVS | no marker | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| Space beside TopMetal2 lines over 5 um wide, run over 50 um (kit rule TM2.bR) | 5.0 um | 0 markers, rings 5.0 um apart | 0 markers, rings 5.0 um apart | sign-off `drc`, own deck `own/tm2_wide_space` |
| Routing, antennas | no marker | 0 router markers, 0 antenna violations | 0 router markers, 0 antenna violations | sign-off `routing`, `antenna` |
| Diodes on nets without a gate | none | 0 of 3,610 | 0 of 3,870 | `make antennas` |
| Stricter antenna deck, extra-rules DRC | no marker (project) | 0 markers; extra-rules DRC passes | 0 markers; extra-rules DRC passes | `make strict_antenna`, `signoff/lielupe_sbe_extra_rules.toml` |
| Core utilization | 53% at RTL freeze | 53.7% at floorplan, 59.0% routed | 53.6% at floorplan, 59.2% routed | floorplan log, `make check_floorplan_final` |
| Spare cells | 0.8 to 1.5% of the logic cells; a group within about 250 um of every logic cell outside the pin channels; 4 groups within 100 um of the register block (project) | 476 spares in 37 groups, 1.21% of 39,419 logic cells; 219.4 um; 5 groups within 81.3 um | 572 spares in 43 groups, 1.18% of 48,383 logic cells; 212.5 um; 4 groups within 78.4 um | `make check_floorplan_final` |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30 caught, 2 equivalent), 100% (20 of 20) | 86.7% (26 of 30 caught, 2 equivalent), 100% (20 of 20) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.4% of branches | 98.2% of lines, 97.9% of branches | sign-off `coverage` |

## RTL freeze

The RTL was frozen at commit a766f06. The freeze was lifted twice since,
both times for releases 1.4 and 2.0.1. The first time, the output FIFO's
read side was made to reset also while `rx_clk` is stopped (commit
2eff323), and release 1.3's `ERROR.FIRST_LAYER`, which release 1.3 had only
as a patch and a metal-only change, was taken into `rtl/` (commit 7fc194d).
The second time, the read-clock switch was made safe from every power-up
state (commit 30cf545). The die outline is frozen at 2547.36 x 2360.00 um
(core 1836.96 x 1648.08 um), the outline that 53% utilization of the
netlist of 8f8ad39 gives; the netlist of release 1.4 fills 53.7% of it at
the floorplan.

## Status

Closed, for release 1.4: every target of the specification and the
project's targets in its build (section Targets and results), with
SIGNOFF PASS from `signoff run --release` (30 checks passed, the
lock and the recorded figures compared) and the nine own checks passed on
the final database: scan shift through all eight chains, MBIST on all nine
macros with injected faults, the four-state check, core clock insertion and
skew, IR drop and current density at 1.25 times the fast corner's workload
power, the floorplan, scan and spare-cell targets, the hand-off views read
back at every corner, the antenna count with no diode on a gateless net,
and the base digests. The sign-off run's `drc` check includes the project's
deck for the kit's rule TM2.bR, which marks nothing. The stricter antenna
deck marks nothing on its GDS, and the extra-rules DRC deck passes on it
(38 minutes with `-j 3`).

Closed, for release 2.0.1: every target of the specification at D = 64 and
the project's targets, with SIGNOFF PASS from `signoff run --release`
(30 checks passed, the lock and the recorded figures compared) and
the nine own checks passed on its final database. The TM2.bR deck marks
nothing. The stricter antenna deck marks nothing on its GDS, and the
extra-rules DRC deck passes on it (44 minutes with `-j 3`).

The kit's deck holds TM2.bR among its recommended rules, but run here
(`run_drc.py --table=topmetal2`) it marked nothing on two 10 um TopMetal2
lines 4 um apart over 100 um. So the sign-off configurations run
`scripts/tm2_wide_space/tm2_wide_space.drc` as an own deck
(`decks.own`), and `make tm2_wide_space_test`, which CI runs, sees it mark
such layouts. The power-up bench of the read-clock switch (`make
powerup_test`) passes, and CI runs it. `signoff/pending` is empty.

Open, or not run:

- Release 1.4's core clock skew is 0.499 ns against the project's 0.50 ns,
  met by 1 ps. Its ECO stage used all 16 of the project's balance buffers
  in its first round. The routed skew was 0.211 ns on release 1.2's build
  of record with the same flow, and the cause of the wider skew since
  release 1.4 was not traced.
- Every earlier release, and the builds of commit 30cf545, have the core
  rings 4.0 um apart and break TM2.bR on the north and south sides
  (`lielupe_sbe:drc:rule/TM2.bR`, two markers on release 1.4's GDS of
  30cf545).
- Review findings of the read-clock switch change, listed and not changed
  in the design (design review, section "Review of the read-clock switch
  change"): `rst_n` clears the link gate's enable at a time unrelated to
  `rx_clk`, which inside the gate latch's window could pass a runt to the
  output FIFO while `rst_n` holds it in reset (G2); `rx_ready` can rise up
  to three link cycles before the output FIFO's read side leaves reset
  after a RESUME written before `rx_clk` runs (G3); and a `rx_clk` stopped
  high keeps the link gate open (G6), so the sender must stop it low. The
  constraint comment on `read_clock_select_reg` in `constraints/func.sdc`
  still says that the select moves only in MBIST (G7), and the switch's new
  RTL comments are longer than the project's style (G8); both files are
  left as laid out. No project bench asserts `rst_n` during MBIST with
  `rx_clk` stopped; that case ran only in the review's own bench.
- The bench's runs took 42 s in release 1.4's release run and 45 s in
  release 2.0.1's, over the 40 s that the sign-off command's note asks for
  (a note, not a failure).
- The core clock tree keeps `sg13g2_buf_16` at its roots and on the level
  above the leaves, which the tree builder sizes itself. Sized down to
  `sg13g2_buf_8` on the placed tree of release 1.1 they saved 2.6 mW but
  widened the skew from 0.17 to 0.29 ns, so they stay.
- Three mutant survivors change nothing at any port or register; the
  reasoning is in the specification's section on them. The derivative's
  own draw leaves a fourth, the sorter key of `array[0]` never reset. It
  is read only after a load that also sets its reset `key_valid`, so no
  bench run can show it; this was not proved (the sign-off proof stopped
  undecided).
- IR drop is static only; no dynamic drop, AC or signal electromigration
  analysis was run. ATPG and a capture-mode simulation were not run.

## Release 1.4 and release 2.0.1

Releases 1.3 and 2.0 send stale words after a soft reset or `HOLD` made
while `rx_clk` is stopped, which the sender may do once every line has
left. The read side of the output FIFO took the soft reset only through a
synchronizer on its own clock, so with the clock stopped it kept its
pointers, and once the clock ran again it read out every old entry of the
FIFO, while the write side had started again from 0. Releases 1.4 and 2.0.1
fix it in `sbe_clock_reset`:

- The datapath reset lasts until the core sees the read side in reset.
- When the read side has not followed after about 64 core cycles, its clock
  is stopped, and the core resets the read side's synchronizer at once,
  which cuts no word because no edge comes. The read side leaves reset on
  its second read clock edge after the datapath reset ends.
- While `rx_clk` runs nothing changes, so a soft reset near a link clock
  edge still keeps the word on the pins for its whole cycle (review row
  T1).

`stopped_clock/tb.patch` adds the `stopped_clock` test to the bench's
`flow_control` run: lines leave, `rx_clk` stops, then LINK_RESET,
CORE_RESET and `HOLD` alone, and `rx_clk` starts after the reset has ended.
No word may leave before the resent lines, and every line must arrive once
and in order. On the RTL before the fix it fails (a stale word 65 ns after
`rx_clk` starts), and with the fix it passes at D = 32 and D = 64. The
constraints bound the new reset path, the sign-off configurations list it
as a reset crossing, and the specification, interface and integration
notes say what the chip now does.

The first builds of both parts with that fix (commit 5eb7ad5, run record
"Read-side reset fix: builds of record") were not signed off, and are not
releases. From two random starts, the gate-level runs of release 1.4's
final netlist stopped on a zero-width pulse of the output FIFO's `B_CLK`:
the core domain takes `rst_n` 31 to 32 core cycles late, so that a running
MBIST stops in order (review row T5), and until then the read-clock switch
ran from its power-up state, and the delayed core reset dropped its select
asynchronously in the edge that an open core gate passed. Releases 1.4 and
2.0.1 also carry the fix for that (commit 30cf545):

- The switch's select has no reset and moves only at a core clock edge
  after a whole cycle with the core gate shut, following a select request
  that the delayed core reset clears.
- `rst_n` clears the link gate's enable at once and holds it clear until
  the core domain has left reset, so the select never moves beside an open
  link gate under reset. The output FIFO's read side therefore leaves reset
  a few link cycles after the core domain.

The power-up bench (`scripts/powerup`) starts the switch from every
combination of its registers and inputs under `rst_n` and from 20,000
random starts. It passes 36,384 of 36,384, where release 1.4's first
switch passed 4,463 of 8,192 in the bench's first version. The earlier
builds' derivative failed its sign-off on one antenna net that the ECO
stage's diodes did not protect. The ECO stage now resizes a gate that its
repair passes leave over the rule to a drive whose gate area brings it
under the limit (`flow/antenna_resize.tcl`).

Release 1.4 is a full-layer build of `lielupe_sbe` from its RTL, with
`ERROR.FIRST_LAYER` in `rtl/` instead of release 1.3's metal-only change,
on release 1.2's outline, pads, grid and clock structure, but with the core
rings 5.0 um apart instead of 4.0 um. Release 2.0.1 is
the derivative built the same way from the same RTL with its own patches.
Both keep their pads, pin order, outline, registers and port budgets.
Release 1.4 was built, signed off and checked in 2 h 48 min from an empty
folder and release 2.0.1 in 4 h 3 min, side by side on 15 cores. Against
release 1.3, release 1.4 has 39,072 logic cells (38,921), the same outline,
+0.213 ns of setup (+0.084 ns), +0.041 ns of hold (+0.045 ns), 2.819 ns and
0.499 ns of core clock insertion and skew (2.611 and 0.213 ns) and 67.2 mW
of workload power (66.9 mW). Release 2.0.1 has 47,873 logic cells (47,284
in release 2.0), +0.134 ns of setup, +0.051 ns of hold and 69.4 mW
(+0.097 ns, +0.052 ns, 69.3 mW).

## Earlier releases

Each earlier release builds from its own commit with `make signoff` (and
`make signoff_d64` for the derivative). All of them carry the read-side
reset fault and the read-clock switch that releases 1.4 and 2.0.1 fix; their
gate-level runs passed from the random starts that their netlists drew. All
of them also have the core rings 4.0 um apart, which breaks the kit's rule
TM2.bR along the north and south sides.

| Release | Part | What it is | Commit | Run record |
|---|---|---|---|---|
| 2.0 | `lielupe_sbe_d64` | release 1.3's function at D = 64 on a die 134 um wider, signed off | ab71c09 | "Derivative build of record" |
| 1.3 | `lielupe_sbe` | `ERROR.FIRST_LAYER` made in metal only on 38 spares of release 1.2, signed off; the scripts and patches stay in `eco/` and run at this commit | b8fc02e, ab71c09 | "Release 1.3 build of record" |
| 1.2 | `lielupe_sbe` | release 1.1 with 444 spare cells in its base layers, signed off | 79b3762, b8fc02e | "Release 1.2 build of record" |
| 1.1 | `lielupe_sbe` | the split clock trunk, sized tree, output link hold window and live `scan_en`, signed off | 100480c | "Release 1.1 build of record" |
| 1.0 | `lielupe_sbe` | the first signed-off build | e6f91dd, 95d5395 | "Build of record", "Single-command build from an empty folder" |

## Using the repository

Test command: `make ci`

`make ci` runs two chains side by side, since they share no files. The
first makes the bench copy (`make source`), runs the function checks of the
sign-off command on it (lock, design, bench, coverage, mutants), the power-up
bench of the read-clock switch with its bad-input case, the test of the
TopMetal2 wide-line deck, the flow
through placement with the spares and the scan chains, the early sign-off
of the placed database and the floorplan check with its bad-input cases.
The second runs the same for the D = 64 derivative on its own copy: lock,
design and bench, the flow through placement, the early run and the
floorplan check with its bad-input cases. Run by `.ci/run` on a clean clone of commit 47c6fa2 with an empty HOME, the first chain took 979 s (8 passed) and the second 626 s (6 passed), side by side, about 16 minutes in all, beside other runs on the machine. Later commits change only comments, the documents, the run records and the recorded sign-off figures.

`make signoff` builds every stage of `lielupe_sbe` from a clean checkout to
the GDS and the hand-off views, makes the bench copy, and runs the sign-off
(`signoff/lielupe_sbe.toml`) and the own checks (`scripts/signoff.sh`). It
fails if either does. `make signoff_d64` does the same for the derivative
in `build/lielupe_sbe_d64/`. With `THREADS=4` and `SIGNOFF_JOBS=6` on 15 cores, side by side, release 1.4 took 2 h 48 min from an empty folder to its last own check and the derivative 4 h 3 min (run record "TopMetal2 ring spacing: builds of record"). Every stage is rebuilt when the
content of its inputs changes, and a new test rebuilds only the bench copy;
`build` may be a link to a folder outside the checkout. Two runs on the final
GDS are kept out of `make signoff` for their time: the kit's extra DRC rules
(`signoff run signoff/lielupe_sbe_extra_rules.toml --only drc --out
build/signoff_extra_rules`, or `signoff/lielupe_sbe_d64_extra_rules.toml`)
and `make strict_antenna` (with the settings of `make d64_settings` for the
derivative). On release 1.4 the stricter antenna deck took 24 minutes and on the derivative 28 minutes, and the extra rules took 38 and 44 minutes
with `-j 3`, beside other runs.

The bench, its vectors and the model are those of release 1.2, and the
patches of later releases are applied to a copy: `eco/model.patch` and
`eco/tb.patch` (release 1.3's `ERROR.FIRST_LAYER` cases) and
`stopped_clock/tb.patch` (the stopped-clock reset test), then for the
derivative `d64/rtl.patch` and `d64/tb.patch`, with every run's vectors made
again at D = 64 by the copy's model.

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `gplace`, `spares`, `scan`, `place` | placed database with spare cells and scan chains |
| `cts` | clock trees, with hold repaired in each mode |
| `route`, `eco` | routed database, and its last setup repair |
| `finish` (`gds`) | `6_final.odb`, `.def`, `.v` and `6_final.gds` with seal ring and fill |
| `views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner, in `views/` |
| `source` | the bench copy of the sources, in `build/lielupe_sbe/source/` |
| `signoff` | all of the above, the sign-off run and the own checks, in `build/lielupe_sbe/` |
| `strict_antenna` | the stricter antenna deck's markers on the final GDS, in `reports/strict_antenna.rpt` |
| `base_digest` | digests of every cell's master, place and orientation in `6_final.odb` and of the GDS, in `reports/base_digest.rpt`, which identify the base of a later metal-only change |
| `d64_source`, `d64_synth` | the derivative's copy of the sources with its vectors at D = 64, and its synthesis, in `build/lielupe_sbe_d64/` |
| `signoff_d64` | the derivative from an empty folder to its GDS and views, its sign-off run and its own checks, in `build/lielupe_sbe_d64/` |
| `d64_settings` | the make settings of the derivative, for any other target: `make $(make -s d64_settings) check_floorplan` |

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the ihp-sg13g2
kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
The everyday sign-off run leaves out the kit's extra DRC rules, as a release
of over 10,000 cells does; `signoff/lielupe_sbe_extra_rules.toml` runs them.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lielupe_sbe` is the top with the pads |
| `tb/` | The self-checking top-level testbench (twelve runs), as release 1.2 has it |
| `model/` | The reference model and the generator of the test vectors |
| `tests/cases/` | Test vectors and check inputs written by the project |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one for each stage |
| `scripts/` | The project's own checks, the power-up bench of the read-clock switch among them |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `eco/` | Release 1.3's model and bench patches, which the bench copy applies; its RTL patch, the edit on release 1.2's spares and its routing, and the recorded base digests, which run at commit ab71c09 |
| `stopped_clock/` | The bench patch with the stopped-clock reset test |
| `d64/` | The derivative's RTL and bench patches, applied after the others |
| `doc/` | Specification, interface, floorplan and power grid, clocks and routing, review, integration notes |
| `runs/` | The table of runs, a record of each, and the figures of the last recorded sign-off runs (`signoff.csv`) |

## Own checks

Besides the sign-off command, the project keeps these checks of its own. Each
has been seen to fail on a bad input.

| Command | What it checks |
|---|---|
| `make check_floorplan`, `make check_floorplan_final` | The placed or final design against the floorplan targets: utilization, keep-outs, pin sides, macro orientation and gaps, channel widths, routing layers, scan chain balance, and the spare cells' share, inputs and reach |
| `make scan_shift_test` | A shift of 600 bits through each of the eight scan chains of the latest netlist (Verilator, cells from the kit's Liberty) |
| `make mbist_sim_test` | MBIST on all nine macros in the latest netlist, started and read over the ring, and one run per injected memory fault that must report it exactly |
| `make powerup_test` | The read-clock switch of the RTL started from every combination of its registers and inputs under `rst_n`, and from random starts with a stopped `rx_clk` and random reset delay bits: no FIFO read clock pulse under 0.40 ns (Icarus, the kit's cell models); fails on a select that the delayed reset drops at once. CI runs it |
| `make xcheck_test` | A four-state Icarus simulation of the final netlist in which no control output is unknown after reset (`scripts/xcheck/xcheck.sh` alone runs it on the RTL) |
| `make clock_tree_test` | Core clock insertion from the pad and skew over every register and SRAM clock pin of the routed tree, slow corner |
| `make grid_check_test` | Static drop and current density of every strap and via at 1.25 times the workload's power, from the sign-off run's files |
| `make antennas_test` | The antenna diode count (`make antennas`), which fails on a diode on a net without a gate |
| `make views_check_test` | The hand-off views read back, each mode's view SDC with its count of bounds |
| `make gds_digest_test` | The GDS digest with its dates masked (`make gds_digest`), to compare the GDS of two builds |
| `make tm2_wide_space_test` | The project's deck for the kit's rule TM2.bR, which the sign-off configurations run as an own deck: markers on two 10 um TopMetal2 lines 4 um apart and on a 4 um line 3 um beside a 10 um line over 80 um, none on a clean layout, a stop on a missing GDS. CI runs it |
| `make strict_antenna_test` | The stricter antenna deck's run (`make strict_antenna`): markers counted on an inverter with a 400 um input strip, none on the bare inverter, a stop on a missing GDS |
| `python3 model/test_sbe_model.py` | The reference model against hand-worked cases |
