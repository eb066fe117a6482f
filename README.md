# Horehound-LTM

Horehound-LTM is a local tone-mapping block that maps HDR video (16-bit linear RGB) to SDR video (12 bits per
component), taking and giving two pixels a clock on AXI4-Stream. It is one flat hard block on ASAP7 at 1.06 GHz,
with ten SRAM macros and AHB-Lite registers on a clock of their own.

![Routed and filled frozen database, RTL 532f9f5 (run closure-532f9f5, made by make picture), supply nets hidden](runs/current_routed.png)

## Targets and results

Both columns come from release 1.0, commit a0f117d (`runs/release.rst`). `make signoff` in a clean clone
(run `release-a0f117d`) rebuilt the frozen design (RTL 532f9f5, flow e451c83) and its kit-update ECO to GDS, signed
off each with `--release` and ran the own checks and hand-offs. Its ECO sign-off gave SIGNOFF PASS
(`release-a0f117d-eco`), and its frozen sign-off failed on a tool error in one check, so the same `make signoff`
ran again on the same build (`release-a0f117d-2`): it rebuilt nothing and passed every check. The rebuilt frozen
database is the one of run `closure-532f9f5` (`full-532f9f5`, SIGNOFF PASS): the same route, ECO swaps and GDS
size. A run is a row of `runs/runs.csv` or a make target of that run, and the records under `runs/` hold each
run's lines. Figures that involve an SRAM path, the power and the drop rest on typical-only fakeram views, so they
are estimates.

| Target | Specification | Frozen design | Kit-update ECO |
|---|---|---|---|
| Throughput | 2 pixels a cycle, frames up to 3840x2160 | 2.0 pixels a cycle (full-532f9f5, release-a0f117d-2) | 2.0 pixels a cycle (release-a0f117d-eco) |
| Pixel latency | at most 14 cycles | 12 cycles (full-532f9f5, release-a0f117d-2) | 12 cycles (release-a0f117d-eco) |
| Core clock, setup | 1.06 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | +53.5 ps at SS in mode func, +518.6 ps in mode shift (full-532f9f5, release-a0f117d-2) | +19.2 ps at SS in mode func, +499.1 ps in mode shift (release-a0f117d-eco) |
| Core clock, hold | 0 or better at SS and FF, 8 ps uncertainty | +0.9 ps at FF in both modes, +3.5 ps at SS (full-532f9f5, release-a0f117d-2) | +3.6 ps at FF in both modes, +10.2 ps at SS (release-a0f117d-eco) |
| AHB-Lite clock | 400 MHz, asynchronous to the core, 75 ps uncertainty | constrained as specified; its paths are in the setup and hold rows (release-a0f117d-2) | the same (release-a0f117d-eco) |
| Scan shift mode | 100 MHz | timed at SS, TT and FF (rows above); all eight chains shift at gate level (`make scan-shift` in release-a0f117d) | timed at SS, TT and FF; all eight chains shift at gate level (`make scan-shift-eco` in release-a0f117d) |
| Port budgets | video 380 ps in and out, AHB-Lite 1.1 ns | applied as specified; port skew passes on every port register (28.5 ps against 47.2 ps) (release-a0f117d-2) | applied as specified; port skew passes (31.8 ps) (release-a0f117d-eco) |
| Clock slew | at most 60 ps at TT on register clock pins | passes; worst 38.6 ps in sign-off's figure (release-a0f117d-2), 16.5 ps in `make clock-report` (full-532f9f5) | passes; worst 37.9 ps (release-a0f117d-eco) |
| Outline | set at RTL freeze from 52% utilization | die 403.92 x 102.60 um (41,442.2 um2), set at freeze (d2800cb) | unchanged, kept by the [frozen] check (release-a0f117d-eco) |
| Standard cells | about 50,000 estimated, at most 100,000 | 87,696 synthesized; 107,482 placed (release-a0f117d-2) | 87,696 synthesized (the frozen netlist); 107,628 placed (release-a0f117d-eco) |
| SLVT share | at most 28% of cells | 14.93% of the final netlist, 21.94% synthesized (`make check-vt`, `scripts/check_vt.py`; full-532f9f5) | 14.94% of the final netlist (`make eco-targets` in release-a0f117d) |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 1.89% at the GG macros (release-a0f117d-2) | VDD 2.10%, VSS 1.89% (release-a0f117d-eco) |
| Power | reported on the workload | 81.6 mW at TT (release-a0f117d-2) | 82.1 mW at TT (release-a0f117d-eco) |
| Kit-update margin | at least +15 ps of setup at SS with M2 to M7 capacitance raised 12% | +29.9 ps with it, +53.5 ps without (`make kit-margin` in release-a0f117d) | does not apply |
| Banned cells | none after the ECO | 135 in the frozen design (134 AOI211/AOI221, 1 SLVT scan flop; `make kit-eco` in release-a0f117d) | 0 of 135 left (`make eco-targets` in release-a0f117d) |
| Unmoved from freeze | macros, pins and at least 90% of standard cells | does not apply | 10 of 10 macros, 291 of 291 pins, 99.88% of logic cells (`make eco-targets` in release-a0f117d) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 28 checks pass (release-a0f117d-2 and release-a0f117d-rerun; full-532f9f5 without `--release`) | SIGNOFF PASS with `--release`, 29 checks pass (release-a0f117d-eco, and again in release-a0f117d-2) |

