Buffers kept by timing-driven global placement
==============================================

The timing-driven passes of global_placement buffer and size the netlist virtually, and
-keep_resize_below_overflow decides from which overflow on a pass keeps its changes. The flow had kept none
(0), because on a reduced stand-in netlist the kept buffers had pushed utilization past the floorplan target.
That stand-in is gone, and the choice was measured again on the real netlist: RTL commit e0a0f82 (the RTL of
8ea331f), ABC_AREA = 1, upright floorplan, everything else equal except the thread count (8 for keeping
nothing, 4 for keeping). With PLACE_KEEP_RESIZE = 0.3 the second pass (at overflow 0.19) keeps its changes::

    [INFO GPL-0101]    Iter: 339, overflow: 0.194, keep resizer changes at: 0.3, HPWL: 336013111
    [INFO GPL-1013] Total timing-driven delta area: 214.35 (+1.65%)

repair_design then left no setup violation at all, where the run that kept nothing started repair_timing from
272 failing endpoints::

    keep nothing:  0* | ... | -299.280 |   -10746.2 |   -13566.4 |    272 | engine.stage_addr...
    keep at 0.3:   [INFO RSZ-0098] No setup violations found

=============================  ==================  ==================
e0a0f82, after repair          keep nothing (0)    keep below 0.3
=============================  ==================  ==================
buffers kept by placement      0                   1,660
WNS at SS (ps)                 +2.2                +4.9
TNS (ps)                       0                   0
cells, SLVT                    90,326, 18.5%       91,148, 18.2%
cell area                      12,559 um2          12,439 um2
utilization                    52.4%               52.1%
=============================  ==================  ==================

The buffers that placement keeps were sized on a placement close to the final one, and they leave repair less
to do and less area. The flow now keeps them (PLACE_KEEP_RESIZE = 0.3). The two runs differ by 3 ps, which is
within the spread of one placement to the next, so the gain in slack alone would not decide it. Hold and the
clock tree were not compared.
