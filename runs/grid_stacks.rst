Grid stacks on a macro grid's V8 array
======================================

Faults
------

The GDS of both release 1.0 databases, the frozen design (``build/flow/final.gds``) and the kit-update ECO
(``build/flow_kiteco/swap/final.gds``), broke two of the kit's rules in two places, at x = 110.5 um beside TS0's west
face:

- M8.L.1 (minimum feature length of M8, 40 nm) at (110.496, 19.770) and (110.496, 79.270) um
- V8.W.1 (exact width of a V8 cut) at (110.505 to 110.659, 19.703 to 19.711) um

Sign-off's drc check reads only some windows of a die this large (91 of 451 windows here), and none of its default
draw lay on these places, so release 1.0's sign-off runs passed drc.

Cause
-----

Two M6 VSS straps of the core grid end 0.072 um before TS0's west face (x = 110.712 um), under the M9 VSS strap
from x = 110.48 to 111.68 um. pdngen joins each of them to that M9 strap through a stack as wide as their overlap,
0.232 um (``via6_7``, ``via7_8`` and ``via8_9_232_288_2_2``). TS0's own grid has an M8 VSS strap from x = 110.48 um
at the same heights, joined to the same M9 strap by a V8 array of 4 by 11 cuts. Read from the grid's database
(``3_pdn.odb``) of the rebuild of commit 162ec51:

=======  ==============================  =========================================
place    core stack's V8 array (um)      macro grid's V8 array (um)
=======  ==============================  =========================================
lower    110.480 19.683 110.712 19.877   110.480 19.270 111.680 19.770
upper    110.480 79.083 110.712 79.277   110.480 79.270 111.680 79.770
=======  ==============================  =========================================

The stack's M8 pad and the strap merge into one M8 shape with an edge of 32 nm, and at the lower place the two
arrays' V8 cuts overlap into cuts of 69 by 72 nm. These are the only two pairs of V8 arrays of one net that overlap
or stand closer than the V8 spacing anywhere on the die.

Fix
---

The final stage removes each M6 to M9 stack whose V8 array overlaps, or stands within 57 nm of, another V8 array of
the same net, and keeps the larger array (``flow/grid_trim.tcl``, called by ``flow/finish.tcl`` before the fill).
It stops the flow if such a stack is not a V6, V7 and V8 array on an M6 strap, if the M6 strap has no other stack to
M9, or if a pair remains. Each of the two M6 straps keeps two other stacks. ``check_power_grid`` then finds every
shape of VDD and VSS connected. Only supply metal is removed, on the routed database, so the route, the placement
and the signal wires are unchanged, and the frozen stages up to the post-route ECO (``10_eco.odb``) are those of
release 1.0. The kit-update ECO starts from the frozen final database, so it inherits the trimmed grid.

The grid script (``flow/pdn.tcl``) was left as it is, so that the databases from the grid to the post-route ECO
stay those of release 1.0. pdngen still builds the two stacks, and the router saw them as obstructions.

Own measure of the grid layers
------------------------------

The flow's DRC deck measures M8 and M9 gaps by projection, so edges that face each other only corner to corner are
not measured, and it judges the 43 nm rule (one edge under 80 nm) only between shapes that have no edge of 80 nm or
more. ``scripts/grid_gaps.py`` reads the whole GDS and measures M8, V8 and M9, which carry only the supply grid:
edges under 40 nm, V8 cuts other than 40 by 40 or 40 by 120 nm, and every gap under 1.2 um with the Euclidean
metric, judged by the design rule manual's spacing for the lengths of its two edges (40, 43 or 46 nm).

- the grid as pdngen builds it (``3_pdn``, ``make grid-gaps-bad``): FAIL, 2 M8 edges of 32 nm and 2 V8 cuts of 69
  by 72 nm; no gap under its rule
- the trimmed frozen design (``make grid-gaps``): PASS, 0 violations; 36 M8 gaps under 1.2 um, none at an edge under
  80 nm; 13,376 V8 cuts
- the trimmed kit-update ECO (``make grid-gaps-eco``): PASS, the same figures

No gap at a short edge under its rule was found on M8 or M9 in either GDS. M2 to M7 were not measured this way; on
those layers the deck's own rules alone were run, in sign-off's windows.

Rebuild and sign-off (run ``grid-2fa966d``)
-------------------------------------------

Commit 2fa966d on a new machine with an empty cache, built by make in the working checkout:

- the frozen design from synthesis to the post-route ECO (``10_eco.odb``) in 85 min 49 s: the post-route ECO read
  setup +53.5 ps and hold +0.9 ps after its swaps, as in release 1.0
- the final stage and GDS in 2 min 47 s: two stacks removed, both supply nets whole
- the kit-update ECO to GDS in 64 min 33 s: 135 banned instances replaced, every signal net routed again along the
  guides in 55 min 57 s (36.4 GB peak; markers after each pass 21,417, 2,773, 1,599, 71, 0, as in release 1.0),
  then setup +19.2 ps and hold +2.3 ps, and the same one hold swap as in release 1.0 took hold to
  +3.6 ps

``signoff run --release`` on the rebuilt databases, each at ``-j 6`` beside the other:

=====================  ==================================================  ==============================
run                    verdict                                             figures
=====================  ==================================================  ==============================
``grid-2fa966d``       SIGNOFF PASS, 29 checks pass, 5 not applicable      setup +53.5 ps at SS, hold
                                                                           +0.9 ps at FF, 81.6 mW at TT,
                                                                           drop 2.10%
``grid-2fa966d-eco``   SIGNOFF PASS, 30 checks pass, 4 not applicable      setup +19.2 ps at SS, hold
                                                                           +3.6 ps at FF, 82.1 mW at TT,
                                                                           drop 2.10%
=====================  ==================================================  ==============================

These are release 1.0's figures. Runs of ``--only drc --seed 2``, the draw that the fault report names as covering
the first place, passed on both GDS (the frozen one before the sign-off runs, the ECO's beside them); which windows
that draw read was not checked. No run was made with ``--record``, so ``runs/signoff.csv`` is unchanged. The own
checks of ``make signoff`` (scan shift, kit margin, ECO targets, clock report and the rest) and both hand-offs were
not run on these databases; the hand-off views of release 1.0 hold the GDS with the two faults.
