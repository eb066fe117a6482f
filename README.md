# Horehound-LTM

Horehound-LTM is a local tone-mapping block that maps HDR video (16-bit linear RGB) to SDR video (12 bits per
component), taking and giving two pixels a clock on AXI4-Stream. It is one flat hard block on ASAP7 at 1.06 GHz,
with ten SRAM macros and AHB-Lite registers on a clock of their own.

![Routed and filled frozen database, RTL 532f9f5 (run closure-532f9f5, made by make picture), supply nets hidden](runs/current_routed.png)

![Routed and filled release 1.1 database, flow 612d1ed (run rec-612d1ed, made by make picture with BUILD_VARIANT=rec), supply nets hidden](runs/recovered_routed.png)

## Targets and results

The frozen-design and kit-update columns come from release 1.0.1, commit 0fe6b6d (`runs/release.rst`); the last
column is release 1.1 (`runs/recovery.rst`), described under Closed and open. `make signoff` in a clean clone of
0fe6b6d (run `release-0fe6b6d`) rebuilt the frozen design (RTL 532f9f5) and its kit-update ECO to GDS, signed off
each with `--release` (`release-0fe6b6d` and `release-0fe6b6d-eco`), ran every own check and wrote both hand-offs.
Its layout is release 1.0's (commit a0f117d) but for the supply grid beside TS0, where the final stage removes two
core-grid stacks (`runs/grid_stacks.rst`). The hold-fix cell counts come from release 1.0's build, as marked. A run is a row of `runs/runs.csv` or a make target of that run, and the records under `runs/` hold each
run's lines. Figures that involve an SRAM path, the power and the drop rest on typical-only fakeram views, so they
are estimates.

