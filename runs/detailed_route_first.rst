First detailed route of the frozen design
=========================================

Run ``freeze-d2800cb-drt``, from the globally routed database of ``freeze-d2800cb`` (no overflow, setup -14.0 ps,
hold -46.7 ps on global-route parasitics), 10 threads.

Pin access took 10 minutes. The first pass of the router took 50 minutes, left 48,499 violations and peaked at
34 GB::

    [INFO DRT-0199]   Number of violations = 48499.

The second pass worked through 10% of the die in 6.6 minutes at 36.8 GB, which put that pass alone at about an hour.
With the stock limit of 64 passes the route would not have ended within the session, so the run was stopped and
routed again with one pass (``freeze-d2800cb-drt1``), to reach fill, GDS and a whole sign-off run with the violations
left in place. The post-route ECO stage was not run on that database.

Cause and next step
-------------------

Global route left M2 and M3 at 33% and 35% of their capacity and M5 to M7 under 16%, with one adjustment of 0.25 on
every layer. The router then had to settle almost a million vias and most of its violations on the lowest layers.
Higher adjustments on M2 and M3, as on the other kits (0.5 to 0.65 on the first metal), would push wiring up before
detailed routing; that has not been tried yet. The hold buffers also add to the count: 16,333 after the clock tree
and 1,351 at global route, most of them on scan paths between clock branches that arrive up to 100 ps apart.

The single-pass route (``freeze-d2800cb-drt1``, 12 threads) also ran the router's first optimization pass, since the
pass limit counts from zero. It took 1 h 43 min with a peak of 39 GB and left::

    [INFO DRT-0199]   Number of violations = 16552.

check_antennas found no violation. The database was filled (fillers of all three flavors; the first fill stopped with
DPL-0050 for want of an RVT filler) and streamed to GDS (158 MB, fakeram cells empty), without the post-route ECO.
The design area was 22,749 um2, 56% of the core. The whole sign-off run on it was not made in this session.

