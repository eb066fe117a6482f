source flow/common.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {$value / double($::units)}]
}

set macros [find_sram_macros]

# BAD INPUT
# CHECK_FLOORPLAN_BREAK names a macro to turn a quarter, to R90, for the run that must fail, or NAME=ORIENT to give
# it another orientation on the same spot, or NAME=ORIENT@DY to give it that orientation and move it DY um up (down
# where negative).
if {[info exists ::env(CHECK_FLOORPLAN_BREAK)] && $::env(CHECK_FLOORPLAN_BREAK) ne ""} {
    lassign [split $::env(CHECK_FLOORPLAN_BREAK) @] broken_spec broken_dy
    lassign [split $broken_spec =] broken_name broken_orient
    if {$broken_orient eq ""} {
        set broken_orient R90
    }
    if {$broken_dy eq ""} {
        set broken_dy 0
    }
    if {![string is double -strict $broken_dy]} {
        error "check_floorplan: the break $::env(CHECK_FLOORPLAN_BREAK) has no number after @"
    }
    set broken [dict get $macros $broken_name]
    lassign [$broken getLocation] broken_x broken_y
    set broken_y [expr {$broken_y + round($broken_dy * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $broken setPlacementStatus PLACED
    $broken setOrient $broken_orient
    $broken setLocation $broken_x $broken_y
    $broken setPlacementStatus FIRM
    puts "check_floorplan: $broken_name turned to $broken_orient and moved $broken_dy um in y for the failing run"
}

set core [$block getCoreArea]
set die [$block getDieArea]

# A database from global placement is legalized here first, so that halos are judged on rows.
detailed_placement

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
if {abs($utilization - $target) > 3} {
    fail [format "utilization %.1f%%, target %s%% within 3 points" $utilization $target]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.05} {
    fail [format "core aspect %.2f, target %s" $aspect $::env(CORE_ASPECT)]
}

# MACRO ORIENTATION AND PIN FACES
# Every macro stands upright with its signal pins on the face named here: the pairs back to back, the CL column
# facing the engine to the west, the GG column facing the interpolator to the east, the TA stack facing LB0.
# The upper macro of each column is mirrored top to bottom.
set expected [dict create \
    LB0 {R0 west} LB1 {MY east} TS0 {R0 west} TS1 {MY east} CL0 {MX west} CL1 {R0 west} \
    GG0 {R180 east} GG1 {MY east} TA0 {R180 east} TA1 {MY east}]

proc pin_faces {inst} {
    set box [$inst getBBox]
    set faces {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict set faces west 1
        } elseif {[$pin xMax] == [$box xMax]} {
            dict set faces east 1
        } elseif {[$pin yMin] == [$box yMin]} {
            dict set faces south 1
        } elseif {[$pin yMax] == [$box yMax]} {
            dict set faces north 1
        } else {
            dict set faces inside 1
        }
    }
    return [dict keys $faces]
}

dict for {name inst} $macros {
    lassign [dict get $expected $name] orient face
    if {[$inst getOrient] ne $orient} {
        fail "$name stands [$inst getOrient], not $orient"
    }
    set faces [pin_faces $inst]
    if {$faces ne [list $face]} {
        fail "$name has its pins on the [join $faces {, }] face, not the $face face"
    }
}

# STACKING
# The pairs, CL0, GG0 and TA0 stand flush with the north core edge, and CL1, GG1 and TA1 directly under their
# partner, within one M4 pitch, which the track alignment may take.
set pitch [expr {round(0.048 * $units)}]
foreach name {LB0 LB1 TS0 TS1 CL0 GG0 TA0} {
    set box [[dict get $macros $name] getBBox]
    if {[$core yMax] - [$box yMax] >= $pitch || [$box yMax] > [$core yMax]} {
        fail [format "%s stands %.3f um below the north core edge" $name [microns [expr {[$core yMax] - [$box yMax]}]]]
    }
}
foreach {lower upper} {CL1 CL0 GG1 GG0 TA1 TA0} {
    set low [[dict get $macros $lower] getBBox]
    set high [[dict get $macros $upper] getBBox]
    if {[$high yMin] - [$low yMax] >= $pitch || [$low yMax] > [$high yMin] || [$low xMin] != [$high xMin]} {
        fail "$lower does not stand directly under $upper"
    }
}

# PIN CLEARANCE IN A COLUMN
# A macro's M4 obstruction covers the whole macro, so a partner's signal pin must stand at least the M4 spacing to
# wide metal (0.072 um) from it. The fakerams' lowest pin sits 0.048 um above their own edge, and two macros of a
# column in the same orientation break the rule there.
set wide_spacing [expr {round(0.072 * $units)}]
foreach {lower upper} {CL1 CL0 GG1 GG0 TA1 TA0} {
    set low [dict get $macros $lower]
    set high [dict get $macros $upper]
    foreach {inst partner} [list $low $high $high $low] {
        set partner_box [$partner getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            set clearance [expr {$inst eq $low ? [$partner_box yMin] - [$pin yMax] : [$pin yMin] - [$partner_box yMax]}]
            if {$clearance < $wide_spacing} {
                fail [format "%s/%s stands %.3f um from %s, less than the M4 spacing to wide metal" [$inst getName] \
                    [[$iterm getMTerm] getName] [microns $clearance] [$partner getName]]
            }
        }
    }
}

# CHANNEL AND POCKETS
# A channel of at least MIN_CHANNEL runs under every macro. The walls that reach down to it leave pockets of at
# least MIN_POCKET between them, and any two macros side by side abut (within one M5 pitch) or stand MIN_GAP
# apart, the TA stack MIN_GAP of rows from LB0.
set lowest [tcl::mathfunc::min {*}[lmap inst [dict values $macros] {[$inst getBBox] yMin}]]
set channel [microns [expr {$lowest - [$core yMin]}]]
if {$channel < $::env(MIN_CHANNEL)} {
    fail [format "the channel under the macros is %.2f um, less than %s" $channel $::env(MIN_CHANNEL)]
}
set walls {}
foreach name {LB0 LB1 TS0 TS1 CL1 GG1} {
    set box [[dict get $macros $name] getBBox]
    lappend walls [list $name [$box xMin] [$box xMax]]
}
set walls [lsort -integer -index 1 $walls]
set edges [concat [list [list core 0 [$core xMin]]] $walls [list [list core [$core xMax] 0]]]
for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] west_name - west_edge
    lassign [lindex $edges $i] east_name east_edge
    set width [microns [expr {$east_edge - $west_edge}]]
    if {$width > 0.048 && $width < $::env(MIN_POCKET)} {
        fail [format "the pocket between %s and %s is %.2f um wide" $west_name $east_name $width]
    }
}
set names [dict keys $macros]
foreach first $names {
    foreach second $names {
        set a [[dict get $macros $first] getBBox]
        set b [[dict get $macros $second] getBBox]
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
        if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && $gap >= 0 && $gap < $::env(MIN_GAP)} {
            if {$gap > 0.048} {
                fail [format "%s and %s stand %.3f um apart" $first $second $gap]
            }
        }
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            if {$first ne $second} {
                fail "$first and $second overlap"
            }
        }
    }
}

