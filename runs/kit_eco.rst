Kit-update ECO on the swap ECO's database
=========================================

Run ``kit-eco-06d211e-swap``: the kit-update ECO on the frozen design's final database of ``closure-06d211e-r4-swap``
(flow commits c70562c and 4fb6bfe), in ``build/flow_kiteco``. Every step ran by make::

    make kit-update
    make build/flow_kiteco/kit_eco_guided.odb NUM_CORES=4    # repair up to the guided database
    make kit-eco NUM_CORES=12                                # route
    make kit-eco-gds NUM_CORES=12     # extraction, flavor swaps, GDS
    make eco-targets

Repair
------

The frozen database under the revised RC read +21.0 ps of setup at SS and +1.7 ps of hold at FF, as ``make
kit-margin`` did. It held no SLVT register, latch or clock gate, since the frozen flow keeps registers at LVT and RVT,
and 132 banned three-group cells::

    kit_eco:    47 AOI211x1_ASAP7_75t_R
    kit_eco:    16 AOI211x1_ASAP7_75t_SL
    kit_eco:    51 AOI221x1_ASAP7_75t_R
    kit_eco:    18 AOI221x1_ASAP7_75t_SL
    kit_eco: 0 sequential instances swapped to their twins
    kit_eco: 132 three-group instances replaced

The global route now stands in place during the edits, as in the frozen design's ECO. The repair added 3 slew
buffers, swapped one cell's flavor and added 10 hold buffers, and kept 107,415 of 107,547 frozen logic cells in
place (99.88%). It took about 10 minutes at 4 threads.

=================================  ==============  =============
state (revised RC)                 setup WNS (ps)  hold WNS (ps)
=================================  ==============  =============
frozen                             +21.0           +1.7
after the replacements             -7.5            +1.7
after repair and legalization      +30.4           +3.0
routed, before the swaps           +19.8           +1.8
after one hold swap                +19.8           +3.6
=================================  ==============  =============

Route
-----

The route took every wire and routed the whole design again along the ECO's global route (``KIT_ECO_REWIRE=1``),
since incremental routes of the frozen design's ECO had stopped with DRT-1231 on untouched pins. It ran at
12 threads, beside CI, the frozen design's own checks and its hand-off in its first hour, and converged::

    eco_route: every signal net loses its wires (107857 nets), guides kept
    [INFO DRT-0199]   Number of violations = 20965.
    [INFO DRT-0199]   Number of violations = 2730.
    [INFO DRT-0199]   Number of violations = 1666.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco_route.sh: routed in 9120 s, attempt 1, 37537244 kB peak

The frozen design's first route took five passes from 20,386 markers. This one needed seven from 20,965, and
2 h 32 min with a peak of 37.5 GB.

Timing after the route
----------------------

The route moved clock wires too, so the routed ECO is extracted with the revised rules and timed again
(``flow/kit_eco_swap.tcl``). Hold had fallen from +3.0 to +1.8 ps at FF, and one register took its slower flavor::

    kit_eco_swap: routed ECO reads setup 19.8 ps, hold 1.8 ps
    hold swap: statistics.serve_b_q$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, statistics.slot_b_q[0]$_DFF_P_/SI hold 1.8 -> 11.3 ps, setup 223.0 ps
    kit_eco_swap: setup 19.8 ps, hold 3.6 ps

The stage reads the extraction again before its final figures (design review R51). It ran the swaps with the guards
of flow commit 4fb6bfe, which read only the swapped cell's output pins (R52). A trial of the same stage on the
frozen database under the revised RC took hold from 1.7 to 3.0 ps with 11 swaps and then failed, as it must, on the
132 banned instances that the frozen database still holds.

ECO targets
-----------

``make eco-targets`` on the ECO's DEF::

    banned instances: 0
    pins unmoved: 291 of 291, added: 0
    macros unmoved: 10 of 10
    logic cells unmoved: 107415 of 107547 (99.88%)
    SLVT share: 15616 of 107692 cells (14.50%)
    ECO TARGETS PASS

The same script failed on the frozen DEF (132 banned instances) and on a copy with LB0 moved one site, as it must.

Sign-off
--------

``signoff run signoff/horehound_eco.toml`` on the ECO's database with the revised extraction rules (run
``eco-06d211e-swap``, ``-j 12``, 32 minutes) passed 28 checks, among them slack (setup +19.8 ps at SS in mode func,
hold +3.6 ps at FF in both modes), clocks, electrical, routing, DRC on its drawn windows, LVS, drop (VDD 2.10%, VSS
1.89%) and the frozen check of ports, pins, pin order and outline. rtl failed on the same 16 registers as the frozen
design, and the record check asked for a run with ``--record``. With the pending row ``horehound_eco:rtl`` added, the
recorded run (``eco-06d211e-swap-record``, 36 minutes beside CI) ended::

    SIGNOFF OPEN horehound_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The gate-level scan shift (``scripts/scan_shift.sh`` on ``build/flow_kiteco/swap/final.odb`` with the frozen design's
chain listing) shifted all eight chains::

    SCAN SHIFT PASS: 8 chains of build/flow_kiteco/swap/final.odb (153 s)

