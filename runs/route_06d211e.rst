Route of the current RTL
========================

Runs ``current-06d211e-grt2``, ``current-06d211e-route`` and ``full-06d211e-noeco``: the RTL of commit 06d211e
with the flow of commit 1482894, rebuilt from the tree (``7_cts``) with the scan-order fix of design review R35, then
routed in detail and filled. Stages up to global route ran at 8 threads, detailed route at 12. The GDS was streamed
with the flow of commit 92372f6, whose only change is the file name that KLayout writes.

Global route
------------

The scan order, rerun with the renaming, passed both of its comparisons and left eight chains of 1,788 flops. The
stage's second repair round, on the final full route, ended with no overflow and no slew, capacitance or fanout
violator::

    worst slack max 1.7
    worst slack min 7.0
    tns max 0.0

On a filled copy of this database, sign-off's ``structure``, ``equiv`` and ``crossings`` passed, the workload passed
on all 129 output lines, and the scan shift script shifted all eight chains back after exactly 1,788 cycles.

Detailed route
--------------

Pin access took 8 minutes, and the whole route 1 hour 55 minutes at a peak of 35.4 GB. The router converged as on
the earlier route of this grid, then held one marker from pass 6 to its last pass (20):

=====  ===========
pass   violations
=====  ===========
0      21,056
1      2,346
2      1,502
3      56
4, 5   7
6-20   1
=====  ===========

::

    violation type: Metal Spacing
        srcs: inst:TA1.ram net:TA0.ram_rdata\[0\]
        bbox = (34.4100, 95.5200) - (34.4460, 95.5680) on Layer M4

The floorplan stacks TA0 directly on TA1 (TA0 from y = 95.52 um, TA1 up to 95.52 um), both mirrored about the y
axis with their pins east. The lowest pin of the small fakeram, ``rd_out[0]``, lies 0.048 um above the macro's
edge, and the obstruction of the macro below covers its whole M4 area, which is wide metal. The pin's own shape
therefore breaks the M4 spacing to TA1, and no route can clear it. The earlier route of this grid
(``mesh-8464910-route``) ended on the same marker. The CL and GG columns do not have it, because their upper macro
is mirrored about the x axis. See design review R36.

No antenna violation was found after the route, so no repair round ran.

Sign-off
--------

Run ``full-06d211e-noeco`` is ``signoff run signoff/horehound.toml --record`` on this database, filled
by ``flow/finish.tcl`` with ``FINAL_SOURCE=9_drt`` in a folder of its own and streamed, in both modes at SS, TT and FF with extracted parasitics. It took
53 minutes alongside the stopped ECO below::

    FAIL  electrical   8 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _153084_/B 0.3272 ns (at most 0.32)
            fail slew/func/FF: 10 pins over; worst luma.coefficient_q[28]$_DFF_P_/SE 0.3278 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.005217 ns (at least 0), engine.stage_addr[4]$_DFFE_PP_/QN to GG1.ram/addr_in[4];
                 18 of 29652 endpoints miss, by 0.02355 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2021 % (at most 3), 22.4 mV at TA1.ram (27.131, 92.64)
            fail drop/VSS: 3.3284 % (at most 3), 23.3 mV at TA1.ram (27.131, 92.256)
    OPEN  rtl          4 of 6 items passed
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.093848 ns (at most 0.04715), statistics.mean_l_q[13]$_DFF_P_/CLK
            fail slew/func/TT: 191.7 ps (at most 60), delay_line.stage[0].beat_q[97]$_DFF_P_/CLK; 260 of 14321 pins over
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 1 ...: TA0.ram_rdata[0] and inst:TA1.ram at 34.428 95.544 um
    SIGNOFF FAIL horehound (not signed off): 22 passed; failed: routing, ir, slack, clocks, electrical; open: rtl

The shift mode repeats the func mode's slew and hold items. Everything else passed: lock, size, design, structure,
bench (15 runs), coverage, crossings, mutants, placement, equiv, gatesim (22 runs on the synthesized and the final
netlist), lvs, grid, power (80.1 mW), parasitics, corners, macros, drc (91 of 451 windows, as the check draws them),
exceptions, constrained and sdc. Setup passes in every mode and corner, with +48.4 ps at SS. The run wrote its 16
main figures to ``runs/signoff.csv``.

Each miss has a row in ``signoff/pending`` with its cause:

