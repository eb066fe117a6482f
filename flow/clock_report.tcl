source flow/common.tcl

# One corner a session, so that a corner's latencies never mix with another's. A routed database is extracted with
# the platform's rules, else the global route's or the placement's estimate is used.
set corner $::env(CLOCK_REPORT_CORNER)
set stage $::env(CLOCK_REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage $corner
set reports $flow_dir/reports
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ARRIVALS AT CLOCK PINS
# Latency is the rising clock's arrival at each register, latch and macro clock pin. Groups: the clock, and for
# clk the flops, the SRAM macros and the flops of each gated branch.
proc gate_above {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc group_of {pin clock} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        return "$clock SRAM macros"
    }
    if {$clock eq "clk"} {
        set gate [gate_above $pin]
        if {$gate ne ""} {
            return "$clock gated [regsub {\.icg$} $gate {}]"
        }
    }
    return "$clock registers"
}

# SLEW AT CLOCK PINS
# The specification holds the slew at every register's clock pin to 60 ps at TT. Each group gives its worst slew
# and the count of pins over that limit.
set slew_limit 60.0
set groups [dict create]
set slews [dict create]
foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set group [group_of $pin $clock]
        dict lappend groups $group $arrival
        dict lappend slews $group [get_property $pin slew_max]
    }
}

set listing [open $reports/clock_$stage.$corner.rpt w]
puts $listing "Clock arrival at $corner, $stage, $parasitics (ps)"
puts $listing [format "%-50s %7s %8s %8s %8s %8s %8s %6s" group pins min mean max spread "max slew" "> $slew_limit"]
set over_total 0
set worst_slew 0.0
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set count [llength $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set group_slews [lsort -real [dict get $slews $group]]
    set over [llength [lmap slew $group_slews {expr {$slew > $slew_limit ? 1 : [continue]}}]]
    incr over_total $over
    set worst_slew [expr {max($worst_slew, [lindex $group_slews end])}]
    puts $listing [format "%-50s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %6d" $group $count [lindex $values 0] \
        [expr {$total / $count}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
        [lindex $group_slews end] $over]
}
puts $listing [format "clock pin slew: worst %.1f ps, %d pins over %.0f ps" $worst_slew $over_total $slew_limit]
close $listing
report_clock_skew -digits 1 >> $reports/clock_$stage.$corner.rpt
puts [read [open $reports/clock_$stage.$corner.rpt]]
