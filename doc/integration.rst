=================================
Horehound-LTM integration notes
=================================

Horehound-LTM is delivered as one flat hard block, ``horehound``, on ASAP7. It is a 4:1 strip that sits between
neighbours on its north and south edges. Video enters on the west edge and leaves on the east edge, and the AHB-Lite
and scan ports sit at the west end of the north edge. The ten SRAM macros hang from the north core edge in three walls,
and a channel under them carries the pixel path the length of the strip. Ports and their behaviour are specified in the
Horehound-LTM interface, and the floorplan and clocking in the Horehound-LTM plan.

Outline
=======

The outline was set at RTL freeze (commit d2800cb), from 52% utilization of the core by the standard cells with scan
and the macros, and is fixed from then on. The figures below were read from the placed database of the trial netlist
(RTL e0a0f82), whose outline is the same to the site.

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

The 1.08 um between the die and core edges holds no cell on any side. Coordinates in these notes are pin centres in
um from the die's lower-left corner.

Pins
====

Every signal pin is a rectangle on the die edge, 0.24 um deep and 0.024 um wide (one wire), centred on a routing track
of its layer and on a track of its own. West and east pins are on M4, north pins on M5. Within each group a bus runs
from bit 0, and the AHB-Lite signals follow each other in the order of their names.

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
direction, layer and centre (``pin_order_north.txt`` and the like). ``scripts/pin_order.tcl`` writes these files from
the database and fails, writing none, if the order above or the track rule is broken.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Port
     - Edge
     - Period
     - Notes
   * - ``clk``
     - west, middle
     - 943 ps, 10 ns in shift
     - Core clock. Every video port is timed on it.
   * - ``hclk``
     - north
     - 2.5 ns, 10 ns in shift
     - AHB-Lite clock, asynchronous to ``clk``
   * - ``rst_n``
     - west, beside ``clk``
     -
     - Active low, asynchronous. It passes a two-flop synchronizer on ``clk`` at both edges and must stay low for two
       ``clk`` edges. ``s_axis_tready`` falls at the third ``clk`` edge after it falls and rises at the third after it
       rises.
   * - ``hresetn``
     - north
     -
     - Active low, released on ``hclk`` as AHB-Lite requires, and timed as an AHB-Lite input. It must stay low for
       two ``hclk`` edges. ``ahb_hreadyout`` is high while it is low, and a transfer at the first edge after release is
       served.
   * - ``scan_en``
     - north
     -
     - 0 in functional operation, 1 in scan shift, where both clocks run at 100 MHz

``rst_n`` can be released at any time. ``hresetn`` must be released synchronously to ``hclk``, with the setup and
hold of the AHB-Lite inputs. Scan has eight
chains. Chain 0 starts on ``hclk`` registers and the others on ``clk`` registers, and every chain ends on a ``clk``
register.

Port budgets count from the mean clock arrival at the block's registers, and the SDC takes the register nearest that
mean as each budget's reference pin. Every port is driven by a BUFx2-class cell and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Outside the block, max (min 0)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 380 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns
   * - ``scan_in``, ``scan_out``
     - ``hclk`` for chain 0, else ``clk``
     - 380 ps, 2 ns in shift

Supply
======

The supply pins are the block's M9 straps, VDD and VSS, which run north to south over the full height of the die and
reach both the north and the south edge. Each strap is 1.2 um wide, and each net has one every 10.8 um. The first VSS
strap spans x = 2.48 to 3.68 um and the first VDD strap x = 4.88 to 6.08 um, 38 VSS and 37 VDD straps in all.

* Inside, M1 rails with M2 followpins reach the M9 straps through via stacks. Over each macro, M5 straps cross its M4
  supply stripes, and M8 straps (0.5 um every 20 um) join them to M9. There is no M8 over the standard-cell rows.
* The chip connects its grid to the M9 straps. The block's static drop is held to the specification's 3% per rail,
  counted from its M9 straps, and has not been run yet. Drop in the chip's grid down to the straps adds to it.
* We expect about 130 mW at TT, 26 mW of it in the macros (estimate).

Neighbours
==========

The abstract blocks M1 to M9 over the whole outline, so no chip net crosses the block.

* The 112 north pins lie within x = 1.596 to 16.812 um, at a pitch of 0.096 or 0.144 um on M5. The north neighbour
  keeps that span of the shared edge open, so that each pin can be reached straight on M5 from the north, or else
  places pins of its own opposite them in the same order.
* The M9 straps end on the north and south die edges. A neighbour that abuts either edge keeps its own M9 at M9
  spacing from it, or continues the same straps across.
* The south edge carries no signal pin, and no routing channel is needed there.
* The west and east pins cover y = 3.084 to 99.516 um on M4. The chip's video nets reach them from the west and east.

Hand-off views
==============

``make handoff`` writes the views into ``build/flow/handoff`` (``HANDOFF_DIR``) from the final database
(``HANDOFF_DATABASE``, by default ``build/flow/final.odb``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Corner and use
   * - ``horehound.gds``
     - Layout of the final database
     - Chip merge, DRC and LVS
   * - ``horehound.lef``
     - Abstract: outline, pins, M1 to M9 blocked
     - Chip floorplan and routing
   * - ``horehound_slow.lib``
     - Timing model
     - SS, 0.63 V, 100 C, sign-off corner
   * - ``horehound_typical.lib``
     - Timing model
     - TT, 0.70 V, 25 C, power
   * - ``horehound_fast.lib``
     - Timing model
     - FF, 0.77 V, 0 C, sign-off corner
   * - ``horehound.v``
     - Gate netlist without supply pins or physical-only cells
     - Simulation, flat timing
   * - ``horehound_pg.v``
     - Gate netlist with VDD and VSS on every instance, taps and fill included
     - LVS
   * - ``horehound_func.sdc``, ``horehound_shift.sdc``
     - The block's constraints in each mode, as the flow reads them at SS (ps and fF)
     - Reference for the chip's budgets
   * - ``horehound_slow.spef``, ``horehound_typical.spef``, ``horehound_fast.spef``
     - Parasitics from OpenRCX with the platform's extraction rules
     - Flat timing (``read_spef -path``)
   * - ``pin_order_north.txt``, ``_south``, ``_west``, ``_east``
     - Pin order of each edge
     - Neighbours

Notes on the views:

* Each Liberty view is written in an OpenROAD session of its own. With several corners loaded, the fast view would get
  the slow clock-to-output and hide hold misses at the chip.
* The views are written without the SDC's driving cell, because write_timing_model would count it into every arc from
  a port. The chip's own driver is then counted once.
* The views carry no OCV derate. The chip applies its own derates to the block instances.
* The views are written with ``scan_en`` free, so they hold the scan arcs for the chip's shift mode as well as the
  functional arcs. The chip sets ``scan_en`` by case analysis in each mode.
* From the final database the clocks are propagated, and each clock pin's clock-tree-path arcs give the block's
  insertion delay. The chip's tree must allow for it.
* ASAP7's extraction rules hold a single RC model, so the three SPEF files are the same. They are named by corner for
  ``read_spef -corner``.
* The fakeram views exist at the typical corner only, and serve at every corner. Every figure that rests on an SRAM
  path is therefore an estimate.

A placed database can be written for trials with ``HANDOFF_PLACED=1``. Without it, a database whose nets are not
routed stops the run, because no SPEF can be extracted. With it, the SPEF and the GDS are left out, the wires are
placement estimates and the clocks are ideal, so the Liberty views have no insertion delay and no figure from them
stands for the finished block.
