Worst paths by unit at placement
================================

These are the placed worst paths of each unit at SS: ideal clocks, 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates in place, after repair_design, detailed placement and repair_timing on the upright floorplan.
make place-report writes them to build/flow/reports/place_worst_by_unit.rpt, with each unit's worst path in full
(fanout on every stage) in place_worst_paths.rpt. An endpoint counts for the unit in the first part of its
name.

The same flow (upright floorplan, ABC_AREA = 1, timing-driven placement, repair) on RTL commit d20ea22, and on
e0a0f82, whose RTL is that of 8ea331f, with placement keeping no buffers (the run of trial_placement_8ea331f.rst)
and keeping them as the flow now does (gpl_kept_buffers.rst). Slack in ps; "over" means that no endpoint of the
unit is within 100 ps of failing:

=============  ========  =========================  =========================================================
unit           d20ea22   e0a0f82, keep nothing      e0a0f82, kept buffers: slack, endpoints under 100 ps
=============  ========  =========================  =========================================================
engine         -170.1    +4.5 (240 under 100)       over
tables         -130.9    +6.0 (55)                  over
registers      -168.3    +17.3 (23)                 +43.0, 24, s_axis_tvalid to registers.select_blue
input_stage    -170.6    +71.2 (4)                  +89.5, 1, s_axis_tvalid to input_stage.early_tuser_q
interpolator   -103.1    +99.3 (2)                  over
luma           -195.6    over                       over
statistics     -151.7    over                       over
apply          -81.2     over                       over
TS1 wrapper    -57.5     +2.2 (3)                   over
top level      -70.7     over                       +60.9, 1, s_axis_tvalid to late_update_q
scan_out[7]    over      +8.8                       +4.9, from apply.component[5].high_half_q[3]
=============  ========  =========================  =========================================================

With kept buffers no endpoint fails (WNS +4.9 ps, TNS 0), and the worst endpoint is a scan output, whose 380 ps
budget holds only in the merged mode (the shift period is 10 ns). The core logic keeps at least 43 ps. The
tightest core paths now start at s_axis_tvalid and its 380 ps input budget.

In the run that kept no buffers, the paths within 10 ps of failing were fanout trees, and repair can lose them
again on a worse placement:

- engine.start_q fans out to 33 loads and, through the TS address and data selects, to a chain of eleven
  buffers (340 ps) before the read_issued flop of each TS wrapper.
- engine.write_granted reaches a select that drives 115 loads (one wire buffer carries 184 ps) before the
  stage address registers.
- tables.read_address[0] selects a table read mux through five BUFx16f stages of 37 to 45 loads each (330 ps
  before the first logic gate).

A copy of each of these select registers per group of loads would take the trees out of the cycle. These
figures use the kit's typical-only fakeram views and no clock tree, and the kit update after freeze (12% more
M2 to M7 capacitance, no SLVT sequential cell) is not applied, so the plan's 30 ps of margin is met on the
core logic but not yet proven after that update.
