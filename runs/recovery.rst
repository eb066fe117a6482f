=============================================
Release 1.1 recovery: reading, trials, routes
=============================================

The recovery builds release 1.0's RTL again from synthesis on the revised kit (``make rec``, ``build/flow_rec``). This
record keeps what each run decided. The plan and its reasons are in the recovery notes (Release 1.1: area and power
recovery).

Synthesis
=========

Synthesis with the kit's 126 banned cells as dont-use gave 88,152 cells and no banned instance, against release 1.0's
87,696 cells with 134 banned ones (1_synth.v of ``release-a0f117d``). ``2_floorplan`` to ``6_dpl`` were run twice on
the same netlist and gave the same ``6_dpl.odb`` byte for byte.

Release 1.0 unchanged
=====================

Release 1.0's flow (``make FLOW_DIR=build/flow grt``) was run with the changed scripts and compared with the
databases of ``release-a0f117d`` (run ``rel10-check``). ``1_synth.v`` differs only in its source paths,
``2_floorplan.odb`` to ``7_tree.odb`` are equal byte for byte (``7_tree`` again after the last change to
``flow/cts.tcl`` and ``flow/gated_balance.tcl``), and ``8_grt`` writes the same DEF byte for byte (the ODB files
differ in bytes only). Its ``cts.rpt`` and ``grt.rpt`` equal release 1.0's (setup +1.8 ps, hold +2.2 ps at global
route), and hold cells (16,940 at ``7_cts``, 18,658 at ``8_grt``) and placed cells (107,482) are the same. Stages after
global route and ``make signoff`` were not rerun.

Tree trials
===========

The tree stage alone on the recovery's placement (``7_tree`` with 4 threads), measured at TT on the placement estimate
with the clock wires on M5 and default activity (``report_power``, group Clock):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree, leaves
     - Clusters, split, buffer distance
     - Clock buffers
     - Clock power
     - Worst slew at TT
   * - t0
     - release 1.0 (BUFx16f root and list)
     - 20 within 40 um, 20 um, 60 um
     - 1,965
     - 14.9 mW
     - 40.7 ps
   * - t1
     - BUFx8, BUFx8
     - 20 within 40 um, 20 um, 60 um
     - 1,917
     - 11.8 mW
     - 35.4 ps
   * - t2
     - BUFx12f, BUFx8
     - 30 within 30 um, 20 um, 100 um
     - 1,690
     - 11.2 mW
     - 38.5 ps
   * - t3
     - BUFx12f, BUFx8
     - 30 within 30 um, 30 um, 100 um
     - 1,503
     - 10.7 mW
     - 42.6 ps
   * - t4
     - BUFx12f, BUFx12f
     - 40 within 40 um, 40 um, 100 um
     - 1,341
     - 10.8 mW
     - 50.9 ps
   * - t5
     - BUFx8, BUFx8
     - as t3
     - 1,508
     - 10.7 mW
     - 42.6 ps
   * - t6
     - as t3, buffers 150 um apart
     - as t3
     - 1,492
     - 10.7 mW
     - 42.3 ps

We took t3. The tree buffer and the buffer distance made no difference past t3. Default activity reads t0 at 14.9 mW
where sign-off read release 1.0's tree at 10.9 mW on the workload, so only the ratio (0.72) is used.

Delay cells for hold
====================

On release 1.0's own tree (``7_tree`` of ``release-a0f117d``), the tree stage's repairs were run again with the HB
cells freed in LVT and RVT before the first repair. At the same 15 ps margin the repair found the same 9,299 endpoints
and placed 8,228 hold cells (8,170 HB4xp67_R, 58 BUFx2_R) where release 1.0 placed 16,940 BUFx2. Hold ended at +15.0
ps and setup at +5.1 ps on the placement estimate.

``set_disable_timing`` on the SDFH SI library pins left their hold checks in place (``report_checks -to`` an SI pin
still reported the path); ``set_disable_timing -from CLK -to SI`` on the SDFH cells removed them, and
``unset_disable_timing`` restored them. ``repair_hold`` uses the second form.

Rebuilds to global route
========================

Each rebuild ran from the tree stage on the same placement, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Placed cells
     - Setup SS
     - Hold FF
     - Overflow
   * - ``rec-grt1``
     - t3 tree, margins 15 ps and 12 ps (scan), SRAM guard 15 ps, pre-route setup margin 15 ps
     - 9,366
     - 98,372
     - +13.0 ps
     - +1.2 ps
     - 0
   * - ``rec-grt2``
     - margins 12 ps and 10 ps (scan)
     - 8,165
     - 97,144
     - +16.0 ps
     - +9.7 ps
     - 0
   * - ``rec-grt3``
     - BUFx12f on every leaf of over 20 registers at the tree, late gates moved again on the route
     - 8,100 at the tree's repairs
     - 96,990 at the tree's repairs
     - -17.7 ps at the tree's repairs
     - stopped
     - stopped

