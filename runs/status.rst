===========================
Status of the frozen design
===========================

Horehound-LTM is routed to GDS and is not signed off. The RTL froze at commit d2800cb, and the outline was set from
the frozen netlist. Three RTL changes have been made since, each for a failing test or a review finding. The current
RTL (commit 06d211e) has been routed in detail, filled and streamed to GDS, without an ECO, and its first whole
sign-off run (``full-06d211e-noeco``) ended SIGNOFF FAIL with 22 checks passing. Every miss stands in
``signoff/pending`` with its cause. The kit-update ECO has not been run.

From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

In the tables below, a run is a row of ``runs/runs.csv`` or a make target. The commit is the RTL that gave a layout
figure, or the tree that gave a bench figure.

RTL since the freeze
====================

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Commit
     - Change
     - Reason
   * - 2b8dfe7
     - A second core reset shortly after a first no longer makes a register access at ``hclk`` edge 8 after the
       release get ERROR.
     - Design review R28
   * - 9992166
     - The bridge counts core-reset raises in Gray code, so an AHB reset can no longer answer one.
     - Design review R29
   * - 06d211e
     - The raise count leaves its unknown power-up state after a short core reset in four-state simulation.
     - Design review R29

Outline at RTL freeze
=====================

The outline comes from the frozen netlist at 52% utilization with a 4:1 core, as derived in the Horehound-LTM plan
(section Floorplan). The 12,283 um2 of standard cells, counted with their scan flops, and the 8,602 um2 of macros,
divided by 0.52, give a core of 401.76 x 100.44 um (372 rows). With the 1.08 um margin the die is
403.92 x 102.60 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - ``die_area_um2``
     - 41,442.2
   * - Core
     - 401.76 x 100.44 um
   * - RTL freeze
     - commit d2800cb

Route and sign-off of the current RTL
=====================================

The RTL of commit 06d211e was routed with the flow of commit 1482894, and its GDS was streamed with the flow of
commit 92372f6 (run ``current-06d211e-route``, record Route of the current RTL). The detailed router converged from
21,056 violations to one, which the floorplan causes. TA0 stands directly on TA1, so its lowest pin lies within the
M4 spacing of TA1's obstruction (design review R36).

The whole sign-off run in both modes on that database (``full-06d211e-noeco``) ended SIGNOFF FAIL. 22 checks pass,
among them the bench on the final netlist, equiv, crossings, lvs, drc, grid and power. Setup passes with +48.4 ps at
SS. These checks fail or stay open:

* Hold misses by 5.2 ps at FF on 18 endpoints.
* 12 pins miss the slew limit by up to 8 ps.
* One scan output (``scan_out[0]``) has no buffer.
* The clock slew at TT reaches 191.7 ps against 60 ps on 260 leaf pins.
* Two scan head registers miss the port skew.
* The static drop reads 3.2% on VDD and 3.3% on VSS, at the TA macros.
* The rtl check still pairs registers by names that synthesis spells differently.

The flow has taken changes for design review R36 to R39, and for the register names that the rtl check reads, since
this run. No whole sign-off run has been made with them yet, so every layout figure here is of the flow named above.

ECO stage
=========

The ECO stage, which would repair hold and slew, did not complete (run ``current-06d211e-eco``). Its detailed route
worked over every net again and ran out of memory beside the sign-off run. A trial with an incremental global route
was stopped after its 31-minute first pass. The GDS is therefore that of the detailed route, without an ECO.

Own checks
==========

The project's own checks ran on the same database: the scan shift through all eight chains, the clock report at SS,
TT and FF, the kit-update margin and the hand-off views. Their figures are in the tables below.

