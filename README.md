# Horehound-LTM

Horehound-LTM is a local tone-mapping block that maps HDR video (16-bit linear RGB) to SDR video (12 bits per
component), taking and giving two pixels a clock on AXI4-Stream. It is one flat hard block on ASAP7 at 1.06 GHz,
with ten SRAM macros and AHB-Lite registers on a clock of their own.

![Routed and filled database of the closure rebuild, RTL 06d211e (run closure-06d211e-r3-route, made by make picture), supply nets hidden](runs/current_routed.png)

## Targets and results

The frozen design's figures come from the whole sign-off run `full-06d211e-r3` on the closure rebuild of RTL
06d211e (flow commit 0f5d054, filled without the post-route ECO), unless a row names another run. The previous
route's figures are in the status record and in the closure record under `runs/`. A rebuild on a new machine
(`closure-06d211e-r4`, flow commit 78b4563) repeated that route exactly, and its ECO did not complete either, so
no newer sign-off run exists. A run is a row of `runs/runs.csv` or a make target. Figures that involve an SRAM
path, the power and the drop rest on typical-only fakeram views, so they are estimates.

| Target | Specification | Frozen design | Run, commit | Kit-update ECO |
|---|---|---|---|---|
| Throughput | 2 pixels a cycle, frames up to 3840x2160 | 2.0 pixels a cycle | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Pixel latency | at most 14 cycles | 12 cycles | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Core clock, setup | 1.06 GHz at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty | WNS -46.0 ps on 12 SRAM write-data endpoints in mode func (the ECO's repair reached +0.4 ps, and +52.0 ps with a 50 ps margin on closure-06d211e-r4-eco, but its route did not complete) | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Core clock, hold | 0 or better at SS and FF, 8 ps uncertainty | -1.5 ps at FF on 10 of 29,652 endpoints | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| AHB-Lite clock | 400 MHz, asynchronous to the core, 75 ps uncertainty | constrained as specified, and its paths are in the setup and hold rows | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Scan shift mode | 100 MHz | timed at SS, TT and FF; setup passes, hold has the functional mode's -1.5 ps | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Port budgets | video 380 ps in and out, AHB-Lite 1.1 ns | applied as specified; port skew passes on every port register | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Clock slew | at most 60 ps at TT on register clock pins | passes; worst 16.6 ps at TT in `make clock-report` | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Outline | set at RTL freeze from 52% utilization | die 403.92 x 102.60 um (41,442.2 um2), cell area 14,200 um2 | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) (outline from freeze-d2800cb, d2800cb) | not run |
| Standard cells | about 50,000 estimated, at most 100,000 | 87,544 synthesized | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| SLVT share | at most 28% of cells | 21.45% synthesized | `make check-vt` on closure-06d211e-r3, flow 0f5d054 | not run |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 1.89% (at the GG macros) | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Power | reported on the workload | 81.7 mW at TT | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |
| Kit-update margin | at least +15 ps of setup at SS with M2 to M7 capacitance raised 12% | -76.4 ps with it, -46.0 ps without | `make kit-margin` on closure-06d211e-r3, flow 0f5d054 | not run |
| Banned cells | none after the ECO | does not apply | | not run |
| Unmoved from freeze | macros, pins and at least 90% of standard cells | does not apply | | not run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass; with the pending rows updated after the run, only slack (setup and hold) and rtl remain | full-06d211e-r3, flow 0f5d054 (RTL 06d211e) | not run |

## Closed and open

**Horehound-LTM is not signed off.** The closure rebuild's whole sign-off run (`full-06d211e-r3`) ended SIGNOFF
FAIL. Its routing, clock-slew, port-skew, port-buffer, slew and IR-drop misses of the first run are gone, and their
pending rows are removed. Setup and hold miss because the post-route ECO, whose repair met both, stopped in its
detailed route, and the route was filled without it. The ECO's route has now stopped on DRT-1231 five times over
two rebuilds, on pins of registers that it had not touched, and the next attempt is an ECO of flavor swaps in place
that needs no route. The kit-update ECO's scripts, sign-off configuration and hand-off target exist, and its repair
ran as a trial on an earlier route (`runs/kit_update_trial.rst`), but it has not been run on the closure rebuild, so
its column reads not run, and release 1.0 has not been made. The closure record in `runs/` holds every figure with its
run and commit.

These pass in `full-06d211e-r3`, or in the project's own checks on the same database:

- the bench (15 runs) on the RTL, with coverage and mutants
- gate-level simulation (22 runs) on the synthesized and final netlists
- equivalence, clock-domain crossings and structure
- routing with no marker, LVS, DRC on the 91 windows that the check draws, the power grid, static drop and power
- clock slew, port skew and every electrical limit
- constraints, exceptions and the outline
- the scan shift through all eight chains, the floorplan and pin-order checks and the SLVT share

These are open, each with its figure and cause in `signoff/pending` or the closure record:

- setup at SS, -46.0 ps on 12 SRAM write-data endpoints, and hold at FF, -1.5 ps on 10 endpoints. The ECO stage
  repairs both (+0.4 and +3.1 ps) but its detailed route stops with DRT-1231 on a pin beside a new cell.
- the rtl check, on 16 registers that synthesis names after output ports or merges
- the kit-update margin (-76.4 ps of setup at SS with the raised capacitance, against at least +15 ps)
- gated clock branches: the engine's arrives 31 ps before the ungated registers at SS, against 30 ps asked
- mutant 21 is argued, not proved, to change no output, and control mutant 95 changes an output that no allowed
  check can see (testbench documentation, surviving mutants); mutant 23 is now proved equivalent by three proofs
  of the divider, whose 26 corner cases rest on a covering argument that no tool checks

## Build and test

The project needs these tools on the PATH, as this machine has them: `signoff` (the sign-off command, whose SIGNOFF
PASS alone counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT` with its
platform in `$FLOW_HOME/platforms/asap7`.

CI runs `bash .ci/run`, which runs `make ci`. That target runs the checks below in one parallel make, the
verification beside the flow, with coverage and mutants inside the bench's sign-off run. A clean clone took 16
minutes (run record "CI wall time").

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
| `make check-floorplan` | the floorplan and scan targets on the placed database, and the same script on a bad copy, which must fail |
| `make check-pin-order` | the pin order of every edge, and the same script with two pins swapped, which must fail |
| `make check-vt` | the SLVT share of the synthesized netlist |

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every stage from a clean checkout to GDS for the frozen design and its kit-update ECO, both sign-off runs with the release bars, the own checks and both hand-offs (not yet run as one target; its parts have run separately) |
| `make final gds` | clock tree, global route, detailed route, ECO, fill and GDS (`build/flow/final.odb`, `final.gds`) |
| `make handoff` | LEF, Liberty at three corners, netlists, SDC by mode and pin order, with the GDS, SPEF, timing and IR-drop reports of the database's sign-off run |
| `make kit-update`, `make kit-update-bad` | the revised kit under `build/kit_update`, and the same script on four broken copies of the platform, which must fail |
| `make kit-eco kit-eco-gds` | the kit-update ECO on the frozen final database, to GDS (`build/flow_kiteco`) |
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