| Target | Specification | Frozen design | Kit-update ECO | Release 1.1 (recovery) |
|---|---|---|---|---|
| Throughput | 2 pixels a cycle, frames up to 3840x2160 | 2.0 pixels a cycle (release-0fe6b6d) | 2.0 pixels a cycle (release-0fe6b6d-eco) | 2.0 pixels a cycle (rec-612d1ed) |
| Pixel latency | at most 14 cycles | 12 cycles (release-0fe6b6d) | 12 cycles (release-0fe6b6d-eco) | 12 cycles (rec-612d1ed) |
| Core clock, setup | 1.06 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | +53.5 ps at SS in mode func, +518.6 ps in mode shift (release-0fe6b6d) | +19.2 ps at SS in mode func, +499.1 ps in mode shift (release-0fe6b6d-eco) | +30.6 ps at SS in mode func, +485.8 ps in mode shift (rec-612d1ed) |
| Core clock, hold | 0 or better at SS and FF, 8 ps uncertainty | +0.9 ps at FF in both modes, +3.5 ps at SS (release-0fe6b6d) | +3.6 ps at FF in both modes, +10.2 ps at SS (release-0fe6b6d-eco) | +0.1 ps at FF in both modes, +19.8 ps at SS (rec-612d1ed); own target +3 ps |
| AHB-Lite clock | 400 MHz, asynchronous to the core, 75 ps uncertainty | constrained as specified; its paths are in the setup and hold rows (release-0fe6b6d) | the same (release-0fe6b6d-eco) | the same (rec-612d1ed) |
| Scan shift mode | 100 MHz | timed at SS, TT and FF (rows above); all eight chains shift at gate level (`make scan-shift` in release-0fe6b6d) | timed at SS, TT and FF; all eight chains shift at gate level (`make scan-shift-eco` in release-0fe6b6d) | timed at SS, TT and FF; all eight chains shift at gate level (`make scan-shift` on rec-612d1ed) |
| Port budgets | video 380 ps in and out, AHB-Lite 1.1 ns | applied as specified; port skew passes on every port register (28.5 ps against 47.2 ps) (release-0fe6b6d) | applied as specified; port skew passes (31.8 ps) (release-0fe6b6d-eco) | applied as specified; port skew passes (38.4 ps against 47.2 ps) (rec-612d1ed) |
| Clock slew | at most 60 ps at TT on register clock pins | passes; worst 38.6 ps in sign-off's figure (release-0fe6b6d) and in `make clock-report` | passes; worst 37.9 ps (release-0fe6b6d-eco) | passes; worst 42.0 ps in sign-off's figure (rec-612d1ed) |
| Outline | set at RTL freeze from 52% utilization | die 403.92 x 102.60 um (41,442.2 um2), set at freeze (d2800cb) | unchanged, kept by the [frozen] check (release-0fe6b6d-eco) | unchanged: the hand-off's LEF and pin order equal release 1.0's byte for byte (`make rec-boundary` on rec-612d1ed) |
| Standard cells | about 50,000 estimated, at most 100,000 | 87,696 synthesized; 107,482 placed (release-0fe6b6d) | 87,696 synthesized (the frozen netlist); 107,628 placed (release-0fe6b6d-eco) | 88,152 synthesized; 97,303 placed, at most 98,000 (rec-612d1ed) |
| SLVT share | at most 28% of cells | 14.93% of the final netlist (full-532f9f5, release 1.0's build, whose cells the release keeps), 21.94% synthesized (`make check-vt`, `scripts/check_vt.py`, in release-0fe6b6d) | 14.94% of the final netlist (`make eco-targets` in release-0fe6b6d) | 16.21% of the final netlist (`make check-vt-final` on rec-612d1ed) |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 1.89% at the GG macros (release-0fe6b6d) | VDD 2.10%, VSS 1.89% (release-0fe6b6d-eco) | VDD 2.10%, VSS 1.89% (rec-612d1ed) |
| Power | reported on the workload | 81.6 mW at TT (release-0fe6b6d) | 82.1 mW at TT (release-0fe6b6d-eco) | 79.1 mW at TT; 23.2 mW outside the macros, at most 24.1 mW (26.2 mW in release 1.0); clock 8.4 mW, sequential 9.1 mW, combinational 5.7 mW (rec-612d1ed) |
| Kit-update margin | at least +15 ps of setup at SS with M2 to M7 capacitance raised 12% | +29.9 ps with it, +53.5 ps without (`make kit-margin` in release-0fe6b6d) | does not apply | does not apply: built on the revised kit, extracted with its rules |
| Banned cells | none after the ECO | 135 in the frozen design (134 AOI211/AOI221, 1 SLVT scan flop; `make kit-eco` in release-0fe6b6d) | 0 of 135 left (`make eco-targets` in release-0fe6b6d) | none used from synthesis on; 0 in the final DEF (`make banned-cells` on rec-612d1ed) |
| Unmoved from freeze | macros, pins and at least 90% of standard cells | does not apply | 10 of 10 macros, 291 of 291 pins, 99.88% of logic cells (`make eco-targets` in release-0fe6b6d) | does not apply: rebuilt from synthesis with the same floorplan, macros and pins |
| Hold-fix cells | own target: at most 8,500 | 18,658 (`make hold-buffers` on release 1.0's build) | 18,662 (the same) | 8,342 (`make hold-buffers` on rec-612d1ed) |
| Gated branches | own target: within 30 ps of the ungated registers at SS (R42) | -7.7 to +44.7 ps (`make clock-report` on release-0fe6b6d) | -6.4 to +49.0 ps (`make clock-report` on release 1.0's ECO database, run release-a0f117d-eco) | -14.7 to +62.3 ps (`make clock-report` on rec-612d1ed); missed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks pass (release-0fe6b6d) | SIGNOFF PASS with `--release`, 30 checks pass (release-0fe6b6d-eco) | SIGNOFF FAIL on the +3 ps hold goal alone, 27 checks pass; the goal is now in `signoff/pending` (rec-612d1ed) |

## Closed and open

**Release 1.0.1 is commit 0fe6b6d: the frozen design and its kit-update ECO, each signed off with the release
bars.** One `make signoff` in a clean clone of 0fe6b6d beside the working checkout (`release-0fe6b6d`, record
`runs/release.rst`) rebuilt the frozen design to GDS in 1 h 36 min and the ECO to GDS in 2 h 42 min from the start,
and its 22 checks each gave a pass line (4 h 19 min in all): SIGNOFF PASS with `--release` on the frozen design (29 checks,
`release-0fe6b6d`) and on the ECO (30 checks, `release-0fe6b6d-eco`), every own check, and both hand-offs, whose
GDS are these. Release 1.0.1 replaces release 1.0 (commit a0f117d), whose GDS broke M8.L.1 and V8.W.1 beside TS0
(`runs/grid_stacks.rst`): its final stage removes the two core-grid stacks that caused them, and the rest of the
layout is release 1.0's (setup, hold, power and drop repeat release 1.0's figures).

**The kit's deck read two thirds of each die; the own measures read M1 to M3 and M8 to M9 of the whole die.** Sign-off's
drc check reads 91 of the die's 451 windows of about 10 um in each draw. Besides the release's own draw, draws with
`--seed` 2 to 10 passed on both GDS (`runs/wire_gaps.rst`); together they read 300 of 451 windows of the
frozen die (66.5%) and 301 of the ECO's (66.7%). The other windows were not read by the deck. Over the whole die, `make wire-gaps`
judges every gap on M1, M2 and M3 by the kit's rule for its two edges' lengths, which the deck drops at short edges,
and `make grid-gaps` does so for M8, V8 and M9: both pass on both GDS. M2 and M3 have no gap under its rule; M1
breaks only the four classes that sign-off counts as stock (S.2, S.4, S.5, S.6), every one at a V1 pad over a cell
pin, as the flow's own `gcd` does. V1 to V7 and M4 to M7 were read by the deck alone, in those windows.

**Release 1.1 (configuration `horehound_rec`, commit 612d1ed) is not signed off: it misses one own target, hold at FF of at least +3 ps.** It is the same RTL (532f9f5) built
again from synthesis on the revised kit in `build/flow_rec` (`make rec`, record `runs/recovery.rst`, notes
"Release 1.1: area and power recovery" in `doc/`). Against release 1.0's kit-update database it has 97,303 placed
cells against 107,628, 8,342 hold cells against 18,662, 23.2 mW outside the macros against 26.2 mW (clock
8.4 mW against 10.9 mW), and setup +30.6 ps at SS against +19.2 ps. Its die, pins and pin order are release 1.0's
(the hand-off's LEF and pin-order files are equal byte for byte). The figures come from `signoff run
signoff/horehound_rec.toml --record` on the working build of commit 612d1ed (`rec-612d1ed`) and from the own
checks on that build. `make signoff-rec` from a clean clone was not run to the end: a clean clone of 5edd425 was
stopped before its detailed route, when that commit's post-route stage was found to fail, and there was no time left
for a clean clone of 612d1ed. That clone repeated the build byte for byte up to the tree, and its global-route
database held 73 fewer of about 101,800 components, so a clean clone will not give exactly these figures.
Every check of the sign-off command passes on it but the goal of +3 ps of hold at FF: hold reads +0.1 ps at FF (the
limit of 0 is met) on the input port path from `s_axis_tdata[49]` to `input_stage.beat_data[49]`, which sign-off
times from its own mean clock arrival and the flow's repairs from the SDC's, so neither the ECO's hold repair nor the
flavor swaps after it reached that path. The goal now stands in `signoff/pending`, so `--release` fails by design and
a run without it would end SIGNOFF OPEN; that run was not made. The own checks pass (scan shift, four-state,
floorplan, pin order, SLVT share, banned cells, hold cells) except the 30 ps limit on the gated branches, which stand
-14.7 to +62.3 ps from the ungated registers at SS (design review R42).
Release 1.1's GDS was made before the final stage removed the two grid stacks that broke M8.L.1 and V8.W.1 beside
TS0 (`runs/grid_stacks.rst`). Its grid script and floorplan are release 1.0's, so it is expected to hold the same two
faults; it was not rebuilt since, and neither `make grid-gaps` nor `make wire-gaps` has read it.

These pass in `release-0fe6b6d`, on both databases where they apply:

- the bench (15 runs) on the RTL, with coverage and mutants
- gate-level simulation (22 runs) on the synthesized and final netlists of both databases
- equivalence, the rtl check, clock-domain crossings and structure
- setup at SS and hold at FF in both modes
- routing with no marker, LVS, DRC on the windows that the check draws, the power grid, static drop and power
- clock slew, port skew and every electrical limit
- constraints, exceptions, the outline, and on the ECO the [frozen] ports, pins, pin order and outline
- the ECO's own targets: no banned instance, every macro and pin unmoved, 99.88% of logic cells unmoved
- the kit-update margin, the scan shift through all eight chains of both databases, the four-state and reset seed
  runs, the floorplan and pin-order checks and the SLVT share
- the whole-die measures of M1 to M3 (`make wire-gaps`, `make wire-gaps-eco`) and of M8, V8 and M9 (`make
  grid-gaps`, `make grid-gaps-eco`), each with its bad input failing

These are open, each with its figure and cause in the design review or the run records:

- gated clock branches: on the frozen design they stand from -7.7 to +44.7 ps from the ungated registers at SS,
  on the ECO from -6.4 to +49.0 ps, against 30 ps asked (design review R42); no sign-off limit is broken. The
  figure of 51.7 ps given before came from a clock report that had no extracted parasitics
- mutant 21 is argued, not proved, to change no output, and control mutant 95 changes an output that no allowed
  check can see (testbench documentation, surviving mutants); mutant 23 is proved equivalent by three proofs
  of the divider, whose 26 corner cases rest on a covering argument that no tool checks
- `make check-names` compares fan-in by structure, and failed once on a correct netlist (RTL 45f0690) where ABC
  shared a comparator (`runs/rtl_check_fix.rst`)
- the ECO's global route writes an empty congestion report (design review R53); the hold loop's weaknesses (R57)
  and the tree-stage estimates (R50) are noted, not acted on
- DRC: the deck has not read every window of either die (shares above). `make wire-gaps` judges a corner gap by
  the corner rule (S.6, 20 nm) alone, as the design rule manual names the tip rules for facing ends; under a
  reading in which the tip rule held corner to corner too, 569 M3 gaps of the frozen design (567 of the ECO),
  27.0 to 29.25 nm between the 18 nm ends of two wires on neighbouring tracks, and 5 M2 gaps of each, would break
  S.4 (31 nm) (`runs/wire_gaps.rst`)
- the sign-off command's mutants check once failed to start its own bench script ("Text file busy", in release
  1.0's run); it did not recur in `release-0fe6b6d`, and no pending row stands for it

## Build and test

The project needs these tools on the PATH, as this machine has them: `signoff` (the sign-off command, whose SIGNOFF
PASS alone counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT` with its
platform in `$FLOW_HOME/platforms/asap7`.

CI runs `bash .ci/run`, which runs `make ci`. That target runs the checks below in one parallel make, the
verification beside the flow, with coverage and mutants inside the bench's sign-off run. A clean clone took 12.5
to 15.5 minutes with nothing heavy beside it, and 21 to 27 minutes beside a route or a sign-off run (run record
"CI wall time"), on an earlier machine; on the release run's machine it took 8 to 10 minutes (commits a0f117d and
2f88e79, the second beside a sign-off run).

| Target | What it does |
|---|---|
| `make model-check` | regenerates the expected outputs from the reference model and compares them with the committed ones |
| `make bench` | `signoff run signoff/horehound.toml --only lock,design,bench` |
| `make coverage` | signoff's coverage check (90% of lines and branches) |
| `make mutants` | signoff's mutant check |
| `make bench-uhd` | the bench's 3840x2160 frame pair, too long for the sign-off bench |
| `make fourstate` | the four-state Icarus simulation in three power-up orders |
| `make ci-flow` | synthesis, floorplan, power grid, scan, global placement and the flow checks in every mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database, and the same script on three bad copies, each of which must fail on the rule that it breaks |
| `make check-pin-order` | the pin order of every edge, and the same script with two pins swapped, which must fail |
| `make check-vt` | the SLVT share of the synthesized netlist |

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every stage from a clean checkout to GDS for the frozen design and its kit-update ECO, both sign-off runs with the release bars, the own checks (the scan shift of both databases among them) and both hand-offs, one after another, with a verdict line for each in `build/signoff/full_verdicts.txt` (4 h 19 min from a clean clone in `release-0fe6b6d`, beside other runs; 50 min on a built tree in `release-a0f117d-2`) |
| `make final gds` | clock tree, global route, detailed route, the post-route ECO by flavor swaps, fill and GDS (`build/flow/final.odb`, `final.gds`) |
| `make handoff` | LEF, Liberty at three corners, netlists, SDC by mode and pin order, with the GDS, SPEF, timing and IR-drop reports of the database's sign-off run |
| `make kit-update`, `make kit-update-bad` | the revised kit under `build/kit_update`, and the same script on four broken copies of the platform, which must fail |
| `make kit-eco kit-eco-gds` | the kit-update ECO on the frozen final database (`build/flow_kiteco`), then its route timed again under the revised RC and repaired by flavor swaps, to GDS (`build/flow_kiteco/swap`) |
| `make kit-eco-signoff`, `make eco-targets`, `make handoff-eco` | the ECO's sign-off run, its own targets (with two bad copies that must fail) and its hand-off views |
| `make mutant-proofs` | equivalence proofs of the surviving mutants, and two edits that must come out different |
| `make scan-shift`, `make scan-shift-eco` | gate-level shift through every chain of the frozen final database, with two broken copies that must fail, and of the ECO's database |
| `make clock-report` | clock arrival and slew at every clock pin by group at SS, TT and FF, on the database's extraction or its sign-off SPEF (`CLOCK_REPORT_SPEF_DIR`), with two bad runs that must fail; `CLOCK_REPORT_OFFSET_LIMIT=30` also fails it when a gated branch stands over 30 ps from the ungated registers at SS |
| `make hold-buffers` | hold cells by endpoint class with their area, beside release 1.0's breakdown, and the same count on a database without hold cells, which must fail |
| `make hold-loss` | hold slack at FF on a global route against the extracted slack, endpoint by endpoint, with the loss by class |
| `make rec` | release 1.1: the same RTL from synthesis to GDS on the revised kit in `build/flow_rec` (`BUILD_VARIANT=rec`, settings in `flow/rec.mk`) |
| `make signoff-rec` | release 1.1 from a clean checkout to GDS, `signoff run signoff/horehound_rec.toml --release`, and its own checks (scan shift, four-state, floorplan, pin order, SLVT share of the final netlist, banned cells, hold cells against 8,500, clock report with the 30 ps branch limit, hand-off, and the boundary against release 1.0's LEF and pin order), with a verdict line for each in `build/signoff/rec_verdicts.txt` |
| `make kit-margin` | setup at SS and hold at FF with M2 to M7 capacitance raised 12% |
| `make grid-gaps`, `make grid-gaps-eco`, `make grid-gaps-bad` | M8, V8 and M9 over the whole GDS of the frozen design and of the ECO (`scripts/grid_gaps.py`): edges under 40 nm, V8 cut sizes, and every gap judged by the rule for its edges' lengths, corner to corner too, which the deck's windows and projection measures can miss; the bad run streams the grid as pdngen builds it, which must fail (`runs/grid_stacks.rst`) |
| `make wire-gaps`, `make wire-gaps-eco`, `make wire-gaps-bad` | M1, M2 and M3 over the whole GDS of the frozen design and of the ECO (`scripts/wire_gaps.py`): every gap under 36 nm with the Euclidean metric, judged by the kit's rule for its two edges' lengths where they face each other and by the corner rule where they meet corner to corner, which the deck drops at short edges; the four M1 classes that sign-off counts as stock are counted without failing; the bad run draws six faults into a copy of the frozen GDS and must fail on each (`runs/wire_gaps.rst`) |
| `make core-reset-seeds`, `make reset-overlap-seeds` | test=core_reset and test=reset_overlap with seeds 1 to 16 |
| `make place-report` | timing at SS, global route, macro pin access and a picture of the placed design |
| `make picture` | the final database's picture at 0.45 um a pixel, as committed under `runs/` |

Stages are saved under `build/` (a link to a cache folder, not committed) and rerun only when the content of their
inputs changes.

## Documents

- Horehound-LTM plan (`doc/`): the specification, with its arithmetic, frame timing, memories, floorplan, clocking
  and budgets.
- Horehound-LTM interface (`doc/`): ports, register map, resets, and the outcome wherever requests meet.
- Horehound-LTM integration notes (`doc/`): outline, pins, clocks, supplies, the kit revision and the hand-off views
  of both databases.
- Release 1.1: area and power recovery (`doc/`): the reading of release 1.0, the changes and how they were judged.
- Design review (`doc/`): review findings and the runs that cover them.
- Status of the frozen design and one record for each run that decided something (`runs/`), with the table of runs
  in `runs/runs.csv` and the main figures of the last whole sign-off run in `runs/signoff.csv`.
