source flow/common.tcl

set corner $::env(CLOCK_REPORT_CORNER)
set stage $::env(CLOCK_REPORT_STAGE)
set report $flow_dir/reports/clock_$stage.$corner.rpt
file delete $report

proc fail {message} {
    puts "FAIL: clock_report: $message"
    exit 1
}

# BAD INPUT
# CLOCK_REPORT_BREAK=pin leaves the first clock pin out of its group, for the run that must fail.
set breaking ""
if {[info exists ::env(CLOCK_REPORT_BREAK)]} {
    set breaking $::env(CLOCK_REPORT_BREAK)
}
if {$breaking ni {"" pin}} {
    fail "CLOCK_REPORT_BREAK must be empty or pin, not '$breaking'"
}

# PARASITICS
# One corner a session, so that a corner's latencies never mix with another's. CLOCK_REPORT_SPEF_DIR names a folder
# that holds this database's own extraction as SS.spef, TT.spef and FF.spef (the parasitics folder of its sign-off).
# Without it a routed database is extracted here, with the revised kit's rules under KIT_FLOW_DIR, and an unrouted
# one takes the global route's or the placement's estimate.
set spef ""
if {[info exists ::env(CLOCK_REPORT_SPEF_DIR)] && $::env(CLOCK_REPORT_SPEF_DIR) ne ""} {
    set spef $::env(CLOCK_REPORT_SPEF_DIR)/[dict get $corner_tags $corner].spef
    if {![file isfile $spef]} {
        fail "no SPEF for the $corner corner at $spef"
    }
}

set ::clock_tree_built 1
load_stage $stage $corner

set signal_nets 0
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

set extracted ""
if {$spef ne ""} {
    set parasitics "read from $spef"
} elseif {$routed_nets} {
    set rules $platform_dir/rcx_patterns.rules
    if {[info exists ::env(KIT_FLOW_DIR)]} {
        set rules $::env(KIT_FLOW_DIR)/rcx_patterns.rules
    }
    # The SPEF is written and read back, because extract_parasitics fills only the database and the timer would
    # see the pin loads alone.
    extract_parasitics -ext_model_file $rules
    set extracted $flow_dir/clock_$stage.$corner.spef
    write_spef $extracted
    set spef $extracted
    set parasitics "extracted with $rules"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# A SPEF of another layout loads with no more than a warning for each net that it misses. Its nets must be the
# routed nets of this database, and every driver but those of the unrouted nets (unused inputs) must be annotated.
if {$spef ne ""} {
    read_spef $spef
    if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets]} {
        set spef_nets 0
    }
    if {$spef_nets != $routed_nets} {
        fail "$spef holds $spef_nets nets, and the database $routed_nets routed nets"
    }
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no driver counts in the annotation report: $annotation"
    }
    set unrouted [expr {$signal_nets - $routed_nets}]
    if {$unannotated > $unrouted || $partial > 0} {
        fail "$spef leaves $unannotated drivers unannotated and $partial in part, with $unrouted nets unrouted"
    }
    if {$extracted ne ""} {
        file delete $extracted
    }
}

# CLOCK PIN GROUPS
# For each clock its ungated registers, its SRAM macros and, for clk, the registers below each clock gate.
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
            return "$clock gated [string map {\\ {}} [regsub {\.icg$} $gate {}]]"
        }
    }
    return "$clock registers"
}

# ARRIVAL AND SLEW AT CLOCK PINS
# Latency is the rising clock's late arrival. Slew is the worse of both edges, which the specification holds to
# 60 ps at TT on every register and macro clock pin.
set arrivals [dict create]
set slews [dict create]
set unreached {}
set worst_slew 0.0
set worst_pin ""
foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$breaking eq "pin"} {
            set breaking ""
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival in {"" INF -INF}} {
            lappend unreached [get_full_name $pin]
            continue
        }
        set group [group_of $pin $clock]
        set slew [get_property $pin slew_max]
        dict lappend arrivals $group $arrival
        dict lappend slews $group $slew
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}

# PIN TOTAL
set design_pins [llength [all_registers -clock_pins]]
set grouped_pins 0
dict for {group values} $arrivals {
    incr grouped_pins [llength $values]
}
if {$grouped_pins != $design_pins} {
    set missing ""
    if {[llength $unreached]} {
        set missing ", and [llength $unreached] have no arrival: [lrange $unreached 0 9]"
    }
    fail "the groups hold $grouped_pins clock pins and the design $design_pins$missing"
}

# LISTING
# Offset is a group's mean arrival less that of its clock's ungated registers.
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] [format %.1f $low] [format %.1f [mean $values]] [format %.1f $high] \
        [format %.1f [expr {$high - $low}]]]
}

set slew_limit 60.0
set row "%-52s %6s %7s %7s %7s %7s %7s %8s %5s"
set lines [list "Clock arrival at $corner, $stage, $parasitics (ps)"]
lappend lines [format $row group pins min mean max spread offset "max slew" "> $slew_limit"]
set over_total 0
foreach clock {clk hclk} {
    set ungated "$clock registers"
    if {![dict exists $arrivals $ungated]} {
        fail "$clock has no ungated registers"
    }
    set base [mean [dict get $arrivals $ungated]]
    set gated [lsort -dictionary [lsearch -all -inline -glob [dict keys $arrivals] "$clock gated *"]]
    set clock_values {}
    foreach group [list $ungated "$clock SRAM macros" {*}$gated] {
        if {![dict exists $arrivals $group]} {
            continue
        }
        set values [dict get $arrivals $group]
        lappend clock_values {*}$values
        set group_slews [dict get $slews $group]
        set over [llength [lmap slew $group_slews {expr {$slew > $slew_limit ? 1 : [continue]}}]]
        incr over_total $over
        lappend lines [format $row $group {*}[summary $values] [format %+.1f [expr {[mean $values] - $base}]] \
            [format %.1f [tcl::mathfunc::max {*}$group_slews]] $over]
    }
    lappend lines [format $row "$clock all" {*}[summary $clock_values] "" "" ""]
}
lappend lines [format "clock pins: %d in %d groups, %d in the design" $grouped_pins [dict size $arrivals] $design_pins]
lappend lines [format "clock pin slew: worst %.1f ps at %s, %d pins over %.0f ps" $worst_slew $worst_pin \
    $over_total $slew_limit]

set listing [open $report.partial w]
puts $listing [join $lines \n]
close $listing
report_clock_skew -digits 1 >> $report.partial
file rename -force $report.partial $report

# GATED BRANCH LIMIT
# CLOCK_REPORT_OFFSET_LIMIT (ps), where set, fails the report at SS when a gated branch of clk stands further than
# that from the ungated registers.
if {$corner eq "slow" && [info exists ::env(CLOCK_REPORT_OFFSET_LIMIT)] && $::env(CLOCK_REPORT_OFFSET_LIMIT) ne ""} {
    set base [mean [dict get $arrivals "clk registers"]]
    set outside {}
    foreach group [lsearch -all -inline -glob [dict keys $arrivals] "clk gated *"] {
        set offset [expr {[mean [dict get $arrivals $group]] - $base}]
        if {abs($offset) > $::env(CLOCK_REPORT_OFFSET_LIMIT)} {
            lappend outside [format "%s %+.1f ps" [string range $group 10 end] $offset]
        }
    }
    if {[llength $outside]} {
        fail "[llength $outside] gated branches stand over $::env(CLOCK_REPORT_OFFSET_LIMIT) ps from the ungated registers: [join $outside {, }]"
    }
    puts "every gated branch within $::env(CLOCK_REPORT_OFFSET_LIMIT) ps of the ungated registers at SS"
}
