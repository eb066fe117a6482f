Upright floorplan
=================

No pin of a quarter-turned fakeram has a router access point (macro_pin_access.rst), so every macro now stands
upright, with its pins on a west or east face. The outline is unchanged in kind: a 4:1 strip from 52%
utilization of the scan netlist and the macros. RTL commit d20ea22 gave 11,939 um2 of cells with scan
(counted at the scan twins' area), 8,602 um2 of macros and a core of 398.52 x 99.63 um::

    outline: cells 11939 um2, macros 8602 um2, core 398.520 x 99.630 um
    pocket west         58.6 um for 13431 cells
    pocket statistics   24.5 um for 5613 cells
    pocket engine      147.7 um for 33869 cells
    pocket east         67.2 um for 15416 cells
    channel under the macros: 15.58 um

Layout
------

Three walls of macros hang from the north core edge and leave a channel of 15.6 um below them, free of macros
on every layer, for the pixel path. The pockets between the walls are sized by the cell count of the units
that live in them (runs/unit_cells.txt), with MIN_POCKET (20 um) as the least.

=================  ===============================  =========================================================
x (um, d20ea22)    macros                           logic
=================  ===============================  =========================================================
0 to 58.6          TA0 over TA1 at the north edge,  AHB-Lite, scan and clock pins, ahb_slave, reg_bridge,
                   26.0 to 40.6, pins east          core_regs, input register, luma_log, tile_stats
58.6 to 92.1       LB0 (R0) and LB1 (MY)            none
92.1 to 116.6      none                             tile_stats
116.6 to 150.1     TS0 (R0) and TS1 (MY)            none
150.1 to 297.8     none                             gain_engine, power_tables
297.8 to 331.3     CL0 (MX) over CL1 (R0), then     none
                   GG0 (R180) over GG1 (MY)
331.3 to 398.5     none                             gain_interp, gain_apply, output register
=================  ===============================  =========================================================

- A pair stands back to back with its pins on both outer faces. The CL column faces the engine (west) and the
  GG column the interpolator (east). The two halves of a pair or of the double column stand up to one M5 pitch
  apart, so that both sit on track, and that slot is blocked.
- The upper macro of each column is mirrored top to bottom. With both in R0, the lower macro's top VDD stripe
  (M4, 41.856 to 41.952) would face the upper one's bottom VSS stripe 0.048 um away, under the 0.072 um that M4
  needs beside wide metal. Mirrored, VDD faces VDD.
- The TA stack stands in the west pocket with 14 um of rows between its halo and LB0's, so that the rows beside
  it get an M9 strap of each net and LB0's control pins keep room for their hold buffers. The north pins run
  from 0.5 to 24 um, west of it.
- Every macro is moved right and down, by less than one pitch, until its pins' centres lie on an M5 and an M4
  track. Rows stop 2 um short of every pin face (MACRO_HALO) and 1 um short of the north and south faces
  (MACRO_ROW_GAP).
- The power grid keeps the M1 and M2 rails and the M9 straps (10.8 um apart for each net). Over each macro, M5
  straps 0.408 um wide cross the M4 supply stripes at least 2.5 um inside both side faces, and a pair of M8
  straps every 20 um joins them to the M9 straps. The M8 straps are kept that sparse because each of their via
  stacks closes M6, the one layer on which west-to-east nets cross a wall. pdn.tcl now fails if any piece of a
  row has no M9 strap of either net, because the walls cut the rails into pocket-length pieces. None has.

Result
------

The main run (RTL d20ea22, timing-driven global placement, 8 threads) was taken through detailed placement,
timing repair and a global route with ideal clocks. Pin access was checked by the detailed router on all ten
macros, with the power grid in place and the standard cells taken out::

    #macroGenAp            = 1148
    #macroValidPlanarAp    = 1148
    #macroNoAp             = 0

That covers 1,754 signal and clock pins in seven distinct placements (the macros of one master and orientation on the
same track phase share a pattern). Every pin is reached on M4 from its face. The global route, by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              812764        227964           28.05%             0 /  0 /  0
    M3              897830        261443           29.12%             0 /  0 /  0
    M4              852806        126727           14.86%             0 /  0 /  0
    M5              760794         48397            6.36%             0 /  0 /  0
    M6              745985        103895           13.93%             0 /  0 /  0
    M7              618113          3680            0.60%             0 /  0 /  0
    Total          4688292        772106           16.47%             0 /  0 /  0

M6, the layer over the walls, is at 14% and has no overflow anywhere. The usage by layer is in
build/flow/reports/global_route.rpt. global_route writes its congestion map (congestion.rpt) only when a gcell
overflows, and none did. The picture is build/flow/reports/placed.png, reduced in runs/placed_upright.png.

The same floorplan on the latest RTL (commit e0a0f82, the RTL of 8ea331f, ABC_AREA = 1) met the period at
placement (WNS +4.9 ps, TNS 0, with the buffers of timing-driven placement kept), with the same pin access
(1,754 signal and clock pins, none without an access point) and no overflow (M6 at 15.0%). The floorplan check
passed on it (utilization 51.9% at global placement, eight chains of 1,787 or 1,788 registers), and failed, as
it must, with LB0 turned to R90::

    FAIL: LB0 stands R90, not R0
    FAIL: LB0 has its pins on the south face, not the west face

=============================  ==============  ==============  ==============
                               flat rows       upright walls   upright walls
=============================  ==============  ==============  ==============
RTL commit                     9f85553         d20ea22         e0a0f82
ABC script                     speed           speed           area
core (um)                      397.4 x 99.4    398.5 x 99.6    401.8 x 100.4
macro pins without access      every pin       none            none
global route overflow          0               0               0
utilization after repair       52.7%           52.6%           52.1%
WNS after repair (ps)          -376.2          -365.4          +4.9
=============================  ==============  ==============  ==============

The engine's walls change one statement of the plan: tile_stats now crosses the LB pair to reach LB0, and
the engine crosses the TS pair and the CL column to reach TS0 and the GG column, over the walls on M6 or
through the south channel.

Not checked: detailed routing, DRC of the macro grid's M8 and V8 cuts, and the drop on the pocket rails.
