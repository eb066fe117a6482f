Timing of the real netlist at placement
=======================================

The real netlist was placed on the flat floorplan, given its scan_en tree, buffered by repair_design and
legalized. Timing was then read at SS with ideal clocks, 5% OCV, the fakeram derate and 30 ps of setup
uncertainty, before any timing repair. repair_timing started from::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -927.322 | -281232.6 | -984739.4 | 2695 | engine.smooth_product\[2\]\[5\]$_DFFE_PP_/D

The worst path of each unit, by the first name of its endpoint:

============  ==========  ==============================================  ==========================================
unit          slack (ps)  startpoint                                      endpoint
============  ==========  ==============================================  ==========================================
engine        -927        s_axis_tvalid                                   engine.smooth_product[2][5]
luma          -744        input_stage.take_active                         luma.pixel[1].part_q[87]
input_stage   -709        input_stage.take_active                         input_stage.beat_row[4]
registers     -709        s_axis_tvalid                                   registers.frame_count[31]
statistics    -563        statistics.serve_b_q                            statistics.ta_wdata1[27]
apply         -412        interpolator.gain0[5]                           apply.component[1].low_product_q[22]
interpolator  -382        interpolator.s6_right_weight1[2]                interpolator.s7_right_product1[20]
tables        -379        core_reset_sync.sync_rst_n                      tables.g_staged_mantissa[15].entry[12]
GG1           -377        s_axis_tvalid                                   GG1.ram/we_in
bridge        -292        core_reset_sync.sync_rst_n                      bridge.reset_pending
delay_line    -2
============  ==========  ==============================================  ==========================================

Three causes stand out, and none is one that placement repairs:

- s_axis_tvalid reaches the engine, the frame counter and the SRAM enables of GG, TS and CL in the same cycle,
  through the accepted-beat and commit logic. The worst such path crosses 20 buffer stages of a fanout tree
  after the 380 ps input budget. The port must be registered before it fans out.
- input_stage.take_active enables the data registers of the input stage and of luma_log directly, a net of
  thousands of enable pins. A clock gate per bank, or copies of the enable register, would cut it.
- The core reset synchronizer's output resets every clk register synchronously through one tree, and its
  paths into the power tables and the bridge miss by 300 to 380 ps. A registered copy of the reset per unit
  would take a cycle of the tree out of the path.

The statistics, interpolator and gain-apply paths are logic depth, 380 to 560 ps over, and need stages split in
the RTL.

repair_timing then ran for about 5 minutes and stopped short (RSZ-0062), with the enable fanout of the input
stage as the worst path. The placement report of the result::

    worst slack max -376.2
    worst slack min -58.4
    tns max -374628.2
    cells 85085, SLVT 11.4%, cell area 12206 um2, macro area 8602 um2, utilization 52.7%

=========================  ===========  =============  ===============  ===========
step                       WNS (ps)     TNS (ps)       failing ends     SLVT
=========================  ===========  =============  ===============  ===========
after repair_design        -927.3       -984,739       2,695            13.8%
after repair_timing        -376.2       -374,628       2,299            11.4%
=========================  ===========  =============  ===============  ===========

The global route of this placement, with ideal clocks, used 17% of M2 to M7 (M2 32%, M3 32%, M4 23%, M5 5%,
M6 1%) and ended with no overflow. Its congestion file still lists 5,227 gcells of vertical congestion spread
evenly along the strip, 4,893 of them with no vertical capacity at all, which points at the M2 to M9 via stacks
under the M9 straps. That is to be looked at with the new floorplan. All figures rest on typical-only SRAM
views and are estimates.
