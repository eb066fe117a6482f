Kit-update ECO trial on the current routed database
===================================================

Run ``kit-eco-trial-06d211e``: the kit-update ECO script, stopped before routing, on the routed and filled database
of RTL 06d211e (``flow_noeco/final.odb``, the database of run ``full-06d211e-noeco``). It was run early to learn how
many instances the kit revision bans and what the revised RC costs at SS and FF, before the frozen design is closed.
Every session ran at 4 threads, one at a time, beside other place-and-route work::

    make kit-update
    make kit-eco KIT_ECO_STOP=repair KIT_ECO_DATABASE=build/flow_noeco/final.odb NUM_CORES=4
    make eco-targets KIT_ECO_STOP=repair KIT_ECO_DATABASE=build/flow_noeco/final.odb

The second target first extracts the frozen database with the revised rules in a session of its own (1 min 11 s),
then runs ``flow/kit_eco.tcl`` in ``build/flow_kiteco`` (7 to 9 minutes). The ECO session ran four times, with
the changes below between them.

Revised kit
-----------

``scripts/kit_update.py`` read 887 cell names from the platform's LEF and Liberty files and the PDK's CDL netlists
and banned 126 of them by rule. Each banned register, latch and clock gate has an LVT twin of the same size, pins
and Liberty state, and each banned AOI or OAI has a replacement whose truth table equals the cell's own Liberty
function.

=====================================  =====
banned cells                           count
=====================================  =====
AOI with three input groups            44
OAI with three input groups            36
SLVT flip-flops                        26
SLVT clock gates                       10
SLVT latches                           6
SLVT sequential cells with LEF only    4
=====================================  =====

The layer RC and the rules were raised as ``make kit-margin`` raises them: M2 to M7 and the average signal and clock
wires by 12% (M2 0.18454 to 0.20669 fF/um), and 2,865 capacitances in the M2 to M7 tables of the rules. The raised
rules are byte for byte those of ``make kit-margin``. ``make kit-update-bad`` failed on each of its four broken
copies::

    setrc_line: kit_update: .../setRC.tcl:7: unparsed line: set_layer_rc -layer M5 -res 1.93005E-02 -capacitance 1.71593E-01
    rules_layer: kit_update: .../rcx_patterns.rules: Metal 4 left unscaled, no capacitance table raised
    no_twin: kit_update: DFFASRHQNx1_ASAP7_75t_SL has no LVT or RVT twin with the same views, so it would stay in use
    missing_rules: kit_update: missing file .../rcx_patterns.rules

Banned instances
----------------

The database holds 118 banned instances::

    kit_eco:    42 AOI211x1_ASAP7_75t_R
    kit_eco:     9 AOI211x1_ASAP7_75t_SL
    kit_eco:    55 AOI221x1_ASAP7_75t_R
    kit_eco:    10 AOI221x1_ASAP7_75t_SL
    kit_eco:     1 AOI211x1_ASAP7_75t_L
    kit_eco:     1 SDFHx2_ASAP7_75t_SL

The SDFHx2 took its LVT twin in place, and each of the 117 AOI cells became an AO211x2 or AO221x1 of its own
flavor followed by an INVx1, two gates on its spot, 234 gates in all.

Timing
------

Setup is at SS and hold at FF, in the merged mode of the flow's SDC, on the frozen wires extracted with the revised
rules. The 884 nets of the new gates and every net that the repairs touched are placement estimates with the
revised layer RC.

===================================  ==============  =============  =============  ==========
state                                setup WNS (ps)  hold WNS (ps)  hold TNS (ps)  hold fails
===================================  ==============  =============  =============  ==========
frozen, platform rules (sign-off)    +48.4           -5.2           -23.6          18
frozen, revised rules                +15.9           -4.9           -34.4          17
after the swap and the replacements  +15.9           -4.9           -34.4          17
after repair and legalization        +15.9           +3.0           0              0
===================================  ==============  =============  =============  ==========

The revised RC costs 32.5 ps of setup at SS, as ``make kit-margin`` found on the same database. The swap and the
replacements left both worst slacks and the hold total unchanged, so none of the 118 cells lies on a worst path.
The repair added 19 slew buffers, resized one cell, added 46 hold buffers and, after legalization, one buffer for
two pins still over the slew limit (below)::

    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0038] Inserted 19 buffers in 20 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 47 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    kit_eco: 0 banned instances left, 101765 of 101882 frozen logic cells unmoved (99.89%)

``make eco-targets`` on the trial's DEF::

    banned instances: 0
    pins unmoved: 291 of 291, added: 0
    macros unmoved: 10 of 10
    logic cells unmoved: 101765 of 101882 (99.89%)
    SLVT share: 13545 of 102065 cells (13.27%)
    ECO TARGETS PASS

The 117 cells that are not in place are the removed AOI cells. The same script failed on the frozen DEF (118 banned
instances) and on a copy of the trial's DEF with LB0 moved by 54 nm.

Faults found and fixed
----------------------

The first session stopped at the first ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``.
The estimator refuses any repair once instances have been created or destroyed by odb after it has estimated the
design. A small session on the placed database reproduced it with three replacements, by odb and by OpenSTA's
network commands alike, and showed that estimating the whole design again after the edits clears it. The script
now estimates the design and reads the extraction again after the edits, then estimates the nets of the new gates,
which the extraction knows only with the removed cells' pins.

The second session ended with two load pins of ``net6706`` (a BUFx6f with 16 loads) over the slew limit, the same
two pins that sign-off found at SS with the platform's rules (327.2 ps there)::

    _153084_/B                            320.00  359.18  -39.18 (VIOLATED)
    _153137_/A                            320.00  355.88  -35.88 (VIOLATED)

In the third session a second ``repair_design`` after legalization found one slew violation and changed nothing.
The script now buffers the load pins that are still over the limit, one buffer for each net, and legalizes again.
In the fourth session that step put one BUFx4 in front of both pins, and no slew, capacitance or fanout violator
was left::

    kit_eco: buffer for 2 load pins of net6706 over the slew limit

The figures above are those of the fourth session. Apart from the slew buffer, the second to fourth sessions gave
the same counts and slacks.

Not run or not checked
----------------------

* The whole global route, the incremental route, the detailed route, the antenna repair, fill and the GDS were not
  run, so the ECO's route, its extraction and its sign-off run (``signoff/horehound_eco.toml``) are still to come.
* The timing figures rest on estimates for the changed nets, not on a new extraction, and SRAM paths on the
  fakeram views, which are typical only, so they are estimates.
* The shift mode was not timed on its own, and clock slew, port skew and the static drop were not measured.
