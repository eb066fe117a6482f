# Horehound-LTM

Horehound-LTM is a local tone-mapping block that turns HDR video (16-bit linear RGB) into SDR video (12 bits per
component). It takes and gives two pixels a clock on AXI4-Stream. While a frame streams it gathers the mean log
luminance and mean gradient of every 64x64 tile; in the vertical blanking a gain engine builds three coarser levels,
forms a power-law contrast term for each through two programmable tables, upsamples and multiplies them into one gain
per tile and smooths the grid against the previous frame. The next frame is multiplied, pixel by pixel, by a bilinear
interpolation of that grid, 12 cycles after it enters. Registers sit behind an AHB-Lite slave on their own clock. The
block is one flat level for ASAP7 at 1.06 GHz with ten SRAM macros.

![Frozen design, routed with violations left](runs/frozen_routed_first_pass.png)

**Status: RTL frozen, three fixes since, not yet routed to the end, not signed off.** RTL froze at commit d2800cb,
and its outline was set then (below). Three RTL changes have been made since, each for a failing test or review
(design review R28 and R29): at 2b8dfe7 a second core reset shortly after a first no longer makes a register access
at `hclk` edge 8 after the release get ERROR, and at 9992166 and 06d211e the bridge counts core-reset raises in Gray
code, so that an AHB reset can no longer answer one (a write had ended with ERROR although it was applied), and the
count leaves the unknown power-up state after a short core reset in four-state simulation.

The core power grid now reaches the rails through M5 and M6 straps every 5.4 um instead of via stacks under the M9
straps, which had closed 22% of the M3 tracks (`runs/power_grid_mesh.rst`). On it the frozen RTL with the R28 fix
(snapshot 8464910) routed globally with no overflow at -9.6 ps of setup and +6.0 ps of hold, and the detailed route
converged from 20,965 violations after its first pass to 1 in its seventh (about two hours at 12 threads). That
run was stopped before it wrote its database, because the sign-off workload had meanwhile failed on its netlist:
the scan order by clock arrival had fed three logic loads from wrong registers, and in a second case left a net
with a scan output's name that drove the port a second time in the written netlist (design review R35). Both are
fixed in the flow, which now stops if any logic load changes its source or a net takes a port's name. The earlier
layouts made with the scan order were not simulated.

The current RTL (06d211e) then routed globally with no overflow at +15.9 ps of setup and -1.0 ps of hold
(`current-06d211e-grt`). On that database, with the four nets renamed as the fixed flow does, sign-off's
structure, equiv and crossings checks pass and the workload passes. Its tree was built before the renaming fix,
and its detailed route was stopped after the first pass (21,334 violations, as on the earlier route). No routed database, GDS, post-route ECO or whole
sign-off run exists for the current flow. The only GDS so far is that of an earlier route (`freeze-d2800cb-drt1`,
no ECO).

