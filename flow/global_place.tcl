source flow/common.tcl

load_stage 4_scan

# NETLIST CLEAN-UP
# Synthesis buffers go before timing-driven placement, every port gets its own buffer, and each tie cell drives
# one pin.
remove_buffers
buffer_ports
foreach tie_master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set tie_port [expr {[string match TIELO* $tie_master] ? "L" : "H"}]
    set lib_cell [lindex [get_lib_cells */$tie_master] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$tie_master/$tie_port
}

# GLOBAL PLACEMENT
# The timing-driven passes buffer the netlist virtually. Keeping those buffers added 15% of cell area on the
# placeholder, and repair_design and repair_timing place them again with better estimates, so they are dropped.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_options

# SCAN CHAINS AND SCAN ENABLE TREE
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

global_connect
save_stage 5_gpl
