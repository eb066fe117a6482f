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
scripts. The kit-update ECO is a script that works on the frozen final database with the revised kit. The ECO must
keep the outline, the macros and the pins, and it is timed with the same constraints, so the outline, pin order,
clocks and port budgets below apply to both. The frozen design was rebuilt from synthesis on RTL 532f9f5, after two
engine changes for the rtl check. The databases handed off are those of release 1.0.1, commit 0fe6b6d (record ``runs/release.rst``): one ``make
signoff`` in a clean clone (``release-0fe6b6d``) built the frozen design and its ECO to GDS, signed off each with
``--release`` (``release-0fe6b6d`` and ``release-0fe6b6d-eco``), ran the own checks and wrote both hand-offs. They
are release 1.0's databases (commit a0f117d) with the supply grid beside TS0 trimmed in the final stage, and every
figure of the two sign-off runs equals release 1.0's. The figures in these notes name release 1.0's runs
(``release-a0f117d``, ``release-a0f117d-2``, ``release-a0f117d-eco``) unless they name another; release 1.0.1
repeated those of its sign-off runs and own checks, and the rest (clock arrival tables, ECO repair details) were
not read again.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Database
     - Content
     - State
   * - Frozen design
     - RTL of commit 532f9f5, synthesized, placed and routed with the flow of commit e451c83, then repaired by
       the post-route ECO, which swaps threshold-voltage flavors in place and keeps every wire, filled and streamed
       (run ``closure-532f9f5``).
     - SIGNOFF PASS with ``--release`` in run ``release-0fe6b6d``: every check passes, the rtl check included
       (release 1.0: ``full-532f9f5``, ``release-a0f117d-2``).
   * - Kit-update ECO
     - The frozen database with its 135 banned instances replaced and timing repaired under the revised RC, every
       net routed again along the ECO's global route, then extracted with the revised rules and repaired by flavor
       swaps in place (``make kit-eco kit-eco-gds``, first as run ``kit-eco-532f9f5``, then in the release run)
     - SIGNOFF PASS with ``--release`` in run ``release-0fe6b6d-eco``: every check passes, the rtl check and the
       ``[frozen]`` check included (release 1.0: ``release-a0f117d-eco``).

The frozen design's views carry no timing miss, and its final netlist is proved equal to the RTL and to the
synthesized netlist on every register, output and macro input (nine of the rtl check's 44,914 compare points rest on
its random runs). The ECO keeps that netlist but for its replacements and buffers. The 16 registers that the rtl
check left unproved in the ECO of the earlier frozen database (RTL 06d211e) came from constant register bits that
synthesis removed and from flop names; the rebuilt design no longer has them (record ``runs/rtl_check_fix.rst``).

Outline
=======

The outline was set at RTL freeze (commit d2800cb), from 52% utilization of the core by the standard cells with scan
and the macros, and stays fixed for both databases. The figures below were read in run ``full-532f9f5``.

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
of the pin order that ``make handoff`` wrote on the frozen design's final database (run ``full-06d211e-swap``).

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

The ECO must leave every pin where it is, as well as the macros and the outline. ``make eco-targets`` compares the
ECO's DEF with the frozen DEF for them, and on the routed ECO of the release run it found every pin and macro in
place (section Kit-update ECO below). The ``[frozen]`` check of sign-off run ``release-a0f117d-eco`` found no change to the ports, pins, pin order or outline,
so the pin order above holds for the ECO too.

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

Timing results
--------------

