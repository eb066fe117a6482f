=====================================
Release 1.1: area and power recovery
=====================================

Release 1.1 (configuration ``horehound_rec``) is the same RTL as release 1.0 (``rtl/`` of 532f9f5), built again from
synthesis on the revised kit of ``make kit-update`` in ``build/flow_rec``. It keeps release 1.0's die, core, ports,
pin order and floorplan, and every target of release 1.0, and it must come in at most 98,000 placed cells, at most
24.1 mW outside the macros at TT on the workload and at least +15 ps of setup at SS. Our own targets are at most
8,500 hold-fix cells, every gated branch within 30 ps of the ungated registers at SS, SLVT at most 28% of cells and
hold at FF at least +3 ps in both modes.

Release 1.0 stays as it was: ``make signoff`` builds and signs it off with the same settings. The recovery's
settings are in ``flow/rec.mk``, which the Makefile reads only for ``BUILD_VARIANT=rec``, and each script change that
the recovery needs is off unless one of those settings is given.

Reading of release 1.0
======================

We read the shipped kit-update database (sign-off run ``release-a0f117d-eco``) before choosing anything.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Source
   * - Placed cells
     - 107,628
     - sign-off
   * - Power outside the macros, TT
     - 26.2 mW
     - sign-off, ``power_mw - macro_power_mw``
   * - Clock buffers
     - 1,300 BUFx16f (8.2 mW), 466 BUFx4, 196 BUFx8, 19 BUFx12f
     - sign-off ``power/instances.tsv``
   * - Hold-fix cells
     - 18,662, every one a BUFx2
     - ``make hold-buffers``
   * - Setup at SS
     - +19.2 ps, clock-gating checks of the table entry gates
     - sign-off
   * - Gated branches at SS
     - engine branch -2.1 ps, latest branch +49.0 ps (``statistics.lane[2]``)
     - ``make clock-report`` on sign-off's parasitics

Of the 1,300 BUFx16f, 749 are leaf buffers that drive 15 registers each, 478 are tree buffers that drive about
three buffers each and 73 are the tree builder's delay buffers. A BUFx16f driving 15 clock pins draws 6.0 uW, of
which 3.4 uW is internal, and a BUFx8 on the same load draws nearly as much, so the tree's power follows the number
of its buffers more than their size.

Hold-fix cells by class on that database, and the loss of hold slack at FF from the global route's estimate to the
extraction, by class (endpoints within 40 ps of their limit on either side):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Median
     - 90th
     - 99th
     - Worst (ps)
   * - Scan inputs
     - 6,374
     - 13,901
     - 0.8
     - 3.0
     - 10.6
     - 28.1
   * - Shared scan and data
     - 5,038
     -
     -
     -
     -
     -
   * - Functional data
     - 5,300
     - 7,261
     - 1.3
     - 5.0
     - 14.4
     - 25.6
   * - SRAM inputs
     - 1,946
     - 141
     - 11.4
     - 22.1
     - 28.5
     - 30.3

Before hold repair (the frozen design's ``7_tree``, placement estimate, FF), 3,671 of 14,303 scan inputs had negative
hold slack and the median scan input stood at +15.0 ps, so the single 15 ps margin padded about half of the chains'
hops. Release 1.0 freed the LVT HB cells after its stages' first repairs, and its hold repair used BUFx2 (16 ps at FF)
throughout. On the same tree, with the HB cells freed in LVT and RVT before any repair, the same repair at the same
margin placed 8,228 hold cells, 8,170 of them HB4xp67 (37 ps at FF), against 16,940 BUFx2.

Changes
=======

1. **Revised kit from synthesis.** The 126 banned cells are dont-use in synthesis and in every stage, and every
   stage estimates with the kit's layer RC. The route is extracted with the kit's rules, for the ECO stage and for
   sign-off.
2. **Hold margins by class.** Each class keeps a margin against its loss from global route to extraction, taken among
   the endpoints within 25 ps of their limit at global route, where the repaired endpoints sit:

   .. list-table::
      :header-rows: 1

      * - Class
        - Margin
        - Lost more than the margin
      * - Functional data
        - 12 ps
        - 0.6%
      * - Scan inputs
        - 10 ps
        - 0.3%
      * - SRAM inputs
        - 12 ps and 15 ps of guard
        - worst loss 30.3 ps

   A first repair runs with the scan inputs' hold checks disabled, and a second over every endpoint at 10 ps then
   reaches only them. The endpoints that lose more than their margin were to be left to the flavor swaps after
   routing (7 to 10 ps a swap), with hold cells after routing and every net routed again along the guides named as
   the fallback. On the recovery's route the swaps left one scan input at -8.1 ps and three pins over the slew limit,
   so the fallback is now the setting (run record, Route and ECO). Its route moves wires after its repair, so the
   routed database is then extracted again and repaired by flavor swaps in place, to 8 ps of hold on that extraction,
   as the kit-update ECO's route is.
3. **Delay cells for hold.** HB1xp67 to HB4xp67 in LVT and RVT are freed as each repair stage is loaded, so that the
   resizer lists them at its first repair.
4. **Scan hops.** The chains keep their order by falling clock arrival in 10 ps windows and their ends about the
   mean arrival. The count falls through items 2 and 3.
5. **Clock tree.** No BUFx16f: BUFx12f at the root and on the tree, BUFx8 leaves of up to 30 registers within 30 um,
   tree buffers 100 um apart, leaves over 30 um split as before (trial t3 of the run record). On the final global
   route, each leaf whose register clock pins read over 60 ps at SS (about 48 ps at TT) becomes a BUFx12f.
6. **Gated branches on the route.** The early gated branches get their delay buffers once more on the final global
   route's parasitics, before the last hold repair on the same parasitics (R42). Late branches stay on their taps,
   because moving a gate's clock pin in an incremental route stopped the session.
7. **Table entry gates.** Their clock pins see the clock long before the register that drives their enable, which
   sets the clock-gating checks among the worst setup paths. We read their slack at every rebuild and change nothing
   there while it stays above +15 ps.
8. **Setup before routing.** The repairs before routing aim at +15 ps, since the estimates already carry the kit
   revision.
9. **Flavor recovery.** With flavor swaps alone, the ECO stage takes SLVT cells to LVT where every pin of the cell
   and every load of its input nets keeps 20 ps of setup over the ECO's 20 ps margin and hold keeps its guard (the
   swap guards of R52). SLVT leaked 0.19 of release 1.0's 0.25 mW of cell leakage at TT, so this is worth little
   power. Since the ECO now repairs with new cells and a new route (item 2), these swaps do not run in the release.
10. **LB0's address path.** Release 1.0's worst setup path ran through hold buffers into LB0's address. We read the
    recovery's SRAM input paths at global route for hold cells on setup-critical paths.

Judgement
=========

The rebuild is judged at the tree, after the tree's repairs and at global route, before any detailed route: placed
cells and hold cells, clock power and slew at TT, setup at SS (the gating checks by name), hold at FF, the gated
branches' offsets and global-route overflow. Detailed routing starts only with no overflow, setup at least +15 ps
and hold at least the margins. The boundary is shown by the hand-off's LEF and pin-order files, which must equal
release 1.0's byte for byte (their checksums are kept in ``flow/rec_boundary.sha256``), since the die, pins and
outline come from the same floorplan script and settings.
