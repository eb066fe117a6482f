read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc cell_area {master} {
    global units
    return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# PIN KINDS
# Flops, latches and clock gates are told apart by name, since no Liberty is read. A pin that fits no rule, such as a
# clock pin behind a hold cell, comes back as its own name and stops the count below.
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin eq "clk" ? "$cell/$pin" : "sram_input"}]
    }
    if {[regexp {^(SDF|DFF|DH|DL|ICG)} $cell]} {
        set sequential_pins {D data SI scan_input SE scan_enable ENA clock_gate_enable}
        if {[dict exists $sequential_pins $pin]} {
            return [dict get $sequential_pins $pin]
        }
        return "$cell/$pin"
    }
    return data
}

# HOLD CLASSES
# A chain that reaches an SRAM input and other data pins counts with the SRAM inputs, whose hold requirement sets the
# chain's delay. An output port counts as functional data. A chain that reaches a clock gate or scan enable beside
# any other pin has no class.
proc hold_class {kinds} {
    set other [expr {[llength $kinds] == 0}]
    set functional 0
    set scan 0
    set sram 0
    foreach kind $kinds {
        switch -- $kind {
            scan_input { set scan 1 }
            sram_input { set sram 1; set functional 1 }
            data - output_port { set functional 1 }
            clock_gate_enable - scan_enable { set other 1 }
            default { return "" }
        }
    }
    if {$other} {
        return [expr {$scan || $functional ? "" : "other"}]
    }
    if {$scan} {
        return [expr {$functional ? "shared" : "scan_input"}]
    }
    return [expr {$sram ? "sram_input" : "data"}]
}

set classes {scan_input shared data sram_input other}
set labels {scan_input "scan inputs" shared shared data "functional data" sram_input "SRAM inputs" other other}

# HOLD CELLS BY CLASS
# Every instance named hold* counts, whatever its master. Its chain is followed through buffers and delay cells to
# the pins that it reaches.
set counts [dict create]
set areas [dict create]
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set placed_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]

    # placed cells, no fill, tap or decap
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
            && ![regexp {^(FILLER|DECAP|TAPCELL)} $name] && [$inst isPlaced]} {
        incr placed_count
        set placed_area [expr {$placed_area + [cell_area $master]}]
    }
    if {![string match hold* [$inst getName]]} {
        continue
    }

    set kinds {}
    set pending [list [output_net $inst]]
    set visited [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend kinds output_port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend pending [output_net $load]
            } else {
                lappend kinds [pin_kind $iterm]
            }
        }
    }

    set kinds [lsort -unique $kinds]
    set class [hold_class $kinds]
    if {$class eq ""} {
        error "hold cell [$inst getName] ($name) reaches [join $kinds +], which fits no class"
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [cell_area $master]}]
}

set total 0
set total_area 0.0
foreach class $classes {
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
if {$total == 0} {
    error "no hold cell (hold*) in $::env(HOLD_DATABASE)"
}

# RELEASE 1.0
set reference_path runs/hold_buffers_release.txt
if {[info exists ::env(HOLD_REFERENCE)]} {
    set reference_path $::env(HOLD_REFERENCE)
}
set reference_keys [concat $classes total placed]
set reference [dict create]
set file [open $reference_path]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^\s*(\w+)\s+(\d+)\s+(\d+\.\d+)\s*$} $line -> key count area] || $key ni $reference_keys
            || [dict exists $reference $key]} {
        error "$reference_path:$line_number: cannot parse '$line'"
    }
    dict set reference $key [list $count $area]
}
close $file
set class_sum 0
foreach key $reference_keys {
    if {![dict exists $reference $key]} {
        error "$reference_path has no line for $key"
    }
    if {$key in $classes} {
        incr class_sum [lindex [dict get $reference $key] 0]
    }
}
if {$class_sum != [lindex [dict get $reference total] 0] || $class_sum == 0} {
    error "$reference_path: its classes add up to $class_sum cells, not its total"
}

# REPORT
puts "Hold cells of $::env(HOLD_DATABASE), beside release 1.0 ($reference_path)"
puts [format "%-16s %7s %6s %9s   %7s %6s %9s" class cells share "area um2" release share "area um2"]
lassign [dict get $reference total] release_total release_total_area
foreach class $classes {
    lassign [dict get $reference $class] release_count release_area
    puts [format "%-16s %7d %5.1f%% %9.1f   %7d %5.1f%% %9.1f" [dict get $labels $class] [dict get $counts $class] \
        [expr {100.0 * [dict get $counts $class] / $total}] [dict get $areas $class] \
        $release_count [expr {100.0 * $release_count / $release_total}] $release_area]
}
puts [format "%-16s %7d %6s %9.1f   %7d %6s %9.1f" total $total "" $total_area $release_total "" $release_total_area]

lassign [dict get $reference placed] release_placed release_placed_area
puts [format "%-16s %7d %6s %9.1f   %7d %6s %9.1f" "placed cells" $placed_count "" $placed_area \
    $release_placed "" $release_placed_area]
puts [format "hold cells are %.1f%% of the placed standard cells and %.1f%% of their area (release 1.0: %.1f%%, %.1f%%)" \
    [expr {100.0 * $total / $placed_count}] [expr {100.0 * $total_area / $placed_area}] \
    [expr {100.0 * $release_total / $release_placed}] [expr {100.0 * $release_total_area / $release_placed_area}]]

# LIMIT
# HOLD_CELL_LIMIT, where set, is the most hold cells that the database may hold.
if {[info exists ::env(HOLD_CELL_LIMIT)] && $::env(HOLD_CELL_LIMIT) ne ""} {
    if {$total > $::env(HOLD_CELL_LIMIT)} {
        puts "FAIL: $total hold cells, over the limit of $::env(HOLD_CELL_LIMIT)"
        exit 1
    }
    puts "$total hold cells, within the limit of $::env(HOLD_CELL_LIMIT)"
}