On the current RTL (06d211e) the bench, the 3840x2160 pair, coverage, mutants, the four-state simulation in three
power-up orders, the core reset and the reset overlap over 16 seeds each, and the CI flow checks through placement
pass. Gate-level simulation beyond the workload at global route has not been run on it. What misses stands in the
table below, in `signoff/pending` and in `doc/design_review.rst` (R34 is open). The kit-update ECO has not been started.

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
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` | 06d211e |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20; the five survivors (3, 17, 21, 23 and control 95) are argued, not proved, to change no output, since each alters only state that is reloaded or rewritten before an output depends on it | `make mutants` | 06d211e |
| four-state simulation | no control output unknown after reset | pass in three power-up orders (both resets together, a 2-cycle core reset inside a 5-edge AHB reset, an AHB reset after the core reset); the second failed on 9992166 | `make fourstate` | 06d211e |
| core reset at every seed | an access at hclk edge 8 after `rst_n` rises completes | 16 of 16 seeds of test=core_reset pass; 9 of 16 failed on the frozen RTL (design review R28) | `make core-reset-seeds` | 06d211e |
| core reset meeting an AHB reset | an access at hclk edge 8 after the later release completes, an earlier one completes entirely or not at all | 16 of 16 seeds of test=reset_overlap pass; 10 of 16 failed on 2b8dfe7 with a write that ended with ERROR although it was applied (design review R29) | `make reset-overlap-seeds` | 06d211e |
| gate-level simulation | every bench run on the synthesized and final netlists, from random and all-ones starts | 22 of 22 passed on the globally routed netlist of freeze-d2800cb, made before the scan order by clock arrival. The workload failed on all 129 output lines of the netlist after the tree's repair in mesh-8464910-route and passed after the tree (design review R35, fixed in the flow, not yet rerun) | signoff gatesim on freeze-d2800cb; signoff power on stage copies of mesh-8464910-route | 95913a8, 8464910 |
| logic checks | size, structure, crossings, equiv, rtl | size, structure, crossings and equiv pass; rtl fails (686 of 13,075 registers unmatched before the renaming, 655 of 13,096 on the frozen netlist, see `signoff/pending`) | signoff on a copy of the globally routed database, four nets renamed | 06d211e |
| utilization | 52% sets the outline | outline from 52% at freeze, 401.76 x 100.44 um core | freeze-d2800cb | d2800cb |
| standard cells | 80,000 planned (50,000 in the requirements, corrected in the plan) | 87,480 synthesized | freeze-d2800cb | d2800cb |
| SLVT share | at most 28% of cells | 16.0% after placement repair | freeze-d2800cb | d2800cb |
| scan shift simulation | every chain shifts at gate level | 8 of 8 chains shift back after exactly their 1,787 or 1,788 cycles with their inversion, on the globally routed netlist (the final one does not exist yet) | `scripts/scan_shift.sh` on freeze-d2800cb after global route | d2800cb |
| floorplan, pins, scan, routing layers | as the plan states | `make check-floorplan` and `make check-pin-order` pass, and fail on their bad copies; 8 chains of 1,787 or 1,788 flops | freeze-d2800cb | d2800cb |
| scan order | chains stitched by location, hold met without excess buffers | ordered by clock arrival in 10 ps windows after the tree: 13,334 hold buffers and hold +5.8 ps, against 16,333 and -96.6 ps stitched by location alone | cts-scan-order | d2800cb |
| setup at SS, global route, propagated clocks, 5% OCV | WNS 0 or better at sign-off | +15.9 ps, TNS 0, worst on the table clock gates' enables (-9.6 ps in mesh-8464910-route, -58.8 ps on the grid of stacks in freeze-d2800cb-route2) | current-06d211e-grt | 06d211e |
| hold at SS and FF, global route | 0 or better at sign-off | -1.0 ps (before the post-route ECO) | current-06d211e-grt | 06d211e |
| global-route overflow | none | 0 on every layer, M2 and M3 at 37.9% and 33.5% of their capacity | current-06d211e-grt | 06d211e |
| clock tree, insertion and skew at SS, TT, FF | trunk along the strip, SRAMs on the register tree, gated branches balanced | clk arrival 471 to 620 ps at SS (branch means 485 to 589), 351 to 488 at TT (365 to 455), 287 to 416 at FF (300 to 380); hclk 89, 64 and 50 ps; SRAMs on their own buffers beside register leaves | `make clock-report` on freeze-d2800cb after global route | d2800cb |
| detailed route | no violation | 20,965 violations after the first pass, 2,341, 1,466, 66, 14, 14 and 1 after the next six (124 minutes at 12 threads, 35 GB); stopped in its last passes without a database because its netlist was wrong (R35). The route through the grid of stacks left 13,368 after three passes | mesh-8464910-route | 8464910 |
| antennas, fill, GDS | from the final database | no antenna violation (check_antennas); fillers of all three flavors; GDS streamed from that database (no ECO), fakeram cells empty | freeze-d2800cb-drt1 | d2800cb |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | not yet run whole; `make early` passes on the frozen placement | | |
| static IR drop | 3% per rail | not run by sign-off. Solved on a legal placement with power spread by cell area: 19.3 mV on VDD (2.8%) and 24.8 mV on VSS (3.5%), the latter at one rail beside TS0 that is worse in every grid (design review R34) | analyze_power_grid in the grid's review | c850d24 |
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
| `make fourstate` | the four-state Icarus simulation in three power-up orders: no control output unknown after reset |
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
| `make reset-overlap-seeds` | test=reset_overlap of the bench with seeds 1 to 16 |
| `make scan-shift` | gate-level shift through every chain of the final database, and two broken copies that must fail |
| `make clock-report` | clock arrival by branch at SS, TT and FF, one corner a session |
| `make kit-margin` | setup at SS and hold at FF with M2 to M7 capacitance raised 12% |
| `make handoff` | LEF, Liberty at three corners, netlists, SPEF, SDC by mode, pin order, GDS |
| `make place-report` | timing at SS, global route, macro pin access and the picture of the placed design |

Stages are saved under `build/` (a link to a cache folder, not committed) and rerun only when the content of their
inputs changes.
