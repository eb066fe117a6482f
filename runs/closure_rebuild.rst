=======================================
Closure rebuild of RTL 06d211e
=======================================

The first whole sign-off run (``full-06d211e-noeco``) left nine classes of misses. This record covers the rebuild
from the floorplan that puts every fix we could justify before routing into one run, and the trials that decided
the clock tree steps. The RTL is 06d211e throughout. The synthesis of the final rebuild also renames register array
bits as the sign-off's RTL check names them (``runs/rtl_naming.rst``).

Measurements on the last route
==============================

Hold buffers
------------

``make hold-buffers`` on the routed database of ``current-06d211e-route`` counts each hold buffer by the pins that
its chain of buffers reaches.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold buffers
     - Share
   * - functional data pins
     - 5,444
     - 37.9%
   * - scan inputs (shift paths)
     - 5,136
     - 35.7%
   * - SRAM inputs
     - 1,879
     - 13.1%
   * - shared by data and scan inputs
     - 1,858
     - 12.9%
   * - other (clock-gate enables, scan enables, SRAM with data)
     - 51
     - 0.4%
   * - total, of 106,493 cells
     - 14,368
     - 13.5%

The data class comes mostly from clock skew between gated branches. The clock report of that route puts the
engine's branch of 5,313 registers at 277 to 294 ps at SS and the ungated registers at 343 to 355 ps, while a few
small branches (``statistics.tile[*]``, ``statistics.mean_l_gate``, 16 to 32 registers each) arrive 40 to 55 ps late.
The scan class comes from the shift hops: a scan input's hold at FF exceeds the clock-to-output of its
neighbour, and the order by arrival windows leaves neighbours within 10 ps of each other. The SRAM class is the
50 ps hold of every fakeram input.

Hold at global route against extraction
----------------------------------------

The hold slack of each of the 44,094 endpoints at FF was read on ``current-06d211e-grt2`` (global-route estimate)
and on ``current-06d211e-route`` (extracted). Of the 17,880 endpoints within 30 ps of the limit at global route:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median loss
     - 99th percentile
     - Worst
   * - functional data pins
     - 4,340
     - 0.8 ps
     - 8.6 ps
     - 15.0 ps
   * - scan inputs
     - 13,261
     - 0.6 ps
     - 8.7 ps
     - 29.8 ps
   * - SRAM inputs
     - 279
     - 7.5 ps
     - 17.8 ps
     - 23.7 ps

The hold margin before routing is therefore 15 ps, and the repair stages add 10 ps of hold uncertainty at the ten
SRAM clock pins. What escapes is left to the post-route ECO, which repairs on extracted wires with a 3 ps margin.

Clock tree trials
=================

The trials ran the tree stage on the last route's placement (``flow_fix``) and were judged on the placement
estimate. Clock-pin slew comes from ``make clock-report``.

* The old tree. At TT 324 register clock pins read over 60 ps, worst 136.2 ps, all in leaves whose registers lie up
  to 74 um apart or whose leaf buffer stands up to 70 um from them (``clkbuf_3_2__f_delay_line.stage[0]...`` at
  (88.0, 46.7) um drives 14 registers at x 17 to 22 um, y 72 to 80 um).
* Leaves cut to 20 um with part buffers at the parts' centres. 216 pins stayed over 60 ps (worst 134.5 ps), because
  a leaf whose registers fit in 20 um but whose buffer stood far away was left as it was.
* Leaf buffers moved to their registers as well. No pin over 60 ps at TT (worst 43.7 ps, an SRAM clock pin), but
  the ungated registers spread over 120 ps at TT, against 73 ps at FF before.

The gated-branch balance on the placement estimate moved 9 to 10 late gates to earlier taps and put 51 to 128
BUFx2 cells in front of early gates, in 4 to 12 rounds.

Rebuilds
========

First rebuild (``closure-06d211e-r2``)
-------------------------------------

