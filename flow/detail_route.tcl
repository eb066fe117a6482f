source flow/common.tcl

set ::clock_tree_built 1
load_stage 8_grt {slow fast}
set reports $flow_dir/reports
if {![grt::have_routes]} {
    error "8_grt.odb holds no global route"
}

# DETAILED ROUTE
# The markers are written after every pass, so that a run stopped early still shows where its violations lie.
detailed_route -output_drc $reports/drt_violations.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1

# ANTENNAS
# Diodes from the global-route repair may not be enough once the wires are final. Each round routes again.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $reports/drt_violations.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr round
}
check_antennas -report_file $reports/drt_antennas.rpt

global_connect
save_stage 9_drt
