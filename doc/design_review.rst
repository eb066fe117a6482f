=============
Design review
=============

The plan was reviewed before design work began, against the requirements and the plan alone. Each fault below was
shown with a concrete failing case, and the plan was fixed before any RTL was written. No requirement was eased. A later
change to the architecture gets the same review and adds its rows here. Rows R18 to R22 come from such a review of the
upright floorplan, which replaced the flat macro rows after the trial placement found no router access point on a
quarter-turned fakeram pin. Rows R23 to R26 come from a second reading of the plan against the requirements, made
with no runs; each case was then run on the RTL of the trial netlist before anything was changed. Row R27 comes
from a review of the scan order by clock arrival, made on copies of the frozen design's tree before and after the
reorder. Row R28 comes from runs of the bench with seeds other than its default. Row R29 comes from a review of the
R28 fix on a copy of the repository with added bench cases, in which the fix passed every run of close reset pulses
and only this overlap of the two resets failed. A review of the R29 fix, made the same way, added its four-state
case to that row. Rows R30 to R34 come from a review of the core power grid's move from via stacks under the M9
straps to M5 and M6 straps, made on the grid's database and a legal placement before routing. Row R35 comes from
the sign-off workload run on copies of each flow stage's database. Rows R36 to R39 come from the first whole
sign-off run of a routed database (run ``full-06d211e-noeco``). Rows R40 to R50 come from a review of the closure
rebuild's flow changes (commits 06d8f61 to 5d97671), made on the changed scripts and on the rebuild's tree and grid
databases before routing. Rows R51 to R57 come from a review of the ECO by flavor swaps and of the kit-update ECO's
full route (commits c70562c and 858fc28), made on the scripts, the kit's LEF and Liberty files, the stage and trial
logs and the sign-off reports of ``full-06d211e-swap``, with no tool run. Row R58 comes from the rtl check of that
run and the trials that followed it (``runs/rtl_check_fix.rst``). Rows P1 to P5 come from a review of the release 1.1
recovery job and its locked limits against release 1.0's records and build, made before the job was set. Rows Q1 to
Q15 come from a review of the recovery plan and of its scripts as first written (recovery notes, ``flow/rec.mk`` and
the uncommitted flow changes), made on the scripts and release 1.0's logs and reports with no tool run, before the
recovery was routed.