The frozen design's figures are from run ``full-532f9f5``, extracted with the installed kit's rules; the release
run's sign-off of the same database read the same figures. The ECO's are from sign-off run ``release-a0f117d-eco``,
whose three extraction corners take the revised rules. Slack is the worst over both modes unless a mode is named.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure (limit)
     - Frozen design
     - Kit-update ECO
   * - Setup at SS, mode func (0 or more)
     - +53.5 ps
     - +19.2 ps
   * - Setup at SS, mode shift (0 or more)
     - +518.6 ps
     - +499.1 ps
   * - Hold at FF (0 or more)
     - +0.9 ps
     - +3.6 ps
   * - Hold at SS (0 or more)
     - +3.5 ps
     - +10.2 ps
   * - Port skew at SS on ``clk`` (47.2 ps)
     - 28.5 ps, no port register of 207 over
     - 31.8 ps, no port register of 207 over
   * - Port skew at SS on ``hclk`` (125 ps)
     - 2.5 ps, no port register of 85 over
     - 2.2 ps, no port register of 85 over
   * - Clock-pin slew at TT (60 ps)
     - 38.6 ps
     - 37.9 ps
   * - Slew at SS (320 ps)
     - 302.2 ps
     - 299.3 ps

On the frozen design the worst setup path runs from ``luma.side[7].stage_q[26]`` to the address input
``addr_in[2]`` of the LB0 macro, and the worst hold path at FF from ``input_stage.beat_data[91]`` to the data input
of ``luma.pixel[1].component_q[2][11]``. The setup path ends at an SRAM and is timed on the typical-only fakeram
view, so its slack is an estimate. On the ECO the worst setup path runs from ``registers.request_word[5]``, the
scan flop that the ECO took from SLVT to LVT, to the enable of the clock gate
``tables.g_staged_mantissa[3].entry_gate``, and the worst hold path at FF from ``input_stage.beat_data[0]`` to the
data input of ``luma.pixel[0].component_q[0][0]``.

Insertion delay
---------------

The chip's clock tree must allow for the block's insertion delay. The ranges below are the frozen design's, from
``make clock-report`` on the databases and parasitics of ``release-a0f117d-2`` and ``release-a0f117d-eco``, with one
corner a session. Each database is timed on the SPEF of its own sign-off, and the arrival at a clock pin is the late
arrival of the rising edge, with the 5% derate. The Liberty views carry the block's insertion delay on their
clock-tree-path arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Branch
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, ungated registers (2,680)
     - 467.4 to 550.2
     - 354.4 to 427.8
     - 291.8 to 360.6
   * - ``clk``, ``engine.engine_gate`` (5,313)
     - 481.3 to 545.0
     - 364.4 to 418.3
     - 298.6 to 347.9
   * - ``clk``, SRAM clock pins (10)
     - 490.5 to 517.3
     - 375.3 to 400.0
     - 311.2 to 335.5
   * - ``clk``, every clock pin (14,226)
     - 467.4 to 569.5
     - 354.4 to 432.9
     - 290.4 to 360.6
   * - ``hclk`` (105)
     - 80.1 to 85.2
     - 57.4 to 61.7
     - 45.0 to 49.0

At SS the ungated registers of ``clk`` arrive at 500.9 ps on average on the frozen design and at 511.5 ps on the ECO.
The table gives the offset of a gated branch's mean from that figure for the engine's branch, the entry gates of the
power tables and the latest branch.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gated branch, offset of its mean at SS
     - Frozen design
     - Kit-update ECO
   * - ``engine.engine_gate``
     - -2.1 ps
     - +2.6 ps
   * - Entry gates of the power tables (``tables.g_staged_exponent``, ``tables.g_staged_mantissa``)
     - -2.7 to +22.5 ps
     - -5.2 to +21.3 ps
   * - ``statistics.lane[2].lane_gate``, the latest branch
     - +44.7 ps
     - +49.0 ps

