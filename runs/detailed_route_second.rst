Second route of the frozen design
=================================

Run ``freeze-d2800cb-route2``: the frozen RTL (d2800cb) rebuilt from synthesis with the flow of commit c3d4214, so
with the scan order by clock arrival (``runs/scan_order.rst``) and global-route adjustments of 0.5, 0.4 and 0.25 on
M2, M3 and M4 to M7 in place of 0.25 on every layer. Stages up to global route at 8 threads, detailed route at 12.

Global route
------------

Setup repair at global route reached +0.6 ps on its own parasitics, but hold is repaired on the placement estimate
and the design is then routed again from the start, which left:

.. list-table::
   :header-rows: 1

   * - Global route, SS and FF
     - Before repair
     - End of stage
     - freeze-d2800cb, end of stage
   * - Setup WNS (ps)
     - -128.5
     - -58.8
     - -14.0
   * - Setup TNS (ps)
     - -2,560.3
     - -654.0
     - -29.5
   * - Hold (ps)
     - -100.1
     - -46.0
     - -46.7
   * - Hold buffers in the stage
     - 
     - 12
     - 1,351

No layer overflowed. At the end of the stage M2 to M7 carried 39.9%, 39.9%, 25.6%, 13.2%, 17.6% and 0.9% of their
reduced capacity (M2 216,711 of 543,347). The worst setup paths end on the enables of the table clock gates, whose
clock arrives 176 ps before that of the registers that launch them::

    Endpoint: tables.g_staged_mantissa[7].entry_gate.icg (rising clock gating-check end-point clocked by clk)
      560.3  clock network delay (propagated)      launch, registers.request_word[5]
      383.8  clock network delay (propagated)      capture, the gate
      -40.6  slack (VIOLATED)

Sixteen pins were up to 42 ps over the 320 ps slew limit after the last route, and check_antennas found nothing.
The ECO stage now repairs slew first.

Detailed route
--------------

Pin access took 8 minutes. The first pass took 38 minutes and peaked at 36 GB, and left fewer violations than the
first route of the frozen design (48,499), most of them shorts on M3 and end-of-line keep-outs on M2::

    [INFO DRT-0199]   Number of violations = 42804.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    370      0    206      0     26      0     34      0
    EOL                  0    912      0    389      0    110      0     60      0     15      0     21
    Metal Spacing      117    446      0   2193      0    194      0    406      0    357      0    106
    Recheck             16   9175      0   5112      0    959      0    149      0     40      0      8
    Short                0   1426     31  11687     25    195     35    118      3     50      7     23
    eolKeepOut           0   6591      0    542      0    452      0    118      0     61      0     19

The next two passes took 48 and 36 minutes and barely moved the shorts on M3:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations
     - Shorts on M3
     - End-of-line keep-out on M2
   * - 0
     - 38
     - 42,804
     - 11,687
     - 6,591
   * - 1
     - 48
     - 13,968
     - 9,955
     - 1,290
   * - 2
     - 36
     - 13,368
     - 9,820
     - 1,077

The route was stopped in its fourth pass as not converging. Its violation markers were not written, since the flow
wrote them every tenth pass; it now writes them after every pass.

Cause and next step
-------------------

Shorts that survive rip-up and reroute usually touch fixed shapes, here the power grid's via stacks. The core grid drops from each 1.2 um M9 strap to every M2 rail of its net through one stack,
10,921 of them, each with a 1.18 um pad on M3 to M8. The pads of one strap stand 0.54 um apart, so no M3 track
passes under an M9 strap, and the 75 straps close 22% of the M3 tracks over the whole core. Global route sees this
as a capacity loss (M3 was derated by 51% with an adjustment of 0.4), but pin access under the straps and the wires
around their edges are left to the detailed router.

A first pass of the router was run again on the same globally routed database (``freeze-d2800cb-drt-markers``,
12 threads, 39 minutes), only to write its markers. Of its 8,798 shorts on M3, 8,703 are between a signal net and
VDD or VSS, and 8,726 lie within 0.3 um of an M9 strap. They are signal wires run upright on M3 through the
stacks' pads, 0.54 um apart, for instance::

    violation type: Short
        srcs: net:_011446_ net:VSS
        bbox = (3.4200, 9.1630) - (3.4380, 9.1970) on Layer M3

The next route therefore needs a grid whose stacks leave M3 free under the straps, for instance narrow M5 and M6
straps between the rails and M9, so that each stack to the rails is a few tracks wide. That changes the power grid
and needs its own review and an IR-drop run before it is taken.

Not done: the post-route ECO, fill, GDS, extraction, the kit-update margin on extracted wires and the whole
sign-off run, all of which wait for a routed database.
