=================================
Horehound-LTM integration notes
=================================

Horehound-LTM is delivered as one flat hard block, ``horehound``, on ASAP7. It is a 4:1 strip that sits between
neighbours on its north and south edges. Video enters on the west edge and leaves on the east edge, and the AHB-Lite
and scan ports sit at the west end of the north edge. The ten SRAM macros hang from the north core edge in three walls,
and a channel under them carries the pixel path the length of the strip. Ports and their behaviour are specified in
the Horehound-LTM interface, and the floorplan and clocking in the Horehound-LTM plan.

Databases
=========

Two databases are handed off. The frozen design is the database that make builds from the repository's RTL and
scripts, and the kit-update ECO is a script that works on its final database with the revised kit. The ECO must keep
the outline, the macros and the pins, and it is timed with the same constraints, so the outline, pin order, clocks and
port budgets below apply to both. Its own figures will come from its own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Database
     - Content
     - State
   * - Frozen design
     - RTL of commit 06d211e, routed in detail and filled with the flow of commit 1482894, streamed with the flow of
       commit 92372f6, without an ECO (run ``current-06d211e-route``)
     - SIGNOFF FAIL in run ``full-06d211e-noeco``, 22 checks passing, so not signed off. Every miss is listed
       in ``signoff/pending``.
   * - Kit-update ECO
     - Planned as the frozen database with every banned cell replaced, timing repaired under the revised RC and the
       touched nets routed again
     - Not run. No figure exists for it yet.

Because the frozen database has had no ECO, its views carry the misses of its sign-off run, among them hold at FF
(-5.2 ps on 18 endpoints) and one M4 spacing marker between TA0 and TA1.

Outline
=======

The outline was set at RTL freeze (commit d2800cb), from 52% utilization of the core by the standard cells with scan
and the macros, and stays fixed for both databases. The figures below were read in run ``full-06d211e-noeco``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Width (x)
     - Height (y)
   * - Die
     - 403.920 um
     - 102.600 um
   * - Core
     - 401.760 um
     - 100.440 um
   * - Core offset from the die edge
     - 1.080 um
     - 1.080 um

The die area is 41,442.2 um2. The 1.08 um between the die and core edges holds no cell on any side. Coordinates in
these notes are pin centres in um from the die's lower-left corner.

Pins
====

Every signal pin is a rectangle on the die edge, 0.24 um deep and 0.024 um wide (one wire), centred on a routing track
of its layer and on a track of its own. West and east pins are on M4, north pins on M5. Within each group a bus runs
from bit 0, and the AHB-Lite signals follow each other in the order of their names. The coordinates below are those
of the pin order that ``make handoff`` wrote on the database of run ``current-06d211e-route``.

