# FLAVOR SWAPS IN PLACE
# ASAP7 draws each cell alike in its three threshold-voltage flavors (same width, pins and shapes), so a swap between
# flavors keeps the routed wires and needs no route, only a new GDS. The post-route ECO of the frozen design repairs
# with such swaps alone (ECO_SWAP_ONLY), since its incremental detailed routes stopped with DRT-1231.
#
# hold_flavor_swaps: each cell that drives a pin of a path under the hold margin at the fast corner takes its next
# slower flavor (SLVT to LVT, LVT to RVT). A swap is undone when it leaves the endpoint no better, or when it takes
# a guarded pin under the other side's margin, or further under it where the pin was already below. A register's
# own setup and hold times change with its flavor, and a cell's input capacitance changes the other loads of the
# nets that drive it, so the guard reads every signal pin of the cell and every load of its input nets. Returns the
# swaps kept, each as {instance old_master new_master}.
proc slower_flavor {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavor]} {
        return ""
    }
    set next [dict get {SL L L R R {}} $flavor]
    if {$next eq ""} {
        return ""
    }
    return ${base}_ASAP7_75t_$next
}

# Every signal pin of the instance, and every other load of the nets that drive its inputs.
proc guarded_pins {inst} {
    set pins [get_pins -of_objects $inst]
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    }
    return $pins
}

proc worst_pin_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A guarded pin may end at the margin, or no worse than it was where it already stood below.
proc guard_holds {before after margin} {
    return [expr {$after >= min($margin, $before)}]
}

proc endpoint_hold_slack {pin} {
    return [get_property $pin slack_min]
}

proc hold_flavor_swaps {hold_margin setup_margin {rounds 4}} {
    set swaps {}
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        # Path ends turn stale once a cell changes, so every endpoint and its path's driving cells are read first.
        set work {}
        foreach path_end $ends {
            set endpoint_name [get_full_name [get_property $path_end endpoint]]
            set drivers {}
            foreach point [lreverse [get_property $path_end points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend drivers [get_full_name [get_cells -of_objects $pin]]
                }
            }
            lappend work $endpoint_name $drivers
        }
        set progress 0
        foreach {endpoint_name drivers} $work {
            set endpoint [get_pins $endpoint_name]
            foreach inst_name $drivers {
                set inst [get_cells $inst_name]
                set master_name [get_property $inst ref_name]
                set slower [slower_flavor $master_name]
                if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
                    continue
                }
                set before [endpoint_hold_slack $endpoint]
                if {$before >= $hold_margin} {
                    break
                }
                set guarded [guarded_pins $inst]
                set setup_before [worst_pin_slack $guarded slack_max]
                replace_cell $inst [lindex [get_lib_cells */$slower] 0]
                set after [endpoint_hold_slack $endpoint]
                set setup [worst_pin_slack $guarded slack_max]
                if {$after <= $before || ![guard_holds $setup_before $setup $setup_margin]} {
                    replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
                    puts [format "hold swap undone: %s %s -> %s, %s hold %.1f -> %.1f ps, setup %.1f ps" \
                        $inst_name $master_name $slower $endpoint_name $before $after $setup]
                    continue
                }
                lappend swaps [list $inst_name $master_name $slower]
                incr progress
                puts [format "hold swap: %s %s -> %s, %s hold %.1f -> %.1f ps, setup %.1f ps" \
                    $inst_name $master_name $slower $endpoint_name $before $after $setup]
            }
        }
        if {!$progress} {
            break
        }
    }
    return $swaps
}

# setup_flavor_swaps: each cell that drives a pin of a path under the setup margin at the slow corner takes its next
# faster flavor (RVT to LVT, LVT to SLVT; registers, latches and clock gates stop at LVT, since the kit revision bans
# their SLVT flavor). The guard is that of the hold swaps with the sides exchanged. Returns the swaps kept.
proc sequential_master {master_name} {
    return [regexp {^(ASYNC_|DFF|SDF|ICG|DHL|DLL)} $master_name]
}

proc faster_flavor {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavor]} {
        return ""
    }
    set next [dict get {R L L SL SL {}} $flavor]
    if {$next eq "" || ($next eq "SL" && [sequential_master $master_name])} {
        return ""
    }
    return ${base}_ASAP7_75t_$next
}

proc setup_flavor_swaps {setup_margin hold_margin {rounds 6}} {
    set swaps {}
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        set work {}
        foreach path_end $ends {
            set endpoint_name [get_full_name [get_property $path_end endpoint]]
            set drivers {}
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    lappend drivers [get_full_name [get_cells -of_objects $pin]]
                }
            }
            lappend work $endpoint_name $drivers
        }
        set progress 0
        foreach {endpoint_name drivers} $work {
            set endpoint [get_pins $endpoint_name]
            foreach inst_name $drivers {
                set inst [get_cells $inst_name]
                set master_name [get_property $inst ref_name]
                set faster [faster_flavor $master_name]
                if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} {
                    continue
                }
                set before [get_property $endpoint slack_max]
                if {$before >= $setup_margin} {
                    break
                }
                set guarded [guarded_pins $inst]
                set hold_before [worst_pin_slack $guarded slack_min]
                replace_cell $inst [lindex [get_lib_cells */$faster] 0]
                set after [get_property $endpoint slack_max]
                set hold [worst_pin_slack $guarded slack_min]
                if {$after <= $before || ![guard_holds $hold_before $hold $hold_margin]} {
                    replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
                    puts [format "setup swap undone: %s %s -> %s, %s setup %.1f -> %.1f ps, hold %.1f ps" \
                        $inst_name $master_name $faster $endpoint_name $before $after $hold]
                    continue
                }
                lappend swaps [list $inst_name $master_name $faster]
                incr progress
                puts [format "setup swap: %s %s -> %s, %s setup %.1f -> %.1f ps, hold %.1f ps" \
                    $inst_name $master_name $faster $endpoint_name $before $after $hold]
            }
        }
        if {!$progress} {
            break
        }
    }
    return $swaps
}

# power_flavor_swaps: each SLVT cell whose pins and input nets keep at least the setup margin plus some headroom
# takes LVT, and keeps it where every guarded pin still holds the setup margin and the hold guard of the hold swaps.
# SLVT leaks about twenty times as much as LVT at TT. Returns the swaps kept.
proc power_flavor_swaps {setup_margin hold_margin headroom} {
    set swaps {}
    set tried 0
    foreach inst [get_cells *] {
        set master_name [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_SL $master_name]} {
            continue
        }
        set slower [slower_flavor $master_name]
        if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} {
            continue
        }
        set guarded [guarded_pins $inst]
        set setup_before [worst_pin_slack $guarded slack_max]
        if {$setup_before < $setup_margin + $headroom} {
            continue
        }
        set hold_before [worst_pin_slack $guarded slack_min]
        incr tried
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        set setup [worst_pin_slack $guarded slack_max]
        set hold [worst_pin_slack $guarded slack_min]
        if {$setup < $setup_margin || ![guard_holds $hold_before $hold $hold_margin]} {
            replace_cell $inst [lindex [get_lib_cells */$master_name] 0]
            continue
        }
        lappend swaps [list [get_full_name $inst] $master_name $slower]
    }
    puts "power swaps: [llength $swaps] of $tried SLVT cells tried"
    return $swaps
}
