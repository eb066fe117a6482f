source flow/common.tcl

set ::clock_tree_built 1
load_stage 7_cts {slow fast}
free_hold_cells
guard_sram_hold
set block [ord::get_db_block]
set reports $flow_dir/reports

# GLOBAL ROUTE
# Global route keeps more of M2 and M3 free than the placer's estimate does, so that wiring moves up before detailed
# routing. With 0.25 on every layer the router left 48,499 violations after its first pass, most on M2 and M3.
source flow/route_layers.tcl
tee -file $reports/grt_first.rpt [list global_route -congestion_report_file $reports/grt_congestion.rpt -verbose]
estimate_parasitics -global_routing
tee -file $reports/grt_before_repair.rpt [list report_worst_slack -max -digits 1]
tee -append -file $reports/grt_before_repair.rpt [list report_worst_slack -min -digits 1]
tee -append -file $reports/grt_before_repair.rpt [list report_tns -digits 1]

# REPAIR ON ROUTED PARASITICS
# Each repair is legalized and only the nets that it touched are routed again.
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold repair on global-route parasitics reroutes every net that it touches, about 30 endpoints a minute here, so
# hold is repaired on the placement estimate with the clock wires on M5, and the design is routed again from the
# start. The incremental route crashed (signal 11) after a repair on the placement estimate. What the estimate
# misses is left to the ECO stage on the routed database.
# STRONG LEAVES
# With CTS_LEAF_SLEW set (ps at SS), a leaf buffer with a register clock pin over that slew on the global route
# becomes a BUFx12f, ahead of the hold repair and the full route. On the first recovery route the worst leaves, BUFx8
# driving 30 registers, read 54 ps at TT and 68 ps at SS. The parasitics are estimated again after the swaps, since
# a repair right after replace_cell stopped with EST-0104 (inconsistent parasitics state).
set weak_leaves {}
if {[info exists ::env(CTS_LEAF_SLEW)] && $::env(CTS_LEAF_SLEW) ne ""} {
    set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
            }
        }
        if {$driver ne "" && $worst > $::env(CTS_LEAF_SLEW) && [regexp {^BUF} [[$driver getMaster] getName]]
                && [$driver getMaster] ne $strong} {
            lappend weak_leaves $driver
        }
    }
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[llength $weak_leaves]} {
    set strong_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
    foreach driver $weak_leaves {
        replace_cell [get_cells [$driver getName]] $strong_cell
    }
    estimate_parasitics -placement
    puts "strong leaves: [llength $weak_leaves] leaf buffers made BUFx12f"
}
repair_hold
detailed_placement
tee -file $reports/grt_final_route.rpt [list global_route -congestion_report_file $reports/grt_congestion_repaired.rpt \
    -verbose]

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

# REPAIR ON THE FINAL ROUTE
# The full route above does not follow the incremental routes that the repairs were judged on. On the grid with
# M5 and M6 straps it took 3% more wire and left -92 ps where the repairs had found no setup violation, so slew,
# setup and hold are repaired once more on its parasitics.
estimate_parasitics -global_routing

# GATED BRANCH BALANCE ON THE ROUTE
# With CTS_ROUTED_BALANCE=1 the early gated branches, which the tree stage balanced on the placement estimate, get
# their delay buffers again on the final route's parasitics, ahead of the last hold repair on the same parasitics.
# Late gates stay on their taps: moving a gate's clock pin in an incremental route stopped the session (signal 11 in
# the global router's callback of the pin's connect).
set routed_balance [expr {[info exists ::env(CTS_ROUTED_BALANCE)] && $::env(CTS_ROUTED_BALANCE)}]
if {$routed_balance} {
    source flow/gated_balance.tcl
    lassign [gated_branches] gates ungated
    delay_early_branches $gates $ungated $::env(CTS_BALANCE_TOLERANCE) global_routing
}

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
tee -file $reports/grt.rpt [list report_worst_slack -max -digits 1]
tee -append -file $reports/grt.rpt [list report_worst_slack -min -digits 1]
tee -append -file $reports/grt.rpt [list report_tns -digits 1]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew cap fanout} -digits 1 \
    > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
if {$routed_balance} {
    report_branch_offsets $gates $ungated $::env(CTS_BALANCE_TOLERANCE)
}

global_connect
save_stage 8_grt