Function and verification
=========================

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 16 14

   * - Figure
     - Target
     - Measured
     - Run
     - Commit
   * - Throughput (``bench_pixels_per_cycle``)
     - at least 2.0
     - 2.0
     - ``make bench``, test=workload
     - 84085bd
   * - Latency (``bench_max_latency_cycles``)
     - at most 14
     - 12 on every beat
     - ``make bench``, every streaming run
     - 84085bd
   * - Bench runs
     - pass, 12 runs and 40 s at most
     - 11 of 11 pass. 26.6 and 31.7 s together at load 4 and 14 on a machine running other work. Side by side at
       load 12 to 14, 34 to 36 s against 40 to 43 s for the bench before.
     - ``make bench``
     - 74cf941
   * - Coverage
     - 90% of lines and branches
     - 99.9% of lines, 99.6% of branches
     - ``make coverage``
     - 06d211e
   * - Mutants
     - 26 of 30, and 14 of 20 in control
     - 26 of 30, and 19 of 20 in control. The five survivors (3, 17, 21, 23 and control 95) are argued, not proved,
       to change no output, because each alters only state that is reloaded or rewritten before an output depends
       on it.
     - ``make mutants``
     - 06d211e
   * - Four-state simulation
     - no control output unknown after reset
     - Pass in three power-up orders: both resets together, a 2-cycle core reset inside a 5-edge AHB reset, and an
       AHB reset after the core reset. The second failed on 9992166.
     - ``make fourstate``
     - 06d211e
   * - Core reset at every seed
     - an access at ``hclk`` edge 8 after ``rst_n`` rises completes
     - 16 of 16 seeds of test=core_reset pass. 9 of 16 failed on the frozen RTL (design review R28).
     - ``make core-reset-seeds``
     - 06d211e
   * - Core reset meeting an AHB reset
     - an access at ``hclk`` edge 8 after the later release completes, and an earlier one completes entirely or not
       at all
     - 16 of 16 seeds of test=reset_overlap pass. 10 of 16 failed on 2b8dfe7 with a write that ended with ERROR
       although it was applied (design review R29).
     - ``make reset-overlap-seeds``
     - 06d211e
   * - Gate-level simulation
     - every bench run on the synthesized and final netlists, from random and all-ones starts
     - 22 of 22 pass on the routed, filled netlist
     - ``full-06d211e-noeco``
     - 06d211e
   * - Logic checks
     - size, structure, crossings, equiv, rtl
     - Size, structure, crossings and equiv pass. Rtl fails on 656 of 13,102 registers and 20 SRAM inputs, which it
       pairs by names that synthesis spells differently (``signoff/pending``).
     - ``full-06d211e-noeco``
     - 06d211e
   * - Scan shift simulation
     - every chain shifts at gate level
     - 8 of 8 chains of 1,788 flops shift back after exactly 1,788 cycles on the routed, filled database. The
       copies with two chains swapped and with one scan enable tied low both fail.
     - ``make scan-shift`` on ``current-06d211e-route``
     - 06d211e

