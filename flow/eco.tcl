source flow/common.tcl

set ::clock_tree_built 1
load_stage 9_drt {slow fast}
set block [ord::get_db_block]
set reports $flow_dir/reports

# EXTRACTED PARASITICS
# The routed wires, extracted in a session of their own, are read over a placement estimate. The repairs then see
# extracted values on every untouched net and estimate only the nets that they create, without rerouting after
# each move. ASAP7 has one set of extraction rules, so both corners read the same file.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $flow_dir/9_drt.spef
read_spef -corner fast $flow_dir/9_drt.spef
tee -file $reports/eco_before.rpt [list report_worst_slack -max -digits 1]
tee -append -file $reports/eco_before.rpt [list report_worst_slack -min -digits 1]
tee -append -file $reports/eco_before.rpt [list report_tns -digits 1]

# NOTHING TO REPAIR
# When the extracted route already meets setup, hold with the ECO's margin, and slew and capacitance with the
# ECO's slew margin, and no output port shares its net with logic, the routed database is kept as it is. Every
# repair below would otherwise cost a detailed route over the whole design (31 minutes for its first pass).
proc shared_output_ports {} {
    set shared 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [lsearch -all -inline -not -regexp \
                [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] {^(BUF|HB)}]]} {
            incr shared
        }
    }
    return $shared
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_headroom [sta::max_slew_check_slack_limit]
set capacitance_headroom [sta::max_capacitance_check_slack_limit]
set shared_ports [shared_output_ports]
puts [format "eco: setup %.1f ps, hold %.1f ps, slew headroom %.1f%%, capacitance headroom %.1f%%, %d shared ports" \
    $setup_slack $hold_slack [expr {100 * $slew_headroom}] [expr {100 * $capacitance_headroom}] $shared_ports]
set power_swaps [expr {[info exists ::env(ECO_POWER_SWAPS)] && $::env(ECO_POWER_SWAPS) eq "1"}]
if {$setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN) && !$power_swaps
        && $slew_headroom >= $::env(ECO_SLEW_MARGIN) / 100.0 && $capacitance_headroom >= 0 && $shared_ports == 0} {
    puts "eco: nothing to repair, the routed database is kept"
    global_connect
    save_stage 10_eco_guided
    exit
}

# NETS AND PLACES BEFORE THE REPAIR
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# INCREMENTAL ROUTE
# The routed database holds no guides, so the design is routed globally once before the edits, and the router
# then follows every net that the edits touch. Opened without that route, the incremental route stopped the first
# repair with GRT-0703 (no segment at a pin position). A flavor swap with no global route in place crashed the
# session (segmentation fault in the global router's callback on the swapped cell's nets), from repair_timing's
# swap; a replace_cell swap without one was not tried.
source flow/route_layers.tcl
global_route
global_route -start_incremental

# SWAPS ONLY
# With ECO_SWAP_ONLY=1 the repair changes flavors in place and nothing else, so that every wire stays as routed and
# the database needs no detailed route: the incremental routes of three earlier ECOs on this design stopped with
# DRT-1231 on pins of untouched registers (runs/closure_rebuild.rst). Setup takes faster flavors under the hold
# margin, hold slower ones under the setup margin, so that the kit revision's capacitance still leaves the
# kit-update margin (flow/flavor_swaps.tcl). The swaps are made by replace_cell, which keeps the wires: repair_timing's
# own vt_swap move took the wires of the 42 nets of its 20 swapped cells in a trial on the rebuild's route. No port
# buffer, slew buffer or hold buffer is added; slew and capacitance are reported and left to sign-off.
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY) eq "1"}]
source flow/flavor_swaps.tcl

