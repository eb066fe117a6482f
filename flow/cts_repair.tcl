source flow/common.tcl

# The port budgets count from the mean arrival at the registers, so the SDC is read with propagated clocks.
set ::clock_tree_built 1
load_stage 7_tree {slow fast}
free_hold_cells
guard_sram_hold
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SCAN ORDER BY CLOCK ARRIVAL
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

# TIMING REPAIR
# Setup at SS first, then hold with the fast corner loaded. The HB delay cells, which the platform's *xp* rule bars,
# are freed for hold: each fakeram input needs 50 ps of hold.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

tee -file $flow_dir/reports/cts.rpt [list report_worst_slack -max -digits 1]
tee -append -file $flow_dir/reports/cts.rpt [list report_worst_slack -min -digits 1]
tee -append -file $flow_dir/reports/cts.rpt [list report_tns -digits 1]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $flow_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -fields {slew cap fanout} -digits 1 \
    > $flow_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/cts_electrical.rpt

global_connect
save_stage 7_cts
