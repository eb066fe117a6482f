source flow/common.tcl

# INPUTS
# KIT_ECO_STOP=repair ends the session after the repair and legalization, before any routing, for a trial.
set database build/flow/final.odb
if {[info exists ::env(KIT_ECO_DATABASE)]} {
    set database $::env(KIT_ECO_DATABASE)
}
set kit_dir build/kit_update
if {[info exists ::env(KIT_UPDATE_DIR)]} {
    set kit_dir $::env(KIT_UPDATE_DIR)
}
set stop ""
if {[info exists ::env(KIT_ECO_STOP)]} {
    set stop $::env(KIT_ECO_STOP)
}
if {$stop ni {"" repair}} {
    error "kit_eco: KIT_ECO_STOP must be empty or repair, not '$stop'"
}
set spef $flow_dir/frozen_revised.spef
foreach path [list $database $kit_dir/kit_revision.tcl $kit_dir/layer_rc.tcl $spef] {
    if {![file isfile $path]} {
        error "kit_eco: missing $path"
    }
}
source $kit_dir/kit_revision.tcl
set reports $flow_dir/reports

# FROZEN DESIGN UNDER THE REVISED RC
set ::clock_tree_built 1
read_db $database
read_timing_views {slow fast}
read_constraints
set_routing_model
source $kit_dir/layer_rc.tcl
set_cell_restrictions
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# BANNED CELLS
set banned [dict create]
foreach name $kit_banned_cells {
    dict set banned $name 1
}
set banned_libraries [get_lib_cells -quiet $kit_banned_cells]
if {[llength $banned_libraries] == 0} {
    error "kit_eco: no banned cell found among the loaded libraries"
}
set_dont_use $banned_libraries
puts "kit_eco: [llength $banned_libraries] library cells of the [llength $kit_banned_cells] banned set dont_use"

# Instances of banned masters, by master.
proc banned_instances {} {
    global block banned
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $banned $master]} {
            dict lappend found $master $inst
        }
    }
    return $found
}

set banned_before [banned_instances]
set banned_count 0
dict for {master insts} $banned_before {
    puts [format "kit_eco: %5d %s" [llength $insts] $master]
    incr banned_count [llength $insts]
}
puts "kit_eco: $banned_count banned instances in $database"

# EXTRACTED PARASITICS
# The frozen database was extracted with the revised rules in a session of its own. Nets that the ECO creates or
# changes fall back to the placement estimate with the revised layer RC.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

