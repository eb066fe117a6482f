source flow/common.tcl

set database $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)
set placed_only [expr {[info exists ::env(HANDOFF_PLACED)] && $::env(HANDOFF_PLACED) eq "1"}]
set corner $::env(HANDOFF_CORNER)
file mkdir $handoff_dir

read_db $database

# LIBRARIES
# One corner a session, because with several loaded the fast view gets the slow clock-to-output. The fakeram views
# are typical at every corner.
read_timing_views $corner

# CONSTRAINTS
# The implementation mode leaves scan_en free, so the view carries the scan arcs for the top's shift mode as well
# as the functional ones. set_driving_cell is skipped while the SDC is read, because write_timing_model would
# count the driver into every arc that starts at a port, the clock's too.
set ::MODE merged
set ::clock_tree_built [expr {!$placed_only}]
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/horehound.sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

# PARASITICS
if {$placed_only} {
    set_routing_model
    estimate_parasitics -placement
} else {
    read_spef $handoff_dir/horehound_$corner.spef
}

# TIMING MODEL
write_timing_model -library_name horehound_$corner -cell_name horehound $handoff_dir/horehound_$corner.lib