# HALOS
# No standard cell within MACRO_HALO of a pin face.
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set keepouts {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[lindex [dict get $expected $name] 1] eq "west"} {
        lappend keepouts $name [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend keepouts $name [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "[$inst getName] lies in the halo of $name"
        }
    }
}

set rows [microns [expr {[[[dict get $macros LB0] getBBox] xMin] - [[[dict get $macros TA0] getBBox] xMax]}]]
if {$rows - 2 * $::env(MACRO_HALO) < $::env(MIN_GAP) - 0.048} {
    fail [format "TA0 leaves %.2f um of rows before LB0" [expr {$rows - 2 * $::env(MACRO_HALO)}]]
}

# PIN SIDES
set north_limit [[[dict get $macros TA0] getBBox] xMin]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set rules {
    s_axis_* west
    m_axis_* east
    clk west
    rst_n west
    hclk north-west
    hresetn north-west
    ahb_* north-west
    scan_* north-west
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$bterm getBBox]
    if {[$pin xMin] == [$die xMin]} {
        set side west
    } elseif {[$pin xMax] == [$die xMax]} {
        set side east
    } elseif {[$pin yMax] == [$die yMax]} {
        set side [expr {[$pin xMax] <= $north_limit ? "north-west" : "north"}]
    } elseif {[$pin yMin] == [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    set wanted ""
    foreach {pattern edge} $rules {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq ""} {
        fail "port $name has no side in the floorplan"
    } elseif {$side ne $wanted} {
        fail "port $name is on the $side side, not $wanted"
    }
    if {$name in {clk rst_n} && abs(([$pin yMin] + [$pin yMax]) / 2.0 - $middle) > 0.1 * [$die dy]} {
        fail "port $name is not in the middle of the west edge"
    }
}

# ROUTING LAYERS
# Signals stay within the specification's top layer, and the supply pins are on M9.
set limits [open signoff/horehound.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits
set common [open flow/common.tcl]
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} [read $common] -> lowest highest]} {
    fail "flow/common.tcl sets no signal routing layers"
}
close $common
set top_number [string range $top_layer 1 end]
if {$highest > $top_number || $lowest < 2} {
    fail "the flow routes signals on M$lowest to M$highest, beyond M2 to $top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            set number [string range $layer 1 end]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && $layer ne "M9"} {
                fail "supply pin [$bterm getName] on $layer, not M9"
            }
            if {!$supply && ($number > $top_number || $number < 2)} {
                fail "port [$bterm getName] on $layer"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        fail "supply $net_name has no block pin"
    }
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through SI pins and the lockup latch.
set chain_count $::env(SCAN_CHAINS)
set exclude $::env(SCAN_EXCLUDE)
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clock ""
    set ended 0
    while {$net ne "NULL"} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        set next {}
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            fail "chain $chain forks or stops after $length registers"
            break
        }
        set inst [lindex $next 0]
        set inst_clock [clock_port [$inst findITerm CLK]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set lockup_clock $inst_clock
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$clock ne "" && $inst_clock ne $clock && (![info exists lockup_clock] || $lockup_clock ne $clock)} {
            fail "chain $chain changes from $clock to $inst_clock without a lockup latch at [$inst getName]"
        }
        unset -nocomplain lockup_clock
        set clock $inst_clock
        if {[string match $exclude [$inst getName]]} {
            fail "chain $chain holds synchronizer [$inst getName]"
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in two chains"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    puts "chain $chain: $length registers"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 4} {
    fail "chain lengths $lengths differ by $spread"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
            && ![string match DLL* [$master getName]]
            && ![string match $exclude [$inst getName]] && ![dict exists $chained [$inst getName]]} {
        fail "register [$inst getName] is in no chain"
    }
}

# VERDICT
puts [format "utilization %.1f%%, chains %s" $utilization $lengths]
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "floorplan check passed"