The report and sign-off's clock check now read the same worst clock-pin slew at TT, 38.6 ps on the frozen design and
37.9 ps on the ECO, both at ``delay_line.stage[3].beat_q[6]``. The figures that this section gave before (a worst
slew of 16.5 ps, and the engine's branch 51.7 ps ahead of the ungated registers) came from a clock report that timed
the routed database without its extracted parasitics, with pin loads alone.

Sign-off's mean arrival on ``clk``, from which the port-skew check counts, is 467.5 ps at SS, 354.7 ps at TT and
292.4 ps at FF, and on ``hclk`` 74.9 ps at SS. It is lower than the report's mean (504.4 ps on ``clk`` at SS),
because sign-off takes each register's arrival midway between its early and late arrival, each with its derate, and
leaves the SRAMs out. The report takes the late arrival.

The kit-update ECO routes every net again, clock nets included, so its insertion delays differ from the frozen
design's. On its database the same report, read with the SPEF of the revised rules, gives the ranges below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kit-update ECO
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, every clock pin (14,226)
     - 476.6 to 585.6
     - 361.0 to 445.3
     - 295.6 to 369.4
   * - ``hclk`` (105)
     - 81.5 to 86.0
     - 58.0 to 61.8
     - 45.4 to 49.0

In sign-off run ``release-a0f117d-eco`` the mean arrival on ``clk`` is 480.0 ps at SS, 364.1 ps at TT and 300.1 ps at
FF, and on ``hclk`` 76.5 ps at SS. The ECO's Liberty views carry its insertion delay on their clock-tree-path arcs,
timed on its own SPEF.

Resets and scan
---------------

* ``rst_n`` is active low and asynchronous. It passes a two-flop synchronizer on ``clk`` and must stay low for two
  ``clk`` edges. ``s_axis_tready`` falls at the third ``clk`` edge after it falls and rises at the third after it rises.
  It can be released at any time.
* ``hresetn`` is active low and must be released synchronously to ``hclk``, with the setup and hold of the AHB-Lite
  inputs. It must stay low for two ``hclk`` edges. ``ahb_hreadyout`` is high while it is low, and a transfer at the
  first edge after release is served.
* ``scan_en`` is 0 in functional operation and 1 in scan shift, where both clocks run at 100 MHz. Scan has eight
  chains of 1,788 flops, and ``make scan-shift`` shifts through all of them on the frozen design's final database
  (run ``full-532f9f5``). Chain 0 starts on ``hclk`` registers and the others on ``clk`` registers, and every
  chain ends on a ``clk`` register. ``make scan-shift-eco`` shifted all eight chains of the ECO's database
  (``build/flow_kiteco/swap/final.odb``) in the release run, and its shift mode is timed in sign-off run
  ``release-a0f117d-eco``.

Supplies and power
==================

The supply pins are the block's M9 straps, VDD and VSS, which run north to south over the full height of the die and
reach both the north and the south edge. Each strap is 1.2 um wide, and each net has one every 10.8 um. The first VSS
strap spans x = 2.48 to 3.68 um and the first VDD strap x = 4.88 to 6.08 um, 38 VSS and 37 VDD straps in all. These
figures are from the LEF that ``make handoff`` wrote on the frozen design's final database (run
``full-532f9f5``), which is byte for byte the LEF of the earlier frozen database.

* Inside the frozen database, the M1 rails with M2 followpins are fed by M5 straps and an M6 mesh, with a VDD and VSS
  pair every 5.4 um. The M9 straps reach down to the M6 mesh through stacks four cuts wide. Two M6 VSS straps end
  at TS0's west face under the M9 VSS strap at x = 110.48 um, which an M8 strap of TS0's grid also reaches. The
  stacks there (y = 19.7 and 79.1 um) are removed in the final stage, since their M8 pads and V8 cuts merged with the
  M8 strap's V8 array (``flow/grid_trim.tcl``); each of these M6 straps keeps two other stacks to M9.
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
     - 81.6 mW (estimate)
     - 82.1 mW (estimate)
   * - Macros
     - 55.9 mW (estimate)
     - 55.9 mW (estimate)
   * - Clock network
     - 10.6 mW
     - 10.9 mW
   * - Sequential cells
     - 9.0 mW
     - 9.0 mW
   * - Combinational cells
     - 6.2 mW
     - 6.3 mW
   * - Static drop on VDD, limit 3%
     - 2.10% (14.7 mV) at GG0
     - 2.10% (14.7 mV) at GG0
   * - Static drop on VSS, limit 3%
     - 1.89% (13.3 mV) at GG1
     - 1.89% (13.3 mV) at GG1
   * - Worst standard-cell drop, VDD and VSS
     - 5.8 mV (0.82%) and 6.0 mV (0.86%)
     - 5.9 mV (0.85%) and 6.2 mV (0.88%)

