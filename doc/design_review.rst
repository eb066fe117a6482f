=============
Design review
=============

The plan was reviewed before design work began, against the requirements and the plan alone. Each fault below was
shown with a concrete failing case, and the plan was fixed before any RTL was written. No requirement was eased. A later
change to the architecture gets the same review and adds its rows here.

Bench runs are named by their plusarg. None of the covering runs has been made yet, and the last column records each
one's state.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - At the last TLAST of frame 0 the interpolator prefetched the grid word for line 0 of frame 1 before the update
       had written it, so up to 224 pixels took uninitialized or stale gains.
     - serious
     - Grid words are read on demand by the beat that needs them, so line 0 is read from the TUSER beat and nothing is
       read across a frame boundary. A frame uses the grid only if GRID_VALID was set when its TUSER beat was accepted.
     - test=commit (line 0 after reset and after a commit, against the model), and gate-level simulation
     - planned, not yet run
   * - R2
     - With zero blanking, a size or table commit at frame N+1 met the running update of frame N, which then set
       GRID_VALID over words never written at the new size, or ran into the next frame's first tile row.
     - serious
     - Each update carries its own parameters. An invalidating commit aborts a running update, and only an update
       started after the invalidation can set GRID_VALID.
     - test=zero_blank (commits up to 3840x2160 and down to 128x64), and gate-level simulation
     - planned, not yet run
   * - R3
     - A commit switched EXPOSURE and grid validity at one instant while frame N's last beats were still in the 12-cycle
       pipeline, so they left with the new frame's gain.
     - serious
     - Frame state travels with the TUSER beat, and each stage switches when that beat reaches it.
     - test=zero_blank (frame N's last line bit-exact across a commit)
     - planned, not yet run
   * - R4
     - An AHB reset alone cleared the bridge's held address and data while the core was still sampling them, and the
       first access after it completed on a stale acknowledge.
     - serious
     - Held address and data have no reset and load only when a request opens. The reset clears only the request flag,
       and each side opens a request only after seeing the other side's handshake low. An interrupted access completes
       entirely or not at all.
     - test=ahb_reset (hresetn at each wait state of a write, an access in the first hclk cycle after, read-back of
       every register)
     - planned, not yet run
   * - R5
     - TREADY came from a synchronously reset register, so a beat offered at the first edge after rst_n fell was
       accepted and lost.
     - serious
     - TREADY is its register ANDed with the asynchronously asserted reset-synchronizer output, and its release delay is
       specified.
     - test=core_reset (no edge with TVALID and TREADY high while rst_n is low, a beat offered in the first cycle after
       release)
     - planned, not yet run
   * - R6
     - A short rst_n pulse cleared the core half of the bridge before it sampled an open request, so AHB saw ERROR while
       the write was applied after the reset, or a late acknowledge completed the next access.
     - serious
     - ERROR is decided in the address phase from a core-in-reset flag held until the hclk half has seen it. After a
       reset the core half accepts a request only after seeing it low, and an open request that meets a core reset ends
       with ERROR and no effect.
     - test=core_reset (rst_n pulses of 1 and 100 cycles at each wait state of a write, read-back, an access in the
       first hclk cycle after)
     - planned, not yet run
   * - R7
     - Flop overhead at SS was taken as 45 ps, but SDFHx1 needs about 73 to 90 ps clock-to-output and 24 to 28 ps setup,
       so a stage of 800 ps of logic missed by about 40 ps and the kit-update margin was lost.
     - serious
     - The budget uses about 100 ps of flop overhead, 730 ps for logic stages and 560 ps for stages that start or end
       at an SRAM.
     - trial placement run, placed timing at SS on a gain_apply multiply stage and an SRAM path
     - planned, not yet run
   * - R8
     - From 52% utilization and a 4:1 outline the core is h = sqrt((C + 8,603)/2.08) um tall, 83.5 um at TABLE_DEPTH 32,
       which cannot hold an upright 84 um macro and its halo.
     - serious
     - All eight 256-word macros lie flat, R90 in the north row and R270 in the south row, with their pins facing a
       full-length middle channel about 47 um tall.
     - * trial placement run, illegal-macro check
       * floorplan target script
       * global-route congestion report (pin access of the rotated macros)
     - planned, not yet run
   * - R9
     - Upright macro walls left west-to-east nets only M6 to cross on, and one wall needed about 575 of about 984 usable
       tracks before power vias.
     - serious
     - Removed with the R8 fix. Every unit reaches its memories across the channel.
     - global-route congestion report, by layer
     - planned, not yet run
   * - R10
     - With no write mask and 8 tile means packed densely, a word at 4K held tiles of two tile rows and the second
       row's write destroyed the first's.
     - serious
     - TS holds 4 tiles a word, split by row parity with a fixed 15-word row stride, and each row's last word is written
       at its end. CL and GG words are read, modified and written whole.
     - test=uhd_width (3840 wide, distinct means in tiles 56 to 63) and test=small (320x192, tile count not a multiple
       of 4)
     - planned, not yet run
   * - R11
     - The smoothing step rounded a small difference to zero, so a tile settled up to 255/SMOOTH LSB away from Phi.
     - minor
     - Each update moves at least one LSB toward Phi.
     - test=static (a step up and a step down, g equal to Phi at the end)
     - planned, not yet run
   * - R12
     - Noise on a dark Y of 2 +/- 1 gave a larger mean gradient than a flat bright tile, so dark tiles got less gain.
     - minor
     - Log luma is taken of max(Y, LUMA_FLOOR).
     - test=static (a noisy dark patch beside a flat bright patch)
     - planned, not yet run
   * - R13
     - A delay line enabled by input valid held a TLAST beat during blanking until more beats came, which broke the
       fixed latency.
     - minor
     - The line advances every cycle with a valid bit per stage, and data registers load on the valid of the beat
       entering.
     - test=gaps (random TVALID gaps, latency checked on every beat)
     - planned, not yet run
   * - R14
     - Lines after the HEIGHT-th arrive after the update has been written and cannot cancel it.
     - minor
     - Extra lines use the last tile row's gains and only set STATUS.EXTRA_LINES.
     - test=malformed (a long frame)
     - planned, not yet run
   * - R15
     - At 4K the bottom tile row maps to level-1 row 16.25, past the last row, and the clamp fetched two even rows.
     - minor
     - The pair is clamped to (n-2, n-1) with full weight on n-1.
     - test=tall (128x2160, bottom tile row) and test=uhd_width (last tile column), against the model
     - planned, not yet run
   * - R16
     - The ECO swapped only SLVT flops, but SLVT latches and clock gates are banned sequential cells too.
     - minor
     - The ECO swaps every SLVT sequential cell.
     - ECO sign-off banned-instance count
     - kit-update ECO, not yet run
   * - R17
     - The slots between upright macros were narrower than a macro and its halos.
     - minor
     - None needed, because the R8 fix removed the upright slots.
     - floorplan target script (halos and spacing)
     - planned, not yet run