``rec-grt1`` missed the placed-cell and hold-cell targets. At its tree repairs the two hold passes found 3,504 and
4,384 endpoints and placed 3,717 and 4,459 cells, nearly all HB4xp67_R.

``rec-grt2`` met them at global route, and setup (+16.0 ps) with the entry gates' clock-gating checks among the worst
paths, as expected. Its clock report on the global route (``make clock-report`` at stage ``8_grt``) read a worst clock
pin slew of 54.3 ps at TT, at a BUFx8 leaf driving 30 registers over 26 by 12 um (68.3 ps at SS), with 5.7 ps left to
the 60 ps limit. Fifteen leaves read over 42 ps at TT, all BUFx8 leaves of 30 registers. Gated branches stood from
-6.4 to +35.2 ps from the ungated registers at SS (``statistics.divide_gate`` the latest). The ungated registers spread
over 136.9 ps at SS.

``rec-grt3`` made 271 leaves BUFx12f at the tree. That took setup at the tree's repairs from +6.3 to -17.7 ps (SRAM
inputs of LB0 and LB1) and hold cells from 7,226 to 8,100 placed by the two passes, and the session then stopped with
signal 11 in the global router's callback of a pin connect, in the first late gate that the route balance moved.
Both changes were taken back: leaves are now made BUFx12f on the route only where a register clock pin reads over 60 ps
at SS, and late gates stay on their taps.

``rec-grt4`` kept rec-grt2's tree and margins. On its global route the leaf check made two BUFx12f (swapMaster and
then replace_cell inside the incremental route had each stopped the stage with EST-0104, inconsistent parasitics
state, so the swaps now go in ahead of the hold repair on a fresh placement estimate). At global route setup read
+16.9 ps, hold +8.2 ps, overflow 0, 8,264 hold cells and 97,223 placed cells, and the clock report a worst clock pin
slew of 52.2 ps at TT. Gated branches stood from -9.2 to +41.9 ps at SS (``delay_line.stage[2].gate``, and
``luma.gate[3]`` and ``luma.gate[5]`` at +41.8 and +40.8 ps). The route balance found no early branch.

Route and ECO
=============

The detailed route of rec-grt4 (12 threads) took 37 min 55 s at a peak of 34.9 GB, with markers 19,825, 2,065, 1,188,
47 and 0 after its passes. Release 1.0's first pass had left 21,056.

The ECO stage with flavor swaps alone read setup -12.3 ps and hold -17.4 ps on the extraction, with three pins over the
slew limit at SS (``statistics.ending_q[46]/D`` at 355 ps, its driver at 351 ps, and the HB4xp67 ``hold8467`` at
324 ps, against 320 ps). It made 1 setup swap, 76 hold swaps (71 of them SDFHx1 from LVT to RVT) and 15,591 swaps of
SLVT cells to LVT, and left setup at +25.6 ps and hold at -8.1 ps at ``luma.side[0].stage_q[25]/SI``, whose launching
flop had already been swapped (-17.4 to -8.1 ps). The stage stopped, as it must on a miss. The slew pins alone would
have failed sign-off's electrical check.

So the named fallback was taken, and it is now the recovery's setting: the ECO repairs slew, setup and hold with new
and resized cells (2 slew buffers, 2 resized cells, 78 hold cells, 80 new cells in all), which read setup +29.9 ps and
hold +3.0 ps before routing and no slew violation, and every net is routed again along the guides
(``ECO_ROUTE_REWIRE=1``).

A clean clone of 5edd425 beside the working checkout (``make signoff-rec``, run ``release-5edd425``) was started at
the same time as the working build's route, held before its own detailed route for memory, and stopped when the
swap-only ECO failed, since it would have failed the same way. It gave the same ``6_dpl`` and ``7_tree`` databases
byte for byte, but its ``8_grt`` DEF held 101,761 components against the working build's 101,834, so the stages from
the tree's repairs on do not repeat exactly between the two builds.

Sign-off and flavor swaps
=========================

The ECO's route (12 threads, every net routed again) took 36 min 20 s at a peak of 34.2 GB, with markers 20,014,
2,193, 51, 6, 6 and 0 after its passes. Sign-off on it (``rec-b0961d8``, with ``--release``, 13 min 28 s at -j 10,
11.0 GB) passed 27 checks and failed two: the goal of +3 ps of hold (hold read +0.1 ps at FF, on the input port path
from ``s_axis_tdata[49]`` to ``input_stage.beat_data[49]``, the next endpoint at +0.9 ps) and the record, since
``runs/signoff.csv`` held no row of ``horehound_rec`` yet. Everything else passed on that database: setup +30.6 ps,
clock slew 42.0 ps at TT, port skew 38.4 ps, static drop 2.10% and 1.89%, 97,303 placed cells and 23.2 mW outside
the macros.

