# Horehound-LTM

Horehound-LTM is a local tone-mapping block that maps HDR video (16-bit linear RGB) to SDR video (12 bits per
component), taking and giving two pixels a clock on AXI4-Stream. It is one flat hard block on ASAP7 at 1.06 GHz,
with ten SRAM macros and AHB-Lite registers on a clock of their own.

![Routed and filled frozen database, RTL 532f9f5 (run closure-532f9f5, made by make picture), supply nets hidden](runs/current_routed.png)

## Targets and results

The frozen design's figures come from the whole sign-off run `full-532f9f5` (SIGNOFF PASS) on RTL 532f9f5: the
rebuild `closure-532f9f5` from synthesis to GDS with the flow of commit e451c83, including its post-route ECO by
flavor swaps, unless a row names another run. The kit-update ECO column still comes from the ECO of the earlier
frozen database of RTL 06d211e (`kit-eco-06d211e-swap`, flow commit 4fb6bfe, sign-off run `eco-06d211e-swap`), which
the rebuild replaces; the ECO on the rebuilt design is recorded in `runs/kit_eco.rst`. A run is a row of
`runs/runs.csv` or a make target, and the records under `runs/` hold each run's lines. Figures that involve an SRAM
path, the power and the drop rest on typical-only fakeram views, so they are estimates.

| Target | Specification | Frozen design | Run, commit | Kit-update ECO (of the RTL 06d211e design) |
|---|---|---|---|---|
| Throughput | 2 pixels a cycle, frames up to 3840x2160 | 2.0 pixels a cycle | full-532f9f5, flow e451c83 | 2.0 pixels a cycle (eco-06d211e-swap, flow 4fb6bfe) |
| Pixel latency | at most 14 cycles | 12 cycles | full-532f9f5, flow e451c83 | 12 cycles (eco-06d211e-swap, flow 4fb6bfe) |
| Core clock, setup | 1.06 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | +53.5 ps at SS in mode func, +518.6 ps in mode shift | full-532f9f5, flow e451c83 | +19.8 ps at SS in mode func, +532.5 ps in mode shift (eco-06d211e-swap, flow 4fb6bfe) |
| Core clock, hold | 0 or better at SS and FF, 8 ps uncertainty | +0.9 ps at FF in both modes, +3.5 ps at SS | full-532f9f5, flow e451c83 | +3.6 ps at FF in both modes, +22.2 ps at SS (eco-06d211e-swap, flow 4fb6bfe) |
| AHB-Lite clock | 400 MHz, asynchronous to the core, 75 ps uncertainty | constrained as specified; its paths are in the setup and hold rows | full-532f9f5, flow e451c83 | constrained as specified (eco-06d211e-swap, flow 4fb6bfe) |
| Scan shift mode | 100 MHz | timed at SS, TT and FF (rows above); all eight chains shift at gate level | full-532f9f5 and `make scan-shift` on its database, flow e451c83 | timed at SS, TT and FF; all eight chains shift at gate level (eco-06d211e-swap and `scripts/scan_shift.sh` on its database, flow 4fb6bfe) |
| Port budgets | video 380 ps in and out, AHB-Lite 1.1 ns | applied as specified; port skew passes on every port register (28.5 ps against 47.2 ps) | full-532f9f5, flow e451c83 | applied as specified; port skew passes (35.5 ps) (eco-06d211e-swap, flow 4fb6bfe) |
| Clock slew | at most 60 ps at TT on register clock pins | passes; worst 16.5 ps at TT in the clock report, 38.6 ps in sign-off's figure | `make clock-report` on full-532f9f5's database, flow e451c83 | passes; worst 29.9 ps in sign-off's figure (eco-06d211e-swap, flow 4fb6bfe) |
| Outline | set at RTL freeze from 52% utilization | die 403.92 x 102.60 um (41,442.2 um2) | full-532f9f5 (outline from freeze-d2800cb, d2800cb) | unchanged, kept by the [frozen] table (eco-06d211e-swap, flow 4fb6bfe) |
| Standard cells | about 50,000 estimated, at most 100,000 | 87,696 synthesized; 107,482 placed | full-532f9f5, flow e451c83 | 87,544 synthesized (the earlier frozen netlist); 107,692 placed (eco-06d211e-swap, flow 4fb6bfe, `make eco-targets`) |
| SLVT share | at most 28% of cells | 14.93% of the final netlist (21.94% synthesized) | `make check-vt` and `scripts/check_vt.py` on final.v, flow e451c83 | 14.50% of the final netlist (`make eco-targets`, eco-06d211e-swap, flow 4fb6bfe) |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 1.89% (at the GG macros) | full-532f9f5, flow e451c83 | VDD 2.10%, VSS 1.89% (eco-06d211e-swap, flow 4fb6bfe) |
| Power | reported on the workload | 81.6 mW at TT | full-532f9f5, flow e451c83 | 82.1 mW at TT (eco-06d211e-swap, flow 4fb6bfe) |
| Kit-update margin | at least +15 ps of setup at SS with M2 to M7 capacitance raised 12% | +29.9 ps with it, +53.5 ps without | `make kit-margin` on full-532f9f5's database, flow e451c83 | does not apply |
| Banned cells | none after the ECO | 135 in the frozen design (134 AOI211/AOI221, 1 SLVT scan flop) | `make kit-eco` repair stage on closure-532f9f5, flow e451c83 | 0 of 132 left (`make eco-targets`, eco-06d211e-swap, flow 4fb6bfe) |
| Unmoved from freeze | macros, pins and at least 90% of standard cells | does not apply | | 10 of 10 macros, 291 of 291 pins, 99.88% of logic cells (`make eco-targets`, eco-06d211e-swap, flow 4fb6bfe) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | full-532f9f5, flow e451c83 | SIGNOFF OPEN, 28 checks pass; rtl open on 16 registers of the RTL 06d211e netlist (eco-06d211e-swap-record, flow 4fb6bfe) |

