run,netlist,floorplan,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,cell area (um2),utilization (%),record
real-flat-trial,horehound 9f85553 83536 cells,flat rows,global placement and flow checks,,,,,,11591,51.1,macro_pin_access.rst
real-flat-trial-repair-design,horehound 9f85553 83536 cells,flat rows,repair_design and legalization,-927.3,-984739,,,,,,real_netlist_timing_trial.rst
real-flat-trial-dpl,horehound 9f85553 83536 cells,flat rows,timing repair at placement and global route,-376.2,-374628,-58.4,0,,12206,52.7,real_netlist_timing_trial.rst
upright-plain-gpl,horehound d20ea22 83434 cells,upright walls,timing repair at placement and global route,-425.2,-251925,-63.1,0,,12282,52.6,timing_driven_placement.rst
upright-td-gpl,horehound d20ea22 83434 cells,upright walls,timing repair at placement and global route,-365.4,-226001,-64.2,0,,12276,52.6,upright_floorplan.rst
upright-abc-area,horehound d20ea22 91760 cells (ABC_AREA=1),upright walls,timing repair at placement and global route,-195.6,-90869,-63.2,0,,12951,53.1,synthesis_abc_script.rst
trial-8ea331f,horehound 8ea331f 82041 cells,upright walls,timing repair at placement and global route,2.2,0,-66.4,0,,12559,52.4,trial_placement_8ea331f.rst
e0a0f82-kept-buffers,horehound e0a0f82 (RTL of 8ea331f) 87728 cells,upright walls,timing repair at placement and global route,4.9,0,-66.0,0,,12439,52.1,gpl_kept_buffers.rst
cts-trial,horehound 8ea331f (placement of e0a0f82-kept-buffers),upright walls,clock tree with setup and hold repair,-44.6,-1331.0,-85.7,,,,,clock_tree_first.rst
cts-trial-balance,horehound 8ea331f (placement of e0a0f82-kept-buffers),upright walls,clock tree with own branch balancing (dropped),-46.0,,-140.5,,,,,clock_tree_first.rst
cts-trial-clones,horehound 8ea331f (placement of e0a0f82-kept-buffers),upright walls,clock tree with cloned clock gates (dropped),-1822.3,,-117.9,,,,,clock_tree_first.rst
grt-trial,horehound 8ea331f (placement of e0a0f82-kept-buffers),upright walls,global route with repair,-124.4,-10631.5,-174.1,0,,,,clock_tree_first.rst
freeze-d2800cb,horehound d2800cb 87480 cells,upright walls (frozen outline),global route with repair,-14.0,-29.5,-46.7,0,,,51.9 at placement,freeze_d2800cb.rst
freeze-d2800cb-drt,horehound d2800cb 87480 cells,upright walls (frozen outline),detailed route first pass (stopped in the second),,,,,48499,,,detailed_route_first.rst
freeze-d2800cb-drt1,horehound d2800cb 87480 cells,upright walls (frozen outline),detailed route (two passes) fill and GDS without ECO,,,,,16552,22749,56,detailed_route_first.rst
cts-scan-order,horehound d2800cb 87480 cells,upright walls (frozen outline),clock tree with scan order by arrival and repair,0.7,0,5.8,,,,,scan_order.rst
freeze-d2800cb-route2,horehound d2800cb 87480 cells,upright walls (frozen outline),global route with repair and three router passes (stopped),-58.8,-654.0,-46.0,0,13368,,,detailed_route_second.rst
freeze-d2800cb-drt-markers,horehound d2800cb 87480 cells,upright walls (frozen outline),first router pass again for its markers,,,,,33846,,,detailed_route_second.rst
mesh10-8464910-grt,horehound 8464910 87513 cells,upright walls (frozen outline),global route on the first M5 and M6 mesh (10.8 um),-92.4,-1574.1,-60.2,0,,,,power_grid_mesh.rst
mesh10-8464910-grt-final-repair,horehound 8464910 87513 cells,upright walls (frozen outline),global route with repair on the final route (10.8 um mesh),7.4,0,8.9,0,,,,power_grid_mesh.rst
mesh-8464910-route,horehound 8464910 87513 cells,upright walls (frozen outline),global route and detailed route on the 5.4 um mesh (stopped in its last passes),-9.6,-17.0,6.0,0,1,,,power_grid_mesh.rst
current-06d211e-grt,horehound 06d211e 87212 cells,upright walls (frozen outline),global route with repair on the final route (5.4 um mesh; scan order fixed),15.9,0,-1.0,0,,,,power_grid_mesh.rst
current-06d211e-drt-pass0,horehound 06d211e 87212 cells,upright walls (frozen outline),first detailed-route pass on current-06d211e-grt (stopped),,,,,21334,,,power_grid_mesh.rst
current-06d211e-grt2,horehound 06d211e 87212 cells,upright walls (frozen outline),tree and global route rerun with the scan-order renaming (5.4 um mesh),1.7,0,7.0,0,,,,route_06d211e.rst
current-06d211e-route,horehound 06d211e 87212 cells,upright walls (frozen outline),detailed route of current-06d211e-grt2 (20 passes) and fill; extracted timing before any ECO,47.4,0,-5.2,0,1,,,route_06d211e.rst
current-06d211e-eco,horehound 06d211e 87212 cells,upright walls (frozen outline),ECO on current-06d211e-route: repair then reroute (stopped by the memory limit in the first pass),,,,,,,,route_06d211e.rst
full-06d211e-noeco,horehound 06d211e 87212 cells,upright walls (frozen outline),whole sign-off run in both modes on the filled current-06d211e-route (SIGNOFF FAIL),48.4,0,-5.2,0,1,13746,56,route_06d211e.rst
names-06d211e,horehound 06d211e 87554 cells,upright walls (frozen outline),synthesis with array names and floorplan; sign-off rtl (16 of 14819 registers differ; macros pass) and equiv on the floorplan database,,,,,,,,rtl_naming.rst
kit-eco-trial-06d211e,horehound 06d211e 87212 cells,upright walls (frozen outline),kit-update ECO swaps and repair on the filled current-06d211e-route with the revised RC (stopped before routing),15.9,0,3.0,,,,,kit_update_trial.rst
closure-06d211e-r2,horehound 06d211e 87212 cells,upright walls (frozen outline) with TA0 R180,tree with moved leaf buffers and repair; global route before repair (stopped in its hold repair),-101.8,-4410.5,-53.7,0,,,,closure_rebuild.rst
closure-06d211e-r3a,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,tree and repair on the renamed synthesis (stopped: TA clocks 115 ps late),5.0,0,-52.7,,,,,closure_rebuild.rst
closure-06d211e-r3-grt,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,tree with leaf parts and branch balance; global route with repair,-8.4,-8.4,14.8,0,,,,closure_rebuild.rst
closure-06d211e-r3-route,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,detailed route (5 passes) and fill; extracted timing before the ECO,-46.0,,-1.5,0,0,,,closure_rebuild.rst
closure-06d211e-r3-eco,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,ECO on closure-06d211e-r3-route: setup +0.4 ps and hold +3.1 ps after repair; detailed route stopped twice by DRT-1231,0.4,,3.1,,,,,closure_rebuild.rst
full-06d211e-r3,horehound 06d211e 87544 cells,upright walls (frozen outline) with TA0 R180,whole sign-off run in both modes on the filled closure-06d211e-r3-route without the ECO (SIGNOFF FAIL: setup and hold open),-46.0,-185.6,-1.5,0,0,14200,,closure_rebuild.rst
rtl-06d211e-dpl,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,sign-off rtl on the placed database of the rebuild (16 registers differ); a [[retimed]] trial of the 16 that the check refused (no random cycle moves them),,,,,,,,rtl_naming.rst
closure-06d211e-r4-route,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,"rebuild of closure-06d211e-r3 on a new machine from flow 78b4563: global route (-8.4 ps, hold 14.8 ps) and detailed route (5 passes) repeated exactly; extracted timing before the ECO",-46.0,,-1.5,0,0,,,closure_rebuild.rst
closure-06d211e-r4-eco,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,ECO on closure-06d211e-r4-route with a 50 ps setup margin: 20 flavor swaps and 3 resizes (setup +52.0 ps on extraction and estimates) and 25 hold buffers (+3.1 ps); route stopped by DRT-1231 in its first session and on another untouched pin in the third pass of its second (749 then 1876 markers); not completed,52.0,0,3.1,,,,,closure_rebuild.rst
closure-06d211e-r4-swap,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,ECO by flavor swaps in place on closure-06d211e-r4-route (9 faster for setup and 38 slower for hold; no new cell and no net rerouted); fill and GDS,52.0,0,3.0,0,0,,,closure_rebuild.rst
full-06d211e-swap,horehound 06d211e 87554 cells,upright walls (frozen outline) with TA0 R180,whole sign-off run on closure-06d211e-r4-swap (SIGNOFF FAIL: rtl open; slack failed only on its two stale pending rows; setup and hold met),52.0,0,3.0,0,0,,,closure_rebuild.rst
kit-eco-06d211e-swap,horehound 06d211e 87544 synthesized cells,upright walls (frozen outline) with TA0 R180,kit-update ECO on closure-06d211e-r4-swap: 132 banned cells replaced; 3 slew and 10 hold buffers; every net routed again along the ECO's global route (7 passes to 0 markers; 2 h 32 min; 37.5 GB); one hold swap after extraction with the revised rules; fill and GDS,19.8,0,3.6,0,0,14206,,kit_eco.rst
eco-06d211e-swap,horehound 06d211e 87544 synthesized cells,upright walls (frozen outline) with TA0 R180,sign-off run of kit-eco-06d211e-swap with the revised extraction rules (SIGNOFF FAIL: rtl on the same 16 registers and the record check; 28 checks pass; ECO targets pass),19.8,0,3.6,0,0,14206,,kit_eco.rst
eco-06d211e-swap-record,horehound 06d211e 87544 synthesized cells,upright walls (frozen outline) with TA0 R180,sign-off run of kit-eco-06d211e-swap repeated with --record after the ECO's rtl pending row was added (SIGNOFF OPEN: rtl open; 28 checks pass),19.8,0,3.6,0,0,14206,,kit_eco.rst
rtl-45f0690,horehound 45f0690 87510 cells,upright walls (frozen outline) with TA0 R180,synthesis with the cl_addr_q flops renamed (flow da3bfb9) to the scan stage; sign-off rtl on the scan database (9 of 14812 registers unmatched; equiv passes),,,,,,,,rtl_check_fix.rst
rtl-keep-level,horehound 45f0690 87722 cells,upright walls (frozen outline) with TA0 R180,trial (not committed): keep attribute on the engine's lv_* and nx_* flops; sign-off rtl on the floorplan database (the same 9 registers),,,,,,,,rtl_check_fix.rst
rtl-532f9f5,horehound 532f9f5 87706 cells,upright walls (frozen outline) with TA0 R180,synthesis and floorplan of the closure rebuild; sign-off rtl (every register proved; 9 points on random runs; only the stale pending row failed),,,,,,,,rtl_check_fix.rst
closure-532f9f5,horehound 532f9f5 87706 synthesized cells,upright walls (frozen outline) with TA0 R180,rebuild from synthesis (flow e451c83): global route overflow 0 at +1.8/+2.2 ps; detailed route 1 h 39 min at 12 threads (37.6 GB) to 0 markers; post-route ECO by 4 faster and 11 slower flavor swaps in place; fill and GDS,53.5,0,0.9,0,0,14189.5,56.8,closure_rebuild.rst
full-532f9f5,horehound 532f9f5 87706 synthesized cells,upright walls (frozen outline) with TA0 R180,whole sign-off run of closure-532f9f5 with --record (SIGNOFF PASS; 28 checks pass; 33 min 19 s at -j 10),53.5,0,0.9,0,0,14189.5,56.8,closure_rebuild.rst
kit-eco-532f9f5,horehound 532f9f5 87706 synthesized cells,upright walls (frozen outline) with TA0 R180,"kit-update ECO on closure-532f9f5: 135 banned instances replaced (one SLVT scan flop to its twin), 8 slew and 4 hold buffers (setup +16.3 ps, hold +3.2 ps before routing); incremental route (KIT_ECO_REWIRE=0) stopped after 1 h 19 min with DRT-1231 on two untouched pins; second session stopped unfinished",16.3,0,3.2,,,,,kit_eco.rst
kit-eco-532f9f5-rewire,horehound 532f9f5 87706 synthesized cells,upright walls (frozen outline) with TA0 R180,"kit-update ECO on closure-532f9f5, full route along the guides (KIT_ECO_REWIRE=1, 12 threads): 107,783 nets rewired in 1 h 51 min (36.7 GB) to 0 markers; one hold swap; ECO TARGETS PASS; scan shift of 8 chains passes; sign-off --record wrote runs/signoff.csv but its verdict was lost with the machine",19.2,0,3.6,,0,,,kit_eco.rst
release-a0f117d,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"release 1.0: make signoff in a clean clone of a0f117d (3 h 29 min 33 s, exit 2); frozen design rebuilt to GDS in 1 h 25 min, the same route, swaps and GDS size as closure-532f9f5; its sign-off failed on a tool error of the mutants check (Text file busy); run again on the same build (release-a0f117d-rerun, 29 min at -j 6) it gave SIGNOFF PASS with --release (28 checks); the other 15 checks of the make passed",53.5,0,0.9,0,0,14189.5,56.8,release.rst
release-a0f117d-eco,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"release 1.0, kit-update ECO in the same make signoff: 135 banned instances replaced, full route along the guides in 58 min 38 s to 0 markers, one hold swap, GDS; sign-off with --release SIGNOFF PASS (29 checks)",19.2,0,3.6,,0,14196.3,56.8,release.rst
release-a0f117d-2,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"release 1.0: second make signoff on the build of release-a0f117d (no stage rebuilt, 50 min 17 s, exit 0): all 16 checks pass; SIGNOFF PASS with --release for horehound (28 checks) and horehound_eco (29 checks); both hand-offs from passing folders",53.5,0,0.9,0,0,14189.5,56.8,release.rst
release-a0f117d-rerun,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"signoff run signoff/horehound.toml --release -j 6 on the frozen database of release-a0f117d, into its own folder, after that make's sign-off failed on a tool error: SIGNOFF PASS (28 checks; 29 min 3 s, 11.3 GB)",53.5,0,0.9,0,0,14189.5,56.8,release.rst
rec-grt1,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"release 1.1 rebuild to global route on the revised kit: tree t3, hold margins 15 ps and 12 ps for scan inputs, SRAM guard 15 ps; 9,366 hold cells and 98,372 placed cells, over both targets; not routed",13.0,0,1.2,0,,13647.1,54.6,recovery.rst
rec-grt2,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"rec-grt1 with hold margins 12 ps and 10 ps for scan inputs: 8,165 hold cells, 97,144 placed cells; worst clock pin slew 54.3 ps at TT on the global route; detailed route stopped after 2 min for the slew",16.0,0,9.7,0,,13521.8,54.1,recovery.rst
rec-grt3,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"rec-grt2 with 271 leaves made BUFx12f at the tree: setup -17.7 ps and 8,100 hold cells after the tree's repairs; global-route stage stopped with signal 11 when the route balance moved a late gate",-17.7,-64.6,-25.2,,,13519.0,54.1,recovery.rst
rec-grt4,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"rec-grt2 with leaves over 60 ps at SS made BUFx12f on the global route (2 leaves) and no gate moved; two earlier tries of the swap inside the incremental route stopped with EST-0104; 8,264 hold cells, 97,223 placed cells, worst clock pin slew 52.2 ps at TT",16.9,0,8.2,0,,13529.1,54.2,recovery.rst
release-5edd425,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"make signoff-rec in a clean clone of 5edd425 beside the working checkout, held before its detailed route for memory and stopped when that commit's swap-only ECO was found to fail; 6_dpl and 7_tree equal to the working build byte for byte, 8_grt DEF with 101,761 components against 101,834",,,,,,,,recovery.rst
rec-b0961d8,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"rec-grt4 routed (37 min 55 s, 0 markers); ECO by swaps alone failed (hold -8.1 ps, 3 slew pins); ECO with 80 new cells and every net routed again along the guides (36 min 20 s, 0 markers); sign-off with --release SIGNOFF FAIL: 27 checks pass, hold goal (+0.1 ps) and record fail; 23.2 mW outside the macros",30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
rec-13d0e43-record,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"rec-b0961d8 with 20 hold swaps in place before the fill; sign-off with --record, void: a make of the own checks beside it without FINAL_SOURCE=10_swap filled 10_eco over the swapped database while sign-off read it (hold +0.1 ps on the port path of input_stage.beat_data[49])",30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
rec-f3b0189,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"working build of commit f3b0189: rec-b0961d8's route with 106 hold swaps in place before the fill (session hold 7.5 ps), fill and GDS; own checks: scan shift, four-state, floorplan, pin order, SLVT 16.22%, no banned instance, 8,342 hold cells pass; gated branches -14.7 to +62.3 ps at SS fail the 30 ps limit",30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
rec-f3b0189-record,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,signoff run with --record after 106 hold swaps (session hold 7.5 ps); void for the same reason as rec-13d0e43-record (hold +0.12 ps on the same port path),30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
rec-f3b0189-open,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,"signoff run without --release with the hold goal pending: SIGNOFF FAIL on lvs and drc, since the GDS was the swapped database's and the database had been filled again from 10_eco",30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
rec-612d1ed,horehound 532f9f5 88152 synthesized cells (revised kit),upright walls (frozen outline) with TA0 R180,release 1.1: the swapped database of f3b0189 filled again with FINAL_SOURCE set for the recovery (commit 612d1ed); sign-off with --record: SIGNOFF FAIL on the +3 ps hold goal alone (+0.1 ps at FF on the port path of input_stage.beat_data[49]); 27 checks pass,30.6,0,0.1,0,0,13535.1,55.2,recovery.rst
grid-2fa966d,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"grid fix: commit 2fa966d rebuilt on an empty cache to GDS, two core-grid stacks beside TS0 removed in the final stage; signoff --release SIGNOFF PASS (29 checks); drc --seed 2 and make grid-gaps pass",53.5,0,0.9,0,0,14189.5,56.8,grid_stacks.rst
grid-2fa966d-eco,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"grid fix, kit-update ECO on the trimmed frozen database: full route along the guides in 55 min 57 s to 0 markers, one hold swap; signoff --release SIGNOFF PASS (30 checks); drc --seed 2 and make grid-gaps-eco pass",19.2,0,3.6,,0,14196.3,56.8,grid_stacks.rst
wire-0fe6b6d,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"make wire-gaps and wire-gaps-eco (commit 0fe6b6d) on the GDS of grid-2fa966d and grid-2fa966d-eco: M2 and M3 have no gap under its rule, M1 breaks only the four stock classes, all at V1 pads; wire-gaps-bad fails on six drawn faults; drc draws with --seed 3 to 10 pass on both GDS (deck read 300 and 301 of 451 windows with the release's draw and seed 2)",,,,,0,,,wire_gaps.rst
release-0fe6b6d,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"release 1.0.1: make signoff in a clean clone of 0fe6b6d, 4 h 18 min 41 s, 22 of 22 checks pass; frozen design rebuilt to GDS (final DEF equal to grid-2fa966d's), signoff --release SIGNOFF PASS (29 checks), own checks and hand-off pass",53.5,0,0.9,0,0,14189.5,56.8,release.rst
release-0fe6b6d-eco,horehound 532f9f5 87696 synthesized cells,upright walls (frozen outline) with TA0 R180,"release 1.0.1: the kit-update ECO in the same make, full route along the guides in 56 min 36 s to 0 markers, one hold swap (final DEF equal to grid-2fa966d-eco's); signoff --release SIGNOFF PASS (30 checks)",19.2,0,3.6,,0,14196.3,56.8,release.rst
