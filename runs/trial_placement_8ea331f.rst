Trial netlist placed at SS within target
========================================

RTL commit 8ea331f carries the timing fixes that the earlier placements asked for: frame_start registered before
it fans out, a registered copy of the core reset for each unit, the engine's grant, start and abort on registers,
carry chains of at most 16 bits a stage in gain_apply and gain_interp, luma_log's multiplies in radix-4 carry-save
form, and the extra engine stages. It was synthesized with ABC_AREA = 1 (synthesis_abc_script.rst) and taken
through the upright floorplan, power grid, scan replacement, timing-driven global placement with scan stitching,
detailed placement and timing repair, on 8 threads (make place-report, FLOW_DIR build/flow_head). Timing is read
at SS with ideal clocks, 5% OCV on cells and nets, the 10% derate on the fakeram views, 30 ps of setup
uncertainty, scan flops and clock gates in place, in the flow's merged mode::

    worst slack max 2.2
    worst slack min -66.4
    tns max 0.0
    cells 90326, SLVT 18.5%, cell area 12559 um2, macro area 8602 um2, utilization 52.4%

The worst path of the run ends at a TS1 wrapper register, from the engine's registered start through four
levels of enable logic (873 ps of arrival against 875 ps required). The units' worst paths, in ps of slack:

=============  ==================  ==================
unit           d20ea22             8ea331f
=============  ==================  ==================
registers      -365.4              +17.3
apply          -355.3              above +100
luma           -345.8              above +100
interpolator   -313.1              +99.3
engine         -308.1              +4.5
statistics     -286.9              above +100
input_stage    -286.2              +71.2
tables         -44.3               +6.0
TS1            not listed          +2.2
=============  ==================  ==================

The d20ea22 column is the default ABC script; with ABC_AREA = 1 that netlist placed at -195.6 ps. The gain from
-196 to +2 ps is therefore the RTL's.

Global route with ideal clocks, by layer::

    M2   27.86%   M3   28.83%   M4   15.18%   M5   5.92%   M6   14.19%   M7   0.36%   overflow 0

The router's pin access, with the power grid in place and the standard cells taken out, gave 1,148 access points
on the ten macros and none missing (NoAp 0).

============================  ================  ================
figure                        d20ea22           8ea331f
============================  ================  ================
cells after synthesis         91,760            82,041
cells after repair            95,793            90,326
setup WNS at SS (ps)          -195.6            +2.2
setup TNS at SS (ps)          -90,869           0
hold WNS, ideal clocks (ps)   not read          -66.4
SLVT                          16.3%             18.5%
utilization                   53.1%             52.4%
core (um)                     402.8 x 100.7     401.8 x 100.4
============================  ================  ================

Not checked here: hold is not repaired before the clock tree, so its -66.4 ps (an input port to the input
register, ideal clocks) only says that hold work remains. 60 slew violations of the 320 ps limit remain after
repair, the worst 388 ps on a cloned driver. The fast corner, the clock tree, routing and the shift mode's own
timing were not run. The fakeram views are typical-only, so every figure that involves an SRAM path is an
estimate.