The frozen design's figures are from run ``full-532f9f5`` (the release run's sign-off of the same database read the
same) and the ECO's from run ``release-a0f117d-eco``, on the same workload. The worst standard-cell drops are read
from the voltage at every supply pin that each run wrote, macros aside; in both databases the VDD worst is at the root
clock buffer of the delay line's stage 1 gate and the VSS worst at a clock buffer of a statistics gate's branch. The workload is the testbench's sustained run (test=workload), which
streams two 3840x64 frames and one line of a third, back to back at the minimum vertical blanking, with ``clk`` at
0.943 ns and ``hclk`` at 2.5 ns. It lasts 250,954 core cycles (236.7 us), and its activity annotated every pin of the
netlist. The activity comes from a simulation without cell delays, so glitch power is left out.

Of the frozen design's total, 55.6 mW comes from the Liberty views of the standard cells and of the fakeram macros
(45.9 mW internal, 8.2 mW switching and 1.5 mW leakage). In the ECO's total the same views give 56.1 mW (46.0 mW
internal, 8.6 mW switching and 1.5 mW leakage), with 96.2 pF of wire capacitance under the revised rules against the
frozen design's 85.9 pF. The other 26.0 mW is the specification's power for the ten macros, 3 mW for each 256-word and
1 mW for each 64-word macro. The macros' power therefore rests on typical-only fakeram views and a stated figure, so
the power and the drop are estimates. The drop is static, with the block fed over its M9 pin shapes. As a single level,
the block takes the whole 3% itself.

Kit revision
============

The kit revision, which came after the freeze, changes two things:

* It bans every SLVT sequential cell (flip-flops, scan flip-flops, latches and clock gates) and every AOI and OAI
  cell with three input groups (211, 221, 222, 311, 321, 322, 331, 332 and 333).
* It raises M2 to M7 capacitance by 12%, in both the implementation RC and the extraction rules.

The revised kit is built by script (``make kit-update``, ``scripts/kit_update.py``) from the installed one, outside
the repository. The script derives the banned cells by rule from the kit's LEF, Liberty and netlists, and writes the
scaled layer RC and extraction rules. Its run found the cells below and raised 2,865 capacitances in the extraction
rules (M4, for example, from 0.189 to 0.212 fF/um in the layer RC).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Banned library cells (``make kit-update``)
     - Count
   * - AOI with three input groups
     - 44
   * - OAI with three input groups
     - 36
   * - SLVT flip-flops
     - 26
   * - SLVT clock gates
     - 10
   * - SLVT latches
     - 6
   * - SLVT sequential cells with a LEF only
     - 4
   * - total, of 887
     - 126

Each of the 46 sequential cells has a twin in another flavor, and each of the 80 AOI and OAI cells a replacement of
legal cells, checked on its truth table.

The added capacitance falls mainly on the long west-to-east nets. ``make kit-margin`` on the frozen design's final
database (run ``full-532f9f5``) measured it on extraction of the routed database, before the kit-update ECO.
The project's kit-update margin asks for at least +15 ps of setup at SS under the raised capacitance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Installed kit
     - M2 to M7 capacitance raised 12%
   * - Setup at SS
     - +53.5 ps
     - +29.9 ps
   * - Hold at FF
     - +0.9 ps
     - +1.4 ps

Kit-update ECO
--------------

