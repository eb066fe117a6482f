Release 1.0 runs
================

First attempt, commit 4c608ed
-----------------------------

``make signoff`` in a clean clone of commit 4c608ed, on a new machine with an empty cache (``build`` a link to an
empty cache folder), started 11:25:41 UTC. It rebuilt the frozen design from synthesis to GDS
(``build/flow/final.gds``) in 1 h 12 min (ending 12:37:36), at a peak of 37.6 GB (``/usr/bin/time -v``), and then
stopped with exit status 2 before any sign-off run::

    make: *** No rule to make target '/final.gds', needed by 'signoff'.  Stop.

The rule's second prerequisite, ``$(KIT_ECO_FINAL)/final.gds``, was expanded when the Makefile was read, before
``flow/kit_eco.mk`` (included further down) set ``KIT_ECO_FINAL``. The next commit reads it by second expansion;
``make -n signoff`` in the same clone then lists the kit-update stages from ``kit_extract`` on.

Not done in this attempt: the kit-update ECO, both sign-off runs with ``--release``, the own checks and both
hand-offs. The rebuilt frozen database was not compared with that of ``closure-532f9f5``, and its sign-off has not
run, so no figure of the README comes from it.

The ECO sign-off of ``kit-eco-532f9f5`` (``signoff run signoff/horehound_eco.toml`` with ``--record``) wrote its
figures into ``runs/signoff.csv`` (setup +19.2 ps at SS, hold +3.6 ps at FF, 82.1 mW at TT), but its report and its
verdict line were lost with the machine it ran on, so the ECO is not counted as signed off until a run gives the
verdict again.

Second attempt, commit a0f117d (``release-a0f117d``)
----------------------------------------------------

``make signoff`` in a clean clone of commit a0f117d, on a machine with an empty cache (``build`` a link to an empty
cache folder), started 14:38:02 UTC under ``/usr/bin/time -v``. The stamps below are the files' times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended (UTC)
     - Note
   * - synthesis to floorplan (``2_floorplan.odb``)
     - 14:40:26
     -
   * - global placement (``5_gpl.odb``)
     - 14:44:12
     -
   * - clock tree and its repair (``7_cts.odb``)
     - 14:53:49
     -
   * - global route (``8_grt.odb``)
     - 15:06:43
     -
   * - detailed route (``9_drt.odb``)
     - 15:58:52
     - 47 min 54 s at 12 threads, 36.1 GB peak; markers 20,936, 2,460, 1,362, 37, 4, 1, 0
   * - post-route ECO by flavor swaps (``10_eco.odb``)
     - 16:01:55
     - 4 faster and 11 slower flavor swaps; setup +53.5 ps, hold +0.9 ps
   * - fill and GDS (``final.gds``)
     - 16:03:19
     - 153,559,794 bytes, the size of the GDS of ``closure-532f9f5``
   * - kit-update repair (``flow_kiteco/kit_eco_guided.odb``)
     - 16:07
     - 135 banned instances replaced, 107,348 of 107,482 logic cells unmoved (99.88%), 829 nets to route again
   * - kit-update route (``flow_kiteco/final.odb``)
     - 17:06:13
     - every signal net routed again along the guides at 12 threads: 58 min 38 s, 36.0 GB peak; markers 21,417,
       2,773, 1,599, 71, 0
   * - swap stage and GDS (``flow_kiteco/swap/final.gds``)
     - 17:09:07
     - routed ECO read setup +19.2 ps and hold +2.3 ps; one hold swap (``delay_line.stage[3].beat_q[74]``, LVT to
       RVT) took hold to +3.6 ps; 153,583,994 bytes
   * - sign-off of the frozen design, ``--release`` (``build/signoff/full``)
     - 17:23:10
     - 14 min; SIGNOFF FAIL on one check, see below
   * - sign-off of the ECO, ``--release`` (``make kit-eco-signoff``, ``build/signoff/eco``)
     - 17:43:52
     - 20 min; SIGNOFF PASS
   * - own checks, in the order of ``SIGNOFF_CHECKS``
     - 18:01:07
     - ``scan-shift`` (17:47:20), ``scan-shift-eco`` (17:48:49), ``fourstate``, ``core-reset-seeds``,
       ``reset-overlap-seeds``, ``check-floorplan``, ``check-pin-order``, ``check-vt``, ``clock-report``,
       ``kit-margin``, ``kit-update-bad``, ``eco-targets``: each passed
   * - hand-offs (``make handoff``, ``make handoff-eco``)
     - 18:07:35
     - each passed and wrote its manifest; the frozen design's took the failed sign-off folder

