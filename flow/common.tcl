set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set thread_count $::env(NUM_CORES)
set_thread_count $thread_count
file mkdir $flow_dir/reports

# VIEWS
set threshold_flavors {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}

proc read_physical_views {} {
    global platform_dir threshold_flavors macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        set tag [string map {VT ""} $flavor]
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Libraries of every flavor at each corner that a stage loads, and the macros' typical views, which the SDC
# derates. Placement loads the slow corner alone. From the clock tree on, the fast corner joins it for hold.
set corner_tags {slow SS typical TT fast FF}

proc read_timing_views {{corners slow}} {
    global platform_dir threshold_flavors macro_masters corner_tags
    source $platform_dir/liberty_suppressions.tcl
    set corner_option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_option [list -corner $corner]
        }
        set tag [dict get $corner_tags $corner]
        foreach flavor $threshold_flavors {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                # The platform's dated releases; a later SIMPLE RVT FF file stands beside the one it names.
                set paths [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*]]
                read_liberty {*}$corner_option [lindex $paths 0]
            }
        }
        foreach macro $macro_masters {
            read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

# The implementation mode of the SDC: functional clocks, scan_en free.
proc read_constraints {} {
    set ::MODE merged
    read_sdc constraints/horehound.sdc
}

# Hold repair before routing keeps SRAM_HOLD_GUARD ps more at the SRAM inputs, which extraction read up to 24 ps
# worse than the global route's estimate. The guard is the specification's 8 ps hold uncertainty of clk raised at
# the ten SRAM clock pins, in the repair stages only.
proc guard_sram_hold {} {
    set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_GUARD)}] [get_pins {*ram/clk}]
}

# Parasitic estimates and routing layers. M8 and M9 carry only the grid.
# The recovery on the revised kit (KIT_FLOW_DIR, built by make kit-update) estimates with its layer RC, whose M2 to
# M7 capacitance is 12% higher than the platform's.
proc set_routing_model {} {
    global platform_dir
    if {[info exists ::env(KIT_FLOW_DIR)]} {
        source $::env(KIT_FLOW_DIR)/layer_rc.tcl
    } else {
        source $platform_dir/setRC.tcl
    }
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# Flops stay off DFFHQx4, which has no scan twin. On the revised kit the banned cells are never used either.
proc set_cell_restrictions {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
    if {[info exists ::env(KIT_FLOW_DIR)]} {
        namespace eval :: [list source $::env(KIT_FLOW_DIR)/kit_revision.tcl]
        if {[llength $::kit_banned_cells] < 100} {
            error "the revised kit in $::env(KIT_FLOW_DIR) bans [llength $::kit_banned_cells] cells"
        }
        set_dont_use $::kit_banned_cells
    }
}

# Hold repair at HOLD_SLACK_MARGIN. With HOLD_SCAN_MARGIN set, a first repair leaves the scan inputs out, and a second
# over every endpoint then pads the scan inputs to their own, smaller margin only. set_disable_timing on the SI pins
# alone leaves their hold checks in place; the CLK to SI arcs of the scan flops take them out.
proc repair_hold {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set buffer_percent $::env(HOLD_BUFFER_PERCENT)
    if {![info exists ::env(HOLD_SCAN_MARGIN)] || $::env(HOLD_SCAN_MARGIN) eq ""} {
        repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
        return
    }
    if {$::env(HOLD_SCAN_MARGIN) > $margin} {
        error "HOLD_SCAN_MARGIN $::env(HOLD_SCAN_MARGIN) is above HOLD_SLACK_MARGIN $margin"
    }
    set scan_flops [get_lib_cells */SDF*]
    set_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    unset_disable_timing -from CLK -to SI $scan_flops
    repair_timing -hold -hold_margin $::env(HOLD_SCAN_MARGIN) -max_buffer_percent $buffer_percent
}

# Delay cells for hold repair. The frozen design freed the LVT HB cells, which the platform's *xp* rule bars, after
# its stages' first repairs, and its hold repair used BUFx2 alone. HOLD_DELAY_CELLS are freed as soon as a stage is
# loaded; on the frozen tree, freed so, HB4xp67 took the place of most of the BUFx2 (37 ps at FF against 16 ps).
proc free_hold_cells {} {
    if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
        unset_dont_use $::env(HOLD_DELAY_CELLS)
    }
}

proc load_stage {name {corners slow}} {
    global flow_dir
    read_db $flow_dir/$name.odb
    read_timing_views $corners
    read_constraints
    set_routing_model
    set_cell_restrictions
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb.partial
    file rename -force $flow_dir/$name.odb.partial $flow_dir/$name.odb
}

# MACROS
# The ten SRAMs by wrapper name (LB0 ... GG1), found by instance name and master, never by order.
proc find_sram_macros {} {
    global macro_masters
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $macro_masters} {
            continue
        }
        if {![regexp {^\\?((LB|TS|TA|CL|GG)[01])[./]ram$} [$inst getName] -> wrapper]} {
            error "macro [$inst getName] of $master has no wrapper name"
        }
        dict set found $wrapper $inst
    }
    if {[dict size $found] != 10} {
        error "found [dict size $found] SRAM macros, not 10: [dict keys $found]"
    }
    return $found
}

# SCAN
# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PORT BUFFERS
# Every output port whose net reaches a cell other than a buffer gets a buffer of its own. The scan order can hang
# a scan output on its last register's net beside logic loads.
proc buffer_output_ports {} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set logic [lsearch -all -inline -not -regexp \
            [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] {^(BUF|HB)}]
        if {[llength $logic]} {
            puts "port buffer for [$port getName], whose net reaches $logic"
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [$port getName]] \
                -buffer_name port_buffer
        }
    }
}