## Closed and open

**The frozen design is signed off: SIGNOFF PASS in run `full-532f9f5`.** Two engine changes after freeze and a
rename in synthesis closed the rtl check's last 16 registers (`runs/rtl_check_fix.rst`), and the design was rebuilt
from synthesis with the same flow: setup +53.5 ps at SS, hold +0.9 ps at FF in both modes, every check passing.
The kit-update ECO has not yet been signed off on this design: its signed-off figures above are of the earlier
frozen database (RTL 06d211e), where it met every target with the rtl check open. Release 1.0 has not been made:
`make signoff` has not run from a clean checkout as one target, and no `--release` run has been made.

These pass in `full-532f9f5`, or in the project's own checks on the same database:

- the bench (15 runs) on the RTL, with coverage and mutants
- gate-level simulation (22 runs) on the synthesized and final netlists
- equivalence, the rtl check, clock-domain crossings and structure
- setup at SS and hold at FF in both modes
- routing with no marker, LVS, DRC on the windows that the check draws, the power grid, static drop and power
- clock slew, port skew and every electrical limit
- constraints, exceptions and the outline
- the kit-update margin, the scan shift through all eight chains, the floorplan and pin-order checks and the SLVT
  share

These are open, each with its figure and cause in `signoff/pending`, the closure record or the design review:

- the kit-update ECO on the rebuilt frozen design, with its sign-off run (the ECO's pending rtl row): its repair
  replaced all 135 banned instances, and an incremental route stopped after 1 h 19 min with DRT-1231 on two pins
  that the ECO had not touched (`runs/kit_eco.rst`)
- release 1.0: one `make signoff` from a clean checkout, with `--release` on both configurations. The first attempt
  (commit 4c608ed) rebuilt the frozen design to GDS in 1 h 12 min and stopped on a Makefile prerequisite, since
  fixed; its sign-off runs have not been made (`runs/release.rst`)
- gated clock branches: the engine's arrives 51.7 ps before the ungated registers at SS, against 30 ps asked
  (design review R42); no sign-off limit is broken
- mutant 21 is argued, not proved, to change no output, and control mutant 95 changes an output that no allowed
  check can see (testbench documentation, surviving mutants); mutant 23 is proved equivalent by three proofs
  of the divider, whose 26 corner cases rest on a covering argument that no tool checks
- `make check-names` compares fan-in by structure, and failed once on a correct netlist (RTL 45f0690) where ABC
  shared a comparator (`runs/rtl_check_fix.rst`)

## Build and test

The project needs these tools on the PATH, as this machine has them: `signoff` (the sign-off command, whose SIGNOFF
PASS alone counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT` with its
platform in `$FLOW_HOME/platforms/asap7`.

CI runs `bash .ci/run`, which runs `make ci`. That target runs the checks below in one parallel make, the
verification beside the flow, with coverage and mutants inside the bench's sign-off run. A clean clone took 12.5
to 15.5 minutes with nothing heavy beside it, and 21 to 27 minutes beside a route or a sign-off run (run record
"CI wall time").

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
| `make signoff` | every stage from a clean checkout to GDS for the frozen design and its kit-update ECO, both sign-off runs with the release bars, the own checks and both hand-offs (not yet run as one target; its parts have run separately) |
| `make final gds` | clock tree, global route, detailed route, the post-route ECO by flavor swaps, fill and GDS (`build/flow/final.odb`, `final.gds`) |
| `make handoff` | LEF, Liberty at three corners, netlists, SDC by mode and pin order, with the GDS, SPEF, timing and IR-drop reports of the database's sign-off run |
| `make kit-update`, `make kit-update-bad` | the revised kit under `build/kit_update`, and the same script on four broken copies of the platform, which must fail |
| `make kit-eco kit-eco-gds` | the kit-update ECO on the frozen final database (`build/flow_kiteco`), then its route timed again under the revised RC and repaired by flavor swaps, to GDS (`build/flow_kiteco/swap`) |
| `make kit-eco-signoff`, `make eco-targets`, `make handoff-eco` | the ECO's sign-off run, its own targets (with two bad copies that must fail) and its hand-off views |
| `make mutant-proofs` | equivalence proofs of the surviving mutants, and two edits that must come out different |
| `make scan-shift` | gate-level shift through every chain of the final database, and two broken copies that must fail |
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