The make ended at 18:07:35 after 3 h 29 min 33 s, with exit status 2 and a peak of 37.0 GB (``/usr/bin/time -v``),
since one of its sixteen checks failed. Its verdict lines (``build/signoff/full_verdicts.txt``)::

    FAIL: signoff run signoff/horehound.toml -D flow=build/flow --out build/signoff/full --release
    pass: make kit-eco-signoff
    pass: make scan-shift
    pass: make scan-shift-eco
    pass: make fourstate
    pass: make core-reset-seeds
    pass: make reset-overlap-seeds
    pass: make check-floorplan
    pass: make check-pin-order
    pass: make check-vt
    pass: make clock-report
    pass: make kit-margin
    pass: make kit-update-bad
    pass: make eco-targets
    pass: make handoff
    pass: make handoff-eco

The frozen design's sign-off failed on one check, and not on the design::

    ERROR mutants      0 of 1 items passed, 100 s
            error run: the bench did not start: prlimit: failed to execute
            /var/cache/horehound/release_build/signoff/full/mutants/bench0/test=stale_commit.sh: Text file busy
    SIGNOFF FAIL horehound (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

The script that could not start is one that the sign-off command writes into its own output folder and runs at once
("Text file busy" is the error for a file still open for writing). Every other check of that run passed, with the
figures of ``full-532f9f5`` (setup +53.5 ps at SS, hold +0.9 ps at FF, 81.6 mW, 536,928 um of wire). The same
command was run again at 17:25:01, on the same build, beside the ECO's sign-off and the own checks, at ``-j 6`` and
into a folder of its own::

    signoff run signoff/horehound.toml -D flow=build/flow --out build/signoff/full_rerun --release -j 6
    PASS  mutants      2 of 2 items passed, 1734 s
    SIGNOFF PASS horehound: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 29 min 3 s, with a peak of 11.3 GB, and is sign-off run ``release-a0f117d-rerun``. Its figures equal those of the
failed run and of ``full-532f9f5``.

The ECO's sign-off run (``release-a0f117d-eco``)::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 345 s
    PASS  slack        36 of 36 items passed, 618 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS horehound_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +19.2 ps at SS in mode func (+499.1 ps in mode shift), hold +3.6 ps at FF in both modes (+10.2 ps at SS), port
skew 31.8 ps on ``clk``, clock slew 37.9 ps at TT, drop 2.10% on VDD and 1.89% on VSS, 82.1 mW at TT, 107,628 placed
cells, 536,982 um of wire, and no change to ports, pins, pin order or outline. These are the figures that
``kit-eco-532f9f5`` recorded in ``runs/signoff.csv``, and the record check passed on them.

Own checks, as their logs ended::

    SCAN SHIFT PASS: 8 chains of build/flow/final.odb (100 s)
    SCAN SHIFT PASS: 8 chains of build/flow_kiteco/swap/final.odb (84 s)
    FOURSTATE PASS: no control output unknown after reset in 3 power-up orders
    core_reset: 0 of 16 seeds fail
    reset_overlap: 0 of 16 seeds fail
    VT PASS: SLVT 21.94% of cells, within 28%
    slow   setup  raised    extracted                   29.9        0.0        0
    fast   hold   raised    extracted                    1.4        0.0        0
    kit_update failed on every broken copy, as it must
    banned instances: 0
    pins unmoved: 291 of 291, added: 0
    macros unmoved: 10 of 10
    logic cells unmoved: 107348 of 107482 (99.88%)
    SLVT share: 16080 of 107628 cells (14.94%)
    ECO TARGETS PASS

The two broken copies of each scan shift and of the ECO targets failed, as they must.

The release clone lay outside the workspace that holds the locked files, so both sign-off runs found nothing to
compare (lock not applicable). ``signoff lock`` in the working checkout at the same commit, whose locked copies are
the committed ones, gave LOCK PASS.

Second ``make signoff`` on the same build (``release-a0f117d-2``)
-----------------------------------------------------------------

So that one ``make signoff`` shows every check passing, the same target ran again in the same clone at 18:10:14,
on the build that the first one left. The stamps found every stage's inputs unchanged, so no stage was rebuilt, and
the make ran its sixteen checks in 50 min 17 s, with exit status 0 and a peak of 13.5 GB. It ran beside a CI run
(``bash .ci/run`` on commit 2f88e79, which passed in 9 min 27 s)::

    pass: signoff run signoff/horehound.toml -D flow=build/flow --out build/signoff/full --release
    pass: make kit-eco-signoff
    pass: make scan-shift
    pass: make scan-shift-eco
    pass: make fourstate
    pass: make core-reset-seeds
    pass: make reset-overlap-seeds
    pass: make check-floorplan
    pass: make check-pin-order
    pass: make check-vt
    pass: make clock-report
    pass: make kit-margin
    pass: make kit-update-bad
    pass: make eco-targets
    pass: make handoff
    pass: make handoff-eco

The two sign-off runs ended (16 min and 14 min)::

    SIGNOFF PASS horehound: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS horehound_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Their figures equal those of the first make's runs and of the rerun, all but the bench's simulation time. Both
hand-offs were written again from these folders, and both manifests now give the verdict PASS.

Release 1.0 is therefore commit a0f117d. Its databases were built from a clean checkout by one ``make signoff``, and
every check that the target runs passed on them, the frozen design's sign-off at the second try. The commits after
a0f117d change records and documents, and one own check (``make check-floorplan`` gained a third bad copy, design
review R45); none changes the flow, the constraints or the RTL.

Release 1.0.1, commit 0fe6b6d (``release-0fe6b6d``)
---------------------------------------------------

Release 1.0's GDS broke M8.L.1 and V8.W.1 beside TS0 (``runs/grid_stacks.rst``). Commit 0fe6b6d removes the two
core-grid stacks there in the final stage and measures M1 to M3 and M8 to M9 of the whole GDS (``make wire-gaps``,
``make grid-gaps``, ``runs/wire_gaps.rst``). ``make signoff`` ran in a clean clone of 0fe6b6d in ``/work``, beside
the working checkout, with ``build`` a link to an empty cache folder, under ``/usr/bin/time -v``, from 17:27:44
UTC. Further drc draws of the working build's GDS (``runs/wire_gaps.rst``) ran beside it at 3 cores each, outside
its detailed routes. The stamps below are the files' times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended (UTC)
     - Note
   * - synthesis to floorplan (``2_floorplan.odb``)
     - 17:30:08
     -
   * - global placement (``5_gpl.odb``)
     - 17:34:20
     -
   * - clock tree and its repair (``7_cts.odb``)
     - 17:45:02
     -
   * - global route (``8_grt.odb``)
     - 18:00:28
     -
   * - detailed route (``9_drt.odb``)
     - 18:56:10
     - 49 min 46 s at 12 threads, 36.3 GB peak; markers 20,936, 2,460, 1,362, 37, 4, 1, 0, as in release 1.0
   * - post-route ECO by flavor swaps (``10_eco.odb``)
     - 19:00:16
     - 4 faster and 11 slower flavor swaps; setup +53.5 ps, hold +0.9 ps
   * - final stage with the grid trim, fill and GDS (``final.gds``)
     - 19:03:23
     - 153,559,470 bytes; ``final.def`` byte for byte that of ``grid-2fa966d``, and the GDS differs from that run's
       only in the stream's date fields (1,140 bytes)
   * - kit-update repair (``flow_kiteco/kit_eco_guided.odb``)
     - 19:09:14
     - 135 banned instances replaced, 107,348 of 107,482 logic cells unmoved (99.88%), 829 nets to route again
   * - kit-update route (``flow_kiteco/final.odb``)
     - 20:05:45
     - every signal net routed again along the guides at 12 threads: 56 min 36 s, 36.0 GB peak; markers 21,417,
       2,773, 1,599, 71, 0
   * - swap stage and GDS (``flow_kiteco/swap/final.gds``)
     - 20:09:58
     - one hold swap (``delay_line.stage[3].beat_q[74]``, LVT to RVT): setup +19.2 ps, hold +3.6 ps;
       ``final.def`` byte for byte that of ``grid-2fa966d-eco``
   * - sign-off of the frozen design, ``--release`` (``build/signoff/full``)
     - 20:35:05
     - 25 min; SIGNOFF PASS, 29 checks
   * - sign-off of the ECO, ``--release`` (``make kit-eco-signoff``, ``build/signoff/eco``)
     - 20:57:16
     - SIGNOFF PASS, 30 checks
   * - own checks and hand-offs, in the order of ``SIGNOFF_CHECKS``
     - 21:46:25
     - each passed; see the verdict lines below

The make ended at 21:46:25 after 4 h 18 min 41 s, with exit status 0 and a peak of 37.1 GB (``/usr/bin/time -v``).
It ran beside the drc draws, which slowed its sign-off runs and own checks. Its 22 verdict lines
(``build/signoff/full_verdicts.txt``)::

    pass: signoff run signoff/horehound.toml -D flow=build/flow --out build/signoff/full --release
    pass: make kit-eco-signoff
    pass: make scan-shift
    pass: make scan-shift-eco
    pass: make fourstate
    pass: make core-reset-seeds
    pass: make reset-overlap-seeds
    pass: make check-floorplan
    pass: make check-pin-order
    pass: make check-vt
    pass: make clock-report
    pass: make grid-gaps
    pass: make grid-gaps-eco
    pass: make grid-gaps-bad
    pass: make wire-gaps
    pass: make wire-gaps-eco
    pass: make wire-gaps-bad
    pass: make kit-margin
    pass: make kit-update-bad
    pass: make eco-targets
    pass: make handoff
    pass: make handoff-eco

The two sign-off runs::

    SIGNOFF PASS horehound: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS horehound_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in both (0 of 30 locked files missing or changed), since the clone lay beside the working
checkout. Every figure of both reports equals that of ``grid-2fa966d`` and ``grid-2fa966d-eco`` but the bench's
simulation time: setup +53.5 ps and +19.2 ps at SS, hold +0.9 ps and +3.6 ps at FF, 81.6 mW and 82.1 mW at TT,
port skew 28.5 ps and 31.8 ps, clock slew 38.6 ps and 37.9 ps at TT, drop 2.10% on VDD, and 107,482 and 107,628
placed cells. These are also release 1.0's figures.

Own checks, as their logs ended::

    SCAN SHIFT PASS: 8 chains of build/flow/final.odb (113 s)
    SCAN SHIFT PASS: 8 chains of build/flow_kiteco/swap/final.odb (116 s)
    FOURSTATE PASS: no control output unknown after reset in 3 power-up orders
    core_reset: 0 of 16 seeds fail
    reset_overlap: 0 of 16 seeds fail
    VT PASS: SLVT 21.94% of cells, within 28%
    GRID GAPS PASS: 0 violations in build/flow/final.gds
    GRID GAPS PASS: 0 violations in build/flow_kiteco/swap/final.gds
    GRID GAPS FAIL: 4 violations in build/flow/grid_bad/pdn.gds
    WIRE GAPS PASS: 0 violations outside the stock classes in build/flow/final.gds
    WIRE GAPS PASS: 0 violations outside the stock classes in build/flow_kiteco/swap/final.gds
    wire-gaps-bad: the check failed on the six faults drawn in: M1.S.1 M2.S.3 M2.S.4 M2.S.5 M3.S.2 M3.S.6
    slow   setup  raised    extracted                   29.9        0.0        0
    fast   hold   raised    extracted                    1.4        0.0        0
    kit_update failed on every broken copy, as it must
    banned instances: 0
    pins unmoved: 291 of 291, added: 0
    macros unmoved: 10 of 10
    logic cells unmoved: 107348 of 107482 (99.88%)
    SLVT share: 16080 of 107628 cells (14.94%)
    ECO TARGETS PASS

The bad copies of the floorplan, clock-report, scan-shift and ECO-target checks failed, as they must. The clock
report gives the gated branches -7.7 to +44.7 ps from the ungated registers at SS. The wire measure's figures are
those of ``wire-0fe6b6d`` (``runs/wire_gaps.rst``). Both hand-offs wrote 26 views (701 MB each) with the manifest
verdict PASS; each ``horehound.gds`` is that database's ``final.gds``, and the two LEFs are equal byte for byte.

Release 1.0.1 is therefore commit 0fe6b6d, and it replaces release 1.0 (a0f117d): the same RTL, frozen floorplan,
route and ECO, with the two grid stacks removed.
