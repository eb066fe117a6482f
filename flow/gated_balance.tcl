proc registers_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc gated_branches {} {
    set gate_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
                dict set gate_of $iterm $inst
            }
        }
    }
    set branches [dict create]
    set ungated {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $gate_of $iterm]} {
            dict lappend branches [dict get $gate_of $iterm] $pin
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
            lappend ungated $pin
        }
    }
    set gates {}
    dict for {inst pins} $branches {
        lappend gates [list $inst $pins]
    }
    return [list $gates $ungated]
}

# Buffers of clk's tree above every clock gate, with the arrival at their output, for earlier taps. A net below a
# gate carries that gate's enable and is never a tap.
proc tree_taps {} {
    set taps {}
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lassign [$inst getLocation] x y
                lappend taps [list $output $arrival $x $y]
            }
            lappend pending $output
        }
    }
    return $taps
}

proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            return
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# A branch that arrives more than the tolerance late has its gate moved once to an earlier net of the tree: the net
# nearest the gate whose driver switches at least as much earlier as the branch is late.
proc retap_late_branches {gates ungated tolerance} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set reference [mean_arrival $ungated]
    set taps [tree_taps]
    set retapped 0
    foreach gate $gates {
        lassign $gate inst pins
        set late [expr {[mean_arrival $pins] - $reference}]
        if {$late <= $tolerance} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set gate_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        lassign [$inst getLocation] gate_x gate_y
        # The latest tap that is early enough, within 50 um of the gate, else the nearest early enough tap.
        set reach [expr {50 * $units}]
        set best ""
        foreach tap $taps {
            lassign $tap net arrival x y
            if {$net eq [$clock_pin getNet] || $arrival > $gate_arrival - $late} {
                continue
            }
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            set key [list [expr {$distance > $reach}] [expr {$distance > $reach ? $distance : -$arrival}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $net
                set best_key $key
            }
        }
        if {$best ne ""} {
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $best
            remove_unloaded_buffers $old_net
            incr retapped
        }
    }
    puts "gated branch balance: $retapped late gates moved to earlier taps"
}

# Buffers in front of the gate of each branch that arrives more than the tolerance early, a round at a time. On a
# placed database the arrivals are estimated again after each round; on a routed one the round's new nets are also
# routed, so that the estimate reads them from the global route.
proc delay_early_branches {gates ungated tolerance parasitics} {
    set delay_count 0
    for {set round 0} {$round < 12} {incr round} {
        if {$parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        set reference [mean_arrival $ungated]
        set early 0
        foreach gate $gates {
            lassign $gate inst pins
            set offset [expr {[mean_arrival $pins] - $reference}]
            if {$offset < -$tolerance} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
                    -buffer_name clock_delay
                incr delay_count
                incr early
            }
        }
        puts [format "balance round %d: ungated mean %.1f ps, %d branches early" $round $reference $early]
        if {$parasitics eq "global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
        if {!$early} {
            break
        }
        estimate_parasitics -$parasitics
    }
    report_branch_offsets $gates $ungated $tolerance
    puts "gated branch balance: $delay_count delay buffers"
}

proc report_branch_offsets {gates ungated tolerance} {
    set reference [mean_arrival $ungated]
    foreach gate $gates {
        lassign $gate inst pins
        set offset [expr {[mean_arrival $pins] - $reference}]
        if {abs($offset) > $tolerance} {
            puts [format "gated branch %s: %d registers, %+.1f ps from the ungated mean" [$inst getName] [llength $pins] $offset]
        }
    }
}
