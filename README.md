# Horehound-LTM

Horehound-LTM is a local tone-mapping block that turns HDR video (16-bit linear RGB) into SDR video (12 bits per
component). It takes and gives two pixels a clock on AXI4-Stream. While a frame streams it gathers the mean log
luminance and mean gradient of every 64x64 tile; in the vertical blanking a gain engine builds three coarser levels,
forms a power-law contrast term for each through two programmable tables, upsamples and multiplies them into one gain
per tile and smooths the grid against the previous frame. The next frame is multiplied, pixel by pixel, by a bilinear
interpolation of that grid, 12 cycles after it enters. Registers sit behind an AHB-Lite slave on their own clock. The
block is one flat level for ASAP7 at 1.06 GHz with ten SRAM macros.

![Frozen design, routed with violations left](runs/frozen_routed_first_pass.png)

**Status: RTL frozen, one fix since, routed with violations left, not signed off.** RTL froze at commit d2800cb,
and its outline was set then (below). One RTL change has been made since, at 2b8dfe7, for a failing test (design
review R28): a second core reset shortly after a first one no longer makes a register access at `hclk` edge 8
after the release get ERROR. The layout figures below are all of the frozen RTL without that fix.

The frozen design was rebuilt with the scan chains ordered by clock arrival after the tree (13,334 hold buffers
in place of 16,333, hold met after the tree) and with higher global-route adjustments on M2 and M3 (run
`freeze-d2800cb-route2`). It routed globally with no overflow, at -58.8 ps of setup and -46.0 ps of hold on
global-route parasitics. Its detailed route left 42,804 violations after the first pass, 13,968 after the
second and 13,368 after the third, three quarters of them shorts on M3 that the router did not reduce, and was
stopped as not converging. Nearly all of those shorts are signal wires through the power grid's 1.2 um via stacks
under the M9 straps, which the next route must narrow (`runs/detailed_route_second.rst`). No database of it was filled, and no post-route ECO, GDS or whole sign-off run was
made on it. The only GDS so far is that of the earlier route
(`freeze-d2800cb-drt1`, no ECO). On the current RTL the bench, the 3840x2160 pair, coverage, mutants, the
four-state simulation, the core reset over 16 seeds and the CI flow checks through placement pass; gate-level
simulation has not been run on it. What misses stands in the
table below, in `signoff/pending` and in `doc/design_review.rst` (R29 is open). The kit-update ECO has not been
started.

From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Outline at RTL freeze

The outline comes from the frozen netlist at 52% utilization with a 4:1 core (`doc/plan.rst`, Floorplan): 12,283 um2
of standard cells counted with their scan flops, plus 8,602 um2 of macros, over 0.52, gives a core of 401.76 x 100.44 um
(372 rows). With the 1.08 um margin the die is 403.92 x 102.60 um.

| quantity | value |
|---|---|
| `die_area_um2` | 41,442.2 |
| core | 401.76 x 100.44 um |
| RTL freeze | commit d2800cb |

## Targets and measured results

