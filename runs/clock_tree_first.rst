First clock tree on the trial netlist
=====================================

Runs ``cts-trial`` and ``cts-trial-balance``, both from the placed database of run ``e0a0f82-kept-buffers``
(RTL 8ea331f, 87,850 cells), SS with placement parasitics and clock wires estimated on M5.

The tree builder ran with the SRAM clock pins taken off, LVT buffers from BUFx4 to BUFx16f, clusters of 20 sinks
within 40 um and a buffer every 60 um. It first stopped with::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx13_ASAP7_75t_SL.

and, with SLVT barred, with the same error on ``CKINVDCx9p33_ASAP7_75t_R``. The cells are in the LEFs; the error
appears once the fast corner's libraries are loaded beside the slow ones. Dummy loads are now left out
(``-dont_use_dummy_load``).

Tree
----

The flow's own report (``flow/clock_report.tcl``) groups the clock pins by the clock gate above them. At SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean arrival (ps)
     - Spread (ps)
   * - Ungated registers
     - 2,677
     - 499
     - 115 (465 to 580)
   * - Engine gate
     - 5,313
     - 454
     - 48
   * - Other gated branches (116)
     - 16 to 1,024
     - 414 to 542
     - 1 to 50
   * - SRAM clock pins
     - 10
     - 552
     - 75
   * - hclk registers
     - 102
     - 86
     - 3

Two causes were read from the clock paths:

* The builder's latency balancing put eight delay buffers (165 ps) in front of the ungated branch and few in front
  of the gated ones, so branch means spread over 130 ps. The clock gates themselves sit 180 to 300 ps up the tree,
  which leaves the gate enables 300 ps less time than a register path (``engine.busy_q`` to
  ``engine.engine_gate``, still 278 ps of slack).
* A fakeram clock pin loads 25 fF. Hung straight on a leaf net, three SRAMs slowed ``clkbuf_leaf_32_clk_regs`` to
  129 ps (104 ps slew), and each SRAM arrived up to 120 ps after the registers that drive its inputs. Each SRAM now
  has a buffer of its own beside the nearest leaf buffer.

Hold before repair was -140.6 ps at ``GG1.ram/wd_in[4]`` (50 ps macro hold plus 90 ps of skew). At the fast corner
the failing endpoints were 2,694 SI pins, 806 D pins, 907 SRAM inputs and 116 SE pins.

Balancing by hand (rejected)
----------------------------

``cts-trial-balance`` removed the builder's 70 delay buffers and put a chain of BUFx2 in front of each branch's root
pin to bring its mean up to the latest branch. That took 1,280 buffers, and after legalization the branch means
spread over 506 to 610 ps with the insertion delay 60 ps higher, against 414 to 542 before. The script was not kept.

Clock gate clones (rejected)
----------------------------

``cts-trial-clones`` split each of the 116 clock gates into clones of at most 20 clock pins, grouped by location
and placed beside their registers (760 clones, all ICGx4 LVT), so that no gate stood far up the tree. The gated
branch means then spread over 389 to 491 ps and the ungated registers over 433 to 549 ps, which is no better
than the stock tree's 414 to 580 ps. The clones' enable nets, up to 266 loads each, were left unbuffered, which
put setup at -1,822 ps. The clones were not kept.

Repair
------

Setup repair then hold repair with a 10 ps margin, both corners loaded, HB delay cells freed:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Tree built
     - -201.6 (scan_en into hclk SE pins)
     - -140.6
     - 87,850
   * - SDC fix, setup repair
     - +8.5
     - -140.6
     -
   * - Hold repair
     - -44.6
     - -85.7
     - 104,441 (16,518 hold buffers, +5.6% area)

The first setup figure came from the merged mode's scan_en: its ten-cycle multicycle is outranked by the one-period
bound of the clk to hclk crossing, which reached the hclk registers' SE pins. The SDC now gives scan_en a
ten-cycle bound to hclk in the merged mode.

Hold repair stopped at its limit of 20% of the cells with 84 ps to go, so the limit was raised to 40%
(HOLD_BUFFER_PERCENT). With 2,829 endpoints left at global route, hold repair on global-route parasitics managed
about 30 endpoints a minute, because each repair reroutes the nets that it touches; hold is now repaired on the
placement estimate at that stage and the design routed again.
