Worst paths by unit at placement
================================

These are the placed worst paths of each unit at SS: ideal clocks, 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates in place, after repair_design, detailed placement and repair_timing on the upright floorplan.
make place-report writes them to build/flow/reports/place_worst_by_unit.rpt, with each unit's worst path in full
(fanout on every stage) in place_worst_paths.rpt. An endpoint counts for the unit in the first part of its
name.

The same flow (upright floorplan, ABC_AREA = 1, timing-driven placement, repair) on RTL commits d20ea22 and
e0a0f82, whose RTL is that of 8ea331f (trial_placement_8ea331f.rst is the same run):

=============  =============  ===============================================================================
unit           d20ea22 (ps)   e0a0f82: slack (ps), endpoints under 100 ps, worst path
=============  =============  ===============================================================================
engine         -170.1         +4.5, 240, engine.write_granted to engine.stage_addr[2][3]
tables         -130.9         +6.0, 55, tables.read_address[0] to tables.read_data[2]
registers      -168.3         +17.3, 23, registers.request_word[5] to registers.read_q[20]
input_stage    -170.6         +71.2, 4, input_stage.beat_valid to input_stage.beat_column_q[2]
interpolator   -103.1         +99.3, 2, registers.select_size to interpolator.interp_gg_ce[1]
luma           -195.6         over +100
statistics     -151.7         over +100
apply          -81.2          over +100
TS1 wrapper    -57.5          +2.2, 3, engine.start_q to TS1.read_issued
=============  =============  ===============================================================================

At e0a0f82 no endpoint fails (WNS +2.2 ps, TNS 0). The paths within 10 ps of failing are all fanout trees:

- engine.start_q fans out to 33 loads and, through the TS address and data selects, to a chain of eleven
  buffers (340 ps) before the read_issued flop of each TS wrapper.
- engine.write_granted reaches a select that drives 115 loads (one wire buffer carries 184 ps) before the
  stage address registers.
- tables.read_address[0] selects a table read mux through five BUFx16f stages of 37 to 45 loads each (330 ps
  before the first logic gate).

A copy of each of these select registers per group of loads would take the trees out of the cycle. These
figures use the kit's typical-only fakeram views and no clock tree, and the kit update after freeze (12% more
M2 to M7 capacitance, no SLVT sequential cell) is not applied, so the plan's 30 ps of margin is not yet met
on these paths.
