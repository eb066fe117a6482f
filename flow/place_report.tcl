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
save_image -width 1400 $reports/placed.png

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
foreach {name inst} [find_sram_macros] {
    puts $access [format "%-4s %-16s %s" $name [[$inst getMaster] getName] [$inst getOrient]]
}
foreach pin $without {
    puts $access "no access point: $pin"
}
close $access
if {$access_failed || [llength $without]} {
    error "macro pin access: [llength $without] pins without an access point, first [lindex $without 0]"
}