Kit-update ECO on the rebuilt frozen design (``kit-eco-532f9f5``)
=================================================================

The frozen design was rebuilt from synthesis on RTL 532f9f5 and signed off (``full-532f9f5``, record
``runs/closure_rebuild.rst``), so the ECO above belongs to a database that make no longer builds. The ECO was started
again on the rebuilt final database, in ``build/flow_kiteco_r8``, with the flow of commit e451c83 (the same ECO
scripts, with R54's comment and R53's stop after a DRT-1231 in a full route).

Repair (``make kit-eco`` up to ``kit_eco_guided.odb``, 4 threads, beside the frozen design's sign-off run)::

    kit_eco: 135 banned instances in build/flow_r8/final.odb
    kit_eco: 1 sequential instances swapped to their twins
    kit_eco: 134 three-group instances replaced
    kit_eco: 0 banned instances left, 107348 of 107482 frozen logic cells unmoved (99.88%)
    kit_eco: 829 nets to route again

The banned set is 44 ``AOI211x1_ASAP7_75t_R``, 18 ``AOI211x1_ASAP7_75t_SL``, 1 ``AOI211x1_ASAP7_75t_L``, 58
``AOI221x1_ASAP7_75t_R``, 12 ``AOI221x1_ASAP7_75t_SL``, 1 ``AOI221x1_ASAP7_75t_L``, and, for the first time, one SLVT
scan flop (``registers.request_word[5]``, ``SDFHx2_ASAP7_75t_SL``, chosen by the frozen flow's timing repair), which
took its LVT twin in place. Timing with the revised RC on the frozen wires and estimates for the new gates' nets:

=====================================  ===========  ==========
step                                   setup at SS  hold at FF
=====================================  ===========  ==========
frozen database, revised RC            +29.5 ps     +1.4 ps
after the replacements                 +16.3 ps     +1.4 ps
after the repair                       +16.3 ps     +3.2 ps
=====================================  ===========  ==========

The repair added 8 slew buffers on 6 nets and 4 hold buffers.

Route
-----

The route was tried incrementally (``KIT_ECO_REWIRE=0``): only the 829 touched nets lose their wires, and
``scripts/eco_route.sh`` clears the nets of any pin that stops a session with DRT-1231 and starts again. The full
route along the guides took 2 h 32 min on the earlier database. The route session started at 02:59 at 12 threads,
after the frozen design's sign-off run, with nothing heavy beside it but a CI run and the hand-off.

The first session ran 1 h 19 min (4,732 s, 36.9 GB peak): pin access, then the first pass left 2,570 markers and
the second 826, and the third stopped between 70% and 80% of its way::

    [ERROR DRT-1231] Pin slave.ahb_hrdata\[25\]$_SDFFCE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin delay_line.stage\[2\].beat_q\[10\]$_DFF_P_/D does not have access point

Neither register was touched by the ECO. ``scripts/eco_route.sh`` cleared both instances' nets and started a second
session at 04:17, which was stopped after 13 minutes so that the work could land; it had not finished its first pass.
So the incremental route is not faster than the full route along the guides on this design: it spends its passes
over the whole die, and it meets DRT-1231 on untouched pins as the frozen design's routed ECOs did. The ECO of the
rebuilt design had no routed database, no sign-off run and no hand-off views at that point, and the next attempt
routed every net again along the guides.

Full route along the guides
---------------------------

``make kit-eco`` with ``KIT_ECO_REWIRE=1`` (the default since) at 12 threads took every signal wire of 107,783
nets and routed them again along the ECO's global route. It ran 6,684 s (1 h 51 min) at a peak of 36.7 GB; pin
access took 6 min 53 s. Markers after each pass::

    21417 -> 2773 -> 1599 -> 71 -> 0

It ended with no antenna violation, 571,701 fill cells, 536,982 um of wire and 935,584 vias.

Extraction with the revised rules and the swap stage (``flow/kit_eco_swap.tcl``)::

    kit_eco_swap: routed ECO reads setup 19.2 ps, hold 2.3 ps
    hold swap: delay_line.stage[3].beat_q[74] SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, delay_line.stage[4].beat_q[74]/D hold 2.3 -> 10.4 ps
    kit_eco_swap: setup 19.2 ps, hold 3.6 ps

``make eco-targets`` on its DEF::

    banned instances: 0
    pins unmoved: 291 of 291
    macros unmoved: 10 of 10
    logic cells unmoved: 107348 of 107482 (99.88%)
    SLVT share: 16080 of 107628 cells (14.94%)
    ECO TARGETS PASS

The two bad copies failed, as they must. ``make scan-shift-eco`` shifted all eight chains of the ECO's database
(``SCAN SHIFT PASS``, 163 s).

``signoff run signoff/horehound_eco.toml --record`` on this database passed grid, lvs, constrained, clocks, sdc and
drc (drc took 2,128 s) while it was watched, and wrote its figures into ``runs/signoff.csv``: setup +19.156 ps at SS,
hold +3.613 ps at FF, 82.055 mW at TT, 536,982 um of wire. Its report and its verdict line were lost with the machine
that ran it, so this run is not counted as a sign-off; the release run (``runs/release.rst``) routes the ECO again
from a clean checkout and gives the verdict.
