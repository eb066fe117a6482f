source flow/common.tcl

# INPUTS
# KIT_ECO_ROUTED is the routed and filled kit-update ECO. Its extraction with the revised rules was written to
# FLOW_DIR by flow/kit_extract.tcl in a session of its own.
set database $::env(KIT_ECO_ROUTED)
set kit_dir $::env(KIT_UPDATE_DIR)
set spef $flow_dir/frozen_revised.spef
foreach path [list $database $spef $kit_dir/kit_revision.tcl $kit_dir/layer_rc.tcl] {
    if {![file isfile $path]} {
        error "kit_eco_swap: missing $path"
    }
}
source $kit_dir/kit_revision.tcl
set reports $flow_dir/reports
file mkdir $reports

# ROUTED ECO UNDER THE REVISED RC
set ::clock_tree_built 1
read_db $database
read_timing_views {slow fast}
read_constraints
set_routing_model
source $kit_dir/layer_rc.tcl
set_cell_restrictions
set_dont_use [get_lib_cells -quiet $kit_banned_cells]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

proc slack_report {file} {
    tee -file $file [list report_worst_slack -max -digits 1]
    tee -append -file $file [list report_worst_slack -min -digits 1]
    tee -append -file $file [list report_tns -digits 1]
    tee -append -file $file [list report_tns -min -digits 1]
}
slack_report $reports/kit_eco_routed.rpt
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "kit_eco_swap: routed ECO reads setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# FLAVOR SWAPS
# The full route of the ECO moved clock and data wires, so its hold and setup are repaired once more by flavor
# swaps in place, which keep every wire. A swap needs the global route in place: without one, a swap in
# repair_timing crashed in the global router's callback.
if {$setup_before < $::env(KIT_ECO_SETUP_MARGIN) || $hold_before < $::env(ECO_HOLD_MARGIN)} {
    source flow/route_layers.tcl
    global_route
    global_route -start_incremental
    source flow/flavor_swaps.tcl
    set setup_swaps [setup_flavor_swaps $::env(KIT_ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
    set hold_swaps [hold_flavor_swaps $::env(ECO_HOLD_MARGIN) $::env(KIT_ECO_SETUP_MARGIN)]
    puts "kit_eco_swap: [llength $setup_swaps] setup and [llength $hold_swaps] hold swaps"
    set stream [open $reports/kit_eco_swaps.txt w]
    foreach {kind swaps} [list setup $setup_swaps hold $hold_swaps] {
        foreach swap $swaps {
            puts $stream "$kind [join $swap { }]"
        }
    }
    close $stream

    # The worst slack that the session caches after many swaps read -1605 ps where the paths read +50 ps (design
    # review R51), so the design is timed again on the same extraction before it is judged.
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    puts "kit_eco_swap: both margins met, nothing swapped"
}
slack_report $reports/kit_eco_swapped.rpt

# CHECKS
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unwired
    }
}
if {$unwired} {
    error "kit_eco_swap: $unwired nets lost their wires"
}
set banned_left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $kit_banned_cells} {
        incr banned_left
    }
}
if {$banned_left} {
    error "kit_eco_swap: $banned_left banned instances"
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "kit_eco_swap: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_db $flow_dir/final.odb.partial
file rename -force $flow_dir/final.odb.partial $flow_dir/final.odb
