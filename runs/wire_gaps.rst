Gaps at short edges on M1 to M3, and the deck's draws
=====================================================

What the deck leaves out
------------------------

The flow's DRC deck (``asap7.lydrc`` in the platform) writes a marker of M1.S.3, and of M2.S.2 to M2.S.5 and M3.S.2
to M3.S.5, only where it touches no edge of 24 or 36 nm or more, for example
``m2.space(31.nm).polygons.not_interacting(m2.edges.with_length(24.nm..100.mm))``. The marker between the ends of
two 18 nm wires touches the long sides of both wires, so such a gap is not judged at all. The sign-off command runs
that deck on 91 of the die's 451 windows of about 10 um in each draw.

Own measure (``scripts/wire_gaps.py``)
--------------------------------------

The script reads M1, M2 and M3 of the whole GDS and measures every gap under 36 nm with the Euclidean metric,
intra- and inter-polygon, with the whole length of both edges. It judges each gap by the ASAP7 PDK Design Rule
Manual, section "M1-M3 Design Rules" (Table 3.12.1), which names its rules side to side (S.1, 18 nm, both edges
over 36 nm), tip to side (S.2, 25 nm, one edge 36 nm or less and the other over 36 nm), tip to tip (S.3, 27 nm, both
24 to 36 nm; S.4 and S.5, 31 nm, one or both under 24 nm) and corner to corner (S.6, 20 nm):

- edges whose projections overlap face each other, and their gap is judged by S.1 to S.5 for their two lengths
- edges that meet only corner to corner are judged by S.6

The corner gaps between two edges of 36 nm or less that stand under the tip rule for their lengths are counted and
reported, not failed. That is the reading above: the manual gives corner to corner a rule of its own.

On M1, the router's V1 pads (18 by 22 nm) overhang the cells' M1 pins, and the merged shape has jogs and short edges
that break S.2, S.4, S.5 and S.6. The sign-off command counts those four M1 classes as stock, since stock blocks
break them too, and so does the script: it counts them and does not fail on them. Every other violation fails.

Results
-------

Run ``wire-0fe6b6d``: commit 0fe6b6d's script on the GDS of run ``grid-2fa966d`` (working checkout). Each GDS took
about 3.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Frozen design (``make wire-gaps``)
     - Kit-update ECO (``make wire-gaps-eco``)
     - ``gcd``, the flow's own design, built by the stock flow on this machine
   * - M1, outside the stock classes
     - 0
     - 0
     - 0
   * - M1, stock classes
     - S.2 20,339; S.4 9,226; S.5 3,751; S.6 16,944; every one at a V1 pad
     - S.2 20,336; S.4 9,246; S.5 3,790; S.6 16,880; every one at a V1 pad
     - S.2 84; S.4 19; S.5 9; S.6 34; every one at a V1 pad
   * - M2
     - 0; smallest facing gap at a short edge 31.00 nm, corner 27.75 nm
     - 0; 31.00 nm facing, 28.25 nm corner
     - 0; 35.00 nm facing, 31.50 nm corner
   * - M3
     - 0; smallest facing gap at a short edge 26.00 nm, corner 27.00 nm
     - 0; 26.00 nm facing, 27.00 nm corner
     - 8 M3.S.2 at 21 nm (a 34 nm edge against a long one)
   * - corner gaps between two short edges under their tip rule (M1, M2, M3)
     - 204,874; 5; 569
     - 205,088; 5; 567
     - 157; 0; 2

Verdicts: WIRE GAPS PASS on both databases. ``gcd`` was built with ``make DESIGN_CONFIG=./designs/asap7/gcd/config.mk``
in ``$FLOW_HOME`` with its results outside the repository, only to see which classes a stock block breaks: the same
four M1 classes, all at V1 pads, and M3.S.2 eight times.

Under a reading in which the tip rules held corner to corner too, 569 M3 gaps of the frozen design (567 of the ECO;
27.0 to 29.25 nm between the 18 nm ends of two wires on neighbouring tracks, 20 to 23 nm apart along them) and 5 M2
gaps of each (27.75 to 29.25 nm, of the same kind) would break S.4, whose rule is 31 nm. They meet S.6 (20 nm). The M1
figure counts the cells' own shapes as well.

``make wire-gaps-bad`` draws six faults below the die's lower left corner into a copy of the frozen GDS and must see
the script fail on each: WIRE GAPS FAIL with 7 violations, M1.S.1 (15 nm between two 1 um sides), M2.S.3 (25 nm,
30 nm ends), M2.S.4 (20 nm between two 18 nm ends on one track), M2.S.5 (28 nm, 18 and 30 nm ends), M3.S.2 (an
18 nm end 20 nm from a side) and M3.S.6 twice (two squares 14.25 nm apart corner to corner).

Not measured by this script: V1 to V3, and M4 to M7. On those layers only the deck ran, in the windows listed below.

Draws of the deck
-----------------

The sign-off command's drc check runs the flow's deck on 91 of the die's 451 windows (41 by 11) in each draw, and
``--seed`` draws others. Each draw below ran as ``signoff run ... --only drc --seed N --out build/signoff/...`` on
the GDS of ``grid-2fa966d`` (frozen) or ``grid-2fa966d-eco`` (ECO), whose DEFs are byte for byte those of release
1.0.1 (``release-0fe6b6d``); the unnumbered draw is the one of a whole sign-off run, here the release's own. Each
passed drc with no marker outside the classes that stock blocks break. The windows read were counted from the clips
that each draw writes (``drc/window*.gds``), by their place on the grid of windows.

=========  ====================  ====================
draw       frozen: windows read  ECO: windows read
           in all so far         in all so far
=========  ====================  ====================
release    91                    91
seed 2     149                   150
seed 3     192                   194
seed 4     216                   217
seed 5     234                   235
seed 6     255                   256
seed 7     270                   271
seed 8     280                   281
seed 9     294                   295
seed 10    300                   301
=========  ====================  ====================

So the deck has read 300 of 451 windows of the frozen die (66.5%) and 301 of the ECO's (66.7%); the other windows
were not read by the deck. A draw took 12 to 27 minutes at 3 to 6 cores. Seed 2 draws two windows differently on the
two configurations, so the counts differ by one.