The route is now extracted with the revised rules and repaired by flavor swaps in place before the fill, as the
kit-update ECO's route is (stage ``10_swap``, ``flow/kit_eco_swap.tcl``). With a hold margin of 4 ps (commit 13d0e43)
the session read setup 30.6 ps and hold 0.9 ps before, made 20 hold swaps, and read hold 4.1 ps after; with 8 ps
(commit f3b0189) it made 106 hold swaps and read 7.5 ps. The sign-off runs on those two databases
(``rec-13d0e43-record``, ``rec-f3b0189-record``) do not count: the own checks were made beside them without
``FINAL_SOURCE=10_swap``, and their make filled ``10_eco`` again over the swapped database while sign-off read it. Both
read hold +0.1 ps at FF on the same port path, and a third run (``rec-f3b0189-open``) failed LVS and DRC because the
GDS was the swapped one and the database was not. ``FINAL_SOURCE`` is now set for the recovery where the final rule
reads it (commit 612d1ed), the swapped database was filled again, and ``rec-612d1ed`` is the sign-off of that
database, with ``--record``.

``rec-612d1ed`` (with ``--record``) passed 27 checks and failed one, the goal of +3 ps of hold: hold read +0.1 ps
at FF on the same port path, and the next endpoint, another port path, +6.7 ps. Setup read +30.6 ps at SS, clock slew
42.0 ps at TT, port skew 38.4 ps, drop 2.10% and 1.89%, 97,303 placed cells and 23.2 mW outside the macros. The goal
is now the one row of ``signoff/pending``. The clock report on its parasitics read the gated branches from
-14.7 to +62.3 ps at SS, and fails its 30 ps limit (``make clock-report CLOCK_REPORT_OFFSET_LIMIT=30``).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-a0f117d-eco)
     - Release 1.1 (rec-612d1ed)
   * - Placed cells (98,000)
     - 107,628
     - 97,303
   * - Hold cells (8,500)
     - 18,662
     - 8,342
   * - Power outside the macros (24.1 mW)
     - 26.2 mW
     - 23.2 mW
   * - Clock, sequential, combinational power
     - 10.9, 9.0, 6.3 mW
     - 8.4 mW, 9.1 mW, 5.7 mW
   * - Setup at SS, mode func (+15 ps)
     - +19.2 ps
     - +30.6 ps
   * - Hold at FF (+3 ps)
     - +3.6 ps
     - +0.1 ps
   * - Clock slew at TT (60 ps)
     - 37.9 ps
     - 42.0 ps
   * - SLVT share (28%)
     - 14.94%
     - 16.21%
   * - Gated branches at SS (30 ps)
     - -6.4 to +49.0 ps
     - -14.7 to +62.3 ps

Worst paths
===========

Worst setup path at SS, mode func (sign-off report ``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: engine.abort_q$_SDFF_PN0_
   Endpoint: TS0.ram (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
                                           1.2634   data arrival time
                                -0.0300    1.3084   clock uncertainty
                                -0.0500    1.2940   library setup time
                                           1.2940   data required time
                                          -1.2634   data arrival time
                                           0.0306   slack (MET)

Worst hold path at FF, mode func (sign-off report ``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: s_axis_tdata[49] (input port clocked by clk)
   Endpoint: input_stage.beat_data[49]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3335   data arrival time
                                 0.0080    0.3285   clock uncertainty
                                 0.0049    0.3334   library hold time
                                           0.3334   data required time
                                          -0.3335   data arrival time
                                           0.0001   slack (MET)

The setup path ends at an SRAM and is timed on the typical-only fakeram view, so its slack is an estimate. The hold
path is the one that misses the +3 ps target.

Not done
========

- ``make signoff-rec`` from a clean clone of 612d1ed was not run. The clean clone of 5edd425 was stopped before its
  detailed route (above).
- The gated branches stay outside 30 ps (R42). Late gates are moved only at the tree stage, on the placement
  estimate; a move on the global route stopped the session.
- No workload power was read before routing (Q4); the sign-off figure is the first.
- The SLVT-to-LVT power swaps do not run in the release, since the ECO repairs with new cells.
- Hold at FF stays at +0.1 ps on one input port path against the +3 ps target. The next step is a hold repair of
  the port paths against sign-off's reference (the mean of early and late arrival), which the flow's SDC does not
  use.
- The own checks of the final database ran one by one, not as ``make signoff-rec``. They all passed: scan shift,
  four-state, floorplan, pin order, SLVT share (16.21%), banned cells (none), hold cells (8,342) and, after the
  sign-off, the hand-off (26 views, manifest verdict FAIL from ``rec-612d1ed``) and ``make rec-boundary``, whose LEF
  and four pin-order files equal release 1.0's byte for byte and whose bad copy failed. The 30 ps branch limit of the
  clock report failed (31 gated branches over it).
