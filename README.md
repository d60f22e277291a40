# lielupe-sbe

lielupe-sbe is the scanline boolean engine of a laser mask writer, a standalone
chip in IHP SG13G2. It takes the span endpoints of eight mask layers from a
16-bit source-synchronous input link, sorts each layer-line into its own SRAM
bank, merges the eight banks in x order, and looks up a 256-entry truth table
on the layers' coverage at every x. The coverage transitions of the result
leave on a second 16-bit link, one delimiter word after each line. The core
runs at 140 MHz, the links at 100 MHz and the register ring at 10 MHz. The
chip has about 39,000 logic cells, nine 256x32 two-port SRAMs and a 64-pad
ring on a 2.55 x 2.36 mm die. Release 2.0 adds a derivative at D = 64,
`lielupe_sbe_d64`, on a 2.68 x 2.36 mm die, which passes sign-off as well
(section Release 2.0).

**Release 1.3, with `ERROR.FIRST_LAYER` made in metal only on the spare
cells of release 1.2, passes sign-off, and so does release 1.2; every own
check passes on both.** One `make signoff` of commit b8fc02e, from an empty
build folder in a single command, built release 1.2 from the RTL to a filled
and sealed GDS and views, checked the rebuilt base against release 1.2's
recorded digests, made the change on 38 spares, and built release 1.3's
GDS and views. Both sign-off configurations gave SIGNOFF PASS with nothing
pending, and all own checks passed (run record "Release 1.3 build of
record"). `signoff run --release` passed on both, and the stricter antenna
deck marks nothing on either GDS.

**Release 2.0, the D = 64 derivative `lielupe_sbe_d64`, passes sign-off,
and every own check passes on it.** One `make signoff_d64` of commit
ab71c09, from an empty build folder in a single command, built it from its
patched sources to a filled and sealed GDS and views and gave SIGNOFF PASS
with nothing pending and 10 of 10 own checks passed (run record "Derivative
build of record"). `signoff run --release` passed on it, the extra-rules
DRC deck passed on its GDS, and the stricter antenna deck marks nothing.
`make signoff` of the same commit, run beside it, rebuilt releases 1.2 and
1.3 to the databases and digests of their builds of record and passed both
configurations again.

<img src="runs/pictures/18_release_1_3_change.png" width="420" alt="Release 1.3: the 38 used spares and the 35 new nets highlighted over the routed chip">

## Targets and results

Every figure below comes from one `make signoff` of commit b8fc02e from an
empty build folder (run record "Release 1.3 build of record"), which built
both releases, and from the sign-off runs and own checks on their final
databases. Its release 1.2 database and GDS have the digests of the release
1.2 build of record (commit 79b3762, run record "Release 1.2 build of
record"), and its release 1.2 figures are that record's. The derivative's
column comes from one `make signoff_d64` of commit ab71c09 from an empty
build folder (run record "Derivative build of record"), with its targets
at D = 64. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and
extracted parasitics, hold at every corner. Limits marked "project" are the
project's own, tighter than the specification.

| Target | Limit | Release 1.2 | Release 1.3 | Release 2.0, D = 64 | Source |
|---|---|---|---|---|---|
| Core clock setup, func and mbist | slack not negative; 20 ps (project) | +0.085 ns | +0.084 ns | +0.097 ns (a reset recovery path; register setup +0.117 ns) | sign-off `slack` |
| Hold, every mode and corner | not negative; 20 ps (project) | +0.045 ns | +0.045 ns | +0.052 ns (`shift`, fast corner) | sign-off `slack` |
| Input link, output link, ring | budgets of the specification | met in func and mbist; input link setup +2.486 ns at the slow corner | met; input link setup +2.486 ns | met; input link setup +2.622 ns | sign-off `slack` |
| Output link hold at the pins, fast corner | 0.3 ns beyond the edge (project) | met, +0.045 ns against `set_output_delay -min -0.3` | met, +0.045 ns | met, +0.062 ns | sign-off `slack` |
| Output link setup at the pins, slow corner | 1.0 ns of slack (project) | 1.664 ns | 1.664 ns | 1.518 ns | sign-off `slack` |
| `scan_en` into every SCE pin and clock gate, capture | slack not negative | met, live input | met, live input | met, live input | sign-off `slack` |
| Link clock port skew | 0.5 ns | 0.401 ns | 0.401 ns | 0.361 ns | sign-off `clocks` |
| Scan clock port skew | 1.5 ns | 0.743 ns | 0.743 ns | 0.535 ns | sign-off `clocks` |
| Clock slew | 150 ps | 71.9 ps (typical corner) | 71.9 ps | 74.8 ps | sign-off `clocks` |
| Core clock insertion from the pad | 3.5 ns; 3.30 ns (project) | 2.609 ns | 2.611 ns | 3.022 ns | `make clock_tree` |
| Core clock skew | 0.6 ns; 0.50 ns (project) | 0.211 ns | 0.213 ns | 0.406 ns | `make clock_tree` |
| Routed tree before the ECO | skew 0.55 ns, insertion 3.35 ns (project) | 0.201 ns, 2.599 ns | release 1.2's tree, unchanged (`frozen`) | 0.396 ns, 3.019 ns | route stage timing report |
| ECO balance buffers | at most 16 (project) | 0 | 0; the change adds no cell | 0 | ECO log |
| Clock network power, typical corner | at most 28 mW (project) | 21.7 mW | 21.7 mW | 22.5 mW (goal 31 mW) | sign-off `power` (goal) |
| Workload power, typical corner | at most 75 mW (project) | 66.9 mW | 66.9 mW | 69.3 mW (goal 80 mW) | sign-off `power` (goal) |
| Static IR drop at 1.25 x peak power | at most 2% per rail | VDD 0.62%, VSS 0.67% at 1.25 x the fast corner's power (the highest) | VDD 0.62%, VSS 0.67% | VDD 0.68%, VSS 0.76% at 1.25 x the fast corner's power | `make grid_check` |
| Static IR drop at the workload, typical corner | 1.6% per rail | 0.44% at worst | 0.44% | 0.49% at worst | sign-off `ir` |
| Current density at 1.25 x peak power | at most 70% of the LEF DC limit | 39.2% at worst (a VSS Metal1 cell pin) | 39.2% | 39.0% at worst (a VSS Metal1 follow-pin) | `make grid_check` |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss | no miss | sign-off `electrical` |
| Scan chains | 8, balanced within 10% | 8 chains of 926 to 927 flops, the 50 spare flops among them, 13 lockup latches; shift passes on the final netlist | release 1.2's chains; shift passes | 8 chains of 1,021 to 1,022 flops, 13 lockup latches; shift passes | `make check_floorplan_final`, `make scan_shift_test` |
| MBIST on the final netlist | every macro | 9 of 9 pass; injected faults reported where put | 9 of 9 pass; faults reported | 9 of 9 pass; faults reported | `make mbist_sim_test` |
| Input link stalls, sustained workload | 0 | 0 | 0 | 0 | bench, `+test=workload` |
| Merge cycles per line | at most 8D + 24 = 280 | 269 | 269 | at most 8D + 24 = 536: 525 | bench, `+test=workload` |
| DRC, LVS | no marker | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| Routing, antennas | no marker | 0 router markers, 0 antenna violations | 0, 0 | 0, 0 | sign-off `routing`, `antenna` |
| Diodes on nets without a gate | none | 0 of 3,703 | 0 of 3,703 | 0 of 3,914 | `make antennas` |
| Stricter antenna deck | no marker (project) | 0 markers | 0 markers | 0 markers | `make strict_antenna` |
| Core utilization | 53% at RTL freeze | 53.6% at floorplan, 58.9% routed | 58.9% routed | 53.5% at floorplan, 58.9% routed | floorplan log, `make check_floorplan_final` |
| Spare cells | 0.8 to 1.5% of the logic cells; a group within about 250 um of every logic cell outside the pin channels; 4 groups within 100 um of the register block (project) | 444 spares in 35 groups, 1.13% of 39,158 logic cells; 216.6 um; 4 groups within 79.0 um | 38 used, 406 free; `equiv` and `frozen` pass | 556 spares in 42 groups, 1.17% of 47,585 logic cells; 213.0 um; 4 groups within 79.5 um | `make check_floorplan_final` |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30 caught, 2 equivalent), 100% (20 of 20) | 90%, 100% (patched copy) | 86.7% (26 of 30 caught, 2 equivalent), 100% (20 of 20) | sign-off `mutants` |
| Coverage | 90% of lines and branches | pass | pass (patched copy) | pass (98.1% of lines, 97.9% of branches) | sign-off `coverage` |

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

Closed, for releases 1.2 and 1.3: every target of the specification and the
project's release 1.1 targets at SIGNOFF PASS of both sign-off
configurations in one `make signoff` of commit b8fc02e from an empty build
folder with an empty `signoff/pending`, the release runs of the sign-off
command on the same build, and the own checks on both final databases: scan
shift through all eight chains, MBIST on all nine macros with injected
faults, the four-state check, core clock insertion and skew against the
specification's and the project's limits, IR drop and current density at
1.25 times the fast corner's workload power, the floorplan, scan and
spare-cell targets, the hand-off views read back at every corner, the
antenna count with no diode on a gateless net, the base digests, and for
release 1.3 the slack of the new paths. The stricter antenna deck
(`make strict_antenna`) marks nothing on either GDS. The rebuild of release
1.2 in that command repeated the digests of its build of record.

Closed, for release 2.0: every target of the specification at D = 64 and
the project's release 1.1 targets at SIGNOFF PASS of
`signoff/lielupe_sbe_d64.toml` in one `make signoff_d64` of commit ab71c09
from an empty build folder, with an empty `signoff/pending`, its release
run on the same build, and the same own checks as release 1.2 on its final
database. The extra-rules DRC deck passes on its GDS and the stricter
antenna deck marks nothing. `make signoff` of the same commit rebuilt
releases 1.2 and 1.3 to the databases of their builds of record and
passed both configurations with 10 and 11 own checks.

Open, or not run:

- The bench of release 1.3's patched copy took 50 s in its release run, over
  the 40 s that the sign-off command's note asks for (a note, not a
  failure).
- `make change` guides the long changed nets by a script of its own, since
  the router has no per-net layer range and jumpers found no place; a net
  that the guides do not clear is given the global router's guides once,
  and the change stops if it is still over the antenna limit.
- The core clock tree keeps `sg13g2_buf_16` at its roots and on the level
  above the leaves, which the tree builder sizes itself. Sized down to
  `sg13g2_buf_8` on the placed tree of release 1.1 they saved 2.6 mW but
  widened the skew from 0.17 to 0.29 ns, so they stay.
- Three mutant survivors change nothing at any port or register; the
  reasoning is in the specification's section on them. The derivative's
  own draw leaves a fourth, the sorter key of `array[0]` never reset
  (26 of 30 caught). The key is read only after a load that also sets its
  reset `key_valid`, so no bench run can show it; the reasoning is in the
  same section, and it was not proved (the sign-off proof stopped
  undecided).
- IR drop is static only; no dynamic drop, AC or signal electromigration
  analysis was run. ATPG and a capture-mode simulation were not run.

## Release 2.0

Release 2.0 adds a second part, `lielupe_sbe_d64`, for writers whose
patterns carry up to 64 endpoints per layer-line in a stripe: release 1.3's
function at `SORT_DEPTH` = 64, with the same pads, links, clocks, modes,
macros, port budgets and targets on a die 134 um wider (2,681.28 x 2,360.00
um). Its sources are release 1.3's patched copy with `d64/rtl.patch` (the
depth and the top's name) and `d64/tb.patch` (the top's name, and the link
reset sweep of one run scaled with D) after it, and every run's vectors made
again at D = 64 by the copy's model (`make d64_source`). The flow is release
1.2's, with three settings of the derivative's own (`make d64_settings`):
the core width frozen from its first synthesis, the bank column placed by
the units' cell area on each side, and the router on 6 threads. `make
signoff_d64` builds it from an empty folder to its GDS and views and runs its
sign-off (`signoff/lielupe_sbe_d64.toml`) and own checks. Releases 1.2 and
1.3 build as before, and release 1.2's floorplan, spares and placed
databases are byte for byte those of its build of record.

The first full build (run record "Derivative first full build") passed
every sign-off check but one: a repair buffer, `fanout10689`, drove 328.6
fF against 300 fF in mode `capture`, a mode that no ECO round repaired for
capacitance. The ECO now resizes such drivers in a session for each mode
and corner that shows a slew or capacitance miss (`flow/eco_hold.tcl`,
`REPAIR=electrical`); release 1.2 shows none, so its ECO is unchanged.

The build of record, one `make signoff_d64 THREADS=4` of commit ab71c09
from an empty folder (run record "Derivative build of record"), gave
SIGNOFF PASS, 28 passed, with `signoff/pending` empty, and its 10 own
checks passed. Its worst setup slack is +0.097 ns and hold +0.052 ns, the
output link keeps +0.062 ns of hold beyond the 0.3 ns and 1.518 ns of
setup, the core clock reaches its pins in at most 3.022 ns with 0.406 ns
of skew and no balance buffer, and the workload draws 69.3 mW (clock
network 22.5 mW) against goals of 80 and 31 mW. The bench at D = 64 runs
the sustained workload with 0 stalls and at most 525 merge cycles a line
(limit 536). `signoff run signoff/lielupe_sbe_d64.toml --release` then
passed on the same build. The cost against release 1.3 is 8,363 more logic
cells (47,284), 14% more cell area, a die 5.3% larger and 2.4 mW more
workload power. The first synthesis and the choice of the column are in run
record "Derivative first synthesis and placement".

Open for this release:

- The fourth surviving mutant, above (Status).
- The bench of the derivative's copy took 51 s in its release run, over
  the 40 s that the sign-off command's note asks for (a note, not a
  failure).
- ATPG, dynamic IR drop and a capture-mode simulation were not run on the
  derivative, as on release 1.x.

## Release 1.3

Release 1.3 is release 1.2 with `ERROR.FIRST_LAYER` (bits [6:4]), the layer
of the check that set the first error bit (Interface, section
`ERROR.FIRST_LAYER`), made in metal only on release 1.2's spares. `make
signoff` of commit b8fc02e built it in the same command as release 1.2,
and it passes sign-off (run record "Release 1.3 build of record"). The RTL,
testbench, model and vectors stay frozen; the change lives in `eco/`:

- `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`, which
  `make eco_source` applies to a copy in `build/lielupe_sbe_eco/source`;
  `make eco_synth` synthesizes it. The new cases are in the registers run.
- `eco/base_check.sh` compares the rebuilt release 1.2 database and GDS
  with `eco/base_digest.txt` and stops on a difference. In the build of
  record both digests were equal.
- `eco/first_layer.tcl` maps the new logic onto 38 spares (13 `mux2_1`, 7
  `nand2_1`, 6 `nor2_1`, 4 `a21oi_1`, 3 `buf_4`, 2 `inv_2`, 3 spare flops)
  from register pins and traced nets.
- `eco/change.tcl` stops on any cell added, removed, moved, flipped or
  resized, and routes the 84 changed nets incrementally. Nets over 100 um
  are guided onto Metal5 across and Metal4 in a column joined to the
  driver, so that no gate sits on a long island of lower metal: no diode
  can be added in metal, and jumpers found no place. One net that broke the
  antenna rule on those guides passed on the global router's.
- `make change` then writes release 1.3's final database, GDS (new seal
  ring and metal fill), timing in every mode and corner, the slack of the
  new paths (`eco/change_paths.tcl`) and the views, in
  `build/lielupe_sbe_eco`.

Sign-off of `signoff/lielupe_sbe_eco.toml` proves the layout equivalent to
the patched copy's synthesis (`equiv`, 6 of 6) and finds release 1.2's
cells, places, pins, outline and clock tree unchanged (`frozen`: 0 cells
added, removed, resized or moved, 90 nets rerouted: the 84 changed nets and
six base nets that the router moved off them). The cell digest of
release 1.3's final database equals release 1.2's. Only Metal1 to Metal5,
Via1 to Via4 and the metal fill differ in the GDS (`make change_layers`).
Through the used spares, the new paths keep at least 0.807 ns of setup and
0.361 ns of hold slack in `func`, `mbist` and `capture` at every corner, so
no hold repair was needed. In `shift`, where `scan_en` holds every flop on
its scan input, only the three spare flops' scan outputs are timed there
(hold 0.242 ns at the fast corner), and the other 38 pins carry no path.

Open for this release: only the items under Status.

## Release 1.2

Release 1.2 is the chip as `make signoff` builds it from commit 79b3762,
and, with the same digests, from commit b8fc02e. It
adds 444 spare cells in 35 groups, with 161 tie cells, to the base layers:
25 groups of 16 logic cells, one of them with two more `mux2` and `nor2`
(two scan flops, two each of `mux2`, `nand2`,
`nor2`, `a21oi` and `o21ai`, and one each of `xnor2`, `inv_2`, `buf_4` and
`dlygate4sd3`) on a grid over both sides of the bank column, over its north
end and around the register block, and ten groups of two buffers and two
delay cells at the ends of the pin channels. The spare flops are clocked
from the core clock ahead of every gate and sit on the scan chains. Every
release 1.1 target holds. The cost is 601 placed cells, 0.3 points of
utilization and 0.36 mW, and the worst setup slack fell from +0.131 to
+0.085 ns on a reset path that no spare touches (run record "Release 1.2
build of record"). The route stage now puts the channel cells that it
releases for repair back with their orientation, which the first build of
the spares needed. Open for this release: only the items under Status.

## Release 1.1

Release 1.1 is the chip as `make signoff` builds it from commit 100480c.
Against release 1.0:

- The core clock runs on a trunk that splits in the middle of the bank
  column into two equal branches, to a tap on each side, and each side has
  a tree of its own. Leaves are `sg13g2_buf_4` and inner levels
  `sg13g2_buf_8`. The routed tree's skew fell from 0.657 to 0.239 ns before
  the ECO and its insertion from 3.330 to 2.613 ns, the ECO needed no
  balance buffer, and the clock network's power fell from 44.9 to 21.7 mW.
- The tree stage loads only the functional mode, since with two modes the
  timer propagated the last mode's clocks alone.
- The output link keeps 0.3 ns of hold beyond the forwarded edge
  (`set_output_delay -min -0.3`) and at least 1.0 ns of setup slack, with
  delay cells set one corner a session in the tree stage and topped up by
  the ECO.
- `scan_en` is a live input in `capture`, behind five delay cells at its pad.
- No buffer drives only antenna diodes, and `make antennas` fails on a diode
  without a gate. An ECO net split keeps each SRAM pin's diode with the pin.
- Metal3 is filled in tiles, like Metal2 and Metal4.
- The ECO makes a hold buffer once when several modes and corners ask for
  the same cell on the same loads. The first build of the new flow (run
  record "Release 1.1 first build", commit 7ef26f4) put five such copies in
  the `rx_data[0]` path; the input link's worst setup slack at the slow
  corner is now +2.511 ns (+0.836 ns in that build, +2.391 ns in 1.0).
- The slow corner's timing model no longer carries an unfilled `tx_clk`
  table of about 2e26 ns, which made the views read-back fail on that
  first build.
- The notes cite the grid current limits from the kit's "SG13G2 Process
  Specification", section 2.15, send integrators to each mode's view SDC
  with its bound count, and give the tester rule for `scan_en`.

One `make signoff THREADS=4` of commit 100480c, on a clean clone in an
empty build folder, ran to the end in 2 h 14 min and gave SIGNOFF PASS, 28
passed, with `--record`, and 9 of 9 own checks passed. Its placed, tree and
routed databases are byte for byte those of the first build; the ECO and
what follows it differ. `signoff run signoff/lielupe_sbe.toml --release`
then passed on the same build folder (run record "Release 1.1 build of
record").

Release 1.0 is the build of commit e6f91dd, rebuilt from 95d5395 (run
records "Build of record" and "Single-command build from an empty folder").
Both stay buildable from their commits.

## Using the repository

Test command: `make ci`

`make ci` runs two chains side by side, since they share no files. The
first runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the design and bench checks of release 1.3 on
its patched copy, the flow through placement with the spares and the scan
chains, the early sign-off of the placed database and the floorplan check
with its bad-input cases. The second runs the same for the D = 64
derivative on its own copy: lock, design and bench, the flow through
placement, the early run and the floorplan check with its bad-input cases.
Run by `.ci/run` on a clean clone of commit a453b20 with an empty HOME,
the first chain took 877 s (7 passed) and the second 553 s (6 passed),
about 15 minutes in all. Later commits change only the README, run record
21 and the review notes.

`make signoff` rebuilds every stage of release 1.2 from a clean checkout to
the GDS and the hand-off views, then runs its sign-off and own checks
(`scripts/signoff.sh`) while `make change` makes release 1.3 on its final
database, and then runs release 1.3's sign-off and own checks
(`DESIGN=lielupe_sbe_eco METAL_ONLY=1 scripts/signoff.sh`). It fails if
either does. On
commit b8fc02e, with `THREADS=4` and `SIGNOFF_JOBS=8` on 15 cores, it took
3 h 15 min from an empty build folder to the last own check (run record
"Release 1.3 build of record"). Every stage is rebuilt when the content of
its inputs changes; `build` may be a link to a folder outside the checkout.
Two runs on the final GDS are kept out of `make signoff` for their time: the
kit's extra DRC rules (`signoff run signoff/lielupe_sbe_extra_rules.toml
--only drc --out build/signoff_extra_rules`, 31 minutes with `-j 4`; add
`-D build=build/lielupe_sbe_eco` for release 1.3)
and `make strict_antenna` (17 minutes on the release 1.1 build of record).

`make signoff_d64` builds the derivative the same way in
`build/lielupe_sbe_d64/`. On commit ab71c09, with `THREADS=4` and
`SIGNOFF_JOBS=6` (`SIGNOFF_JOBS` from the environment), it took 4 h 10 min
from an empty build folder to the last own check, beside `make signoff` of
the same commit with the same settings, which took 3 h 10 min (run record
"Derivative build of record"). For its extra DRC rules use
`signoff/lielupe_sbe_d64_extra_rules.toml` (46 minutes with `-j 3`), and
give `make strict_antenna` the settings of `make d64_settings` (25
minutes).

| Target | Result in `build/lielupe_sbe/` |
|---|---|
| `synth`, `floorplan`, `pdn`, `gplace`, `spares`, `scan`, `place` | placed database with spare cells and scan chains |
| `cts` | clock trees, with hold repaired in each mode |
| `route`, `eco` | routed database, and its last setup repair |
| `finish` (`gds`) | `6_final.odb`, `.def`, `.v` and `6_final.gds` with seal ring and fill |
| `views` | GDS, LEF, netlist, SDC, and Liberty and SPEF at each corner, in `views/` |
| `signoff` | all of the above, the sign-off run and the own checks |
| `strict_antenna` | the stricter antenna deck's markers on the final GDS, in `reports/strict_antenna.rpt` |
| `base_digest` | digests of every cell's master, place and orientation in `6_final.odb` and of the GDS, in `reports/base_digest.rpt` |
| `eco_source`, `eco_synth` | release 1.3's patched copy of the sources and its synthesis, in `build/lielupe_sbe_eco/` |
| `eco_base_check` | the rebuilt release 1.2 base against `eco/base_digest.txt` |
| `change` | release 1.3 on the release 1.2 final database: base check, edit, routing, then `6_final.odb`, `6_final.gds`, timing of every mode and corner, the new paths' slack (`reports/change_paths.rpt`) and views, in `build/lielupe_sbe_eco/` |
| `change_layers` | the GDS layers that release 1.3 alters against release 1.2, in `build/lielupe_sbe_eco/reports/change_layers.rpt` (about ten minutes) |
| `d64_source`, `d64_synth` | the derivative's patched copy of the sources with its vectors at D = 64, and its synthesis, in `build/lielupe_sbe_d64/` |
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
| `tb/` | The self-checking top-level testbench (twelve runs) |
| `model/` | The reference model and the generator of the test vectors |
| `tests/cases/` | Test vectors and check inputs written by the project |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one for each stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `eco/` | Release 1.3: the RTL, model and testbench patches, the edit on the spares and its routing, the recorded base digests |
| `d64/` | Release 2.0: the derivative's RTL and testbench patches, applied after release 1.3's |
| `doc/` | Specification, interface, floorplan and power grid, clocks and routing, review, integration notes |
| `runs/` | The table of runs, a record of each, and the figures of the last recorded sign-off run (`signoff.csv`) |

## Own checks

Besides the sign-off command, the project keeps these checks of its own. Each
has been seen to fail on a bad input.

| Command | What it checks |
|---|---|
| `make check_floorplan`, `make check_floorplan_final` | The placed or final design against the floorplan targets: utilization, keep-outs, pin sides, macro orientation and gaps, channel widths, routing layers, scan chain balance, and the spare cells' share, inputs and reach |
| `make scan_shift_test` | A shift of 600 bits through each of the eight scan chains of the latest netlist (Verilator, cells from the kit's Liberty) |
| `make mbist_sim_test` | MBIST on all nine macros in the latest netlist, started and read over the ring, and one run per injected memory fault that must report it exactly |
| `make xcheck_test` | A four-state Icarus simulation of the final netlist in which no control output is unknown after reset (`scripts/xcheck/xcheck.sh` alone runs it on the RTL) |
| `make clock_tree_test` | Core clock insertion from the pad and skew over every register and SRAM clock pin of the routed tree, slow corner |
| `make grid_check_test` | Static drop and current density of every strap and via at 1.25 times the workload's power, from the sign-off run's files |
| `make antennas_test` | The antenna diode count (`make antennas`), which fails on a diode on a net without a gate |
| `make views_check_test` | The hand-off views read back, each mode's view SDC with its count of bounds |
| `make eco_base_check_test` | The base check of release 1.3 (`make eco_base_check`), which fails on a base with one cell moved by a site |
| `make change_paths_test` | The slack of release 1.3's paths through the used spares (`make change_paths` with `ECO=1` in the change's folder), which stops on release 1.2's database, where no spare is used |
| `make gds_digest_test` | The GDS digest with its dates masked (`make gds_digest`), to compare the GDS of two builds |
| `make strict_antenna_test` | The stricter antenna deck's run (`make strict_antenna`): markers counted on an inverter with a 400 um input strip, none on the bare inverter, a stop on a missing GDS |
| `python3 model/test_sbe_model.py` | The reference model against hand-worked cases |
