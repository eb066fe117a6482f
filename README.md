# Horehound-LTM

Horehound-LTM is a local tone-mapping block that turns HDR video (16-bit linear RGB) into SDR video (12 bits per
component). It takes and gives two pixels a clock on AXI4-Stream. While a frame streams it gathers the mean log
luminance and mean gradient of every 64x64 tile; in the vertical blanking a gain engine builds three coarser levels,
forms a power-law contrast term for each through two programmable tables, upsamples and multiplies them into one gain
per tile and smooths the grid against the previous frame. The next frame is multiplied, pixel by pixel, by a bilinear
interpolation of that grid, 12 cycles after it enters. Registers sit behind an AHB-Lite slave on their own clock. The
block is one flat level for ASAP7 at 1.06 GHz with ten SRAM macros, so flat timing across a hierarchy does not
apply.

![Current RTL, routed and filled, supply nets hidden](runs/current_routed.png)

**Status: RTL frozen, three fixes since, routed to GDS, not signed off.** RTL froze at commit d2800cb, and its
outline was set then (below). Three RTL changes have been made since, each for a failing test or review (design
review R28 and R29): at 2b8dfe7 a second core reset shortly after a first no longer makes a register access at
`hclk` edge 8 after the release get ERROR, and at 9992166 and 06d211e the bridge counts core-reset raises in Gray
code, so that an AHB reset can no longer answer one, and the count leaves the unknown power-up state after a short
core reset in four-state simulation.

The current RTL (06d211e) has been routed in detail, filled and streamed to GDS with the flow of commit 92372f6
(run `current-06d211e-route`, `runs/route_06d211e.rst`). The router converged from 21,056 violations to one, which
the floorplan causes: TA0 stands directly on TA1, so its lowest pin lies within the M4 spacing of TA1's obstruction
(design review R36). The whole sign-off run in both modes on that database (`full-06d211e-noeco`) ended SIGNOFF
FAIL. 22 checks pass, among them the bench on the final netlist, equiv, crossings, lvs, drc, grid and power, and
setup passes with +48.4 ps at SS. Hold misses by 5.2 ps at FF on 18 endpoints, 12 pins miss the slew limit by up
to 8 ps, one scan output has no buffer, the clock slew at TT reaches 191.7 ps against 60 on 260 leaf pins, two scan
head registers miss the port skew, the static drop reads 3.2% and 3.3% at the TA macros, and the rtl check still
pairs registers by names that synthesis spells differently. Each miss stands in `signoff/pending` with its cause.
The ECO stage that would repair hold and slew did not complete: its detailed route worked over every net again and
ran out of memory beside the sign-off run, and a trial with an incremental global route was stopped after
its 31-minute first pass. The GDS is therefore that of the detailed route, without an ECO.