"Run" names a row of `runs/runs.csv` or a make target; the commit is the RTL (for layout figures) or the tree (for
bench figures) that gave the figure.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 2.0 | 2.0 | `make bench`, test=workload | 84085bd |
| latency, `bench_max_latency_cycles` | at most 14 | 12 on every beat | `make bench`, every streaming run | 84085bd |
| bench runs | pass, 12 runs and 40 s at most | 11 of 11 pass; 26.6 and 31.7 s together at load 4 and 14 on a shared machine; side by side at load 12 to 14, 34 to 36 s against 40 to 43 s for the bench before | `make bench` | 74cf941 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` | 2b8dfe7 |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20; the five survivors (3, 17, 21, 23 and control 95) are argued, not proved, to change no output, since each alters only state that is reloaded or rewritten before an output depends on it | `make mutants` | 2b8dfe7 |
| four-state simulation | no control output unknown after reset | pass | `make fourstate` | 2b8dfe7 |
| core reset at every seed | an access at hclk edge 8 after `rst_n` rises completes | 16 of 16 seeds of test=core_reset pass; 9 of 16 failed on the frozen RTL (design review R28) | `make core-reset-seeds` | 2b8dfe7 |
| gate-level simulation | every bench run on the synthesized and final netlists, from random and all-ones starts | 22 of 22 pass, with the globally routed netlist standing in for the final one | signoff gatesim on freeze-d2800cb | 95913a8 |
| logic checks | size, structure, crossings, equiv, rtl | size, structure, crossings and equiv pass; rtl fails (655 of 13,096 registers unmatched, see `signoff/pending`) | signoff on the globally routed netlist | d2800cb |
| utilization | 52% sets the outline | outline from 52% at freeze, 401.76 x 100.44 um core | freeze-d2800cb | d2800cb |
| standard cells | 80,000 planned (50,000 in the requirements, corrected in the plan) | 87,480 synthesized | freeze-d2800cb | d2800cb |
| SLVT share | at most 28% of cells | 16.0% after placement repair | freeze-d2800cb | d2800cb |
| scan shift simulation | every chain shifts at gate level | 8 of 8 chains shift back after exactly their 1,787 or 1,788 cycles with their inversion, on the globally routed netlist (the final one does not exist yet) | `scripts/scan_shift.sh` on freeze-d2800cb after global route | d2800cb |
| floorplan, pins, scan, routing layers | as the plan states | `make check-floorplan` and `make check-pin-order` pass, and fail on their bad copies; 8 chains of 1,787 or 1,788 flops | freeze-d2800cb | d2800cb |
| scan order | chains stitched by location, hold met without excess buffers | ordered by clock arrival in 10 ps windows after the tree: 13,334 hold buffers and hold +5.8 ps, against 16,333 and -96.6 ps stitched by location alone | cts-scan-order | d2800cb |
| setup at SS, global route, propagated clocks, 5% OCV | WNS 0 or better at sign-off | -58.8 ps, TNS -654.0 ps, worst on the table clock gates' enables (-14.0 and -29.5 ps in freeze-d2800cb, with lower adjustments) | freeze-d2800cb-route2 | d2800cb |
| hold at SS and FF, global route | 0 or better at sign-off | -46.0 ps (before the post-route ECO) | freeze-d2800cb-route2 | d2800cb |
| global-route overflow | none | 0 on every layer, M2 and M3 at 40% of their capacity with adjustments of 0.5 and 0.4 | freeze-d2800cb-route2 | d2800cb |
| clock tree, insertion and skew at SS, TT, FF | trunk along the strip, SRAMs on the register tree, gated branches balanced | clk arrival 471 to 620 ps at SS (branch means 485 to 589), 351 to 488 at TT (365 to 455), 287 to 416 at FF (300 to 380); hclk 89, 64 and 50 ps; SRAMs on their own buffers beside register leaves | `make clock-report` on freeze-d2800cb after global route | d2800cb |
| detailed route | no violation | 42,804 violations after the first pass (38 min), 13,968 after the second (48 min) and 13,368 after the third (36 min), 9,820 of them shorts on M3; stopped as not converging; 12 threads, 39 GB (earlier route: 48,499 and 16,552) | freeze-d2800cb-route2 | d2800cb |
| antennas, fill, GDS | from the final database | no antenna violation (check_antennas); fillers of all three flavors; GDS streamed from that database (no ECO), fakeram cells empty | freeze-d2800cb-drt1 | d2800cb |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | not yet run whole; `make early` passes on the frozen placement | | |
| static IR drop | 3% per rail | not run | | |
| kit-update margin, setup at SS | margin kept at freeze | 40 ps lost: setup -14.0 to -54.2 ps at SS, hold at FF -46.7 to -54.3 ps, on global-route estimates, not extraction | `make kit-margin` on freeze-d2800cb after global route | d2800cb |
| kit-update ECO | zero banned cells, 90% unmoved, all targets met | not started | | |

The fakeram views are typical-only, so every timing figure that involves an SRAM path is an estimate.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, frame timing, memories, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, register map, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: the outline, pins, clocks, supplies and hand-off views for the chip team.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the table of runs (`runs/runs.csv`) and a short record of each run that decided something.

## Tools

The project needs these tools on the PATH, as this machine has them: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 kit in `$PDK_ROOT` with its platform in
`$FLOW_HOME/platforms/asap7`.

## Running

The test command is `bash .ci/run`, which runs `make ci`:

| target | what it does |
|---|---|
| `make model-check` | regenerates the expected outputs from the reference model and compares them with the committed ones |
| `make bench` | `signoff run signoff/horehound.toml --only lock,design,bench` |
| `make coverage` | signoff's coverage check (90% of lines and branches) |
| `make mutants` | signoff's mutant check |
| `make bench-uhd` | the bench's 3840x2160 frame pair, too long for the sign-off bench |
| `make fourstate` | the four-state Icarus simulation: no control output unknown after reset |
| `make ci-flow` | synthesis, floorplan, power grid, scan, global placement and the flow checks in every mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database, and the same script seen to fail on a bad copy |
| `make check-pin-order` | the pin order of every edge, and the same script seen to fail with two pins swapped |
| `make check-vt` | the SLVT share of the synthesized netlist |

Outside CI:

| target | what it does |
|---|---|
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and every own check below (not yet run to its end) |
| `make final gds` | clock tree, global route, detailed route, ECO, fill and GDS (`build/flow/final.odb`, `final.gds`) |
| `make core-reset-seeds` | test=core_reset of the bench with seeds 1 to 16 |
| `make scan-shift` | gate-level shift through every chain of the final database, and two broken copies that must fail |
| `make clock-report` | clock arrival by branch at SS, TT and FF, one corner a session |
| `make kit-margin` | setup at SS and hold at FF with M2 to M7 capacitance raised 12% |
| `make handoff` | LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin order, GDS |
| `make place-report` | timing at SS, global route, macro pin access and the picture of the placed design |

Stages are saved under `build/` (a link to a cache folder, not committed) and rerun only when the content of their
inputs changes.
