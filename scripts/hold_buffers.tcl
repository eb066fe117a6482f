read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]

# ENDPOINT CLASSES
# A hold buffer is named hold* by repair_timing. Its class is that of the pins that its chain of buffers reaches:
# a scan input, an SRAM input, a clock gate's enable or another data pin.
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram_input
    }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return scan_input
    }
    if {[string match SDF* [$master getName]] && $pin eq "SE"} {
        return scan_enable
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate_enable
    }
    return data
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    set classes {}
    set pending [list [[$inst findITerm Y] getNet]]
    set seen 0
    while {[llength $pending] && $seen < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr seen
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            } else {
                lappend classes [endpoint_class $iterm]
            }
        }
    }
    set classes [lsort -unique $classes]
    if {![llength $classes]} {
        set classes unloaded
    }
    dict incr counts [join $classes +]
}
if {$total == 0} {
    error "no hold buffers found in $::env(HOLD_DATABASE)"
}
puts [format "%-40s %7s %6s" class buffers share]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "%-40s %7d %5.1f%%" $class $count [expr {100.0 * $count / $total}]]
}
puts [format "%-40s %7d of %d cells" total $total [llength [$block getInsts]]]
