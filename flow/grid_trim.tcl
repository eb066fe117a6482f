# GRID STACKS WHERE THE CORE AND MACRO GRIDS MEET
# Where an M6 strap of the core grid ends at a macro's west face under an M9 strap, pdngen drops an M6 to M9 stack
# onto the strip of the M9 strap that lies over the M6 strap's end (0.232 um wide). Next to TS0 such a stack lands
# on a V8 array of the macro grid's M8 strap to the same M9 strap. The two stacks' M8 pads and V8 cuts then merge
# into shapes that the kit's rules forbid: an M8 edge shorter than 40 nm (M8.L.1) and V8 cuts that are not of the
# exact width (V8.W.1). The M6 strap reaches M9 through its other stacks, and the M8 strap through its own V8 array.
#
# trim_grid_stacks removes every M6 to M9 stack whose V8 array overlaps, or stands within the V8 spacing of, another
# V8 array of the same net, and keeps the larger array. It stops the flow if a stack it removed was the only one on
# its M6 strap, or if such a pair remains. It is run on the routed database, before the fill: only supply metal goes,
# so no signal wire and no spacing to one is changed.

proc grid_trim_box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Distance between two boxes in database units (0 when they touch or overlap).
proc grid_trim_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

proc grid_trim_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * double($y1 - $y0)}]
}

# Pairs of V8 arrays of one net that overlap or stand closer than the V8 spacing (57 nm, V8.S.1-2), as lists of
# {smaller larger} via shapes.
proc grid_trim_pairs {net limit} {
    set arrays {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [string match via8_9_* [grid_trim_via_name $shape]]} {
                lappend arrays $shape
            }
        }
    }
    set pairs {}
    set count [llength $arrays]
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $arrays $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [lindex $arrays $j]
            if {[grid_trim_gap [grid_trim_box $a] [grid_trim_box $b]] < $limit} {
                if {[grid_trim_area [grid_trim_box $a]] <= [grid_trim_area [grid_trim_box $b]]} {
                    lappend pairs [list $a $b]
                } else {
                    lappend pairs [list $b $a]
                }
            }
        }
    }
    return $pairs
}

proc grid_trim_via_name {shape} {
    if {[$shape getBlockVia] ne "NULL"} {
        return [[$shape getBlockVia] getName]
    }
    return [[$shape getTechVia] getName]
}

proc trim_grid_stacks {block} {
    set units [$block getDbUnitsPerMicron]
    set limit [expr {0.057 * $units}]
    set removed 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set pairs [grid_trim_pairs $net $limit]
        set smaller [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
        if {[llength $smaller] != [llength $pairs]} {
            error "trim_grid_stacks: a $net_name V8 array is the smaller one of more than one pair"
        }
        foreach pair $pairs {
            lassign $pair small large
            set box [grid_trim_box $small]
            lassign $box x0 y0 x1 y1
            # The stack under the smaller array: its V7 and V6 arrays stand within the array's x span and cross
            # its y span.
            set stack {}
            set strap {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} {
                        set name [grid_trim_via_name $shape]
                        if {([string match via7_8_* $name] || [string match via6_7_* $name])
                            && [$shape xMin] >= $x0 && [$shape xMax] <= $x1
                            && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                            lappend stack $shape
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "M6"
                              && [$shape xMin] <= $x1 && [$shape xMax] >= $x0
                              && [$shape yMin] <= $y0 && [$shape yMax] >= $y1} {
                        set strap $shape
                    }
                }
            }
            if {[llength $stack] != 2 || $strap eq ""} {
                error "trim_grid_stacks: the $net_name V8 array at [format {%.3f %.3f} \
                    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]] um is not an M6 to M9 stack on an\
                    M6 strap ([llength $stack] V6 and V7 arrays)"
            }
            # The M6 strap must keep another stack to M9.
            set others 0
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] && [string match via6_7_* [grid_trim_via_name $shape]]
                        && [lsearch -exact $stack $shape] < 0
                        && [$shape xMin] >= [$strap xMin] && [$shape xMax] <= [$strap xMax]
                        && [$shape yMin] <= [$strap yMin] && [$shape yMax] >= [$strap yMax]} {
                        incr others
                    }
                }
            }
            if {$others == 0} {
                error "trim_grid_stacks: the $net_name M6 strap [grid_trim_box $strap] has no other stack to M9"
            }
            puts [format "trim_grid_stacks: %s stack at (%.3f, %.3f) - (%.3f, %.3f) um removed (%s over %s), %d more\
                stacks on its M6 strap" $net_name [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
                [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [grid_trim_via_name $small] \
                [grid_trim_via_name $large] $others]
            foreach shape [concat $stack [list $small]] {
                odb::dbSBox_destroy $shape
            }
            incr removed
        }
        set left [llength [grid_trim_pairs $net $limit]]
        if {$left} {
            error "trim_grid_stacks: $left pairs of $net_name V8 arrays still overlap or stand too close"
        }
    }
    puts "trim_grid_stacks: $removed stacks removed"
    return $removed
}
