=======================
Horehound-LTM interface
=======================

The block has two clock domains. Video enters and leaves on ``clk`` as AXI4-Stream, two pixels a beat, and the
registers are reached over AHB-Lite on ``hclk``. The core registers live on ``clk`` behind a request/acknowledge bridge.
The arithmetic, the frame sizes (W, H, ncols, nrows) and the timing derivations are in the Horehound-LTM plan.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz (2.5 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low, asserted asynchronously and released on a rising ``hclk`` edge
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - High whenever the core is out of reset, driven straight from a register
   * - ``s_axis_tdata``
     - in
     - 96
     - clk
     - Two pixels of 16-bit linear RGB
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - Frame start, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Line end, on the last beat of each line
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid. There is no ``m_axis_tready``.
   * - ``m_axis_tdata``
     - out
     - 72
     - clk
     - Two pixels of 12-bit RGB
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - TUSER of the input beat
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - TLAST of the input beat
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Only 3'b010 (word) is legal
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - Ignored, every beat is a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Low during wait states
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate. Held at 0 in mode ``func``.
   * - ``scan_in``
     - in
     - 8
     - by chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - by chain
     - Scan chain outputs, 0 in RTL until the chains are stitched

The parameter ``TABLE_DEPTH`` (32 to 96) sets the number of MTAB entries. The block is built with 32 (Horehound-LTM
plan, section Cell count and TABLE_DEPTH), so ID reads 0x484C_0020.

Pixel packing
=============

Pixel 0 is at the even position x and pixel 1 at x+1.

.. list-table::
   :header-rows: 1

   * - Component
     - ``s_axis_tdata``
     - ``m_axis_tdata``
   * - Pixel 0 R
     - [15:0]
     - [11:0]
   * - Pixel 0 G
     - [31:16]
     - [23:12]
   * - Pixel 0 B
     - [47:32]
     - [35:24]
   * - Pixel 1 R
     - [63:48]
     - [47:36]
   * - Pixel 1 G
     - [79:64]
     - [59:48]
   * - Pixel 1 B
     - [95:80]
     - [71:60]

Video stream
============

Beats and latency
-----------------

* A beat is accepted at a rising ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
  ``s_axis_tready`` is high whenever the core is out of reset, and there is no other back-pressure.
* A beat accepted at edge n appears on ``m_axis`` in the cycle between edges n+12 and n+13, with ``m_axis_tvalid`` high
  and the beat's own TUSER and TLAST. ``m_axis_tvalid`` is low in every other cycle.
* Between output beats ``m_axis_tdata`` holds the last beat's data, and ``m_axis_tuser`` and ``m_axis_tlast`` are 0.
  After a core reset ``m_axis_tdata`` is undefined until the first output beat.
* The latency is exactly 12 cycles whatever the gaps in ``s_axis_tvalid``. The specification's limit is 14.
* The receiver must take every output beat.

Frames
------

* A beat with TUSER starts a frame at position (0, 0). Each beat advances x by 2. TLAST ends a line, and the next beat
  starts the next line at x = 0.
* Horizontal blanking can be zero.
* Vertical blanking is the number of ``clk`` cycles without a beat between the last beat of frame N, extra lines
  included, and the TUSER beat of frame N+1. For the grid update of frame N to finish before frame N+1 starts, it must
  be at least 4 ncols nrows + 512 cycles (8,672 at 3840x2160). That is the update's own budget of 4 ncols nrows + 256
  cycles plus 256 cycles for the last tile row's means, which are formed after the last beat. With less,
  STATUS.LATE_UPDATE can be set and the output follows the rule for a late update below.

Every frame samples its state when its TUSER beat is accepted, after a pending commit has acted on that same beat. The
state is ENABLE, grid validity, size, EXPOSURE, SMOOTH, GAIN_MIN, GAIN_MAX, LUMA_FLOOR, the luma coefficients and both
tables. The frame keeps that state to its last beat, whatever is committed meanwhile. This has the following effects:

* ENABLE, and EXPOSURE while the grid is not valid, act on the output of that frame.
* Size, LUMA_FLOOR and the luma coefficients act on the positions and statistics of that frame.
* EXPOSURE, SMOOTH, GAIN_MIN, GAIN_MAX and the tables act on the update computed from the statistics of that frame,
  which later frames use.

Gain selection
--------------

* With ENABLE clear the gain is exactly 1.0, so every component leaves as min(4095, (in + 8) >> 4).
* With ENABLE set and the grid not valid for the frame, the gain is EXPOSURE for every pixel.
* Otherwise the gain is interpolated from the grid as the Horehound-LTM plan specifies (section Pixel gain and apply).

Grid validity
-------------

* GRID_VALID is cleared by a core reset and by an invalidating commit (see Commit below). An update that completes sets
  it.
* An update starts from the statistics of a well-formed frame after its last tile row has ended. It starts, and sets
  GRID_VALID when it completes, only if that frame's TUSER beat was accepted at or after the latest invalidating commit
  and the latest core reset. A commit that acts on a TUSER beat counts as before that beat.
* Statistics of a frame that entered before the latest invalidating commit or core reset are dropped, even when their
  last tile row is finished after it. No update starts from them, and the grid stays invalid.
* An invalidating commit aborts a running update, which writes nothing more.
* A frame uses the grid only if GRID_VALID was set when its TUSER beat was accepted. No uninitialized grid word can
  reach an output.

For example, after a core reset or an invalidating commit at the TUSER beat of frame N, frame N runs at EXPOSURE (or
1.0 with ENABLE clear). Its update writes each tile's Phi directly and sets GRID_VALID, and frame N+1 uses the grid when
the blanking before it is long enough.

With zero vertical blanking, the last tile row of frame N is still being reduced when a commit acts at the TUSER beat
of frame N+1. If that commit invalidates, the statistics of frame N are dropped and frame N+1 runs at EXPOSURE. The
statistics of frame N+1 give the first update, which writes Phi without smoothing, and frame N+2 uses that grid when
the blanking before it is long enough. LATE_UPDATE is set at the TUSER beat of frame N+1, as for any frame that
starts while statistics are being finished.

Late update
-----------

STATUS.LATE_UPDATE is set when a TUSER beat is accepted while an update is not yet done. That covers two cases:

* An update is running.
* A well-formed frame has ended and its statistics are still being finished, between the end of its last line and the
  start of its update.

The interpolator keeps priority on the grid memories, and each grid read returns the old or the new value of a whole GG
word (four neighbouring gains of one tile row). Every gain that enters an interpolation is therefore either its old or
its new value, never a mix of the two, and which one can differ from one read to the next. The same holds for extra
lines that are read while the update of their own frame runs.

Malformed frames and extra lines
--------------------------------

A frame is malformed when one of its first H lines has a length other than W/2 beats, or when a TUSER beat arrives
before H lines have ended, mid-line included. A malformed frame is still streamed, with positions clamped to x <= W-1
and y <= H-1. Its statistics are discarded, the grid is not updated, and STATUS.FRAME_ERROR is set.

Beats that are accepted after a core reset before any TUSER beat also form a malformed frame. They are streamed with
the gain of a frame whose ENABLE is clear (exactly 1.0) and set STATUS.FRAME_ERROR.

Lines after the H-th line of a frame, before the next TUSER beat, are streamed with the gains of the last tile row and
set STATUS.EXTRA_LINES. They do not touch the statistics or the update, and the frame is not malformed. Extra lines set
EXTRA_LINES in a malformed frame too.

FRAME_ERROR is set by the beat that breaks a rule and by every later beat of that frame, and EXTRA_LINES by every beat
of an extra line, so a clear holds once the frame's last beat is past. A sticky bit is set at the ``clk`` edge after
the beat that sets it is accepted.

Registers
=========

Transfers
---------

* Only word transfers are legal. A selected NONSEQ or SEQ transfer with HSIZE other than 3'b010, or with HADDR[1:0] not
  0, gets a two-cycle ERROR response and has no effect.
* ID and every unmapped offset are answered on the ``hclk`` side without the bridge. An unmapped offset reads 0,
  ignores writes and responds OKAY.
* Every other register is a core register, reached through the bridge. HREADYOUT stays low while the access is
  pending, for the wait states given in Bridge timing.
* While the core is in reset, an access to a core register gets a two-cycle ERROR response and has no effect. The
  ``hclk`` side learns of a core reset through a synchronized flag, and the cycles around both edges of ``rst_n`` are
  given in Access meeting a reset.
* Unused bits read 0 and ignore writes. A write to a read-only register or field is ignored and responds OKAY.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 16 14 18

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Notes
   * - 0x000
     - CTRL
     - [0] ENABLE, [1] COMMIT
     - RW, COMMIT is write-1-to-set
     - 0x0
     - ENABLE is staged. COMMIT reads 1 while pending.
   * - 0x004
     - STATUS
     - [0] FRAME_ERROR, [1] EXTRA_LINES, [2] LATE_UPDATE
     - sticky, write 1 to clear
     - 0x0
     -
   * - 0x004
     - STATUS
     - [8] GRID_VALID, [9] UPDATE_BUSY, [10] COMMIT_PENDING
     - RO
     - 0x0
     - UPDATE_BUSY is 1 from the start of an update, once the last tile row's means are written, until it completes or
       an invalidating commit aborts it.
   * - 0x008
     - FRAME_COUNT
     - [31:0]
     - RO
     - 0
     - Accepted TUSER beats since core reset, wraps
   * - 0x00C
     - ID
     - [31:0]
     - RO, ``hclk`` side
     - 0x484C_0000 + TABLE_DEPTH
     - Readable during core reset
   * - 0x010
     - WIDTH
     - [11:0]
     - RW staged
     - 1920
     - Written word with bit 0 cleared, then clamped to 128 to 3840
   * - 0x014
     - HEIGHT
     - [11:0]
     - RW staged
     - 1080
     - Written word clamped to 64 to 2160
   * - 0x018
     - EXPOSURE
     - [15:0]
     - RW staged
     - 0x1000
     - U4.12
   * - 0x01C
     - SMOOTH
     - [8:0]
     - RW staged
     - 64
     - Written word clamped to 0 to 256
   * - 0x020
     - GAIN_MIN
     - [15:0]
     - RW staged
     - 0x0400
     - U4.12
   * - 0x024
     - GAIN_MAX
     - [15:0]
     - RW staged
     - 0x4000
     - U4.12
   * - 0x028
     - LUMA_FLOOR
     - [15:0]
     - RW staged
     - 16
     - 0 acts as 1
   * - 0x02C
     - LUMA_CR
     - [15:0]
     - RW staged
     - 17217
     -
   * - 0x030
     - LUMA_CG
     - [15:0]
     - RW staged
     - 44433
     -
   * - 0x034
     - LUMA_CB
     - [15:0]
     - RW staged
     - 3886
     -
   * - 0x100 + 4i
     - MTAB[i]
     - [15:0]
     - RW staged
     - 0x1000
     - i < TABLE_DEPTH, U4.12
   * - 0x400 + 4j
     - ETAB[j]
     - [15:0]
     - RW staged
     - 0x1000
     - j < 32, U4.12

The clamps act on the whole 32-bit written word, not on the field alone, and a read returns the clamped value. For
example, 0x10100 written to WIDTH reads back as 3840. MTAB offsets at and above TABLE_DEPTH are unmapped.

Commit
------

* Writes to staged registers and table entries land in the staged copy, and reads return the staged value.
* Writing 1 to CTRL.COMMIT makes a commit pending, and both CTRL.COMMIT and STATUS.COMMIT_PENDING read 1. Writing 0
  has no effect. At the next accepted TUSER beat every staged register and both tables are copied to the active copy,
  and the pending flag clears. The copy is made at the clk edge after the TUSER handshake, and that beat's frame
  already sees the copied values. FRAME_COUNT, GRID_VALID and COMMIT_PENDING change at the same edge.
* A commit is invalidating when WIDTH, HEIGHT or any table entry has been written since the previous commit or since
  core reset, even with an unchanged value. It clears GRID_VALID, aborts a running update and drops the statistics of
  every frame that entered before it (see Grid validity). A commit of other registers only does not invalidate.

Bridge timing
-------------

A core access crosses two synchronizers, the request into ``clk`` and the acknowledge back into ``hclk``, and
``core_regs`` answers 3 ``clk`` cycles after the access starts. The wait states therefore depend on the phase between
the two clocks. The figures in this section and in Access meeting a reset were measured in zero-delay simulation with
``clk`` at 0.943 ns and ``hclk`` at 2.5 ns, over 200 random clock phases per case. In silicon a synchronizer that
resolves late can move any boundary in these tables by one cycle.

A wait state is a cycle of a transfer with HREADYOUT low, counted from 1, and for an ERROR response the count includes
the first ERROR cycle. A transfer is said to be at the edge at which its address phase is sampled.

Edge n after a reset pin falls or rises is the n-th rising edge of the named clock, counting from the first edge that
samples the pin at its new level as edge 1. The count goes on through a later change of the pin, so after a pulse of
two edges, edge 3 after the fall is edge 1 after the rise. A signal that rises or falls at an edge has its new level
right after that edge and is sampled at it from the next edge on.

.. list-table:: Wait states
   :header-rows: 1
   :widths: 65 35

   * - Access
     - Wait states
   * - ID or unmapped offset
     - 0
   * - Malformed transfer, or core register while the core-in-reset flag is seen on ``hclk``
     - 1, followed by the second ERROR cycle
   * - Core register read or write, not back to back
     - 5 or 6
   * - Core register access back to back with another core register access
     - 6 or 7
   * - First core register access after ``hresetn``, at edge 1
     - 6 or 7
   * - First core register access after ``hresetn``, at edge 2 or later
     - 5 or 6
   * - First core register access that is accepted after a core reset
     - 5 or 6

An access is back to back when its address phase is at the edge at which the previous core register access
completes. It waits for the previous request and acknowledge to return low before its own request opens.

Resets
======

A reset of one domain alone leaves the other domain running, and the video path does not use ``hclk``. No register
has an asynchronous clear.

* ``rst_n`` is asynchronous and passes a two-flop synchronizer on ``clk``, so the core reset asserts and releases on
  ``clk`` edges. It must be held low for at least two rising ``clk`` edges, and a shorter pulse may be missed.
* ``hresetn`` can fall at any time and rises on a rising ``hclk`` edge, as AHB-Lite requires. We use it directly as the
  synchronous reset of the ``hclk`` registers, because a release that is already synchronous to ``hclk`` needs no
  synchronizer, and the first transfer after it can then be served at edge 1. It must be held low for at least two
  rising ``hclk`` edges.

Core reset
----------

``rst_n`` low clears the video path, the grid engine, every staged and active register, both tables, STATUS,
FRAME_COUNT, a pending commit, GRID_VALID and the core half of the bridge.

``s_axis_tready`` comes straight from a register and ``m_axis_tvalid`` is a register output, so both change only at
rising ``clk`` edges. The edges are counted on ``clk``.

.. list-table:: Video ports around a core reset
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - 3 after ``rst_n`` falls
     - ``s_axis_tready`` falls. The last beat that can be accepted is the one at edge 3.
   * - 4 after ``rst_n`` falls
     - The internal reset acts. Beats still in the pipeline are discarded, and ``m_axis_tvalid`` is low from this edge
       until the first beat accepted after the reset leaves.
   * - 3 after ``rst_n`` rises
     - ``s_axis_tready`` rises, and the logic behind the port leaves reset.
   * - 4 after ``rst_n`` rises
     - The first beat can be accepted, and it is processed normally.

No beat is accepted at an edge at which the logic behind the port is in reset. Note that after a pulse of two edges,
edge 3 after the fall is edge 1 after the rise, so a beat can still be accepted there. It is discarded at the next
edge.

* Grid contents are not cleared, and GRID_VALID keeps them from the output.
* The AHB side keeps working. ID and unmapped offsets answer normally, and core registers get ERROR as given in
  Transfers and Access meeting a reset.

AHB reset
---------

``hresetn`` low clears the AHB slave and, in the ``hclk`` half of the bridge, the request flag, the two-bit answer to
the core-reset handshake and a two-cycle settle counter. The answer changes one bit an edge, so it takes both of the
two edges that ``hresetn`` must be held low to clear. The held address, write flag and write data have no reset. The
video path, every register, a pending commit and a running update are not affected.

From the first ``hclk`` edge that samples ``hresetn`` low until it rises, HREADYOUT is 1, HRESP is OKAY and no transfer
is accepted. A transfer at edge 1 after ``hresetn`` rises, or at any later edge, is served normally. It ends OKAY, a
write lands and a read returns the register's value. A core reset shortly before or during the AHB reset is the
exception, given at the end of Access meeting a reset.

After its own reset the ``hclk`` half of the bridge waits two more cycles before it opens a request. This keeps an
acknowledge of a request that the reset cut off from completing the next access. A core register access at edge 1
therefore takes one more wait state than usual (see Bridge timing).

Access meeting a reset
----------------------

* A read has no side effect, so a read that meets either reset changes nothing.
* A write that meets an AHB reset is applied exactly once or not at all, and never in part. The master is reset with
  the bus, so the write gets no response. Whether it is applied depends on the wait state at which ``hresetn`` falls.
* A core register access that meets a core reset ends with ERROR or OKAY by edge 16 after ``rst_n`` falls, counted on
  ``hclk``, and HREADYOUT is never low for longer. This holds for an access that is open when ``rst_n`` falls and for
  one whose address phase comes just before or after the fall, before the core-in-reset flag reaches ``hclk``. Such an
  access never has an effect. After the reset the register holds its reset value whatever the response, because
  either the write never reached it or the reset cleared it afterwards. Pulses of 2 and 100 ``clk`` cycles behave the
  same, and in simulation every such access had ended by edge 7.
* A core register access at edge 8 after ``rst_n`` rises, or at any later edge, completes normally. An earlier one can
  get ERROR, and then it has no effect. With an AHB reset close by, the edges are counted from the later release, as
  given below the last table.
* Neither reset leaves a request or an acknowledge behind in the bridge, so the access after the reset works.

The table holds for a write whose address phase comes two or more idle ``hclk`` cycles after the previous core access
ends. In a write back to back with a core access, ``hresetn`` falling in wait state 2 drops it and in wait state 3 can
drop it. After one idle cycle, ``hresetn`` falling in wait state 2 can drop it.

.. list-table:: AHB reset during a core register write
   :header-rows: 1
   :widths: 50 50

   * - ``hresetn`` falls during
     - Write
   * - Wait state 1
     - Not applied
   * - Wait state 2 or later
     - Applied exactly once

.. list-table:: Core reset during a core register access
   :header-rows: 1
   :widths: 40 60

   * - ``rst_n`` falls
     - Response
   * - Before the address phase, which is at edge 1 to 4 after the fall
     - ERROR after 1 to 5 wait states
   * - In wait state 1 or 2
     - ERROR after 4 to 7 wait states
   * - In wait state 3
     - ERROR, or OKAY at about a quarter of phases
   * - In wait state 4
     - OKAY, or ERROR at about a tenth of phases
   * - In wait state 5 or 6
     - OKAY

A register that was written holds its reset value afterwards in every row. An access at edge 5 or later after
``rst_n`` falls gets ERROR in the address phase while the core-in-reset flag is seen on ``hclk``. After a short pulse
such an access can come after the release, and the next table applies to it.

.. list-table:: First core register access after ``rst_n`` rises
   :header-rows: 1
   :widths: 22 14 64

   * - ``rst_n`` low for
     - Edge
     - Outcome
   * - 100 ``clk`` cycles
     - 1 or 2
     - ERROR in the address phase, no effect
   * - 100 ``clk`` cycles
     - 3
     - ERROR in the address phase, or OKAY and applied at about a tenth of phases
   * - 100 ``clk`` cycles
     - 4
     - OKAY and applied, or ERROR at about 3% of phases
   * - 100 ``clk`` cycles
     - 5 or later
     - OKAY after 5 or 6 wait states, applied
   * - 2 ``clk`` cycles
     - 1 to 3
     - ERROR after 1 to 4 wait states, no effect
   * - 2 ``clk`` cycles
     - 4 or 5
     - ERROR in the address phase, no effect
   * - 2 ``clk`` cycles
     - 6
     - ERROR with no effect, or OKAY and applied, about half each
   * - 2 ``clk`` cycles
     - 7
     - OKAY and applied, or ERROR at about 2% of phases
   * - 2 ``clk`` cycles
     - 8 or later
     - OKAY after 5 or 6 wait states, applied

The ``hclk`` half answers a core reset within 11 ``clk`` cycles of its start. A pulse of 12 cycles or more therefore
ends answered, and an access at edge 5 after it, or at any later edge, completes normally as after 100 cycles. Shorter
pulses fall between the two cases in the table.

When ``rst_n`` pulses shortly before or during an AHB reset, the edges are counted on ``hclk`` from the later of the
two releases. A core register access at edge 8 after the later release, or at any later edge, completes normally. An
earlier one either completes normally or gets ERROR, and no access waits more than 7 cycles. The core-in-reset flag
stays up longer than after a core reset alone, because ``hresetn`` clears the ``hclk`` half's answer to the core reset
and the answer is given again only after the release. We measured this with ``rst_n`` pulses of 2 and 100 ``clk``
cycles falling in every ``clk`` cycle from 24 before to 120 after the fall of ``hresetn`` pulses of 2 and 40 edges,
with 40 seeds. The last ERROR came at edge 7 after 2-cycle pulses. After 100-cycle pulses it came at edge 4 with
2-edge ``hresetn`` pulses and at edge 5 with 40-edge ones.

An access that gets ERROR in this overlap has no effect, and a write that ends OKAY is applied exactly once. This
holds because the core-in-reset flag falls only after the ``hclk`` half has answered that very reset. An answer that
``hresetn`` cleared, or one given before the reset, never counts.

Collisions
==========

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - A register write reaches the core in the ``clk`` cycle of a commit's copy (the cycle after the TUSER handshake)
     - The write lands after the copy. The frame of that TUSER beat uses the previously staged value, and the new value
       waits for the next commit. A write that lands at the handshake edge itself is in the copy. Seen from the AHB
       port, a write close to a TUSER beat can therefore land before or after its copy, and both orders are allowed.
   * - CTRL.COMMIT is written in the cycle of a commit's copy
     - The new commit stays pending for the next TUSER beat. A COMMIT that lands at the handshake edge acts on that
       same TUSER beat.
   * - WIDTH, HEIGHT or a table entry is written in the cycle of a commit's copy
     - The next commit is invalidating.
   * - A table entry is read while an update runs
     - The read returns the staged entry while the engine reads the active copy. The order is free.
   * - A sticky STATUS bit is set in the cycle of a write that clears it
     - The set wins, and the bit stays set.
   * - FRAME_COUNT is read in the cycle of a TUSER beat
     - The order is free. The read returns the old or the new count.
   * - An invalidating commit in the cycle in which an update completes
     - The commit wins. GRID_VALID ends clear and the update counts as aborted.
   * - The last tile row of a frame is finished after an invalidating commit at a later TUSER beat
     - The statistics of that frame are dropped (see Grid validity).
   * - An update completes in the cycle in which a TUSER beat is accepted
     - The order is free. Either the frame sees the update done, or it sees it running and LATE_UPDATE is set.
   * - The interpolator and the engine address the same GG macro
     - The interpolator wins, and the engine retries.
   * - An access meets a reset of either domain
     - See Access meeting a reset.