.. list-table:: West edge (M4), north to south
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Count
     - y (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tlast``
     - 4
     - 99.516 to 96.636
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[45]``
     - 46
     - 95.676 to 52.284
   * - ``clk``, ``rst_n``
     - 2
     - 51.564, 51.036
   * - ``s_axis_tdata[46]`` to ``s_axis_tdata[95]``
     - 50
     - 50.316 to 3.084

.. list-table:: East edge (M4), north to south
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Count
     - y (um)
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - 3
     - 99.516 to 96.924
   * - ``m_axis_tdata[0]`` to ``m_axis_tdata[71]``
     - 72
     - 95.628 to 3.084

.. list-table:: North edge (M5), west to east
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Count
     - x (um)
   * - ``hclk``, ``hresetn``
     - 2
     - 1.596, 1.740
   * - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``
     - 93
     - 1.836 to 14.460
   * - ``scan_en``
     - 1
     - 14.604
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - 14.748 to 15.708
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - 15.852 to 16.812

The south edge carries no signal pin. The hand-off folder holds the full order of each edge, one pin a line with its
direction, layer and centre (``pin_order_north.txt``, ``pin_order_south.txt`` and so on). ``scripts/pin_order.tcl``
writes these files from the database and fails, writing none, if the order above or the track rule is broken.

Neighbours
----------

The abstract blocks M1 to M9 over the whole outline, so no chip net crosses the block.

* The north neighbour sees the 112 north pins within x = 1.596 to 16.812 um, at a pitch of 0.096 or 0.144 um on M5,
  in the order of ``pin_order_north.txt``. It keeps that span of the common edge open, so that each pin can be reached
  straight on M5 from the north, or else places pins of its own opposite them in the same order.
* The south neighbour gets ``pin_order_south.txt``, which lists no pin. No routing channel is needed on that edge.
* The M9 straps end on the north and south die edges. A neighbour that abuts either edge keeps its own M9 at M9
  spacing from them, or continues the same straps across.
* The west and east pins cover y = 3.084 to 99.516 um on M4. The chip's video nets reach them from the west and east.

The ECO must leave every pin where it is. That is one of its targets, and it has not been checked, because the ECO
has not been run.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 22 30

   * - Port
     - Edge
     - Period
     - Uncertainty
     - Notes
   * - ``clk``
     - west, middle
     - 943 ps (1.06 GHz), 10 ns in shift
     - 30 ps setup, 8 ps hold
     - Core clock. Every video port is timed on it.
   * - ``hclk``
     - north
     - 2.5 ns (400 MHz), 10 ns in shift
     - 75 ps setup and hold
     - AHB-Lite clock, asynchronous to ``clk``

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with a derate of 5% on cell and net
delays and 10% on the fakeram cells, whose views are typical-only. The two clocks meet only in the register bridge,
and each direction between them is bounded to one core period.

Port budgets count from the mean clock arrival at the block's registers, and the SDC takes the register nearest that
mean as each budget's reference pin. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Outside the block, max (min 0)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 380 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.1 ns
   * - ``scan_in``, ``scan_out``
     - ``hclk`` for ``scan_in[0]``, else ``clk``
     - 380 ps, 2 ns in shift
   * - ``rst_n``
     - ``clk``, as a reference only
     - 0, with at most 943 ps from the pin to the first flop of the core reset synchronizer and no hold check

The chip's clock tree must allow for the block's insertion delay. ``make clock-report`` on the database of run
``current-06d211e-route`` gave the ranges below. The Liberty views carry the block's insertion delay on their
clock-tree-path arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, ungated registers
     - 342.6 to 355.4
     - 256.2 to 265.4
     - 207.4 to 214.7
   * - ``clk``, ``engine.engine_gate``
     - 277.2 to 294.0
     - 203.3 to 215.3
     - 162.5 to 172.0
   * - ``hclk``
     - 62.5 to 64.9
     - 45.4 to 47.2
     - 35.9 to 37.3

In run ``full-06d211e-noeco``, two port registers of 207 were outside the allowed skew from the mean arrival (worst
93.8 ps against 47.2 ps at SS, on the first register of scan chain 2). The ECO's insertion delays have not been
measured.

Resets and scan
---------------

* ``rst_n`` is active low and asynchronous. It passes a two-flop synchronizer on ``clk`` and must stay low for two
  ``clk`` edges. ``s_axis_tready`` falls at the third ``clk`` edge after it falls and rises at the third after it rises.
  It can be released at any time.
* ``hresetn`` is active low and must be released synchronously to ``hclk``, with the setup and hold of the AHB-Lite
  inputs. It must stay low for two ``hclk`` edges. ``ahb_hreadyout`` is high while it is low, and a transfer at the
  first edge after release is served.
* ``scan_en`` is 0 in functional operation and 1 in scan shift, where both clocks run at 100 MHz. Scan has eight
  chains of 1,788 flops (``make scan-shift`` on run ``current-06d211e-route``). Chain 0 starts on ``hclk`` registers
  and the others on ``clk`` registers, and every chain ends on a ``clk`` register.

Supplies and power
==================

The supply pins are the block's M9 straps, VDD and VSS, which run north to south over the full height of the die and
reach both the north and the south edge. Each strap is 1.2 um wide, and each net has one every 10.8 um. The first VSS
strap spans x = 2.48 to 3.68 um and the first VDD strap x = 4.88 to 6.08 um, 38 VSS and 37 VDD straps in all. These
figures are from the LEF that ``make handoff`` wrote on the database of run ``current-06d211e-route``.

* Inside the frozen database, the M1 rails with M2 followpins are fed by M5 straps and an M6 mesh, with a VDD and VSS
  pair every 5.4 um. The M9 straps reach down to the M6 mesh through stacks four cuts wide.
* Over each macro, M5 straps cross its M4 supply stripes, and M8 straps (0.5 um every 20 um) join them to M9. There is
  no M8 over the standard-cell rows.
* The chip connects its grid to the M9 straps. Drop in the chip's grid down to the straps adds to the block's own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Frozen design
     - Kit-update ECO
   * - Power, TT, mode func, workload
     - 80.1 mW, of which 55.9 mW in the macros (estimate)
     - not run
   * - Static drop on VDD, limit 3%
     - 3.20% (22.4 mV) at the TA macros
     - not run
   * - Static drop on VSS, limit 3%
     - 3.33% (23.3 mV) at the TA macros
     - not run
   * - Worst standard-cell drop
     - 7.2 mV (1.0%)
     - not run

The frozen design's figures are from run ``full-06d211e-noeco``. The workload is the testbench's sustained run
(test=workload), which streams two 3840x64 frames and one line of a third, back to back at the minimum vertical
blanking, with ``clk`` at 0.943 ns and ``hclk`` at 2.5 ns. Its activity annotated every pin of the netlist. The
macros' power is what their typical-only fakeram views and the specification's 3 mW for each 256-word and 1 mW for
each 64-word macro give, so the power and the drop are estimates. The drop is static, with the block fed over its M9
pin shapes. As a single level, the block takes the whole 3% itself, and the drop at the TA macros is an open item.

Kit revision
============

The kit revision, which came after the freeze, changes two things:

* It bans every SLVT sequential cell (flip-flops, scan flip-flops, latches and clock gates) and every AOI and OAI
  cell with three input groups (211, 221, 222, 311, 321, 322, 331, 332 and 333).
* It raises M2 to M7 capacitance by 12%, in both the implementation RC and the extraction rules.

The revised kit is built by script (``scripts/kit_update.py``) from the installed one, outside the repository. The
script derives the banned cells by rule from the kit's LEF, Liberty and netlists, and writes the scaled layer RC and
extraction rules. The ECO then swaps each SLVT sequential cell for its LVT twin in place, replaces each banned AOI or
OAI with legal cells beside it, repairs timing under the revised RC and routes the touched nets again. It has the same
limits as the frozen design, and in addition no banned instance, every macro and pin unmoved and at least 90% of the
standard-cell instances unmoved from the freeze.

The frozen database was built with the installed kit, so it may hold banned cells. No run has counted them yet.

The added capacitance falls mainly on the long west-to-east nets. ``make kit-margin`` on the database of run
``current-06d211e-route`` measured it as below, on extraction of the routed database, before any ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Installed kit
     - M2 to M7 capacitance raised 12%
   * - Setup at SS
     - +48.4 ps
     - +15.9 ps
   * - Hold at FF
     - -5.2 ps
     - -4.9 ps

For the chip, the revision leaves the outline, the pins and the pin order as they are, which the ECO's targets
require. It changes the block's timing arcs and its parasitics, so the chip must take the Liberty and SPEF views of
the ECO database once it has been run.

Hand-off views
==============

``make handoff`` writes the frozen design's views into ``build/flow/handoff`` (``HANDOFF_DIR``) from the final
database and GDS (``HANDOFF_DATABASE``, ``HANDOFF_GDS``) and from the output folder of that database's sign-off run
(``HANDOFF_SIGNOFF``, by default ``build/signoff/full``). ``make handoff-eco`` writes the same views of the kit-update
ECO into ``build/flow_kiteco/handoff`` from the ECO's final database and GDS and from the ECO's sign-off folder
(``KIT_ECO_SIGNOFF``, by default ``build/signoff/eco``). ``make signoff`` runs both after the two sign-off runs.

Both targets stop, writing no manifest, when the sign-off folder lacks a file that they take, or when the
``report.json`` of that folder holds other hashes for the database or the GDS than the files have now: the SPEF and
the reports would then belong to another layout. Each target writes ``MANIFEST.txt`` last, with every file, its size,
its view and its source, and the sign-off verdict of the folder that it took them from.

Both targets have run on the closure rebuild's filled route without the post-route ECO and its sign-off folder (run
``full-06d211e-r3``). ``make handoff`` took 7 minutes, and ``make handoff-eco``, given that database, GDS and folder
in place of the ECO's, 8.4 minutes. Each wrote about 700 MB. Both stops were seen, on an empty sign-off folder and on
a database hash that did not match. No view has been written from an ECO database, since the kit-update ECO has not
run on the closure rebuild.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Content
     - Source and use
   * - ``horehound.gds``
     - Layout of the final database
     - Copied from the final GDS; chip merge, DRC and LVS
   * - ``horehound.lef``
     - Abstract with the outline and pins, M1 to M9 blocked
     - ``flow/handoff.tcl``; chip floorplan and routing
   * - ``horehound_slow.lib``, ``horehound_typical.lib``, ``horehound_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``flow/handoff_liberty.tcl``, one session a corner, on the SPEF below; chip timing
   * - ``horehound.v``
     - Gate netlist without supply pins or physical-only cells
     - ``flow/handoff.tcl``; simulation, flat timing
   * - ``horehound_pg.v``
     - Gate netlist with VDD and VSS on every instance, taps and fill included
     - ``flow/handoff.tcl``; LVS
   * - ``horehound_slow.spef``, ``horehound_typical.spef``, ``horehound_fast.spef``
     - Parasitics of each extraction corner
     - The sign-off run's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``; flat timing (``read_spef -path``)
   * - ``horehound_func.sdc``, ``horehound_shift.sdc``
     - The block's constraints in each mode (ps and fF)
     - ``flow/handoff_sdc.tcl``, one session a mode; reference for the chip's budgets
   * - ``horehound_func_setup_slow.rpt``, ``horehound_shift_setup_slow.rpt``
     - Setup paths at SS in each mode
     - The sign-off run's ``timing/MODE/SS/setup.rpt``; sign-off evidence
   * - ``horehound_func_hold_fast.rpt``, ``horehound_shift_hold_fast.rpt``
     - Hold paths at FF in each mode
     - The sign-off run's ``timing/MODE/FF/hold.rpt``; sign-off evidence
   * - ``horehound_VDD_ir.rpt``, ``horehound_VSS_ir.rpt``, ``horehound_VDD_voltage.csv``, ``horehound_VSS_voltage.csv``
     - Static IR drop of each rail and the voltage at every supply pin
     - The sign-off run's ``ir/`` folder; sign-off evidence
   * - ``horehound_signoff.json``
     - Figures and verdict of the sign-off run
     - The sign-off run's ``report.json``
   * - ``pin_order_north.txt``, ``_south``, ``_west``, ``_east``
     - Pin order of each edge, one pin a line with its direction, layer and centre
     - ``scripts/pin_order.tcl``; the north and south neighbours