proc timing_report {file} {
    tee -file $file [list report_worst_slack -max -digits 1]
    tee -append -file $file [list report_worst_slack -min -digits 1]
    tee -append -file $file [list report_tns -digits 1]
    tee -append -file $file [list report_tns -min -digits 1]
    puts [format "kit_eco: setup failing endpoints %d, hold failing endpoints %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
timing_report $reports/kit_eco_before.rpt

# NETS AND PLACES OF THE FROZEN DESIGN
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
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# INCREMENTAL GLOBAL ROUTE
# The design is routed globally before the edits, and the router follows every net that they touch. In the frozen
# design's ECO, a flavor swap by repair_timing with no global route in place crashed the session (segmentation
# fault in the global router's callback on the swapped cell's nets). The other hazard stands: in the frozen design's
# post-route ECO of 03828fa, rebuffering with a global route in place stopped its setup repair with RSZ-0074. This
# script's setup repair therefore swaps, sizes and swaps pins only (-skip_buffering below); only repair_design and
# the hold repair add buffers here, and the run of kit-eco-06d211e-swap added 3 and 10 without that error.
source flow/route_layers.tcl
global_route
global_route -start_incremental

# SEQUENTIAL TWINS
# Each SLVT register, latch and clock gate takes its LVT twin on the same footprint, so its wires stay as routed.
set swapped [dict create]
foreach master [dict keys $banned_before] {
    if {![dict exists $kit_twins $master]} {
        continue
    }
    set twin [$db findMaster [dict get $kit_twins $master]]
    if {$twin eq "NULL"} {
        error "kit_eco: twin [dict get $kit_twins $master] of $master is not in the database's libraries"
    }
    foreach inst [dict get $banned_before $master] {
        if {![$inst swapMaster $twin]} {
            error "kit_eco: [$inst getName] could not take $twin"
        }
        dict set swapped [$inst getName] 1
    }
}
puts "kit_eco: [dict size $swapped] sequential instances swapped to their twins"

# THREE-GROUP REPLACEMENTS
# Each banned AOI or OAI is removed and the gates of its checked structure are placed in a row from its origin.
# Legalization finds them room, since the fillers have gone.
set replaced 0
foreach master [dict keys $banned_before] {
    if {![dict exists $kit_structures $master]} {
        continue
    }
    set structure [dict get $kit_structures $master]
    foreach inst [dict get $banned_before $master] {
        set signals [dict create]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                error "kit_eco: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            dict set signals [[$iterm getMTerm] getName] [$iterm getNet]
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set prefix kit_eco_$replaced
        odb::dbInst_destroy $inst

        foreach gate $structure {
            foreach {pin signal} [lindex $gate 1] {
                if {[string match inner* $signal] && ![dict exists $signals $signal]} {
                    dict set signals $signal [odb::dbNet_create $block ${prefix}_$signal]
                }
            }
        }
        set index 0
        foreach gate $structure {
            lassign $gate gate_master connections
            set new [odb::dbInst_create $block [$db findMaster $gate_master] ${prefix}_$index]
            if {$new eq "NULL"} {
                error "kit_eco: could not create ${prefix}_$index of $gate_master"
            }
            foreach {pin signal} $connections {
                [$new findITerm $pin] connect [dict get $signals $signal]
            }
            $new setOrient $orient
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            set x [expr {$x + [[$new getMaster] getWidth]}]
            incr index
        }
        incr replaced
    }
}
puts "kit_eco: $replaced three-group instances replaced"

set left [banned_instances]
if {[dict size $left] > 0} {
    error "kit_eco: banned instances left after the swaps: [dict keys $left]"
}

# PARASITICS AFTER THE EDITS
# Edits made by odb after the parasitics were estimated stop the next repair with EST-0104, so the whole design is
# estimated again and the extraction read over it. The nets of the new gates, which the extraction knows with the
# old pins, then take the placement estimate.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
set new_nets [get_nets -quiet -of_objects [get_pins -quiet kit_eco_*/*]]
foreach net $new_nets {
    est::estimate_parasitic_net $net
}
puts "kit_eco: [llength $new_nets] nets of the new gates estimated"
timing_report $reports/kit_eco_replaced.rpt

# REPAIR UNDER THE REVISED RC
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Flavor swaps, sizing and pin swaps only, as in the frozen design's ECO.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that kept their place and master are locked, so that only the new and resized ones move.
proc legalize_changed {} {
    global block places_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $places_before $name] 2] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_changed

# SLEW PINS LEFT
# On the routed database of 06d211e, repair_design left two load pins of net6706 (a BUFx6f with 16 loads) over the
# slew limit after legalization, and a second round found the violation and changed nothing. Load pins still over
# the limit therefore get a buffer of their own, one for each net.
tee -variable electrical {report_check_types -max_slew -violators}
set slow_pins [dict create]
foreach line [split $electrical "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "input"} {
            dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
}
dict for {net pins} $slow_pins {
    puts "kit_eco: buffer for [llength $pins] load pins of $net over the slew limit"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -buffer_name slew_buffer
}
if {[dict size $slow_pins]} {
    legalize_changed
}

# CHANGE AGAINST THE FROZEN DESIGN
# A logic cell is unmoved when it keeps its name, place and orientation; a resize in place counts as unmoved.
set logic_cells 0
set unmoved 0
dict for {name place} $places_before {
    lassign $place location orient master
    if {[[$db findMaster $master] getType] ne "CORE"} {
        continue
    }
    incr logic_cells
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
        incr unmoved
    }
}
timing_report $reports/kit_eco_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/kit_eco_electrical.rpt
set left [banned_instances]
puts [format "kit_eco: %d banned instances left, %d of %d frozen logic cells unmoved (%.2f%%)" \
    [dict size $left] $unmoved $logic_cells [expr {100.0 * $unmoved / $logic_cells}]]
if {[dict size $left] > 0} {
    error "kit_eco: banned instances left after the repair: [dict keys $left]"
}

global_connect

if {$stop eq "repair"} {
    write_db $flow_dir/kit_eco_repaired.odb
    write_def $flow_dir/kit_eco_repaired.def
    write_verilog $flow_dir/kit_eco_repaired.v
    exit
}

# WIRES TO ROUTE AGAIN
# Every net whose pins changed, or that reaches a cell that moved or was resized, loses its wires. A twin on the
# same footprint keeps them.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $places_before $name] && ([dict get $places_before $name] eq $place
            || ([dict exists $swapped $name] && [lrange [dict get $places_before $name] 0 1] eq [lrange $place 0 1]))} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "kit_eco: [dict size $touched] nets to route again"
# GUIDES
# The incremental global route ends with guides for every net, so that the route can also take every wire again
# (KIT_ECO_REWIRE) along them.
tee -file $reports/kit_eco_global_route.rpt [list global_route -end_incremental \
    -congestion_report_file $reports/kit_eco_congestion.rpt]

# ROUTING AND FILL
# The guided database is routed and filled by scripts/eco_route.sh in sessions of flow/eco_route.tcl. By default
# (KIT_ECO_REWIRE=1) every net is routed again along the guides, since the frozen design's incremental ECO routes
# stopped with DRT-1231 on untouched pins; an incremental route clears the nets of such a pin for the next session.
save_stage kit_eco_guided
