source flow/common.tcl

set database $::env(SLACK_DATABASE)
set parasitics $::env(SLACK_PARASITICS)
set output $::env(SLACK_OUTPUT)

# FAST CORNER
# KIT_FLOW_DIR, where set, gives set_routing_model the revised layer RC.
set ::clock_tree_built 1
read_db $database
read_timing_views fast
read_constraints
set_routing_model

# PARASITICS
# The global route is read from the database's guides. A new one is never run, since on the kit ECO's guided
# database, which also holds detailed wires, it left every net unannotated.
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    if {![grt::have_routes]} {
        error "$database holds no global route"
    }
    estimate_parasitics -global_routing
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics
} else {
    error "SLACK_PARASITICS must be placement, global_route or a SPEF file, not '$parasitics'"
}
tee -file $output.annotation report_parasitic_annotation
set file [open $output.annotation]
set annotation [lsearch -all -inline [split [read $file] \n] Found*]
close $file

# ENDPOINT CLASSES
proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return output_port
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram_input
    }
    if {[regexp {^ICG} $cell] && $name eq "ENA"} {
        return clock_gate_enable
    }
    if {[regexp {^(SDF|DFF|DH|DL|ICG)} $cell] && [dict exists {D data SI scan_input SE scan_enable} $name]} {
        return [dict get {D data SI scan_input SE scan_enable} $name]
    }
    return "$cell/$name"
}

# HOLD SLACK BY ENDPOINT
set file [open $output w]
puts $file "# $database, parasitics $parasitics, fast corner, slack in ps"
foreach line $annotation {
    puts $file "# $line"
}
set unconstrained 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr unconstrained
        continue
    }
    puts $file [format "%s\t%s\t%.3f" [get_full_name $pin] [endpoint_class $pin] $slack]
}
close $file
puts "hold slacks of [llength [sta::endpoints]] endpoints written to $output, $unconstrained without a hold check"
report_worst_slack -min -digits 1