Implementation
==============

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 16 14

   * - Figure
     - Target
     - Measured
     - Run
     - Commit
   * - Utilization
     - 52% sets the outline
     - Outline from 52% at freeze, 401.76 x 100.44 um core. 56% after routing (22,482 um2 with the macros).
     - ``freeze-d2800cb``, ``current-06d211e-route``
     - d2800cb, 06d211e
   * - Standard cells
     - 80,000 planned (about 50,000 estimated at the start, corrected in the plan)
     - 87,480 synthesized
     - ``freeze-d2800cb``
     - d2800cb
   * - SLVT share
     - at most 28% of cells
     - 19.1% of the synthesized cells. 13.3% of the 101,882 cells of the routed netlist, fillers and taps left out.
     - ``make check-vt``, ``current-06d211e-route``
     - 06d211e
   * - Floorplan, pins, scan, routing layers
     - as the plan states
     - ``make check-floorplan`` and ``make check-pin-order`` pass, and fail on their bad copies. 8 chains of 1,788
       flops.
     - ``current-06d211e-grt2``
     - 06d211e
   * - Scan order
     - chains stitched by location, hold met without excess buffers
     - Ordered by clock arrival in 10 ps windows after the tree: 13,334 hold buffers and hold +5.8 ps, against
       16,333 and -96.6 ps stitched by location alone.
     - ``cts-scan-order``
     - d2800cb
   * - Setup at SS, propagated clocks, extracted, 5% OCV
     - WNS 0 or better
     - +48.4 ps at SS, TNS 0, in both modes. +1.7 ps at global route, worst on the table clock gates' enables.
     - ``full-06d211e-noeco``, ``current-06d211e-grt2``
     - 06d211e
   * - Hold at SS and FF, extracted
     - 0 or better
     - -5.2 ps at FF, 18 of 29,652 endpoints, 23.6 ps in all, without an ECO. +7.0 ps at global route.
     - ``full-06d211e-noeco``, ``current-06d211e-grt2``
     - 06d211e
   * - Global-route overflow
     - none
     - 0 on every layer
     - ``current-06d211e-grt2``
     - 06d211e
   * - Clock tree, insertion and skew at SS, TT and FF
     - trunk along the strip, SRAMs on the register tree, gated branches balanced
     - See the clock table below. At sign-off the clock slew at TT reached 191.7 ps against 60 ps on 260 leaf pins
       (design review R38), and the port skew 93.8 ps against 47.2 ps on two scan head registers.
     - ``make clock-report`` on ``current-06d211e-route``, ``full-06d211e-noeco``
     - 06d211e
   * - Detailed route
     - no violation
     - 21,056 violations after the first pass, then 2,346, 1,502, 56, 7, 7, and 1 from the seventh pass to the
       twentieth (1 h 55 min at 12 threads, 35.4 GB). The one left is TA0's lowest pin against TA1's obstruction
       (design review R36).
     - ``current-06d211e-route``
     - 06d211e
   * - Antennas, fill, GDS
     - from the final database
     - No antenna violation after the route. Fillers of all three flavors. GDS streamed from the filled route
       without an ECO, with the fakeram cells empty.
     - ``current-06d211e-route``
     - 06d211e
   * - Slew, capacitance, fanout, port buffers
     - no violation
     - 2 pins at SS and 10 scan-enable pins at FF over 320 ps (worst 327.8 ps). ``scan_out[0]`` shares its net with
       logic (design review R37).
     - ``full-06d211e-noeco``
     - 06d211e
   * - Power, workload activity
     - reported
     - 80.1 mW
     - ``full-06d211e-noeco``
     - 06d211e
   * - Static IR drop
     - 3% per rail
     - 3.20% on VDD and 3.33% on VSS, at the node of TA0 and TA1 (1 mW each). The standard cells' worst is 1.0%,
       and the rail of design review R34 reads 0.1 mV.
     - ``full-06d211e-noeco``
     - 06d211e
   * - Sign-off in both modes at SS, TT and FF
     - SIGNOFF PASS
     - SIGNOFF FAIL. 22 checks pass. Routing, ir, slack, clocks and electrical fail, and rtl is open. Every miss is
       in ``signoff/pending``.
     - ``full-06d211e-noeco``
     - 06d211e

The clock report on ``current-06d211e-route`` (commit 06d211e) gave these insertion delays:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, ungated registers
     - 342.6 to 355.4
     - 256.2 to 265.4
     - 207.4 to 214.7
   * - ``clk``, SRAMs
     - 353.7 to 360.5
     -
     -
   * - ``clk``, ``registers.active_gate``
     - 343.7 to 345.7
     -
     -
   * - ``clk``, ``engine.engine_gate``
     - 277.2 to 294.0
     - 203.3 to 215.3
     - 162.5 to 172.0
   * - ``hclk``
     - 62.5 to 64.9
     - 45.4 to 47.2
     - 35.9 to 37.3

The engine's gated branch arrives about 65 ps before the rest at SS, which the balancing of the gated branches was
meant to prevent. Setup passes across it at sign-off. The SRAM and ``registers.active_gate`` branches were read at
SS only.

Kit update
==========

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 16 14

   * - Figure
     - Target
     - Measured
     - Run
     - Commit
   * - Kit-update margin, setup at SS
     - margin kept at freeze
     - 32.5 ps lost. Setup at SS is +48.4 ps with the platform's rules and +15.9 ps with M2 to M7 capacitance
       raised 12%, both on extraction of the routed database. Hold at FF is -5.2 and -4.9 ps.
     - ``make kit-margin`` on ``current-06d211e-route``
     - 06d211e
   * - Kit-update ECO
     - zero banned cells, 90% unmoved, every target met
     - not run
     -
     -

Not run or not checked
======================

* The fakeram views are typical-only, so every timing figure that involves an SRAM path is an estimate, and so are
  the power and the drop at the macros.
* No ECO has completed, so the final database, the GDS and the sign-off run are those of the detailed route.
* The drc check judged the 91 windows that it drew, not the whole die.
* ``make signoff`` has not yet run as one target. Its parts have run separately.
* The kit-update ECO has not been run.
