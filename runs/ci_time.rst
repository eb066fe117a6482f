CI wall time
============

CI runs ``bash .ci/run`` on a clean clone with an empty HOME, and ``make ci`` took 1,639 s on its last run
before this change, against an aim of 20 minutes. Every check is kept: the model check, the bench, coverage and
mutants, the UHD frame pair, the four-state simulation, the flow through global placement with its checks in three
modes, the early sign-off run, the floorplan, pin-order and SLVT checks.

Cause
-----

``make ci`` ran its prerequisites one after another, although the verification and the flow share nothing but the
RTL. We timed each target with a make of its own on a clean clone of commit 6308b83, in the order that ``make ci``
gave them. The two branches took 684 s and 1,203 s, and the sum was 1,888 s. The load average read 4.8 to 16.1 at
the end of each step, since place-and-route runs shared the machine.

The flow is the longer branch. Global placement is its longest step, and the four checks after placement read the
same database one after another, although three of them use about one core each.

Fix
---

``make ci`` now starts one make with ``-j6 -k --output-sync=target`` on the same targets, so both branches run side
by side and the checks after placement run together. Coverage and mutants join the bench's sign-off run
(``--only lock,design,bench,coverage,mutants``), which keeps its folder, so ``make bench-uhd`` still finds the bench
binary under ``build/signoff/bench``. Placement keeps ``NUM_CORES=8`` and every sign-off run gets ``-j 6``. Two
sign-off runs and the three other checks after placement then use at most 15 cores, and so do placement and the
bench's run together. ``make bench``, ``make coverage`` and ``make mutants`` run as before outside CI.

With ``-k`` every check runs to its verdict after another has failed, and the make fails if any failed. This was
seen once in a scratch clone, with one line of ``tests/cases/workload.exp`` changed and a target that does not
exist among the checks::

    make[1]: *** No rule to make target 'check-nothing'.
    workload: tests/cases/workload.exp differs from the model
    make[1]: *** [Makefile:414: model-check] Error 1
    FOURSTATE PASS: no control output unknown after reset in 3 power-up orders
    make: *** [Makefile:492: ci] Error 2

Results
-------

After is one run of ``.ci/run`` on a fresh clone of commit 4d2368f with an empty HOME. It ended with exit code 0::

    PASS  mutants      2 of 2 items passed, 386 s
    PASS  sdc          21 of 21 items passed, 118 s
    check_floorplan failed on the fault TA0=MY, as it must

    real    16m22.337s
    user    64m7.585s

The load average sampled every 30 s during that run read 7.6 to 29.1, with other runs on the machine. Times after
the change are taken from the start of the run and from the last file that each step wrote.

========================================  ===================  ===========================
step                                      before, one by one   after, side by side
========================================  ===================  ===========================
model-check                               29 s                 not recorded
bench, coverage, mutants                  51, 62 and 267 s     390 s in one run
bench-uhd                                 232 s                223 s, ends at 613 s
fourstate                                 44 s                 ends at 68 s
synthesis                                 174 s                229 s
floorplan, power grid, scan               52 s                 57 s
global placement                          398 s                443 s, ends at 729 s
flow-check, three modes                   211 s                191 s
early                                     150 s                120 s
check-floorplan                           204 s (two runs)     253 s (three runs), ends at 982 s
check-pin-order, check-vt                 7 and 9 s            3 s, and beside the floorplan
whole                                     1,888 s              982 s
========================================  ===================  ===========================

The verification now ends at 613 s, and the critical path is the flow: synthesis, placement and then
``check-floorplan``, whose three sessions run one after another. Any further saving must come from that branch.

Later runs
----------

Clean clones of later commits, with an empty HOME, each passing. Neither machine was quiet.

==========  ===========  ==============================================
commit      wall time    beside
==========  ===========  ==============================================
da59db2     15.5 min     nothing heavy
3d69671     12.5 min     nothing heavy
858fc28     26.9 min     a detailed route at 12 threads
a8ce15b     21.4 min     a whole sign-off run at 10 cores
e1a8bcd     18.5 min     an ECO route at 12 threads and a hand-off
==========  ===========  ==============================================

Not measured
------------

The old ``make ci`` was not run whole on a clean clone here. Its figure is the sum of its targets, and the 1,639 s
of the last CI. The two measurements are of different commits: 4d2368f renames array bits during synthesis and
checks the floorplan on a third, broken copy, so the run after the change did a little more work. The model
check's own time in the run after the change was not recorded.
