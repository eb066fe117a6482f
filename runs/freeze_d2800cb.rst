Frozen design, first full pass
==============================

Run ``freeze-d2800cb``: RTL commit d2800cb, flow of commits 161025e to 45ba291, ``make`` in ``build/flow`` with 8
threads up to global route and 10 for detailed route.

Synthesis and outline
---------------------

Synthesis gave 87,480 cells (19,647 um2) with register arrays kept as named registers. The floorplan stage counts
each flop that scan will replace at its scan twin's area: 12,283 um2 of cells and 8,602 um2 of macros, over 0.52 with
a 4:1 core, give a height of 100.2 um, rounded up to 372 rows. The core is 401.76 x 100.44 um and the die 403.92 x
102.60 um (41,442.2 um2), the same to the site as the trial netlist's, and CORE_HEIGHT now holds it. The channel under
the macros is 16.39 um. The eight chains hold 1,787 or 1,788 flops each.

Placement and clock tree
------------------------

Detailed placement with timing repair found no setup violation at SS with ideal clocks; SLVT was 16.0% of cells.
After the tree, setup was repaired to +0.1 ps. Hold repair found 7,999 failing endpoints, inserted 16,333 buffers
and stopped (RSZ-0064) at -96.6 ps, on paths where a buffer would break setup.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - First route, global-route parasitics
     - -109.5
     - -803.5
     - -102.1
   * - Setup repair (56 endpoints), hold repair on the placement estimate (685 endpoints, 1,351 buffers), routed
       again
     - -14.0
     - -29.5
     - -46.7

No layer overflows; M2 and M3 carry 33% and 35% of their capacity, M6 16%.

The clock tree at SS on global-route parasitics, from ``flow/clock_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean arrival (ps)
     - Spread (ps)
   * - Ungated registers
     - 2,677
     - 550
     - 108 (512 to 620)
   * - Gated branches (116)
     - 16 to 5,313
     - 485 to 589
     - up to 50
   * - SRAM clock pins
     - 10
     - 560
     - 64
   * - hclk registers
     - 100
     - 89
     - 4

The arrival at SS, TT and FF, each in a session of its own (``make clock-report CLOCK_REPORT_STAGE=8_grt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk arrival (ps)
     - Branch means (ps)
     - hclk mean (ps)
   * - SS
     - 471 to 620
     - 485 to 589
     - 89
   * - TT
     - 351 to 488
     - 365 to 455
     - 64
   * - FF
     - 287 to 416
     - 300 to 380
     - 50

Checks on the frozen design
---------------------------

* ``make flow-check`` (three modes), ``make early``, ``make check-floorplan`` and ``make check-pin-order`` pass on
  the frozen placement, and the floorplan and pin-order scripts fail on their bad copies. ``make early`` first failed
  its sdc check: hresetn, now an AHB-Lite input, had no port entry. The entry was added.
* On the globally routed netlist, signoff's size, structure, crossings and equiv checks pass, and rtl fails: 655 of
  13,096 registers and 20 SRAM inputs differ, because synthesis names the bits of an unpacked array as one flat vector
  (``level_rows[5]`` for ``level_rows[1][0]``), so 1,829 RTL registers find no partner. Keeping register arrays out of
  memory inference (``--no-implicit-memories``) had halved the count from the trial netlist's 1,167. It stands in
  ``signoff/pending``.
* signoff's gatesim first failed every run from random and all-ones starts with an output beat before any input
  beat, at edge 4 after the first fall of rst_n. The bench armed its checks at edge 3, while the reset reaches
  m_axis_tvalid at edge 5, as the interface allows. With the bench arming from edge 5 (commit 95913a8), gatesim passes
  22 of 22 on the synthesized netlist and on the globally routed one, which stands in for the final netlist.
* ``scripts/scan_shift.sh`` on the globally routed database: all eight chains shift a walking one and a random word
  back after exactly their length (1,788 or 1,787 cycles), with the traced inversion, through the hold buffers that
  repair put on the scan paths.
* The kit-update margin run (``make kit-margin`` on this database, global-route estimates with M2 to M7 capacitance
  raised 12%) moved setup at SS from -14.0 to -54.2 ps (47 failing endpoints) and hold at FF from -46.7 to -54.3 ps.
  The 30 ps that the plan keeps for the kit update is therefore not there yet; it is 40 ps on this estimate.

Not done in this run: the detailed route did not end (``runs/detailed_route_first.rst``), so the post-route ECO, fill,
GDS, the scan shift simulation on the final netlist and the whole sign-off run are still to come.