Commits 06d8f61 to 5d97671, with the scan-stage fix of 321770f. The first tree step (part buffers and moved leaf
buffers on the leaf's input net) cut 122 leaves with 279 buffers and moved 132 leaf buffers. The scan stage first
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` in ``insert_buffer``, since the chains are stitched in
the database. With the estimate made again, it buffered all eight ``scan_out`` ports.

.. list-table::
   :header-rows: 1

   * - At FF, placement estimate after the tree's repair
     - Old tree (``flow_fix``)
     - First rebuild
   * - clock pins over 60 ps slew
     - 324 (worst 136.2 ps)
     - 0 (worst 33.0 ps)
   * - ungated registers, spread
     - 73.2 ps
     - 97.6 ps
   * - SRAM clock pins, spread
     - 56.5 ps
     - 68.1 ps

The tree's repair inserted 16,489 hold buffers and stopped with ``RSZ-0064`` at -52.4 ps on TA1's write data, and
global route opened at -101.8 ps setup and -53.7 ps hold. The run was stopped in global route's hold repair.

Second rebuild, first tree (``closure-06d211e-r3a``)
---------------------------------------------------

Commits up to fc2bd38, on the renamed synthesis. The tree step now placed every buffer at the point of its part's
bounding box nearest the old leaf buffer, and the late gates moved to earlier taps. The repair after the tree ended
at +5.0 ps setup and -52.7 ps hold with 17,608 hold buffers. The worst path shows the cause:

::

     26   84.5   10.8   23.7  300.0 ^ clkbuf_4_5__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
      1   25.4   22.5  101.1  401.0 ^ sram_clock_buffer_TA1/Y (BUFx12f_ASAP7_75t_L)
                 17.7    2.8  403.8 ^ TA1.ram/clk (fakeram7_64x28)

The part buffers, hung on the leaf buffers' input nets, had loaded ``clknet_4_5__leaf_clk_regs`` with 26 buffers over
90 by 55 um (84.5 fF), and the four SRAM clock buffers on it arrived 115 ps after the registers that launch their
data. The run was stopped at the start of global route.

Second rebuild (``closure-06d211e-r3``)
--------------------------------------

Commit 0f5d054. Part buffers hang below the leaf buffer, so the nets above keep the loads that the tree builder
sized them for, at the cost of one more buffer stage in the leaves that are cut, and the SRAM clock buffers go in
before the leaves are cut.

After the tree step, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Group
     - TT mean
     - TT spread
     - FF mean
     - FF spread
   * - ungated registers (2,680)
     - 418.4 ps
     - 88.5 ps
     - 346.0 ps
     - 82.4 ps
   * - engine branch (5,313)
     - 420.1 ps
     - 58.4 ps
     - 344.5 ps
     - 57.4 ps
   * - SRAM clock pins (10)
     - 420.6 ps
     - 44.8 ps
     - 348.8 ps
     - 44.9 ps
   * - ``statistics.tile[0]`` (32)
     - 418.7 ps
     - 1.4 ps
     - 341.1 ps
     - 1.3 ps
   * - worst clock-pin slew
     - 28.8 ps
     -
     - 25.3 ps
     -

The step gave 226 wide or distant leaves 563 part buffers, moved 12 late gates to earlier taps and put 108 BUFx2
cells in front of early gates in five rounds. Every gated branch's mean now lies within a few ps of the ungated
registers' mean on this estimate, and no clock pin reads over 60 ps at TT.

The tree's repair ended at +4.7 ps setup. Hold repair inserted 17,203 buffers and stopped with ``RSZ-0064`` at
-19.9 ps on TA1's write data (TA1's clock 81 ps after the launching registers at FF) and -46.0 ps on ``scan_in[0]``
into the hclk register ``slave.ahb_hreadyout`` (75 ps of hold uncertainty on hclk). Global route then repaired both.

.. list-table::
   :header-rows: 1

   * - Global route (``closure-06d211e-r3``)
     - Before repair
     - After repair
   * - setup at SS, worst
     - -88.3 ps
     - -8.4 ps (1 endpoint)
   * - hold at FF, worst (with the SRAM guard)
     - -95.9 ps
     - +14.8 ps
   * - overflow
     - 0
     - 0
   * - wire length
     - 691,179 um
     - 693,833 um
   * - slew, capacitance and fanout violators
     -
     - none

The clock report on the global route's estimate:

.. list-table::
   :header-rows: 1

   * - Group
     - TT mean
     - SS mean
     - SS offset from the ungated mean
   * - ungated registers (2,680)
     - 424.4 ps
     - 559.4 ps
     -
   * - engine branch (5,313)
     - 433.5 ps
     - 575.9 ps
     - +16.5 ps
   * - SRAM clock pins (10)
     - 421.1 ps
     - 555.1 ps
     - -4.3 ps
   * - earliest branch (``luma.gate[1]``, 258 registers)
     -
     -
     - -16.3 ps
   * - latest branch (``statistics.divide_gate``, 69 registers)
     -
     -
     - +41.6 ps
   * - worst clock-pin slew
     - 31.6 ps
     - 40.1 ps
     -

No clock pin reads over 60 ps at TT. Eight branches (269 registers, the ``statistics.tile[*]`` and
``statistics.divide`` gates among them) still arrive 30 to 42 ps after the ungated registers at SS. Their gates were
moved to earlier taps on the placement estimate, which reads them closer than the global route does.

The hold buffers of the global route, by endpoint class (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Last route
     - Rebuild, global route
   * - functional data pins
     - 5,444
     - 5,389
   * - scan inputs
     - 5,136
     - 6,709
   * - shared by data and scan inputs
     - 1,858
     - 4,980
   * - SRAM inputs
     - 1,879
     - 1,735
   * - other
     - 51
     - 65
   * - total
     - 14,368 of 106,493 cells
     - 18,878 of 112,158 cells

The data and SRAM classes did not grow although the hold margin rose from 10 to 15 ps and SRAM inputs carry 10 ps
more. The scan classes grew by 4,695. Most scan hops sit within a few ps of the limit, so the 5 ps of added margin
padded thousands of them, and the two hops at each chain's ends now capture later than they launch. A margin for scan
inputs of its own is the next step. Their loss from global route to extraction was 0.6 ps at the median and 8.7 ps at
the 99th percentile, against SRAM inputs' 7.5 and 17.8 ps.

Detailed route
--------------

The router cleared every marker in five passes, with no antenna violation, in 1 h 49 min at 12 threads and a peak of
38.1 GB (``/usr/bin/time``). The last route had ended with one marker that 20 passes did not clear (R36).

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Last route (``current-06d211e-route``)
     - 21,056
     - 2,346
     - 1,502
     - 56
     - 7 (1 from pass 6 to 20)
   * - Rebuild (``closure-06d211e-r3``)
     - 20,386
     - 2,500
     - 1,533
     - 104
     - 0

On the extracted route the ECO stage read:

::

    eco: setup -46.0 ps, hold -1.5 ps, slew headroom 11.8%, capacitance headroom 45.1%, 0 shared ports

Twelve endpoints, all write-data inputs of TS0 and TS1, miss setup. The worst path starts at ``engine.abort_q``,
whose clock arrives through one of the added leaf stages (``clkleaf_part_334``, 36 ps), fans out over two buffered
nets of 72 and 64 loads, and ends through four hold buffers, the last of which drives 26 fF of wire into TS0
(87 ps). Setup on the global route's estimate had been -8.4 ps, so extraction read this path 38 ps worse, where the
last route gained 46 ps from global route to extraction.

The first ECO repaired setup to +0.4 ps with ten threshold-voltage swaps and hold to +3.1 ps with 25 hold buffers,
then stopped in its detailed route's first pass:

::

    [ERROR DRT-1231] Pin tables.g_staged_exponent\[12\].entry\[5\]$_DFF_P_/SE does not have access point

The pin's net, a scan-enable bin, was not touched, but its wire closed the pin's last access point once a hold
buffer stood beside the flop. The ECO now also reroutes the nets of every cell within 1 um of a new or changed
cell, and on DRT-1231 clears the nets around the pins that the log names and routes again.

The second ECO rerouted 1,523 nets, the touched ones and those of every cell within 1 um of a new or changed
cell, and stopped on the same pin in the same pass:

::

    [ERROR DRT-1231] Pin tables.g_staged_exponent\[12\].entry\[5\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 186 DRT-1231 with no pin in the log to clear

Clearing the wires around the pin did not give it an access point, so the cause is more likely the placement of a
new cell beside the flop than an old wire. The stage's log had not been written out when the script read it, so
the retry found no pin to clear and failed, as it must. Both ECO runs took about 16 minutes to the error, with a
peak of 35.0 GB. The ECO stage has therefore still not completed, and the database was filled and streamed without
it (``FINAL_SOURCE=9_drt``) for the whole sign-off run below.

Whole sign-off run (``full-06d211e-r3``)
----------------------------------------

``signoff run signoff/horehound.toml -D flow=build/flow_r3 --record`` on the filled route without the ECO, both modes,
in 36 minutes. It ended SIGNOFF FAIL with 22 checks passing. The routing, ir, clocks and electrical checks failed
only on pending rows under which nothing fails any more, and those rows are removed. What is left is setup and hold
(slack) and the naming of 16 registers (rtl).

.. list-table::
   :header-rows: 1

   * - Class
     - ``full-06d211e-noeco`` (last route)
     - ``full-06d211e-r3`` (rebuild)
   * - router markers
     - 1 (TA0 against TA1, M4)
     - 0
   * - clock slew at TT, worst
     - 191.7 ps, 260 pins over 60 ps
     - under 60 ps on every pin (16.6 ps worst in the own clock report)
   * - port skew
     - 93.8 ps against 47.2 ps, 2 registers
     - passes
   * - port buffers
     - ``scan_out[0]`` on a logic net
     - passes
   * - slew
     - 12 pins up to 327.8 ps
     - passes
   * - static drop, VDD and VSS
     - 3.20% and 3.33% at TA
     - 2.10% (GG0) and 1.89% (GG1); TA 0.97% and 1.40%
   * - setup at SS
     - +48.4 ps
     - -46.0 ps, 12 endpoints (TS0 and TS1 write data)
   * - hold at FF
     - -5.2 ps, 18 endpoints
     - -1.5 ps, 10 endpoints
   * - rtl check
     - 656 registers and 20 SRAM inputs
     - 16 registers, SRAM inputs pass
   * - power at TT
     - 80.1 mW
     - 81.7 mW
   * - cell area
     - 13,746 um2
     - 14,200 um2

Own checks on the same database: the scan shift passes through all eight chains of 1,788 (the swapped and the
disabled copies fail, as they must), ``make check-floorplan`` and ``make check-pin-order`` pass on the rebuild's
placement with their bad copies failing, and ``make check-vt`` reads 21.45% SLVT in the renamed synthesis. The
clock report on the extracted route:

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Mean
     - Spread
   * - ungated registers (2,680)
     - 379.3 ps
     - 38.8 ps
   * - engine branch (5,313)
     - 347.9 ps
     - 37.5 ps
   * - SRAM clock pins (10)
     - 376.6 ps
     - 13.1 ps
   * - worst clock-pin slew at SS, TT, FF
     - 24.1, 16.6, 12.9 ps
     -

The engine's branch arrives 31 ps before the ungated registers at SS, against 65 ps on the last route. The balance
works on the placement estimate, which read the branch 2 ps late. The ungated registers spread over 38.8 ps, against
12.7 ps on the last route, because the leaves that were cut carry one more buffer stage.

``make kit-margin`` with M2 to M7 capacitance raised 12% reads setup -76.4 ps at SS (-46.0 ps with the platform's
rules) and hold -2.7 ps at FF (-1.5 ps), so the kit-update margin of +15 ps is missed by the setup miss itself.

ECO, third attempt and a probe of the pin
-----------------------------------------

The third ECO (flow commit 134f64d) kept a free site on either side of each new cell, saved the legalized
database as ``10_eco_placed.odb`` and, on DRT-1231, cleared the nets of every cell within 3 um, then 6 um, of a new
or changed cell. Its repair was that of the first two (ten flavor swaps, setup +0.4 ps; 25 hold buffers, hold
+3.1 ps). It padded 36 new cells, rerouted 1,331 nets and stopped on the same pin in the first pass. Its first retry,
with 2,130 more nets, was cut off when the machine was shut down, and its outcome was not seen.

A probe read ``10_eco_placed.odb``: the flop ``tables.g_staged_exponent[12].entry[5]`` (``SDFHx1_ASAP7_75t_L``)
kept its place and master, no new or changed cell stood within 2 um of it, and each of its nets (the scan-enable
net with 62 loads, scan input, data, clock and output) kept its wires. So neither the padding nor clearing around
changed cells reaches the cause. The stop is on a pin that the ECO did not touch, whose net the router rips up
once a rerouted neighbour conflicts with it.

The ECO's route now runs in sessions of its own (``flow/eco_route.tcl``, driven by ``scripts/eco_route.sh``): the
repair session saves a database with its global-route guides (``10_eco_guided.odb``), and a route session that
stops with DRT-1231 leaves the pin's name in its log, which is complete once the session has ended. The next session
destroys the wires of every net on that pin's instance as well and routes again, up to four sessions. The kit-update
ECO routes the same way. The driver was seen to list two pins from two stops and route on the third attempt, and to
fail when a stop named an instance that was already cleared, with a stand-in for the router; on the design it has
not yet run.

Rebuild on a new machine (``closure-06d211e-r4``)
-------------------------------------------------

The build folder was lost with the machine, so the design was built again from flow commit 78b4563, whose stage
scripts and settings up to the detailed route are those of ``closure-06d211e-r3``. With the same thread counts
(8 to global route, 12 for the detailed route) it repeated that run exactly: global route read setup -8.4 ps, hold
14.8 ps and no overflow, and the router left 20,386, 2,500, 1,533, 104 and 0 markers after its five passes. The
detailed route took 2 h 29 min at a peak of 38.3 GB, against 1 h 49 min, because CI, a sign-off rtl check and
mutant proofs shared the machine during its first hour.

ECO on the rebuild
------------------

The ECO now repairs setup to 50 ps (``ECO_SETUP_MARGIN``), because the kit revision cost 30.4 ps of setup at SS on
``full-06d211e-r3`` and the kit-update margin asks for +15 ps under it. A flavor swap in place keeps its cell locked
and its wires. Three repair sessions failed in their first setup pass before one completed:

.. list-table::
   :header-rows: 1

   * - Session
     - Global route during the repair
     - Setup moves
     - Outcome
   * - 1
     - yes, as on the earlier ECOs
     - all
     - ``RSZ-0074`` in rebuffering ``engine.abort_q``: route found to 1 of 3 pins
   * - 2
     - no, routed after the edits
     - all
     - segmentation fault
   * - 3
     - no
     - flavor swaps, sizing, pin swaps
     - segmentation fault
   * - 4
     - yes
     - flavor swaps, sizing, pin swaps
     - completed

The fourth read, on the extracted route with estimates for the changed nets::

    eco: setup -46.0 ps, hold -1.5 ps, slew headroom 11.8%, capacitance headroom 45.1%, 0 shared ports
    [INFO RSZ-0094] Found 67 endpoints with setup violations.
    [INFO RSZ-0051] Resized 23 instances: 3 up, 0 up match, 0 down, 20 VT
    [INFO RSZ-0046] Found 37 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: 36 new cells
    eco: 1163 nets to route again
    worst slack max 52.0
    worst slack min 3.1

The first route session stopped at once on ``ORD-0013``, because the routing model's layer RC needs Liberty
units, which the route session does not load; it now sets only the routing layers.

The route then ran in sessions of its own. The first stopped after 18 minutes on the same pin as every earlier
ECO::

    [ERROR DRT-1231] Pin tables.g_staged_exponent\[12\].entry\[5\]$_DFF_P_/SE does not have access point

The second session destroyed the wires of that flop's five nets as well (1,192 nets without wires) and passed the
point of the first stop. It did not converge, and stopped in its third pass on a pin of another flop that the ECO
had not touched:

::

    [INFO DRT-0199]   Number of violations = 749.
    [INFO DRT-0199]   Number of violations = 1876.
        Completing 80% with 723 violations.
    [ERROR DRT-1231] Pin interpolator.s6_left_weight\[0\]\[7\]$_DFFE_PP_/D does not have access point

That session took 82 minutes (first pass 28 minutes, peak 35.9 GB). The third, with both flops' nets cleared, was
stopped after two minutes, because it could not end, with the sign-off run after it, within the session's time. So
the ECO stage has still not completed, and no sign-off run was made of the rebuild: ``full-06d211e-r3`` stands for
it, since the rebuild repeated that route exactly.

Three different ECO routes have now failed on the same cause: in-session with clearing around new cells (first to
third ECO), and in sessions of their own with the named pins' nets cleared. Each touched only about 1,200 nets, yet
the router works over the whole die and meets a pin of an untouched register without an access point. The next
attempt avoids the route altogether. Every change of this ECO but the 25 hold buffers and the three resizes is a
flavor swap in place, which keeps the wires. Hold misses by 1.5 ps on ten endpoints, so swapping cells of those
paths to a slower flavor in place, where their setup slack allows, can close hold with no new cell, and setup may
be met by flavor swaps alone. The GDS would then be streamed again from the same wires. Neither has been tried.

ECO by flavor swaps (``closure-06d211e-r4-swap``)
-------------------------------------------------

Flow commit c70562c. The ECO now changes threshold-voltage flavors in place and nothing else
(``ECO_SWAP_ONLY = 1``, ``flow/flavor_swaps.tcl``). ASAP7 draws each cell alike in its three flavors, so such a
swap keeps every wire, and the routed database needs no detailed route, only fill and a new GDS.

Six trial sessions on ``9_drt.odb`` decided the method. These three carried the decision:

* ``repair_timing -setup -sequence vt_swap`` with no global route in place crashed at its first swap (segmentation
  fault in ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``). With the global route in place
  it reached +50.6 ps with 20 swaps, but the database then held 42 nets without wires: the nets of the swapped
  cells. The earlier ECOs' flavor swaps had lost their wires the same way, so "flavor swaps keep their wires" held
  for none of them.
* A swap by ``replace_cell`` from Tcl left every net with its wires (one flop swapped, 0 nets without wires).
* The first hold loop read its path ends after each swap and crashed after two swaps (segmentation fault in
  ``sta::Properties::getProperty`` on a path end that the swap had made stale). The loop now reads every endpoint
  and driver name before the first swap of a round.

The global route stays in place during the swaps, since the crash above came from ``repair_timing``'s swap without
one. A ``replace_cell`` swap without a global route was not tried.

The stage therefore swaps by ``replace_cell``, path by path: for setup, each driver on a path under 50 ps at SS
takes its next faster flavor (registers stop at LVT, which the kit revision keeps) when its output pins keep 3 ps
of hold at FF; for hold, each driver on a path under 3 ps at FF takes its next slower flavor when its outputs keep
50 ps of setup. A swap that does not improve its endpoint is undone. The session read::

    eco: setup -46.0 ps, hold -1.5 ps, slew headroom 11.8%, capacitance headroom 45.1%, 0 shared ports
    setup swap: engine.abort_q$_SDFF_PN0_ SDFHx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_L, TS0.ram/wd_in[87] setup -46.0 -> -17.7 ps, hold 25.0 ps
    setup swap: place7067 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, TS0.ram/wd_in[87] setup -17.7 -> -1.7 ps, hold 60.7 ps
    ...
    hold swap: input_stage.beat_data[14]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, delay_line.stage[0].beat_q[14]$_DFF_P_/D hold -1.5 -> 6.0 ps, setup 690.5 ps
    ...
    eco: 9 setup swaps to faster flavors
    eco: 38 hold swaps to slower flavors
    eco: 0 new cells
    eco: 0 nets to route again

The setup swaps touched eight cells (``_103270_`` went from RVT to LVT and then to SLVT). All 38 hold swaps took a
launching register from LVT to RVT, most of them ``engine.ts_wdata`` registers whose scan
outputs feed the statistics tiles' scan inputs. The route session found no net without wires and kept the database;
fill and GDS followed (17:54 to 18:00).

The session's own report after the swaps (``reports/eco.rpt``) read worst setup -1605.1 ps and TNS -805,511 ps,
while a fresh session on the saved database with the same SPEF read +52.0 ps and hold +3.0 ps, as sign-off did. A
trial in the same state gave the same two figures, while ``report_checks`` there found +50.6 ps on the worst path of
every group, so the cached worst slack and TNS are wrong and the path search is not. Why is not known. The swap
decisions read pin slacks and path searches in that state, and only the fresh session and sign-off show that the
result holds. The stage checks no margin of its own after the swaps, which is open (design review).

The build folder had been made in a second checkout, and the synthesis stamp held that checkout's absolute paths,
so the first ``make`` here rewrote it and would have run synthesis and every later stage again. The stamp now keeps
paths inside the checkout relative (``scripts/stamp.sh``). Since the RTL has not changed since 78b4563, the rewritten
stamp was set back to a time before ``1_synth.v`` by hand (``touch``), so that the route was kept. A build made
before c70562c will rebuild from synthesis once.

Whole sign-off run ``full-06d211e-swap`` (``-j 10``, 38 minutes): setup at SS +52.0 ps in
mode func, hold at FF +3.0 ps in both modes, and every slack item passes. The slack group failed only on its two
pending rows, which now stood over nothing, and they were removed. ``make kit-margin`` on the same database reads
+52.0 ps at SS with the platform's rules and +21.0 ps with M2 to M7 capacitance raised 12%, so the kit-update margin
(+15 ps) is met.

The run ended ``SIGNOFF FAIL`` with 26 checks passing, on the slack group's two stale pending rows and the open rtl
row (16 registers, unchanged). Worst setup path at SS, mode func (``timing/func/SS/setup.rpt``), clock tree cut::

    Startpoint: statistics.s2_select[5]$_DFF_P_
    Endpoint: statistics.s3_dy0[15]$_SDFF_PP0_
         5    3.0763    0.0181    0.0413    0.5526 ^ clkleaf_part_145/Y (BUFx4_ASAP7_75t_L)
         2    1.8920    0.0363    0.0913    0.6440 ^ statistics.s2_select[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
         1   15.7727    0.1834    0.1138    0.8700 v _111833_/Y (NOR2x1_ASAP7_75t_R)
        19   15.6082    0.0962    0.0588    1.2530 ^ _111874_/Y (NAND2x2_ASAP7_75t_SL)
         1    1.0149    0.0594    0.0181    1.3226 v _151630_/Y (AOI211x1_ASAP7_75t_SL)
                       0.0594    0.0001    1.3228 v statistics.s3_dy0[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                       0.0155    0.0008    1.3974 ^ statistics.s3_dy0[15]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                           1.3748   data required time
                                           0.0520   slack (MET)

The TS0 write-data path of ``full-06d211e-r3`` (-46.0 ps) is no longer the worst. Worst hold path at FF, mode func
(``timing/func/FF/hold.rpt``), a scan hop from the engine's gated branch into a statistics register::

    Startpoint: engine.ts_wdata[73]$_DFFE_PP_
    Endpoint: statistics.mean_l_q[0]$_DFF_P_
                       0.0128    0.0023    0.2698 ^ engine.ts_wdata[73]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.5980    0.0105    0.0265    0.2963 v engine.ts_wdata[73]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7498    0.0052    0.0122    0.3455 v hold13931/Y (BUFx2_ASAP7_75t_R)
                       0.0053    0.0001    0.3455 v statistics.mean_l_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0065    0.0004    0.3389 ^ statistics.mean_l_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.3425   data required time
                                           0.0030   slack (MET)

Rebuild of RTL 532f9f5 (``closure-532f9f5``)
=============================================

The two engine changes for the rtl check (45f0690 and 532f9f5, ``runs/rtl_check_fix.rst``) and the rename of the
``cl_addr_q`` flops (da3bfb9) change the netlist, so the frozen design was built again from synthesis with the flow
of commit e451c83, whose stage scripts and settings are those of ``closure-06d211e-r4-swap``. Synthesis, floorplan
and the stages to global route ran at 8 threads, the detailed route and the post-route ECO at 12, in
``build/flow_r8``. Nothing else heavy ran beside the detailed route.

Synthesis gave 87,706 cells (87,696 in sign-off's count) and 14,320 flops, against 87,554 and 14,320 on RTL 06d211e.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (flow reports)
     - ``closure-06d211e-r4``
     - ``closure-532f9f5``
     - note
   * - after the tree (``cts.rpt``), setup / hold
     - +4.7 / -46.0 ps
     - +19.6 / -46.1 ps
     - hold before its repair
   * - global route before repair (``grt_before_repair.rpt``)
     - -88.3 / -95.9 ps
     - -56.6 / -45.2 ps
     -
   * - global route after repair (``grt.rpt``)
     - -8.4 / +14.8 ps
     - +1.8 / +2.2 ps
     - overflow 0 in both
   * - detailed route
     - 2 h 18 min, 37.4 GB
     - 1 h 39 min, 37.6 GB
     - 0 markers after the last pass
   * - extraction after the route
     -
     - +25.5 / -6.3 ps
     - ``flow/eco.tcl``
   * - post-route ECO (flavor swaps)
     - 9 faster, 38 slower
     - 4 faster, 11 slower
     - no new cell, no net routed again
   * - after the ECO
     - +52.0 / +3.0 ps
     - +53.5 / +0.9 ps
     - 4 min 56 s, 5.2 GB

The ECO's hold swaps moved launching registers from LVT to RVT; the worst was
``input_stage.beat_data[91]``, which took ``luma.pixel[1].component_q[2][11]`` from -6.3 to +0.9 ps at FF.

Whole sign-off run (``full-532f9f5``)
--------------------------------------

``signoff run signoff/horehound.toml -D flow=build/flow_r8 --record -j 10`` took 33 min 19 s with an 11.3 GB peak::

    PASS  slack        36 of 36 items passed, 1334 s
    PASS  rtl          7 of 7 items passed, 1520 s
    ...
    SIGNOFF PASS horehound: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +53.5 ps at SS in mode func (+518.6 ps in mode shift), hold +0.9 ps at FF in both modes (+3.5 ps at SS),
clock slew 38.6 ps at TT, port skew 28.5 ps (limit 47.2 ps), static drop 2.10% on VDD and 1.89% on VSS, power
81.6 mW at TT on the workload, 107,482 placed cells with 14,189.5 um2 of cell area. The rtl check proves every
register, output, clock, reset and macro input of the final netlist; nine of 44,914 compare points rest on its
random runs. Mutants: 86.7% of the draw and 95% of the control draw caught, the same survivors (3, 17, 21, 23 and
control 95).

Own checks on the same database (``FLOW_DIR=build/flow_r8``): ``make scan-shift`` passes on all eight chains
(119 s) and fails on its two broken copies; ``make kit-margin`` leaves +29.9 ps of setup at SS with M2 to M7
capacitance raised 12% (+53.5 ps without) and +1.4 ps of hold at FF; ``make check-floorplan``,
``check-pin-order`` and ``check-vt`` pass (SLVT 21.94% of the synthesized cells, 14.93% of the final netlist).

``make clock-report`` at SS on the final extraction::

    group                                  pins      min     mean      max   spread max slew
    clk SRAM macros                          10    374.6    380.9    384.0      9.3     24.0
    clk gated engine.engine_gate           5313    321.8    332.0    360.4     38.6     16.1
    clk gated registers.active_gate         145    386.5    387.4    388.4      2.0     13.8
    clk registers                          2680    368.4    383.7    406.4     38.0     16.7
    hclk registers                          105     62.7     63.6     64.5      1.7     14.1

The worst clock pin slew is 16.5 ps at TT in this report. The engine's gated branch arrives 51.7 ps before the
ungated registers on average at SS, against 31 ps on ``closure-06d211e-r4`` and the 30 ps that the closure asked for
(design review R42): the tree's balancing left five branches early at its last round. It breaks no sign-off limit
(port skew and hold pass), and it is left as it is for this design.

Worst paths of ``full-532f9f5``
-------------------------------

Setup at SS, mode func (sign-off's ``timing/func/SS/setup.rpt``, times in ns), a luma stage register into the LB0
address through the hold buffers of its scan input::

    Startpoint: luma.side[7].stage_q[26]$_DFF_P_
    Endpoint: LB0.ram (rising edge-triggered flip-flop clocked by clk)
                        0.0111    0.0004    0.5174 ^ luma.side[7].stage_q[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8666    0.0368    0.0666    0.5840 ^ luma.side[7].stage_q[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.5936    0.0103    0.0261    0.6101 ^ hold25869/Y (BUFx2_ASAP7_75t_L)
         ...
        18   16.1336    0.1755    0.0854    0.9861 ^ _097340_/Y (OR3x1_ASAP7_75t_SL)
         ...
         1    5.2242    0.0359    0.0717    1.2553 v hold8498/Y (BUFx2_ASAP7_75t_R)
                        0.0269    0.0006    1.2559 v LB0.ram/addr_in[2] (fakeram_256x128)
                        0.0266    0.0025    1.3791 ^ LB0.ram/clk (fakeram_256x128)
                                 -0.0500    1.3093   library setup time
                                            0.0535   slack (MET)

Hold at FF, mode func (``timing/func/FF/hold.rpt``), the path that the ECO's first hold swap repaired::

    Startpoint: input_stage.beat_data[91]$_DFF_P_
    Endpoint: luma.pixel[1].component_q[2][11]$_DFF_P_
                        0.0089    0.0012    0.2691 ^ input_stage.beat_data[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.4073    0.0171    0.0371    0.3062 ^ input_stage.beat_data[91]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         2    9.9356    0.0579    0.0238    0.3299 v _098495_/Y (INVx1_ASAP7_75t_R)
                        0.0615    0.0074    0.3373 v luma.pixel[1].component_q[2][11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0157    0.0029    0.3454 ^ luma.pixel[1].component_q[2][11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3534   clock uncertainty
                                 -0.0188    0.3346   clock reconvergence pessimism
                                            0.0009   slack (MET)

Next
====

* The kit-update ECO again on the rebuilt frozen design, routing every net along the guides (``runs/kit_eco.rst``:
  the incremental route stopped with DRT-1231).
* ``make signoff`` from a clean checkout as one target, with ``--release`` on both configurations, for release 1.0.
* Balance the engine's gated branch within 30 ps of the ungated registers at SS (R42).
* A hold margin of its own for scan inputs, which hold most of the 18,658 hold buffers.

Worst paths of ``full-06d211e-r3``
----------------------------------

Setup at SS, mode func (sign-off's ``timing/func/SS/setup.rpt``, times in ns):

::

    Startpoint: engine.abort_q$_SDFF_PN0_
    Endpoint: TS0.ram (rising edge-triggered flip-flop clocked by clk)
         5    6.4085    0.0276    0.0364    0.5326 ^ clkleaf_part_334/Y (BUFx4_ASAP7_75t_L)
                        0.0277    0.0008    0.5335 ^ engine.abort_q$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_R)
         3    3.7067    0.0511    0.1051    0.6386 ^ engine.abort_q$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)
        72   67.3437    0.1312    0.0623    0.9264 ^ place5699/Y (BUFx6f_ASAP7_75t_SL)
        64   54.1224    0.1097    0.0609    0.9872 ^ place5696/Y (BUFx6f_ASAP7_75t_SL)
         2   26.2033    0.1540    0.0869    1.3520 v hold10138/Y (BUFx2_ASAP7_75t_R)
                        0.1227    0.0215    1.3736 v TS0.ram/wd_in[87] (fakeram_256x128)
                        0.0260    0.0025    1.3586 ^ TS0.ram/clk (fakeram_256x128)
                                            1.3276   data required time
                                           -0.0460   slack (VIOLATED)

Hold at FF, mode func (``timing/func/FF/hold.rpt``):

::

    Startpoint: input_stage.beat_data[14]$_DFF_P_
    Endpoint: delay_line.stage[0].beat_q[14]$_DFF_P_
                        0.0081    0.0013    0.2609 ^ input_stage.beat_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9123    0.0180    0.0319    0.2928 ^ input_stage.beat_data[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    5.6291    0.0336    0.0180    0.3108 v _097965_/Y (INVx1_ASAP7_75t_R)
                        0.0340    0.0021    0.3129 v delay_line.stage[0].beat_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        10    7.3976    0.0114    0.0312    0.3221 ^ clkleaf_part_526/Y (BUFx8_ASAP7_75t_L)
                        0.0118    0.0012    0.3233 ^ delay_line.stage[0].beat_q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.3144   data required time
                                           -0.0015   slack (VIOLATED)

Both paths pass through a part buffer that the tree step added (``clkleaf_part_*``): the setup path launches one
stage late, and the hold path captures one stage late.
