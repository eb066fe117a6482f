source flow/common.tcl

load_stage 6_dpl
set block [ord::get_db_block]
estimate_parasitics -placement
set reports $flow_dir/reports

# TIMING AT SS
# Ideal clocks, 5% OCV, 30 ps setup uncertainty on clk, as the SDC sets them.
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
tee -file $reports/place_summary.rpt [list report_worst_slack -max -digits 1]
tee -append -file $reports/place_summary.rpt [list report_worst_slack -min -digits 1]
tee -append -file $reports/place_summary.rpt [list report_tns -digits 1]

# WORST PATH BY UNIT
# Every endpoint within 100 ps of failing counts for the unit in the first part of its name (a port for itself),
# and each unit's worst path is listed for the RTL owners.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port $name"
    }
    if {[regexp {^\\?([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return "top level"
}

set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    set endpoint [get_property $path_end endpoint]
    set unit [unit_of $endpoint]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list $slack 0 0 0.0 [get_full_name [get_property $path_end startpoint]] \
            [get_full_name $endpoint] $endpoint]
    }
    lassign [dict get $worst $unit] worst_slack near failing total start end pin
    incr near
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set worst $unit [list $worst_slack $near $failing $total $start $end $pin]
}
set listing [open $reports/place_worst_by_unit.rpt w]
puts $listing [format "%-20s %9s %9s %7s %10s  %s" unit "WNS (ps)" "<100 ps" failing "TNS (ps)" "worst path"]
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack near failing total start end
    puts $listing [format "%-20s %9.1f %9d %7d %10.1f  %s -> %s" $unit $slack $near $failing $total $start $end]
}
close $listing

# The worst path of each unit in full, with fanouts.
set worst_paths $reports/place_worst_paths.rpt
file delete $worst_paths
foreach {unit entry} [lsort -stride 2 -index {1 0} -real $worst] {
    set listing [open $worst_paths a]
    puts $listing "UNIT $unit"
    close $listing
    report_checks -path_delay max -to [lindex $entry 6] -fields {fanout} -digits 1 >> $worst_paths
}

# CELLS
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $reports/place_summary.rpt a]
puts $summary [format "cells %d, SLVT %.1f%%, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# GLOBAL ROUTE
# The clock nets are marked special until the tree exists. Without that, the first global route of the real
# netlist stopped in its extra iterations with GRT-0229 (vertical edge usage 65535 against a limit of 3400).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk GCLK} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSpecial
        }
    }
}

# Usage and overflow by layer go to global_route.rpt, the congestion map to congestion.rpt.
tee -file $reports/global_route.rpt [list global_route -congestion_report_file $reports/congestion.rpt -verbose]

# PICTURE
# Supply nets are hidden so that the cells show, which needs about 0.1 um a pixel.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/placed.png

# MACRO PIN ACCESS
# The router's pin access is judged on the macros alone: the standard cells stay MACRO_HALO away from every pin
# edge, and taking them out saves the access analysis of 300,000 cell pins. The router stops at the first group
# of macro pins that have no access point, and the stage fails with them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set access_failed [catch {tee -variable access_log pin_access} message]
set access [open $reports/macro_pin_access.rpt w]
set without {}
foreach line [split $access_log "\n"] {
    if {[regexp {No access point for (\S+)} $line -> pin]} {
        lappend without $pin
    }
    if {[regexp {#macro(ValidViaAp|ValidPlanarAp|NoAp)\s*=\s*(\d+)} $line -> kind count]} {
        puts $access "$kind $count"
    }
}
set pin_count 0
foreach {name inst} [find_sram_macros] {
    set pins [llength [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
    }]]
    incr pin_count $pins
    puts $access [format "%-4s %-16s %-4s %3d pins" $name [[$inst getMaster] getName] [$inst getOrient] $pins]
}
puts $access "$pin_count signal and clock pins on the macros, [llength $without] without an access point"
foreach pin $without {
    puts $access "no access point: $pin"
}
close $access
if {$access_failed || [llength $without]} {
    error "macro pin access: [llength $without] pins without an access point, first [lindex $without 0]"
}
