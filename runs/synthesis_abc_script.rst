ABC script for synthesis
========================

The platform's default ABC script (abc_speed) ignores ABC_CLOCK_PERIOD_IN_PS: 943 and 700 ps gave
byte-identical netlists. With ABC_AREA = 1 the platform runs its area script, which maps for delay. Both were
taken from RTL commit d20ea22 through the same upright floorplan, timing-driven global placement, repair and
global route, and judged on the placed worst paths at SS (ideal clocks, 5% OCV, 30 ps uncertainty).

=================================  ====================  ====================
d20ea22                            ABC_AREA = 0          ABC_AREA = 1
=================================  ====================  ====================
synthesis run time                 6 min 33 s            3 min 14 s
cells after synthesis              83,434                91,760
standard cell area, no scan        10,806 um2            11,309 um2
SLVT after synthesis               12.4%                 17.7%
core (um)                          398.5 x 99.6          402.8 x 100.7
WNS after repair_design            -897.3 ps             -829.9 ps
WNS after repair_timing            -365.4 ps             -195.6 ps
TNS after repair_timing            -226,001 ps           -90,869 ps
failing endpoints                  1,679                 1,239
cells, SLVT after repair           85,985, 10.8%         95,793, 16.3%
cell area after repair             12,276 um2            12,951 um2
utilization after repair           52.6%                 53.1%
global route overflow              0                     0
=================================  ====================  ====================

The worst path of each unit, in ps:

=============  ================  ================
unit           ABC_AREA = 0      ABC_AREA = 1
=============  ================  ================
registers      -365.4            -168.3
apply          -355.3            -81.2
luma           -345.8            -195.6
interpolator   -313.1            -103.1
engine         -308.1            -170.1
statistics     -286.9            -151.7
input_stage    -286.2            -170.6
tables         -44.3             -130.9
=============  ================  ================

The area script gains most on the arithmetic (apply and interpolator by over 200 ps) and costs 5.5% of cell
area and 5.5 points of SLVT, which stays well under the 28% limit. The paths it leaves are the fanout paths
from s_axis_tvalid and take_active, which the RTL is changing. The power tables' read mux is the one unit that
got worse (-44 to -131 ps). The flow now synthesizes with ABC_AREA = 1.

Only the slow corner with ideal clocks was compared. Hold, the clock tree and the fast corner were not.