The ECO swaps each SLVT sequential cell for its LVT twin in place and replaces each banned AOI or OAI with legal
cells beside it. It then repairs timing under the revised RC on the frozen wires, extracted with the revised rules,
and routes every net again along its own global route (``KIT_ECO_REWIRE``), because incremental routes of earlier
ECOs on this design stopped with DRT-1231 on pins that they had not touched. The routed and filled ECO is extracted
with the revised rules again and repaired by flavor swaps in place (``flow/kit_eco_swap.tcl``, in
``build/flow_kiteco/swap``), then streamed and signed off with its own configuration (``signoff/horehound_eco.toml``),
which holds the same limits and a ``[frozen]`` table. ``make eco-targets`` checks what sign-off does not measure.

The ECO below is that of the release run (``make signoff`` in a clean clone of commit a0f117d); its repair, route
and swap stage made the same edits and read the same figures as the first run on the rebuilt design
(``kit-eco-532f9f5``, record ``runs/kit_eco.rst``). ``make kit-eco`` found 135 banned instances in the frozen
database: 44 ``AOI211x1_ASAP7_75t_R``, 18 ``AOI211x1_ASAP7_75t_SL``, 1 ``AOI211x1_ASAP7_75t_L``, 58
``AOI221x1_ASAP7_75t_R``, 12 ``AOI221x1_ASAP7_75t_SL``, 1 ``AOI221x1_ASAP7_75t_L``, and one SLVT scan flop
(``registers.request_word[5]``, ``SDFHx2_ASAP7_75t_SL``, chosen by the frozen flow's timing repair), which took its
LVT twin in place. The first three rows below were read before routing, with the frozen wires and estimates for the
nets of the new gates (the release run's repair log, which gives the first run's figures). The last two were read
on the routed ECO, extracted with the revised rules.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Setup at SS
     - Hold at FF
     - Added
   * - Frozen database, revised RC
     - +29.5 ps
     - +1.4 ps
     -
   * - After the replacements
     - +16.3 ps
     - +1.4 ps
     - 134 replacements, 1 twin
   * - After the repair
     - +16.3 ps
     - +3.2 ps
     - 8 slew buffers on 6 nets, 4 hold buffers
   * - Routed, before the swaps
     - +19.2 ps
     - +2.3 ps
     -
   * - After the swap stage
     - +19.2 ps
     - +3.6 ps
     - 1 flavor swap

The route removed the wires of every signal net and routed them again along the ECO's global route, at 12 threads.
It converged in five passes from 21,417 markers to none (2,773, 1,599, 71, 0), with no antenna violation, and took
58 min 38 s with a peak of 36.0 GB in the release run (1 h 51 min on the machine of ``kit-eco-532f9f5``). Hold at FF
fell on the new wires, clock wires included, and the swap stage then took one register
(``delay_line.stage[3].beat_q[74]``) from LVT to RVT in place. Sign-off run ``release-a0f117d-eco`` read the same
setup and hold as the last row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO target
     - Before routing (``make kit-eco``)
     - Routed ECO (``make eco-targets``)
   * - No banned instance
     - 0 left of 135
     - 0
   * - Macros, pins and outline unmoved
     - not measured
     - 10 of 10 macros and 291 of 291 pins, and the outline kept (``[frozen]`` check of ``release-a0f117d-eco``)
   * - At least 90% of standard cells unmoved
     - 107,348 of 107,482 frozen logic cells (99.88%)
     - the same 107,348 of 107,482
   * - SLVT at most 28% of cells
     - not measured
     - 16,080 of 107,628 cells (14.94%)
   * - Sign-off at the frozen design's limits
     - does not apply
     - SIGNOFF PASS with ``--release`` in ``release-a0f117d-eco``: 29 checks pass

For the chip, the revision leaves the outline, the pins and the pin order as they are, which the ECO's targets
require. It changes the block's timing arcs, its clock wires and its parasitics, so the frozen design's views do not
hold for a chip built with the revised kit.

Release 1.1
===========

Release 1.1 (configuration ``horehound_rec``, commit 612d1ed) is the same RTL built again from synthesis on the
revised kit, lighter and cooler than release 1.0's kit-update ECO. For the integrator nothing changes at the
boundary. The die, the pins and their order come from the same floorplan script and settings, and ``make
rec-boundary`` found the hand-off's LEF and its four pin-order files equal byte for byte to release 1.0's (checksums of
release 1.0's hand-off, run ``release-a0f117d-eco``). The clocks, port budgets and SDC are release 1.0's. It is built
for a chip on the revised kit, and its Liberty and SPEF views are timed on the revised extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (limit)
     - Release 1.0, kit-update ECO
     - Release 1.1
   * - Setup at SS, mode func (+15 ps for release 1.1)
     - +19.2 ps
     - +30.6 ps
   * - Hold at FF (0 or more; +3 ps own target)
     - +3.6 ps
     - +0.1 ps
   * - Port skew at SS on ``clk`` (47.2 ps)
     - 31.8 ps
     - 38.4 ps
   * - Clock-pin slew at TT (60 ps)
     - 37.9 ps
     - 42.0 ps
   * - Placed cells (98,000 for release 1.1)
     - 107,628
     - 97,303
   * - Power, TT, mode func, workload
     - 82.1 mW
     - 79.1 mW
   * - Outside the macros (24.1 mW for release 1.1)
     - 26.2 mW
     - 23.2 mW
   * - Clock network
     - 10.9 mW
     - 8.4 mW
   * - Sequential cells
     - 9.0 mW
     - 9.1 mW
   * - Combinational cells
     - 6.3 mW
     - 5.7 mW
   * - Macros
     - 55.9 mW (estimate)
     - 55.9 mW (estimate)
   * - Static drop, VDD and VSS (3%)
     - 2.10% and 1.89%
     - 2.10% and 1.89%

Release 1.0's figures are from run ``release-a0f117d-eco`` and release 1.1's from run ``rec-612d1ed``, on the
same workload. The clock tree has no BUFx16f and about a quarter fewer buffers, and hold is fixed with HB delay cells.
Its insertion delay differs from release 1.0's: sign-off's mean arrival on ``clk`` is 445.4 ps at SS, 333.8 ps at TT and
272.0 ps at FF, and on ``hclk`` 69.9 ps at SS. The gated branches stand -14.7 to +62.3 ps from the ungated registers at SS, wider
than the 30 ps asked (design review R42).

``make signoff-rec`` writes release 1.1's views with ``make handoff`` into ``build/flow_rec/handoff``, from the
database ``build/flow_rec/final.odb`` and GDS and the sign-off folder ``build/signoff/rec``. The views are those of the
table below.

Hand-off views
==============

``make handoff`` writes the frozen design's views, and ``make handoff-eco`` the same views of the kit-update ECO.
Each takes a final database and GDS (``HANDOFF_DATABASE``, ``HANDOFF_GDS``) and the output folder of that database's
sign-off run (``HANDOFF_SIGNOFF``). ``make signoff`` runs both after the two sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Frozen design
     - Kit-update ECO
   * - Target
     - ``make handoff``
     - ``make handoff-eco``
   * - Folder of the views
     - ``build/flow/handoff``
     - ``build/flow_kiteco/swap/handoff``
   * - Database and GDS
     - ``build/flow/final.odb`` and ``final.gds``
     - ``build/flow_kiteco/swap/final.odb`` and ``final.gds``
   * - Sign-off folder
     - ``build/signoff/full`` (``SIGNOFF_OUT``)
     - ``build/signoff/eco`` (``KIT_ECO_SIGNOFF``)
   * - Extraction rules of the SPEF
     - installed kit
     - revised kit
   * - Verdict in the manifest (release run)
     - PASS
     - PASS
   * - Views written (release run)
     - 26 files, 701 MB
     - 26 files, 701 MB

A chip built with the installed kit takes the frozen design's views. A chip built with the revised kit takes the
ECO's Liberty and SPEF views together with the revised kit.

Both targets stop, writing no manifest, when the sign-off folder lacks a file that they take, or when the
``report.json`` of that folder holds other hashes for the database or the GDS than the files have now. The SPEF and
the reports would then belong to another layout. Each target writes ``MANIFEST.txt`` last, with every file, its size,
its view and its source, and the sign-off verdict of the folder that it took them from.

In release 1.0.1 (run ``release-0fe6b6d``), ``make handoff`` and ``make handoff-eco`` ran one after the other at the
end of ``make signoff``, and both manifests give the verdict PASS. Each ``horehound.gds`` is its database's
``final.gds``, with the supply grid beside TS0 trimmed by the final stage. The ECO's LEF is byte for byte that of
the frozen design. Both stops were seen on an earlier filled route, on an empty sign-off folder and on a
database hash that did not match.

.. list-table::
   :header-rows: 1
   :widths: 26 30 24 20

   * - File
     - Content
     - Source
     - Use
   * - ``horehound.gds``
     - Layout of the final database
     - Copied from the final GDS
     - Chip merge, DRC and LVS
   * - ``horehound.lef``
     - Abstract with the outline and pins, M1 to M9 blocked
     - ``flow/handoff.tcl``
     - Chip floorplan and routing
   * - ``horehound_slow.lib``, ``horehound_typical.lib``, ``horehound_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``flow/handoff_liberty.tcl``, one session a corner, on the SPEF below
     - Chip timing
   * - ``horehound.v``
     - Gate netlist without supply pins or physical-only cells
     - ``flow/handoff.tcl``
     - Simulation and flat timing
   * - ``horehound_pg.v``
     - Gate netlist with VDD and VSS on every instance, taps and fill included
     - ``flow/handoff.tcl``
     - LVS
   * - ``horehound_slow.spef``, ``horehound_typical.spef``, ``horehound_fast.spef``
     - Parasitics of each extraction corner
     - The sign-off run's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``
     - Flat timing (``read_spef -path``)
   * - ``horehound_func.sdc``, ``horehound_shift.sdc``
     - The block's constraints in each mode (ps and fF)
     - ``flow/handoff_sdc.tcl``, one session a mode
     - Reference for the chip's budgets
   * - ``horehound_func_setup_slow.rpt``, ``horehound_shift_setup_slow.rpt``
     - Setup paths at SS in each mode
     - The sign-off run's ``timing/MODE/SS/setup.rpt``
     - Sign-off evidence
   * - ``horehound_func_hold_fast.rpt``, ``horehound_shift_hold_fast.rpt``
     - Hold paths at FF in each mode
     - The sign-off run's ``timing/MODE/FF/hold.rpt``
     - Sign-off evidence
   * - ``horehound_VDD_ir.rpt``, ``horehound_VSS_ir.rpt``, ``horehound_VDD_voltage.csv``, ``horehound_VSS_voltage.csv``
     - Static IR drop of each rail and the voltage at every supply pin
     - The sign-off run's ``ir/`` folder
     - Sign-off evidence
   * - ``horehound_signoff.json``
     - Figures and verdict of the sign-off run
     - The sign-off run's ``report.json``
     - Sign-off evidence
   * - ``pin_order_north.txt``, ``_south``, ``_west``, ``_east``
     - Pin order of each edge, one pin a line with its direction, layer and centre
     - ``scripts/pin_order.tcl``
     - The north and south neighbours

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
  each sign-off configuration names them, and each Liberty view is timed on its own database's SPEF.
* ASAP7's extraction rules hold a single RC model, so the three SPEF files of one database are the same. They are
  named by corner for ``read_spef -corner``.
* The fakeram views exist at the typical corner only, and serve at every corner. Every figure that rests on an SRAM
  path is therefore an estimate.
* The order of the cell groups in the typical Liberty view was seen to change between two sessions on the same
  database, with the same values. The views must be compared by content, not byte for byte.

A placed database can be written for trials with ``HANDOFF_PLACED=1``. The sign-off files and the GDS are then left
out, the wires are placement estimates and the clocks are ideal, so the Liberty views have no insertion delay and no
figure from them stands for the finished block.