if {$swap_only} {
    if {$shared_ports} {
        error "eco: $shared_ports output ports share their net with logic, and a port buffer needs a route"
    }
    set setup_swaps [setup_flavor_swaps $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
    puts "eco: [llength $setup_swaps] setup swaps to faster flavors"
    set hold_swaps [hold_flavor_swaps $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
    puts "eco: [llength $hold_swaps] hold swaps to slower flavors"
    # ECO_POWER_SWAPS=1 then takes SLVT cells to LVT where setup keeps 20 ps over the ECO's margin before the swap.
    set power_swaps_kept {}
    if {$power_swaps} {
        set power_swaps_kept [power_flavor_swaps $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 20]
    }
    set stream [open $reports/eco_swaps.txt w]
    foreach {kind swaps} [list setup $setup_swaps hold $hold_swaps power $power_swaps_kept] {
        foreach swap $swaps {
            puts $stream "$kind [join $swap { }]"
        }
    }
    close $stream
} else {
    # PORT BUFFERS
    # The scan stage buffers every output port. A port that the repairs left on a net with logic is buffered again.
    buffer_output_ports

    # REPAIR
    # Slew and capacitance first: the last global route of the previous stage leaves a few pins over the limit. The
    # margin covers the flow's slew at FF, which read under the limit on pins that sign-off found up to 8 ps over it.
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    # Setup is repaired by flavor swaps, sizing and pin swaps only: with a 50 ps margin, rebuffering stopped on
    # RSZ-0074 (a global route that reached one of a net's three pins), and without the global route the repair
    # crashed (segmentation fault) in its first pass, with or without buffering.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# THRESHOLD-VOLTAGE TWINS
# A cell whose new master is the same cell in another flavor, in the same place, keeps its footprint and its pin
# shapes: it stays where it is and keeps its wires, so that a setup repair by flavor swaps needs no route.
proc flavor_twin {inst} {
    global places_before
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        return 0
    }
    lassign [dict get $places_before $name] location old_name
    set master [$inst getMaster]
    set old [[ord::get_db] findMaster $old_name]
    set pattern {^(.*)_ASAP7_75t_(L|R|SL)$}
    return [expr {$location eq [$inst getLocation] && $old ne "NULL"
        && [regsub $pattern $old_name {\1}] eq [regsub $pattern [$master getName] {\1}]
        && [$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]}]
}

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so that only the new and resized ones move. Each new cell keeps a site
# free on either side, so that it closes no neighbour's pin access. (The DRT-1231 that the rebuild's ECO met was
# not of that kind: no new cell stood within 2 um of the pin; see ROUTING.)
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells]} {
    set padded [get_cells [lmap inst $new_cells {$inst getName}]]
    if {[llength $padded] != [llength $new_cells]} {
        error "eco: [llength $padded] of [llength $new_cells] new cells found by name for padding"
    }
    set_placement_padding -instances $padded -left 1 -right 1
}
puts "eco: [llength $new_cells] new cells"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && ([lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName] || [flavor_twin $inst])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# Every net whose pins changed, or that reaches a cell that moved or changed other than by a flavor swap in place,
# loses its wires, and so does every net of a cell within 1 um of such a cell, so that old wires close no new pin's
# access.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || ([dict get $places_before $name] ne
            [list [$inst getLocation] [[$inst getMaster] getName]] && ![flavor_twin $inst])} {
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach changed $changed_boxes {
        lassign $changed x_low y_low x_high y_high
        if {[$box xMax] >= $x_low - $reach && [$box xMin] <= $x_high + $reach
                && [$box yMax] >= $y_low - $reach && [$box yMin] <= $y_high + $reach} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
if {$swap_only && ([llength $new_cells] || [dict size $touched])} {
    error "eco: the swaps-only repair left [llength $new_cells] new cells and [dict size $touched] nets to route"
}
save_stage 10_eco_placed
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    puts "eco: stopped after legalization, as ECO_STOP asks"
    exit
}

# Nets of swapped cells are dirty to the global router, and the swaps keep their wires, so a swaps-only repair ends
# without rerouting them and checks that every net kept its wires.
proc nets_without_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr count
        }
    }
    return $count
}
if {$swap_only} {
    set unwired [nets_without_wires]
    if {$unwired} {
        error "eco: $unwired nets lost their wires in a swaps-only repair"
    }
} else {
    global_route -end_incremental
}

# REPORTS
# On the extracted wires of untouched nets and estimates of the rerouted ones, before the route; the sign-off run
# extracts afresh. After many swaps the session's cached worst slack read -1605 ps where every path group read
# +50 ps, so a swaps-only repair reads the extraction again first, which times the design afresh, and the stage
# fails when setup or hold still misses.
if {$swap_only} {
    read_spef -corner slow $flow_dir/9_drt.spef
    read_spef -corner fast $flow_dir/9_drt.spef
}
tee -file $reports/eco.rpt [list report_worst_slack -max -digits 1]
tee -append -file $reports/eco.rpt [list report_worst_slack -min -digits 1]
tee -append -file $reports/eco.rpt [list report_tns -digits 1]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
if {$swap_only} {
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: setup %.1f ps, hold %.1f ps after the swaps" $setup_after $hold_after]
    if {$setup_after < 0 || $hold_after < 0} {
        error "eco: the swaps leave setup at $setup_after ps and hold at $hold_after ps"
    }
}

# ROUTING
# The guided database is routed by scripts/eco_route.sh in sessions of flow/eco_route.tcl. The router can stop
# with DRT-1231 on a pin of a cell that the ECO did not touch: on the rebuild, a scan-enable pin with no new cell
# within 2 um, whose nets all kept their wires. The error carries only its code and the log is flushed only when
# the session ends, so each route runs in a session of its own and the next one clears the named pin's nets.
global_connect
save_stage 10_eco_guided
