Timing-driven global placement with scan_en
===========================================

Timing-driven global placement had been switched off, because its virtual repair_design stalled on scan_en:
12,959 SE pins of scan flops and clock gates on one net, whose tree is only built once the cells have
locations. Placed timing is judged with timing-driven placement, so it had to come back. RTL commit d20ea22,
upright floorplan, 8 threads.

Setting the scan_en nets dont_touch for the placement did not help. repair_design skips a dont_touch net, but
every flop that it resizes changes a load on scan_en, and the parasitic estimate of that net is then rebuilt
with a Steiner tree of 12,959 pins. A stack taken in the first virtual repair, before it had reported any
repaired net::

    #1  pdr::primDijkstra(...)
    #2  stt::SteinerTreeBuilder::makeSteinerTree(...)
    #5  est::EstimateParasitics::estimateWireParasiticSteiner(...)
    #6  est::EstimateParasitics::updateParasitics()
    #7  rsz::RepairDesign::repairNet(...)
    #11 gpl::TimingBase::executeTimingDriven(bool)

global_place.tcl now takes the SE pins off scan_en before global_placement and connects them again right
after it, before the chains are stitched and the tree is built. The placer and its timer then never see the
net. Nothing is lost by that: sign-off holds scan_en by case analysis in both of its modes, and in the merged
mode it carries a ten-cycle multicycle, so it would get no timing weight anyway. With the pins off, both
virtual passes ran to the end::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
    [INFO GPL-0101]    Iter: 227, overflow: 0.631, keep resizer changes at: 0, HPWL: 325612891
        final |     +3.7% |    1443 |    13664 |         0
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)

================================  ================================  ===========================
global placement, 8 threads       scan_en during the placement      result
================================  ================================  ===========================
timing-driven                     on the net, dont_touch            stopped after 9 min, in
                                                                    the first virtual repair
timing-driven                     SE pins taken off                 10 min 46 s, both passes
================================  ================================  ===========================

Placed timing at SS, after repair_design, detailed placement and repair_timing, on the same netlist and
floorplan:

================================  ===========  ===========  ============  ==============
global placement                  WNS (ps)     TNS (ps)     failing ends  cell area
================================  ===========  ===========  ============  ==============
plain (4 threads)                 -425.2       -251,925     1,783         12,282 um2
timing-driven (8 threads)         -365.4       -226,001     1,694         12,276 um2
================================  ===========  ===========  ============  ==============

Each virtual pass spends most of its time in repair_design on the nets that remove_buffers leaves without
synthesis buffers (13,664 virtual buffers in the first pass on d20ea22 with the speed script, 1,200 on e0a0f82
with the area script). From synthesis through global placement the flow took about 19 minutes on 8 threads for
d20ea22 and 13 minutes for e0a0f82, within the 25 minutes that CI allows it.