The project's own checks ran on the same database: the scan shift through all eight chains, the clock report at
SS, TT and FF, the kit-update margin and the hand-off views. The kit-update ECO has not been started.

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
| gate-level simulation | every bench run on the synthesized and final netlists, from random and all-ones starts | 22 of 22 pass on the routed, filled netlist | full-06d211e-noeco | 06d211e |
| logic checks | size, structure, crossings, equiv, rtl | size, structure, crossings and equiv pass; rtl fails on 656 of 13,102 registers and 20 SRAM inputs, which it pairs by names that synthesis spells differently (`signoff/pending`) | full-06d211e-noeco | 06d211e |
| utilization | 52% sets the outline | outline from 52% at freeze, 401.76 x 100.44 um core; 56% after routing (22,482 um2 with the macros) | freeze-d2800cb; current-06d211e-route | d2800cb; 06d211e |
| standard cells | 80,000 planned (50,000 in the requirements, corrected in the plan) | 87,480 synthesized | freeze-d2800cb | d2800cb |
| SLVT share | at most 28% of cells | 19.1% of the synthesized cells (`make check-vt`); 13.3% of the 101,882 cells of the routed netlist, fillers and taps left out | `make check-vt`; current-06d211e-route | 06d211e |
| scan shift simulation | every chain shifts at gate level | 8 of 8 chains of 1,788 flops shift back after exactly 1,788 cycles on the routed, filled database; the copies with two chains swapped and with one scan enable tied low both fail | `make scan-shift` on current-06d211e-route | 06d211e |
| floorplan, pins, scan, routing layers | as the plan states | `make check-floorplan` and `make check-pin-order` pass, and fail on their bad copies; 8 chains of 1,788 flops | current-06d211e-grt2 | 06d211e |
| scan order | chains stitched by location, hold met without excess buffers | ordered by clock arrival in 10 ps windows after the tree: 13,334 hold buffers and hold +5.8 ps, against 16,333 and -96.6 ps stitched by location alone | cts-scan-order | d2800cb |
| setup at SS, propagated clocks, extracted, 5% OCV | WNS 0 or better | +48.4 ps at SS, TNS 0, in both modes (+1.7 ps at global route, worst on the table clock gates' enables) | full-06d211e-noeco; current-06d211e-grt2 | 06d211e |
| hold at SS and FF, extracted | 0 or better | -5.2 ps at FF, 18 of 29,652 endpoints, 23.6 ps in all, without an ECO (+7.0 ps at global route) | full-06d211e-noeco; current-06d211e-grt2 | 06d211e |
| global-route overflow | none | 0 on every layer | current-06d211e-grt2 | 06d211e |
| clock tree, insertion and skew at SS, TT, FF | trunk along the strip, SRAMs on the register tree, gated branches balanced | clk at SS: ungated registers 342.6 to 355.4 ps, SRAMs 353.7 to 360.5, `registers.active_gate` 343.7 to 345.7, `engine.engine_gate` 277.2 to 294.0 (65 ps before the rest); TT 256.2 to 265.4 for the registers (engine 203.3 to 215.3); FF 207.4 to 214.7 (engine 162.5 to 172.0); hclk 62.5 to 64.9, 45.4 to 47.2 and 35.9 to 37.3. Sign-off: clock slew at TT 191.7 ps against 60 on 260 leaf pins (design review R38), port skew 93.8 ps against 47.2 on two scan head registers | `make clock-report` on current-06d211e-route; full-06d211e-noeco | 06d211e |
| detailed route | no violation | 21,056 violations after the first pass, then 2,346, 1,502, 56, 7, 7, and 1 from the seventh pass to the twentieth (1 h 55 min at 12 threads, 35.4 GB). The one left is TA0's lowest pin against TA1's obstruction (design review R36) | current-06d211e-route | 06d211e |
| antennas, fill, GDS | from the final database | no antenna violation after the route; fillers of all three flavors; GDS streamed from the filled route without an ECO, fakeram cells empty | current-06d211e-route | 06d211e |
| sign-off in both modes at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, ir, slack, clocks and electrical fail, rtl is open, every miss in `signoff/pending` | full-06d211e-noeco | 06d211e |
| slew, capacitance, fanout, port buffers | no violation | 2 pins at SS and 10 scan-enable pins at FF over 320 ps (worst 327.8 ps); `scan_out[0]` shares its net with logic (design review R37) | full-06d211e-noeco | 06d211e |
| power, workload activity | reported | 80.1 mW | full-06d211e-noeco | 06d211e |
| static IR drop | 3% per rail | 3.20% on VDD and 3.33% on VSS, at the node of TA0 and TA1 (1 mW each); the standard cells' worst is 1.0%, and the rail of design review R34 reads 0.1 mV | full-06d211e-noeco | 06d211e |
| kit-update margin, setup at SS | margin kept at freeze | 32.5 ps lost: setup at SS +48.4 ps with the platform's rules and +15.9 ps with M2 to M7 capacitance raised 12%, both on extraction of the routed database; hold at FF -5.2 and -4.9 ps | `make kit-margin` on current-06d211e-route | 06d211e |
| kit-update ECO | zero banned cells, 90% unmoved, all targets met | not started | | |

The fakeram views are typical-only, so every timing figure that involves an SRAM path is an estimate.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, frame timing, memories, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, register map, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: the outline, pins, clocks, supplies and hand-off views for the chip team.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the table of runs (`runs/runs.csv`) and a short record of each run that decided something.
- `runs/signoff.csv`: the main figures of the last whole sign-off run, written by `signoff run` with `--record`.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and every own check below (not yet run as one target; its parts have run separately) |
| `make picture` | the final database's picture at 0.45 um a pixel, as committed under `runs/` |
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
