==================
Horehound-LTM plan
==================

Horehound-LTM maps HDR video (16-bit linear RGB) to SDR (12-bit) with a gain that varies smoothly across the picture.
Statistics of frame N are gathered per 64x64 tile while the frame streams. In the vertical blanking that follows, a
gain engine turns them into a grid of one gain per tile, and frame N+1 is multiplied pixel by pixel with a bilinear
interpolation of that grid. The block runs at 1.06 GHz on ASAP7 and takes and gives two pixels every cycle.

The gain follows the gradient-attenuation operator of *A Real-Time Implementation of Gradient Domain High Dynamic Range
Compression Using a Local Poisson Solver* (sections 2.2 and 5.2). Each pyramid level contributes a power law of its
gradient magnitude, computed from a normalized mantissa and a summed exponent through two small tables. We replace the
per-pixel Poisson solve with a per-tile gain, so the pixel path is only interpolation and multiplication.

The design is one flat level, ``horehound``, with about 80,000 cells and ten SRAM macros. There is no hardened
partition, and flat timing across a hierarchy does not apply. Ports, registers and the behaviour seen at them are
specified in the Horehound-LTM interface.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Module
     - Function
     - Memories
   * - ``video_in``
     - Input register, TREADY, beat position counters, frame checks, frame state
     -
   * - ``pixel_delay``
     - Carries each beat west to east to the apply stage
     -
   * - ``luma_log``
     - Luma and log2 for both pixels of a beat
     -
   * - ``tile_stats``
     - Gradients against the previous line, tile sums and tile means
     - LB0, LB1, TA0, TA1, writes TS0, TS1
   * - ``gain_engine``
     - Levels 1 to 3, power-law terms, upsampling, tile gain and smoothing
     - reads TS0, TS1, owns CL0, CL1, writes GG0, GG1
   * - ``power_law``
     - Normalization and table product, inside the engine
     -
   * - ``power_tables``
     - Staged and active copies of MTAB and ETAB, one read port, register read-back
     -
   * - ``gain_interp``
     - Grid reads on demand through a two-word cache per GG macro, vertical then horizontal interpolation, two gains
       a cycle
     - reads GG0, GG1
   * - ``gain_apply``
     - Multiply, round and clamp of six components, output register
     -
   * - ``ahb_slave``, ``reg_bridge``, ``core_regs``
     - AHB-Lite slave on ``hclk``, request/acknowledge bridge, core-side registers and status
     -
   * - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers of macros and kit cells
     - all ten

Arithmetic
==========

The reference model and the RTL implement the formulas below bit for bit. ``>>`` is a floor shift, arithmetic for
signed values. Log luma, table entries and gains are U4.12 in 16 bits, so 1.0 is 4096.

Frame size
----------

::

   W = WIDTH   (even, 128 to 3840)      ncols = ceil(W/64)   (2 to 60)
   H = HEIGHT  (64 to 2160)             nrows = ceil(H/64)   (1 to 34)
   n_0 = (ncols, nrows)                 n_k = ceil(n_(k-1) / 2) on each axis, k = 1, 2, 3

At 3840x2160 the tile grid is 60x34 and the levels are 30x17, 15x9 and 8x5.

Luma and log
------------

::

   Y    = min(65535, (CR*R + CG*G + CB*B) >> 16)
   Yf   = max(Y, max(LUMA_FLOOR, 1))
   e    = position of the leading one of Yf                     0 to 15
   m    = (Yf << (15 - e)) & 0x7FFF
   i    = m >> 10
   r    = m & 0x3FF
   T[j] = round(4096 * log2(1 + j/32)), j = 0 to 32           half rounds up, T[0] = 0, T[32] = 4096
   L    = min(65535, e*4096 + T[i] + (((T[i+1] - T[i])*r + 512) >> 10))

The sum reaches 65536 for Yf of 65531 and above, which is why L saturates. The programmable floor keeps sensor noise
in dark tiles from reading as strong gradient.

Gradient and tile statistics
----------------------------

::

   dx    = L(x+1, y) - L(x, y)              0 at x = W-1
   dy    = L(x, y) - L(x, y-1)              0 at y = 0
   G     = (|dx| + |dy|) >> 1
   SL    = sum of L over the tile           28 bits, exact
   SG    = sum of G over the tile           28 bits, exact
   count = tw*th                            tw = 64, or W - 64*(ncols-1) in the last column, th the same on rows
   Rc    = (2^24 + (count >> 1)) / count    integer division
   mean  = min(65535, (S*Rc + 2^23) >> 24)  L_0 from SL, G_0 from SG

