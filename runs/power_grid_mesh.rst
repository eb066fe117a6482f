Power grid through M5 and M6
============================

Runs ``mesh10-8464910-grt`` and ``mesh-8464910-route``: the RTL of commit 2b8dfe7 (snapshot 8464910, the frozen
RTL with the R28 fix) rebuilt from synthesis with the flow of commit c850d24. Stages up to global route ran at 8
threads, detailed route at 12.

Cause
-----

The second route of the frozen design stopped with about 9,800 shorts on M3 that the router did not reduce
(``runs/detailed_route_second.rst``). Nearly all of them lay under the M9 straps, where the core grid dropped from
each 1.2 um strap to every M2 rail through a via stack as wide as the strap. The 10,921 stacks closed 22% of the M3
tracks.

Fix
---

The rails now reach M9 through narrow M5 straps (0.12 um) and an M6 mesh (0.288 um), each with a VDD and VSS pair
every 5.4 um, and the M9 straps drop only to the M6 mesh, through stacks four cuts wide. The first version had both
meshes at a 10.8 um pitch. Its review (design review R30 to R34) solved it at 9.5% drop on VDD and found its M7 pads
over the M7.W.2 width limit, so the pitch was halved and the stacks narrowed before any routing. The power-grid stage
now also fails any stretch of a row longer than 5.4 um with no M5 strap of one net. It failed with M5 straps every
10.8 um (21,032 gaps) and passes the grid as built. Its first version, which asked only for one strap of each net
over each row piece, failed with one pocket's straps removed (98 rows).

Global route
------------

The router's resources grew on every layer that the stacks had crossed::

    Layer     Direction    Original     Derated
    M3         Vertical     1235680      700103      stacks under the M9 straps (freeze-d2800cb-route2)
    M3         Vertical     1520786      865677      M5 and M6 mesh at 5.4 um
    M5         Vertical     1060573      775164
    M5         Vertical     1249622      915706
    M7         Vertical      931868      628883
    M7         Vertical     1116599      752506

The first run on the 10.8 um mesh showed a second fault, in the flow. Setup repair at global route found no
violation on the incremental routes, but the full route that follows hold repair took 3% more wire and left
-92.4 ps (TNS -1,574 ps, 43 slew violators). The stage now repairs slew, setup and hold once more on the parasitics
of that final route, which cost 1,422 hold buffers on the 5.4 um mesh.

.. list-table::
   :header-rows: 1

   * - Global route, SS and FF
     - Stacks (freeze-d2800cb-route2)
     - Mesh 10.8 um
     - Mesh 10.8 um, repair on the final route
     - Mesh 5.4 um, repair on the final route
   * - RTL
     - d2800cb
     - 2b8dfe7
     - 2b8dfe7
     - 2b8dfe7
   * - Setup WNS before repair (ps)
     - -128.5
     - -24.2
     - -24.2
     - -52.9
   * - Setup WNS / TNS at the end (ps)
     - -58.8 / -654.0
     - -92.4 / -1,574.1
     - +7.4 / 0
     - -9.6 / -17.0
   * - Hold at the end (ps)
     - -46.0
     - -60.2
     - +8.9
     - +6.0
   * - Slew violators at the end
     - 16
     - 43
     - 2
     - 2
   * - Wire length of the final route (um)
     - 723,814
     - 691,224
     - 691,224
     - 689,503

No layer overflowed. On the 5.4 um mesh M2 to M7 carried 38.0%, 33.8%, 22.4%, 9.2%, 20.6% and 0.4% of their
reduced capacity at the end. The worst setup paths start at ``s_axis_tvalid`` and end on ``registers.select_blue``,
whose clock arrives 116 ps before the port's reference at the port registers.

Detailed route
--------------

Pin access took 8 minutes. The first pass took 40 minutes at a peak of 33 GB, on a machine shared with benches,
and left half the violations of the route through the stacks, with the M3 shorts down from 11,687 to 463::

    [INFO DRT-0199]   Number of violations = 20965.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             17      0   4672      0   2802      0    559      0    139      0     64      0     10
    Short                0      1   1338     35    463     15    196     19     81      8    108     10     25
    eolKeepOut           0      0   6675      0    512      0    251      0     36      0     21      0      8

The later passes were short, and the router converged:

=====  ===========  ==========
pass   violations   minutes
=====  ===========  ==========
0      20,965       40
1      2,341        44
2      1,466        17
3      66           10
4, 5   14           1
6      1            2
=====  ===========  ==========

The run was stopped during the antenna and final passes after 124 minutes, and no routed database was written,
because the workload had meanwhile failed on its netlist. Its gate-level simulation (the sign-off workload, on
copies of each stage's database) passed after detailed placement and after the tree, and failed on all 129 output
lines after the tree's repair. The scan order by clock arrival had moved a buffer of a scan output's path that
placement repair had also hung logic loads on, so three logic loads (a carry of ``gain_apply``, a delay-line bit
and an engine gradient) took their data from the chain's new last register. The script now moves only the buffers
that serve the scan output alone, and fails if any logic load or output port changes its source. On the tree of
this run it failed with the old walk (3 loads changed) and passed with the new one. The earlier layouts since the
scan order (``cts-scan-order``, ``freeze-d2800cb-route2``) were built with the same script, and their netlists
were not simulated.

Current RTL
-----------

Run ``current-06d211e-grt`` took the current RTL (06d211e, with the bridge fixes of design review R29) through the
same flow with the fixed scan order (flow commit b160339), stages up to the tree at 3 threads and from the tree's
repair on at 8. Global route ended with no overflow at +15.9 ps of setup (TNS 0) and -1.0 ps of hold at SS and FF,
with no slew, capacitance or fanout violator. Its worst setup paths end on the table clock gates' enables again::

    Startpoint: registers.request_word[5]$_DFFE_PP_
    Endpoint: tables.g_staged_exponent[14].entry_gate.icg
      15.9   slack (MET)

Before repair, setup was -136.5 ps (TNS -2,318 ps) and hold -92.3 ps. The repair on the final route added 23 hold
buffers after the 424 of the incremental one.

Sign-off's logic checks on a copy of this database (filled, not detailed-routed) found the second part of design
review R35: the netlist drove four scan outputs from two nets each, because the net that a scan output port had
left kept the port's name. With those four nets renamed, as the scan order now does::

    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    8 of 8 items passed, 138 s      (before the renaming; it does not read net names)
    workload: 129 output lines checked, 0 failed        (power then stops, since extraction finds no routed net)

Its detailed route (12 threads) was stopped after the first pass, which took 32 minutes at a peak of 33 GB and
left about as many violations as the first pass of ``mesh-8464910-route``::

    [INFO DRT-0199]   Number of violations = 21334.
    Short                0      1   1340     28    386     12    211     21    104     16    159     23     30

The crossings check passed the bridge's new two-bit synchronizers. The rtl check, run before the renaming only,
failed on 686 of 13,075 registers (655 of 13,096 on the frozen netlist, ``signoff/pending``), and the first it lists
are those that equiv found behind the four scan outputs.

Not checked
-----------

* The drop is from the review's solve, with power spread by cell area on a legal placement. Sign-off's ``ir``
  check, with the workload's own power, has not run on this grid yet.
* The grid's DRC was checked on windows of its own shapes only.
* No database of this route exists, so the grid has not been through sign-off's ``grid``, ``ir``, ``drc`` or
  ``lvs`` checks.