* Hold and the slew pins are what the ECO stage is for.
* ``scan_out[0]`` hangs on its chain's last register, whose output also drives an inverter (design review R37).
* The clock slew at TT comes from the leaf nets. Their buffers switch in about 10 ps, but a leaf of 14 flops runs
  through up to 1.5 kohm of thin metal and vias, so its last wire adds 56 ps of delay and the slew at the flops
  reaches 184 ps (design review R38).
* The port skew's worst register is the first of scan chain 2, which the scan order picked for its late clock.
* The drop is worst at the solver's node for each TA macro, which carries 1 mW. The standard cells' worst is
  7.2 mV (1.0%), and the review's worst rail beside TS0 (design review R34) reads 0.1 mV here.
* The rtl check still pairs registers by names that its own read and synthesis spell differently.

ECO
---

Extraction of the routed database gave +47.4 ps of setup and -5.2 ps of hold before any repair. The ECO stage
(run ``current-06d211e-eco``, 6 threads, beside the sign-off run) added 13 hold buffers, took hold to its 10 ps
margin on the estimates, and marked 1,167 nets for rerouting. Its global route of the whole design then gave the
detailed router guides for every net, and the router's first pass worked over the whole die as a full route does
(track assignment of 418,424 vertical wires, 27.7 GB at 20% of the pass). The kernel stopped it for want of memory
at 31.8 GB, about 20 minutes into that pass, while the sign-off run was using the rest.

A trial in a scratch folder (12 threads, nothing else running) then ran a copy of the stage with the port buffers
and the slew margin below, and with an incremental global route: the whole design was routed globally first, the
incremental route was opened before the edits and closed after the touched nets had lost their wires. The GRT-0703
error that had stopped an earlier incremental attempt did not recur. The copy buffered ``scan_out[0]`` alone,
repaired 7 slew violations and added 83 hold buffers, and marked 1,182 nets. The detailed router again assigned
tracks to every net (418,457 vertical wires) and took 31 minutes over its first pass, at a peak of 36.7 GB. That
pass ended with 1,458 violations against 21,056 in the full route's first pass, so the kept wires shorten the later
passes, but an ECO on this database costs at least half an hour of routing at 12 threads. The trial was stopped
after that pass, and its database was not kept.

The stage as committed now holds the port buffers and the 5% slew margin, written after the sign-off run. It has
not run with them, and it still routes globally from scratch rather than incrementally as the trial did.

Own checks
----------

On the same filled database (flow of commit 92372f6):

=====================  ==================================================================================
check                  result
=====================  ==================================================================================
``make scan-shift``    8 chains of 1,788 flops shift back after exactly 1,788 cycles; the copies with two
                       chains swapped and with one scan enable tied low both fail
``make clock-report``  clk at SS: ungated registers 342.6 to 355.4 ps, SRAMs 353.7 to 360.5,
                       ``registers.active_gate`` 343.7 to 345.7, ``engine.engine_gate`` 277.2 to 294.0;
                       hclk 62.5 to 64.9 ps. TT and FF scale alike (registers 256.2 to 265.4 and 207.4 to
                       214.7 ps)
``make kit-margin``    setup at SS +48.4 ps with the platform's rules, +15.9 ps with M2 to M7 capacitance
                       raised 12%; hold at FF -5.2 and -4.9 ps
``make handoff``       LEF, Liberty at three corners, netlists, SPEF, SDC of both modes, pin order and GDS
                       written; the pin order check passed
=====================  ==================================================================================

The engine's gated branch reaches its 5,313 flops about 65 ps before the ungated registers at SS, which the gated
branches' balancing was meant to prevent. Setup passes across it at sign-off, and it was not changed here.
``make check-floorplan``, ``make check-pin-order`` and ``make check-vt`` (19.1% SLVT in the synthesized netlist)
passed on the placed database of this flow, and the first two failed on their bad copies.

Not run or not checked
----------------------

* No ECO has completed, so the final database, the GDS and the sign-off run are those of the detailed route.
* The drc check judged the 91 windows that it drew, not the whole die.
* The rtl check's failure is of naming (``signoff/pending``). A patch declaring the register arrays packed was
  made and passed the bench, coverage and the four-state simulation. The mutant check drew differently on it and
  caught 25 of 30, one short of its bar, so it is not in this RTL.