Because dy is 0 on line 0, no line-buffer word is read before it is written. A frame has at most four tile sizes, and
their reciprocals are formed once at frame start.

Power law
---------

For a gradient value ``v`` at level k (``G_0`` at level 0, ``D_k`` at levels 1 to 3)::

   v'    = max(v, 1)
   e     = position of the leading one of v'                    0 to 15
   f     = (v' << (15 - e)) & 0x7FFF
   idx   = (f * TABLE_DEPTH) >> 15                              0 to TABLE_DEPTH-1
   s     = e - 12 - shift_k         shift_0 = 0, shift_k = 7+k  summed exponent, -22 to 3
   eidx  = clamp(s + 24, 0, 31)
   phi_k = min(65535, (MTAB[idx] * ETAB[eidx] + 2048) >> 12)

The term -12 removes the U4.12 scale. A level-k central difference spans 2^(7+k) pixels, and shift_k converts it to
per-pixel units. The summed exponents reach ETAB entries 2 to 27 only.

Software folds alpha and beta into the tables. With phi = (G/alpha)^(beta-1) and G = 1.f x 2^s, one suitable
programming is MTAB[i] = 4096 (1 + (i + 0.5)/TABLE_DEPTH)^(beta-1) and ETAB[j] = 4096 (2^(j-24)/alpha)^(beta-1), both
rounded and limited to 65535. The reset value of every entry is 1.0.

Levels
------

::

   L_k(r, c) = (L_(k-1)(2r, 2c) + L_(k-1)(2r, 2c+1) + L_(k-1)(2r+1, 2c) + L_(k-1)(2r+1, 2c+1) + 2) >> 2
   D_k(r, c) = (|L_k(r, c+1) - L_k(r, c-1)| + |L_k(r+1, c) - L_k(r-1, c)|) >> 1

In ``L_k`` the indices are clamped to n_(k-1) - 1, so the last row or column is repeated. In ``D_k`` they are clamped to
0 to n_k - 1. ``phi_k`` follows from ``D_k`` as above.

Upsampling
----------

Each coarse term is read at the centre of tile (r, c), which lies at level-k position (t + 0.5)/2^k - 0.5. Along each
axis, with n = n_k on that axis and t the tile index::

   P = 2t + 1 - 2^k                    position in units of 2^-(k+1)
   B = k + 1
   n = 1:      i0 = 0, i1 = 0, w = 0
   P < 0:      i0 = 0, i1 = 1, w = 0
   otherwise:  i0 = P >> B, w = P & (2^B - 1)
               if i0 >= n-1: i0 = n-2, w = 2^B
               i1 = i0 + 1

   lerp(a, b, w) = a + ((w*(b - a) + 2^(B-1)) >> B)               signed intermediate, 16-bit result
   v_j           = lerp(phi_k(i0, j), phi_k(i1, j), w_row)         for the two columns j0, j1
   phi_k'(r, c)  = lerp(v_j0, v_j1, w_col)

The vertical pass comes first. When n > 1 the two rows are always one even and one odd row, one from each CL macro.

Tile gain and smoothing
-----------------------

::

   p   = phi_0(r, c)
   p   = min(65535, (p * phi_k'(r, c) + 2048) >> 12)      for k = 1, 2, 3 in turn
   p   = min(65535, (p * EXPOSURE + 2048) >> 12)
   Phi = max(min(p, GAIN_MAX), GAIN_MIN)

   grid invalid at update start:   g = Phi
   otherwise:                      d    = Phi - g_prev
                                   step = (d * SMOOTH) >> 8                SMOOTH 0 to 256
                                   if step = 0 and d != 0: step = sign(d)
                                   g    = g_prev + step

The step is at least one LSB, so a static scene settles exactly on Phi.

Pixel gain and apply
--------------------

::

   xe = min(x, W-1)                   ye = min(y, H-1)

   P = 2*xe - 63
   P < 0:         c0 = 0, wx = 0
   otherwise:     c0 = P >> 7, wx = P & 127
                  if c0 >= ncols-1: c0 = ncols-2, wx = 128
   c1 = c0 + 1

   P = 2*ye - 63
   nrows = 1:     r0 = 0, r1 = 0, wy = 0
   P < 0:         r0 = 0, r1 = 1, wy = 0
   otherwise:     r0 = P >> 7, wy = P & 127
                  if r0 >= nrows-1: r0 = nrows-2, wy = 128
                  r1 = r0 + 1

   gv_j = g(r0, j) + ((wy*(g(r1, j) - g(r0, j)) + 64) >> 7)        for j = c0, c1
   gain = gv_c0 + ((wx*(gv_c1 - gv_c0) + 64) >> 7)

   ENABLE clear:           gain = 4096
   grid not valid:         gain = EXPOSURE
   otherwise:              gain as interpolated

   out = min(4095, (in * gain + 32768) >> 16)                      each of the six components

ENABLE and grid validity are those of the frame, captured with its TUSER beat (Horehound-LTM interface, section
Frames). A gain of 1.0 maps 16-bit full scale to 12-bit full scale.

Frame timing
============

Pixel path
----------

Every beat passes the same 13 registers, so the latency is 12 cycles against the specification's limit of 14. The
remaining two cycles are the only reserve, and the interpolate-and-apply path gets no extra stages.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - Input register
     - west edge
   * - 1 to 9
     - Delay line, one stage about every 42 um (376 um of core over 9 stages). In parallel the interpolator forms
       the beat's two gains, ready in cycle 9.
     - south channel, interpolator east of GG0 and GG1
   * - 10
     - 16 x 16 products in carry-save form, one copy of the gain for each component
     - east end
   * - 11
     - Two half sums of each product
     - east end
   * - 12
     - Round and clamp into the output register
     - east edge

The delay line advances every cycle and carries a valid bit in each stage. The data registers of a stage load only when
the beat entering it is valid, so a gap in TVALID never holds a beat back.

The grid is read on demand. A beat reads the GG words that it needs from the input-register stage, with the read
enable in cycle 1 and the data registered in cycle 3 after the two-cycle wrapper latency, well ahead of the multiply.
``gain_interp`` keeps a two-word cache for each GG macro and reads a word only on a miss. The column moves by at most
one per beat and every line starts at column 0, so a beat misses at most one word.

A TUSER beat misses on every word, so line 0 is read from the TUSER beat and no word read before a frame starts is used
in it. A frame that does not use the grid reads nothing, so no uninitialized grid word is ever read.

Frame state is sampled with the TUSER beat (Horehound-LTM interface, section Frames) and travels with it. A stage
that uses a frame parameter captures its own copy when the TUSER beat reaches it, so each stage switches exactly when
the new frame arrives.

Throughput
----------

Two pixels a cycle at 3840x2160 is 4,147,200 cycles a frame. At 120 Hz that is 498 million cycles a second, 47% of the
1.06 GHz clock, so ordinary 4K blanking leaves ample time for the update.

Grid update
-----------

The engine starts when the means of the last tile row of a well-formed frame are written. It uses the size and gain
parameters that were active for that frame, which ``tile_stats`` carries from the frame's TUSER beat. Its passes take
at most 4 cycles a tile plus 256 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - Frame
     - Tiles
     - Update cycles
     - Share of a line
   * - 3840x2160
     - 60 x 34
     - 4 x 2,040 + 256 = 8,416
     - 4.4 lines of 1,920 cycles
   * - 1920x1080
     - 30 x 17
     - 4 x 510 + 256 = 2,296
     - 2.4 lines of 960 cycles
   * - 128x64
     - 2 x 1
     - 4 x 2 + 256 = 264
     - 4.1 lines of 64 cycles

The minimum vertical blanking in the Horehound-LTM interface (section Video stream) adds 256 cycles to this bound
for the statistics pipeline, which forms the last tile row's means after the frame's last beat.

The statistics also carry a generation, the count of invalidating commits since core reset, in 4 bits. A frame takes it
with its TUSER beat, after the commit of that beat has acted, and it travels with the frame state through ``luma_log``
to ``tile_stats``, which copies it with the frame's last beat and holds it with ``stats_done``. The top starts the
engine only when that generation equals the current count and no invalidating commit acts in the same cycle. The
statistics of a frame that entered before the latest invalidation are therefore dropped, even when zero blanking lets
a commit act while their last tile row is still being reduced. A core reset clears the count together with the whole
statistics path, so nothing from before the reset reaches the engine.

Four bits are enough because the count cannot wrap while a frame waits for its update. Only commits at TUSER beats after
the frame's last beat can overtake its statistics, because an earlier TUSER beat makes the frame malformed, and the
last means are written within the 256 cycles allowed for them. An invalidating commit needs two register writes
through the bridge, at least 12 ``hclk`` cycles, so sixteen of them take more than 500 ``clk`` cycles.

The engine never meets ``tile_stats`` on TS0 and TS1. The next frame writes its first tile means during its line 63,
at least 63 W/2 cycles after its TUSER beat. The update takes at most 4 x 34 x ncols + 256 cycles, and
W > 64 (ncols - 1). The smallest margin is at a width of 130 with 34 tile rows, where the first write comes after
4,095 cycles and the update takes at most 664.

The engine does meet the interpolator on GG0 and GG1 when blanking is short. The interpolator has priority and the
engine retries in free cycles. Every GG word is written whole, so a read returns either the old or the new word.

Memories
========

Every macro is single-port without a write mask, so each word is written whole, from a word that was read or assembled
in full. The wrappers register the macro output before any logic because the derated clock-to-output is about 240 ps
(estimate, typical-only view). A read issued at edge t gives data in cycle t+2. The kit ships no model of
``fakeram7_64x28``, so the project keeps its own in ``rtl/models``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Instance
     - Macro
     - Content
     - Address and word layout
   * - LB0, LB1
     - fakeram_256x128
     - Log luma of the previous line, 8 pixels a word
     - Line word w (pixels 8w to 8w+7) in LB(w&1) at w>>1. Pixel p at [16p+15:16p].
   * - TA0, TA1
     - fakeram7_64x28
     - Running sums SL (TA0) and SG (TA1)
     - One 28-bit entry per tile column, address c.
   * - TS0, TS1
     - fakeram_256x128
     - Tile means, 4 tiles a word
     - Tile row r in TS(r&1) at (r>>1)*15 + (c>>2). Tile c&3 at [32(c&3)+31:32(c&3)], with L_0 at [15:0] and G_0 at
       [31:16]. The engine writes phi_0 over G_0 in its first pass.
   * - CL0, CL1
     - fakeram_256x64
     - Levels 1 to 3, 2 entries a word
     - Row r of level k in CL(r&1) at base_k + (r>>1)*words_k + (c>>1). Entry c&1 at [32(c&1)+31:32(c&1)], with L_k at
       [15:0] and phi_k at [31:16].
   * - GG0, GG1
     - fakeram_256x64
     - Gain grid, 4 gains a word
     - Tile row r in GG(r&1) at (r>>1)*15 + (c>>2). Gain of column c at [16(c&3)+15:16(c&3)].

The TS and GG row stride is 15 words at every width, so no word holds tiles of two rows, and each row's last word is
written when the row ends. The CL layout uses words_k = 15, 8 and 4 for levels 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Macro
     - Level 1 base
     - Level 2 base
     - Level 3 base
     - Words used at 4K
   * - CL0
     - 0
     - 135
     - 175
     - 187
   * - CL1
     - 0
     - 120
     - 152
     - 160

Access rates at full input rate:

* LB0 and LB1 each see one read and one write every 8 cycles. The last word of a line is written when the line ends.
* TA0 and TA1 are read, modified and written once per tile column and line, every 32 cycles. Line 0 of a tile row
  writes without reading.
* TS0 and TS1 are written during the last line of each tile row. The engine reads them in blanking and writes
  {L_0, phi_0} back over each word.
* CL0 and CL1 belong to the engine alone. phi_k is added by read-modify-write of whole words.
* GG0 and GG1 are read by the interpolator on a cache miss, which comes at the start of a line and then once per 4 tile
  columns, with priority. The engine read-modify-writes them in the free cycles.

Main sizes
==========

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - Quantity
     - Formula
     - At 3840x2160
     - Capacity
   * - Line-buffer words
     - W/8, half in each macro
     - 480 (240 a macro)
     - 256 a macro
   * - Tile sum
     - 4,096 x 65,535 < 2^28
     - 28 bits, exact
     - 28 bits
   * - TA entries
     - ncols
     - 60
     - 64
   * - TS words a macro
     - 15 x ceil(nrows/2)
     - 255
     - 256
   * - Level entries
     - 30x17 + 15x9 + 8x5
     - 685
     - 1,024
   * - CL words
     - see the base table
     - 187 and 160
     - 256
   * - GG words a macro
     - 15 x ceil(nrows/2)
     - 255
     - 256
   * - Update cycles
     - 4 ncols nrows + 256
     - 8,416
     -
   * - Cycles a frame
     - W H / 2
     - 4,147,200
     -

Floorplan
=========

The die is a 4:1 strip between neighbours on its north and south edges. Its size is set at RTL freeze from 52%
utilization, counting the standard cells with scan and the macros over the core area. The macros cover

::

   4 x (16.72 x 84) + 4 x (16.72 x 42) + 2 x (14.63 x 6) = 8,602.4 um2, taken as 8,603 um2

With a core of h tall and 4h long, 0.52 x 4h^2 = C + 8,603, where C is the standard-cell area in um2::

   h = sqrt((C + 8,603) / 2.08) um          core length 4h

The first placement measured C. RTL commit d20ea22 gave 11,939 um2 of standard cells with scan (scan flops counted at
their own area), which makes the core 398.5 x 99.6 um (runs/upright_floorplan.rst). The figure moves with every RTL
change until freeze, and the floorplan script recomputes the outline from the netlist it is given. At RTL freeze the
outline is fixed from the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Quantity
     - Formula
     - Trial netlist (C = 11,939 um2)
   * - Core height
     - h
     - 99.6 um
   * - Core length
     - 4h
     - 398.5 um
   * - South channel under the walls
     - h - 84 (less row gaps)
     - 15.6 um

The plan first laid the eight 256-word macros flat, a quarter turn from their drawn orientation, in rows along the north
and south edges with their pins facing a middle channel. The trial placement showed that the router finds no access
point on any pin of a quarter-turned fakeram, whose M4 pins then lie on a horizontal edge, while every pin of an
upright one is reached on M4 from its face (runs/macro_pin_access.rst). The macros therefore stand upright, and the
measured cell area makes the core tall enough to hold them: 84 um of macro and a 15.6 um channel below.

The macros hang from the north edge in three walls. The 256x128 macros stand in back-to-back pairs with their pins
on both outer faces. The 256x64 macros stand in a double column, CL0 over CL1 facing the engine and GG0 over GG1
facing the interpolator. The pockets between the walls are sized from the cell count of the units that live in them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - x (um)
     - Macros
     - Logic
   * - 0 to 59
     - TA0 (R180) over TA1 (MY) at the north edge, pins east
     - AHB-Lite, scan and clock pins, ``ahb_slave``, ``reg_bridge``, ``core_regs``, input register, ``luma_log``,
       ``tile_stats``
   * - 59 to 92
     - LB0 (R0) and LB1 (MY)
     -
   * - 92 to 117
     -
     - ``tile_stats``
   * - 117 to 150
     - TS0 (R0) and TS1 (MY)
     -
   * - 150 to 298
     -
     - ``gain_engine``, ``power_tables``
   * - 298 to 331
     - CL0 (MX) over CL1 (R0), GG0 (R180) over GG1 (MY)
     -
   * - 331 to 399
     -
     - ``gain_interp``, ``gain_apply``, output register

* The south channel runs under every wall and carries the pixel delay line. Over a wall, west-to-east nets use M6
  (M5 and M7 are vertical). The worst wall (the TS pair) is crossed by about 600 nets against about 1,500 tracks, and
  the trial global route used 14% of M6 with no overflow.
* tile_stats, the engine and the interpolator reach some of their memories over a wall, not only across the channel.
* The upper macro of each column, the TA stack included, is mirrored top to bottom, so that facing M4 supply
  stripes are both VDD and no signal pin lies within the M4 spacing to wide metal (0.072 um) of the other macro's
  obstruction. The fakeram's lowest pin sits 0.048 um above its edge, and with TA0 in TA1's orientation the router
  left one M4 spacing marker there.
* Every macro is moved by less than a pitch until its pin centres lie on M4 and M5 tracks. Rows stop 2 um short of
  every pin face and 1 um short of the other faces. The TA stack keeps 14 um of rows between its halo and LB0's.
* Each macro's pin face keeps room for about five hold buffers an input, for the 50 ps hold of every SRAM input
  (estimate, typical-only view).
* Macro and pin placement, halos and blockages are scripts that find objects by name.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Edge
     - Signals
     - Pins
   * - West
     - ``s_axis_*``, ``clk``, ``rst_n``
     - 102
   * - East
     - ``m_axis_*``
     - 75
   * - North, west end
     - ``ahb_*``, ``scan_*``, ``hclk``, ``hresetn``
     - 112
   * - South
     - none
     - 0

The pin order of the north edge is written out for the neighbours.

Clock, power and test
=====================

Clocks and resets
-----------------

* ``clk`` (0.943 ns) enters at the middle of the west edge. The tree builder's H-tree runs along the strip on M4 to
  M7, with LVT buffers from BUFx4 to BUFx16f, leaf clusters of 20 registers within 40 um, and its own delay buffers.
  Clock wires are estimated on M5 until routing.
* The builder splits a gated branch by halving the bounding box of its registers, so a branch whose registers lie
  far apart got leaves up to 74 um across, with leaf buffers up to 70 um from their registers, and 192 ps of clock
  slew at TT against the 60 ps limit. After the tree is built, every leaf wider than 20 um is cut into parts that
  fit, each part gets a buffer on the leaf buffer's input net, and every leaf buffer stands at the point of its
  part's bounding box nearest its old place.
* The builder also treats a clock gate as a sink and ignores the latency of the branch below it, which left the
  engine's branch 65 ps before the ungated registers. After the tree, a gate whose branch arrives late is moved to
  the latest earlier net of the ungated tree within 50 um, and BUFx2 delay cells go in front of each gate whose
  branch arrives more than 10 ps early, both judged on the placement estimate.
* The SRAM clock pins are taken off before the tree is built, because the builder would put them on a separate
  macro tree that arrives well before the registers. Each then gets a buffer of its own beside the register leaf
  nearest to its pin, fed from that leaf's input. A fakeram clock pin loads 25 fF, which on a leaf net would slow
  the leaf by some 90 ps.
* ``hclk`` (2.5 ns, asynchronous to ``clk``) serves only the north-west corner. Only ``reg_bridge`` crosses between the
  two domains, through 2-flop synchronizers.
* The bridge is a four-phase request/acknowledge handshake. The held address, write flag and data have no reset, load
  only when a request opens and stay stable while it is open. Each side opens or accepts a request only after it has
  seen the other side's handshake signal low.
* ``rst_n`` passes a 2-flop synchronizer with no clear, so the core reset asserts and releases on ``clk`` edges. Each
  unit resets from its own registered copy of the synchronizer output, one edge later. ``hresetn`` is released on
  ``hclk``, as AHB-Lite requires, and is used directly as the synchronous reset of the ``hclk`` registers. No flop has an
  asynchronous clear, because ASAP7 scan flops have none.
* ``s_axis_tready`` is a register that loads from the synchronizer output at the edge at which the units load their
  copies. TREADY therefore falls one edge before the units enter reset and rises as they leave it. ``rst_n`` has a
  one-period bounded-delay constraint to the synchronizer, and ``hresetn`` is timed as an AHB input.
* Clock gates (ICG, test enable on ``scan_en``) cover the engine outside blanking, the table copies, the statistics
  accumulators and the delay line when no beat is valid.

Power
-----

* M1 rails with M2 followpins. Over the rows, M5 straps 0.12 um wide drop to the rails and an M6 mesh 0.288 um
  wide crosses them, each with a VDD and VSS pair every 5.4 um. The M9 straps (1.2 um, a pair every 10.8 um) are the
  block's supply pins and reach down to the M6 mesh only, through stacks four cuts wide. The first grid dropped from
  each M9 strap to every rail through a stack as wide as the strap, and those stacks closed 22% of the M3 tracks,
  where the router then left about 9,800 shorts. The M5 stacks close about 5%.
* An upright macro's M4 supply stripes run west to east. Over each macro, M5 straps cross them at least 2.5 um
  inside both side faces, and M8 straps every 20 um join the M5 straps to the M9 straps. The M8 straps over the walls
  are kept sparse because each via stack closes M6, the layer on which nets cross a wall.
* The TA stack is the exception. Each TA macro drew 4 mW in the sign-off power run, and with one M8 strap and two M5
  straps a net its centre dropped 3.3%. It gets three M5 straps a net across its width and two M8 straps a net in
  each macro's height. It stands west of every wall, where few nets cross on M6.
* The walls cut the rails into pocket-length pieces. The power-grid stage fails if a piece of a row has a stretch
  longer than 5.4 um, between two straps of one net or from either end to the nearest, with no M5 strap of that net.
  Over the macros the core grid's M5 and M6 straps stop, and the macro grid takes over.
* We expect about 130 mW at TT, with 26 mW of it in the macros (8 x 3 mW for the 256-word and 2 x 1 mW for the 64-word
  macros). The 104 mW of logic is the earlier 74 mW for 50,000 cells, scaled to 70,000 cells (estimate). As a single level,
  the block takes the whole 3% (21 mV) of static drop itself.
* A node where an M5 and an M6 strap of one net cross serves 5.4 x 5.4 um of rows. At 4.9 uA/um2 (130 mW at 0.7 V
  over 30,500 um2 of rows) that is 140 uA, and 210 uA where cells are densest. Along the worst path (the rail to a
  cell midway between M5 straps, the M2 to M5 stack, M5 to the next M6 crossing, V5, M6 to the M9 stack) the drop
  is then under 10 mV. Solved on a legal placement with power spread by cell area, the grid gave a worst drop of
  19 mV on VDD and 25 mV on VSS, the latter at one rail beside the west pin face of TS0 that reads far worse than
  its neighbours in every grid tried (90 mV with the first grid), for a reason not yet found. Elsewhere VSS stays
  under 17 mV.

Test
----

* Full scan in eight chains, balanced within a few flops and stitched by location. Each chain takes a west-to-east
  slice of the clk registers (chain 0 starts with the hclk registers).
* Once the clock tree is built, each chain's clk registers are put in 10 ps windows of clock arrival at FF, the
  latest window first, and the chain snakes through one window after another. A shift path then captures at most one
  window after it launches, which saves hold buffers where neighbouring registers hang on gated branches that arrive
  up to 100 ps apart. The reorder changes only scan inputs and the buffers that serve a scan output alone, and the
  flow stops if any logic load would take its data from another source.
* The first and last register of each chain are port registers, held to the port skew limit about the mean
  arrival. They are taken from the registers within half a window of the median arrival, ungated ones first, the
  one nearest its port. The two hops into and out of the rest of the chain may then capture later than they
  launch, and hold repair pads them.
* Every output port gets a buffer of its own in the scan stage, since the new last register of a chain can also
  drive logic.
* A chain keeps to one clock, or crosses with a lockup latch. Synchronizer flops (every instance path that contains
  ``sync``) stay out of the chains.
* In mode ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

Sign-off levels
---------------

The block is hardened as one flat level with no partitions, so its sign-off is a single run, the IR-drop limit of 3%
is not shared out, and flat timing across a hierarchy does not apply.

Timing budget and margins
=========================

At SS, 0.63 V, 100 C the period is 943 ps. We budget a stage as

::

   logic = (T - U - OCV - t_launch - t_capture) / 1.05 - t_hold_buffers - K

with T = 943 ps, U = 30 ps setup uncertainty, OCV = 10 ps of clock variation after common-path removal, a 5% data
derate, and K = 30 ps kept for the kit update.

.. list-table::
   :header-rows: 1
   :widths: 22 18 26 18 16

   * - Stage
     - Launch
     - Capture
     - Logic and wire
     - Planned
   * - Register to register
     - 77 ps (SDFHx1, LVT)
     - 26 ps setup
     - 732 ps
     - 730 ps
   * - SRAM to register
     - 240 ps (estimate)
     - 26 ps setup
     - 577 ps
     - 560 ps
   * - Register to SRAM
     - 77 ps
     - 50 ps setup and 125 ps of hold buffers (estimate)
     - 584 ps
     - 560 ps

The flop overhead is therefore about 100 ps. The 16 x 16 multiplies and the table read multiplexers are split so that
no stage exceeds these figures. Flops and clock buffers start as LVT, and SLVT is used only where slack needs it, at
most 28% of cells.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 36

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``s_axis_*`` in
     - ``clk``
     - 380 ps
     - 943 - 380 - 30 - 10 - 26 = 497 ps to the input register
   * - ``s_axis_tready``, ``m_axis_*``
     - ``clk``
     - 380 ps
     - 943 - 380 - 30 - 10 - 77 = 446 ps from the output register
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns
     - 2.5 - 1.1 - 0.075 = 1.325 ns, less the flop overhead

Budgets count from the mean clock arrival at the registers. Every port is driven by a BUFx2-class cell and loaded with
4 fF. Hold is checked at SS and FF with 8 ps of uncertainty.

The repairs before detailed routing work on estimates, so they keep margins that the last route measured against
extraction (runs ``current-06d211e-grt2`` and ``current-06d211e-route``):

* Hold margin 15 ps. Of the endpoints within 30 ps of the hold limit at global route, 99% read at most 10 ps worse
  once extracted.
* A further 10 ps of hold uncertainty at the ten SRAM clock pins, in the repair stages only. SRAM inputs read up to
  24 ps worse once extracted.
* Slew margin 10% in every repair_design. Sign-off found pins up to 8 ps (2.5%) over the 320 ps limit on a route
  repaired with none.
* The post-route ECO repairs on extracted wires by threshold-voltage swaps in place, which keep every wire, with 50
  ps of setup margin and 3 ps of hold margin. It adds no cell, so the routed database needs no second detailed route.

The kit update raises M2 to M7 capacitance by 12% and falls mainly on the long west-to-east nets. It cost 30.4 ps of
setup at SS on the closure route, and the kit-update margin asks for +15 ps under it, so the post-route ECO closes the
frozen design with 50 ps of setup slack at SS. ``make kit-margin`` checks the margin in a separate timing run with the
updated RC.

Kit-update ECO
==============

The frozen RTL, scripts and database stay as they are. A script builds the updated kit from the installed one, outside
the repository, with the scaled RC and extraction rules. The ECO swaps every SLVT sequential cell (flops, latches and
clock gates) for its LVT twin in place, replaces each banned three-group AOI or OAI with legal cells beside it and
repairs timing with the global route in place. It then routes every net again along the guides of that global route,
because incremental routes of the frozen design's earlier ECOs stopped with DRT-1231 on pins of untouched registers. Its sign-off uses the same limits, with zero banned instances and at least 90% of
standard cells unmoved from freeze.

Cell count and TABLE_DEPTH
==========================

``TABLE_DEPTH`` is the number of MTAB entries. It moves the cell count most, through the staged and active table copies
and the read multiplexer, and leaves the throughput unchanged. It was to be set within 32 to 96, from the first
synthesized cell count, to the value nearest the planned 50,000 cells.

The first synthesis kept the hierarchy and mapped with abc at 943 ps to the SS libraries. At depth 64 it gave 73,624
cells. In separate runs ``power_tables`` came to 6,377, 9,573 and 12,686 cells at depths 32, 64 and 96, which is about
3,150 cells for every 32 entries. Even at depth 32 the design is therefore about 70,400 cells.

We set ``TABLE_DEPTH`` to 32, the lowest accepted value, and correct the planned size upwards from 50,000
cells. The excess lies in arithmetic that the function needs at two pixels a cycle, not in anything that could be
left out. The ID register reports the depth (0x484C_0020).

The same count at depth 32, on RTL commit 8ea331f after the timing work, gave 74,085 cells (runs/unit_cells.txt): the
pipeline stages that timing needed added back more than the smaller tables saved. The flow's flat synthesis of that
commit, with the platform's area script, gave 82,041 cells, and 90,326 after placement repair with scan. We
therefore take 80,000 cells as the planned size. It stays within the specification's ceiling of 100,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Unit
     - Planned cells (estimate)
     - First synthesis, depth 64
   * - ``video_in``
     - 1,000
     - 1,275
   * - ``pixel_delay``
     - 1,000
     - 1,600
   * - ``luma_log``
     - 7,000
     - 10,008
   * - ``tile_stats``
     - 4,000
     - 5,613
   * - ``gain_engine`` with ``power_law``
     - 10,000
     - 24,328
   * - ``power_tables``
     - 6,000
     - 9,541
   * - ``gain_interp``
     - 3,500
     - 7,856
   * - ``gain_apply``
     - 7,500
     - 7,560
   * - ``ahb_slave``, ``reg_bridge``, ``core_regs``
     - 3,500
     - 2,140
   * - Wrappers of the ten macros
     - 500
     - 3,336
   * - ``reset_sync`` and top-level logic
     -
     - 367
   * - Total before scan, tree and repair cells
     - 44,000
     - 73,624

The estimates went wrong in these places:

* A 16 x 16 multiplier takes about 1,240 cells at this clock with its pipeline registers. There are six in
  ``luma_log``, six in ``gain_apply`` and four in the engine's gain chain, close to 20,000 cells in all. The
  ``gain_apply`` estimate allowed for that size, but the 7,000 cells planned for ``luma_log`` are fewer than its six
  multipliers alone.
* Beside its four multipliers, ``gain_engine`` spends most of its cells in the smoothing and interpolation lanes. It is
  14,300 cells over its estimate, half of the whole excess.
* Every 32 MTAB entries add about 3,150 cells to ``power_tables``, about three cells for each of the 1,024 bits that
  they add to the staged and active copies.
* The wrappers register every macro output word, 824 bits across the ten macros, which the estimate did not count.
