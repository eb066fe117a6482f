Scan order by clock arrival
===========================

Run ``cts-scan-order``, from the frozen design's clock tree (RTL d2800cb, ``7_tree.odb`` rebuilt with the flow of
this record's commit), fast and slow corners, placement parasitics with clock wires on M5, 8 threads.

Cause
-----

The chains were stitched by location after global placement, before the clock tree existed. Neighbouring registers
often hang on different gated branches, whose arrivals spread over 50 to 100 ps at FF within one chain's slice, so
many shift paths captured well after they launched. On the tree before repair, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Endpoints short of hold
     - Stitched by location
     - Ordered by arrival
   * - SI pins
     - 3,062 (-67.2 ns in total, worst -144.3 ps)
     - 1,770 (-22.3 ns, worst -85.5 ps)
   * - D pins
     - 1,305 (-18.8 ns)
     - 1,316 (-18.8 ns)
   * - Scan hop length (um)
     - 32,461
     - 35,992

Fix
---

``flow/scan_reorder.tcl`` runs at the start of the repair stage after the tree. Each chain keeps its registers and
its slice. Its clk registers are sorted into 10 ps windows of falling arrival at the fast corner, the latest window
first, and the chain snakes through each window in turn. A shift path then captures at most one window after it
launches. The hclk registers and the lockup latch stay as stitched. The first register of each chain is taken from
behind the ``scan_in`` buffers that placement repair put in, the last one drives the ``scan_out`` buffers, and the
first window starts at its end nearer to the scan input. repair_design then runs before timing repair, and the
listing that the scan shift simulation reads is rewritten.

The first version of the script tied each new first register straight to its ``scan_in`` net and removed the
buffers there as unloaded. ``scan_in[7]`` then missed setup by 30.9 ps with 1,089 ps of slew at the SI pin, and 15
pins broke the slew limit (design review R27). The results below are from the fixed script.

Result
------

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - Stitched by location (freeze-d2800cb)
     - Ordered by arrival (cts-scan-order)
   * - Hold endpoints before repair
     - 7,999
     - 6,436
   * - Hold buffers
     - 16,333
     - 13,334
   * - Hold (ps)
     - -96.6 (RSZ-0064)
     - +5.8
   * - Setup (ps)
     - +0.1
     - +0.7
   * - Slew, capacitance and fanout violators
     - not listed
     - none

A 6-thread trial of the first version gave 13,312 buffers. ``scripts/scan_shift.sh`` on the first version's repaired
database shifted a walking one and a random word through all eight chains (1,788 or 1,787 cycles each, no bit
wrong). It has not been run on the fixed version before global route.
