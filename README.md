# Horehound-LTM

Horehound-LTM is a local tone-mapping block that turns HDR video (16-bit linear RGB) into SDR video (12 bits per
component). It takes and gives two pixels a clock on AXI4-Stream. While a frame streams it gathers the mean log
luminance and mean gradient of every 64x64 tile; in the vertical blanking a gain engine builds three coarser levels,
forms a power-law contrast term for each through two programmable tables, upsamples and multiplies them into one gain
per tile and smooths the grid against the previous frame. The next frame is multiplied, pixel by pixel, by a bilinear
interpolation of that grid, 12 cycles after it enters. Registers sit behind an AHB-Lite slave on their own clock. The
block is one flat level for ASAP7 at 1.06 GHz with ten SRAM macros.

![Placed layout of the trial netlist](runs/placed_upright.png)

**Status: trial netlist, not signed off.** The design is placed on its floorplan and meets setup at the slow corner
with ideal clocks, but it has no clock tree, routing or GDS yet, and the whole sign-off run has not been made. RTL is
not frozen. What misses stands in the table below and in `signoff/pending`.

## Targets and measured results

Figures from the trial netlist. "Run" names a row of `runs/runs.csv` or a make target; the commit is the RTL (for
layout figures) or the tree (for bench figures) that gave the figure.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, `bench_pixels_per_cycle` | at least 2.0 | 2.0 | `make bench`, test=workload | 5b1c32a |
| latency, `bench_max_latency_cycles` | at most 14 | 12 on every beat | `make bench`, every streaming run | 5b1c32a |
| bench runs | pass, 12 runs and 40 s at most | 10 of 10 pass; the runs took 56 s together on a loaded machine, over the 40 s guide (signoff notes it) | `make bench` | 5b1c32a |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20 | `make mutants` | 5b1c32a |
| four-state simulation | no control output unknown after reset | pass | `make fourstate` | 5b1c32a |
| setup at SS, placed, ideal clocks, 5% OCV, 30 ps uncertainty | WNS of -47 ps or better at this stage | +4.9 ps, TNS 0 (+2.2 ps without the placer's buffers, trial-8ea331f) | e0a0f82-kept-buffers | 8ea331f |
| hold | at SS and FF after the clock tree, 8 ps uncertainty | not run; -66.0 ps at SS with ideal clocks before any hold repair | e0a0f82-kept-buffers | 8ea331f |
| global-route overflow | none | 0 on every layer (M6, the layer over the walls, about 15%) | e0a0f82-kept-buffers | 8ea331f |
| macro pin access | every pin | 1,148 access points on the ten macros, none missing | e0a0f82-kept-buffers | 8ea331f |
| SLVT share | at most 28% of cells | 18.2% after placement repair | e0a0f82-kept-buffers | 8ea331f |
| utilization | 52% sets the outline | 52.1% after repair (core 401.8 x 100.4 um) | e0a0f82-kept-buffers | 8ea331f |
| standard cells | 50,000 planned, corrected to 80,000 in the plan | 82,041 to 87,728 synthesized, 91,148 after placement repair | trial-8ea331f, e0a0f82-kept-buffers | 8ea331f |
| TABLE_DEPTH | 32 to 96, nearest 50,000 cells | 32 (73,624 cells at 64 in the first count) | `runs/unit_cells_depth64.txt` | 9a9d34c |
| scan | eight balanced chains | 8 chains of 1,787 or 1,788 flops, synchronizers left out | e0a0f82-kept-buffers | 8ea331f |
| static IR drop | 3% per rail | not run | | |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | not run: no clock tree, routing or GDS yet | | |
| kit-update ECO | zero banned cells, 90% unmoved, all targets met | not started | | |

The fakeram views are typical-only, so every timing figure that involves an SRAM path is an estimate.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, frame timing, memories, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, register map, and the outcome wherever requests meet.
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
| `make mutants` | signoff's mutant check |
| `make bench-uhd` | the bench's 3840x2160 frame pair, too long for the sign-off bench |
| `make fourstate` | the four-state Icarus simulation: no control output unknown after reset |
| `make ci-flow` | synthesis, floorplan, power grid, scan, global placement and the flow checks in every mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets on the placed database, and the same script seen to fail on a bad copy |
| `make check-vt` | the SLVT share of the synthesized netlist |
| `make place-report` | detailed placement, timing repair, timing at SS, global route, macro pin access and the layout picture |

Stages are saved under `build/` (a link to a cache folder, not committed) and rerun only when the content of their
inputs changes.