Notes on the views:

* Each Liberty view is written in an OpenROAD session of its own. With several corners loaded, the fast view would get
  the slow clock-to-output and hide hold misses at the chip.
* The views are written without the SDC's driving cell, because ``write_timing_model`` would count it into every arc
  from a port. The chip's own driver is then counted once.
* The views carry no OCV derate. The chip applies its own derates to the block instances.
* The views are written with ``scan_en`` free, so they hold the scan arcs for the chip's shift mode as well as the
  functional arcs. The chip sets ``scan_en`` by case analysis in each mode.
* From the final database the clocks are propagated, and each clock pin's clock-tree-path arcs give the block's
  insertion delay.
* The frozen design's SPEF comes from the installed kit's extraction rules and the ECO's from the revised rules, as
  each sign-off configuration names them, and each Liberty view is timed on its own database's SPEF. The chip must
  take the ECO's Liberty and SPEF views together with the revised kit.
* ASAP7's extraction rules hold a single RC model, so the three SPEF files of one database are the same. They are
  named by corner for ``read_spef -corner``.
* The fakeram views exist at the typical corner only, and serve at every corner. Every figure that rests on an SRAM
  path is therefore an estimate.
* The order of the cell groups in the typical Liberty view was seen to change between two sessions on the same
  database, with the same values; compare the views by content, not byte for byte.

A placed database can be written for trials with ``HANDOFF_PLACED=1``. The sign-off files and the GDS are then left
out, the wires are placement estimates and the clocks are ideal, so the Liberty views have no insertion delay and no
figure from them stands for the finished block.
