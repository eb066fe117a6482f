source flow/common.tcl

set database $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)
set placed_only [expr {[info exists ::env(HANDOFF_PLACED)] && $::env(HANDOFF_PLACED) eq "1"}]
set mode $::env(HANDOFF_MODE)
file mkdir $handoff_dir

read_db $database
read_timing_views

# CONSTRAINTS AT SS
# The SDC is read as the flow reads it, at the slow corner, and the port budgets take the register nearest the
# clock's mean arrival as their reference pin. The SPEF goes in first, so that those arrivals are the extracted ones.
set ::clock_tree_built [expr {!$placed_only}]
if {!$placed_only} {
    read_spef $handoff_dir/horehound_slow.spef
}
set ::MODE $mode
read_sdc constraints/horehound.sdc

write_sdc -no_timestamp $handoff_dir/horehound_$mode.sdc