## Closed and open

**Both databases are signed off with the release bars, and release 1.0 is commit a0f117d.** One `make signoff`
in a clean clone (`release-a0f117d`) rebuilt the frozen design and its kit-update ECO to GDS in 2 h 31 min and
finished its checks after 3 h 30 min. Fifteen of its sixteen checks passed, the ECO's sign-off with SIGNOFF PASS
(`release-a0f117d-eco`). The frozen design's sign-off failed on its mutants check alone, which could not start one
bench run ("Text file busy" on a script that the sign-off command writes and runs); the same command run again on
the same build gave SIGNOFF PASS (`release-a0f117d-rerun`). A second `make signoff` on that build
(`release-a0f117d-2`, 50 min, no stage rebuilt) then passed all sixteen checks, with SIGNOFF PASS and `--release`
for both databases, and wrote both hand-offs from passing sign-off folders.

These pass in `release-a0f117d-2`, and in `release-a0f117d` but for the frozen sign-off's tool error:

- the bench (15 runs) on the RTL, with coverage and mutants
- gate-level simulation (22 runs) on the synthesized and final netlists of both databases
- equivalence, the rtl check, clock-domain crossings and structure
- setup at SS and hold at FF in both modes, on both databases
- routing with no marker, LVS, DRC on the windows that the check draws, the power grid, static drop and power
- clock slew, port skew and every electrical limit
- constraints, exceptions, the outline, and on the ECO the [frozen] ports, pins, pin order and outline
- the ECO's own targets: no banned instance, every macro and pin unmoved, 99.88% of logic cells unmoved
- the kit-update margin, the scan shift through all eight chains of both databases, the four-state and reset seed
  runs, the floorplan and pin-order checks and the SLVT share

These are open, each with its figure and cause in the design review or the run records:

- gated clock branches: the engine's arrives 51.7 ps before the ungated registers at SS, against 30 ps asked
  (design review R42); no sign-off limit is broken
- mutant 21 is argued, not proved, to change no output, and control mutant 95 changes an output that no allowed
  check can see (testbench documentation, surviving mutants); mutant 23 is proved equivalent by three proofs
  of the divider, whose 26 corner cases rest on a covering argument that no tool checks
- `make check-names` compares fan-in by structure, and failed once on a correct netlist (RTL 45f0690) where ABC
  shared a comparator (`runs/rtl_check_fix.rst`)
- the ECO's global route writes an empty congestion report (design review R53); the hold loop's weaknesses (R57)
  and the tree-stage estimates (R50) are noted, not acted on
- the release clone sat outside the workspace, so the sign-off runs there found no locked files to compare (lock
  not applicable); `signoff lock` passed in the working checkout at the same commit
- the sign-off command's mutants check once failed to start its own bench script ("Text file busy"); it passed in
  the rerun and in the second make, so no pending row stands for it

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
| `make signoff` | every stage from a clean checkout to GDS for the frozen design and its kit-update ECO, both sign-off runs with the release bars, the own checks (the scan shift of both databases among them) and both hand-offs, one after another, with a verdict line for each in `build/signoff/full_verdicts.txt` (3 h 30 min from a clean clone in `release-a0f117d`; 50 min on a built tree in `release-a0f117d-2`) |
| `make final gds` | clock tree, global route, detailed route, the post-route ECO by flavor swaps, fill and GDS (`build/flow/final.odb`, `final.gds`) |
| `make handoff` | LEF, Liberty at three corners, netlists, SDC by mode and pin order, with the GDS, SPEF, timing and IR-drop reports of the database's sign-off run |
| `make kit-update`, `make kit-update-bad` | the revised kit under `build/kit_update`, and the same script on four broken copies of the platform, which must fail |
| `make kit-eco kit-eco-gds` | the kit-update ECO on the frozen final database (`build/flow_kiteco`), then its route timed again under the revised RC and repaired by flavor swaps, to GDS (`build/flow_kiteco/swap`) |
| `make kit-eco-signoff`, `make eco-targets`, `make handoff-eco` | the ECO's sign-off run, its own targets (with two bad copies that must fail) and its hand-off views |
| `make mutant-proofs` | equivalence proofs of the surviving mutants, and two edits that must come out different |
| `make scan-shift`, `make scan-shift-eco` | gate-level shift through every chain of the frozen final database, with two broken copies that must fail, and of the ECO's database |
| `make clock-report` | clock arrival by branch at SS, TT and FF |
| `make kit-margin` | setup at SS and hold at FF with M2 to M7 capacitance raised 12% |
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
- Design review (`doc/`): review findings and the runs that cover them.
- Status of the frozen design and one record for each run that decided something (`runs/`), with the table of runs
  in `runs/runs.csv` and the main figures of the last whole sign-off run in `runs/signoff.csv`.
