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
