First placement of the real netlist
===================================

The first synthesis of the full RTL (TABLE_DEPTH 32) gave 83,536 cells and 10,755 um2 of standard cells, of
which 12,255 are flops, against the 50,000 cells and 6,400 um2 that the plan assumed. At 52% utilization with
scan the outline came out at 397.4 um by 99.4 um, against about 340 um by 85 um in the plan::

    outline: cells 11845 um2, macros 8602 um2, core 397.440 x 99.360 um
    scan replacement: 12247 flops replaced, 8 synchronizer flops left out
    scan chain 0: 1531 registers ... scan chain 7: 1530 registers

Synthesis mapped 13.8% of the cells to SLVT. Global placement with the flat macro rows then passed every check
of the flow: check_setup in the func, shift and merged modes, legal macros and cells, both supplies connected,
and the floorplan targets (utilization 51.1%, halos, pin sides, orientation, eight chains of 1,530 or 1,531
registers with no synchronizer). The early sign-off run passed lock, placement (taps), exceptions, constrained
and sdc, once three port entries were added to a trial copy of the sign-off configuration for the scan ports,
the clock and reset drivers and the shift mode.

Timing-driven global placement did not finish: after 15 minutes its virtual repair_design had not repaired the
first of 79,938 nets. repair_design at the next stage stalled the same way. A stack trace showed it in
RepairDesign::repairNet, recomputing delays, and the largest net was scan_en behind its port buffer::

    net153 driver: input153 (BUFx2_ASAP7_75t_L) ... 12361 loads

scan_en now gets a tree once the cells have locations: its pins are binned by 25 um squares, 63 bins on this
outline, each driven by a BUFx4 at the centre of its pins, and repair_design sizes the rest. Global placement
was left plain on this floorplan, and is timing-driven again since (timing_driven_placement.rst).

=======================================  ==============  ===============
step on the placed netlist, 4 threads    run time        result
=======================================  ==============  ===============
timing-driven global placement           over 23 min     stopped
plain global placement (8 threads)       3 min           checks pass
repair_design, scan_en as one net        over 5 min      no net done
repair_design, scan_en tree first        2 min 9 s       1,100 nets, +2.9% area
=======================================  ==============  ===============

The decisive result of this run is the macro pin access, recorded in macro_pin_access.rst: no pin of a flat
macro can be reached, so this floorplan is not taken further. runs/placed_flat_trial.png shows it.