Bench runs are named by their plusarg and are runs of the signoff bench unless stated otherwise. The last column
gives the state at RTL freeze (commit d2800cb): "passes" means the run was made on that RTL and passed.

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
     - test=commit (line 0 after reset, after two frames and after a commit, against the model). Gate-level simulation
       is not run yet.
     - passes
   * - R2
     - With zero blanking, a size or table commit at frame N+1 met the running update of frame N, which then set
       GRID_VALID over words never written at the new size, or ran into the next frame's first tile row.
     - serious
     - Each update carries its own parameters. An invalidating commit aborts a running update, and only an update
       started after the invalidation can set GRID_VALID.
     - test=zero_blank (back-to-back commits up to 3840 wide and down to 128x64, and a 640x64 size change)
     - passes
   * - R3
     - A commit switched EXPOSURE and grid validity at one instant while frame N's last beats were still in the 12-cycle
       pipeline, so they left with the new frame's gain.
     - serious
     - Frame state travels with the TUSER beat, and each stage switches when that beat reaches it.
     - test=zero_blank (frame N's last line bit-exact across a commit)
     - passes
   * - R4
     - An AHB reset alone cleared the bridge's held address and data while the core was still sampling them, and the
       first access after it completed on a stale acknowledge.
     - serious
     - Held address and data have no reset and load only when a request opens. The reset clears only the request flag,
       and each side opens a request only after seeing the other side's handshake low. An interrupted access completes
       entirely or not at all.
     - test=ahb_reset (hresetn at each wait state of a write, the first transfer at the third hclk edge after, read-
       back of every register)
     - passes
   * - R5
     - TREADY came from a synchronously reset register, so a beat offered at the first edge after rst_n fell was
       accepted and lost.
     - serious
     - TREADY is its register ANDed with the asynchronously asserted reset-synchronizer output, and its release delay is
       specified.
     - test=core_reset (no edge with TVALID and TREADY high while rst_n is low, a beat offered in the first cycle after
       release)
     - passes
   * - R6
     - A short rst_n pulse cleared the core half of the bridge before it sampled an open request, so AHB saw ERROR while
       the write was applied after the reset, or a late acknowledge completed the next access.
     - serious
     - ERROR is decided in the address phase from a core-in-reset flag held until the hclk half has seen it. After a
       reset the core half accepts a request only after seeing it low. An open request that meets a core reset ends
       with ERROR or OKAY, never with an effect, as the interface specification tabulates.
     - test=core_reset (rst_n pulses of 1 and 100 cycles at each wait state of a write, read-back, writes at each hclk
       edge 1 to 8 after release)
     - passes
   * - R7
     - Flop overhead at SS was taken as 45 ps, but SDFHx1 needs about 73 to 90 ps clock-to-output and 24 to 28 ps setup,
       so a stage of 800 ps of logic missed by about 40 ps and the kit-update margin was lost.
     - serious
     - The budget uses about 100 ps of flop overhead, 730 ps for logic stages and 560 ps for stages that start or end
       at an SRAM.
     - trial placements at SS (runs/real_netlist_timing_trial.rst, runs/upright_floorplan.rst and later records)
     - passes at placement: +2.2 ps at SS with ideal clocks (runs/trial_placement_8ea331f.rst)
   * - R8
     - From 52% utilization and a 4:1 outline the core is h = sqrt((C + 8,603)/2.08) um tall, 83.5 um at TABLE_DEPTH 32,
       which cannot hold an upright 84 um macro and its halo.
     - serious
     - The flat rows were built, but the router found no access point on any pin of a quarter-turned fakeram
       (runs/macro_pin_access.rst). The macros now stand upright in walls along the north edge, which fits because the
       measured cell area makes the core about 100 um tall (see R22).
     - upright placement run: illegal-macro check, floorplan target script, router pin access on all ten macros (1,148
       access points, none missing)
     - passes on the upright floorplan
   * - R9
     - Upright macro walls left west-to-east nets only M6 to cross on, and one wall needed about 575 of about 984 usable
       tracks before power vias.
     - serious
     - Reopened by the upright floorplan. The walls leave a south channel of about 15 um on every layer, and M6 crosses
       over them. About 600 nets cross the worst wall against about 1,500 tracks.
     - global-route congestion report by layer
     - passes (M6 14%, no overflow on any layer)
   * - R10
     - With no write mask and 8 tile means packed densely, a word at 4K held tiles of two tile rows and the second
       row's write destroyed the first's.
     - serious
     - TS holds 4 tiles a word, split by row parity with a fixed 15-word row stride, and each row's last word is written
       at its end. CL and GG words are read, modified and written whole.
     - test=workload (3840x64, distinct means in tile columns 56 to 59), test=commit (320x192, 15 tiles). The full
       3840x2160 pair runs outside the signoff bench as make bench-uhd.
     - passes
   * - R11
     - The smoothing step rounded a small difference to zero, so a tile settled up to 255/SMOOTH LSB away from Phi.
     - minor
     - Each update moves at least one LSB toward Phi.
     - test=settle (a step up and a step down, g equal to Phi at the end)
     - passes
   * - R12
     - Noise on a dark Y of 2 +/- 1 gave a larger mean gradient than a flat bright tile, so dark tiles got less gain.
     - minor
     - Log luma is taken of max(Y, LUMA_FLOOR).
     - test=settle (a noisy dark patch beside a flat bright patch, LUMA_FLOOR 16 then 0)
     - passes
   * - R13
     - A delay line enabled by input valid held a TLAST beat during blanking until more beats came, which broke the
       fixed latency.
     - minor
     - The line advances every cycle with a valid bit per stage, and data registers load on the valid of the beat
       entering.
     - test=gaps (random TVALID gaps, latency checked on every beat)
     - passes
   * - R14
     - Lines after the HEIGHT-th arrive after the update has been written and cannot cancel it.
     - minor
     - Extra lines use the last tile row's gains and only set STATUS.EXTRA_LINES.
     - test=malformed (a long frame)
     - passes
   * - R15
     - At 4K the bottom tile row maps to level-1 row 16.25, past the last row, and the clamp fetched two even rows.
     - minor
     - The pair is clamped to (n-2, n-1) with full weight on n-1.
     - test=tall (128x2160, bottom tile row) against the model, and make bench-uhd (3840x2160)
     - passes
   * - R16
     - The ECO swapped only SLVT flops, but SLVT latches and clock gates are banned sequential cells too.
     - minor
     - The ECO swaps every SLVT sequential cell.
     - ECO sign-off banned-instance count
     - kit-update ECO, not yet run
   * - R17
     - The slots between upright macros were narrower than a macro and its halos.
     - minor
     - Reopened by the TA placement of the upright floorplan (R19) and fixed there.
     - floorplan target script (halos, spacing, pocket widths)
     - passes
   * - R18
     - The upright walls cut every row above the channel into pocket-length pieces. Rails and M8 straps are both
       horizontal, so a 20 um pocket could hold no M9 strap of one net and its rails would float.
     - serious
     - M9 straps 10.8 um apart for each net, and the power-grid script fails on any row piece without an M9 strap of
       each net.
     - power-grid stage check, check_power_grid at placement
     - passes
   * - R19
     - A TA macro beside the LB pair sat in front of the LB control pins and left rows under 14 um, with no taps and no
       room for hold buffers.
     - serious
     - TA0 stands over TA1 at the north edge of the west pocket, pins east, with 14 um of rows between its halo and
       LB0's.
     - floorplan target script, placement check (taps)
     - passes
   * - R20
     - CL0 over CL1 and GG0 over GG1, both in R0, put a VDD stripe 0.048 um from a VSS stripe on M4, under the 0.072 um
       spacing rule.
     - minor
     - The upper macro of each column is mirrored top to bottom, so VDD faces VDD.
     - DRC at sign-off
     - not yet run (no routed layout)
   * - R21
     - Pin access had been shown for one macro on an empty die. A flush-north origin moves the pins off the M4 and M5
       tracks on most row counts, and the small macro's pins sit on every M4 track.
     - minor
     - Each macro is moved by less than a pitch until its pin centres lie on M4 and M5 tracks, and the M5 macro straps
       stay clear of the pin faces.
     - router pin access on all ten macros with the power grid in place
     - passes
   * - R22
     - The south channel exists only while the cell area stays above about 6,800 um2, and the 13 to 15 um figure only
       above 11,800 um2.
     - minor
     - The outline is derived from the scan netlist's cell area, and the floorplan script fails when the channel falls
       under its minimum.
     - floorplan stage check
     - passes (15.6 um at the trial netlist)
   * - R23
     - An AHB access that has opened a request to the core when ``rst_n`` alone is pulsed could leave request high and
       acknowledge low for good, so HREADYOUT stays low and the fabric hangs. An access whose address phase falls just
       before the core-in-reset flag reaches ``hclk`` meets the same.
     - serious
     - None needed. A sweep of ``rst_n`` over every phase of a read and a write (pulses of 2 and 100 cycles, 200 random
       clock phases each) ended every access by the 8th ``hclk`` edge after ``rst_n`` fell, with no effect, on the
       RTL before and after the reset changes of R26. The interface now bounds it at 16 edges.
     - test=core_reset (sweep of the fall against every wait state, bound and no effect checked)
     - passes
   * - R24
     - After a size-changing commit whose TUSER beat directly follows the last beat of frame N, frame N's statistics
       are still in flight. An update that starts from them after the invalidation could set GRID_VALID over a grid
       written at the old size, and frame N+2 would use it.
     - serious
     - None needed. Statistics carry a 4-bit count of invalidating commits taken with their frame's TUSER beat, and an
       update starts only when it equals the current count. The specification now states the rule, and the reference
       model agrees.
     - test=stale_commit (size change with zero blanking, every pixel of frames N+1 and N+2 against the model)
     - passes
   * - R25
     - The first AHB transfer after ``hresetn`` rises is accepted by the fabric while the slave is still held by its
       reset synchronizer, so a write is lost with OKAY and a read returns stale data.
     - serious
     - ``hresetn``, released on ``hclk`` as AHB-Lite requires, is the synchronous reset of the ``hclk`` registers with
       no synchronizer, so a transfer at the first edge after release is served (6 or 7 wait states). The SDC times
       it as an AHB input.
     - test=ahb_reset (write and read at edge 1, ID reads at edges 1 and 2, response during reset)
     - passes
   * - R26
     - ``s_axis_tready`` fell straight from ``rst_n`` through the synchronizer's asynchronous clear and an AND gate, at
       any point in the cycle, into a source that is still running; ``m_axis_tvalid`` also sampled that edge.
     - serious
     - ``rst_n`` passes two plain flops on ``clk`` and no flop has an asynchronous clear. TREADY is a register that
       falls at edge 3 after ``rst_n`` falls, one edge before the units enter reset, and rises at edge 3 after release.
       The minimum ``rst_n`` pulse is two ``clk`` edges.
     - test=core_reset (TREADY and the output valid change only at clock edges, edges checked), four-state check
     - passes
   * - R27
     - The scan reorder connects each chain's new first register straight to its ``scan_in`` net and removes the
       placement buffers of the old connection as unloaded. Chains 3 to 7 then drive 194 to 370 um of wire from the
       port with no buffer, and the new last registers of chains 3 to 5, plain SDFHx1 flops, take the ``scan_out``
       wire that placement had met by upsizing the old ones. After the tree's repair, ``scan_in[7]`` misses setup by
       30.9 ps with 1,089 ps of slew at the SI pin, and 15 pins break the 320 ps slew limit and two the capacitance
       limit, where the same tree before the reorder had none.
     - minor
     - The new first register is connected behind the existing ``scan_in`` buffers, as ``scan_out`` already is, and
       the first window is turned towards the scan pins. repair_design runs between the reorder and timing repair,
       so that hold is repaired on the buffered nets.
     - slew, capacitance and setup in the report of the tree's repair stage, which now lists the slew,
       capacitance and fanout violators (``cts_electrical.rpt``)
     - fixed: after the fix the stage lists no violator, setup is +0.7 ps and hold +5.8 ps (run
       ``cts-scan-order``)
   * - R28
     - test=core_reset with seeds other than the default gives a second 2-cycle ``rst_n`` pulse 10 ``clk`` cycles
       after the first, during a core register write. The second fall came while the bridge's answer to the first
       raise (``reset_seen``) was still high, so the core-in-reset flag was held back until that answer fell, about
       8 ``clk`` cycles after the release. ``hclk`` still saw the flag at edges 5 to 7 after the release, and the
       read at edge 8 got ERROR, which the interface forbids. 9 of 16 seeds failed this way; the default seed
       passed.
     - serious
     - The ``hclk`` half now echoes a toggle that flips with every raise of the flag, in place of the flag itself.
       The flag rises at every core reset and falls once the echo matches the latest toggle, so a second reset
       never waits for the first one's answer to clear. The change is after RTL freeze, for this failing test.
     - ``make core-reset-seeds`` (seeds 1 to 16 of test=core_reset), in ``make signoff``
     - fixed in the RTL: 16 of 16 seeds pass and every bench run passes; the routed layouts so far are of the
       frozen RTL without the fix
   * - R29
     - A core reset meets an AHB reset. When a 2-cycle ``rst_n`` pulse falls about 9 ``clk`` cycles before a 2-cycle
       ``hresetn`` pulse, a write at ``hclk`` edge 8 after ``rst_n`` rises (edge 3 or 4 after ``hresetn`` rises) gets
       ERROR in 7 of 40 seeds. With ``hresetn`` held for 40 edges and a 2-cycle ``rst_n`` pulse inside it, the write
       at edge 1 after ``hresetn`` rises gets ERROR up to 44 edges after ``rst_n`` rose, and the first OKAY read comes
       at edge 4 to 7. The interface promised OKAY at both edges. The cause is that ``hresetn`` clears
       ``reset_seen``, so the answer to the toggle waits for the end of the AHB reset and the core-in-reset flag
       stays up. The RTL before the R28 fix fails the same runs (9 of 40 seeds in the short case), so that fix
       neither causes nor cures it. The review's grid, run with the bench's new trial at every ``clk`` offset and at
       every edge from 1 to 12 after the later release (seeds 1 to 40), finds a second case. When a 2-cycle ``rst_n``
       pulse falls in the ``hclk`` cycle in which ``hresetn`` rises, the core reset still sees the cleared
       ``reset_seen`` and keeps its toggle at the value that the ``hclk`` half echoes again at its first edge. The
       flag then falls after about 3 ``clk`` cycles and reaches ``hclk`` only after a write's request has opened, so
       the core applies the write and the ``hclk`` half ends it with ERROR. This happened in 107 of 278,400 trials,
       every one at edge 1 or 2 after the later release. The review of the Gray count found a third case, in the
       four-state simulation only. Both resets fall together at power-up, ``rst_n`` is held over 2 ``clk`` edges and
       ``hresetn`` over 5 ``hclk`` edges. The echo needs two ``hclk`` edges to clear from XX and two ``clk`` edges to
       cross, so it is still unknown when the core reset ends. The count was reloaded only in reset, so it stayed X,
       the core-in-reset flag stayed up and every core register access ended with ERROR. The one-bit toggle passed
       this order. With ``hresetn`` high at power-up and first asserted after a 20-edge ``rst_n``, the same happens
       with the toggle and with the count.
     - minor
     - The interface states the outcome, counted on ``hclk`` from the later release. An access at edge 8 or later
       completes normally, an earlier one can get ERROR, and none waits more than 7 cycles. The ERROR on an applied
       write is removed in the RTL, after freeze, for the failing ``make reset-overlap-seeds``. The toggle became a
       two-bit Gray count of raises (00 to 10 at the first raise, then 11 and 10 in turn), and the ``hclk`` half
       echoes it one bit an edge. ``hresetn`` clears the echo bit 1 first (11 by way of 01 to 00), and neither of
       these values is ever a raise count, so a cleared echo cannot answer a raise. A new raise always moves the
       count off the value last answered, so an echo given before the raise cannot answer it either. A reset during
       an unanswered raise still keeps that raise (R28). For the four-state case, an answered count is now reloaded
       from the echo whenever the flag is up, in reset or out of it, and no longer in reset only. The reload writes
       back the value that the count already holds, so silicon behaves as before, but in four-state simulation the
       count leaves its unknown power-up state as soon as the echo is known. Stepping and keeping the count in reset
       are unchanged. This second RTL change after freeze is made for the failing four-state order.
     - test=reset_overlap (``rst_n`` pulses of 2 and 100 cycles against ``hresetn`` pulses of 2 and 40 edges, 48
       trials each, half of them spread over the grid and half within 3 ``clk`` cycles of the rise of ``hresetn``),
       ``make reset-overlap-seeds`` (seeds 1 to 16), in ``make signoff``. With the bound set one edge early (edge 6)
       the test fails on 15 of 16 seeds, on a read or write at edge 7. test=core_reset also writes at edge 5 after
       pulses of 12 to 15 cycles, each twice, which must complete normally. It then gives pairs of 2-cycle pulses
       12 to 20 cycles apart, in both parities of the count, and a write at edge 4 after the second pulse must get
       ERROR in the address phase. This catches a mutant of the reload out of reset that clears bit 0 of an answered
       count, after which a raise soon after steps back to the value that the old echo still holds. ``make
       fourstate`` runs three power-up orders: both resets held for 4 ``hclk`` edges, the 2-edge ``rst_n`` inside a
       5-edge ``hresetn``, and ``hresetn`` high at power-up and held for 4 edges after a 20-edge ``rst_n``. Before
       the reload change the last two fail (4 errors each, every core register access answered ERROR).
     - fixed in the RTL: after the reload change, 16 of 16 seeds of ``make reset-overlap-seeds`` and of ``make
       core-reset-seeds`` pass, and the bench, the 3840x2160 pair, coverage, mutants and the four-state simulation
       in all three orders pass. The review's grid (278,400 trials) has no ERROR on an applied write and no OKAY on
       a lost one. Its last ERROR is at edge 7 after 2-cycle pulses, and at edge 4 (2-edge ``hresetn``) or 5
       (40-edge ``hresetn``) after 100-cycle pulses. The review of the Gray count ran its grid, aligned edges and
       two-reset cases with the reload change (38,376 trials, seed 5) and found no fault. The routed layouts so far
       are of the frozen RTL without these changes.
   * - R30
     - The first M5 and M6 mesh (pairs every 10.8 um, M6 from 3.0 um) was solved with analyze_power_grid on a legal
       placement, fed over every M9 strap, with 130 mW spread by cell area. The worst drop was 66.5 mV (9.5%) on VDD
       and 40.2 mV (5.7%) on VSS, against 21 mV. The last VDD M6 strap stood at 90.72 um, so every VDD M5 strap fed
       the band up to the north core edge from one end.
     - major
     - M5 and M6 pitch halved to 5.4 um and the M6 mesh moved to start 2.5 um up, so that VDD has a strap along the
       north edge. Solved the same way, the worst drop fell to 19.3 mV (VDD) and 24.8 mV (VSS, at the rail of R34).
     - The review's solve on a legal placement. Sign-off's ``ir`` check on the routed design.
     - fixed in the grid; sign-off's ``ir`` check on a routed design not yet run
   * - R31
     - Each M6 to M9 stack had an M7 pad 1.2 um wide, and the deck's M7.W.2 allows 0.64 um. The grid held 567 such
       pads. M7.W.2 is not a rule that stock blocks break, so sign-off's ``drc`` fails on it. The first grid broke
       the same rule at every rail.
     - major
     - The M6 to M9 connection is four cuts wide (``-max_columns 4``), so the M7 pads are 0.63 um wide. This also
       frees M7 tracks under the M9 straps (15% closed instead of 25%).
     - The kit's deck on windows of the grid's shapes (review). Sign-off's ``drc`` on the final GDS.
     - fixed in the grid; sign-off's ``drc`` on a routed design not yet run
   * - R32
     - The power-grid stage's row-feed check asked only for one strap of each net over each row piece. It passed a
       trial grid with M5 straps every 120 um, in which a rail of the engine pocket was fed from one strap over about
       103 um (about 0.39 V of drop).
     - minor
     - The check fails any stretch of a row piece longer than the strap pitch (5.4 um), between two M5 straps of one
       net or from either end to the nearest.
     - The power-grid stage. It fails with M5 straps every 10.8 um (21,032 gaps) and passes the grid as built.
     - fixed
   * - R33
     - The grid script said that the M6 to M9 cuts stand 0.114 um apart. pdngen's V6 cuts overlap into continuous
       bars at that pitch, and only the V7 and V8 cuts stand apart. The plan's sentence on the row-feed check, read
       literally, failed every strap.
     - minor
     - Both texts corrected.
     - Reading.
     - fixed
   * - R34
     - One VSS rail, at y = 98.28 um between x = 106 and 108.76 um beside the west pin face of TS0, reads far worse
       than the rails 0.54 um above and below it (about 4 mV) in every grid tried: 90.3 mV with the first grid and
       24.8 mV with the grid of R30. It is not that rail's own load, and its rails and via stack are continuous.
     - minor
     - None yet. The cause was not found.
     - Sign-off's ``ir`` check on the routed design, with the workload's own power.
     - not seen at sign-off: in ``full-06d211e-noeco`` the rail reads 0.1 mV on both nets. That check fails
       elsewhere, at the TA macros (R39 and ``signoff/pending``). The cause of the review's figure was not found.
   * - R35
     - The sign-off workload passed on the netlist after the tree and failed on all 129 output lines after the
       tree's repair. The scan order walked back from each ``scan_out`` port through every buffer and moved the
       first one to the chain's new last register, but placement repair had hung logic loads on a buffer of that
       path in some chains. Three logic loads (``_090416_/B``, ``_091575_/A``, ``_095556_/A2``) then took a
       ``gain_apply`` carry, a delay-line bit and an engine gradient from the wrong registers.
       With the walk fixed, a second case remained. Where the logic loads sat on the port's own net, the port
       moved to the new last register and the old net kept the port's name, so a netlist written from the database
       drove ``scan_out[3]``, ``[4]``, ``[6]`` and ``[7]`` from two nets. Sign-off's ``structure`` check found
       drivers that can fight, ``equiv`` found 30 registers and 2 SRAM inputs changed, and the workload failed from
       the second frame on (run ``current-06d211e-grt``).
     - serious
     - The walk stops at the first net with other loads, so that only buffers serving the scan output alone move.
       The net that a port leaves with logic loads on it is renamed. The scan order now compares the source of
       every logic load and output port, through buffers, before and after, and stops the flow on any change or on
       a net that has a port's name but not its port.
     - The comparisons in the scan order. The source comparison fails with the old walk (3 loads changed), the name
       check fails without the rename, and both pass on the same tree with the fixes. Sign-off's ``structure``,
       ``equiv`` and ``power`` (the workload) on the globally routed database with the four nets renamed.
     - fixed in the flow: on a copy of the globally routed database of ``current-06d211e-grt`` with the four nets
       renamed as the scan order now does, ``structure``, ``equiv`` and ``crossings`` pass and the workload passes on
       all 129 output lines. Rerun from the tree with the renaming script (run ``current-06d211e-grt2``), the
       scan order passed both comparisons, and on a filled copy of that globally routed database ``structure``,
       ``equiv`` and ``crossings`` pass and the workload passes on all 129 output lines.
   * - R36
     - The router ended with one marker that 20 passes did not clear: M4 spacing between TA0's ``rd_out[0]`` and
       TA1's obstruction. The floorplan stacks TA0 directly on TA1 (both from the track at y = 95.52 um) with the
       same orientation, so TA0's lowest pin, 0.048 um above its edge, lies within the wide-metal spacing of the
       obstruction below. The earlier route of this grid ended on the same marker.
     - minor
     - TA0 is mirrored about the x axis (R180, pins still east), as the upper macro of the CL and GG columns is
       (06d8f61). ``make check-floorplan`` holds every signal pin of a column at least 0.072 um from the other
       macro, and failed on the last route's placement (``TA0.ram/rd_out[0] stands 0.048 um from TA1.ram``).
     - ``make check-floorplan`` and its bad copies; sign-off's ``routing`` check on the rebuild
       (``runs/closure_rebuild.rst``).
     - closed (``full-06d211e-r3``: no router marker)
   * - R37
     - Sign-off's ``port_buffers`` item found ``scan_out[0]`` on a net with logic. The scan order moves each port
       to its chain's new last register, and where that register's output also drives logic (an inverter in chain
       0), the port hangs on that net with no buffer.
     - minor
     - A buffer of its own for every output port whose net reaches a cell other than a buffer, placed in the scan
       stage after the order is stitched, and again by the ECO stage (06d8f61, 321770f). The rebuild's scan stage
       buffered all eight ``scan_out`` ports.
     - Sign-off's ``electrical`` check on the rebuild.
     - closed (``full-06d211e-r3``: port_buffers passes)
   * - R38
     - Clock slew at TT reached 191.7 ps against 60 ps on 260 of 14,321 clock pins. The leaf buffers switch in
       about 10 ps, but a leaf net of up to 40 um runs through up to 1.5 kohm of thin metal and vias, so the last
       wire adds up to 56 ps of delay. The flow sized the tree for M5 wires.
     - serious
     - The leaves were up to 74 um across, and some leaf buffers stood 70 um from their registers. After the tree
       is built, every such leaf is cut into parts no wider than 20 um, each with a buffer below the leaf buffer at
       the point of its part nearest the leaf buffer (0f5d054). The clock report then reads no clock pin over 60 ps
       at TT on the placement estimate (worst 28.8 ps, against 136.2 ps for the old tree).
     - ``make clock-report`` at TT after global route and on the routed database; sign-off's ``clocks`` check.
     - closed (``full-06d211e-r3``: clock slew passes, 16.6 ps worst at TT in the own report)
   * - R39
     - Static drop reached 3.20% on VDD and 3.33% on VSS, against 3%, at the solver's node for TA0 and TA1, which
       carries the 1 mW that the specification's limits give each small fakeram. The standard cells' worst is 1.0%.
     - minor
     - The TA macros drew 4 mW each in the sign-off power run. They get a macro grid of their own, with three M5
       straps a net across each macro and two M8 straps a net in each macro's height, four times the via stacks
       of the sparse grid (06d8f61).
     - Sign-off's ``ir`` check on the rebuild.
     - closed (``full-06d211e-r3``: VDD 2.10%, VSS 1.89%, TA 0.97% and 1.40%)
   * - R40
     - The scan stage stopped with ``EST-0104`` in ``insert_buffer``, because the chains are stitched in the
       database after the parasitics are estimated. The port-name check also ran before the port buffers went in.
     - serious
     - The estimate is made again before the port buffers, and the port-name check follows them (321770f, e6896a8).
     - The rebuild's scan stage (``closure-06d211e-r3``).
     - fixed
   * - R41
     - The comment said that ``repair_clock_nets`` buffers the wires lengthened above moved leaf buffers, but the
       command buffers only the root wire. Nets feeding leaf buffers grew from 66 to 92 over 60 um, the longest 199
       um.
     - serious
     - Leaf buffers no longer move, and part buffers hang below the leaf buffer, so the nets above keep their loads
       (0f5d054). ``repair_clock_nets`` is dropped. The first tree after the review, which hung part buffers on the
       leaf buffer's input, loaded one net with 26 buffers and made the TA clocks 115 ps late.
     - ``make clock-report`` after the tree, at global route and routed.
     - fixed in 0f5d054 (routed slew passes; the ungated spread grew from 12.7 to 38.8 ps at SS)
   * - R42
     - The gated-branch balance works on the placement estimate, which put the engine's branch 17 ps early where
       extraction put it about 60 ps early. Some small branches were left 26 to 54 ps late.
     - minor
     - Late gates now move to the latest earlier tap of the ungated tree within 50 um (e6896a8). The balance still
       works on the placement estimate. Whether the routed offsets stay within 30 ps is read from the routed clock
       report.
     - ``make clock-report`` at SS on the routed database.
     - open (``full-06d211e-r3``: the engine's branch 31 ps early at SS, against 65 ps before). The later figure of
       51.7 ps early on ``full-532f9f5`` came from a clock report without extracted parasitics (P1). On sign-off's
       parasitics the frozen design's branches stand from -7.7 to +44.7 ps (engine -2.1 ps) and the ECO's from -6.4
       to +49.0 ps (``release-a0f117d-2``, ``release-a0f117d-eco``). Release 1.1 balances the early branches again on
       the final global route and finds none; its branches stand -14.7 to +62.3 ps (``rec-612d1ed``). What stops the rest:
       late gates move only at the tree stage, on the placement estimate, and moving a gate's clock pin on the route
       stopped the session (``rec-grt3``). No sign-off limit is broken.
   * - R43
     - The SRAM clock buffers copied the master of the leaf buffer beside them, which after the cut could be a
       BUFx4 driving a 25 fF pin. The TT slew margin from the estimate to extraction was about 1.4 on the old tree.
     - minor
     - SRAM clock buffers are BUFx12f (e6896a8).
     - Sign-off's ``clocks`` check and the routed clock report at TT.
     - made
   * - R44
     - Chain ends taken about the median arrival could be engine registers, whose routed offset the estimate
       misreads, and the two hops into and out of the chain's body capture later than they launch.
     - minor
     - Chain ends prefer ungated registers (e6896a8). The two hops are left to hold repair, and the plan says so.
     - Sign-off's ``port_skew`` items and the scan shift simulation.
     - closed (``full-06d211e-r3``: port skew passes, scan shift passes)
   * - R45
     - The bad copy with TA0 in TA1's orientation fails on the orientation rule, not on the pin-clearance rule,
       because the rebuild's floorplan leaves 0.024 um between the two macros.
     - minor
     - The clearance rule was seen to fail on the last route's placement, where TA0 stood directly on TA1
       (``runs/closure_rebuild.rst``). ``make check-floorplan`` now adds a third bad copy, TA0 in TA1's orientation
       and moved 0.024 um down onto TA1, and each bad copy must fail with the message of the rule that it breaks.
     - ``make check-floorplan`` on the placed database of a clean clone (CI's build of commit a0f117d with the
       changed check): the third copy failed with ``TA0.ram/rd_out[0] stands 0.048 um from TA1.ram, less than the
       M4 spacing to wide metal``, and the second still only on the orientation.
     - fixed (the check; the floorplan is unchanged)
   * - R46
     - The TA grid's comment gives 4 mW a macro where the specification's limit is 1 mW, and the plan kept M8
       sparse over every macro.
     - minor
     - 4 mW is what the sign-off power run gave each TA macro on the workload. The plan now states the TA exception
       and its reason.
     - Sign-off's ``ir`` check on the rebuild.
     - made
   * - R47
     - The ECO's incremental route is the configuration of the stopped trial, which took 31 minutes over its first
       pass at 36.7 GB and was never seen to converge, and the stage reads no extracted hold after routing.
     - minor
     - The ECO runs alone on the rebuild's route, and the whole sign-off run that follows reads its hold.
     - The ECO stage on the rebuild and the sign-off run after it.
     - closed by a different method: the routed ECO stopped five times with DRT-1231 over two rebuilds, so the ECO
       now swaps flavors in place and needs no route (c70562c); ``full-06d211e-swap`` reads hold +3.0 ps at FF in
       both modes (``runs/closure_rebuild.rst``). The kit-update ECO, which must route, no longer routes
       incrementally: its incremental route on the rebuilt design stopped with DRT-1231 on two untouched pins
       (``kit-eco-532f9f5``), and it now routes every net again along its guides (``KIT_ECO_REWIRE=1``), which
       converged to 0 markers in ``kit-eco-532f9f5-rewire`` and in the release run (58 min 38 s, 36.0 GB), where
       sign-off run ``release-a0f117d-eco`` read hold +3.6 ps at FF in both modes
   * - R48
     - SRAM inputs read up to 24 ps worse after extraction and are left to the ECO.
     - minor
     - The repair stages add 10 ps of hold uncertainty at the ten SRAM clock pins (e6896a8).
     - ``make hold-buffers`` and the sign-off ``slack`` check on the rebuild.
     - made
   * - R49
     - The plan did not describe the tree steps, the TA grid, the chain ends or the margins, and the rows above
       still said not yet made.
     - note
     - The plan and these rows are updated (259f025).
     - Reading.
     - fixed
   * - R50
     - At the tree stage the estimate read setup -75.0 ps and hold -127.5 ps against -54.7 ps and -97.3 ps for the
       old tree.
     - note
     - Watched in the repair reports of the rebuild.
     - ``reports/cts.rpt`` and ``reports/grt.rpt`` of the rebuild.
     - open
   * - R51
     - After the swaps the ECO stage's own report reads worst setup -1605.1 ps and TNS -805,511 ps, and the stage
       ends without error, since the swaps-only path checks no margin. ``report_checks`` in the same state found
       +50.6 ps, so the cached worst slack is wrong. Every swap decision was read in that state.
     - serious
     - A swaps-only repair reads the extraction again before its report, which times the design afresh, and the
       stage fails when setup or hold misses outright. The kit-update ECO's swap stage reads the extraction again in
       the same way.
     - A run of the changed stage on ``closure-06d211e-r4-route`` in a scratch folder: the same 47 swaps, and its
       report read +52.0 ps and +3.0 ps, as a fresh session and ``full-06d211e-swap`` did.
     - fixed (f2f44de)
   * - R52
     - The swap guards read only the swapped cell's output pins. A register's own input constraints change with
       its flavor: SDFHx1 from LVT to RVT adds about 10.7 ps of setup time at D at SS, and SDFHx2 from RVT to LVT
       about 3 ps of hold requirement at SI at FF, the whole hold margin. A faster flavor also loads its driver's
       net more.
     - serious
     - The guard reads every signal pin of the swapped cell and every load of the nets that drive its inputs, and
       accepts a pin at the margin, or no worse than before where it already stood below.
     - Runs of the changed frozen ECO and of the kit-update ECO's swap stage in scratch folders made the same swaps as
       the runs that were signed off (the kit stage's one hold swap now read 133.7 ps of setup on its guarded pins,
       223.0 ps on the output alone). Sign-off slack on ``full-06d211e-swap`` kept 178.6 ps at a hold-swapped
       register's D and 21.7 ps at ``engine.abort_q``'s SI.
     - fixed (f2f44de); no path failed before the fix
   * - R53
     - The kit-update ECO routes every net again, clock nets included, so clock latency and skew differ from the
       frozen extraction on which its repair kept 3 ps of hold. Nothing times the new route before sign-off, the
       incremental global route wrote no congestion report, and after a DRT-1231 stop a second full session would
       follow in vain.
     - serious
     - The routed ECO is extracted with the revised rules, timed and repaired by flavor swaps in place before its GDS
       (``flow/kit_eco_swap.tcl``, 4fb6bfe). ``scripts/eco_route.sh`` now stops at the first DRT-1231 of a session
       that routed every net again, with no second session, and was seen to do so with a stand-in router that
       fails with DRT-1231. The congestion report is not yet made: the incremental global route's report file and
       its log excerpt in ``kit_eco_global_route.rpt`` came out empty in ``kit-eco-06d211e-swap``.
     - ``kit-eco-06d211e-swap``: the route converged (0 markers), hold had fallen from +3.0 to +1.8 ps at FF and
       one swap took it to +3.6 ps; sign-off run ``eco-06d211e-swap`` passes setup (+19.8 ps), hold (+3.6 ps), clock
       slew and port skew. On the rebuilt design, in the release run: the full route converged (0 markers), the
       routed ECO read hold +2.3 ps at FF and one swap took it to +3.6 ps; sign-off run ``release-a0f117d-eco``
       (SIGNOFF PASS with ``--release``) passes setup (+19.2 ps), hold (+3.6 ps), clock slew (37.9 ps) and port
       skew (31.8 ps).
     - closed for timing and the retry; the report item stays open (the global route's congestion report of the
       ECO was not made in the release run either)
   * - R54
     - The kit-update ECO now buffers with a global route in place, where the earlier ECO's rebuffering stopped on
       RSZ-0074, and the comment that recorded the hazard was removed.
     - minor
     - The comment above the global route in ``flow/kit_eco.tcl`` keeps the hazard and says why the setup repair
       does not buffer. The run's repair added 3 slew and 10 hold buffers without the error.
     - The kit-update ECO's log.
     - made (comment)
   * - R55
     - Relative paths in the stamps rebuild any older build from synthesis once. In this build the rewritten
       synthesis stamp was set back by hand.
     - minor
     - Stated in the closure record (section on the swap ECO).
     - ``stat build/flow/1_synth.inputs``.
     - made
   * - R56
     - Several statements were not backed by the logs: the 20 swaps in the settings, the global-route crash blamed on
       any swap, two trials where six ran, and the README, plan and R47 on the old state.
     - minor
     - The settings comment, the record, the plan, R47 and the README are corrected. The comment in ``flow/eco.tcl``
       waits for the stage's next change (R51).
     - Reading.
     - made, except ``flow/eco.tcl``
   * - R57
     - The hold loop searches at FF but judges a swap on the worst hold over both corners, keeps stale path ends
       until its next round, does not exclude ports, keeps its own list of sequential masters, and adds SLVT with no
       cap. Slew is not repaired in swaps-only mode.
     - note
     - Not yet made. The SLVT share of the final netlist is 14.5%, and sign-off's worst slew is 282 ps against 320
       ps.
     - Reading; sign-off's ``electrical`` check.
     - open
   * - R58
     - The rtl check left 16 registers unproved on every routed netlist. ``nx_stride`` and 13 bits of ``row_addr``
       only ever hold constants, synthesis keeps no flop for them, and from a random state the RTL's free bits
       reached ``flag_means_addr`` and the SRAM addresses ``cl_addr_q[0]`` and ``cl_addr_q[1][7]``. The
       ``cl_addr_q`` flops also took the names of the ports they drive.
     - serious
     - Two RTL changes after freeze, for the failing check: the next level's stride is registered as the one-bit
       comparison that was read (45f0690), and the row address is read with its fixed bits as constants, which
       ``row_fixed`` derives from ``base_of`` and ``stride_of`` (532f9f5). Synthesis renames the 16 ``cl_addr_q``
       flops after the array (da3bfb9, ``flow/flop_names.tsv``), with a count check seen to fail once.
     - ``signoff run --only rtl`` on the placed netlist of 532f9f5: every register, output and macro input proved,
       nine points on random runs; bench, coverage and ``make check-names`` pass on it, and mutants on 45f0690.
     - fixed (532f9f5); the routed rebuild is in ``runs/closure_rebuild.rst``
   * - P1
     - The clock report was taken to drop branches. Its report files held all 119 groups and 14,331 pins, and only
       the make target's filter cut the listing to five. Its real fault was slew: 16.5 ps at TT where sign-off read
       38.6 ps (37.9 ps on the ECO).
     - serious
     - The report prints every group and the pin total, and fails when the groups do not add up to the design's
       clock pins. It reads the sign-off's SPEF, or writes its extraction to SPEF and reads it back, since
       ``extract_parasitics`` alone left every driver unannotated (1443b57). The tree is sized against the room
       that sign-off's figure leaves.
     - ``make clock-report`` on release 1.0's databases and parasitics: worst 38.6 ps (frozen) and 37.9 ps (ECO) at
       TT, equal to sign-off's ``clock_slew_ps`` at the same pin; runs with a missing SPEF, a SPEF of the other
       layout and a pin left out each failed.
     - fixed
   * - P2
     - The worst setup paths of the kit-update ECO (+19.2 to +26.2 ps) are clock-gating checks from
       ``registers.request_word[5]`` into the power tables' entry gates, not the LB0 address path, so only about 4 ps
       stood above the +15 ps goal.
     - serious
     - Each rebuild's setup report is read for the entry gates' checks.
     - ``rec-grt2``: setup +16.0 ps at global route, the entry gates' checks among the worst; the recovery's sign-off
       (see the run record).
     - made
   * - P3
     - The power goal mixed in the fixed macro power, and hold buffers (about 1.0 mW) were a weaker lever than the
       tree's 1,300 BUFx16f (8.2 mW).
     - serious
     - The goal is ``power_mw - macro_power_mw`` at most 24.1 mW, and the own hold-cell target is 8,500 to agree with
       98,000 placed cells. The tree is the first power lever (trials t0 to t6).
     - The locked goals and the recovery's sign-off.
     - made
   * - P4
     - Hold margins were cut on loss figures from an old route and kit, while the stage after routing only swaps
       flavors.
     - serious
     - The loss was measured by class on the revised kit (``make hold-loss`` on release 1.0's kit-update global route
       against its extraction), margins were set by class from it, and the fallback was named before the route: hold
       cells after routing with every net routed again along the guides.
     - The recovery's hold before and after its post-route stage (see the run record).
     - made
   * - P5
     - ``--release`` fails on any pending row, so the job's "done" could not hold with a listed miss.
     - minor
     - With a listed miss, done is SIGNOFF OPEN without ``--release``, every other check passing, and the README
       says so.
     - The job's text.
     - made
   * - Q1
     - The route balance added delay buffers on the first global route's parasitics, and the next hold repair ran
       on the placement estimate, where every delayed branch then read late, so it would pad paths for a lateness
       that was not there.
     - serious
     - The route balance runs after the final global route, ahead of the last hold repair on the same parasitics,
       and the offsets are read again at the end of the stage.
     - ``rec-grt2``: the balance found no branch early on the route and added no buffer.
     - fixed
   * - Q2
     - The repairs before routing aimed at 0 ps of setup, so the +15 ps goal would rest on swaps to SLVT after
       routing.
     - serious
     - The recovery's repairs before routing aim at +15 ps (``SETUP_SLACK_MARGIN``).
     - ``rec-grt2``: +16.0 ps at global route.
     - fixed
   * - Q3
     - The tree trials were judged on power and slew only, without the insertion delay, the entry gates' gating
       checks and the branch offsets that bind setup and hold.
     - serious
     - The gating checks, the branch offsets and the hold cells are read at each rebuild to global route, before
       the detailed route (``rec-grt1`` to ``rec-grt4``).
     - The run record's rebuild table.
     - made (at global route, not per trial)
   * - Q4
     - Power was judged with default activity, which read t0 at 14.9 mW where sign-off read 10.9 mW on the
       workload; scaled, t3 left about 1 mW under the 24.1 mW goal.
     - serious
     - No workload power was read before routing; the ratio was used and the sign-off's power check judges the
       result.
     - ``rec-612d1ed``: 23.2 mW outside the macros, clock 8.4 mW.
     - closed
   * - Q5
     - A swaps-only stage cannot take many scan escapes: RVT HB cells have no slower flavor, and the flop's swap is
       refused when its other paths lose setup. The named fallback was not wired.
     - serious
     - The scan margin is 10 ps, where 0.3% of the endpoints near the margin lost more on release 1.0's kit-update
       route (an 8 ps margin left 0.8%). The fallback is wired (hold repair with new cells, every net routed again
       along the guides).
     - ``rec-b0961d8``'s first ECO (flavor swaps alone): it left hold at -8.1 ps on a scan input and three pins over the slew limit, as
       the finding foresaw; the fallback, now the recovery's setting, read hold +3.0 ps before its route.
     - fixed by the fallback
   * - Q6
     - The two-pass hold repair may give shared nets two chains where one would serve.
     - minor
     - Read from the hold-cell breakdown, which shows no shared class after the recovery's repairs.
     - ``make hold-buffers`` at ``rec-grt2``: 0 shared cells, 8,165 in all.
     - closed
   * - Q7
     - Freeing the HB cells before ``repair_design`` and the setup repair lets rebuffering pick delay cells.
     - minor
     - Kept, because freed after the first repair the resizer never chose them in release 1.0. Counted instead.
     - ``rec-grt1``'s tree repairs: no HB cell outside the hold cells.
     - closed
   * - Q8
     - The larger SRAM guard adds padding on SRAM pins, where setup and hold repair fought in release 1.0.
     - minor
     - Kept at 15 ps for the 30.3 ps worst loss. The SRAM write paths were read at global route.
     - ``rec-grt1``: SRAM write data paths (``GG1``, ``TA1``) stood 64 to 80 ps over their hold limit at global
       route, padded at the tree's repairs and again on the route; see the run record.
     - open (padding read, not reduced)
   * - Q9
     - ``make signoff-rec`` did not exist, and ``make signoff`` with the recovery's settings would overwrite release
       1.0's ECO folders.
     - serious
     - ``make signoff-rec`` runs the recovery's own check list with its own verdict file under
       ``build/signoff/rec``, and touches no release 1.0 folder.
     - The recovery's ``make signoff-rec``.
     - fixed
   * - Q10
     - ``make check-vt`` reads the synthesized netlist, and the ECO-target script needs a frozen DEF and 90% of
       cells unmoved.
     - serious
     - ``make check-vt-final`` reads the final netlist, and the script holds banned instances and the SLVT share
       alone when no frozen DEF is given (``make banned-cells``, with a bad copy that must fail).
     - The recovery's ``make signoff-rec``.
     - fixed
   * - Q11
     - The clock report still printed five groups.
     - serious
     - As P1.
     - As P1.
     - fixed
   * - Q12
     - ``flow/gated_balance.tcl`` was not among the tree and global-route stages' inputs.
     - minor
     - Added to both stamps.
     - Reading of the two stamp lists in the Makefile.
     - fixed
   * - Q13
     - The boundary evidence was half there.
     - minor
     - ``make rec-boundary`` checks the hand-off's LEF and pin order against release 1.0's checksums, with a bad
       copy that must fail. A ``[frozen]`` table would need release 1.0 rebuilt in the same run.
     - The recovery's ``make signoff-rec``.
     - fixed
   * - Q14
     - Flavor recovery for power had no code.
     - minor
     - ``power_flavor_swaps`` in the ECO stage with flavor swaps alone (``ECO_POWER_SWAPS=1``).
     - ``rec-b0961d8``'s first ECO (flavor swaps alone): 15,591 SLVT cells to LVT, setup +25.6 ps after the swaps. That ECO failed on
       hold and slew, and the ECO with new cells that replaced it makes no power swap.
     - made, not in the release
   * - Q15
     - The plan left out the records, the README column, the integration notes, these rows and the route for a miss.
     - minor
     - All are part of the release; a miss goes into the pending list with its figure.
     - This release's records.
     - made
